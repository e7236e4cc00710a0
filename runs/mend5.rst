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
inputs. Whether the ECO's routed result and the swap stage then meet
their targets as mend3's did is not known yet: the ECO's own routing was
in its passes when this record was written.
