Run wait1: the idle wait sweep on every lane
============================================

Until b788f70 the idle wait sweep (``+test=bist_wait``) started a test on
lane 0 only. Lanes 1 and 2 have their own controllers and met a start only
in the demux sweep and the TLAST sweep of ``+test=bist_traffic``, neither of
which waits for done. A controller of lane 1 or 2 that started late after
its lane emptied therefore passed every run. The
sweep now runs on each lane in turn, with the same trials and the same
deadline read as on lane 0, and a late read names each lane that is not
done.

Run wait1 is ``signoff run --only bench,coverage,mutants`` at b788f70 on
four jobs, beside other work on the machine::

    PASS  bench        16 of 16 items passed, 39 s
    PASS  coverage     6 of 6 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 302 s

The sweep's own lines end with every phase met on every lane::

    BIST idle wait on lane 0: 26 phases met, -22 to 3 wanted
    BIST idle wait on lane 1: 26 phases met, -22 to 3 wanted
    BIST idle wait on lane 2: 26 phases met, -22 to 3 wanted

.. list-table::
   :header-rows: 1

   * - ``+test=bist_wait``
     - lane 0 only (so16, a4df826)
     - every lane (wait1, b788f70)
   * - trials
     - 26
     - 78
   * - simulated cycles
     - 164,481
     - 491,481
   * - wall time, our own build, back to back (load about 8)
     - 0.85 to 1.38 s
     - 3.05 to 3.45 s
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The negative test ``make bench-negative-late-wait`` builds copies of the
controller, the lane and the top in which lanes 1 and 2 wait 16 cycles more
once a lane that was busy at the start has emptied. On that build the sweep
fails at phases -10 to 3 on both lanes, 28 errors in all, and the other
eleven runs pass. The bench of a4df826 passes all twelve runs on it. With 9
extra cycles the sweep still fails, at phases -8, -3 and 2 of each lane,
where the deadline read is presented one cycle after the deadline. With 8
it passes.

A controller that waits four cycles instead of eight after a busy lane
empties was also built (every lane, our own scratch copy). All twelve runs
pass on it. The specification bounds done from above at the ports, and from
below only by the write's request, so a start that comes early after a busy
lane is not visible.

Gatesim was not run in wait1. Run wait2 is ``signoff run --only
bench,coverage,mutants,gatesim`` (four jobs) at 2169c95, with this bench
merged, on vt3's database::

    PASS  bench        16 of 16 items passed, 64 s
    PASS  gatesim      24 of 24 items passed, 561 s
    PASS  mutants      2 of 2 items passed, 693 s

Its ``+test=bist_wait`` runs took 21 to 22 s each on the synthesised netlist
and 105 to 108 s on the routed one, against 8 to 13 s and 39 to 45 s in so16.
