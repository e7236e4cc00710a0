Run mend5: mend4's build with the flow's routing ended after its first pass
===========================================================================

Run mend5 is ``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=1`` (under
``/usr/bin/time -v``) at f6f905c in the checkout and build folder of run
mend4 (runs/mend4.rst), started at 12:29. Mend4 had built synthesis to the
global route from an empty folder at 8101f75; f6f905c changes only the
flow's detailed routing (``FLOW_ROUTE_END_ITERATION`` 0: the router stops
after its first pass) and, from 3747343, starts our own scripts beside the
sign-off run. The stock flow found mend4's databases current by their dates
and began at detailed routing. A first start at b7917af, which set the
router's last iteration to 1, went on into a second pass and was stopped
at 12:28 to begin again at 0.

The flow's routing
------------------

Detailed routing took 32.8 min on twelve threads: pin access about 7 min
and the first pass 24.3 min, with 50,346 violations left (mend4's first
pass left the same number). The stock step's check that every net is
routed passed, and fill, the final report and GDS followed. The router
peaked at 47.6 GB and the process at 48.8 GB (``/usr/bin/time``).

Fill, the final report and GDS took about 9 min (the final report 7.3 min),
so the flow's final database was written at 13:11, 42 min after the run
began, where mend4's routing alone had run 72 min before it was stopped.

The post-route ECO
------------------

The ECO began at 13:11. Its own extraction of the one-pass routing, and
its steps before it routes again::

    eco before: setup -8.6 ps (TNS -56.3 ps, 10 endpoints), hold -10.8 ps (33 endpoints)
    eco before: 960 pins over the slew limit, worst 422.7 ps against 320.0 ps
    eco before: port registers at slow: worst +30.7 ps at u_demux/spare_data_q[91]$_DFFE_PP_, 0 of 835 beyond 50 ps
    eco before: port registers at fast: worst +48.4 ps at u_demux/spare_data_q[91]$_DFFE_PP_, 0 of 835 beyond 50 ps
    eco: extraction and timing in 267 s
    eco: register clock slew worst 41.9 ps after the split; 0 clock drivers over 55 ps
    eco: 1 ungated root pads of 21.9 ps removed (ungated_clock_pad_0_0), port registers -37.8 to +32.6 ps
    eco: reg_clk registers after the register file's by +5.2 ps (SS) and -24.2 ps (FF) with 17 pads
    eco: shift crossings after: worst hold 53.3 ps, 0 endpoints under 0
    eco: 13 nets of more than 80 loads split
    eco: 1569 cells new, resized or moved, 2664 nets changed; wires of all 133169 routed nets destroyed

On mend2's fully routed flow database the same ECO (run mend3) read setup
-3.3 ps on 8 endpoints, hold -14.9 ps on 62 and 809 slew pins (worst 420.3
ps) before its changes, and split the same kind of nets: 13 of them, among
them ``u_demux``'s net of 118 loads over 9.0 x 18.9 um, lane 1's
``u_bytes`` net of 83 loads and lane 0's coded packer net of 101. The
one-pass routing thus shows the ECO a picture of the same size and kind
as a routing finished in eleven passes; the two flow databases also differ
by their placement and tree, mend2's being an earlier build of the same
inputs.

The ECO's routing took 1 h 20 min on twelve threads: 48,086, 8,047, 6,211,
459, 92, 17, 2 and 2 violations after its first eight passes and none after
the ninth (mend3: 48,305 after the first, none after the ninth), router
peak 47.7 GB, with the incremental global route's GRT-0115 warning. Its own
extraction after routing::

    eco after: setup -19.7 ps (TNS -223.6 ps, 19 endpoints), hold 3.2 ps (0 endpoints)
    eco after: 2 pins over the slew limit, worst 323.9 ps against 320.0 ps
    eco after: port registers at slow: worst -29.5 ps at u_passthrough/out_data[253]$_DFF_P_, 0 of 835 beyond 50 ps
    eco after: port registers at fast: worst +42.8 ps at u_demux/spare_data_q[91]$_DFFE_PP_, 0 of 835 beyond 50 ps

The swap stage
--------------

The swap stage ran from about 14:52 to 14:57 (303 s)::

    eco_vt: macro clock leads 70.7 to 80.6 ps, 1 outside 70 to 80 ps (mean register arrival 439.5 ps, 439.4 ps before)
    eco_vt: setup round 1, 19 endpoints under 2.0 ps, 15 cells swapped, worst now -0.9 ps
    eco_vt: setup round 2, 2 endpoints under 2.0 ps, 0 cells swapped, worst now -0.9 ps
    eco_vt: 2 pins over the slew limit, 1 drivers swapped
    eco_vt after: setup -0.9 ps (TNS -1.1 ps, 2 endpoints), hold 2.5 ps (0 endpoints)
    eco_vt after: 0 pins over the slew limit, worst 302.9 ps against 320.0 ps

The chain ``macro_clock_root_1_0`` kept a pin at 80.6 ps, 0.6 ps over the
window, because a swap would move it by about 9.5 ps and put its other pin
below 70 ps.

Mend5 misses where mend3 met: setup is 0.9 ps short on 2 endpoints in the
stage's own extraction (mend3 +13.6 ps), hold keeps 2.5 ps (mend3 5.0 ps),
and one macro clock pin lies outside the lead window (mend3 none). The ECO's
routed result was 12.8 ps further from setup than mend3's (-19.7 against
-6.9 ps). Two things differ between the runs: the ECO's view before its
changes (one pass here, eleven there) and the flow's placement and tree
(mend4's against mend2's build). Which of them cost the 12.8 ps was not
read; the failing paths were not read either. So the one-pass routing is
not shown to serve the ECO as well as the finished routing, and a whole
run with it may miss setup by about a picosecond as mend5 did.

What was not run
----------------

The landing ended mend5 in the final report and GDS of the swap stage's
database, so no view, sign-off run or own script read it, and every figure
above is the ECO's or the swap stage's own extraction.
