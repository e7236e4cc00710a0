============================
Gazelle-FPC test structure
============================

Gazelle-FPC has memory BIST for its 15 SRAM macros (three lanes of five) and
16 scan chains over every flop. BIST runs at speed in the functional clocking
and is started and read over the register port, so it needs no test port. Scan
shifts at 200 MHz on both clocks. The figures below are those of run mend6,
``make signoff`` at commit 3492d65 on the build of runs mend4 and mend5 (run
record of mend6), through the flow, the post-route ECO and the
threshold-voltage swap stage, which moves no cell or wire: its sign-off run,
which ends in **SIGNOFF PASS** (28 checks passing), and our own scripts inside
it. Each figure names its run.


Test ports
==========

.. list-table::
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - Port
     - Width
     - Function and BIST
     - Shift
     - Capture
     - Use
   * - ``scan_en``
     - 1
     - 0
     - 1
     - 0
     - Selects every flop's scan input and is the test enable of the three
       lane clock gates
   * - ``test_mode``
     - 1
     - 0
     - 1
     - 1
     - Holds every macro's chip enable and write enable low
   * - ``scan_in``
     - 16
     - don't care
     - chain data
     - don't care
     - Chain ``i`` starts at ``scan_in[i]``
   * - ``scan_out``
     - 16
     - scan data
     - chain data
     - scan data
     - Chain ``i`` ends at ``scan_out[i]`` through ``scan_out_buffer_i``
   * - ``clk``, ``reg_clk``
     - 1 each
     - 1.0 GHz and 200 MHz, asynchronous
     - both 200 MHz, in phase
     - both 200 MHz, in phase
     -
   * - ``rst_n``, ``reg_rst_n``
     - 1 each
     - as the interface document's section Resets
     - don't care
     - high unless a pattern tests them
     - Plain data inputs of the reset synchronizers in test

All test ports sit on the west edge (Gazelle-FPC integration notes, section Pin
map).


Memory BIST
===========

Each lane has one BIST controller and five macros. Every macro sits behind a
wrapper with a collar: a 2:1 mux on every macro input, selected by a register
of the controller, and the register that captures read data in the cycle after
a read, which the function shares. The compare logic sits after that register,
so BIST reads the macro through the same capture register as the function.

.. list-table:: Macros of lane L
   :header-rows: 1
   :widths: 40 25 15 20

   * - Instance
     - Macro
     - Words x bits
     - Fail bit in ``BIST_RESULT_L``
   * - ``g_lane[L].u_lane/u_bank0/u_macro``
     - ``fakeram_256x128``
     - 256 x 128
     - 2
   * - ``g_lane[L].u_lane/u_bank1/u_macro``
     - ``fakeram_256x128``
     - 256 x 128
     - 3
   * - ``g_lane[L].u_lane/u_bank2/u_macro``
     - ``fakeram_256x128``
     - 256 x 128
     - 4
   * - ``g_lane[L].u_lane/u_bank3/u_macro``
     - ``fakeram_256x128``
     - 256 x 128
     - 5
   * - ``g_lane[L].u_lane/u_rowbuf/u_macro``
     - ``fakeregfile_64x64``
     - 64 x 64
     - 6

The places of all 15 macros are in the Gazelle-FPC integration notes, section
Macro places. Each lane's row buffer sits at the lane's east end, over the
lane's last bank, on the first row above the macro band.

Registers
---------

These are the registers that BIST uses. The full register map is in the
Gazelle-FPC interface document, section Register map.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - Address
     - Name
     - Access
     - Fields
   * - ``02``
     - ``STATUS``
     - RO
     - ``[3:0]`` lane busy, ``[7:4]`` BIST running, ``[11:8]`` BIST pending
   * - ``03``
     - ``ERROR``
     - W1C
     - ``[1]`` a beat was dropped because its lane had a BIST pending or running
   * - ``04``
     - ``DROP_COUNT``
     - RO, write clears
     - ``[31:0]`` dropped beats
   * - ``08``
     - ``BIST_START``
     - WO
     - ``[3:0]`` lane mask. Writing 1 requests March C- on that lane
   * - ``09``
     - ``BIST_DONE``
     - RO
     - ``[3:0]`` the lane's last requested test has finished
   * - ``10+L``
     - ``BIST_RESULT_L``
     - RO
     - ``[0]`` done, ``[1]`` pass, ``[5:2]`` fail of banks 0 to 3, ``[6]``
       fail of the row buffer, ``[31:16]`` clk cycles of the last test

Running a test
--------------

The register port runs on ``reg_clk`` at 200 MHz and ``clk`` runs at
1.0 GHz, with ``scan_en`` and ``test_mode`` at 0. To test all three lanes (a
smaller mask tests fewer):

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 50

   * - Step
     - Access
     - Register
     - Data and expected result
   * - 1
     - read
     - ``ID`` (``00``)
     - ``4746_5043``
   * - 2
     - write
     - ``BIST_START`` (``08``)
     - ``0000_0007``
   * - 3
     - read, repeated
     - ``BIST_DONE`` (``09``)
     - until bits ``[2:0]`` read ``7``
   * - 4
     - read
     - ``BIST_RESULT_0`` to ``BIST_RESULT_2`` (``10`` to ``12``)
     - ``1418_0003`` for a good lane (5,144 cycles, done and pass)

A write to ``BIST_START`` makes the lane's test pending and clears its
``BIST_DONE`` bit and ``BIST_RESULT_L``. The test starts once the lane has
been empty for eight cycles, so a lane in the middle of a brick finishes that
brick first. Bricks that start for the lane while its test is pending or
running are dropped whole and counted in ``DROP_COUNT``, and the other lanes
carry traffic as usual. To test from a known state, stop traffic to the lanes
under test or read ``STATUS`` until their busy bits are 0. A main reset aborts
a test and clears its result, and a register reset does not touch it.

March C- as built
-----------------

The controller runs March C- on its five macros in parallel, one operation a
cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - Element
     - Order
     - Operations
     - Operations per address
   * - M0
     - up
     - w0
     - 1
   * - M1
     - up
     - r0, w1
     - 2
   * - M2
     - up
     - r1, w0
     - 2
   * - M3
     - down
     - r0, w1
     - 2
   * - M4
     - down
     - r1, w0
     - 2
   * - M5
     - up
     - r0
     - 1

The march runs twice, once with a solid background (0 is all zeros) and once
with a checkerboard (0 is ``AAAA...`` at even addresses and ``5555...`` at odd
ones), and 1 is the inverse of 0 in both. The row buffer shares the banks'
address counter and takes part only at addresses below 64, where it issues
the same operations on its read and write ports one a cycle, as a single-port
macro would. It therefore ends with the banks.

Each background costs 10 operations on each of 256 addresses, so the march
takes ``2 * 10 * 256 = 5,120`` cycles, and the controller spends eight cycles
each to enter, drain and leave the test. The count in ``BIST_RESULT_L`` is
therefore 5,144 (``1418`` in hex) for every lane, against the limit of 40,000
cycles. The testbench run ``+test=mbist`` measures exactly that on the RTL,
and the same run passes on the routed netlist of mend6 in sign-off's netlist
simulation, where every lane reads ``1418_0003`` from each of its four starts.

What a fail reports
-------------------

.. list-table:: ``BIST_RESULT_L[6:0]``
   :header-rows: 1
   :widths: 36 22 42

   * - Condition
     - Bits ``[6:0]``
     - Meaning
   * - test pending or running
     - ``000_0000``
     - the whole register reads 0 until done
   * - every macro good
     - ``000_0011``
     - done, pass
   * - bank ``b`` failed
     - bit ``2+b`` set, ``[1:0] = 01``
     - done, no pass
   * - row buffer failed
     - bit 6 set, ``[1:0] = 01``
     - done, no pass

A fail bit is set by any read that differs from the expected word in any bit,
and it stays set to the end of the test. The register gives no failing address
or bit, and the test always runs to its end, so the cycle count of a failing
lane is still 5,144. Several fail bits can be set at once.

The testbench's SRAM models take ``+stuck=<text>``. A model whose instance
path contains the text holds its read data bit 5 at 1, so a full path selects
exactly one macro. For example ``+stuck=g_lane[2].u_lane.u_bank1`` makes
``BIST_RESULT_2`` read ``1418_0009`` (done, bank 1 failed) while the other
lanes pass, and ``+stuck=g_lane[0].u_lane.u_rowbuf`` makes ``BIST_RESULT_0``
read ``1418_0041``. The run ``+test=mbist_stuck`` plants one such bit in each
macro in turn and shows that every collar reports its own fail and no other.


Scan
====

Sixteen chains cover every flop, the pass-through stage and the synchronizers
included. Every flop is swapped to ``SDFHx1_ASAP7_75t_L`` after the floorplan,
and the chains are stitched by location after global placement. Mend6's
stitching report gives 16,982 scan flops on 16 chains of 1,061 to 1,062 flops
(0.09% spread), 11 synchronizer pairs and 4 lockup latches. Repair and the
swap stage later change a few of the flops within the same scan flop family.
On mend6's final database its 16,982 scan flops are 16,944 ``SDFHx1`` LVT, 19
``SDFHx1`` SLVT, 1 ``SDFHx2`` LVT, 12 ``SDFHx2`` SLVT, 3 ``SDFHx4`` LVT and 3
``SDFHx4`` SLVT.

Every ``SDFH`` flop has only a QN output, and each flop's QN drives the next
flop's scan input, so a chain inverts at every flop. A bit shifted in at
``scan_in[i]`` leaves ``scan_out[i]`` after ``N`` shifts, where ``N`` is the
chain's length, inverted ``N`` times. It comes out inverted from a chain of odd
length. Lockup latches and the port buffers do not invert. The stitcher's
order file (``scan_chain_order.txt`` in the flow's results) gives every
flop's position, from which its polarity follows.

Chains
------

The table is generated from run mend6's final database and stitching report.
The scan ports
are on the west edge, so the first and last flops of a chain lie wherever
stitching by location began and ended it.

.. include:: scan_chains.inc

Lockup latches
--------------

Where a chain passes from ``reg_clk`` flops to ``clk`` flops, the
``reg_clk`` flops come first and a ``DLLx1_ASAP7_75t_L`` lockup latch,
clocked by ``reg_clk``, hands the last ``reg_clk`` flop's bit on. The latch
is open while ``reg_clk`` is low, so it holds the bit through the high half of
the cycle and the next ``clk`` flop samples it with half a cycle of hold
margin. It takes no shift position. There are four, at these places on run
mend6's final database:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Latch
     - Chain
     - Place (um)
   * - ``scan_lockup_11``
     - 11
     - 4.91, 154.17
   * - ``scan_lockup_12``
     - 12
     - 6.48, 157.68
   * - ``scan_lockup_13``
     - 13
     - 14.90, 163.62
   * - ``scan_lockup_14``
     - 14
     - 17.06, 170.10

A synchronizer's first stage is stitched directly ahead of its second stage
and never at a chain end, so the first stage still drives only its second
stage.

Shift clocking
--------------

In shift both clocks run at 200 MHz in phase, and the paths from ``reg_clk``
flops to ``clk`` flops, through the lockup latches and through the register
bridge's crossings, are timed as synchronous paths in the shift mode's
constraints. For that, a chain of clock pad buffers at the ``reg_clk`` root,
added after clock tree synthesis, brings the ``reg_clk`` registers to the mean
arrival of the register file's ``clk`` registers, so that both trees reach
their registers at about the same time and the lockup latches and crossing
paths are timed as built. The pads gain more speed at the fast corner than the
``clk`` tree's wires do, so no pad count balances every corner. The post-route
ECO therefore repairs hold on the crossings with ``scan_en`` and ``test_mode``
at 1 and the two clocks related as in shift, and scan inputs that still miss
take delay cells.

On mend6 the chain has 17 pads, and mend6's sign-off run reads a mean register
arrival at SS of 405.8 ps on ``clk`` and 355.9 ps on ``reg_clk``. The ECO
repairs the crossings with 50 ps of hold uncertainty between the two clocks,
against 8 ps elsewhere, because on eco5 the routed ``reg_clk`` pin at the
register bridge came about 40 ps later than the ECO had seen it before
routing. On mend6 the crossings' worst hold is +11.3 ps with the 50 ps of
uncertainty and +53.3 ps with the usual 8 ps on the ECO's own extraction after
its repair, and +47.4 ps on its extraction of the routed result. The swap
stage moves no cell or wire. On mend6 its hold step found no path under 1 ps
and slowed no cell. Sign-off's shift hold passes on mend6 with +18.4 ps at SS,
+12.6 ps at TT and +3.2 ps at FF. The worst shift hold path, at FF, runs from
lane 1's coded packer register ``work_run_value[4]`` to the scan input of
``chunk_data[66]``.

Clock gates in test
-------------------

Each lane has one ``ICGx1_ASAP7_75t_L`` behind the clock gate wrapper, and
most of a lane's flops are behind it. Its test enable is ``scan_en``, so in
shift every gate passes every edge. In capture (``scan_en`` at 0) a gate
passes the edge only if its functional enable is high. That enable is made by
flops on the free clock, which are on the chains, so a pattern controls it.
The places are those of run mend6's final database.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Clock gate
     - Lane
     - Place (um)
   * - ``g_lane[0].u_lane/u_clock_gate/u_icg``
     - 0
     - 69.44, 105.03
   * - ``g_lane[1].u_lane/u_clock_gate/u_icg``
     - 1
     - 188.30, 104.76
   * - ``g_lane[2].u_lane/u_clock_gate/u_icg``
     - 2
     - 301.70, 104.76

Macros in test
--------------

``test_mode`` holds every macro's chip enable and write enable low, in shift
and capture, so scan never writes or reads the SRAMs and their contents stay
as they were. The macro outputs are then unknown to a pattern, so the read data
registers in the collars capture unknown values in capture. BIST, not scan,
covers the macros and the collar paths into them.

Shift and capture
-----------------

A pattern runs as follows, with ``test_mode`` at 1 throughout:

1. Set ``scan_en`` to 1 and run both clocks at 200 MHz in phase for 1,062
   cycles (the longest chain), with chain ``i``'s bits at ``scan_in[i]``. The
   previous pattern's response leaves at ``scan_out`` meanwhile.
2. Set ``scan_en`` to 0 and give one capture edge on both clocks, in phase,
   with the inputs at the pattern's values.
3. Set ``scan_en`` to 1 and shift the response out while the next pattern goes
   in.

Each lane takes the main reset through a register of its own behind the
synchronizer, an ordinary chain flop, so in a capture a lane's reset is the
bit shifted into that register.

Only shift is a signed-off mode. Capture uses the functional paths, which are
timed at 1.0 GHz in function, so a 200 MHz capture has about 4 ns more setup
margin than function. At 1.0 GHz, mend6's sign-off run meets setup with
+3.3 ps at SS.
Capture hold between ``clk`` and ``reg_clk`` is timed in no mode, because the
functional modes treat the two clocks as asynchronous and the shift mode holds
``scan_en`` at 1. Patterns should therefore treat as unknown after capture:
the synchronizers' first stages, the registers that take the register
bridge's held words (``u_reg_file`` ``we_q``, ``addr_q`` and ``wdata_q``, and
``u_reg_bridge`` ``rdata_q``), and the collar read data registers.

Scan flush
----------

``make check-scan-flush`` writes a netlist from the database, shifts a
different 16-bit LFSR sequence into each chain for ``2 * 1,062 + 64`` cycles
in a zero-delay simulation of the cells' own models (Verilator), and compares
every bit that leaves ``scan_out`` with the bit that entered the chain its
length earlier, inverted where the chain's length is odd. On the routed
netlist of mend6 all 16 chains pass, with 1,127 or 1,128 bits compared in each
(our own scripts in run mend6). Its negative target swaps two flops between
chains 2 and 9 and fails exactly those two chains. The flush shows that every
chain is connected, has the length and polarity of the stitching report, and
shifts through its lockup latch. It has no delays, so it shows nothing about
shift timing, which the shift mode's sign-off covers.
