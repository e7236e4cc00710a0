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
84d1848 with an empty build folder, started at 01:53 beside rel1c. Its
synthesis, floorplan, placement and clock tree databases are byte for byte
those of clean1 (same md5 sums), so the flow repeats exactly at its pinned
thread counts.
