Run mend2: the mends and the SS grid laid out, stopped before sign-off
======================================================================

Run mend2 lays out the RTL with both ``m_axis`` mends (61f5c53) and the grid
of 0fe2961, whose M8 and M9 straps are 1.7 um wide and whose row buffers
carry 0.216 um M5 straps, through the flow, the post-route ECO and the
swap stage (runs/mend1.rst gives the faults, the tests and the trial
grids). The landing stopped it before the sign-off run; only sign-off's
power and ir checks, at SS, read its ECO's database (run irm2).

It is ``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1`` in the main
checkout at 2676030, started at 23:29. 2676030 raises the thread count of
detailed routing, the ECO and the final stage from eight to twelve, since
mend1 showed that a whole run on eight would take longer than a working
session here. The build folder held synthesis, the floorplan and global
placement with the chains stitched, made from 22:38 to 23:00 by
``make power-sources`` and CI's placed-database checks from the same flow
inputs (2676030 changes only the thread count of later stages). The stock
flow found them current by their dates, so mend2's log begins at
``3_4_place_resized``. Its stitching report and order file are mend1's.
The run was not stopped or resumed.

.. list-table:: mend2, flow steps
   :header-rows: 1

   * - step
     - time
     - result
   * - resize and detailed placement
     - 10 min
     -
   * - clock tree and its repair
     - 19 min
     - 1,778 hold buffers (mend1: 1,778)
   * - global route and repair
     - 33 min
     - no overflow (M2 35.0%, M3 33.0%, M4 27.7%), setup repair to +24.5 ps
       of its 25 ps margin, hold +10.0 ps with the scan controls held
   * - detailed routing, twelve threads
     - 1 h 37 min
     - 49,907 violations after iteration 0, none after iteration 10; peak
       48.8 GB (process, ``/usr/bin/time``), 47.6 GB (router)
   * - final report and GDS
     - 10 min
     -

Detailed routing took 1 h 37 min on twelve threads against mend1's 2 h 12 min
on eight. Its peak was 47.6 GB by the router's line and 48.8 GB for the
process, against mend1's 46.4 and 47.5 GB on eight, so the swap file was in
use.

The post-route ECO
------------------

The ECO began at 02:19 and wrote its routed database at 04:41 (2 h 30 min,
its detailed routing 2 h 0 min on twelve threads, 48,766 violations after
the first pass and none after the eighth, router peak 47.7 GB). Its own
extraction before and after, and its repairs::

    eco before: setup -3.3 ps (TNS -12.2 ps, 8 endpoints), hold -14.9 ps (62 endpoints)
    eco before: 809 pins over the slew limit, worst 420.3 ps against 320.0 ps
    eco: register clock slew worst 41.8 ps after the split; 0 clock drivers over 55 ps
    eco: reg_clk registers after the register file's by +3.1 ps (SS) and -25.5 ps (FF) with 17 pads
    eco: shift crossings after: worst hold 52.8 ps, 0 endpoints under 0
    eco: 9 wide nets of more than 80 loads split
    eco after: setup -14.1 ps (TNS -99.4 ps, 13 endpoints), hold 6.6 ps (0 endpoints)
    eco after: 53 pins over the slew limit, worst 352.4 ps against 320.0 ps

Release1's ECO ended at +16.4 ps setup and left no slew pin for its swap
stage. On mend2 the routed result is 14.1 ps short of setup, with 53 slew
pins, before the swap stage, which gives SLVT twins to the cells of paths
under +2 ps and to the drivers of slew pins.

The swap stage
--------------

The swap stage ran from about 04:53 to 05:05 on the ECO's routed database::

    eco_vt before: setup -14.1 ps (TNS -99.4 ps, 13 endpoints), hold 5.7 ps (0 endpoints)
    eco_vt before: 53 pins over the slew limit, worst 352.4 ps against 320.0 ps
    eco_vt: macro clock leads 70.6 to 79.0 ps, 0 outside 70 to 80 ps (mean register arrival 439.1 ps, 439.1 ps before)
    eco_vt: setup round 1, 13 endpoints under 2.0 ps, 14 cells swapped, worst now 5.5 ps
    eco_vt: 52 pins over the slew limit, 0 drivers swapped
    eco_vt after: setup 5.5 ps (TNS 0.0 ps, 0 endpoints), hold 5.7 ps (0 endpoints)
    eco_vt after: 52 pins over the slew limit, worst 349.5 ps against 320.0 ps

Setup comes back to +5.5 ps in the stage's own view after 14 swaps (16
cells in all), and the two macro clock chains whose leaves led by about 65
ps each took one SLVT buffer. The slew pins are the new miss: all 52 are
inputs in ``u_demux`` (``u_demux/_2223_/A`` and ``_2224_/A`` worst, 349.5
ps), and the stage found no driver to swap. Which net they share and why
the ECO did not split it was not read before the landing. Release1 left no
pin over the limit.

What was not run
----------------

The landing stopped mend2 in the final report and GDS of the swap stage's
database, so the views, the sign-off run and our own scripts did not run on
it. No figure of mend2 is sign-off's except power and IR (run irm2 below).
The setup, hold and slew figures above are the ECO's and the swap stage's
own extraction, which matched sign-off within a picosecond on earlier runs
(runs/eco5.rst) but are not sign-off's.

Power and IR at SS: run irm2
----------------------------

Run irm2 is ``signoff run`` with ``--only power,ir`` on the ECO's routed
database (``eco/6_1_fill.odb``, its md5 sum checked unchanged after the
run), from a configuration in the build folder that names it, started at
04:43 while the swap stage ran. The grid there is this commit's, built
again by the ECO from ``flow/pdn.tcl``::

    PASS  power        4 of 4 items passed, 843 s
            pass total: 121.9 mW on the run test=workload, mode func, corner SS
    PASS  ir           2 of 2 items passed, 1701 s
            pass drop/VDD: 2.3448 % (at most 2.5), 14.8 mV at g_lane[2].u_lane/u_rowbuf/u_macro (366.088, 100.32)
            pass drop/VSS: 1.894 % (at most 2.5), 11.9 mV at g_lane[2].u_lane/u_rowbuf/u_macro (366.088, 100.32)

.. list-table:: Drop at SS, sign-off's ir check
   :header-rows: 1

   * - database
     - grid
     - VDD
     - VSS
   * - mend1 before its ECO (irpre1)
     - release 1.0's
     - 2.6906% (17.0 mV)
     - 2.0022%
   * - mend1 with the grid rebuilt (trial irsd)
     - this commit's
     - 2.3444% (14.8 mV)
     - 1.8935%
   * - mend2 after its ECO (irm2)
     - this commit's
     - 2.3448% (14.8 mV)
     - 1.894%

The laid-out grid reads what the trial forecast, at the same point, so the
first grid change meets the limit with 0.95 mV to spare. The swap stage's 16
SLVT swaps come after this database; they add leakage but move no wire or
strap, and irm2 does not include them.
