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

This is the layout of commit 3492d65, run mend6: ``make signoff`` in the build
folder of runs mend4 and mend5, which had made the flow's stages from the same
inputs (synthesis to global routing from an empty folder at 8101f75, detailed
routing, the final report and the post-route ECO at f6f905c). Make kept the
ECO's routed database, whose inputs' content was unchanged, and ran the swap
stage, the final report and GDS, the views, the sign-off run and our own
scripts at 3492d65 (run record of mend6). Its sign-off run ends in
**SIGNOFF PASS** (28 checks passing; record not applicable, since the run
wrote its figures to ``runs/signoff.csv``), and our own scripts pass beside
it, each of their negative tests failing as it must. The
build is the flow, then the post-route ECO, which splits every net of more
than 80 loads (13 nets on this database) and routes every net again, then the
threshold-voltage swap stage, which changes no wire. The swap stage changed 25
cells' threshold voltage: five buffers of four macro clock chains (four to
SLVT, one to RVT), 15 data cells and four registers of paths under 2 ps of
setup, and one slew driver (``6_0_vt_swaps.txt``). Five checks of sign-off do
not apply to this block (frozen, antenna, rebuilt, levels and faults). The
views are those of run mend6, written from its final database. Every figure
below names the run that made it.

The die is the 372.06 x 186.03 um outline fixed at RTL freeze, and its core of
368.82 x 182.52 um is filled to 54.28% by 133,079 placed cells (18,743.3 um2)
and 17,556 um2 of macros (mend6, ``make check-utilization``). Each lane's row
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
one OpenROAD session for each mode and corner, two at a time.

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
mend6 and its database, inside ``make signoff``:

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
     - mend6: passes on 926 signal pins and 205 supply pin shapes. Fails on a
       copy with two input stream pins swapped (``-negative``)
   * - ``make check-liberty-model``
     - Setup and hold slack at every stream, pass-through and register port,
       from the ``func`` pair in a wrapper with the port SDC, against flat
       timing of the routed netlist with the mode SDC, both without derates,
       within 5 ps
     - mend6: passes at SS, TT and FF, every port within 0.05 ps (section
       Liberty model check). Both negative targets fail as they must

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
again since).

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

The views of run mend6 stay within 0.05 ps in every row:

.. list-table:: ``func`` models against flat timing, views of run mend6 (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports, check
     - SS
     - TT
     - FF
   * - streams, setup
     - -0.05
     - +0.01
     - +0.05
   * - streams, hold
     - +0.03
     - -0.02
     - +0.02
   * - pass-through, setup
     - -0.05
     - +0.01
     - +0.05
   * - pass-through, hold
     - +0.03
     - -0.02
     - -0.02
   * - register port, setup
     - +0.02
     - +0.05
     - +0.04
   * - register port, hold
     - +0.05
     - -0.01
     - -0.03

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
streams' hold (``m_axis_tvalid`` +283.7 ps at SS on the views of run mend6).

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
mend6's final database. Neither the post-route ECO nor the swap stage moves a
pin. ``make check-lef-pins`` holds the LEF of mend6's views to that database.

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

.. list-table:: Clock arrival at the reference register, views of run mend6 (ps)
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock
     - Modes
     - SS
     - TT
     - FF
   * - ``clk``
     - ``func``, ``mbist``
     - 391.3, 419.0
     - 303.6, 323.7
     - 255.2, 270.8
   * - ``clk``
     - ``shift``
     - 378.2, 398.4
     - 302.1, 319.7
     - 260.7, 277.4
   * - ``reg_clk``
     - all
     - 346.6, 361.5
     - 255.2, 265.4
     - 201.1, 208.1

The ``reg_clk`` arrivals lie 45 to 58 ps before the ``clk`` ones at SS: the
pad chain at the ``reg_clk`` root brings the ``reg_clk`` registers to the
register file's ``clk`` registers, which the ``clk`` tree reaches early, and
not to the mean of every register (section Clocks).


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
register file's ``clk`` registers. On mend6 the chain
has 17 ``BUFx4f_ASAP7_75t_L`` pads, and mend6's sign-off run reads a mean
register arrival at SS of 355.9 ps on ``reg_clk`` and 405.8 ps on ``clk``.
No pad count balances every corner, so the post-route ECO also repairs hold
on the paths between the two clocks with ``scan_en`` and ``test_mode`` at 1
and the clocks related as in shift. It counts 50 ps of hold uncertainty
between the two clocks there, and scan inputs that still miss take delay
cells. Shift hold passes on mend6 with +18.4 ps at SS, +12.6 ps at TT and
+3.2 ps at FF. The threshold-voltage
swap stage leaves every cell in place and the clock trees' wires as routed.
On mend6 it gave four buffers of the macro clock chains their SLVT twins
and one its RVT twin (below).

Each lane has one clock gate. Each lane's five macros hang on chains of leaf
buffers driven from the lane's gated clock, tuned to lead the mean register
arrival by 70 to 80 ps at SS. The post-route ECO sets the leaves on the routed
parasitics, and where a pin of a chain lies outside the window the swap stage
gives the chain's buffers the flavours (RVT, LVT or SLVT) that bring its pins
nearest 75 ps. A buffer's SLVT twin moves its chain about 9.5 ps earlier at
SS; a faster buffer with a slower one moves it by less. On the SS parasitics
of mend6's sign-off run the 18 macro clock pins lead by 70.7 to 79.2 ps, none
outside the window (``make check-macro-lead``). The port registers must land
within 50 ps of the mean register arrival. Mend6's sign-off run reads -29.6 ps
at SS (``u_passthrough/out_data[253]``), +32.6 ps at TT and +42.8 ps at FF
(``u_demux/spare_data_q[91]``), which passes, and the clock slew is 35.5 ps at
TT (``u_passthrough/out_data[185]``) against the 60 ps goal.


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
workload (``+test=workload``, 24,951 ns) in ``func``. The table is sign-off's
power check in run mend6, on the final database:

.. list-table:: ``func``, SS, run mend6 (mW)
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
     - 14.9
     -
   * - macros
     - 69.6
     - estimate: only what the abstract views' Liberty states, plus 1.5 mW
       for each ``fakeram_256x128`` and 0.6 mW for each
       ``fakeregfile_64x64``. A row buffer draws 5.4 mW, a bank 2.8 mW
   * - total
     - 121.9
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
sites on the block's M9 straps, on a 50 um grid for each rail (``make
power-sources`` writes them to ``signoff/power_sources.toml``, 28 sites for
each rail on the 372.06 x 186.03 um die). The limit is 2.5% per rail, and the
block takes the whole of it because it is judged from the bumps themselves,
with no chip grid level between a bump and the block. The chip must therefore
land its bumps on the block's M9 straps at a 50 um pitch per rail or finer. If
the chip feeds the block through straps of its own instead, their drop adds to
the block's, and the 2.5% must be split between the two levels and the block
judged again against its share. ``VDD`` is worst at lane 2's row buffer
(366.09, 100.32 um), at the die's east edge, 48.6 um from the nearest VDD bump
site, and ``VSS`` at ``macro_clock_buffer_0_2`` (115.18, 115.02 um), a buffer
of lane 0's row buffer clock chain. Sign-off's ir check at SS in run mend6
reads 2.34% (14.8 mV) on ``VDD`` and 1.90% (12.0 mV) on ``VSS``. Release 1.0's
grid, which had 1.6 um M8 and M9 straps and 0.12 um straps over the row
buffers, read 2.69% (17.0 mV) on ``VDD`` at SS (run irpre1, on mend1's
database before its ECO). The row buffers' own grids take M5 straps of 0.216
um at a 0.9 um pitch, against 0.12 um at 2.7 um over the banks, to lower that
point. The figures rest on the macro power estimate.


Macro places
============

Each row buffer sits at the east end of its lane, over the lane's last bank,
on the first row above the macro band. The table is generated by
``doc/tables.tcl`` (``make doc-tables``) from run mend6's final database.
The post-route ECO and the swap stage move no macro.

.. include:: macro_places.inc


Compiled SRAMs
==============

The block is built with the kit's abstract ``fakeram_256x128`` and
``fakeregfile_64x64``, whose Liberty is typical only and carries no power.
Compiled macros will replace them, and their timing, pins and power will
differ. Every functional path into or out of a macro therefore keeps 50 ps of
setup slack at SS, collar included. The flow repairs these paths to 50 ps
inside the period with ``set_max_delay 950`` in its own constraints, and
``make check-macro-margin`` reads the margin on sign-off's extraction: 506.2 ps
into the macros and 694.8 ps out of them on mend6 (the SS parasitics of its
sign-off run), with none of the 3,618 timed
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

The sign-off run of mend6 ends in **SIGNOFF PASS** (28 checks passing), and no
sign-off item is pending. One target of our own stays open, in
``signoff/pending`` as a row that sign-off does not judge and in the README's
table:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Item
     - Limit
     - Figure and run
   * - detailed routing memory
     - about 40 GB
     - 47.7 GB at the router's peak in the first pass of the flow's detailed
       routing of mend6's build (run mend4, twelve threads) and 47.7 GB in its
       post-route ECO (run mend5, twelve threads). That is above what a 48 GB
       machine without swap leaves, whatever the thread count (43.9 GB on
       eight threads in route12's detailed routing, 45.4 GB in the first
       iteration on four in run drt4)

Setup at SS is met. Mend6's sign-off run reads +3.3 ps in ``func`` and
``mbist`` (``g_lane[1].u_lane/u_fetch/in_flight_q[1]`` to ``value_u[10]``), as
the swap stage's own extraction read. Hold is +3.2 ps at FF, +12.6 ps at TT
and +18.4 ps at SS in every mode. Every worst hold path ends at a scan input:
at FF from lane 1's coded packer register ``work_run_value[4]`` to
``chunk_data[66]``, at TT within lane 1's neighbor fetch (``window_u_q[73]``
to ``window_u_q[78]``), at SS from ``u_reg_file/brick_count_q[12]`` into lane
0's coder. The 3.2 ps at FF is inside the limit but thin.

No pin stands over the data slew limit at any corner in mend6's sign-off run.
The worst is 0.3029 ns at SS in lane 2's neighbor fetch
(``g_lane[2].u_lane/u_fetch/_08334_/A2``) and 0.2907 ns at FF
(``clkbuf_leaf_7_clk_regs/A``). A net's far pins are set by its wire once it
is routed, so a faster driver cannot help, and the ECO splits every net of
more than 80 loads before it routes every net again (13 nets on mend6); the
swap stage then gives the drivers of pins still over the limit their SLVT
twins.

The views of run mend6 are built from its final database, which its
sign-off run signs off. Their timing through the macros rests on the
abstract SRAM views and is an estimate until the compiled macros arrive
(section Compiled SRAMs).
