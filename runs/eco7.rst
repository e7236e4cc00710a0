Run eco7: the ECO with placement estimates for the nets it changes
===================================================================

Run eco6 (runs/eco6.rst) missed setup by 6.3 ps and left 33 slew pins over
the limit at FF, although its own repair had ended at +25.2 ps setup. The
ECO loads the routed database with its extraction (``read_spef``) and
nothing else, so the resizer has no parasitics source of its own. Every net
that the ECO creates or reconnects then has no parasitics, and the resizer
falls back on wire-load models, which the kit's libraries do not define::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Such a net counts no wire at all, so new buffers, hold cells and clock pads
look faster and lighter than they are once routed.

Probes on eco6's routed database
--------------------------------

Four scratch sessions on a copy of eco6's ``6_final.odb`` with its routed
extraction, both corners loaded, as the ECO loads them (scripts not kept).
Figures are setup in func (scan controls at 0) and hold with them free, as
the ECO reports them:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
     - slew pins over
   * - extraction alone
     - -6.26
     - +6.12
     - 33
   * - every net from placement (``estimate_parasitics -placement``)
     - -54.57
     - -83.83
     - 35
   * - placement, then the extraction read over it
     - -6.26
     - +6.12
     - 33
   * - every net from global routing (``global_route -start_incremental``,
       ``estimate_parasitics -global_routing``)
     - +3.38
     - -10.74
     - 0

Reading the extraction over a placement estimate gives the extraction's
timing to the hundredth of a picosecond, and ``repair_design`` that follows
(20% margin) printed no EST-0027: it found 65 slew violations, inserted 91
buffers and left 7 pins over in its own view. The global-route estimate
cannot serve: the same repair then stopped with ``RSZ-0074 Failed to build
tree from global routes`` on a net whose loaded guides reach three of its
four pins.

First start of eco7 (2402ecd)
-----------------------------

The first start put ``estimate_parasitics -placement`` ahead of reading the
extraction. The estimate makes the estimator follow every database edit, and
the clock steps edit the database directly (pads, master swaps), so
``repair_design`` found those edits pending and stopped::

    [ERROR EST-0104] inconsistent parasitics state

The clock steps' lines up to there were the same as eco6's.

The change (8351822)
--------------------

After each clock step that changes the netlist (the macro leaves, the
``reg_clk`` pads) and before the repair, every net is estimated from
placement, the ECO's first extraction is read over it, and every net whose
pins differ from the routed database's takes its placement estimate again
(``est::estimate_parasitic_net``). The estimate also clears the pending
edits. A probe on eco6's database with one buffer inserted by hand through
the database (94 loads moved to its output) showed the method: 2 nets
re-estimated, the new net at 37.5 fF of wire, and ``repair_design`` then ran
without EST-0104. The extraction reports a warning (STA-1651) for each pin
that is no longer on its net; those nets are the ones estimated again.

Run eco7 (b71727f)
------------------

The third start ran through. ``make flow-eco`` took 1 h 43 min on eight
threads with nothing else heavy on the machine, detailed routing 1 h 14 min,
peak resident 45.1 GB (the router's own peak line: 44.0 GB). The clock
steps now measured the nets they had changed with placement estimates,
which moved two macro leaves that eco6 had judged on bare pins::

    eco: macro leaves: 7 changed nets estimated from placement, the others from the extraction; 0 not found by name
    eco: macro leaf macro_clock_buffer_2_1 leads 58.2 ps after the change
    eco: macro leaf macro_clock_buffer_0_0 leads 63.8 ps after the change
    eco: macro leaf macro_clock_buffer_2_1 leads 58.2 ps: macro_clock_buffer_2_1 BUFx5_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, measured 72.2 ps
    eco: macro leaf macro_clock_buffer_0_0 leads 63.8 ps: macro_clock_buffer_0_0 BUFx10_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, measured 77.7 ps

(eco6 read the same two leaves at 77.9 and 85.8 ps after the same change.)
The repairs printed no EST-0027 and did much what eco6's did (641 slew
violations, 767 buffers in place of 757; setup repair from -11.2 to +25.2 ps
in its view; 128 and 133 hold buffers in place of 198 and 147). Routed, with
no violation after the router's last iteration::

    eco after: setup -26.4 ps (TNS -990.7 ps, 69 endpoints), hold 6.5 ps (0 endpoints)
    eco after: 57 pins over the slew limit, worst 347.7 ps against 320.0 ps
    eco: shift crossings routed: worst hold 53.8 ps, 0 endpoints under 0

.. list-table:: The ECO on route12's database, its own extraction after routing
   :header-rows: 1

   * - run
     - repair's last setup (ps)
     - routed setup (ps)
     - routed TNS (ps)
     - slew pins over
     - routed hold (ps)
   * - eco5 (no slew margin)
     - not recorded
     - +14.0
     - 0
     - 175
     - +7.2
   * - eco6 (20% slew margin)
     - +25.2
     - -6.3
     - -149.1
     - 33
     - +6.1
   * - eco7 (eco6 with estimates)
     - +25.2
     - -26.4
     - -990.7
     - 57
     - +6.5

Both eco6 and eco7 left their repair at +25.2 ps, and routed 20 and 51 ps
below it. The nets that the ECO changed are a few thousand of 133,000, but
it routes every net again from the guides, so the wiring of every path moves,
and by these three runs by about 20 ps either way. Better estimates of the
changed nets do not help against that, and eco7 came out worse than eco6.
The estimates therefore stay out (the ECO script is back to 7188c30's,
commit b7e07f9 onwards), and what a routed database still misses goes to a
stage that does not route at all.

Threshold-voltage swaps on eco6: run vt1
----------------------------------------

A cell and its SLVT twin differ in the kit's LEF only in the implant layers
(``RVTN``/``RVTP`` against ``SLVTN``/``SLVTP``, read for every cell of the
library), so swapping the master keeps every pin shape and wire as routed
and the extraction stays exact. ``flow/eco_vt.tcl`` (``make flow-eco-vt``,
the variant ``eco_vt``) takes the ECO's routed database, extracts it as the
ECO and sign-off do, and gives the SLVT twin to every cell of each data path
under +2 ps setup (from the launching register's output to the endpoint,
registers and clock tree left alone) and to the driver of every pin over the
slew limit. A swapped cell on a path that then misses hold gets its master
back. The stock final report and GDS then run on its result, which sign-off,
the views and our own checks read.

Run vt1 is the stage at e827066 on eco6's database. Eco6's results were
taken into this build folder without running the ECO again: the ECO's
inputs (route12's database, the ECO script back at 7188c30's content, the
clock, grid and pin scripts and the configuration) give the same stamp,
fb33e789, that eco6 recorded, and the flow repeats exactly at the same
thread count. The stage took 283 s::

    eco_vt before: setup -6.3 ps (TNS -149.1 ps, 37 endpoints), hold 6.1 ps (0 endpoints)
    eco_vt before: 33 pins over the slew limit, worst 334.7 ps against 320.0 ps
    eco_vt: setup round 1, 37 endpoints under 2.0 ps, 36 cells swapped, worst now 17.9 ps
    eco_vt: 33 pins over the slew limit, 2 drivers swapped
    eco_vt: 0 swapped cells on paths under 0 ps hold restored
    eco_vt after: setup 17.9 ps (TNS 0.0 ps, 0 endpoints), hold 6.1 ps (0 endpoints)
    eco_vt after: 23 pins over the slew limit, worst 331.1 ps against 320.0 ps
    eco_vt: 38 cells swapped to SLVT

Of the 36 cells on the setup paths, 13 are the repair's buffers of the
spare register's fan-out in ``u_demux`` and its drivers, and 23 are
``BUFx2`` hold buffers from eco6's hold repair on the same paths; with them
faster, hold still reads +6.1 ps at both corners. The slew pins sit on two nets, lane 0's
``u_freq`` fan-out behind ``wire37961`` (a ``BUFx16f``, 94 loads) and lane
2's fetch behind ``load_slew26301`` (a ``BUFx24``); both drivers are now
SLVT, and the 23 pins left (worst 331.1 ps at FF against 320 ps) need a
stronger or split driver, which means routing again.

Sign-off run so15 on vt1 (stopped) and run vt2
----------------------------------------------

Sign-off of vt1 (run so15, c8cebe0 in vt1's checkout, with the views beside
it) failed LVS on the GDS, ahead of its timing checks::

    FAIL  lvs          6 of 7 items passed, 934 s
        fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 97.857 um, on M2 at 94.614 101.601 um, ...

None of the ten places is near a swapped cell (all 38 lie west of
x = 10 um). The stage had written its database after its own extraction,
and that database's DEF had 705,104 lines of routed nets against eco6's
2,953,648 (230,293 ``RECT`` and ``VIRTUAL`` entries against 931), with the
same cells, fill, routed nets and supply shapes; the GDS merge then warned
twelve times ``Joining path (or parts of it) because of short-edged begin or
end segments`` on M2, and the GDS was 18.6 MB smaller. So15 was stopped.

From a4df826 the stage makes its swaps again on a fresh copy of its input
database and writes that. Run vt2 is that stage on eco6's database in a new
build folder: the same lines as vt1 (``setup 17.9 ps``, ``23 pins over``,
``38 cells swapped``, 299 s), a DEF of 186,204,447 bytes against eco6's
186,204,409, a GDS of 221,319,232 bytes against eco6's 221,319,208 and no
joining warning in the merge.

Sign-off of vt2: run so16
-------------------------

At a4df826 in vt2's checkout, ``make -j 2 -k views signoff-run
SIGNOFF_RECORD=1 SIGNOFF_CORES=12`` (the content stamps kept the ECO's,
the stage's and the final report's results), 65 minutes, with our own
scripts (``make -k own-checks``) started once the extraction and the views
were written::

    SIGNOFF FAIL gazelle_fpc (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/setup/*: nothing fails under the pending row gazelle_fpc:slack:setup/*: remove the row
    fail slew/func/FF: 23 pins over; worst g_lane[0].u_lane/u_bank3/_1292_/C 0.3311 ns (at most 0.32), g_lane[0].u_lane/u_rowbuf/_680_/B 0.3291 ns (at most 0.32)

.. list-table:: Sign-off before and after the swap stage (eco6's routing)
   :header-rows: 1

   * - figure
     - so14 (eco6)
     - so16 (vt2)
   * - setup, func and mbist at SS (ps)
     - -6.3 (37 endpoints)
     - +17.9
   * - hold at FF, every mode (ps)
     - +6.1
     - +6.1
   * - data slew pins over at FF
     - 33 (worst 334.7 ps)
     - 23 (worst 331.1 ps)
   * - clock slew at TT (ps), port skew at FF (ps)
     - 48.1, 45.0
     - 48.1, 45.0
   * - IR drop, VDD and VSS
     - 2.24%, 1.66%
     - 2.24%, 1.66%
   * - routing, DRC, LVS
     - pass
     - pass
   * - macro clock lead (ps, ``make check-macro-lead``)
     - 61.7 to 78.7, 3 outside
     - 61.7 to 78.7, 3 outside
   * - SLVT share
     - 23.22%
     - 23.25%

The only slack item that failed is the pending row for setup, which so16's
checkout still carried; it is removed after the run. The slew left lies on
two long nets whose drivers are already SLVT, and the three macro clock
pins outside the window are the leaves that the ECO set; neither can be
closed without routing again. Our own scripts on vt2: scan flush through all
16 chains, macro margin (494.8 ps in, 681.7 ps out), SLVT share,
utilisation (54.14%), four-state, the LEF check and the Liberty check of
views16 (every ``func`` port within 0.05 ps at SS, TT and FF, late and early
models read as a pair) pass; the macro clock lead fails as above; each
negative test fails as it must.

After so16, 8390257 changed a comment of ``flow/eco_vt.tcl`` and nothing
else. Its content stamp changes with it, so ``make signoff`` in vt2's build
folder would run the stage and the final report again; that was not run.
