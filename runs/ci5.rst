Run ci5: scan stitching without repeated net scans
==================================================

Runs ci3 and ci4 spent about 300 s of CI's critical path in the scan
stitching hook that global placement calls. The script found each net's
driver by reading every pin of the net, and it did so afresh for every flop:
once per flop on the walk from its clock pin back to a port, and for each
net within three cells behind its D pin when it looked for synchroniser
first stages. Those walks reach the same clock, reset and enable nets, some
with thousands of pins, from each of the 16,978 flops.

The script now keeps each net's driver, and what lies behind the net (its
ports, and its driving flop or the input nets of its driving cell), in
arrays filled on first use (commit 24cbfaa). Stitching itself changes
connections, so it still looks drivers up afresh. The floorplan check that
CI runs twice on the stitched database had the same walk in its chain rules,
and keeps the drivers it has found as well (commit 00a14fc).

Profile
-------

Scratch sessions on one thread with route12's database from just before
the stitching hook, loaded as the global placement step loads it, with
``estimate_parasitics -placement``. The database came from route12's
``3_2_place_iop.odb``, placed again in our own build with the hook replaced
by a copy that wrote it out first (four threads); its stitched result has
the same SHA-1 as route12's ``3_3_place_gp.odb``. Each section was timed
with ``clock milliseconds`` in a scratch copy of the script.

.. list-table::
   :header-rows: 1

   * - section
     - before (s)
     - after (s)
   * - flops and their clock ports
     - 77.5
     - 0.7
   * - synchroniser pairs
     - 233.0
     - 6.9
   * - units, bands, order, stitching, report, fences
     - 1.0
     - 1.0
   * - whole script
     - 311.6
     - 8.6

In the global placement step itself (four threads, with the machine loaded
by a routing run beside it) the hook took 380 s before and 12 s after (the
step's ``Took`` lines). The floorplan check took 96.0 s before and 4.9 s
after on the stitched database (one thread), 88 s of it in the chain trace.

Same result
-----------

The stitched database is byte-identical before and after, and so are its
DEF and Verilog (``write_def``, ``write_verilog`` in the scratch sessions)
and both chain reports. The global placement step with the new script gave
the same files as route12's and as our own run with the old script:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-1, before and after
   * - ``3_3_place_gp.odb``
     - d10630c35d05cfd26e1fdf82c4497d7fca29e9a6
   * - ``scan_chain_order.txt``
     - 96176a6ee41355399f1c008f3401b7b87b9fe4d9
   * - ``scan_chains.txt``
     - 741c819748ee900157b4a9cede72ff3d24b8eb28
   * - DEF of the stitched database
     - fdc690a20f3c355d730b47132fbdbddf94a5e50d
   * - Verilog of the stitched database
     - e7fbebe5ed7460b2b353440877badb61e3c40214

The floorplan check prints the same lines as before on the stitched
database, on its negative test's database (fails on the macro orientation
rule) and on a scratch database with chain 11's lockup latch bypassed, which
both versions fail on the lockup rule.

CI run
------

Run ci5 is ``.ci/run`` (``make ci``) at 00a14fc from an empty build folder
and an empty home folder, started at 14:30. The machine was loaded: a
routing run and other jobs held a mean load of 9.6 on the 15 cores during
the run, and up to 35 GB of memory.

The function checks stopped after 38 s. The mutants check could not start
one of its bench scripts::

    ERROR mutants      0 of 1 items passed, 38 s
            error run: the bench did not start: prlimit: failed to execute
            .../mutants/bench0/test=mbist_stuck,stuck=g_lane_0_.u_lane.u_rowbuf.sh: Text file busy

Design, bench and coverage passed. Make then let synthesis to global
placement finish and stopped, so the placed-database checks and the early
run did not run in ci5 (exit 2 after 834 s). Nothing in the change reaches
the function checks, which read the RTL only. They were not run again.

.. list-table::
   :header-rows: 1

   * - part (from file times and the logs)
     - ci3 (s)
     - ci5 (s)
   * - installs, model tests, document check
     - not listed
     - 11
   * - synthesis (Yosys 249 s in ci3, 208 s in ci5)
     - 275
     - 236
   * - floorplan, macros, taps, grid, a first placement and pin placement
     - 138
     - 118
   * - global placement (placement, scan stitching)
     - 773 (415, 318)
     - 469 (428, 7)
   * - floorplan and strap checks with their negative tests, and the early run
     - 128
     - not run

The stitched database of ci5 has the same chain order and stitching report
as route12 (the SHA-1 values above). Its database differs from route12's
from the grid step on, since the row buffers' M5 straps changed after
route12 was built. We therefore ran the global placement step again on
ci5's own ``3_2_place_iop.odb`` with the old script as the hook (four
threads): the hook took 256 s, and its ``3_3_place_gp.odb`` has the same
SHA-1 as ci5's (87500f0f4ac4fd4fe0ffcedbc307655af3dc82a6).

We ran the early run alone on ci5's database afterwards with four jobs
(``make early SIGNOFF_CORES=4``, CI gives it eight): it passed in 218 s.
One after another, the floorplan check passed in 4.8 s (18 rules), its
negative test failed as it must in 5.9 s, and the strap check and its
negative test took 23 and 24 s, so the early run decides that part. With it, synthesis to the early run comes to about 1,050 s at
four jobs and about 960 s with ci3's 128 s at eight. These are sums of
parts, not a measured run of ``make ci``.

Not checked
-----------

No ``make ci`` has passed since the change. The function checks' failure
was not looked into or run again, and the early run was timed at four
jobs only. The scratch drivers and profiled copies of the two scripts were
not kept.

Run ci6
-------

Run ci6 is ``.ci/run`` at f8919f8 (the change merged into main) in a fresh
clone, with an empty build folder and an empty home folder, started at
15:38 while the ECO of run eco8 was in detailed routing on eight threads
beside it. Every part passed (rc 0) in 1,041 s::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 23 s
    PASS  coverage     6 of 6 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 236 s
    Took 8 seconds: source .../flow/scan_stitch.tcl

Synthesis took 3 min 48 s (Yosys) and the global placement step 8 min 32 s,
the stitching hook 8 s of it; the floorplan and strap checks, their negative
tests and the early run then passed side by side. CI is now under its
20-minute aim with a routing run beside it. The mutants check's "Text file
busy" of ci5 did not come back; it was not looked into further.
