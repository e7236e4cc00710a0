=============================
Gazelle-FPC integration notes
=============================

Gazelle-FPC is one compression slice of the storage offload chip, hardened
flat in ASAP7 as a rectangle twice as wide as it is tall. It takes FP32 bricks
on a 128-bit AXI4-Stream on its west edge, codes them in three lanes at
1.0 GHz, and sends the coded and tail substreams out on a 128-bit AXI4-Stream
on its east edge. The crypto engine's 265-bit bus passes from the south edge
to the north edge through one flop. A register port on its own 200 MHz clock
starts the memory BIST and reads status. The ports and registers are specified
in the Gazelle-FPC interface document, and BIST and scan in the Gazelle-FPC
test structure document.

This is release 1.0 of the block, commit 84d1848. Its one uninterrupted
``make signoff`` from a clean checkout (run release1) ends in SIGNOFF PASS,
our own scripts pass on its build, and its final database equals that of run
clean3 (commit e6b1815) byte for byte, so the figures below, read on clean3,
are release1's too (run record of release1). Clean3 is the build from an empty
folder: the flow, then the post-route ECO, which splits the load of every net
of more than 80 loads spread over more than 25 um (19 nets on this database)
and routes every net again, then the threshold-voltage swap stage, which
changes no wire. The swap stage gave three buffers of the macro clock chains
their SLVT twins, which set the macro clock lead, and gave one register of
the register file (``u_reg_file/resp_rdata[0]``) its RVT twin, because its
scan path missed hold by 2.2 ps on the ECO's own extraction. The whole
sign-off run of clean3 ends in SIGNOFF PASS with 29 checks passing, slack,
electrical, routing, DRC and LVS among them. Five checks do not apply to this
block (frozen, antenna, rebuilt, levels and faults). Our own scripts, run
beside that sign-off run, pass on clean3 too, and each of their negative tests
fails as it must. The views are those of run clean3, written from its final
database.

Clean3 was placed, stitched and routed anew, yet its placement came out close
to that of run vt5, which was route12's placement. Sign-off's placement
survey of clean3 gives every register, lockup latch, clock gate, macro and tap
cell the place that it had on vt5, and the flow's scan chain report and order
file are equal to route12's. Of clean3's 132,498 placed cells, 129,037 stand
at vt5's place under vt5's name. The others, mostly repair and hold buffers,
differ because the repair steps and the ECO came out differently. The wires
are clean3's own. Every figure below names the run that made it.

The die is the 372.06 x 186.03 um outline fixed at RTL freeze, and its core of
368.82 x 182.52 um is filled to 54.13% by 132,498 placed cells (18,640.5 um2)
and 17,556 um2 of macros (clean3, ``make check-utilization``). Each lane's row
buffer sits at the lane's east end, over the lane's last bank, on the first
row above the macro band.


Hand-off views
==============

``make views`` builds the views into the flow build's views folder (``VIEWS``
in ``flow/flow.mk``) from the final database of the threshold-voltage swap
stage (``flow/eco_vt.tcl``, the flow variant ``eco_vt``), which runs after the
post-route ECO. Sign-off and our own checks read the same database.
``make signoff`` runs the views beside the sign-off run once ``flow-eco``,
which takes in the ECO and the swap stage, has finished. The timing views take
one OpenROAD session for each mode and corner, two at a time. On run clean3
a ``func`` or ``mbist`` session took about eight minutes and a ``shift``
session two to three. Each took about 2.5 GB on route10's views, a figure
that was not read again on clean3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gazelle_fpc.gds``
     - The flow's final layout with the standard cells merged. The kit's
       ``fakeram`` and ``fakeregfile`` macros have no layout, so their 15
       instances are empty cells under the macro names, which the chip fills
       with the compiled macros' layout
   * - ``gazelle_fpc.lef``
     - Outline, signal pins in the pin map's order, ``VDD`` and ``VSS`` pins
       on every M8 and M9 strap, and obstructions over the whole outline on
       M1 to M7 (and the implant layers). M8 and M9 carry no obstruction
   * - ``gazelle_fpc_MODE_CORNER.lib``, ``gazelle_fpc_MODE_CORNER_early.lib``
     - Late and early Liberty timing models for ``func``, ``mbist`` and
       ``shift`` at SS, TT and FF, which a top reads as a pair (section
       Liberty model check). ``write_timing_model`` writes the ports and arcs
       from the routed design and its extraction, and the tables are filled
       from flat timing of the same design. Each pair is written in a session
       with one corner loaded, because with several loaded the fast model
       took the slow clock-to-output. The models carry no on-chip variation
   * - ``gazelle_fpc_MODE.sdc``
     - The block's port constraints for each mode (section Port budgets).
       Set ``gazelle_fpc_corner`` to ``SS``, ``TT`` or ``FF`` before reading
   * - ``gazelle_fpc.v``, ``gazelle_fpc_pg.v``
     - Netlist without and with supply pins, scan chains stitched. Fill and
       taps are in neither, and decaps only in the one with supply pins
   * - ``gazelle_fpc_CORNER.spef``
     - Parasitics for SS, TT and FF. The kit has one set of extraction rules,
       so the three are the flow's one extraction of the final database

Two of our own checks judge the views against the database that they were
written from, which sign-off does not do. Both ran on the views of run
clean3 and its database, beside its sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - What it compares
     - Result
   * - ``make check-lef-pins``
     - Every signal pin's name, direction, edge, layer and shape against the
       database's, the order along each edge against the pin map, bit ``i``
       of the pass-through bus at one x on both edges, every M8 and M9 supply
       strap against a pin shape, and the obstructions
     - clean3: passes on 926 signal pins and 205 supply pin shapes, as on
       views19 (vt5) and views14 (eco6). Fails on a copy with two input
       stream pins swapped (``-negative``)
   * - ``make check-liberty-model``
     - Setup and hold slack at every stream, pass-through and register port,
       from the ``func`` pair in a wrapper with the port SDC, against flat
       timing of the routed netlist with the mode SDC, both without derates,
       within 5 ps
     - clean3: passes at SS, TT and FF, every port within 0.05 ps, as
       views19 on vt5 and views14e on eco6 did (section Liberty model
       check). Both negative targets fail as they must

Liberty model check
-------------------

Each mode and corner has a pair of models. The late model
(``gazelle_fpc_MODE_CORNER.lib``) holds the late clock-to-output arcs and the
early model (``gazelle_fpc_MODE_CORNER_early.lib``) the early ones, and both
hold the same setup and hold constraints. A top reads the late model for max
paths and the early model for min paths, in OpenSTA for example::

    read_liberty -max gazelle_fpc_func_SS.lib
    read_liberty -min gazelle_fpc_func_SS_early.lib

or through ``define_scene -liberty_max`` and ``-liberty_min``. OpenSTA does
not read Liberty's ``min_delay_flag``, so one library with both kinds of arc
would not serve. A top that reads the late model alone times hold at the
outputs on the late arcs. At SS on eco6 (run views14) that gave
``m_axis_tvalid`` 271.8 ps of hold slack that the block does not have.

``write_timing_model`` writes the ports, their capacitances and the arcs, and
``flow/views_timing.tcl`` then fills every table from flat timing of the
routed design with the mode SDC, its input drivers and output loads, and no
derates:

* Each setup and hold constraint comes from the worst flat path from the
  input to the registers of each clock. It is the data delay from the pin
  less the clock delay from the clock pin, plus the register's setup or hold
  time.
* Each clock-to-output table, delay and slew, is moved as a whole so that it
  gives the late (late model) or early (early model) arrival that flat
  timing gives at the port with the 5 fF load. A top reads the table at that
  load plus the pin's own capacitance, so the model is exact there. Other
  loads follow the slope that ``write_timing_model`` took from the driving
  cell's table.

Every delay counts from a pin's arrival as a top times it: the
``BUFx2_ASAP7_75t_L`` driver of the mode SDC on the pin's capacitance as a
lumped load, which OpenSTA takes as the cell's delay at that load less its
delay at none. Flat timing puts the same driver on the pin's routed net, and
the wire from the pin to the first cells belongs to the block, so it stays in
the arcs. On ``clk`` at SS the flat driver and wire take 36.5 ps (late) and
34.9 ps (early), against 29.9 ps lumped (run views14e on eco6, not read
again on clean3).

The check puts the pair in a wrapper with the block's own ports, linked
through the views' LEF, reads the views' port SDC for the same corner, and
compares the slack at each port with the slack that flat timing of the routed
netlist gives with the block's own mode SDC. Both sides keep the input
drivers and output loads and drop the 5% derates, which the models cannot
hold. The tolerance is 5 ps, because a model error of that size stays inside
the 8 ps hold uncertainty that the top applies, and flat timing of a block
inside a top has been seen to lose 4 to 6 ps of hold against the block alone.
Each port's slacks go to ``compare_func_CORNER.txt`` in the check's work
folder.

Both runs below read eco6's database. Run views14 is the views of sign-off
run so14, with the models as ``write_timing_model`` wrote them, and run
views14e is the pair written as above. The worst differences, model slack
less flat slack:

.. list-table:: ``func`` models against flat timing on eco6's database (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports, check
     - views14 SS
     - views14 TT
     - views14 FF
     - views14e SS
     - views14e TT
     - views14e FF
   * - streams, setup
     - -11.0
     - -9.4
     - -7.4
     - +0.04
     - -0.03
     - -0.04
   * - streams, hold
     - +271.8
     - +237.9
     - +221.6
     - +0.01
     - -0.03
     - +0.02
   * - pass-through, setup
     - +16.3
     - +9.6
     - -7.7
     - -0.04
     - -0.03
     - +0.04
   * - pass-through, hold
     - +34.3
     - +30.0
     - +26.6
     - +0.01
     - +0.03
     - +0.02
   * - register port, setup
     - -8.3
     - -5.7
     - -4.3
     - -0.05
     - +0.03
     - -0.01
   * - register port, hold
     - +145.2
     - +102.1
     - +77.2
     - -0.05
     - -0.03
     - -0.04

On vt2, run views16 written by the same scripts gave the same worst
differences as views14e in every row, except the streams' setup at FF, which
read +0.04 ps in place of -0.04 ps. The views of run clean3 stay within
0.05 ps in every row as well, as views19 did on vt5:

.. list-table:: ``func`` models against flat timing, views of run clean3 (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports, check
     - SS
     - TT
     - FF
   * - streams, setup
     - -0.03
     - +0.02
     - -0.03
   * - streams, hold
     - +0.05
     - +0.04
     - +0.05
   * - pass-through, setup
     - -0.03
     - +0.02
     - -0.03
   * - pass-through, hold
     - +0.05
     - +0.04
     - +0.05
   * - register port, setup
     - -0.02
     - +0.01
     - -0.01
   * - register port, hold
     - +0.02
     - -0.04
     - +0.03

Run views14 missed the tolerance in every row but the register port's setup
at FF, for three reasons that the flat paths show:

* ``write_timing_model`` keeps one clock-to-output arc an output, from the
  late arrivals, and uses it for hold too. ``m_axis_tvalid`` comes from the
  merge's valid flop (early arrival 498.9 ps at SS) and, through the output
  gating, from the main reset synchroniser (late arrival 791.0 ps), so its
  hold read 271.8 ps too optimistic. ``reg_rdata`` has the same split between
  the read data register and ``ack_q``.
* It times every arc from ideal edges at the pins. Behind ``pt_in_data[140]``
  sit four hold buffers that flat timing drives with the driver's 78 ps slew,
  so the model's setup read 16.3 ps too optimistic at SS, the clock pin's
  ideal edge included.
* It draws each output table from the arrival at the port without load and
  the driving cell's table on a lumped load. At 5 fF that put
  ``m_axis_tdata[6]`` 10.1 ps later than flat timing. We did not separate
  how much of this is the lumped load and how much the ideal clock edge.

In run views14 the port SDC's clock arrivals were also 0.9 ps off those of
flat timing (``clk`` at SS 396.3 and 422.7 ps against 395.4 and 423.6 ps),
because the timing session picked the reference register without the input
drivers. The session now picks it again after the drivers are set.

Two negative targets must fail. ``check-liberty-model-negative`` takes the
``s_axis_tdata`` arcs out of both SS models and fails on the ports timed on
one side only. ``check-liberty-model-early-negative`` reads the late SS model
as the early one too, as ``write_timing_model`` alone gives it, and fails the
streams' hold (``m_axis_tvalid`` +263.6 ps at SS on the views of run
clean3).

The check compares the models with the same flat timing that filled them, so
its near-zero differences show that the tables, the pair, the port SDC and
the wrapper's reading of them agree with flat timing. A lost arc, a wrong
clock or a wrong arrival in the port SDC would show, but the check is not a
second opinion on the flat timing, which sign-off covers. These limits remain:

* The tables are exact at the 5 fF load. Other loads follow the driving
  cell's table, which at 5 fF was 10 ps off for the streams (views14 on
  eco6), so a top that loads an output much more heavily should time that
  port on the netlist.
* The arcs are measured with ``BUFx2_ASAP7_75t_L`` at the pins. A top with
  another driver or a clock tree of its own at ``clk`` sees the block's first
  cells with another slew.
* Only ``func`` is compared. The ``mbist`` and ``shift`` models are written
  the same way.
* Flat timing at other loads could not fill the tables: after ``set_load``
  on an output with extracted parasitics, OpenSTA kept the old arrival for
  smaller loads and timed the port net without its wire for larger ones.


Pin map
=======

Signal pins sit on the die edge, on their own routing tracks. The west and
east pins are on M4, every sixth track (0.288 um), running down from 4 um
below the top of the core, so all of them lie beside the logic of the north
band. Four empty pitches separate the groups. Within a group the pins are in
name order with bus bits from 0 upwards (Tcl's dictionary order, so
``s_axis_tdata[0]`` to ``[127]``, then ``s_axis_tdest``, ``s_axis_tlast``,
``s_axis_tready`` and ``s_axis_tvalid``). The clock and reset group is
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, and the test group is
``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to
``[15]``. The register port group leaves an empty pitch where ``reg_clk`` and
``reg_rst_n`` would fall in name order.

The pass-through pins run west to east as ``pt_in_data[0]`` to ``[255]``,
``pt_in_valid``, ``pt_in_tag[0]`` to ``[7]`` on the south edge, and
``pt_out_*`` in the same order on the north edge. Bit ``i`` has the same x on
both edges, so the neighbors' wiring can run straight across the block. The
bits sit over the 12 plane buffer banks, 23 to a bank and 0.672 um apart, and
never over a collar channel.

The table is generated by ``doc/tables.tcl`` (``make doc-tables``) from run
clean3's database, and it equals the table generated from route12's. Neither
the post-route ECO nor the swap stage moves a pin. The LEF of clean3's views,
which ``make check-lef-pins`` holds to that database, is the same file, byte
for byte, as the LEF of run views19 on vt5.

.. include:: pin_map.inc

``make check-lef-pins`` holds the LEF to these rules and to the database.


Port budgets
============

Each budget is the delay outside the block, counted from the block's mean
register clock arrival. Every input is driven by ``BUFx2_ASAP7_75t_L`` and
every output loads 5 fF. These are the figures that sign-off holds the mode
SDCs to.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``shift``
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 450 ps
     - 1.0 ns
   * - ``pt_in_*``, ``pt_out_*``
     - ``clk``
     - 550 ps
     - 1.0 ns
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
     - 1.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 200 ps
     - 1.0 ns

Every ``-min`` delay is 0. The resets are asynchronous and bounded by 1.0 ns,
not timed (section Resets). The mode SDCs count each budget from the
register whose clock arrival lies nearest the mean, named as the reference
pin of every port delay, which gives a ``-max`` delay the register's late
arrival and a ``-min`` delay its early one. A top that reads the Liberty
model cannot name that register, so the views' port SDCs move each budget to
the block's clock pins by those arrivals, without derates and with the
``BUFx2_ASAP7_75t_L`` driver at the clock pin: an input arrives that much
later and an output is required that much later. The arrivals, early and
late:

.. list-table:: Clock arrival at the reference register, views of run clean3 (ps)
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock
     - Modes
     - SS
     - TT
     - FF
   * - ``clk``
     - ``func``, ``mbist``
     - 396.7, 423.3
     - 307.4, 326.6
     - 258.4, 273.2
   * - ``clk``
     - ``shift``
     - 398.2, 421.9
     - 319.5, 332.7
     - 272.2, 289.4
   * - ``reg_clk``
     - all
     - 398.8, 416.1
     - 293.9, 305.5
     - 231.9, 240.0

The ``reg_clk`` arrivals follow the ``clk`` ones because of the pad chain at
the ``reg_clk`` root (section Clocks). They match at SS and come earlier at TT
and FF, because the pads gain more speed at the fast corner than the ``clk``
tree's wires do.


Clocks
======

``clk`` runs at 1.0 GHz and ``reg_clk`` at 200 MHz, asynchronous to each other
in ``func`` and ``mbist``. Every path between them is a synchronizer's first
stage or a word that a handshake holds stable, so each is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with no hold check, and the
top needs no relation between the two clocks. In ``shift`` both run at
200 MHz in phase and the paths between them are timed as synchronous, so the
top must deliver the two clocks with matched arrival at the pins. The block's
constraints define no generated clock, so a clock that the chip divides for
the block must arrive at the pin as the divided clock itself.
Setup uncertainty is 30 ps and hold uncertainty 8 ps.

Inside the block, a chain of clock pad buffers at the ``reg_clk`` root, added
after the tree, brings the ``reg_clk`` registers' mean arrival to that of the
register file's ``clk`` registers. On clean3, as on vt5 and eco6, the chain
has 20 ``BUFx4f_ASAP7_75t_L`` pads, and clean3's sign-off run reads a mean
register arrival at SS of 409.4 ps on ``reg_clk`` and 410.7 ps on ``clk``.
No pad count balances every corner, so the post-route ECO also repairs hold
on the paths between the two clocks with ``scan_en`` and ``test_mode`` at 1
and the clocks related as in shift. It counts 50 ps of hold uncertainty
between the two clocks there, and scan inputs that still miss take delay
cells. Shift hold passes on clean3 with +14.8 ps at SS, +12.0 ps at TT and
+2.7 ps at FF (vt5 +13.9, +10.8 and +7.1 ps on so19). The threshold-voltage
swap stage leaves every cell in place and the clock trees' wires as routed.
On clean3 it gave SLVT twins to three buffers of the macro clock chains
(below) and the RVT twin to one register, ``u_reg_file/resp_rdata[0]``,
whose scan path into ``u_reg_file/brick_count_q[7]`` missed hold by 2.2 ps.

Each lane has one clock gate. Each lane's five macros hang on chains of leaf
buffers driven from the lane's gated clock, tuned to lead the mean register
arrival by 70 to 80 ps at SS. The post-route ECO sets the leaves on the routed
parasitics, and the swap stage then gives a buffer of a chain its SLVT twin
where a pin of the chain lies outside the window. On clean3 that moved a
chain 9.4 to 9.6 ps earlier at SS for a root or leaf buffer and 3.5 ps for a
pad. On vt2 (so16) the pins led by 61.7 to 78.7 ps with 3 below the window.
On vt3 to vt5 the swap stage changed one buffer in lane 0's chain and one in
lane 2's, and on clean3 one buffer in each of two of lane 0's chains and one
in lane 2's. On the SS parasitics of clean3's sign-off run the 18 macro clock
pins lead by 71.9 to 79.8 ps (``make check-macro-lead``). Lane 1's row
buffer read clock is 1.9 ps inside the lower edge, and the bank 2 clocks of
lanes 1 and 2 are 0.2 ps inside the upper edge (vt5 71.0 to 78.9 ps on
so19's).
The port registers must land within 50 ps of the mean register arrival.
Clean3's sign-off run reads +25.6 ps at SS (``u_passthrough/out_data[138]``),
+36.0 ps at TT and +43.8 ps at FF (``u_demux/spare_data_q[100]``), which
passes, and the clock slew is 47.1 ps at TT against the 60 ps goal.


Resets
======

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are active low and asynchronous at the pins, and each passes a two-flop
synchronizer in its own domain. Every flop resets synchronously, so the clock
must run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Reset
     - Minimum length
     - Covers
   * - ``rst_n``
     - 16 ``clk`` cycles (16 ns)
     - the lane clock gates, and three ``reg_clk`` cycles for the bridge's
       acknowledge flag
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - the synchronizer and one edge to apply it

The testbench run ``+test=resets`` applies both at exactly these lengths,
alone and together, and passes. What each reset alone does at the ports is
given in the Gazelle-FPC interface document, section Resets. The pass-through
flops have no reset.


Pass-through bus
================

``pt_out_*`` equals ``pt_in_*`` exactly one ``clk`` cycle later. The stage is
one ``SDFHx1_ASAP7_75t_L`` a bit, 265 flops in a band of three rows just north
of the macro band, on the ungated ``clk`` branch. It has no reset, neither
reset affects it, and it runs whenever ``clk`` runs. In shift its flops are on
the scan chains, so ``pt_out_*`` then shows scan data. Each side has 550 ps
of the cycle outside the block (section Port budgets).


Power
=====

The block has one supply, ``VDD`` and ``VSS``. Sign-off measures power at SS
(0.63 V, 100 C), the corner of the requirements' targets, on the sustained
workload (``+test=workload``, 24,951 ns) in ``func``. The table is run
irpre1, sign-off's power check on run mend1's routed database before its
post-route ECO, whose repair buffers are not in it:

.. list-table:: ``func``, SS, run irpre1 on mend1's database (mW)
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power
     - Note
   * - clock network
     - 19.2
     -
   * - registers
     - 18.1
     -
   * - combinational logic
     - 14.8
     -
   * - macros
     - 69.6
     - estimate: only what the abstract views' Liberty states, plus 1.5 mW
       for each ``fakeram_256x128`` and 0.6 mW for each
       ``fakeregfile_64x64``. A row buffer draws 5.4 mW, a bank 2.8 mW
   * - total
     - 121.8
     - of which leakage 4.8. Activity from a run without cell delays, so
       glitch power is left out

``mbist`` and ``shift`` have not been measured. In ``mbist`` every macro of a
lane under test is accessed every cycle, so a test of all three lanes draws at
least the macros' estimate above.


Supply grid and blockages
=========================

M8 and M9 carry only power, as a mesh of 1.7 um straps, ``VDD`` and ``VSS`` in
pairs (M9 vertical, M8 horizontal), every 5.4 um. Every M8 and M9 strap is a
pin of the LEF, so the chip's mesh may land on either layer wherever it
overlaps a strap of its own net. The chip must not route signals over the
block on M8 or M9, and M1 to M7 are obstructed over the whole outline.

Static IR drop is judged at SS (0.63 V, 100 C) with current sources at bump
sites on the block's M9 straps, on a 50 um grid for each rail (``make power-sources`` writes them to
``signoff/power_sources.toml``, 28 sites for each rail on the
372.06 x 186.03 um die). The limit is 2.5% per rail, and the block takes the
whole of it because it is judged from the bumps themselves, with no chip grid
level between a bump and the block. The chip must therefore land its bumps on
the block's M9 straps at a 50 um pitch per rail or finer. If the chip feeds
the block through straps of its own instead, their drop adds to the block's,
and the 2.5% must be split between the two levels and the block judged again
against its share. Both rails are worst at lane 2's row buffer
(366.09, 100.32 um), at the die's east edge, 48.6 um from the nearest VDD
bump site. On run mend1's routed database, before its post-route ECO,
sign-off's ir check at SS reads 2.34% (14.8 mV) on ``VDD`` and 1.89% (11.9 mV) on ``VSS`` with this grid built on it
(trial irsd), and 2.69% (17.0 mV) on ``VDD`` and 2.00% on ``VSS`` with
the grid before it, which had 1.6 um M8 and M9 straps and 0.12 um straps
over the row buffers (run irpre1; runs/mend1.rst). No layout with this grid
has been run yet. The row buffers' own grids take M5 straps of 0.216 um at
a 0.9 um pitch, against 0.12 um at 2.7 um over the banks, to lower that
point. The figures rest on the macro power estimate.


Macro places
============

Each row buffer sits at the east end of its lane, over the lane's last bank,
on the first row above the macro band. The table is generated by
``doc/tables.tcl`` (``make doc-tables``) from run clean3's database, and it
equals the table generated from route12's. The post-route ECO and the swap
stage move no macro. The table agrees with sign-off's placement survey of
clean3, which gives every macro the place that it had on vt5.

.. include:: macro_places.inc


Compiled SRAMs
==============

The block is built with the kit's abstract ``fakeram_256x128`` and
``fakeregfile_64x64``, whose Liberty is typical only and carries no power.
Compiled macros will replace them, and their timing, pins and power will
differ. Every functional path into or out of a macro therefore keeps 50 ps of
setup slack at SS, collar included. The flow repairs these paths to 50 ps
inside the period with ``set_max_delay 950`` in its own constraints, and
``make check-macro-margin`` reads the margin on sign-off's extraction: 511.9 ps
into the macros and 681.2 ps out of them on clean3 (the SS parasitics of its
sign-off run; vt5 497.6 and 680.5 ps on so19's), with none of the 3,618 timed
pins under 50 ps (192 macro input pins are not timed in ``func``). The
50 ps are room for a compiled macro's setup time on the paths in and its
clock-to-output on the paths out to exceed the abstract views' figures.

When the compiled macros arrive, the chip must replace the empty macro cells
in the GDS, re-run the flow with the compiled LEF and Liberty, and rebuild the
views. These figures rest on the typical-only abstract views and are
estimates until then:

* every timing figure through a macro, although the macros take a 10% derate
  in place of 5% for that reason, the macro margin above included
* the macro clock lead of 70 to 80 ps, set for the abstract views' hold at
  FF
* macro power and everything built on it: the macro line and total of
  section Power, and the IR drop
* the Liberty models' arcs through the macros, and the hold of the macro
  inputs at FF, which the abstract views give at every corner alike

The pin positions of the macros, and so the collar channels and the row
buffer's place, also follow the abstract LEFs.


Modes
=====

The top must apply the same case analysis at the ports as the block's mode
SDCs. The collar selects are held inside each Liberty model, and a flat top
names their leaf pins, the output pins that drive each lane's ``bist_sel``
net (``*u_lane/bist_sel``).

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Mode
     - Clocks
     - Ports held
     - Inside held
   * - ``func``
     - ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns, asynchronous
     - ``scan_en`` 0, ``test_mode`` 0
     - collar selects 0
   * - ``mbist``
     - ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns, asynchronous
     - ``scan_en`` 0, ``test_mode`` 0
     - collar selects 1
   * - ``shift``
     - both 5.0 ns, in phase
     - ``scan_en`` 1, ``test_mode`` 1
     - none

BIST needs no test port. It runs in the functional clocking and is started and
read over the register port.


Open items
==========

The sign-off run of clean3 ends in SIGNOFF PASS, and no sign-off item is
pending. One target of our own stays open, in ``signoff/pending`` as a row
that sign-off does not judge and in the README's table:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Item
     - Limit
     - Figure and run
   * - detailed routing memory
     - about 40 GB
     - 47.1 GB in the flow's detailed routing of clean3's build on eight
       threads (run clean1) and 47.6 GB at the router's peak in its ECO
       (run clean2), against 43.9 GB in route12's detailed routing on eight
       threads, 45.4 GB in the first iteration on four (run drt4) and
       47.7 GB in eco9's ECO session. That is above what a 48 GB machine
       without swap leaves, whatever the thread count

Clean3 was built from an empty folder, but not by one uninterrupted
``make signoff``. The build began as run clean1 at 72580a6, whose ECO stopped
in global routing, and was resumed as clean2 at f5e99e4 and as clean3 at
e6b1815, each keeping the stages that its commit left valid (run record of
clean1 to clean3). Run release1 is one uninterrupted ``make signoff`` from a
clean checkout of 84d1848, with SIGNOFF PASS and our own scripts passing, and
the same databases (run record of release1).

Setup at SS is met. Clean3's sign-off run reads +16.4 ps in ``func`` and
``mbist`` (``g_lane[1].u_lane/u_fetch/fetch_bank_q[3]`` to
``row_wdata[35]``), against +18.7 ps on vt5 (so19) and -6.3 ps on 37
endpoints on eco6 (so14). Hold is +2.7 ps at FF, +12.0 ps at TT and +14.8 ps
at SS in every mode (vt5 +7.1, +10.8 and +13.9 ps on so19). At TT and SS the
worst hold path runs from ``u_merge/spare_data_q[18]`` to a scan input in
lane 2's coded packer. At FF it runs from the input ``pt_in_data[99]`` to its
pass-through flop, so the pass-through inputs keep only 2.7 ps beyond the
zero minimum input delay of section Port budgets. That margin and the data
slew below are inside their limits, but thin.

The data slew, the last item pending on vt4, is closed. So18 found 3 pins
over at FF, worst 0.3234 ns, all on lane 0's coded packer net behind
``wire37963``, whose 89 loads over 28.7 x 31.1 um lay one under the ECO's
split rule of more than 90. A slew net's far pins are set by its wire (on vt3
at FF ``wire37961``'s output edge was 12.5 ps and its far pin's 331 ps), so
a faster driver cannot help, and the load must be split before routing. A
stage that split such nets and routed only the changed nets over the kept
wires (run split1) failed in detailed routing, which counted millions of
markers on kept wires (runs/vt3.rst). The ECO now gives every net of more
than 80 loads a second driver for its far half before it routes every net
again, whatever the loads' spread (up to 24cdfac only nets spread over
more than 25 um; run eco9 split 17 such nets, the coded packer net among
them). Eco9's own extraction left 5 pins over the limit, all on one
net from an inverter in lane 0's bank 1 collar into the neighbor fetch, and
the swap stage gave that inverter its SLVT twin (runs/eco9.rst). On clean3
the ECO split 19 nets, lane 2's reset net among them, and its own extraction
left no pin over the limit, so the swap stage swapped no slew driver.
Clean3's sign-off run reads no pin over the limit at any corner. The worst is
0.320 ns at SS on lane 2's reset copy (``g_lane[2].u_lane/_091__far/A``),
exactly at the limit, and 0.2718 ns at FF in lane 2's predictor (vt5 0.3146
and 0.2901 ns on so19).

Eco6 closed two misses of eco5 (run so13): shift hold, -30.4 ps at SS on eco5
and +10.8 ps on so14, and clock slew, 76.0 ps at TT on eco5 and 48.1 ps on
so14. Vt3 closed the macro clock lead, eco8 most of the data slew, and eco9
with vt5 the rest. The views of run clean3 are built from clean3's final
database, which its sign-off run signs off. Their timing through the macros
rests on the abstract SRAM views and is an estimate until the compiled macros
arrive (section Compiled SRAMs).
