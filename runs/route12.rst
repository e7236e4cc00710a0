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
------------------------------------------------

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
