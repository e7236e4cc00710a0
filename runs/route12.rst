Run route12: one clean build with everything merged, then make signoff
======================================================================

Route12 is the first build from an empty build folder with all of the
work since route10: the lanes' registered reset copies (a new synthesis),
the grid laid out from the macro pin edges with the denser M8/M9 mesh, the
row buffers at the lanes' east ends, placement density 0.55, the 25 and
10 ps repair margins, the ``reg_clk`` root pads, and detailed routing on
eight threads. It ran in a clean checkout of a1fbc00 (``make flow-final``),
which then moved to the head of the branch for ``make signoff
SIGNOFF_RECORD=1``, whose flow part found the base variant done and went on
with the post-route ECO.

Flow to the routed database (a1fbc00)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - route11 (route10's synthesis, old grid)
     - route12
   * - synthesis
     - reused
     - 3 min 54 s; 32,845 um2 of cells
   * - global placement (with scan stitching)
     -
     - 15 min 2 s (stitching 295 s); 16 chains of 1,061 to 1,062 flops
   * - clock tree and repair
     -
     - 16 min 41 s; 689 hold buffers; reg_clk registers 66.5 to 351.8 ps
       with 22 pads (register file 354.2 ps, estimated wires)
   * - global route and repair
     - 0 overflow after 3 extra iterations, 1,248,299 um
     - 0 overflow after 3 extra iterations, 1,244,156 um; 31 min 38 s
   * - flow view after repair (hold, scan controls free)
     - +10.015 ps
     - +10.01 ps
   * - pin access with the new grid
     -
     - no DRT-0255 (no pin without access)
   * - violations after iterations 0, 1, 2
     - 48,572 / 8,217 / 6,335
     - 50,441 / 9,100 / 7,129
   * - violations at the end
     - 0 after iteration 8
     - 0 after iteration 8 (50,441 / 9,100 / 7,129 / 650 / 87 / 18 / 16 /
       16 / 0)
   * - detailed routing, time and threads
     - 69.5 min of routing on ten threads
     - 99.4 min of routing on eight threads (iterations 0 to 2: 29.0, 33.1
       and 18.7 min), after 7.2 min of pin access
   * - detailed routing, peak memory
     - 42.9 GB (router's count), 43.9 GB maximum resident
     - 43.7 GB (router's count) in iteration 0 and 43.9 GB in iteration 1

Memory
------

The router's first iteration peaks at about 43 GB whatever the thread
count: 44.7 GB on twelve threads (route10, another floorplan), 42.9 GB on
ten (route11) and 43.9 GB on eight (route12, 43.7 GB in iteration 0), and an incremental ECO route
on four threads held 34.4 GB early in its first iteration (runs/eco3.rst).
By the router's source (``FlexDR::optimizationFlow``, read, not traced), a batch of workers (up to a fixed count, all
non-overlapping regions of one checkerboard colour) is created and held
until the whole batch ends, so the peak follows the die's area and not the
thread count; no option of ``detailed_route`` sets the batch. The 40 GB aim
is not met by pinning threads, and three counts have been measured. During
route12's first iteration a stopped ECO test (eco3, 7.9 GB resident) and a
probe (eco4, 4.3 GB) ran beside it, and up to 2.8 GB of the router was
swapped out, so its resident figure may read low by that much. Eight threads
are kept for this build; ten routed route11 faster with the same peak.

Post-route ECO (``make signoff``, commit eedb22d)
-------------------------------------------------

The ECO's own extraction and timing before any change (both corners
loaded, scan controls held at 0 for setup only)::

    eco before: setup -11.2 ps (TNS -165.4 ps, 25 endpoints), hold -0.4 ps (1 endpoints)
    eco before: 933 pins over the slew limit, worst 423.3 ps against 320.0 ps
    eco before: port registers at slow: worst +23.8 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps
    eco before: port registers at fast: worst +42.3 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps

Its steps::

    eco: clock driver clkbuf_leaf_16_clk_regs_early_pad_0 (78.8 ps at its worst pin): BUFx12f -> BUFx24;
         moved to the median of its 19 sinks (7.18, 128.79 um)
    eco: port registers -15.9 to +42.3 ps from the mean over both corners, centre +13.2 ps; 0 ungated root pads
    eco: macro leaves: five changed; leads 73.0 to 85.8 ps after the change, read with the new pads' nets unextracted
    eco: reg_clk registers after the register file's clk registers by +55.8 ps (SS, late) and -4.3 ps (FF, early);
         22 pads of 18.0 and 8.9 ps; change -2, predicted worst 22.2 ps
    repair_design: 150 nets, 200 buffers, 42 resized
    repair_timing -setup: 83 endpoints, final +25.2 ps (the flow's view, new nets unextracted)
    repair_timing -hold: 197 endpoints, 202 hold buffers, final +10.0 ps
    eco: 0 scan-input delay cells; 0 other hold endpoints left
    eco: 468 cells new, resized or moved; wires of 465 nets destroyed
    eco: guides cleared on 132426 nets that keep their wires

Detailed routing of the ECO did not converge. With the guides of every net
that keeps its wires cleared, track assignment took only the changed nets
(6,488 vertical and 4,891 horizontal wires, against about a million in
eco2), yet the router's first iteration counted 1,795,630 violations at 40%
and 2,853,113 at 60%, shorts such as::

    marker -- src: lane_data\[116\] net31858
      bbox = ( 57.564, 91.299 ) - ( 57.582, 91.317 ) on Layer M3

It was stopped by hand 13 minutes into the routing. Eco2 and eco3
had shown no violation at 10 to 20% of the same iteration, so their stops
had hidden this. The cause is not found: the counts suggest that the
rerouted nets run over wires of nets that the router keeps but does not
treat as obstacles. The ECO therefore has no routed result.

Sign-off on route12's base database (run so12)
----------------------------------------------

So that the clean build is judged, ``signoff run signoff/gazelle_fpc.toml
-j 10 --record`` ran on route12's base ``6_final.odb`` and GDS, which the
ECO variant's ``6_final.odb`` and ``6_final.gds`` were linked to by hand
(at eedb22d the configuration named the ECO variant's files). That is the
database of ``make flow-final`` without the post-route ECO, which the
configuration names again from the next commit on, with ``make signoff``
no longer calling the ECO.

The command's verdict and its failing lines, shortened (43.0 minutes at
ten jobs; routing took 2,563 s)::

    SIGNOFF FAIL gazelle_fpc (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 824 pins over; worst g_lane[2].u_lane/u_fetch/_09152_/C 0.4233 ns (at most 0.32)
    fail slew/func/TT: 25 pins over; fail slew/func/FF: 128 pins over (lane 0's coded packer, 0.368 ns)
    fail setup/func/SS: -0.011247 ns, g_lane[1].u_lane/u_fetch/fetch_bank_q[3] to row_wdata[2]; 25 endpoints
    fail hold/func/FF: -0.000422 ns, u_merge/m_axis_tkeep[6] to lane 2's tail packer entry_data[133]/SI; 1 endpoint
    fail hold/shift/SS: -0.064674 ns, scan_in[13] to u_reg_bridge/rdata_q[7]/SI; 4 endpoints
    fail hold/shift/FF: -0.03525 ns, u_reg_bridge/req_flag to u_reg_file/u_req_sync/meta_q/D; 18 endpoints
    fail drop/VDD: 2.6914 % (at most 2.5), 18.8 mV at g_lane[2].u_lane/u_rowbuf/u_macro (366.088, 100.32)
    fail pending/port_skew/*: nothing fails under the pending row: remove the row
    fail slew/func/TT (clocks): 71.787 ps (at most 60), u_reg_file/error_q[0]/CLK; 1 of 16982 pins over

VSS drops 2.01%. Routing 6 of 6, DRC 3 of 3, LVS 7 of 7, gatesim 24 of 24
(the MBIST run on the routed netlist included), equiv, rtl, structure,
crossings, power (129.5 mW), sdc, exceptions and constrained pass. The
figures went to runs/signoff.csv (``--record``).

Diagnosis, from the reports:

- Shift hold fails in both directions: at SS the ``reg_clk`` registers are
  late (scan inputs into the register bridge), at FF early (the bridge's
  request flag into the register file's synchroniser). The root pads scale
  from 18 ps at SS to 9 ps at FF while the ``clk`` tree does not, so no
  pad count balances both corners (the ECO predicts +14.8 and -24.4 ps).
  These crossing paths need hold repair in the shift timing, which the
  flow's SDC does not give the resizer.
- IR: lane 2's row buffer now stands at the die's east edge, where VDD
  drops 2.69%; run ir1 (2.14%) had no row buffer there.
- Setup, hold in func and data slew are what the post-route ECO repairs;
  without a routed ECO database they stay.

Own checks and views on this build
----------------------------------

Run in route12's checkout (eedb22d) or, for the views, from the main
checkout with ``FLOW_BUILD`` naming route12's build (the view scripts of
ee4adbe), each with its negative test:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - negative test
   * - ``check-utilization``
     - PASS 53.99% (53 to 55%)
     - fails as it must (59.99%)
   * - ``check-vt-share``
     - PASS 23.19% SLVT of 131,593 cells
     - fails as it must
   * - ``check-scan-flush``
     - PASS, 16 chains of 1,061 to 1,062 flops, 1,127 to 1,128 bits each
     - fails on chains 2 and 9
   * - ``check-macro-margin`` (sign-off's SS parasitics)
     - PASS 485.7 ps in, 699.8 ps out, 192 pins untimed (first read
       524.5 and 646.1 ps, with the SPEF misread, below)
     - fails as it must
   * - ``check-macro-lead`` (sign-off's SS parasitics)
     - FAIL 68.5 to 81.8 ps, 7 of 18 pins outside 70 to 80 ps (first read
       26.6 to 41.0 ps, with the SPEF misread, below)
     - fails as it must; ``check-extracted-negative`` fails as it must
   * - ``four-state``
     - PASS
     - PASS (the broken copies fail)
   * - ``check-lef-pins`` (views12)
     - PASS: 926 pins, 205 supply shapes, 9 obstruction layers
     - fails on order and locations
   * - ``check-liberty-model`` (views12)
     - FAIL: stream hold +274 ps at m_axis_tvalid, pass-through setup
       +13.8 ps and hold +35.0 ps, stream setup -10.0 ps
     - fails as it must (timed_ports)

The macro clock lead first read 26.6 to 41.0 ps here, against 68.6 to
81.8 ps from the ECO's own extraction of the same database. The checks had
read sign-off's SPEF with its hierarchy divider '|'; ``report_parasitic_annotation``
then found 1,901 drivers without parasitics (STA-1648: instance
``clkbuf_leaf_12_g_lane\[1\].u_lane/gated_clk`` not found, and the rest of
the lanes' clock tree), so the lanes' registers arrived early and the mean
fell from 444.5 to 393.9 ps. Read with '/', only 857 clock-tree dummy loads
(``clkload*``, no fanout) and 29 input ports stay unannotated, the same as
with the ECO's SPEF, and the lead reads 68.5 to 81.8 ps. Both checks now
read that way and fail on any other unannotated driver
(``checks/read_extracted.tcl``, negative test ``check-extracted-negative``).

The views were written from the base database with
``make write-views`` (``make views`` would have called the flow in the main
checkout's build folder); they are not committed.
