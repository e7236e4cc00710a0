Runs grt14, grt15 and route10: spreading packed cells, and the first routed database
=====================================================================================

All three start from run cts13's database (commit 5c7dd05: place13's
placement, its clock tree and repair). The flow files up to the clock tree
are unchanged since that commit; what changed is ``flow/grt_pre.tcl``, which
now spreads packed cells before global routing (``flow/density_spread.tcl``).
Global routing on seven threads, detailed routing on twelve with jemalloc.

Why spread
----------

The detailed router's markers of run route9 gathered in two kinds of place
(runs/route9.rst): the lane columns just north of the band, around each row
buffer, and the collar patches in the channels. Binning cts13's database
into 5 x 5 um squares with a short script (run here, not kept) showed why:
62 bins held cells over 85% of their area, and after the strips in front of
the pin edges were cleared (``flow/pin_edge_keepout.tcl``, 5,012 cells moved
out), 91 bins, with 53,348 pins among them (846 in the worst bin, against a
mean of 255). The patches lie where the route9 markers lie: west and east of
each row buffer (neighbor fetch and the row buffer's collar) and against
the collar fence's edge beside the middle banks' pins. Global placement
stops at a 10% overflow, and the rest gathers where many nets pull cells
against an edge; clearing the strips packs the cells there tighter.

The spreading step pads every movable cell in a 4 x 4 um bin above 75% of
its rows' area and legalises, in rounds, so that a patch moves outward
(``flow/density_spread.tcl`` describes it). Tried alone on cts13's database
(scratch sessions, not kept): with two sites of padding over the whole core,
six rounds padded 37,626 cells, moved none more than 20.2 um, and 5 x 5 um
bins above 85% fell from 62 to 9, the worst bin's pins from 846 to 634.
A limit of 0.70 and eight rounds padded 50,433 cells and left about as many
dense bins.

Run grt14: the whole core spread (failed)
-----------------------------------------

With the whole core spread (two sites, 0.75), global routing did not
converge::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1284481        476542           37.10%             1 /  2 /  6
    M3             1734893        717363           41.35%             0 /  3 /  7
    M4             1337391        472851           35.36%             1 /  0 / 18
    M5             1455500        354594           24.36%             0 /  1 /  4
    M6             1100607        264634           24.04%             1 /  1 / 14
    M7             1123164        102256            9.10%             0 /  1 /  4
    Total          8036036       2388240           29.72%             3 /  8 / 53
    [INFO GRT-0018] Total wirelength: 1664804 um
    [ERROR GRT-0116] Global routing finished with congestion.

Its congestion reports held 580 places after 5 iterations, 73 after 25 (grt13:
88 after 5, 6 after 10), nearly all within 15 um of a row buffer (x 39 to
46, 158 to 181 and 287 to 321 um, y 84 to 114 um), and the wire grew 26%
over grt13's 1,323,163 um. A picture of lane 1 around its row buffer drawn
from cts13's database (scratch, not kept) shows why there is no room there:
the row buffer stands between the lane's middle channels, blocking M1 to M4
over 7 x 30 um, and the neighbor fetch (5,930 cells), the row buffer's
collar and the predictor fill the rows around it on both sides. Our
reading, not tested further, is that spreading them pushed cells into the
paths of the wires that pass the row buffer.

Run grt15: the channels alone spread
------------------------------------

The channels hold about 10% of their rows' area in cells, so only they are
spread, with eight sites of padding (the collars are mostly flops, on which
two sites change little). Three rounds padded 3,537 collar cells (largest
move 12.9 um). Global routing then had no overflow after 11 iterations:

.. list-table::
   :header-rows: 1

   * - figure
     - grt13
     - grt15
   * - extra iterations to no overflow
     - 13
     - 11
   * - wire length (um)
     - 1,323,163
     - 1,344,855
   * - usage of all layers
     - 23.21%
     - 23.61%
   * - buffers from repair_design (slew)
     - 612
     - 652
   * - setup after repair, flow view, scan enables held at 0 (ps)
     - +0.274
     - +0.045
   * - hold after repair, flow view, scan enables free (ps)
     - -16.2
     - -14.5
   * - stage time
     - 43 min
     - 50 min

The hold left is again on scan inputs (worst
``g_lane[1].u_lane/u_fetch/row_waddr[2]``), with RSZ-0066.

Run route10: detailed routing, capped at five iterations
--------------------------------------------------------

At twenty to thirty-four minutes an iteration (route9), detailed routing to
zero violations does not fit beside a whole sign-off run in one working
session, so ``DETAILED_ROUTE_END_ITERATION`` is 5 in ``flow/config.mk`` and
the flow goes on to fill, the final report and GDS with what is left.
