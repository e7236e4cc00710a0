Runs eco8 and vt4: wide high-fanout nets split ahead of the ECO's routing
==========================================================================

On vt3 the 23 pins over the slew limit at FF sat on two nets that the
ECO's own repair had made: 94 loads each, over about 31 x 39 um and
30 x 18 um, a 12.5 ps edge at the SLVT driver and 331 ps at the far pin
(runs/vt3.rst). Routing only the nets that a split changes failed in the
detailed router (split1), so the split has to come before the ECO routes
every net again.

From fcbe05b (cc003c0 on main's files) the ECO (``flow/eco.tcl``), after its
repairs and before the legalisation of new cells, gives every signal net
with more than 90 loads spread over more than 25 um a copy of its driver,
on the same inputs, for the half of its loads on the far side of the median
across the longer side. Registers, macros and ports as drivers are left
alone. On route12's database the rule takes 11 nets, the two slew nets of
vt3 among them, and lane 2's reset copy (95 loads over 33.6 x 35.4 um),
whose inverter is copied like any other driver::

    eco: g_lane\[0\].u_lane/net37960 (BUFx16f_ASAP7_75t_R, 94 loads over 31.2 x 38.9 um): 47 loads to g_lane\[0\].u_lane/wire37961_far
    eco: g_lane\[2\].u_lane/net26300 (BUFx24_ASAP7_75t_R, 94 loads over 30.3 x 17.8 um): 47 loads to g_lane\[2\].u_lane/load_slew26301_far
    ...
    eco: 11 wide nets of more than 90 loads split
    eco: 1442 cells new, resized or moved, 2397 nets changed; wires of all 132893 routed nets destroyed

Run eco8 is the ECO at fcbe05b on route12's database (eight threads, 6,142 s;
detailed routing 1 h 24 min, ending with no violation after iteration 9,
peak 45.0 GB). Run vt4 is the swap stage at cc003c0 on its result (the
ECO's stamp is the same at both commits).

.. list-table:: The ECO's own extraction after routing, and the swap stage
   :header-rows: 1

   * - figure
     - eco6
     - eco8
     - vt3 (eco6 and swaps)
     - vt4 (eco8 and swaps)
   * - setup, SS (ps)
     - -6.3 (37 endpoints)
     - +19.3
     - +17.9
     - +19.3
   * - hold (ps)
     - +6.1
     - +5.9
     - +6.1
     - +5.9
   * - pins over the slew limit (worst, ps)
     - 33 (334.7)
     - 12 (332.9)
     - 23 (331.1)
     - 3 (323.4)
   * - port registers, SS and FF (ps)
     - +26.6, +45.0
     - +22.4, +41.1
     - 
     - 
   * - macro clock lead (ps)
     - 61.7 to 78.7
     - 62.0 to 79.8 before the swaps
     - 71.5 to 79.5
     - 71.8 to 79.8

The vt4 stage swapped four cells: the two macro clock chain buffers, as on
vt3, and the drivers of the two nets still over the slew limit; no data path
was under +2 ps, so no setup swap was made. The twelve pins of eco8 lie in
lane 0's fetch, coded packer and bank 1 collar, on nets that the rule did
not take (fewer than 90 loads).

Sign-off of vt4: run so18
-------------------------

At cc003c0 in vt4's checkout, ``make flow-eco`` (ECO, swap stage, final
report and GDS), then ``make -j 2 -k views signoff-run SIGNOFF_RECORD=1
SIGNOFF_CORES=12``, 57 minutes, with our own scripts (``make -k
own-checks``) started once the extraction was written::

    SIGNOFF OPEN gazelle_fpc (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/FF: 3 pins over; worst g_lane[0].u_lane/u_coded_pack/_13391_/A 0.3234 ns (at most 0.32), g_lane[0].u_lane/u_coded_pack/_12927_/A 0.321 ns (at most 0.32) [open: ...]

.. list-table:: Sign-off of vt3 and vt4
   :header-rows: 1

   * - figure
     - so17 (vt3)
     - so18 (vt4)
   * - setup, func and mbist at SS (ps)
     - +17.9
     - +19.3
   * - hold at SS, TT, FF (ps)
     - +10.5, +7.7, +6.1
     - +12.6, +9.8, +5.9
   * - data slew pins over at FF (worst)
     - 23 (331.1 ps)
     - 3 (323.4 ps)
   * - port skew at SS, TT, FF (ps)
     - 26.4, 37.1, 44.9
     - 22.2, 33.2, 41.0
   * - clock slew at TT (ps)
     - 48.1
     - 47.6
   * - IR drop, VDD and VSS
     - 2.24%, 1.66%
     - 2.24%, 1.66%
   * - power, func at TT (mW)
     - 129.6
     - 129.6
   * - routing, DRC, LVS
     - pass
     - pass
   * - macro clock lead (ps)
     - 71.5 to 79.5
     - 71.8 to 79.8
   * - macro margin in, out (ps)
     - 494.8, 681.7
     - 494.4, 683.2
   * - SLVT share, utilisation
     - 23.25%, 54.14%
     - 23.23% (30,821 of 132,705 cells), 54.15%

The three pins left lie on lane 0's coded packer net behind ``wire37963``
(89 loads over 28.7 x 31.1 um), one load under the rule, so a lower load
count (80, which takes 17 nets of eco6's database in place of 11) is the next step. The
hold at FF now ends at lane 0's BIST collar (``u_fetch/value_w[9]`` to
``u_bist/row_ce`` scan input). The highest macro clock lead, 79.8 ps at lane
1's bank 2, is 0.2 ps inside the window.

Our own scripts on vt4 (``make -k own-checks``, 31 minutes) all pass: the
scan flush through all 16 chains, the macro margin, the macro clock lead,
the SLVT share, utilisation, the four-state run, the LEF check and the
Liberty check of run views18 (worst model less flat slack at SS, TT and FF
within 0.05 ps, for example +0.04 ps on the streams at SS), and each
negative test fails as it must.
