Run mend4: the mends from an empty build folder, stopped in detailed routing
============================================================================

Run mend4 is ``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1`` (under
``/usr/bin/time -v``) from a clean checkout of 8101f75 with an empty build
folder, started at 09:03. 8101f75 is 24cdfac, whose post-route ECO splits
every net of more than 80 loads (runs/mend3.rst), with the
``flow-routed-image`` target added. The machine that held mend3's build had
been replaced, so nothing of mend2's or mend3's build was left. The run was
stopped by hand at 11:45 in the third pass of the flow's detailed routing,
once its stage times showed that the whole run would not end inside a
working session here. Its build, synthesis to global route, was taken on
by run mend5 (runs/mend5.rst).

.. list-table:: mend4, flow steps (the logs' elapsed times)
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 5.1 min
     -
   * - floorplan, macros, taps and grid
     - 2.1 min
     -
   * - global placement with the scan chains stitched
     - 12.9 min
     - utilisation 50.4% at global placement; 16,982 scan flops on 16
       chains of 1,061 to 1,062
   * - resize and detailed placement
     - 13.2 min
     -
   * - clock tree and its repair
     - 21.5 min
     - 1,778 hold buffers (mend2: 1,778)
   * - global route and repair
     - 33.7 min
     - setup repaired to +24.5 ps of its 25 ps margin (as mend2), 442 hold
       buffers; peak 4.9 GB
   * - detailed routing, twelve threads
     - 1 h 12 min until stopped
     - pin access 7 min; 50,346 violations after the first pass (30 min),
       9,033 after the second (32 min); router peak 47.7 GB

The steps up to the global route took 90 min. The four of them that
release1's record times took 72.5 min here against 51.2 min on an earlier
machine (synthesis 5.1 against 3.5 min, global placement 12.2 against 9.8,
clock tree 21.5 against 14.3, global route 33.7 against 23.6), so this
machine runs the flow about 1.4 times slower. From the stage times
of mend2 and mend3 on the machine before (detailed routing 1 h 37 min, the
ECO 2 h 14 min, each on twelve threads) and release1 (views and sign-off
58 min, then our own scripts about 30 min), a whole run here would take
about 7.8 h: more than a working session, with no time left to land it.

Checks on mend4's placement
---------------------------

Beside the flow, on mend4's globally placed database and floorplan:

- Run floor4, ``make check-floorplan check-floorplan-negative``: all 18
  rules pass (die 372.060 x 186.030 um, utilisation 50.4%, 16,982 of
  16,982 scan flops stitched, chains of 1,061 to 1,062 flops, 0.09%
  spread); the negative test fails on the macro orientation rule, as it
  must.
- Run early4, ``signoff run signoff/gazelle_fpc.toml -j 3 --early`` on
  ``3_3_place_gp.odb``: lock 2 of 2, placement 2 of 2 (taps; 111,157 of
  117,955 cells on a row), exceptions 3 of 3, constrained 26 of 26, sdc 33
  of 33; SIGNOFF PARTIAL, as an early run's verdict is.
- ``make check-straps check-straps-negative`` on ``2_floorplan.odb``: every
  one of the 15 macro pin edges clear by 3.5 um, M5 459 of 4,176 tracks
  (11.0%) and M7 400 of 3,132 (12.8%) taken by the grid over the banks;
  the negative test fails with one strap 0.94 um from a pin edge.

These are the figures that floor3 and early3 gave on mend2's placement
(runs/mend3.rst).
