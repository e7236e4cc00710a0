Runs release1 and rel1c: the release candidate 84d1848
======================================================

Commit 84d1848 is the release candidate. Against e6b1815, where the build
from an empty folder passed (runs clean1 to clean3), it changes the
README, the run records, the documents' generated tables (their run name
only) and one line of the post-route ECO: the ECO no longer asks the
incremental global router for a congestion report, which that router does
not write, and no longer prints that it found none. The router's result
does not depend on the report.

Run rel1c is ``signoff run signoff/gazelle_fpc.toml -j 12 --release`` in a
checkout of 84d1848 over clean3's build folder, whose database was built
from the same design, flow and check files, started at 01:53. The release
bars leave nothing open, and it passed::

    signoff 1.6d: gazelle_fpc (block, asap7)
    PASS  slack        54 of 54 items passed, 1355 s
    PASS  clocks       24 of 24 items passed, 2797 s
    PASS  routing      6 of 6 items passed, 3492 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gazelle_fpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run, with nothing left unrun. Its
figures equal clean3's (setup +16.4 ps at SS, hold +2.7 ps at FF, port
skew 43.8 ps, clock slew 47.1 ps, IR 2.24%, 129.5 mW, 132,498 cells),
since it read the same database.

Run release1 is ``make signoff SIGNOFF_CORES=12`` from a clean checkout of
84d1848 with an empty build folder, started at 01:53 beside rel1c and not
stopped or resumed. The flow repeats exactly at its pinned thread counts.
Every database that we compared is byte for byte clean1's or clean2's: the
flow's placement, clock tree, routed and final databases, the ECO's
database (``eco/6_1_fill.odb``) and the final database of the swap stage
(``eco_vt/6_final.odb``), by md5 sum. The final GDS has the same size, and
of its 21,075,308 records only the 262 date records of the library and its
structures differ (a record-by-record comparison in Python).

The logs repeat clean1's and clean2's figures::

    [INFO DRT-0199]   Number of violations = 50742.        (flow, first pass)
    [INFO DRT-0199]   Number of violations = 0.            (flow, ninth pass)
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO DRT-0199]   Number of violations = 48812.        (ECO, first pass)
    eco after: setup 16.4 ps (TNS 0.0 ps, 0 endpoints), hold -2.2 ps (1 endpoints)
    eco_vt: hold round 1, 1 endpoints under 1.0 ps, 1 cells slowed, 0 undone for setup, worst now 7.3 ps
    eco_vt after: setup 16.4 ps (TNS 0.0 ps, 0 endpoints), hold 7.3 ps (0 endpoints)

The ECO's log no longer claims a route without congestion below the
router's GRT-0115 warning.

.. list-table:: Stages of release1
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis (Yosys)
     - 3.5 min
     - 0.4 GB
   * - global placement
     - 9.8 min
     - 2.1 GB
   * - clock tree
     - 14.3 min
     - 3.0 GB
   * - global routing
     - 23.6 min
     - 4.9 GB
   * - detailed routing, eight threads
     - 1 h 24 min
     - 47.2 GB (``/usr/bin/time``), with the swap file in use
   * - final report
     - 5.7 min
     - 5.2 GB
   * - post-route ECO (its detailed routing)
     - 1 h 38 min (1 h 21 min)
     - 47.7 GB (the router's own peak line)
   * - swap stage
     - 5.2 min
     - 

Memory figures are the tools' own (kilobytes and megabytes divided by
10^3 and 10^6). The flow's final report ended at 04:25, the ECO at 06:04,
and the views and the sign-off run began at 06:15.

The views and the sign-off run then ran side by side, as ``make signoff``
runs them::

    signoff 1.6d: gazelle_fpc (block, asap7)
    PASS  drc          3 of 3 items passed, 839 s
    PASS  slack        54 of 54 items passed, 1282 s
    PASS  clocks       24 of 24 items passed, 2682 s
    PASS  routing      6 of 6 items passed, 3339 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gazelle_fpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 112 figures equal clean3's, apart from the RTL simulation's run time
(5.45 s against 5.51 s), and so do the texts of its items, apart from the
build folders that they name. Of the inputs that the report hashes, only the
synthesised netlist (whose source attributes name the checkout's folder)
and the GDS (its date records) differ from clean3's.

.. list-table:: Release1 against the limits
   :header-rows: 1

   * - figure
     - release1
     - limit
   * - setup, func SS
     - +16.4 ps (lane 1's fetch)
     - 0
   * - hold, func FF / TT / SS
     - +2.7 / +12.0 / +14.8 ps
     - 0
   * - shift setup, SS
     - +512.1 ps
     - 0
   * - port-register skew, SS / TT / FF
     - 25.6 / 36.0 / 43.8 ps
     - 50 ps
   * - clock slew, TT
     - 47.1 ps
     - 60 ps
   * - data slew, worst pin at SS
     - 0.320 ns, 0 pins over
     - 0.320 ns
   * - static IR drop, VDD / VSS
     - 2.24% / 1.66%
     - 2.5%
   * - power, func TT, workload
     - 129.5 mW
     - reported
   * - routing, DRC, LVS
     - 0 violations, 0 shorts, 0 opens
     - none

Our own scripts ran twice on release1's build: once beside the sign-off run
(``make -k own-checks`` with a checks folder of its own, started at 06:45
once sign-off's extraction and the views were written), and once inside
``make signoff`` after the sign-off run. Both passes passed every check,
and every negative test failed as it must. ``make signoff`` ended with exit
status 0 at 07:43, 5 h 50 min after it began. Lines of the second pass::

    scan_flush: PASS          (16 chains, 1,127 or 1,128 bits compared in each)
    FOUR-STATE PASS
    PASS paths_into_macros: worst slack 511.9 ps at g_lane[0].u_lane/u_bank1/u_macro/wd_in[4], 0 of 1890 pins under 50 ps, 192 pins untimed
    PASS paths_out_of_macros: worst slack 681.2 ps at g_lane[1].u_lane/u_bank0/u_macro/rd_out[11], 0 of 1728 pins under 50 ps, 0 pins untimed
    PASS macro_lead: 71.9 ps (g_lane[1].u_lane/u_rowbuf/u_macro/rclk) to 79.8 ps (g_lane[1].u_lane/u_bank2/u_macro/clk) over 18 macro clock pins, 0 outside 70 to 80 ps
    PASS slvt_share: 23.32% of 132498 cells, at most 35.0%
    PASS utilisation: 54.13%, within 53.0% to 55.0%
    lef_pins: PASS
    liberty_model: PASS       (SS, TT and FF)

The hold margin at FF (+2.7 ps, the input ``pt_in_data[99]`` into the
pass-through register) and the slew at SS (exactly 0.320 ns on lane 2's
reset copy ``_091__far/A``) are thin, as on clean3. Detailed routing's
memory stays over the 40 GB aim, in the flow (47.2 GB) and in the ECO
(47.7 GB), and is listed in ``signoff/pending``.
