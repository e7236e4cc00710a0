Run eco5: the post-route ECO on route12's routed database, routed again in full
================================================================================

The post-route ECO (``flow/eco.tcl``, ``make flow-eco``) ran at 48c0f43 on
route12's base ``6_final.odb`` (``ECO_SOURCE`` pointing at route12's base
results), with eight routing threads, in route12's build folder. Against the
earlier attempts (runs/eco3.rst, runs/route12.rst) it changed in four ways:

- Every signal wire is destroyed after the repairs and every net is routed
  again from its global-route guides (the routed guides of unchanged nets,
  new ones from the incremental global route for the nets that changed).
  Rerouting only the changed nets over the kept wires counted 1.78 and
  2.85 million violations in the first iteration (eco2, route12's first
  ECO).
- Hold across ``clk`` and ``reg_clk`` is repaired with ``scan_en`` and
  ``test_mode`` at 1 and the two clock-to-clock hold exceptions of the flow's
  constraints taken out (``unset_path_exceptions``), which is the shift
  mode's relation; scan inputs still under hold then take delay cells. The
  exceptions are put back afterwards.
- A macro leaf still outside the 70 to 80 ps window after the first pass
  takes the master, for the leaf or one of its routed pads, whose measured
  lead lies nearest 75 ps.
- The power grid is built again from ``flow/pdn.tcl`` before routing, so
  that the row buffers' denser straps (below) reach this database.

IR-drop probe ahead of the run
------------------------------

Run so12's IR check read VDD 2.69% (18.8 mV) at lane 2's row buffer, whose
box is (361.9, 86.4) to (370.3, 114.4) um at the die's east edge. A map of
so12's ``VDD.voltage.csv`` in 10 x 20 um cells (worst instance drop in each,
mV) shows two parts:

- a background that rises from 5 to 6 mV over most of the die to 9 to 12 mV
  east of x = 330 um, where the nearest VDD bump site is 47 um away (the
  sites stand at x = 25 to 325 um on the 50 um grid; the die ends at
  372.06 um);
- a local step of 5 to 6 mV at each row buffer (lane 0: 13.1 against about
  7.5 around it; lane 2: 18.8 against 12.5). A row buffer keeps only
  4.86 um of its 8.36 um width east of its pin strip, and its macro grid had
  two M5 strap pairs there.

The grid was then built again on a copy of so12's final database (a scratch
script: ``pdngen -ripup``, ``flow/pdn.tcl`` with the row buffers' strap
pitch and the M7 strip rule as variables, ``pdngen``) and solved with
OpenROAD's ``analyze_power_grid`` with so12's bump sites, layer resistances
and instance powers. The scratch scripts are not kept; the figures are from
their logs:

.. list-table:: VDD worst drop, so12's powers, by grid (mV)
   :header-rows: 1

   * - grid
     - M7 core straps
     - row-buffer M5 pitch (um)
     - worst drop
   * - v0 (route12's grid rebuilt)
     - clear of the pin strips, 40 pairs
     - 2.7
     - 18.8 (2.69%), the same as so12; same shape count per layer as
       route12's grid
   * - v1
     - plain 10.8 um pitch, 34 pairs
     - 2.7
     - 31.2
   * - v2
     - plain 10.8 um pitch, 34 pairs
     - 1.35
     - 29.8
   * - v3
     - clear of the pin strips, 40 pairs
     - 1.35
     - 16.6 (2.37%)
   * - v6
     - clear of the pin strips, 40 pairs
     - 1.08
     - 16.0 (2.29%)
   * - v5
     - clear of the pin strips, 40 pairs
     - 0.9
     - 15.7 (2.24%)

The row buffers' M5 straps went to 0.9 um in ``flow/pdn.tcl`` (48c0f43); the
worst point stays lane 2's row buffer. The east background is unchanged: the
M8 and M9 pairs already cover 80% of their layers (1.6 um straps 1.1 um
apart every 5.4 um).

The run
-------

``make flow-eco`` took 119 minutes: the ECO script 6,729 s (extraction and
timing 243 s, clock steps, repairs and grid about 7 minutes, detailed
routing 1 h 32 min on eight threads), the stock final report 410 s and the
GDS merge 21 s. The ECO's lines, in order (``6_0_eco.log``)::

    eco before: setup -11.2 ps (TNS -165.4 ps, 25 endpoints), hold -0.4 ps (1 endpoints)
    eco before: 933 pins over the slew limit, worst 423.3 ps against 320.0 ps
    eco before: port registers at slow: worst +23.8 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps
    eco before: port registers at fast: worst +42.3 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps
    eco: register clock slew worst 78.8 ps; 1 clock drivers over 55 ps
    eco: clock driver clkbuf_leaf_16_clk_regs_early_pad_0 (78.8 ps at its worst pin): BUFx12f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L; moved to the median of its 19 sinks (7.18, 128.79 um)
    eco: register clock slew worst 72.6 ps after the change; 1 clock drivers over 55 ps
    eco: 0 clock pads added, 0 removed
    eco: macro leaf macro_clock_buffer_2_1 leads 80.5 ps: BUFx10_ASAP7_75t_L with 1 pads -> BUFx5_ASAP7_75t_L with 0 pads, predicted 72.8 ps
    eco: macro leaf macro_clock_buffer_1_2 leads 80.6 ps: BUFx5_ASAP7_75t_L with 0 pads -> BUFx4f_ASAP7_75t_L with 0 pads, predicted 73.0 ps
    eco: macro leaf macro_clock_buffer_1_1 leads 81.3 ps: BUFx16f_ASAP7_75t_L with 2 pads -> BUFx8_ASAP7_75t_L with 1 pads, predicted 74.6 ps
    eco: macro leaf macro_clock_buffer_0_2 leads 68.6 ps: BUFx10_ASAP7_75t_L with 1 pads -> BUFx12f_ASAP7_75t_L with 1 pads, predicted 76.3 ps
    eco: macro leaf macro_clock_buffer_0_1 leads 80.9 ps: BUFx10_ASAP7_75t_L with 1 pads -> BUFx10_ASAP7_75t_L with 1 pads, predicted 80.9 ps
    eco: macro leaf macro_clock_buffer_0_0 leads 81.8 ps: BUFx6f_ASAP7_75t_L with 0 pads -> BUFx10_ASAP7_75t_L with 1 pads, predicted 74.9 ps
    eco: macro leaf macro_clock_buffer_0_1 leads 80.9 ps: macro_clock_buffer_0_1_pad_0 BUFx4f_ASAP7_75t_L -> BUFx2_ASAP7_75t_L, measured 78.3 ps
    eco: macro leaf macro_clock_buffer_0_0 leads 85.8 ps: macro_clock_buffer_0_0 BUFx10_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, measured 71.6 ps
    eco: reg_clk registers after the register file's clk registers by +55.8 ps (SS, late) and -4.3 ps (FF, early); 22 pads of 18.0 and 8.9 ps; change -2, predicted worst 22.2 ps
    eco: reg_clk registers after the register file's by +14.8 ps (SS) and -24.4 ps (FF) with 20 pads
    eco: flow: 0 scan-input delay cells; 0 other hold endpoints left
    eco: shift crossings before: worst hold -55.3 ps, 13 endpoints under 0
    eco: shift: 0 scan-input delay cells; 0 other hold endpoints left
    eco: shift crossings after: worst hold 11.5 ps, 0 endpoints under 0
    eco: 549 cells new, resized or moved, 990 nets changed; wires of all 132893 routed nets destroyed
    eco after: setup 14.0 ps (TNS 0.0 ps, 0 endpoints), hold 7.2 ps (0 endpoints)
    eco after: 175 pins over the slew limit, worst 349.5 ps against 320.0 ps
    eco after: port registers at slow: worst +26.6 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps
    eco after: port registers at fast: worst +45.1 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps

Repair in between: ``repair_design`` 200 buffers on 150 nets and 42 resized
cells; setup repair 17 resized cells, 6 pin swaps, 1 clone (the flow view's
WNS +25.2 ps with the 25 ps margin); hold repair 202 buffers in the flow's
constraints and 80 more for the 13 shift crossings. The leads marked
"measured" with a new pad on the leaf (0_0) are read on a pad net that had
no parasitics yet; sign-off's extraction gives the lead as built.

Detailed routing read 1,292,192 guides and assigned tracks to 1,025,992
wires in its first pass. Violations after each iteration, against route12's first routing of
the same guides (runs/route12.rst):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - eco5
     - 50,493
     - 8,930
     - 7,020
     - 569
     - 61
     - 3
     - 2
     - 2
     - 0
   * - route12
     - 50,441
     - 9,100
     - 7,129
     - 650
     - 87
     - 18
     - 16
     - 16
     - 0

Minutes of the first four iterations were 28.6, 30.6, 17.6 and 9.9 (route12:
29, 33, 19 and 10). No antenna violation. The session's peak was 47.7 GB
(``peak = 47666.54 (MB)``), 3.8 GB over route12's flow step, since the ECO
session holds both corners' timing and the extraction besides the router;
the 40 GB swap file was in place and the run was not killed. Wire length
1,018,086 um.

Sign-off of eco5: run so13
--------------------------

``make signoff ECO_SOURCE=... SIGNOFF_RECORD=1 SIGNOFF_CORES=10`` at 75692d6
in route12's checkout (the ECO's inputs unchanged, so it kept eco5's
database; views and the sign-off run side by side). The sign-off run took
72 minutes, beside the start of run eco6's ECO for about 45 of them::

    SIGNOFF FAIL gazelle_fpc (not signed off): 24 passed; failed: ir, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then stopped at the failed sign-off run, before our own
scripts; they were run with ``make -k own-checks`` (below); ``make signoff`` runs them whatever the
verdict from the commit of this record on.

.. list-table:: so12 (route12, no post-route repair) against so13 (eco5)
   :header-rows: 1

   * - figure
     - so12
     - so13
   * - setup, func SS
     - -11.2 ps (25 endpoints)
     - +14.0 ps
   * - hold, func and mbist, worst corner
     - -0.4 ps (FF)
     - +7.2 ps (FF)
   * - hold, shift
     - -64.7 ps SS, -35.3 ps FF
     - -30.4 ps SS (4 endpoints, ``scan_in[13]`` into
       ``u_reg_bridge/rdata_q[*]``), -10.3 ps TT, +4.4 ps FF
   * - data slew over 0.32 ns
     - 824 pins SS, 25 TT, 128 FF
     - 71 SS, 33 TT, 110 FF (worst 0.3495 ns at FF, lane 0's coded packer)
   * - clock slew (60 ps)
     - 71.8 ps TT
     - 76.0 ps TT, ``u_reg_file/error_q[0]``, the pad that the ECO
       upsized and moved
   * - port-register skew (50 ps)
     - 42.3 ps
     - 45.1 ps
   * - IR drop, VDD / VSS
     - 2.69% / 2.01%
     - 2.24% (15.7 mV) / 1.66%
   * - routing, DRC, LVS
     - pass
     - pass (routing 6 of 6, DRC 3 of 3, LVS 7 of 7)
   * - cells, area, utilisation
     - 131,593, 18,549.3 um2, 53.99%
     - 132,073, 18,587.7 um2, 54.05%
   * - power, sustained workload
     - 129.5 mW
     - 129.5 mW

``ir`` and ``slack`` failed partly on pending rows that no longer held
(setup, func and mbist hold, IR drop: "nothing fails under the pending
row"). The shift hold miss is on the path that eco5 judged at +11.5 ps before
routing: with the same constraints on eco5's routed extraction a probe read
-28.5 ps, the bridge's ``reg_clk`` pin arriving at 433.6 ps at SS after the
ECO had taken two ``reg_clk`` root pads out. The ECO's pre-route view of the
changed ``reg_clk`` nets had no parasitics, so the crossing margin was set to
50 ps for run eco6.

Data slew: the 175 pins that eco5's own extraction read (both corners
loaded) were 57 that the routed database had over the limit before and 118
that the new routing put over. ``repair_design`` had found only 150 nets in
violation among route12's 933 pins: with the extracted parasitics loaded it
judges changed nets on wire-load models (EST-0027). Two probes on scratch
copies, not kept: swapping the 22 drivers of eco5's violators (18
``INVx1``, 3 ``BUFx24``, 1 ``BUFx16f``, all RVT) to SLVT, which needs no new
routing, left 92 of 175 pins (worst 345.0 ps); ``repair_design`` with a 20%
slew and capacitance margin on route12's database, ahead of routing, fixed
641 nets (757 buffers, 305 resized) and left no pin over. Run eco6 takes the
margin. Estimating the wires from placement (``estimate_parasitics
-placement``) read only 97 pins over where the extraction read 933, so it
was not used.

Our own scripts on eco5 (``make -k own-checks`` at 75692d6, route12's
checkout, on so13's extraction and views):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - negative test
   * - scan flush, 16 chains
     - pass (1,061 to 1,062 flops; lockups on chains 11 to 14)
     - fails on chains 2 and 9
   * - macro margin
     - pass: 494.6 ps in, 686.8 ps out, 0 of 3,618 pins under 50 ps
     - fails at a 900 ps bar
   * - macro clock lead
     - fails: 62.4 to 79.4 ps, 4 of 18 pins outside 70 to 80 ps (lane 0's
       banks 0 and 1 at 67.4 and 62.4 ps, lane 2's banks 2 and 3 at 69.4
       and 65.8 ps)
     - fails at 85 to 95 ps
   * - extracted parasitics guard
     - only 857 clock-tree dummy loads and input ports unannotated
     - fails with the lanes' gated clock nets renamed
   * - SLVT share, utilisation
     - pass: 23.16% of 132,073 cells; 54.05%
     - both fail on their bad inputs
   * - four-state run
     - pass
     - fails on the broken copies
   * - LEF pins
     - pass: 926 signal pins, 205 supply pin shapes, obstructions
     - fails on two swapped pins
   * - Liberty model against flat timing (func)
     - fails at every corner: output hold +273.6 ps (SS) to +221.5 ps (FF)
       optimistic at ``m_axis_tvalid``, register port hold +145.6 ps at
       SS, pass-through hold +35.6 ps, stream setup -9.8 ps; register port
       setup within 5 ps at FF only
     - fails on ``timed_ports`` with the ``s_axis_tdata`` arcs removed

The leaves that eco5 changed came out below their prediction: leaf 0_0
(BUFx8 with a new pad, measured 71.6 ps on a pad net without parasitics)
drives lane 0's banks 0 and 1 at 67.4 and 62.4 ps, and leaf 2_1 (its pad
removed, predicted 72.8 ps) lane 2's banks 2 and 3 at 69.4 and 65.8 ps.
Run eco6 makes the same choices; the lead stays open.
