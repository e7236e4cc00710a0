Run mend3: the ECO's split of every net of more than 80 loads, on mend2's flow
==============================================================================

Run mend3 takes mend2's routed flow database (runs/mend2.rst) through the
post-route ECO at 24cdfac, which splits every signal net of more than 80
loads whatever the loads' spread, and through the threshold-voltage swap
stage. Its final report was running when the machine that held the build
folder was shut down, so no view, sign-off run or own script read it, and
its databases are gone with that machine.

Why the ECO changed
-------------------

After mend2's swap stage, all 52 pins over the 0.32 ns slew limit at SS
were loads of one net, ``u_demux/net37212``: 118 loads packed in 9.0 x 18.9
um behind a ``BUFx24`` SLVT driver whose own edge was 21.9 ps. A timing
session on mend2's final database (SS Liberty, sign-off's func constraints,
the final SPEF) gave about 100 ps of wire delay on its routed tree, one
branch a pin, and 349.5 ps at ``u_demux/_2223_/A`` in the swap stage's own
extraction. The ECO split a net of more than 80 loads only when its loads
spread over more than 25 um, so this net was passed by. The other nets of
more than 80 loads in that session read 166.6 to 180.9 ps at their worst
pins. From 24cdfac the spread is no condition.

The run
-------

``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1
ECO_SOURCE=<build>/flow/results/asap7/gazelle_fpc/base`` in the main
checkout at 24cdfac, started at 06:09 on mend2's build folder, with the
checkout's files dated before the build's results so that the flow's own
stages stayed current by their dates. ``ECO_SOURCE`` names the flow's
results folder by its full path; with that spelling the ECO's rule does not
ask for the flow's final stage again, which the stock flow redoes whenever
its GDS check is asked for. The ECO's and the swap stage's stamps hash the
content of their inputs, so the ECO ran again and the flow did not.

The post-route ECO
------------------

The ECO ran from 06:09 to 08:18 (8,054 s). Its detailed routing took 1 h
41 min on twelve threads, with 48,305, 7,974, 6,267, 426, 66, 16, 6 and 6
violations after its first eight passes and none after the ninth, and a
router peak of 46.7 GB (46,658 MB by its own line). The incremental global
route left congestion to detailed routing (GRT-0115). Its own extraction
before and after::

    eco before: setup -3.3 ps (TNS -12.2 ps, 8 endpoints), hold -14.9 ps (62 endpoints)
    eco before: 809 pins over the slew limit, worst 420.3 ps against 320.0 ps
    eco: register clock slew worst 41.8 ps after the split; 0 clock drivers over 55 ps
    eco: reg_clk registers after the register file's by +3.1 ps (SS) and -25.5 ps (FF) with 17 pads
    eco: shift crossings after: worst hold 52.8 ps, 0 endpoints under 0
    eco: 13 nets of more than 80 loads split
    eco after: setup -6.9 ps (TNS -26.9 ps, 8 endpoints), hold 7.1 ps (0 endpoints)
    eco after: 0 pins over the slew limit, worst 300.9 ps against 320.0 ps

The split took 13 nets (mend2: 9), among them ``u_demux/net37212`` (118
loads, 59 moved to its copy), ``u_demux/net37239`` (93 loads over 8.0 x
18.4 um), lane 1's ``u_bytes/net37222`` (83 loads over 30.0 x 13.8 um) and
lane 0's ``u_coded_pack/net37296`` (101 loads over 17.9 x 23.8 um). The
ECO made, resized or moved 1,526 cells and changed 2,574 nets before it
routed every net again. The port registers read -29.2 ps (SS) and +42.4 ps
(FF) from the mean, none beyond 50 ps.

Against mend2's ECO (setup -14.1 ps with 53 slew pins, worst 352.4 ps),
the routed result is 7.2 ps nearer setup and has no pin over the slew
limit.

The swap stage
--------------

The swap stage ran from 08:23 to 08:31 (449 s) on the ECO's routed
database. The lanes' macro clock chains ``macro_clock_buffer_0_2`` and
``macro_clock_root_2_2`` took SLVT twins, which moved their leads from
about 65 to about 75 ps, so the 18 macro clock pins led by 70.2 to 78.5 ps,
none outside 70 to 80 ps. The setup round found 8 endpoints under 2 ps and
swapped 4 cells (lane 1's ``u_fetch`` ``wire37189``, ``rebuffer36423``,
``_07288_`` and ``_07290_``); the hold step slowed no cell. Its own
extraction after::

    eco_vt after: setup 13.6 ps (TNS 0.0 ps, 0 endpoints), hold 5.0 ps (0 endpoints)
    eco_vt after: 0 pins over the slew limit, worst 300.9 ps against 320.0 ps

Six cells took SLVT twins in all. The stage wrote ``eco_vt/6_1_fill.odb``
at 08:31.

What was not run
----------------

The final report and GDS of the swap stage's database were running when
the machine was shut down at about 08:40, so the views, the sign-off run
and our own scripts did not run on mend3, and the figures above are the
ECO's and the swap stage's own extraction, not sign-off's. The flow's
databases came from mend2, so mend3 was never a build from an empty
folder.

Checks on mend2's placement at 24cdfac
--------------------------------------

Beside mend3, on mend2's globally placed database (``3_3_place_gp.odb``)
and floorplan, which 24cdfac does not change:

- Run floor3, ``make check-floorplan check-floorplan-negative``: all 18
  rules pass (utilisation 50.4% at global placement, 16,982 scan flops on
  16 chains of 1,061 to 1,062 flops); the negative test fails on the macro
  orientation rule, as it must.
- Run early3, ``signoff run signoff/gazelle_fpc.toml -j 3 --early`` on the
  same database: lock 2 of 2, placement 2 of 2 (taps; 111,157 of 117,955
  cells on a row), exceptions 3 of 3, constrained 26 of 26 and sdc 33 of
  33 pass, and the verdict is SIGNOFF PARTIAL, as an early run's is.
- ``make check-straps`` on mend2's floorplan: M5 11.0% (459 of 4,176
  tracks), M7 12.8% (400 of 3,132), pass.
