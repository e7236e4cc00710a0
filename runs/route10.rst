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

Run route10: detailed routing, stopped after iteration 5
--------------------------------------------------------

At twenty to thirty-four minutes an iteration (route9), detailed routing to
zero violations does not fit beside a whole sign-off run in one working
session, so ``DETAILED_ROUTE_END_ITERATION`` is 5 in ``flow/config.mk`` (the router then stops after iteration 5, its sixth) and
the flow goes on to fill, the final report and GDS with what is left.

The router ran on grt15's database (``flow/pre_route.tcl`` found the grid
unchanged). Violations after each iteration, with route9 (place12's
database, no spreading, eight threads) beside them:

.. list-table::
   :header-rows: 1

   * - iteration
     - route10 violations
     - route10 time (min)
     - route9 violations
   * - 0
     - 79,305
     - 20.9
     - 91,367
   * - 1
     - 31,783
     - 22.0
     - 43,798
   * - 2
     - 28,657
     - 15.7
     - 38,821
   * - 3
     - 18,399
     - 30.3
     - 26,611
   * - 4
     - 15,988
     - 27.5
     - 23,519
   * - 5
     - 14,967
     - 27.2
     - 21,970

Peak memory 44.7 GB (in iteration 0; the 40 GB swap file was not touched
after it), 2 h 24 min in all. After iteration 3, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    630      0    446      0     52      0     10      0
    EOL                  0    711      0    547      0    408      0    107      0     29      0      1
    Metal Spacing       16    513      0    750      0    271      0     96      0     41      0      1
    Short                0   2615    165   1194     26   1160     23    161      5    106      0      1
    eolKeepOut           0   2976      0   1900      0   2585      0    584      0    153      0      3

The final marker file (``5_route_drc.rpt``, 14,967 markers), binned with a
short script (run here, not kept): 14,729 lie north of the band and 238 in
the band, where route9 had 6,705 in the collar channels alone. By height,
12,636 lie between y = 80 and 100 um; between y = 80 and 120 um they gather
at x = 40 to 60 um (5,298), 160 to 180 um (5,738) and 280 to 300 um (2,350),
around each lane's row buffer. The neighbor fetch is named in 13,208. By
layer M2 5,545, M4 3,701, M3 3,440; by kind end-of-line keep-out 6,561 and
shorts 4,485. The routed picture (runs/routed.png, the final report's
routing view, scaled down) shows the markers as white patches beside the
three row buffers.

So the channels now route, and what is left is the neighbor fetch around
the row buffer. The row buffer stands, as the plan places it, against the
top of the band between the lane's two channels, exactly where the fetch
gathers the banks' read data from both channels and the row buffer's own;
its 8.4 x 28 um blocks M1 to M4 in the middle of that patch. Spreading the
fetch there failed at global route (grt14). The next pass moves the row
buffer along the band's top edge, still against the band with its pins
toward the predictor, to one side of the lane (over bank 0's or bank 3's
back), so that the fetch has the middle to itself, and is judged by the
first two detailed-route iterations against this run's 79,305 and 31,783.

The flow then ran fill cells, density fill, the final report (extraction
with OpenRCX, the flow's own timing and supply analysis) and GDS:
``6_final.odb`` and ``6_final.gds`` are the first routed database and GDS of
the full design, 14,967 routing violations and all.

Whole sign-off run
------------------

``make signoff-record`` (ten jobs, 46 minutes) on ``6_final.odb``,
``6_final.gds`` and ``1_2_yosys.v`` of this build, every mode at SS, TT and
FF with the command's own extraction. Its summary line::

    SIGNOFF FAIL gazelle_fpc (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failures, in the command's own words (shortened)::

    fail pending/registers: nothing fails under the pending row gazelle_fpc:rtl:registers: remove the row
    fail rules/Cut_Short/V2: 145 in .../routing/violations.txt (14,960 lines in all)
    fail rule/M4.S.2: 351 of 'Min. horizontal spacing between M4 : 40nm' at (49.48, 96.44) ...
    fail shorts: 252 shorts: VDD to VSS to clkbuf_leaf_44_clk_regs_early_pad_1_net ...
    fail setup/func/SS: -0.024508 ns, u_main_reset/rst_n$_DFF_P_/QN to g_lane[2].u_lane/u_coded_pack/fifo_last[3]$_SDFFE_PN0P_/D; 48 of 35846 endpoints miss
    fail hold/func/FF: -0.024652 ns, g_lane[1].u_lane/u_rowbuf/rdata[53]$_DFFE_PP_/QN to g_lane[1].u_lane/u_fetch/row_waddr[2]$_DFFE_PP_/SI; 79 of 35838 endpoints miss
    fail hold/shift/SS: -0.28449 ns, u_reg_bridge/req_flag$_SDFFE_PN0P_/QN to u_reg_file/u_req_sync/meta_q$_SDFF_PN0_/D; 13 of 35799 endpoints miss
    fail port_skew/func/SS/clk: 0.056664 ns (at most 0.05), u_passthrough/out_data[38]$_DFF_P_/CLK at 0.4832, mean 0.4265; 12 of 841 port registers over
    fail slew/func/TT: 75.747 ps (at most 60), u_reg_file/resp_rdata[24]$_DFFE_PP_/CLK; 2 of 16978 pins over
    fail slew/func/SS: 830 pins over; worst g_lane[1].u_lane/u_fetch/_09104_/C 0.5978 ns (at most 0.32)
    fail drop/VDD: 5.0623 % (at most 2.5), 35.4 mV at g_lane[0].u_lane/u_rowbuf/u_macro (62.392, 100.32)
    fail drop/VSS: 6.269 % (at most 2.5), 43.9 mV at g_lane[0].u_lane/u_rowbuf/u_macro (62.392, 100.32)

rtl passes on the routed netlist (54 of 53,722 compare points rest on
20,000 random cycles) and failed only on its two pending rows, which said it
had not been run on a routed netlist; they are removed. Every other miss
now has a row in ``signoff/pending`` with its figure and cause. The run was
not repeated with those rows in place. The figures that ``--record`` wrote
are committed in ``runs/signoff.csv``.

Our own scripts on this build (``make own-checks``, its parts run one by
one beside the sign-off run, with sign-off's SS and FF parasitics):

* scan flush: all 16 chains of the routed netlist pass (1,126 bits a
  chain); with two flops of chains 2 and 9 swapped, both chains fail;
* macro margin: 393.1 ps into the macros, 581.9 ps out, none of 3,618 pins
  under 50 ps (192 macro input pins untimed); fails at a 900 ps bar;
* SLVT share: 23.31% of 130,994 cells; fails at a 1% bar;
* utilisation: 55.09% (fails its band of 53 to 55%); the 54% outline is
  372.06 x 186.03 um; fails at a wrong core area as it must;
* port-register skew: fails, +114.8 ps at SS and +119.9 ps at FF, 514 and
  642 of 834 port registers beyond 50 ps, where sign-off's clocks check
  reads +56.7 ps and 12 of 841 on the same parasitics; the two disagree and
  the cause is not found;
* four-state run after reset (RTL): passes, and both broken copies fail.

What this run calls for next: move each row buffer to one side of its lane
so that the neighbor fetch has room, and route to the end; repair slew,
setup and hold after routing (the scan-input hold by a delay buffer at each
SI pin, which the resizer would not place); treat the register port's
crossing in shift mode; rework the grid beside the row buffers for IR drop;
move the die to the 54% outline.
