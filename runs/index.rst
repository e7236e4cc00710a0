Runs
====

One row a run of the flow on the full design. Timing is at SS (slow corner)
in func mode; hold at FF after the clock tree. Area is standard cells with
taps and repair buffers, without fill and decap, plus macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth4
     - d9fcb06 (NUM_LANES 4)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 43,760 (170,827 cells)
     - trial_synthesis.rst
   * - place1
     - 85b0038
     - detailed placement
     - +34.5 (placed, ideal clocks)
     - 0
     - +26.8 (SS, ideal clocks)
     - not run
     - not run
     - 34,249
     - place1.rst
   * - place2
     - 85b0038 with the lane fences
     - global placement (failed, GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 
     - place2.rst
   * - place3
     - cb99672
     - detailed placement
     - -270.1 (placed, ideal clocks)
     - -5,415
     - +7.9 (SS, ideal clocks)
     - not run
     - not run
     - 34,514
     - place3.rst
   * - cts3
     - cb99672
     - clock tree, stopped in legalisation (DPL-0036)
     - +0.019 after setup repair
     - 0
     - -73.8 after 10,225 hold buffers
     - not run
     - not run
     - not written
     - cts3.rst
   * - cts4
     - cb99672 with ``-balance_levels``
     - clock tree, stopped by hand in hold repair
     - +0.019
     - 0
     - -73.8
     - not run
     - not run
     - not written
     - cts3.rst
   * - cts5
     - 03a00d8
     - clock tree
     - +0.019 (flow view, SS)
     - 0
     - -42.4 (flow view, TNS -1.65 ns)
     - not run
     - not run
     - +0.5% over place3
     - cts3.rst
   * - grt5
     - 165c01b
     - global route, stopped at 15 of 30 overflow iterations
     - 
     - 
     - 
     - 92,600 (probe with five iterations), 78% of it in lane 2's west channel
     - not run
     - 
     - grt5.rst
   * - place6a
     - 184e342
     - detailed placement
     - 
     - 
     - 
     - 88 (probe with five iterations)
     - not run
     - 34,766 (52.5% of the core)
     - place6.rst
   * - place6b
     - 184e342, ``PLACE_DENSITY=0.55``
     - detailed placement (then a clock tree, not continued)
     - 
     - 
     - 
     - 220 (probe with five iterations)
     - not run
     - 34,789
     - place6.rst
   * - cts6
     - 184e342
     - clock tree
     - +0.228 (flow view, after repair)
     - 0
     - +0.013 (flow view, 32 hold buffers)
     - 
     - 
     - +0.4% over place6a
     - cts6.rst
   * - route6
     - 184e342 to the current commit (detailed routing only)
     - global route; detailed route stopped in its first iteration (DRT-0255), seven attempts
     - -44.2 at global route, after repair (flow view)
     - -44.2
     - +0.007 (flow view, 335 hold buffers)
     - 0 (13 iterations)
     - not reached
     - 35,819 (54.08% of the core)
     - route6.rst
   * - place7
     - e88614e with rows and the core grid 3.5 um off the macros (not committed)
     - global placement (failed, GPL-0305, twice: with and without the routability mode)
     - 
     - 
     - 
     - 
     - 
     - 
     - place7.rst
   * - route7
     - route6's database, detailed routing with the hook of this commit (``flow/pre_route.tcl``), four attempts
     - detailed route: no DRT-0255 once the macros were on the M4 tracks; first iteration done (88,268 violations), killed by the kernel for memory (46 GB) in the second
     - 
     - 
     - 
     - 0 (global route again, 13 iterations)
     - 88,268 after the first iteration
     - 
     - route7.rst
   * - place8
     - 2baa1af RTL with this commit's flow
     - detailed placement and setup repair
     - -166.5 (placed, ideal clocks)
     - -187,723
     - +8.2 (SS, ideal clocks)
     - not run
     - not run
     - 35,240 (53.4% of the core)
     - place8.rst
   * - place9a
     - aec10f5 RTL, routability mode off (this flow)
     - detailed placement and setup repair
     - -58.1 (placed, ideal clocks)
     - -22,603
     - +9.8 (SS, ideal clocks)
     - 331 (probe with five iterations)
     - not run
     - 35,265 (53.5% of the core)
     - place9.rst
   * - place9b
     - aec10f5 RTL, routability mode on, ``MAX_PLACE_STEP_COEF=1.02``
     - detailed placement and setup repair
     - -54.4 (placed, ideal clocks)
     - -18,539
     - +8.2 (SS, ideal clocks)
     - 212 (probe with five iterations)
     - not run
     - 35,303 (53.5% of the core)
     - place9.rst
   * - place10
     - this commit
     - detailed placement and setup repair (clock tree running)
     - -49.8 (placed, ideal clocks)
     - -3,522
     - +11.2 (SS, ideal clocks)
     - not run
     - not run
     - 35,147 (53.3% of the core)
     - place10.rst
   * - route8
     - route6's database (184e342), detailed routing with swap
     - detailed route, six iterations (ended with the session in the sixth)
     - 
     - 
     - 
     - 0 (route7's global route)
     - 15,768 after iteration 5, 98% in lane 1's collar channels
     - 
     - route8.rst
   * - cts10
     - this commit (place10's database)
     - clock tree and global route (repair at global route cut off by the session's end)
     - -73.6 (flow view, scan enables free, after repair)
     - 
     - +0.012 (flow view, 17 hold buffers)
     - 0 (16 iterations)
     - not reached
     - 
     - cts10.rst
   * - place11
     - f00e57d's floorplan without the merge fence, dfe22b9 RTL
     - placement (lane and collar fences; merge free)
     - -95.5 (placed, ideal clocks, func)
     - not read
     - 
     - 
     - 
     - 
     - place11.rst
   * - place12
     - as place11, merge fenced in an 8 um strip
     - placement
     - -50.1 (placed, ideal clocks)
     - -1,881
     - +7.5 (SS, ideal clocks)
     - 
     - 
     - 35,279 (53.5% of the core)
     - place11.rst
   * - cts11
     - place11's database, post-tree step in development
     - clock tree (macro lead tuning and ungated padding tried; stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - cts11.rst
   * - cts12, grt12
     - place12's database, post-tree step of f00e57d
     - clock tree and global route with repair
     - +0.002 (flow view at global route, scan enables held at 0)
     - 
     - -23.4 (flow view at global route, scan input pins)
     - 0 (11 iterations)
     - 
     - 
     - cts11.rst
   * - place13
     - f00e57d
     - placement
     - +0.51 (placed, ideal clocks)
     - 0
     - +7.3 (SS, ideal clocks)
     - 
     - 
     - 35,286 (53.5% of the core)
     - place11.rst
   * - cts13
     - 5c7dd05 (place13's database)
     - clock tree and repair
     - +0.165 (flow view, scan enables held at 0)
     - 
     - +0.069 (flow view, 1,412 hold buffers)
     - 
     - 
     - 
     - cts11.rst
   * - grt13
     - 5c7dd05 (cts13's database)
     - global route and its repair
     - +0.274 (flow view, scan enables held at 0)
     - 
     - -16.2 (flow view, 30 scan input pins left by the repair)
     - 0 (13 iterations, 1,323,163 um)
     - 
     - 
     - route9.rst
   * - route9
     - grt12's database (f00e57d's route hooks)
     - detailed route, iterations 0 to 5 (still running at the landing)
     - 
     - 
     - 
     - 
     - 91,367 after iteration 0, 21,970 after iteration 5, 69% in the lane columns by the band
     - 
     - route9.rst
   * - grt14
     - 07dc7c6's spreading over the whole core (cts13's database)
     - global route (failed: overflow)
     - 
     - 
     - 
     - 53 after 30 iterations, 1,664,804 um
     - 
     - 
     - route10.rst
   * - grt15
     - 07dc7c6 (cts13's database)
     - global route and its repair
     - +0.045 (flow view, scan enables held at 0)
     - 
     - -14.5 (flow view, scan input pins left by the repair)
     - 0 (11 iterations, 1,344,855 um)
     - 
     - 36,324 (55.09% of the core)
     - route10.rst
   * - route10
     - 07dc7c6 (grt15's database)
     - detailed route stopped after iteration 5; fill, final report, GDS; whole sign-off run
     - -24.5 (extracted, sign-off)
     - -276
     - -24.7 at FF func (scan inputs); -284 shift at SS (register port)
     - 
     - 79,305 after iteration 0, 14,967 after iteration 5, 98% north of the band around the row buffers
     - 36,324 (55.09% of the core)
     - route10.rst
   * - ir1
     - 8e277d5 (route10's database, grid rebuilt)
     - static IR drop only: 2.14% VDD, 2.19% VSS (route10: 5.06%, 6.27%)
     - 
     - 
     - 
     - 
     - 
     - 
     - ir1.rst
   * - eco1
     - 68a9b1a (route10's 6_final.odb)
     - post-route ECO through legalisation; detailed routing stopped at 16 GB in its first iteration
     - -24.5 before (extracted); +0.9 after in the resizer's view
     - -211 before
     - -24.7 before; +0.003 after in the resizer's view (102 hold buffers)
     - 
     - not routed
     - 
     - eco1.rst
   * - ci1
     - 4838b37 (CI, three cores)
     - global placement, scan chains stitched
     - 
     - 
     - 
     - 
     - 
     - 33,835 (51.3% of the core, before repair)
     - ci1.rst
   * - ci2
     - 06ada81 (CI, three cores)
     - global placement, scan chains stitched; every CI part passes
     - 
     - 
     - 
     - 
     - 
     - 33,835 (51.3% of the core, before repair)
     - ci1.rst
   * - route11
     - ee458e7 (route10's synthesis; row buffers at the lanes' east ends, density 0.55, 372.06 x 186.03 um)
     - GDS, routed with no violation; no sign-off run
     - -7.9 (flow view at global route, 25 ps margin asked); -23.3 routed (flow's SPEF)
     - 
     - +10.015 (flow view at global route, 10 ps margin); -9.0 routed (flow's SPEF)
     - 0 (3 iterations, 1,248,299 um)
     - 48,572 after iteration 0, 0 after iteration 8 (router's count)
     - 
     - route11.rst
   * - so11
     - a1fbc00 (route11's database; ``--only timing,routing,antenna,drc,lvs``)
     - sign-off checks on route11: routing, DRC (145 windows) and LVS pass
     - -19.8 (sign-off, func SS)
     - 
     - -8.0 (func FF); shift -86.8 (SS)
     - 
     - 0 (the command's routing and DRC checks)
     - 
     - route11.rst
   * - eco2
     - b399fb1 (ECO on route11's database)
     - repair done; detailed routing stopped by hand (every net rerouted, 1,779,507 violations at 30% of iteration 0)
     - -23.3 before (ECO's extraction)
     - -769.5 before
     - -5.5 before
     - 
     - 
     - 
     - eco3.rst
   * - eco3
     - 8cd1edf (ECO on route11's database, guides cleared)
     - clock steps and repair done; killed by the out-of-memory killer in iteration 0
     - -23.3 before; +11.4 after repair (flow view)
     - 
     - +10.0 after repair (flow view)
     - 
     - 
     - 
     - eco3.rst
   * - eco4
     - 522391e's clock steps (probe on route11's database)
     - clock steps only
     - 
     - 
     - 
     - 
     - 
     - 
     - eco3.rst
   * - route12
     - a1fbc00 (new synthesis with the lanes' reset copies, new grid, eight routing threads)
     - GDS, routed with no violation after iteration 8; the ECO's routing did not converge
     - -11.2 (ECO's extraction, before its repair)
     - -165.4
     - -0.4 (ECO's extraction, both corners)
     - 0 (3 iterations, 1,244,156 um)
     - 50,441 after iteration 0, 0 after iteration 8 (router's count)
     - 18,549.3 cells (sign-off's cell area)
     - route12.rst
   * - so12
     - eedb22d (route12's base database; whole ``signoff run --record``)
     - SIGNOFF FAIL: 24 checks pass; failed ir, clocks; open slack, electrical
     - -11.2 (sign-off, func SS)
     - -165
     - -0.4 (func FF); shift -64.7 (SS)
     - 
     - 0 (the command's routing and DRC checks)
     - 18,549.3 cells
     - route12.rst
   * - views12
     - ee4adbe's view scripts on route12's base database (``make write-views``)
     - LEF, Liberty (3 modes x 3 corners), netlists, SPEF, port SDCs; LEF check passes, Liberty check fails
     - 
     - 
     - 
     - 
     - 
     - 
     - route12.rst
   * - eco5
     - 48c0f43's ECO on route12's base database (every net routed again, grid rebuilt)
     - GDS, routed with no violation after iteration 8
     - +14.0 (ECO's extraction); -11.2 before
     - 0
     - +7.2 (ECO's extraction, both corners)
     - 
     - 50,493 after iteration 0, 0 after iteration 8 (router's count)
     - 18,587.7 cells (sign-off's cell area)
     - eco5.rst
   * - so13
     - 75692d6 (eco5's database; whole ``signoff run --record``)
     - SIGNOFF FAIL: 24 checks pass; failed ir, slack (pending rows that no longer held, shift hold); open clocks, electrical
     - +14.0 (sign-off, func SS)
     - 0
     - +7.2 (func FF); shift -30.4 (SS)
     - 
     - 0 (the command's routing and DRC checks)
     - 18,587.7 cells
     - eco5.rst
   * - views13
     - 75692d6's view scripts on eco5's database (``make views``)
     - LEF, Liberty (3 modes x 3 corners), netlists, SPEF, port SDCs; LEF check passes, Liberty check fails (output hold up to +273.6 ps optimistic at SS)
     - 
     - 
     - 
     - 
     - 
     - 
     - eco5.rst
   * - eco6
     - 7188c30's ECO on route12's base database (slew margin 20%, split clock driver, 50 ps on the shift crossings)
     - GDS, routed with no violation after iteration 9
     - -6.3 (ECO's extraction)
     - -149.1
     - +6.1 (ECO's extraction, both corners); shift crossings +60.8
     - 
     - 49,497 after iteration 0, 0 after iteration 9 (router's count)
     - 
     - eco6.rst
   * - so14
     - 7ac6478 (eco6's database; ``make views signoff-run SIGNOFF_RECORD=1``, our own scripts split beside it)
     - SIGNOFF FAIL: 23 checks pass; open slack (setup), electrical (slew at FF); size, equiv and gatesim stopped on a missing synthesis netlist in the build folder (run again alone, eco6.rst)
     - -6.3 (sign-off, func SS)
     - -149
     - +6.1 (func FF); shift +6.1 (FF)
     - 
     - 0 (the command's DRC check)
     - 18,650.0 cells
     - eco6.rst
   * - so14s
     - 7ac6478 (eco6; ``signoff run --only size,equiv,gatesim`` with route12's synthesis netlist linked into the build folder)
     - size 2 of 2, equiv 6 of 6, gatesim 24 of 24
     - 
     - 
     - 
     - 
     - 
     - 
     - eco6.rst
   * - ci3
     - 0846d7b (``make ci`` from an empty build, fifteen cores shared with an ECO run)
     - global placement, scan chains stitched; every CI part passes in 1,321 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci3.rst
   * - eco7 (first and second starts)
     - 2402ecd, then 8351822 (route12's base database)
     - stopped before routing: EST-0104 at the repair, then an unknown command at the first re-estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - eco7.rst
   * - views14e
     - cd79987's view scripts on eco6's database (``make views-timing-*``, ``flow/views_sdc.tcl``)
     - late and early Liberty (3 modes x 3 corners) and port SDCs; Liberty check passes at SS, TT and FF (worst 0.05 ps; views14 +271.8 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - views14e.rst
   * - eco7
     - b71727f's ECO on route12's base database (eco6's with placement estimates for the nets it changes)
     - GDS, routed with no violation
     - -26.4 (ECO's extraction)
     - -990.7
     - +6.5 (ECO's extraction, both corners); shift crossings +53.8
     - 
     - 0 (router's count)
     - 
     - eco7.rst
   * - vt1
     - e827066's threshold-voltage swaps on eco6's database
     - GDS; 38 cells swapped to SLVT
     - +17.9 (stage's extraction)
     - 0
     - +6.1
     - 
     - 
     - 
     - eco7.rst
   * - so15
     - c8cebe0 (vt1's database; ``make views signoff-run SIGNOFF_RECORD=1``)
     - stopped after LVS failed on ten M2 wires missing from vt1's GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - eco7.rst
   * - vt2
     - a4df826's threshold-voltage swaps on eco6's database (swaps written onto a fresh copy of the input)
     - GDS; 38 cells swapped to SLVT
     - +17.9 (stage's extraction)
     - 0
     - +6.1
     - 
     - 
     - 
     - eco7.rst
   * - so16
     - a4df826 (vt2's database; ``make views signoff-run SIGNOFF_RECORD=1``, our own scripts beside it)
     - SIGNOFF FAIL: 26 checks pass; slack fails only on the stale pending row for setup; electrical open (23 slew pins at FF)
     - +17.9 (sign-off, func SS)
     - 0
     - +6.1 (FF, every mode)
     - 
     - 0 (the command's DRC check)
     - 18,650 cells
     - eco7.rst
   * - views16
     - a4df826's view scripts on vt2's database (``make views``, beside so16)
     - LEF, late and early Liberty (3 modes x 3 corners), netlists, SPEF, port SDCs; LEF check passes, Liberty check passes at SS, TT and FF (worst 0.05 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - eco7.rst
   * - ci4
     - 287939c (``make ci`` from an empty build, nothing else of ours running)
     - global placement, scan chains stitched; every CI part passes in 1,435 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci3.rst
   * - split1
     - 12928a8's split stage on eco6's database (eight threads), then its placed database alone in a second session (four threads)
     - stopped in detailed routing: 8 nets split, 18 routed again over the kept wires; 2,858,081 violations at 50% of the first iteration (3,986,173 at 80% in the second session), markers on kept wires
     - 
     - 
     - 
     - 
     - 
     - 
     - vt3.rst
   * - vt3
     - 892785c's swap stage on eco6's database (macro clock chains first)
     - GDS; 40 cells swapped to SLVT, 2 of them in the macro clock chains
     - +17.9 (stage's extraction)
     - 0
     - +6.1
     - 
     - 
     - 
     - vt3.rst
   * - so17
     - 892785c (vt3's database; ``make views signoff-run SIGNOFF_RECORD=1``, our own scripts beside it)
     - SIGNOFF OPEN: 27 checks pass; electrical open on the pending slew row (23 pins at FF); our own scripts pass, the macro clock lead among them (71.5 to 79.5 ps)
     - +17.9 (sign-off, func SS)
     - 0
     - +6.1 (FF, every mode)
     - 
     - 0 (the command's DRC check)
     - 36,206 (cells 18,650, macros 17,556)
     - vt3.rst
   * - views17
     - 892785c's view scripts on vt3's database (``make views``, beside so17)
     - LEF, late and early Liberty (3 modes x 3 corners), netlists, SPEF, port SDCs; LEF check passes, Liberty check passes at SS, TT and FF (worst 0.05 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - vt3.rst
   * - wait1
     - b788f70 (``signoff run --only bench,coverage,mutants``, four jobs)
     - bench 16 of 16 with the idle wait sweep on every lane, coverage 6 of 6, mutants 2 of 2
     - 
     - 
     - 
     - 
     - 
     - 
     - wait1.rst
   * - wait2
     - 2169c95 (``signoff run --only bench,coverage,mutants,gatesim``, four jobs, vt3's database)
     - bench 16 of 16, coverage 6 of 6, mutants 2 of 2, gatesim 24 of 24 with the idle wait sweep on every lane
     - 
     - 
     - 
     - 
     - 
     - 
     - wait1.rst
   * - drt4
     - route12's checkout and global-routed database, the flow's detailed routing on four threads (stopped after the first iteration)
     - first iteration: 50,441 violations as on eight threads; peak 45.4 GB (router), 46.5 GB resident, against 43.7 GB on eight
     - 
     - 
     - 
     - 
     - 
     - 
     - vt3.rst
   * - ci5
     - 00a14fc (``make ci`` from an empty build, beside a routing run and other jobs)
     - global placement, scan chains stitched in 7 s (ci3 318 s); stopped after 834 s on a mutants bench that could not start ("Text file busy"), so the placed-database checks and the early run did not run
     - 
     - 
     - 
     - 
     - 
     - 
     - ci5.rst
   * - ci6
     - f8919f8 (``.ci/run`` in a fresh clone, empty build and home folders, eco8's routing beside it)
     - global placement, scan chains stitched in 8 s; every CI part passes in 1,041 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ci5.rst
   * - eco8
     - fcbe05b's ECO on route12's database (eight threads; wide nets of more than 90 loads split before routing)
     - routed with no violation after iteration 9, 6,142 s, peak 45.0 GB; 11 nets split
     - +19.3 (its own extraction)
     - 0
     - +5.9
     - 
     - 0
     - 
     - eco8.rst
   * - vt4
     - cc003c0's swap stage on eco8's database
     - GDS; 4 cells swapped to SLVT (2 macro clock chain buffers, 2 slew drivers)
     - +19.3 (stage's extraction)
     - 0
     - +5.9
     - 
     - 
     - 
     - eco8.rst
   * - so18
     - cc003c0 (vt4's database; ``make views signoff-run SIGNOFF_RECORD=1``, our own scripts beside it)
     - SIGNOFF OPEN: 27 checks pass; electrical open on the pending slew row (3 pins at FF); our own scripts pass
     - +19.3 (sign-off, func SS)
     - 0
     - +5.9 (FF, every mode)
     - 
     - 0 (the command's DRC check)
     - 
     - eco8.rst
   * - views18
     - cc003c0's view scripts on vt4's database (``make views``, beside so18)
     - LEF check passes, Liberty check passes at SS, TT and FF (worst 0.05 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - eco8.rst
   * - eco9
     - 132305d (route12's database; wide nets split from 81 loads)
     - ECO routed, no violation after iteration 8; 17 nets split
     - +18.7 (ECO's extraction)
     - 0
     - +7.1
     - 
     - 0 (router)
     - 
     - eco9.rst
   * - vt5
     - 132305d's swap stage on eco9's database
     - GDS; 3 cells swapped to SLVT (2 macro clock chain buffers, 1 slew driver)
     - +18.7 (stage's extraction)
     - 0
     - +7.1
     - 
     - 
     - 
     - eco9.rst
   * - so19
     - 72580a6 (vt5's database; ``make views signoff-run SIGNOFF_RECORD=1``, our own scripts beside it)
     - SIGNOFF PASS: 28 checks pass, nothing pending; our own scripts pass
     - +18.7 (sign-off, func SS)
     - 0
     - +7.1 (FF, every mode)
     - 
     - 0 (the command's DRC check)
     - 36,212 (sign-off's cell area 18,656 and macros 17,556)
     - eco9.rst
   * - views19
     - 72580a6's view scripts on vt5's database (``make views``, beside so19)
     - LEF check passes, Liberty check passes at SS, TT and FF (worst 0.05 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - eco9.rst
   * - clean1
     - 72580a6 (``make signoff`` from an empty build folder)
     - flow to its final report in 2 h 20 min (routing peak 47.1 GB); the ECO stopped in its incremental global route (GRT-0232)
     - -17.7 (ECO's extraction before its changes)
     - -257.1
     - +0.2
     - 0 (flow's global route)
     - 0 (flow's router)
     - 
     - clean1.rst
   * - clean2
     - f5e99e4 (``make signoff`` again in clean1's build folder; flow stages kept)
     - ECO routed with no violation after its ninth pass (5,669 s, peak 47.6 GB); swap stage; stopped in sign-off on a hold miss of its own stage's figures
     - +16.4 (swap stage's extraction)
     - 0
     - -2.2 (1 endpoint, a register file scan shift)
     - 
     - 0 (router)
     - 
     - clean1.rst
   * - vt6test
     - e6b1815's swap stage on clean2's ECO database (own folder)
     - swap stage; the hold step slowed one register (LVT to RVT)
     - +16.4 (stage's extraction)
     - 0
     - +7.3
     - 
     - 
     - 
     - clean1.rst
   * - clean3
     - e6b1815 (``make signoff`` again in the same build folder; flow and ECO kept)
     - SIGNOFF PASS (29 checks); our own scripts pass (run beside sign-off)
     - +16.4 (sign-off, func SS)
     - 0
     - +2.7 (sign-off, FF)
     - 
     - 
     - 
     - clean1.rst
   * - release1
     - 84d1848 (``make signoff SIGNOFF_CORES=12`` from a clean checkout, empty build folder, started 01:53, not resumed)
     - SIGNOFF PASS (29 checks); our own scripts pass; databases equal clean1's to clean3's
     - +16.4 (sign-off, func SS)
     - 0
     - +2.7 (sign-off, FF)
     - 0 in the flow; the ECO's incremental route left congestion to detailed routing (GRT-0115)
     - 0 (router); sign-off DRC passes
     - 36,196.5 (18,640.5 in 132,498 cells, 17,556 macros)
     - release1.rst
   * - rel1c
     - 84d1848's checkout on clean3's build (``signoff run --release``)
     - SIGNOFF PASS with the release bars (29 checks)
     - +16.4 (sign-off, func SS)
     - 0
     - +2.7 (sign-off, FF)
     - 
     - 
     - 
     - release1.rst
   * - mend1
     - 61f5c53, checkout moved to 134467e during placement (bench and documents only)
     - post-route ECO's detailed routing, stopped there by the landing
     - not read (the ECO's repair forecasts the 25 ps margin)
     - 
     - +9.5 (global route, the flow's view)
     - 0
     - 0 after detailed routing's iteration 8
     - 36,422 (18,866 in standard cells with taps, 17,556 macros), before the ECO
     - mend1.rst
   * - irpre1
     - 134467e, mend1's final database before the ECO
     - sign-off ``--only power,ir`` at SS: ir fails on VDD (2.69%)
     - 
     - 
     - 
     - 
     - 
     - 
     - mend1.rst
   * - irsa to irsd, irse
     - mend1's database with the grid rebuilt (``flow/ir_trial.tcl``)
     - sign-off ``--only power,ir`` at SS: VDD 2.33% to 2.47%, all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - mend1.rst
   * - mend2
     - 2676030
     - final report and GDS after the swap stage (swap stage: setup +5.5, hold +5.7, 52 slew pins), stopped there by the landing; no sign-off run
     - -14.1 (the ECO's own extraction, before the swap stage)
     - -99.4
     - +6.6 (the ECO's own extraction)
     - 0
     - 0 after the flow's detailed routing (iteration 10) and after the ECO's (its eighth pass)
     - not read
     - mend2.rst
   * - irm2
     - 2676030, mend2's routed ECO database before the swap stage
     - sign-off ``--only power,ir`` at SS: power 121.9 mW, ir passes (VDD 2.34%, VSS 1.89%)
     - 
     - 
     - 
     - 
     - 
     - 
     - mend2.rst
   * - mend3
     - 24cdfac, on mend2's routed flow database (``ECO_SOURCE`` set, the flow's stages kept by their dates)
     - final report and GDS after the swap stage (swap stage: setup +13.6, hold +5.0, 0 slew pins, worst 300.9 ps); stopped there when the machine was shut down; no sign-off run
     - -6.9 (the ECO's own extraction, before the swap stage)
     - -26.9
     - +7.1 (the ECO's own extraction)
     - the ECO's incremental route left congestion to detailed routing (GRT-0115)
     - 0 after the ECO's ninth pass
     - not read
     - mend3.rst
   * - floor3
     - 24cdfac, mend2's globally placed database (``make check-floorplan check-floorplan-negative``)
     - floorplan check: all 18 rules pass (utilisation 50.4% at global placement, 16,982 scan flops on 16 chains of 1,061 to 1,062); the negative test fails on the macro orientation rule
     - 
     - 
     - 
     - 
     - 
     - 
     - mend3.rst
   * - early3
     - 24cdfac, mend2's globally placed database (``signoff run --early``, three jobs)
     - SIGNOFF PARTIAL as an early run is: lock 2 of 2, placement 2 of 2, exceptions 3 of 3, constrained 26 of 26, sdc 33 of 33
     - 
     - 
     - 
     - 
     - 
     - 
     - mend3.rst
   * - mend4
     - 8101f75 (``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1`` from a clean checkout, empty build folder, started 09:03)
     - the flow's detailed routing, third pass; stopped by hand at 11:45, since a whole run would have taken about 7.8 h
     - +24.5 of the global route's 25 ps margin (the flow's view)
     - 
     - 
     - 0 (global route)
     - 50,346 after the first pass, 9,033 after the second
     - not read
     - mend4.rst
   * - floor4
     - 8101f75, mend4's globally placed database (``make check-floorplan check-floorplan-negative``)
     - floorplan check: all 18 rules pass (utilisation 50.4%, 16,982 scan flops on 16 chains of 1,061 to 1,062); the negative test fails on the macro orientation rule
     - 
     - 
     - 
     - 
     - 
     - 
     - mend4.rst
   * - early4
     - 8101f75, mend4's globally placed database (``signoff run --early``, three jobs)
     - SIGNOFF PARTIAL as an early run is: lock 2 of 2, placement 2 of 2, exceptions 3 of 3, constrained 26 of 26, sdc 33 of 33
     - 
     - 
     - 
     - 
     - 
     - 
     - mend4.rst
   * - mend5
     - f6f905c on mend4's build (synthesis to global route from mend4; ``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1``, started 12:29)
     - final report after the swap stage (swap stage: setup -0.9 on 2 endpoints, hold +2.5, 0 slew pins, one macro clock pin at 80.6 ps), stopped there by the landing; the flow's routing ended after its first pass (50,346 violations, 33 min)
     - -19.7 (the ECO's own extraction after its routing; -8.6 before its changes)
     - -223.6
     - +3.2 (the ECO's own extraction)
     - 0 (global route); the ECO's incremental route left congestion to detailed routing (GRT-0115)
     - 0 after the ECO's ninth pass
     - not read
     - mend5.rst
   * - mend6
     - 3492d65 on the build of mend4 and mend5 (``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1``, ``ECO_SOURCE`` naming the base results; the ECO's database kept by its stamp; started 16:03)
     - SIGNOFF PASS (28 checks; our own scripts pass): swap stage (setup +3.3, hold +2.5, 0 slew pins, macro clock leads 70.7 to 79.2 ps), final report, GDS, views, sign-off, own scripts in 1 h 08 min
     - +3.3 (sign-off, func SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0 (global route, mend4)
     - 0 (the ECO's routing, mend5; sign-off's routing, DRC and LVS pass)
     - 36,299.3 (18,743.3 in 133,079 cells, 17,556 macros)
     - mend6.rst
   * - floor6
     - d63dfbd, the globally placed and floorplan databases of mend6's build (``make check-floorplan check-floorplan-negative check-straps check-straps-negative``)
     - floorplan check: all 18 rules pass (utilisation 50.4%, 16,982 scan flops on 16 chains of 1,061 to 1,062); strap check passes (M5 459 of 4,176, M7 400 of 3,132 tracks over the banks); both negative tests fail
     - 
     - 
     - 
     - 
     - 
     - 
     - mend6.rst
   * - early6
     - d63dfbd, the globally placed database of mend6's build (``signoff run --early``, eight jobs)
     - SIGNOFF PARTIAL as an early run is: lock 2 of 2, placement 2 of 2, exceptions 3 of 3, constrained 26 of 26, sdc 33 of 33
     - 
     - 
     - 
     - 
     - 
     - 
     - mend6.rst
