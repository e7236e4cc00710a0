Runs split1 and vt3: a local reroute for the slew, and the macro clock lead by swaps
=====================================================================================

After run so16 two items stayed open on vt2: 23 pins over the slew limit at
FF on two long nets whose drivers are already SLVT, and three of the 18
macro clock pins leading the mean register arrival by less than 70 ps.

Slew: run split1 (stopped)
--------------------------

At FF the far pins of the two nets read 331 ps while their drivers' outputs
read 12 ps (sign-off's FF parasitics of vt2, a probe session)::

    g_lane[0].u_lane/net37960: driver wire37961 (BUFx16f, SLVT), 94 loads,
      pin capacitance 39.9 to 52.6 fF, wire 36.0 fF
      driver input slew 13.9 ps, output slew 12.5 ps, pin _1292_/C 331.1 ps (SS 305.3 ps)

So the edge is set by the wire's resistance and the load behind it, not by
the driver, and neither a stronger driver nor another threshold voltage can
bring it down. The kit's RVT loads already have the smallest input
capacitance of the three threshold voltages (AND2x2 pin A 0.566 fF at FF,
LVT 0.562, SLVT 0.587), which leaves splitting the load.

Commit 12928a8 added a stage between the ECO and the swaps
(``flow/eco_split.tcl``, variant ``eco_split``): every net with a pin over
90% of the slew limit takes a copy of its driver on the same inputs for the
half of its loads farther from the driver, the copies alone are legalised,
and only the changed nets lose their wires and are routed again, with the
guides of every other net cleared so that the detailed router leaves them
alone. Run split1 is that stage on eco6's database (eight threads)::

    eco_split: 158 pins over 288.0 ps (90% of 320.0 ps) on 8 nets
    eco_split: g_lane\[0\].u_lane/net37960 (BUFx16f_ASAP7_75t_R, 94 loads, 31.2 x 38.9 um): 47 loads to g_lane\[0\].u_lane/wire37961_split at (96.55, 110.16) um
    ...
    eco_split: 6 copies, 18 nets routed again, guides of 134015 nets cleared

Legalisation moved the six copies by at most 3.5 um. Track assignment took
1,734 wires, but the first iteration of detailed routing counted 1,815,987
violations at 30% and 2,858,081 at 50%, at up to 47 GB, and the run was
stopped. A second session (four threads) on the stage's placed database ran
the first iteration alone to 80% (3,986,173 violations) and printed the
markers it could not cost: boxes one wire wide (0.018 x 0.036 um) at the
ends of wires of nets that were never changed, for example::

    marker -- src: g_lane\[0\].u_lane/u_predictor/_1300_
      bbox = ( 77.4, 108.162 ) - ( 77.418, 108.198 ) on Layer M3

The markers named nets in lane 0 and lane 2 that the stage never touched,
so the router flags kept wires once it has read them back from the
database, not only the changed nets. This is the third way of
keeping the routed wires that failed in the same manner (eco2 with every
guide kept, route12's first ECO and split1 with the unchanged nets' guides
cleared), so the stage was taken out again (892785c). The slew stays open;
closing it needs the split made ahead of a full routing pass, as the ECO's
own repair does.

Macro clock lead: run vt3
-------------------------

Each lane's macros are clocked through a chain of buffers after the lane's
clock gate (``macro_clock_root``, an optional pad and ``macro_clock_buffer``)
that clocks nothing else, so a swap of one of them moves only those macro
pins. From 7e9bbdf the swap stage (``flow/eco_vt.tcl``) measures the lead of
each macro clock pin over the mean ``clk`` register arrival as the check
does (late arrivals, SS, ``scan_en`` and ``test_mode`` at 0), and a chain
with a pin outside 70 to 80 ps takes the set of SLVT swaps among its own
buffers that brings its worst pin nearest 75 ps. These swaps come before the
setup swaps, so that setup is read with the clock as it will be, and the
hold step leaves them alone.

Run vt3 is the stage at 892785c on eco6's database (taken into the build by
the ECO's input stamp, as for vt2), 336 s::

    eco_vt: macro chain macro_clock_root_0_0, leads 66.6/61.7 ps; macro_clock_root_0_0 swapped, leads now 76.3/71.3 ps
    eco_vt: macro chain macro_clock_root_2_1, leads 70.1/66.4 ps; macro_clock_root_2_1 swapped, leads now 79.4/75.7 ps
    eco_vt: macro clock leads 71.5 to 79.5 ps, 0 outside 70 to 80 ps (mean register arrival 444.1 ps, 444.0 ps before)
    eco_vt: setup round 1, 37 endpoints under 2.0 ps, 36 cells swapped, worst now 17.9 ps
    eco_vt after: setup 17.9 ps (TNS 0.0 ps, 0 endpoints), hold 6.1 ps (0 endpoints)
    eco_vt after: 23 pins over the slew limit, worst 331.1 ps against 320.0 ps
    eco_vt: 40 cells swapped to SLVT

One ``BUFx4f`` per chain (lane 0's banks 0 and 1, lane 2's banks 2 and 3)
took its SLVT twin, about 9.5 ps earlier at SS.

Sign-off of vt3: run so17
-------------------------

At 892785c in vt3's checkout, ``make flow-eco`` (the ECO's result kept by
its stamp, the swap stage and the final report run), then ``make -j 2 -k
views signoff-run SIGNOFF_RECORD=1 SIGNOFF_CORES=12``, 67 minutes, with our
own scripts (``make -k own-checks``) started once the extraction was
written::

    SIGNOFF OPEN gazelle_fpc (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/FF: 23 pins over; worst g_lane[0].u_lane/u_bank3/_1292_/C 0.3311 ns (at most 0.32), g_lane[0].u_lane/u_rowbuf/_680_/B 0.3291 ns (at most 0.32) [open: ...]

    PASS macro_lead: 71.5 ps (g_lane[0].u_lane/u_bank1/u_macro/clk) to 79.5 ps (g_lane[2].u_lane/u_bank2/u_macro/clk) over 18 macro clock pins, 0 outside 70 to 80 ps

.. list-table:: Sign-off before and after the macro clock swaps (eco6's routing)
   :header-rows: 1

   * - figure
     - so16 (vt2)
     - so17 (vt3)
   * - setup, func and mbist at SS (ps)
     - +17.9
     - +17.9
   * - hold at SS, TT, FF (ps)
     - +10.8, +7.9, +6.1
     - +10.5, +7.7, +6.1
   * - data slew pins over at FF
     - 23 (worst 331.1 ps)
     - 23 (worst 331.1 ps)
   * - port skew at SS, TT, FF (ps)
     - 26.6, 37.2, 45.0
     - 26.4, 37.1, 44.9
   * - clock slew at TT (ps)
     - 48.1
     - 48.1
   * - IR drop, VDD and VSS
     - 2.24%, 1.66%
     - 2.24%, 1.66%
   * - power, func at TT (mW)
     - 129.6
     - 129.6
   * - routing, DRC, LVS
     - pass
     - pass
   * - macro clock lead (ps, ``make check-macro-lead``)
     - 61.7 to 78.7, 3 outside
     - 71.5 to 79.5, 0 outside
   * - SLVT share
     - 23.25%
     - 23.25% (30,855 of 132,694 cells)

Slack passes every item, so the pending row is gone for it, and electrical
is open on the one pending row, the slew at FF. The hold endpoint at SS
moved to a scan input in lane 2's coded packer (``u_merge/spare_data_q[18]``
to ``fifo_data[399]``). Sign-off's placement survey of vt3 differs from
so16's in the masters of the two swapped chain buffers only.

Our own scripts on vt3 (``make -k own-checks`` beside so17) all pass: the
scan flush through all 16 chains, the macro margin (494.8 ps in, 681.7 ps
out), the macro clock lead (above), the SLVT share (23.25%), utilisation
(54.14%), the four-state run, the LEF check and the Liberty check of run
views17, every ``func`` port within 0.05 ps at SS, TT and FF. Each negative
test fails as it must; the macro clock lead's narrowed window (85 to 95 ps)
now fails on a database where the check itself passes.

Detailed routing memory on four threads: run drt4 (stopped)
------------------------------------------------------------

The requirement is a thread count whose peak stays under about 40 GB. Run
drt4 is the flow's detailed routing step (``do-5_2_route`` of the stock
flow, route12's checkout and global-routed database) on four threads, in a
build folder of its own, stopped after the first iteration, which gave the
same 50,441 violations as route12 on eight::

    route12, 8 threads: [INFO DRT-0267] cpu time = 03:30:23, elapsed time = 00:29:02, memory = 2056.00 (MB), peak = 43747.66 (MB)
    drt4, 4 threads:    [INFO DRT-0267] cpu time = 03:03:14, elapsed time = 00:47:41, memory = 4179.71 (MB), peak = 45376.67 (MB)

The resident size of the process, read every 15 s, rose to 46.5 GB. In both
runs the router's memory climbs through each batch of workers and falls back
to 2 to 4 GB between batches, so the peak follows the batch and not the
thread count (route10 to route12: 44.7 GB on twelve threads, 42.9 on ten,
43.9 on eight). No thread count brings this design under 40 GB, and the
item stays open.
