Runs grt12, grt13 and route9: global and detailed routing on the new floorplan
==============================================================================

Global routing of runs cts12 (place12's database) and cts13 (place13's, the
flow of commit 5c7dd05), and detailed routing of grt12's database (route9),
the only detailed route that the session had time for. Global routing on
seven threads, detailed routing on eight with jemalloc, beside other runs;
40 GB of swap added by hand.

Global route
------------

Before the route, ``flow/grt_pre.tcl`` moved the cells that legalisation,
the clock tree and repair had left within 3 um of a macro pin edge (4,714 on
cts12's database: mostly collar cells of the middle banks, which the placer
had packed against the collar fence's edge, and the neighbor fetch beside the
row buffers' pins) and removed 6,142 grid vias, 1,930 M3 and M4 pads and cut
30 M5 and M7 straps in front of the pin edges. Pin access took 410 to 470 s,
the route itself 237 to 286 s.

.. list-table::
   :header-rows: 1

   * - figure
     - cts10 (old floorplan)
     - grt12
     - grt13
   * - extra iterations to no overflow
     - 16
     - 11
     - 13
   * - wire length (um)
     - 1,640,968
     - 1,320,433
     - 1,323,163
   * - usage of all layers
     - 29.16%
     - 23.15%
     - 23.21%
   * - setup after repair, flow view, scan enables held at 0 (ps)
     - not reached
     - +0.002
     - +0.274
   * - hold after repair, flow view, scan enables free (ps)
     - not reached
     - -23.4
     - -16.2

The hold that is left lies on scan inputs (grt13: 30 endpoints, worst
``g_lane[1].u_lane/u_fetch/row_waddr[2]`` fed from the row buffer's read
register ``rdata[53]``). With placement parasitics the same step meets by
+8.5 ps at FF, with the capture clock 50 ps behind the launch clock across
two leaves of lane 1's tree. The hold repair reported RSZ-0066 and inserted
no buffer there; the cause was not found.

Detailed route (route9)
-----------------------

``flow/pre_route.tcl`` found the grid unchanged and moved 472 cells that the
repair at global route had put back into the strips, routing their nets again
incrementally (37 s). Violations after each iteration, with route8 (the old
floorplan, route6's database) beside them:

.. list-table::
   :header-rows: 1

   * - iteration
     - route9 violations
     - route9 time (min)
     - route8 violations
   * - 0
     - 91,367
     - 34
     - 88,268
   * - 1
     - 43,798
     - 33
     - 37,686
   * - 2
     - 38,821
     - 20
     - 37,528
   * - 3
     - 26,611
     - 34
     - 21,740
   * - 4
     - 23,519
     - 30
     - 18,230
   * - 5
     - 21,970
     - 25
     - 15,768

After iteration 2, by layer (markers of the router's table)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1225      0    896      0    106      0     26      0
    EOL                  0   1650      0   1257      0    879      0    231      0     70      0      3
    Metal Spacing       88    988      0   2132      0    561      0    180      0     69      0      3
    Short                0   4499    283   2471     62   2031     55    360     13    189      2      4
    eolKeepOut           0   7071      0   4048      0   5038      0   1334      0    309      0      9

Peak memory 41.9 GB. The counts follow route8's, somewhat above them from
iteration 1 on: emptying the channels of lane logic has not changed how fast
the router converges. The run was still going (iteration 6) when the session
landed.

Where the markers lie
---------------------

The router's marker file after iteration 5 (``5_route_drc.rpt-5.rpt``, 21,970
markers), binned by the floorplan's geometry with a short script that was
run here and not kept:

.. list-table::
   :header-rows: 1

   * - where
     - markers
   * - lane columns north of the band (lanes 0, 1, 2)
     - 4,238, 6,945, 4,030 (69%)
   * - collar fences in the channels
     - 6,705 (30.5%)
   * - strips in front of the pin edges
     - 17
   * - over the banks
     - 35

By height, 12,947 lie between y = 80 and 100 um (the top of the band, the
pass-through rows and the first 14 um of the columns) and 6,294 between 30
and 50 um (the collar patches in the channels). North of the band they
gather in one 20 um column a lane: x = 40 to 60, 160 to 180 and 280 to
300 um, west of each row buffer, over the lane's first channel and bank 1.
By source net, the neighbor fetch is named in 21,902 markers, lane-level nets
(the banks' read data among them) in 7,406, the collars of banks 0 and 1 in
8,145 and the row buffer's collar in 1,347. By layer: M2 7,884, M4 5,346,
M3 5,279; by kind: end-of-line keep-out 9,643, shorts 6,540.

So the router is fighting the neighbor fetch where it gathers the four
banks' and the row buffer's read data just north of the band, and the
collar patches that the placer packs at full density beside the middle
banks' pins. The next change spreads both (a lower density for the fetch
and the collars, or their cells padded) and is judged by a short detailed
route before a full one.
