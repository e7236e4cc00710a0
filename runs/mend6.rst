Run mend6: the swap stage mended, and a whole sign-off run on mend5's build
===========================================================================

Run mend6 is ``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1
ECO_SOURCE=<the build folder's base results>`` (under ``/usr/bin/time -v``)
at 3492d65, in a new checkout whose build folder is that of runs mend4 and
mend5, started at 16:03. ``ECO_SOURCE`` names the base variant's results by
their path under ``/var/cache``, so make does not ask the stock flow,
which goes by file dates and would find every file of the new checkout
newer than its results.

What the build folder held, and why it stands for this commit:

- Synthesis to global routing: run mend4, from an empty folder at 8101f75
  (runs/mend4.rst).
- The flow's detailed routing (one pass), fill, final report and GDS, and
  the post-route ECO: run mend5 at f6f905c (runs/mend5.rst).
- Between 8101f75 and 3492d65 the flow's inputs differ only in
  ``flow/flow.mk``'s routing setting (f6f905c, under which mend5 routed)
  and in ``flow/eco_vt.tcl`` (3492d65); ``git diff --stat 8101f75 3492d65``
  lists besides them only the root ``Makefile`` (the ``signoff`` target,
  which starts our own scripts beside the sign-off run), the text of
  ``signoff/pending``, documents and run records. The ECO's stamp, the SHA-1
  of its inputs' content, matched, and make kept its routed database
  (``flow-eco-db: inputs unchanged``); the swap stage's stamp changed with
  ``flow/eco_vt.tcl`` and make ran it again, and the final report, GDS,
  views, sign-off run and our own scripts after it.

The swap stage
--------------

Mend5's swap stage had left setup 0.9 ps short on 2 endpoints and one
macro clock pin at 80.6 ps. The paths, read on its database
(``report_checks`` on the stage's extraction): both ran from lane 1's
``u_fetch/in_flight_q[1]`` through 17 buffers of the resizer's slew
repair, every cell already SLVT, into LVT ``SDFHx1`` registers with 20.9 ps
of setup time, launched 68 ps after their capture from another leaf of
lane 1's gated tree. The chain ``macro_clock_root_1_0`` drives both of its
pins through one buffer, 6.2 ps apart by their wires, so no set of SLVT
swaps could bring its 80.6 ps pin in.

Reading the stage for the cause, the setup rounds' targets turned out to
reach ``find_timing_paths`` as 2e-12 and 1e-12 in a session whose unit is
the ps, so every round had acted on paths under 0 ps only. 3492d65 passes
them in ps, gives the registers of a path still under target their SLVT
twins (and its launching clock leaf, where that gains func setup and keeps
hold at 1 ps or more), and lets each cell of a macro clock chain take any
of its three flavours. Trials of each step in a scratch variant on mend5's
routed ECO database led to that commit; mend6's stage, from about 16:04::

    eco_vt before: setup -19.7 ps (TNS -223.6 ps, 19 endpoints), hold 2.5 ps (0 endpoints)
    eco_vt before: 2 pins over the slew limit, worst 323.9 ps against 320.0 ps
    eco_vt: macro chain macro_clock_root_0_2, leads 65.1/65.8 ps; macro_clock_buffer_0_2 to BUFx6f_ASAP7_75t_SL, leads now 75.0/75.7 ps
    eco_vt: macro chain macro_clock_root_1_0, leads 80.6/74.4 ps; macro_clock_buffer_1_0 to BUFx12_ASAP7_75t_SL, macro_clock_buffer_1_0_pad_0 to BUFx4f_ASAP7_75t_R, leads now 79.2/73.1 ps
    eco_vt: macro chain macro_clock_root_1_2, leads 68.2/68.9 ps; macro_clock_buffer_1_2_pad_0 to BUFx4f_ASAP7_75t_SL, leads now 73.6/74.3 ps
    eco_vt: macro chain macro_clock_root_2_2, leads 65.4/66.1 ps; macro_clock_root_2_2 to BUFx4f_ASAP7_75t_SL, leads now 74.5/75.1 ps
    eco_vt: macro clock leads 70.7 to 79.2 ps, 0 outside 70 to 80 ps (mean register arrival 439.5 ps, 439.4 ps before)
    eco_vt: setup round 1, 19 endpoints under 2.0 ps, 15 cells swapped, worst now -0.9 ps
    eco_vt: setup round 2, 4 endpoints under 2.0 ps, 0 cells swapped, worst now -0.9 ps
    eco_vt: registers, 4 endpoints under 2.0 ps, 4 registers swapped, worst now 3.3 ps
    eco_vt: launching leaves, 0 endpoints under 2.0 ps
    eco_vt: 2 pins over the slew limit, 1 drivers swapped
    eco_vt: 0 swapped cells on paths under 0 ps hold restored
    eco_vt after: setup 3.3 ps (TNS 0.0 ps, 0 endpoints), hold 2.5 ps (0 endpoints)
    eco_vt after: 0 pins over the slew limit, worst 302.9 ps against 320.0 ps
    eco_vt: 25 cells swapped (0 of them slowed for hold)
    eco_vt: done in 290 s

The four registers are the capturing registers of the four endpoints under
2 ps, each an LVT ``SDFHx1`` given its SLVT twin; their launching register,
``in_flight_q[1]``, was SLVT already, so no clock leaf was tried. The hold
step found no path under 1 ps. The trials in the scratch variant had shown
each step alone: with the targets still in the old unit the register swaps
took setup from -0.9 to +0.1 ps, and with the targets in ps to +3.3 ps.

The final report, views and sign-off
------------------------------------

The final report and GDS of the swap stage's database ran from 16:08 to
16:14; then the views, the sign-off run (12 jobs) and our own scripts
(started once sign-off printed its parasitics line) ran side by side. The
whole ``make signoff`` took 1 h 07 min 50 s (``/usr/bin/time``: 569% of a
core, at most 14.6 GB resident for one process) and exited with status 0.

Sign-off's lines, as printed (seconds from its start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  coverage     6 of 6 items passed, 106 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  gatesim      24 of 24 items passed, 590 s
    PASS  drc          3 of 3 items passed, 852 s
    PASS  macros       11 of 11 items passed, 968 s
    PASS  crossings    9 of 9 items passed, 972 s
    PASS  parasitics   3 of 3 items passed, 1111 s
    PASS  electrical   19 of 19 items passed, 1111 s
    PASS  slack        54 of 54 items passed, 1117 s
    PASS  corners      14 of 14 items passed, 1117 s
    PASS  power        4 of 4 items passed, 1143 s
    PASS  rtl          7 of 7 items passed, 1272 s
    PASS  ir           2 of 2 items passed, 2119 s
    PASS  exceptions   3 of 3 items passed, 2630 s
    PASS  constrained  26 of 26 items passed, 2630 s
    PASS  clocks       24 of 24 items passed, 2630 s
    PASS  sdc          33 of 33 items passed, 2632 s
    PASS  routing      6 of 6 items passed, 3400 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   rebuilt, frozen, antenna, levels, faults
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gazelle_fpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures (``report.json``):

- Setup +3.3 ps at SS in ``func`` and ``mbist``
  (``g_lane[1].u_lane/u_fetch/in_flight_q[1]`` to ``value_u[10]``), the
  figure of the swap stage's own extraction; +142.0 ps at TT and +167.0 ps
  at FF (the output ``m_axis_tvalid`` from the reset synchroniser); shift
  setup +517.1 ps at SS.
- Hold +3.2 ps at FF (``g_lane[1].u_lane/u_coded_pack/work_run_value[4]``
  to the scan input of ``chunk_data[66]``), +12.6 ps at TT and +18.4 ps at
  SS, the same in every mode.
- No pin over the slew or capacitance limit at any corner; worst slew
  0.3029 ns at SS. Clock slew 35.5 ps at TT. Port-register skew -29.6 ps at
  SS, +32.6 ps at TT and +42.8 ps at FF against 50 ps.
- Power 121.9 mW at SS (macros 69.6, clock network 19.2, registers 18.1,
  logic 14.9, leakage 4.8 mW). Static IR drop at SS: VDD 2.3446%
  (14.8 mV) at lane 2's row buffer, VSS 1.9025% (12.0 mV) at
  ``macro_clock_buffer_0_2``.
- Routing: 1,029,736 um of wire, 1,449,430 vias, no open, short or rule
  violation. DRC: the deck's 258 rules on 145 of the die's 722 windows, no
  violation judged. LVS: 7 of 7. Cells: 133,079 placed, 18,743.3 um2,
  utilisation 54.28%.

Our own scripts
---------------

All passed, and each negative test failed as it must:

- ``make check-macro-lead``: 70.7 ps (lane 0's bank 3) to 79.2 ps (lane
  1's bank 0) over the 18 macro clock pins, none outside 70 to 80 ps; the
  negative test (85 to 95 ps) fails on all 18.
- ``make check-macro-margin``: 506.2 ps into the macros, 694.8 ps out, none
  of 3,618 pins under 50 ps, 192 input pins untimed; the negative test
  (900 ps) fails.
- ``make check-vt-share``: 23.36% SLVT of 133,079 cells;
  ``make check-utilization``: 54.28%; both negative tests fail.
- ``make check-scan-flush``: all 16 chains pass (1,127 or 1,128 bits each);
  the negative test fails on chains 2 and 9 alone.
- ``make four-state``: passes; its negative test fails on both broken copies.
- ``make check-lef-pins``: 926 signal pins and 205 supply pin shapes pass;
  the negative test fails on the two swapped pins.
- ``make check-liberty-model``: every stream, pass-through and register
  port within 0.05 ps at SS, TT and FF; both negative tests fail (the late
  model read as the early one: ``m_axis_tvalid`` hold +283.7 ps off at SS).
- ``make check-extracted-negative`` fails on its renamed nets (1,012
  drivers without parasitics), as it must.

Floor6 and early6
-----------------

After the landing of the records, at d63dfbd (which changes only documents
and run records after 3492d65), the checks of the globally placed and
floorplan databases of the same build ran again, in the run checkout:
``make -k check-floorplan check-floorplan-negative check-straps
check-straps-negative`` (run floor6) and ``signoff run
signoff/gazelle_fpc.toml -j 8 --early`` on ``3_3_place_gp.odb`` (run
early6). Floor6: all 18 rules pass (utilisation 50.4%, 16,982 scan flops
on 16 chains of 1,061 to 1,062, spread 0.09%), and the negative test fails
on the macro orientation and band rules; the strap check passes with all
15 pin edges clear by 3.5 um (M5 459 of 4,176 tracks over the banks, M7
400 of 3,132), and its negative test fails on the strap 0.94 um from a pin
edge. Early6: SIGNOFF PARTIAL, as an early run is, with lock 2 of 2,
placement 2 of 2, constrained 26 of 26, exceptions 3 of 3 and sdc 33 of 33.
Both read what floor4 and early4 had read on the same databases at
8101f75.

What was not run
----------------

No ``make signoff`` from an empty folder ran at 3492d65: the flow's stages
up to the ECO are mend4's and mend5's (see above). By this machine's stage
times such a run takes about 5 h: 90 min to the global route (mend4),
42 min to the flow's final database and 1 h 40 min for the ECO (mend5), and
68 min for the rest (mend6). The README's figures, the integration and test
structure notes and their generated tables (``make doc-tables
DOC_RUN=mend6``) are this run's, and ``runs/routed.png`` is its final
report's routing view (``make flow-routed-image``).
