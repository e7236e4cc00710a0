Run eco6: the ECO with slew margin, split clock driver and shift-crossing margin
================================================================================

Run eco6 is the post-route ECO of 7188c30 on route12's base database, like
eco5 (runs/eco5.rst) in a build folder of its own, with three changes that
so13's misses pointed to:

- ``repair_design`` with 20% slew and capacitance margin (eco5: none). On
  route12's extraction a probe had shown that this leaves no pin over the
  limit before routing.
- A clock driver still over the clock slew goal after upsizing is split:
  a second buffer of its master on the same input takes the eastern half of
  the sinks, and each stands at the median of its own half.
- The shift crossings between ``clk`` and ``reg_clk`` are repaired with
  50 ps of hold uncertainty between the two clocks (8 ps elsewhere), since
  eco5's routed ``reg_clk`` pin at the register bridge came about 40 ps
  later than the ECO's pre-route view; and the ports' early delays are
  counted from the shift mode's reference register.

A first start of eco6 at 99ff397 (without the split and with the shift
margin as ``repair_timing -hold_margin``, which would have padded every scan
path under 50 ps) was stopped by hand after 27 minutes, before routing.

``make flow-eco`` took 122 minutes: the ECO script 6,846 s, of which
detailed routing 1 h 33 min on eight threads (peak 45.6 GB), then the final
report 407 s and the GDS merge. The ECO's lines that differ from eco5's::

    eco: clock driver clkbuf_leaf_16_clk_regs_early_pad_0 (72.6 ps) split, 19 sinks shared with clkbuf_leaf_16_clk_regs_early_pad_0_split
    eco: register clock slew worst 45.5 ps after the split; 0 clock drivers over 55 ps
    eco: shift crossings before: worst hold -55.3 ps, 17 endpoints under 0
    eco: shift crossings with 50 ps: worst hold -97.3 ps, 17 endpoints under 0
    eco: shift crossings with 50 ps, repaired: worst hold 10.7 ps, 0 endpoints under 0
    eco: shift crossings after: worst hold 52.7 ps, 0 endpoints under 0
    eco: 1431 cells new, resized or moved, 2372 nets changed; wires of all 132893 routed nets destroyed
    eco after: setup -6.3 ps (TNS -149.1 ps, 37 endpoints), hold 6.1 ps (0 endpoints)
    eco after: 33 pins over the slew limit, worst 334.7 ps against 320.0 ps
    eco after: port registers at slow: worst +26.6 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps
    eco after: port registers at fast: worst +45.0 ps at u_demux/spare_data_q[100]$_DFFE_PP_, 0 of 834 beyond 50 ps
    eco: shift crossings routed: worst hold 60.8 ps, 0 endpoints under 0

The slew repair found 641 nets (eco5: 150), inserted 757 buffers in 471
nets and resized 305 cells; hold repair added 198 buffers in the flow's
constraints and 147 for the 18 shift crossings. Detailed routing: 49,497
violations after iteration 0, then 8,200, 6,307, 378, 52, 11, 10, 9, 9 and
0 after iteration 9.

.. list-table:: The ECO's own extraction after routing, eco5 against eco6
   :header-rows: 1

   * - figure
     - eco5
     - eco6
   * - setup (scan controls at 0)
     - +14.0 ps
     - -6.3 ps, 37 endpoints, TNS -149.1 ps
   * - hold (both corners)
     - +7.2 ps
     - +6.1 ps
   * - pins over the slew limit
     - 175, worst 349.5 ps
     - 33, worst 334.7 ps
   * - shift crossings, routed
     - -28.5 ps (probe on eco5's extraction)
     - +60.8 ps

Slew and the crossing margin did what was asked of them, and the clock
driver split took the predicted clock slew from 72.6 to 45.5 ps. Setup,
met by 14 ps on eco5, now misses by 6.3 ps. By our reading the 757 slew buffers were placed
and sized with the changed nets on wire-load models, and the timing repair
after them saw the same estimates, so the routed database is slower than the
repair's view. The remaining 33 slew pins are the part of the same error
that 20% did not cover.

Sign-off of eco6: run so14
--------------------------

At 7ac6478 in eco6's checkout, ``make -j 2 -k views signoff-run
SIGNOFF_RECORD=1 SIGNOFF_CORES=10`` (the parts of ``make signoff`` after
the ECO, whose stamps kept eco6's database), with our own scripts started
beside it once sign-off's extraction was written (``make -k`` of the check
targets, with ``SCAN_REPORT`` and ``SCAN_ORDER`` pointed at route12's base
results, which this build folder does not hold)::

    SIGNOFF FAIL gazelle_fpc (not signed off): 23 passed; failed: gatesim, size, equiv; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

size, equiv and one gatesim item stopped with "files.synth: there is no
file build/flow/results/asap7/gazelle_fpc/base/1_2_yosys.v": this build
folder holds only the ECO variant. With route12's synthesis netlist (the
input of both ECO runs) linked there, ``signoff run --only
size,equiv,gatesim`` ran again with its own ``--out`` (below). Every other
check ran in the whole run: 23 passed, slack and electrical open on their
pending rows, clocks passed (clock slew 48.1 ps, port skew 45.0 ps). The
run took 67 minutes beside our own scripts. The rerun, so14s, passed size
(2 of 2), equiv (6 of 6) and gatesim (24 of 24, the MBIST run on the routed
netlist included) in 6 minutes.

.. list-table:: so13 (eco5) against so14 (eco6)
   :header-rows: 1

   * - figure
     - so13
     - so14
   * - setup, func SS
     - +14.0 ps
     - -6.3 ps, 37 endpoints, TNS -149 ps (``u_demux/spare_valid_q`` to
       the spare register's data)
   * - hold, func and mbist
     - +7.2 ps (FF)
     - +6.1 ps (FF)
   * - hold, shift
     - -30.4 ps SS, -10.3 ps TT, +4.4 ps FF
     - +10.8 ps SS, +7.9 ps TT, +6.1 ps FF
   * - data slew over 0.32 ns
     - 71 SS, 33 TT, 110 FF
     - 0 SS, 0 TT, 33 FF (worst 0.3347 ns, lane 0's bank 3 collar)
   * - clocks check (clock slew, port skew)
     - 21 of 24, clock slew 76.0 ps at TT
     - 24 of 24
   * - IR drop, VDD / VSS
     - 2.24% / 1.66%
     - 2.24% / 1.66%
   * - routing, DRC, LVS
     - pass
     - routing 6 of 6, DRC 3 of 3, LVS 7 of 7
   * - macro clock lead (own check)
     - 62.4 to 79.4 ps, 4 outside
     - 61.7 to 78.7 ps, 3 outside (lane 0's banks 0 and 1 at 66.6 and
       61.7 ps, lane 2's bank 3 at 66.4 ps)
   * - macro margin (own check)
     - 494.6 / 686.8 ps
     - 494.8 / 681.7 ps
   * - Liberty model, worst output hold at SS (own check)
     - +273.6 ps
     - +271.8 ps

Our own scripts on eco6: scan flush through all 16 chains passes (fails on
chains 2 and 9 with two flops swapped), four-state run passes (its negative
fails), SLVT 23.22% of 132,694 cells and utilisation 54.14% pass, LEF pins
pass, macro margin passes, macro lead and the Liberty model fail as above;
every negative test failed as it must.

What is left: setup (-6.3 ps) and slew at FF (33 pins) come from the same
cause, the ECO's repair of nets that it sees only on wire-load models, and
the macro lead from its leaf settings on nets without parasitics. A second
ECO round on eco6's routed extraction, or repair with global-route
parasitics for the nets it changes, is the next step; each full reroute
takes about two hours here.
