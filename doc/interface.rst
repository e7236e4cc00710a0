=====================
Gazelle-FPC interface
=====================

Seen from outside, Gazelle-FPC takes bricks of FP32 values on an AXI4-Stream
input, with ``s_axis_tdest`` naming the lane, and returns each brick as a coded
and a tail substream on an AXI4-Stream output, with ``m_axis_tid`` naming the
lane and substream. A register port on its own clock starts the memory BIST
and reads status, errors and results. The crypto engine's pass-through bus
crosses the block with one cycle of delay. The content of the substreams is
defined in the Gazelle-FPC specification, and the reference model gives it bit
for bit.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz (200 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Input beat accepted. Comes from a register and never depends on
       ``s_axis_tdest`` or ``s_axis_tvalid`` in the same cycle
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - Four FP32 values, value ``i`` in bits ``[32i+31:32i]``
   * - ``s_axis_tdest``
     - in
     - 2
     - clk
     - Lane, 0 to ``NUM_LANES`` - 1. Beats with a higher value name no lane
       and are dropped
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a brick
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output word valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output word accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - Substream bytes, byte ``j`` in bits ``[8j+7:8j]``
   * - ``m_axis_tkeep``
     - out
     - 16
     - clk
     - Valid bytes. All ones except on a TLAST word
   * - ``m_axis_tid``
     - out
     - 3
     - clk
     - ``{lane[1:0], substream}``, substream 0 coded, 1 tail
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last word of one brick's substream
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Request, held with the other request inputs until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data in the ``reg_ack`` cycle of a read, 0 in other cycles
   * - ``pt_in_data``
     - in
     - 256
     - clk
     - Pass-through data, south edge
   * - ``pt_in_valid``
     - in
     - 1
     - clk
     - Pass-through valid, south edge
   * - ``pt_in_tag``
     - in
     - 8
     - clk
     - Pass-through tag, south edge
   * - ``pt_out_data``
     - out
     - 256
     - clk
     - ``pt_in_data`` one cycle later, north edge
   * - ``pt_out_valid``
     - out
     - 1
     - clk
     - ``pt_in_valid`` one cycle later, north edge
   * - ``pt_out_tag``
     - out
     - 8
     - clk
     - ``pt_in_tag`` one cycle later, north edge
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable and clock gate test enable. 0 in function and BIST
   * - ``test_mode``
     - in
     - 1
     -
     - Holds every macro's chip and write enables low. 0 in function and BIST
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied to 0 before stitching

Every input is modelled as driven by ``BUFx2_ASAP7_75t_L`` and every output
loads 5 fF. The port budgets are in the Gazelle-FPC specification, section
Timing budgets.


Input stream
============

``s_axis`` follows the AXI4-Stream rules. A beat transfers on a rising ``clk``
edge where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. Once the
source raises ``s_axis_tvalid`` it must hold it, with ``s_axis_tdata``,
``s_axis_tdest`` and ``s_axis_tlast`` stable, until the beat transfers. The
block may raise and drop ``s_axis_tready`` at any time.

The beats of a brick for one lane follow the order of the Gazelle-FPC
specification, section Brick and value order, and ``s_axis_tlast`` marks the
brick's last beat. Beats for different lanes may interleave in any way, and
each lane sees its own beats in the order they were sent.

The block has three lanes (``NUM_LANES`` is 3). A lane takes one beat every 8
cycles, and one ``s_axis_tready`` serves all lanes. A beat for a lane whose
input FIFO is full therefore holds up the beats behind it for every lane. To
get the full rate the source must spread its beats over the lanes and send at
most two beats in a row to one lane. The sustained workload interleaves the
lanes beat by beat.

.. list-table:: Input rate by source order
   :header-rows: 1
   :widths: 55 45

   * - Source order
     - Sustained rate of the slice
   * - beat by beat over the three lanes, or any order with at most two beats
       in a row to one lane and an equal share for each lane
     - 1.5 values a cycle (0.5 a cycle for each lane)
   * - brick-serial, a whole brick to one lane before the next lane
     - 0.5 values a cycle (one beat every 8 cycles)
   * - other orders
     - between the two, never guaranteed above 0.5 values a cycle

A brick-serial source gets one beat every 8 cycles because the port waits on
the one lane that the source keeps sending to, and that lane takes a beat every
8 cycles. Nothing is lost in any order.

Beats that no lane takes are accepted and dropped, so the port never hangs.
Every beat whose ``s_axis_tdest`` is ``NUM_LANES`` or more names no lane and
is dropped on its own, counted in ``DROP_COUNT`` and flagged in ``ERROR[0]``. A brick that
starts while its lane has a BIST pending or running is dropped whole, through
its TLAST, with every beat counted in ``DROP_COUNT`` and flagged in
``ERROR[1]``. A dropped brick gives no output and does not count in
``BRICK_COUNT_L``.

The demux holds accepted beats in a two-entry skid buffer and decides, for
each lane, whether a brick is taken or dropped in the cycle in which the
brick's first beat leaves the head of that buffer. That is one or two cycles
after the port accepted the beat, or later while the lane's input FIFO is
full. The decision uses the lane's BIST state (pending or running) as
registered once more in the demux, and holds through the brick's TLAST.


Output stream
=============

``m_axis`` follows the AXI4-Stream rules. Once the block raises
``m_axis_tvalid`` it holds it, with the other outputs stable, until the word
transfers. Only a main reset ends a word early (section Resets). The sink may
hold ``m_axis_tready`` low for any time, and nothing is lost.

The merge sends at most one word every two cycles from any one substream (a
source), so the port carries a word every cycle only while two or more
substreams have words ready. A lane needs at most 24 bits a cycle. With three
lanes this never limits the lane rate. With four, bricks of one beat of
incompressible data need more than one word a cycle, because each substream
starts a word of its own.

.. list-table:: Output framing
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Rule
   * - ``m_axis_tid``
     - ``{lane, substream}``. Substream 0 is the coded substream and 1 the
       tail substream
   * - substreams
     - Each brick gives one coded and one tail substream on its lane. The
       substreams of a lane's bricks follow in brick order
   * - ``m_axis_tlast``
     - High on the last word of one brick's substream. Every brick closes both
       of its substreams with a TLAST word
   * - ``m_axis_tkeep``
     - All ones except on a TLAST word, where the valid bytes are the low bytes,
       contiguous and at least one
   * - byte order
     - Stream byte ``16w + j`` of a substream is byte ``j`` of its word ``w``,
       at ``m_axis_tdata[8j+7:8j]``. Invalid bytes are zero
   * - interleaving
     - Words of different TIDs interleave in any order. The words of one TID
       keep their order

A coded substream is at least 11 bytes long and ends with the 6-byte trailer.
A tail substream that received no bits is one pad byte ``00``.


Register port
=============

A register access is a request and acknowledge handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` (``reg_wdata`` is ignored on a read).
2. It holds all four stable until the cycle in which ``reg_ack`` is high,
   that cycle included.
3. The block raises ``reg_ack`` for exactly one ``reg_clk`` cycle. On a read
   ``reg_rdata`` holds the data in that cycle, and on a write its value there
   is not specified. In every other cycle ``reg_rdata`` reads 0. The one
   exception is an acknowledge that the start of a register reset removes
   (section Resets), in whose cycle ``reg_rdata`` may still show the data.
4. The access completes at the end of the ``reg_ack`` cycle. In the next cycle
   the master may drop ``reg_req`` or present a new request.

Accesses are performed one at a time, in order. While neither reset is
asserted, ``reg_ack`` follows within 16 ``reg_clk`` cycles of the cycle in
which ``reg_req`` rises or a new request is presented. The register file sits
in the main domain, so every register effect happens on ``clk``.


Register map
============

Addresses are word addresses on ``reg_addr``. ``L`` is a lane number.

.. list-table::
   :header-rows: 1
   :widths: 9 16 13 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``00``
     - ``ID``
     - RO
     - ``4746_5043``
     - ``[31:0]`` the text "GFPC"
   * - ``01``
     - ``CONFIG``
     - RO
     - ``0001_0003``
     - ``[3:0]`` ``NUM_LANES``, ``[31:16]`` version ``0001``
   * - ``02``
     - ``STATUS``
     - RO
     - ``0000_0000``
     - ``[3:0]`` lane busy, from the lane taking a brick's first beat until
       its last word has passed to the merge. A BIST run, a dropped brick and
       words waiting in the merge do not set it. ``[7:4]`` BIST running,
       ``[11:8]`` BIST pending
   * - ``03``
     - ``ERROR``
     - W1C
     - ``0000_0000``
     - ``[0]`` a beat was dropped because ``s_axis_tdest`` named no lane,
       ``[1]`` a beat was dropped because its lane had a BIST pending or
       running. Both sticky. Writing 1 clears a bit, writing 0 leaves it
   * - ``04``
     - ``DROP_COUNT``
     - RO, write clears
     - ``0000_0000``
     - ``[31:0]`` dropped beats, saturating at ``FFFF_FFFF``. Any write clears
       it, whatever the data
   * - ``08``
     - ``BIST_START``
     - WO
     - reads 0
     - ``[3:0]`` lane mask. Writing 1 requests March C- on that lane
   * - ``09``
     - ``BIST_DONE``
     - RO
     - ``0000_0000``
     - ``[3:0]`` the lane's last requested test has finished
   * - ``10+L``
     - ``BIST_RESULT_L``
     - RO
     - ``0000_0000``
     - ``[0]`` done, ``[1]`` pass (done and all five macros good), ``[2]`` to
       ``[5]`` fail of banks 0 to 3, ``[6]`` fail of the row buffer,
       ``[31:16]`` clk cycles of the last test. Reads 0 while the lane's test
       is pending or running
   * - ``20+L``
     - ``BRICK_COUNT_L``
     - RO
     - ``0000_0000``
     - ``[31:0]`` bricks finished on the lane, wrapping at 2^32

Unlisted fields read 0. Every other address reads 0 and ignores writes, and so
do the lane registers of lanes at or above ``NUM_LANES``. Writes to read-only
registers are ignored.

A ``BIST_START`` write with bit ``L`` set makes lane ``L``'s test pending and
clears ``BIST_DONE[L]`` and ``BIST_RESULT_L`` in the same cycle, unless that
lane's test is already pending or running. A pending test starts once the lane
has been empty for eight cycles. When it finishes, the controller sets
``BIST_DONE[L]`` and ``BIST_RESULT_L`` shows the result. The register file
gates ``BIST_RESULT_L`` with done, so it reads 0 while the test is pending or
running. The cycle count runs from the cycle in which the test starts to the
cycle in which it finishes and is 5,144 for every lane (``+test=mbist``).
``BRICK_COUNT_L`` counts a brick when the lane has passed both TLAST words to
the merge. They can still wait there for ``m_axis_tready``.


Pass-through bus
================

``pt_out_data``, ``pt_out_valid`` and ``pt_out_tag`` equal ``pt_in_data``,
``pt_in_valid`` and ``pt_in_tag`` one ``clk`` cycle earlier, bit for bit. The
stage has no reset. Neither reset affects it, and it runs whenever ``clk``
runs. In shift mode its flops are part of the scan chains, so ``pt_out_*``
then shows scan data.


Test ports
==========

``scan_en`` and ``test_mode`` must be 0 in function and during BIST. Scan
shift, with both at 1 and both clocks at 200 MHz in phase, is described in the
Gazelle-FPC test structure document.


Resets
======

Each reset pin goes through a two-flop synchronizer in its own domain, and
every flop behind it resets synchronously. We call the rising edge of the
domain's clock on which the synchronizer's second stage first shows the new
level of the pin the synchronized edge. It is the second or third rising edge
after the pin changes. The port handshake outputs are gated with the
synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` (main)
     - ``reg_rst_n`` (register)
   * - reset begins at the ports
     - At the synchronized ``clk`` edge E. After E, ``s_axis_tready`` and
       ``m_axis_tvalid`` are low, so E is the last edge with a transfer
     - At the synchronized ``reg_clk`` edge E. After E, ``reg_ack`` is low
   * - transfers up to E
     - Input beats that transferred on E or before it are discarded with the
       lane state. Output words that transferred were valid output
     - An access acknowledged on E or before it is complete
   * - traffic
     - Every brick in flight is lost. A substream in flight ends without
       TLAST. The next word on each TID starts a new brick
     - None. The main domain and its traffic go on
   * - registers
     - Reset values. A pending or running BIST is aborted and its results
       cleared. Macro contents become undefined, which no function uses
     - Unchanged
   * - access in flight
     - Acknowledged once. If the acknowledge had already reached the
       ``reg_clk`` side when the reset began, ``reg_ack`` can come during the
       reset. Otherwise the access is performed again after the reset and
       acknowledged then, so a write can land a second time, on the reset
       registers, and a read returns the value from before or after the
       reset
     - Gets no ``reg_ack``. The main domain may still perform it
   * - pass-through
     - Unaffected
     - Unaffected
   * - minimum length
     - 16 ``clk`` cycles (16 ns)
     - 4 ``reg_clk`` cycles (20 ns)
   * - reset ends at the ports
     - At the synchronized ``clk`` edge R after the pin rises.
       ``s_axis_tready`` is high in the first cycle after R, so a beat offered
       then transfers on the edge after R
     - At the synchronized ``reg_clk`` edge R after the pin rises. A request
       held through the reset or presented in the first cycle after R is
       taken once the main side's acknowledge is low, and is acknowledged
       within 16 ``reg_clk`` cycles of R
   * - effect on the other port
     - A register request presented during the reset waits and is acknowledged
       within 16 ``reg_clk`` cycles after R
     - None

The minimum lengths are derived in the Gazelle-FPC specification, section
Register bridge and resets. Both resets together act in each domain as they do
alone, and the register access in flight then gets no ``reg_ack``.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Register access while a BIST runs
     - Served as usual. ``BIST_DONE[L]`` and ``BIST_RESULT_L`` of a lane under
       test read 0 until its test finishes
   * - ``BIST_START`` while the lane is in a brick
     - The brick completes, both substreams included. Bricks whose first beat
       arrives while the test is pending are dropped whole. The test starts
       when the lane is empty, so it waits for the brick's TLAST
   * - ``BIST_START`` within a few cycles of a brick's first beat for that
       lane
     - The order is free. The brick is either coded whole before the test or
       dropped whole, as the demux's decision (section Input stream) falls
   * - Beats for a lane under BIST
     - The demux decides at each brick's first beat and keeps the decision
       through TLAST (section Input stream). A brick that starts while the
       test is pending or running is dropped whole, even if the test ends
       before its TLAST. Each beat is
       counted in ``DROP_COUNT`` and sets ``ERROR[1]``. The other lanes go on
   * - A beat for no lane (``s_axis_tdest`` ``NUM_LANES`` or more)
     - Dropped, counted in ``DROP_COUNT``, sets ``ERROR[0]``. The other lanes
       go on
   * - TLAST not at a plane end
     - The brick ends with a partial plane. The trailer gives the planes begun
       and the beats in the last plane
   * - Words of two lanes, or of both substreams of a lane, ready in the same
       cycle
     - The merge order is free. The words of each TID keep their order, and
       no TID gets two words in consecutive cycles
   * - ``BIST_START`` bit for a lane whose test is pending or running
     - Ignored for that lane. The other bits of the write act
   * - ``BIST_START`` bits for lanes at or above ``NUM_LANES``, and bits 31 to 4
     - Ignored
   * - Write to a read-only register or an unlisted address
     - Ignored
   * - ``ERROR`` write of 1 in the same cycle as a drop that sets that bit
     - The bit stays set
   * - ``DROP_COUNT`` write in the same cycle as a drop
     - The count becomes 1
   * - Read of a register in the cycle it changes
     - Returns the value before or after the change. All fields of one read
       come from the same cycle
   * - ``m_axis_tready`` held low
     - Words wait, the lanes stall and ``s_axis_tready`` may drop. Nothing is
       lost or reordered
   * - Main reset during a BIST
     - The test is aborted and its results cleared
   * - Register reset during a BIST
     - No effect on the test
   * - Main reset, register reset, or both, during a register access
     - See the table in section Resets
