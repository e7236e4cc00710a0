Run route6: global and detailed routing of cts6
===============================================

Commit 184e342, ``make flow-route`` (fourteen threads) from cts6's
``4_cts.odb``.

Global routing
--------------

Pin access took 510 s. The router needed 13 of its 30 overflow iterations
(681 s) and ended with no overflow::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1282305        488589           38.10%             0 /  0 /  0
    M3             1733861        747042           43.09%             0 /  0 /  0
    M4             1335912        403047           30.17%             0 /  0 /  0
    M5             1451962        318444           21.93%             0 /  0 /  0
    M6             1103151        226132           20.50%             0 /  0 /  0
    M7             1114426         86862            7.79%             0 /  0 /  0
    Total          8021617       2270116           28.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1585207 um

against run grt5's 92,600 after its probe's five iterations, with the same
layer adjustment (0.25 on M2 to M7). The placement changes of run place6 are
the whole difference.

Repair with global-route parasitics (both corners loaded, zero margins):

- repair_design: 525 slew and 3 capacitance violations, 857 buffers and
  116 resized cells (993 s);
- setup: 674 endpoints, WNS -682.4 ps at the start (after the tree it was
  +0.228 ps with placement parasitics), -44.2 ps left on one endpoint,
  lane 1's predictor sum ``u_predictor/sum_minus_q[21]``, with 184 buffers
  and 581 resized cells (RSZ-0062, unable to repair all);
- hold: 1,030 endpoints, WNS -79.7 ps (scan inputs in lane 2's collars),
  +0.007 ps left with 335 hold buffers;
- antennas: ANT-0002 found 0 net violations (the kit has no diode cell,
  GRT-0246).

The global-route stage took 1 h 31 min, 47 min of it in repair_timing.
