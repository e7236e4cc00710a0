Run route11: row buffers at the lanes' east ends, placement density from the lanes' fill
=========================================================================================

Route10 left 98% of its 14,967 routing violations north of the band around
the three row buffers (runs/route10.rst). Each row buffer stood in the middle
of its lane, where the backs of banks 1 and 2 meet, and blocked M1 to M4
exactly where the neighbor fetch gathers the read data of both collar
channels. Its placed picture also showed each lane packed into clumps with
empty ground beside them: ``PLACE_DENSITY`` was 0.62, while the lane fences
hold 44% to 50% of their free rows (read from route10's ``3_2_place_iop.odb``
with a short script, not kept):

.. list-table::
   :header-rows: 1

   * - region
     - free area (um2)
     - cells
     - cell area (um2)
     - fill
   * - lane0
     - 10,330
     - 37,525
     - 4,960
     - 0.480
   * - lane1
     - 11,098
     - 37,321
     - 4,916
     - 0.443
   * - lane2
     - 9,774
     - 37,214
     - 4,898
     - 0.501
   * - each lane's channels
     - 3,586
     - 3,388
     - 421
     - 0.117

Changes
-------

Synthesis is route10's (the RTL has not changed since dfe22b9; the lane
reset copies landed later and are not in this run). From the floorplan on:

* Each row buffer sits on the first row above the band at its lane's east
  end, over the east half of bank 3, in R0, so its pins face west into the
  lane. At the west end lane 0's row buffer would stand in front of the west
  pins. The pass-through flops are now placed from both ends of their rows
  toward the middle, since the last row buffer closes the rows at the core's
  east edge (the first try, stepping east only, stopped with
  ``passthrough_place: no room for bit 263 near x 360.924``).
* The die is the RTL freeze's 372.06 x 186.03 um (676 rows).
* ``PLACE_DENSITY`` 0.55, so that the fullest lane (0.50) spreads over about
  90% of its column.
* ``SETUP_SLACK_MARGIN`` 25 ps and ``HOLD_SLACK_MARGIN`` 10 ps, from route10's
  change between the flow's view at global route and sign-off's extracted
  timing (setup +0.045 to -24.5 ps, hold -14.5 to -24.7 ps).
* After the tree, a chain of pads at the ``reg_clk`` root brings the
  ``reg_clk`` registers to the register file's ``clk`` registers
  (``clock_balance::reg_clk_balance``), for the shift-mode crossing that
  route10 missed by -284 ps.
* Detailed routing on ten threads (route10: twelve) and with no iteration
  cap.

The power grid is the old one with the strap cutting in front of the pin
edges; the new grid of run ir1 landed while this run was in detailed routing.

Results
-------

Placement: global placement 375 s, HPWL 716,922 um (route10 693,518 um),
setup after placement repair +0.05 ps with the scan enables held at 0. The
placed picture shows each lane over most of its column and the row buffers at
the lanes' east ends.

Clock tree and repair::

    clock_balance: reg_clk registers 66.1 -> 351.4 ps with 22 pads, register file's clk registers 351.4 ps
    final |       0 |     235 |      380 |     14 |    19 |    +0.1% |   21.933 |   -73235.1 |        0.0 |      7 | m_axis_tvalid
    [INFO RSZ-0032] Inserted 732 hold buffers.

Setup reached +21.9 ps against the 25 ps margin (7 endpoints, the port
paths), hold +10.005 ps with the scan enables free. The nine macro clock
leaves were set to 71.5 to 79.5 ps ahead of the mean on placement
parasitics.

Global routing needed 3 extra iterations to reach no overflow (grt15: 11)::

    Total          8233471       1747126           21.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1248299 um

Repair at global route then added 251 slew buffers and left setup at
-7.9 ps in the flow's view (``m_axis_tvalid``, 50 endpoints under the margin)
and hold at +10.015 ps, scan inputs included: route10's RSZ-0066 misses did
not come back. The stage took 41.6 minutes, 23 of them in ``repair_timing``.

Detailed routing, ten threads, jemalloc:

.. list-table::
   :header-rows: 1

   * - iteration
     - route11 violations
     - route11 time (min)
     - route10 violations
   * - 0
     - 48,572
     - 21.6
     - 79,305
   * - 1
     - 8,217
     - 22.8
     - 31,783
   * - 2
     - 6,335
     - 13.2
     - 28,657
   * - 3
     - 486
     - 7.0
     - 18,399
   * - 4
     - 63
     - 1.8
     - 15,988
   * - 5
     - 11
     - 0.6
     - 14,967 (stopped)
   * - 6 and 7
     - 10, 10
     - 0.5
     - 
   * - 8
     - 0
     - 1.9
     - 

Detailed routing ended with no violation after nine iterations, in
69.5 minutes of routing and 79 minutes with pin access and track assignment
(route10: 2 h 32 min for six iterations)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:54:06, elapsed time = 01:09:31, memory = 3528.58 (MB), peak = 42879.24 (MB)

Iteration 0 peaked at 42.9 GB on ten threads (43.9 GB maximum resident set
by ``/usr/bin/time``; route10: 44.7 GB on twelve), still above the 40 GB
that a fresh machine of this size leaves without swap.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - route10 (grt15)
     - route11
   * - global route, extra iterations to no overflow
     - 11
     - 3
   * - wire length after global route (um)
     - 1,344,855
     - 1,248,299
   * - setup in the flow's view after repair at global route (ps)
     - +0.045
     - -7.9 (25 ps margin asked)
   * - hold in the flow's view after repair at global route (ps)
     - -14.5 (scan inputs)
     - +10.015
   * - violations after detailed-routing iteration 0
     - 79,305
     - 48,572
   * - violations after iteration 1
     - 31,783
     - 8,217
   * - violations at the end of detailed routing
     - 14,967 (stopped after iteration 5)
     - 0 (after iteration 8)

Fill, the final report and GDS then ran (the final report without its
metrics, ``SKIP_REPORT_METRICS``). A scratch timing session on
``6_final.odb`` with the flow's own ``6_final.spef`` and the flow's SDC, both
corners loaded as the flow loads them (not sign-off's extraction or modes),
read::

    worst slack max -23.34          (scan enables held at 0)
    tns max -769.47
    u_demux/spare_data_q[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1317.67 1341.01  -23.34 (VIOLATED)
    worst slack min -8.98           (scan enables free)
    u_passthrough/out_data[150]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  286.84  277.86   -8.98 (VIOLATED)

So routing took about 15 ps of setup beyond global route's -7.9 ps and 19 ps
of hold beyond its +10.0 ps, now at the demux's spare register and the
pass-through flops; that is what the post-route ECO stage is for. The routed
picture (runs/routed.png) is the final report's routing view, scaled down.

Sign-off checks on route11 (run so11)
-------------------------------------

``signoff run --only timing,routing,antenna,drc,lvs -j 7`` on route11's
``6_final.odb`` and GDS (commit a1fbc00's configuration, a scratch checkout
whose ``build/flow`` pointed at this build), 35 minutes. It is no sign-off
(``--only``), and it read the old grid and route10's netlist. The
command's own lines, shortened:

.. code-block:: text

    FAIL  lvs          7 of 8 items passed  (pending/shorts: nothing fails under the row)
    PASS  parasitics   3 of 3
    OPEN  electrical   10 of 19  slew/func/SS: 815 pins over; worst g_lane[1].u_lane/u_fetch/_08408_/B2 0.435 ns (at most 0.32)
                                 slew/func/TT: 56 pins over; slew/func/FF: 121 pins over (u_demux/_2181_/A 0.3665 ns)
    OPEN  slack        45 of 54  setup/func/SS: -0.019761 ns, s_axis_tvalid to u_demux/spare_data_q[38]/D; 57 endpoints
                                 hold/func/FF: -0.007955 ns, pt_in_data[150] to u_passthrough/out_data[150]/D; 7 endpoints
                                 hold/func/TT: -0.002226 ns, the same path, 1 endpoint
                                 hold/shift/SS: -0.086812 ns, scan_in[11] to u_reg_bridge/req_we/SI; 6 endpoints
                                 hold/shift/FF: -0.026005 ns, 24 endpoints
    PASS  corners      14 of 14
    PASS  exceptions   3 of 3
    PASS  constrained  26 of 26
    OPEN  clocks       19 of 24  slew/func/TT: 74.085 ps (at most 60), u_reg_file/brick_count_q[22]/CLK; 1 pin
                                 port_skew/func/FF/clk: 0.054934 ns (at most 0.05), u_demux/ready_q/CLK; 76 of 839 over
    PASS  sdc          33 of 33
    FAIL  drc          3 of 4   (pending/rule/*: nothing fails under the row; the deck ran on 145 of 722 windows)
    FAIL  routing      6 of 7   (pending/rules/*: nothing fails under the row)

So the new floorplan routes clean by the command's routing, DRC (on the
windows drawn) and LVS checks: the three FAIL lines are pending rows that
no longer fail, and those rows are removed. Read from the reports:

- Shift hold: the ``reg_clk`` registers are clocked at 470 ps, the register
  file's ``clk`` registers at 354 ps. The 22 root pads were counted on
  estimated wires at the clock tree (351.8 ps against 354.2 ps there), and
  the estimate overstates the ``clk`` tree's wire delay much more than that
  of the pad chain. The misses are the scan inputs into the register
  bridge's ``reg_clk`` flops (input delay on ``clk``) and the acknowledge
  synchroniser (-32 ps). The post-route ECO now sets the pad count again on
  extracted parasitics.
- Port-register skew: the ungated port registers sit +42.3 ps (SS) and
  +54.9 ps (FF) after the mean, all on ungated leaves behind one root pad
  that the tree step added on estimated wires. The ECO now takes root pads
  out where the offsets are centred late.
- Clock slew: one ungated leaf pad (BUFx12f) drives 19 register clock pins
  spread over 123 um; the ECO now upsizes such drivers.
- The macro clock lead read on this database with the ECO's extraction
  (the same rules and cut resistances as sign-off's): 70.8 to 89.9 ps over
  the 18 pins, six over 80 ps (lane 1's banks and row buffer). Route10's
  8.7 to 39.0 ps came from the check's misreading of sign-off's SPEF, which
  left the lanes' clock tree without parasitics (found on route12,
  runs/route12.rst). Estimated wires on
  the same database read 91.9 to 114.5 ps with the platform's clock wire
  resistance and 71.2 to 81.7 ps with M5's (a probe, not kept). The ECO
  now sets the macro leaves again on extracted parasitics.

Not checked
-----------

No whole sign-off run, IR drop or own check other than the macro clock lead
has run on this build. The run has neither the lanes' reset copies nor the new grid,
which landed while it ran.
