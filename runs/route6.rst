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

Detailed routing, first attempt
-------------------------------

Detailed routing stopped in its first iteration, 14 minutes in, with 54
errors of one kind, all at macro pins::

    [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[2\].u_lane/u_bank1/macro_wdata\[6\] in worker of routeBox ( 287280 39900 ) ( 291270 43890 ).
    Failed to find a path between pin g_lane\[2\].u_lane/u_bank1/u_macro/wd_in[111] and source aps:
    Error: detail_route.tcl, 54 DRT-0255

They name 11 pins of lane 1's bank 2, 10 of lane 2's bank 1 and 3 of lane 0's
row buffer. A probe of the grid in front of lane 2's bank 1 (west edge at
x = 288.90 um) found a core VSS strap on M5 at 288.06 to 288.18 um, with a
stack of V2, V3 and V4 down to every VSS rail, so an M3 and an M4 pad every
0.54 um, 0.72 um from the edge. The pins are on M4 and only an M4 wire from
the channel reaches them; there is no room for a jog between the pads and
the edge. Lane 1's bank 2 has a strap pair 0.9 um from its east edge; the
other banks' nearest straps are farther off. The grid is placed from the
core's origin at a 5.4 um pitch, so which banks meet a strap near their pin
edge follows from the channel width.

Fix (``flow/pin_edge_clear.tcl``, ``PRE_DETAIL_ROUTE_TCL``): before
detailed routing, remove the supply nets' V2 to V4 vias within 2.8 um of
every macro's pin edge, over the macro's height. The straps stay, and each
rail keeps the vias of its other straps (a channel's rails cross four or
five strap pairs)::

    pin_edge_clear: 4824 grid vias removed within 2.80 um of 15 macro pin edges

Only the detailed routing step was repeated, from the same ``5_1_grt.odb``.
A later pass should keep the straps off the pin edges in the grid itself
(``flow/pdn.tcl``), so that the grid is whole before placement.

Detailed routing, later attempts
--------------------------------

Each attempt repeated only the detailed routing step from the same
``5_1_grt.odb``, with ``flow/pin_edge_clear.tcl`` grown between them. The
errors come in the router's first iteration, about 14 minutes in, and stop
the step.

.. list-table::
   :header-rows: 1

   * - attempt
     - cleared within the pin-edge zone
     - ``OR_SEED``
     - DRT-0255 errors
   * - 1
     - nothing
     - 7
     - 54: lane 1 bank 2, lane 2 bank 1, lane 0 row buffer
   * - 2
     - V2 to V4 vias, 2.8 um (4,824 vias)
     - 7
     - 54, the same pins
   * - 3
     - V2 to V5 vias and the M5 straps, 2.8 um (5,018 vias, 16 straps)
     - 7
     - 14: lane 1 bank 2 and lane 0 row buffer; lane 2 bank 1 routed
   * - 4
     - as 3 and the stacks' M3 and M4 pads, 3.5 um (5,989 vias, 1,930 pads)
     - 7
     - 3: lane 0 row buffer only
   * - 5
     - as 4 and the M7 straps with V6 and V7, 3.5 um (6,142 vias, 30 straps)
     - 7
     - 3: the same three row-buffer pins
   * - 6
     - as 5
     - 3
     - 26: lane 1 bank 2, lane 2 bank 1 and lane 0 row buffer again
   * - 7
     - as 5
     - 1
     - 14: lane 1 bank 2

Attempts 6 and 7 show that the failures depend on the order in which the router
takes the nets, so clearing the grid only changed the odds. What the failing
edges share is logic packed against the pin edge: in front of lane 1's bank 2
the first sites beside the 0.5 um halo hold a tap cell, three hold buffers
and a BUFx16f, and lane 0's row buffer has the predictor and neighbor fetch
right up to its halo. The pins are 24 nm squares on M4 at the macro edge,
reached only by an M4 wire from outside, and a net that arrives on another
M4 track needs an M3 or M5 jog beside the edge, which the cells' own
connections there take first.

The configuration keeps ``OR_SEED`` at 7, which gave the fewest errors.

Next pass: a placement blockage of about 2 um in front of every macro pin
edge (in the floorplan, so that global placement and legalisation keep
cells out of it), and the grid's straps kept out of the same strip in
``flow/pdn.tcl`` rather than cut before routing.
