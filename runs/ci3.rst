Run ci3: CI with the function checks beside the flow
====================================================

From 75692d6 ``make ci`` runs the function checks (eight threads) beside
synthesis to global placement (seven threads), then the placed-database
checks beside the early run. The first CI run of that layout failed after
254 s::

    make[2]: *** No rule to make target '.../base/2_1_floorplan.sdc', needed by '.../base/2_floorplan.sdc'.  Stop.

The stock flow Makefile makes ``2_1_floorplan.sdc`` inside the floorplan
step's rule without naming it as a target, so the copy to
``2_floorplan.sdc`` has a rule only once that step has run; a serial make
reaches the step first, but under the ``-j 2`` that ``make ci`` now passes
down, make looked for the copy's input at once. Every call of the stock
make is now given ``-j 1`` (commit 0846d7b); the function checks still run
beside it.

Run ci3 is ``make ci`` at 0846d7b in a fresh clone with an empty build
folder and an empty home folder, started at 05:55. The ECO's first start of
run eco7 (eight threads, from 06:08) and three probe sessions of two threads
each shared the machine for most of it, so the times are high by an amount
we did not measure. Every part passed (rc 0, 1,321 s).

.. list-table::
   :header-rows: 1

   * - part (from file times and the logs)
     - time (s)
   * - function checks (design, bench, coverage, mutants), beside synthesis
     - 235
   * - synthesis (Yosys 249 s)
     - 275
   * - floorplan, macros, taps, grid, a first placement and pin placement
     - 138
   * - global placement (placement 415, scan stitching 318)
     - 773
   * - floorplan check, its negative test, strap check, its negative test and the early run, side by side
     - 128
   * - total
     - 1,321

The function checks now take no time of their own. What remains on the
critical path is synthesis, global placement and the scan stitching, about
20 minutes, so CI is still about two minutes over the 20 minutes it aims at
on a shared machine. Nothing further was changed for it.

Run ci4 is the same ``make ci`` at 287939c, again from an empty build folder
and an empty home folder, with nothing else of ours running on the machine.
Every part passed in 1,435 s, no faster than ci3 with the
runs beside it, so CI stays about four minutes over its aim.
