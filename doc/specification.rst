=========================
Gazelle-FPC specification
=========================

Gazelle-FPC is one compression slice of a storage offload chip that puts eight
slices behind a PCIe 6.0 x16 link. Each slice carries 8 GB/s of the link's
64 GB/s. It takes bricks of FP32 values on a 128-bit AXI4-Stream input,
compresses each brick losslessly in one of three lanes, and sends every lane's
coded and tail substreams out on a second 128-bit stream. A lane takes one
value every two cycles, so three lanes at 1.0 GHz carry 1.5 values (6 bytes) a
cycle. The block also passes the crypto engine's 265-bit bus from its south
edge to its north edge through exactly one flop.

The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and our own
floorplan, power grid, clock and repair hooks. It holds 15 SRAM macros with
memory BIST and 16 scan chains. The netlist has about 128,000 cells, far above
the planned 49,000 (section Size plan). The ports, the register map and every
ordering rule seen from outside are given in the Gazelle-FPC interface
document. The BIST and scan procedures for the test team are in the
Gazelle-FPC test structure document, and the chip team's notes in the
Gazelle-FPC integration notes.


Design overview
===============

Data runs west to east. The input demux on the west edge steers each beat to
the lane named by ``s_axis_tdest``. Each lane maps, predicts, models and codes
its values and packs the results into two substreams of 128-bit words. The
merge on the east edge interleaves the six substreams onto ``m_axis``. The
register port enters on the west edge on its own 200 MHz clock, and a bridge
carries its accesses into the register file on the main clock. One BIST
controller per lane tests that lane's five macros through collars.

::

   s_axis ---> demux --+--> lane 0 --+
   (west)              +--> lane 1 --+--> merge ---> m_axis (east)
                       +--> lane 2 --+
   reg port ---> bridge (reg_clk) ---> register file (clk) ---> BIST controllers
   pt_in (south) ---> one flop on clk ---> pt_out (north)

``NUM_LANES`` sets the lane count. Four lanes were planned, with three allowed
if trial synthesis landed nearer 49,000 cells with three. It did, so
``NUM_LANES`` is 3 (section Size plan). ``s_axis_tdest`` keeps two bits, and a
beat with ``s_axis_tdest`` of ``NUM_LANES`` or more names no lane. Such beats
are dropped and counted (``ERROR[0]`` and ``DROP_COUNT`` in the interface
document).


Units and lane schedule
=======================

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Count
     - Work
   * - stream demux
     - 1
     - Skid buffer, registered ``s_axis_tready``, lane steering, the drop
       decision per brick and the drop counter
   * - input FIFO
     - per lane
     - Four 128-bit beats, hands out one value every two cycles
   * - float map
     - per lane
     - FP32 to ordered 32-bit integer
   * - neighbor fetch
     - per lane
     - Plane buffer and row buffer accesses, window of the seven neighbors
   * - predictor
     - per lane
     - 3D Lorenzo prediction modulo 2^32
   * - symbol mapper
     - per lane
     - Residual to class, sign and tail bits
   * - frequency model
     - per lane
     - 33 adaptive counts, two-cycle loop
   * - range coder
     - per lane
     - 32-bit range coder, two-cycle loop
   * - byte stage
     - per lane
     - Carry resolution with a cache byte and a pending count, flush, trailer
   * - coded and tail packers
     - per lane
     - Bytes and bits to 128-bit words, word FIFOs of four (coded) and two
       (tail) words
   * - BIST controller
     - per lane
     - March C- on the lane's five macros
   * - stream merge
     - 1
     - Interleaves the substreams onto ``m_axis`` with ``m_axis_tid``
   * - register bridge and file
     - 1
     - Four-phase crossing from ``reg_clk`` to ``clk``, registers
   * - pass-through stage
     - 1
     - 265 flops on ``clk`` without reset

Every lane runs a strict two-cycle schedule. A beat of four values enters the
input FIFO every eight cycles, and each later stage handles one value in each
two-cycle slot. Only two loops feed back, and each is a two-cycle recurrence:

* The frequency model reads the cumulative count and the count of the class in
  the first cycle and updates (and, when due, halves) the counts in the second.
  It runs one symbol ahead of the coder.
* The range coder reduces the partial products of ``r * cum`` and ``r * f`` to
  two rows each in the first cycle. In the second it folds them into ``low``
  with one 3:2 level and one carry-propagate add, and selects the
  renormalization (zero, one or two byte shifts).

Because the loops run at exactly the required rate, a lost slot is never made
up. The first symbol of the next brick enters the loops in the slot after the
last symbol of the brick before. The flush, the trailer and the release of a
pending run all happen behind the loops, in the byte stage and the packers.


Brick and value order
=====================

A brick is a sequence of planes of 64 x 64 values, of any depth, sent as beats
of four FP32 values. Beat ``b`` of a brick (counting from 0) lies in plane
``z = b / 1024``, row ``y = (b / 16) % 64`` and word ``xw = b % 16``. Value
``i`` of the beat (bits ``[32i+31:32i]``) is at ``x = 4*xw + i``. So x runs
fastest, then y, then z. ``s_axis_tlast`` ends the brick on any beat. A brick
whose last beat is not at the end of a plane ends with a partial plane, in
which only the positions already sent exist. Every value is coded in this
order.


Plane buffer and row buffer
===========================

Each lane has four plane buffer banks (``fakeram_256x128``, single port) and
one row buffer (``fakeregfile_64x64``, one read port and one write port). The
plane buffer holds the previous plane and is overwritten in place by the
current one. The row buffer keeps the previous plane's rows that the plane
buffer has already lost.

.. list-table:: Addressing
   :header-rows: 1
   :widths: 20 25 55

   * - Memory
     - Select
     - Address
   * - plane buffer
     - bank ``y % 4``
     - ``(y / 4) * 16 + xw`` (256 words of one 128-bit beat)
   * - row buffer
     - half ``y % 2``
     - ``{y[0], xw[3:0], h}``, where ``h`` = 0 holds values 0 and 1 of a beat
       and ``h`` = 1 values 2 and 3 (64 words of 64 bits)

For each beat at ``(z, y, xw)`` the lane makes these accesses, in this order,
within its eight cycles:

.. list-table:: Accesses per beat
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Access
     - Gives
   * - 1
     - read bank ``y % 4`` at ``(y, xw)``
     - B, the previous plane's word at the same position
   * - 2
     - read bank ``(y-1) % 4`` at ``(y-1, xw)``
     - N, the current plane's word one row up (already overwritten)
   * - 3
     - two 64-bit reads of row buffer half ``(y-1) % 2``
     - NB, the previous plane's word one row up
   * - 4
     - two 64-bit writes of the step 1 word into half ``y % 2``
     - the copy that becomes NB for row ``y+1``
   * - 5
     - write the current beat into bank ``y % 4`` at ``(y, xw)``
     - the current plane, for N and B later

Step 5 comes after step 1 because it overwrites the word that step 1 reads.
Each bank sees at most two accesses a beat, and the two steps on the row buffer
touch different halves, so nothing else orders them. The exact cycle of each
access within the beat is the RTL's choice. Plane 0 skips steps 1, 3 and 4, and
row 0 skips steps 2 and 3. The skipped reads give zeros. The x-1 neighbors (W,
NW, WB and NWB) come from the previous beat's words, which the window keeps,
and are zero at ``xw = 0``. ``wmask_in`` of the row buffer is all ones in
function.

A brick always starts at plane 0, which reads neither memory. Whatever a
previous brick, a BIST run or a reset left in the macros is therefore never
used.


Float map
=========

Each value ``f`` is mapped to an unsigned integer whose order is the float
order::

   u = f[31] ? ~f : f ^ 32'h8000_0000

For example +1.0 (``3F80_0000``) maps to ``BF80_0000``, -1.0 (``BF80_0000``)
to ``407F_FFFF``, +0.0 to ``8000_0000`` and -0.0 to ``7FFF_FFFF``. NaNs map
like any other bit pattern, so the map is lossless for every input.


Prediction
==========

Each mapped value is predicted from its seven causal neighbors with the 3D
Lorenzo stencil, in 32-bit arithmetic modulo 2^32::

   p = W + N + B - NW - WB - NB + NWB

Here W, N and B are the neighbors at x-1, y-1 and z-1, and NW, WB, NB and NWB
the neighbors displaced in two or three of those directions. A neighbor outside
the brick (x-1 < 0, y-1 < 0 or z-1 < 0) reads as 0. In plane 0 the stencil
therefore reduces to the 2D form ``W + N - NW``, and in the first row of plane
0 to ``W``. The first value of a brick is predicted as 0. A neighbor in the
previous plane always exists when ``z >= 1``, because only the last plane can
be partial. The stencil is exact for a constant and for a linear ramp in any
direction, which is why smooth fields leave small residuals.

The predictor takes two cycles. The first reduces the seven neighbors to a sum
row and a carry row with four levels of 3:2 compressors, with no carry
propagation. Each subtracted neighbor enters inverted and its +1 fills bit 0
of a carry row. The second cycle adds the two rows.


Symbol mapping
==============

The residual ``d = (u - p) mod 2^32`` is read as a signed 32-bit value and
split into a class, a sign and a tail:

* ``m = |d|`` as an unsigned 32-bit value (``d = -2^31`` gives ``m = 2^31``).
* The class ``k`` is 0 when ``m = 0`` and otherwise the position of the leading
  one of ``m`` plus 1, so ``k`` runs from 0 to 32 (33 classes).
* The sign ``s`` is 1 when ``d < 0``.
* The tail ``t`` is ``m`` with its leading one removed, ``k - 1`` bits.

For ``k >= 1`` the tail substream receives a field of ``k`` bits: bit 0 is
``s`` and bits 1 to ``k-1`` are ``t`` bits 0 to ``k-2``. Class 0 adds nothing.
For example ``d = 5`` gives ``k = 3``, ``s = 0`` and ``t = 01``, so the field is
``010`` read from bit 2 down to bit 0. ``d = -1`` gives ``k = 1`` and the single
field bit 1.


Frequency model
===============

Each lane keeps 33 counts ``c[0..32]`` of 12 bits in flops. At the start of
every brick every count is 1, so the total ``T`` is 33. For symbol ``k`` the
model gives the coder ``cum = c[0] + ... + c[k-1]``, ``f = c[k]`` and ``T``,
all taken before the update. It then adds 32 to ``c[k]`` and to ``T``. When
``T`` reaches 4,096 or more, every count is halved rounding up,
``c[j] = c[j] - (c[j] >> 1)``, and ``T`` becomes
``(T + number of odd counts) / 2``, with the parities taken after the increment.
The first halving comes after the 127th symbol of a brick, when
``33 + 127 * 32 = 4,097``.

No count ever reaches 0. Counts start at 1, only grow between halvings, and
``c - (c >> 1)`` is at least 1 for every ``c >= 1``. A class that has not been
seen for a long time therefore still codes with ``f >= 1``. The model and the
RTL both assert that ``f`` is never 0.

The ranges follow from the same rules. Before coding ``T <= 4,095``, because
the halving brings any total of at most ``4,095 + 32`` down to at most 2,080.
After an increment a count is at most ``4,127 - 32 = 4,095``, since the other
32 counts hold at least 1 each, so 12 bits suffice. The total needs 13 bits.

A bump halves exactly when ``T + 32 >= 4,096``, that is when ``T >= 4,064``
and bits 11 to 5 of the stored total are all set. The RTL keeps that decode
in its own flops, written with the total, one copy for each group of eleven
counts and one for the total, because the halving select fans out to all
396 count bits and must start the cycle at a flop. A first symbol of a brick
never halves (``T`` is 33), so each copy is gated with the first-symbol flag.
An assertion checks the copies against the stored total in every simulation.


Range coder
===========

The coder is LZMA's range coder with 12-bit frequencies. Its state per brick is
``low`` (33 bits), ``range`` (32 bits), ``cache`` (8 bits) and ``pending``
(48 bits, LZMA's cache size). At the start of each brick ``low = 0``,
``range = FFFF_FFFF``, ``cache = 00`` and ``pending = 1``. Each symbol is coded
with the model's ``cum`` and ``f``::

   r     = range >> 20                 // 12 bits
   step  = r << 8
   low   = low + step * cum            // 33 bits
   range = (k == 32) ? range - step * cum : step * f
   while (range < 2^24) {              // 0, 1 or 2 times
       range = range << 8
       shift_low()
   }

   shift_low():
       if (low[31:0] < FF00_0000 || low[32] == 1) {
           carry = low[32]
           emit (cache + carry) & FF
           emit (pending - 1) bytes of (FF + carry) & FF
           cache   = low[31:24]
           pending = 0
       }
       pending = pending + 1
       low     = {1'b0, low[23:0], 8'h00}

Class 32 absorbs the remainder. Its range is everything above ``step * cum``,
which is its own ``step * c[32]`` plus the part of the range that
``step * T`` leaves unused while the total is below 4,096. Because
``step * T = r * 256 * T < r * 2^20 <= range``, the classes always fit.

This costs some compression, which we accept for the simpler loop. After each
halving the total lies between about 2,048 and 4,095, so the classes below 32
get only ``T / 4096`` of the range and the rest goes to class 32, which is
rarely coded. From the first halving on, a value therefore costs up to one
bit (``log2(4096 / T)``) more than an ideal coder with the same counts would
spend, and the reference model gives about 0.5 bit a value on the workload
case.

The bounds that the RTL relies on:

* After renormalization ``range >= 2^24``, so ``r >= 16``.
* The smallest new range is ``16 * 256 * 1 = 2^12``, so a symbol needs at most
  two byte shifts.
* ``low + range`` never grows between shifts and starts below 2^32, and a shift
  leaves ``low < 2^32`` and ``range < 2^32``. Therefore ``low + range < 2^33``
  and ``low`` never overflows its 33 bits.
* Before the first shift ``low < 2^32``, so the first byte of every coded
  substream is ``00``.

For example, if the first symbol of a brick is class 0, then ``r = FFF``,
``step = F_FF00`` and the new range is ``step * 1 = 000F_FF00``. That is below
2^24, so one shift follows. It emits the initial ``00`` and leaves
``range = 0FFF_0000``.

At the end of a brick five ``shift_low()`` calls flush ``low``. Each call
emits its share, so the coded bytes of a brick number exactly the renormalizing
shifts plus 5. The trailer follows.

.. list-table:: Brick trailer (6 bytes, after the flush)
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Content
   * - 0 to 3
     - planes begun, little-endian 32-bit (a partial last plane counts)
   * - 4 to 5
     - beats in the last plane, little-endian 16-bit, 1 to 1,024

The decoder takes the value count from the trailer. A coded substream is at
least 11 bytes long (a brick without shifts still has the five flush bytes and
the trailer). A brick holds at most 2^32 - 1 planes of 4,096 values, and each
value adds at most two shifts. A pending run can therefore reach at most
``2^32 * 2^12 * 2 + 5``, about 2^45 bytes, and the 48-bit ``pending`` leaves a
factor of 8 above that.


Byte stage
==========

The coder hands its shifts to the byte stage, which holds ``cache`` and
``pending`` and resolves carries, so that a carry still reaches bytes that have
not been released. The byte stage takes up to two shifts a cycle from a
four-entry queue. The coder makes at most two shifts per two-cycle slot, so the
stage has twice the worst-case demand and the five flush shifts at a brick end
drain within about five cycles while the next brick codes. A released pending
run goes to the coded packer as one record of a byte and a count, never byte by
byte. The flush and the trailer run here, off the loop.


Packers and substream framing
=============================

Each lane has two substreams. The coded substream (``substream`` 0) carries
the range coder's bytes and the trailer. The tail substream (``substream`` 1)
carries the sign and tail fields as a bit stream, in which bit ``n`` goes to
byte ``n / 8`` at bit position ``n % 8``. Both pack bytes into 128-bit words,
with stream byte ``16w + j`` in word ``w`` at bits ``[8j+7:8j]``.

The coded packer expands a run record at up to 16 bytes a cycle and feeds a
word FIFO of four words. The tail packer takes at most 32 bits a value and
feeds a word FIFO of two words. In the worst case (incompressible data) a value
costs 16 coded and 32 tail bits, which is 24 bits a cycle per lane and 72 bits
a cycle for three lanes, against 128 on the port.

At the end of a brick each packer pads its last partial byte with zero bits
and sends the word that holds the last byte with TLAST. On that word
``m_axis_tkeep`` marks the valid bytes, which are the low bytes and at least
one. A tail word that a field fills to exactly 128 bits is held until a later
field with bits, or the brick's end, shows whether it is the last. Every chunk
of the coded packer carries at least one byte, so its staging word always
meets more bytes or the brick's end after it fills. If a brick wrote no tail bit at all (every value in class 0, such as a
buffer of ``FFFF_FFFF``), the tail packer writes one pad byte ``00`` so that
the substream still closes. A decoder can then pair substreams by brick. The
coded substream always has at least the trailer, so it needs no pad.


Merge
=====

The merge takes words from the six substream FIFOs and sends them on
``m_axis`` with ``m_axis_tid = {lane, substream}``. A round-robin arbiter
registers its grant a cycle ahead, so the ready that goes back to a lane comes
from a flop. It leaves the source that has just sent out of the next pick.
Words wait in a two-entry output buffer, so after a stall of ``m_axis_tready``
the buffer can hold two words of one source. ``m_axis_tvalid`` comes from a
register of its own, which stays low for one cycle when the head's TID equals
that of the word that left the port in the cycle before. One source therefore
gets at most one word every two cycles at the port, and the port carries a
word every cycle only while two or more sources have words ready. The order
between substreams is free, and each substream's own words keep their order.

One source alone still gets 64 bits a cycle, and three lanes need at most 72
bits a cycle of the port's 128, so with three lanes the merge does not limit
the lane rate. Each brick closes both substreams in words of their own, so a
brick of one beat of incompressible data costs about 2.07 words (1.07 coded,
1.00 tail). With four lanes and such bricks the lanes need more than one word
a cycle, and the slice falls below 2.0 values a cycle (1.92 with the source
interleaving the lanes beat by beat). Bricks of two beats or more keep 0.5
values a cycle a lane.


Memory BIST
===========

Every macro sits behind a wrapper with a collar. The collar is a 2:1 mux on
every macro input, selected by a register of the lane's BIST controller, and
the register that captures read data in the cycle after a read, which the
function shares. The compare logic sits after that register. ``test_mode``
forces the chip enable and write enable of every macro low.

One controller per lane runs March C- on its five macros in parallel:

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 10 20 30 40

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

The sequence runs twice, once with a solid background (0 is all zeros) and
once with a checkerboard (0 is ``AAAA...`` at even addresses and ``5555...``
at odd ones). In both, 1 is the inverse of 0. The row buffer shares the
banks' address counter and takes part only at addresses below 64. It issues
the reads and writes on its two ports one operation a cycle, as a single-port
macro would, so it sees the same march on its 64 words and finishes with the
banks, not earlier.

Each background takes 10 operations on each of the banks' 256 addresses, one
a cycle, so the march is ``2 * 10 * 256 = 5,120`` cycles. The controller adds
eight cycles each to enter, drain and leave the test, which gives 5,144 cycles
from start to done by its own count. The testbench run ``+test=mbist``
measured exactly that (``FIGURE mbist_cycles 5144``), a factor of 7.8 inside
the limit of 40,000 cycles.

A request from ``BIST_START`` makes a lane's test pending. The demux decides at
each brick's first beat whether the brick is admitted or dropped, and keeps
that decision through its TLAST. While a test is pending or running no new
brick is admitted for that lane. The brick already in progress completes, and
the test starts once the lane has been empty (input FIFO empty, pipeline
idle, both packers and word FIFOs empty) for eight cycles. The interface
document gives the cycle in which the demux decides. Deciding per brick
matters because a test can end in the middle of a dropped brick, and a lane
that resumed there would code the rest of that brick as if it were new.

The time from a ``BIST_START`` write to done follows from the same steps. We
count ``clk`` edges from the edge on which the register file performs the
write. The start pulse reaches the controller one edge later, the controller
then needs eight edges in a row with the lane empty, and the test takes its
5,144 cycles. On a lane that is empty when the write is performed,
``BIST_DONE[L]`` is therefore set on the 5,153rd edge (1 + 8 + 5,144). On a
busy lane the eight-edge wait starts at the edge that empties the lane, and
done follows 5,152 edges later (8 + 5,144). The wait for the current brick has
no bound of its own, because it lasts until the brick's last word has left the
lane, and that depends on the brick's length and on ``m_axis_tready``.

At the ports, the write is performed at least 10 ``clk`` cycles before its
``reg_ack`` rises, because the acknowledge passes the bridge's two-flop
synchronizer and its acknowledge register, at least two ``reg_clk`` cycles. A
lane is empty no later than the transfer of its last TLAST word on ``m_axis``,
since that word has left the lane for the merge by then. A ``BIST_DONE`` read
presented at or after the later of these two times returns the lane's bit set:

* 5,143 ``clk`` cycles after the ``BIST_START`` write's ``reg_ack`` rises.
* 5,152 ``clk`` cycles after the lane's last TLAST word has transferred.

No read acknowledged sooner than 5,153 ``clk`` cycles after the write's
request returns it set. The testbench places a read on this deadline in every
test it runs and fails if that read does not see done. In ``+test=mbist`` that
read is presented 5,145 cycles after ``reg_ack`` and sees done. With the
deadline moved 14 cycles earlier, a read presented 5,130 cycles after
``reg_ack`` does not, so the bound holds with only a few cycles to spare. The
bench resolves it to within one register read, about 12 cycles (lane gates
held shut for 12 cycles in mid-test make it fail, 11 cycles do not).

The collar select changes only while the chip enable and write enable have
been inactive on both mux inputs for at least four cycles, and they stay
inactive for at least four cycles after it (the controller keeps eight). No
sign-off mode times the select switching, because case analysis holds it in
both ``func`` and ``mbist``, and the guard is what makes that safe.
Assertions in the collar wrappers check it in every simulation.

The result per lane is done, pass, one fail bit per macro and the cycle count
of the last test (register map in the Gazelle-FPC interface document).
``BIST_RESULT_L`` reads 0 while the lane's test is pending or running, because
the register file gates it with done, and shows the last result once done.
Our own SRAM simulation models take ``+stuck=<text>``. A model whose
instance path contains the text holds read data bit 5 at 1, so exactly that
macro fails.
The kit's ``fakeram`` model ORs write data into the array and the
``fakeregfile`` ships no usable model, so the testbench uses these models with
the kit's pin names.


Register bridge and resets
==========================

The register file lives in the main domain. The bridge in the ``reg_clk``
domain captures a request (address, write flag and data) and passes it to the
main domain over a four-phase handshake with two-flop synchronizers:

1. The ``reg_clk`` side captures the request word and raises its request flag.
2. The ``clk`` side sees the flag, performs the access, captures the response
   word and raises its acknowledge flag.
3. The ``reg_clk`` side sees the acknowledge, captures the response word,
   pulses ``reg_ack`` and drops its request flag.
4. The ``clk`` side sees the request drop and drops its acknowledge.
5. The ``reg_clk`` side sees the acknowledge drop and is ready for the next
   request.

The request and response words are held stable while the handshake runs, so
they cross as qualified data. These words and the registers that capture them
have no reset. Only the two flags and their synchronizers are reset. If a word
were cleared by one domain's reset while the other domain sampled it, the
sampled value could be a mix of old and zero bits.

Every flop uses a synchronous reset from its domain's two-flop reset
synchronizer, because the ASAP7 scan flops have no asynchronous reset. The
synchronized reset is asserted two or three edges after the pin falls. The
handshake outputs at the ports are gated with it, so that from that edge no
transfer is accepted or offered.

In the main domain the synchronizer drives the demux, the merge and the
register file directly. Each lane takes the reset through one register of its
own (``rst_n`` inside ``gazelle_lane``, a plain flop without reset), which is
placed with the lane's logic. A lane therefore enters and leaves reset exactly
one ``clk`` edge after the rest of the main domain. We added the copies
because the synchronizer's output alone reached every flop of every lane
across the die and made the worst setup path of the routed design (run
route10, -24.5 ps at SS into lane 2's coded packer). The paths from the
synchronizer into the demux, the merge and the register file kept 34 ps or
more there (the least on ``m_axis_tvalid``), so they have no copy.

In the table below E and R are the synchronized ``clk`` edges at which the
main reset begins and ends, as the Gazelle-FPC interface document defines
them in section Resets.

.. list-table:: Main reset edges
   :header-rows: 1
   :widths: 34 33 33

   * - Logic
     - First edge that applies the reset
     - First edge of normal operation
   * - demux, merge, register file
     - E + 1
     - R + 1
   * - lanes (behind their clock gates)
     - E + 2
     - R + 2

No port accepts a transfer that reaches a lane in reset. On entry a lane still
runs on E + 1. It may take a beat from the demux or hand a word to the merge
on that edge, but the demux and merge are in reset from E + 1, so nothing of
it reaches a port, and the lane discards it on E + 2. On exit
``s_axis_tready`` is high in the first cycle after R, so the earliest beat
transfers on R + 1 into the demux's head register. It is offered to the lane
in the next cycle and taken on R + 2, the lane's first normal edge, and a lane
in reset never sees ``in_valid``. The demux's head register gives exactly this
one cycle, so a lane's reset must never lag by more than one edge. A second
register in the copy loses that first beat, and the testbench runs
``+test=resets`` and ``+test=bist_traffic`` then fail on the lane's output.
The earliest ``BIST_START`` write after R passes the request synchronizer and
two registers of the register file, so ``bist_start`` rises no earlier than
R + 4 and a lane takes it on R + 5 at the earliest. Until R + 2 the lanes show
their reset outputs to the demux, merge and register file (not busy, no BIST,
no words), as they do during the reset.

* A main reset alone (``rst_n``) returns all main-domain state to idle. Bricks
  in flight are lost, a running BIST is aborted and its results cleared, and
  the register file returns to its reset values. The pass-through flops have
  no reset and keep running. An access in flight completes after the reset
  ends.
* A register reset alone (``reg_rst_n``) returns the bridge's ``reg_clk`` side
  to idle. It takes a new request only after the ``clk`` side has dropped its
  acknowledge. An access already in the main domain may complete unseen.

The port-level outcomes are listed in the Gazelle-FPC interface document,
section Resets. The minimum lengths come from what each reset must clear:

* ``rst_n``. The ``clk`` side's acknowledge flag must stay low long enough for
  the ``reg_clk`` side's synchronizer to see it low, which takes three
  ``reg_clk`` edges (two stages and one edge for phase), 15 ns. The flag is
  cleared at most four ``clk`` edges after the pin falls (up to three for the
  synchronizer and one for the reset to act). It cannot rise again until at
  least four edges after the pin rises (two for the synchronizer to release
  and two for the request synchronizer to pass a held request). The flag is
  therefore low for at least as long as the pin, and 16 ns covers the 15 ns.
  The same length covers the lane clock gates. A lane's copy of the reset is
  asserted at most four edges after the pin falls, one edge after the
  synchronizer. The gate enable takes the copy directly, so the gate passes
  the next edge and the gated flops take the reset by the fifth edge after
  the pin falls. The minimum is therefore 16 ``clk`` cycles.
* ``reg_rst_n``. Up to three ``reg_clk`` edges pass before the synchronized
  reset asserts, and one more edge applies it, so the minimum is 4 ``reg_clk``
  cycles (20 ns).

Both resets together behave as the two alone, each in its own domain. The
testbench run ``+test=resets`` applies each reset at exactly its minimum
length, alone and together, and passes.


Clocks and modes
================

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 10 28 34 28

   * - Mode
     - Clocks
     - Held by case analysis
     - Timed
   * - ``func``
     - ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns, asynchronous
     - ``scan_en`` 0, ``test_mode`` 0, collar selects 0
     - every functional path
   * - ``mbist``
     - ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns, asynchronous
     - ``scan_en`` 0, ``test_mode`` 0, collar selects 1
     - BIST paths into the macros at speed
   * - ``shift``
     - ``clk`` and ``reg_clk`` 5.0 ns, in phase
     - ``scan_en`` 1, ``test_mode`` 1
     - scan paths at 200 MHz

Every crossing between ``clk`` and ``reg_clk``, and every asynchronous reset
input, is bounded by ``set_max_delay -ignore_clock_latency`` of at most
1.0 ns with ``set_false_path -hold``. The crossings are the bridge's two flags
through their synchronizers and the two held words as qualified data. The
flow's own SDC leaves ``scan_en`` and ``test_mode`` free, so that the shift
paths behind the clock gates are timed and get hold repair. A gate whose test
enable is held at 1 passes no edge in OpenSTA, so only the sign-off mode SDCs
hold them by case analysis.


Clock gating
============

Each lane has one clock gate, ``ICGx1_ASAP7_75t_L`` behind the
``gazelle_clock_gate`` wrapper, with its test enable on ``scan_en``. Its
enable is high when the lane has work (FIFO not empty, pipeline busy or output
pending), when a beat for the lane is arriving, while a BIST is pending or
running, and while the lane's copy of the synchronized main reset is asserted.
The last term is needed because a synchronous reset acts only on a clock edge.
The flops that make the enable run on the free clock. The demux, the merge,
the register file, the bridge and the pass-through stage are ungated.


Clock tree
==========

Most ``clk`` flops sit behind the three lane gates. The macro clock pins are
taken off their nets before clock tree synthesis (``flow/cts_pre.tcl``), so
the tree is built for the registers alone. After the tree, each lane's five
macros hang on a small tree of their own (``flow/cts_post.tcl``): one leaf
buffer for each collar channel and one for the row buffer, driven from the
lane clock gate's output. The macros are then clocked ahead of the lane's
registers by the depth of the lane's tree less the leaf, which gives the
macros' hold at the fast corner. The plan asks for 70 to 80 ps at SS. After
the lane padding below, ``flow/clock_balance.tcl`` reads each leaf's lead
over the mean register arrival from the late (slow-corner) arrivals and
tunes it: every leaf master from ``BUFx12f`` down to ``BUFx2`` is measured
on every leaf, then one ``BUFx4f`` pad ahead of each leaf, and each leaf gets
the master and number of pads whose predicted lead lies nearest 75 ps. The
result is measured again and a leaf outside the window is reported. An earlier
tree with a ``BUFx4f`` trunk between the gate and the leaves gave the banks
only 58.2 to 67.6 ps (run cts10, read from the mean of early and late
arrivals over both corners).

``make check-macro-lead`` reads the lead on the routed layout: the late
arrival at every macro clock pin against the mean late arrival of the
``clk`` registers, at SS in func with sign-off's extracted parasitics. On
run route10 the 18 macro clock pins led by only 8.7 to 39.0 ps, although
the same leaves had read 74.2 to 79.1 ps on the tree of run cts13 with
placement parasitics. On the routed database with the kit's estimated wires
in place of the extraction, the mean register arrival is 570.4 ps (396.4 ps
extracted) and the leads 84.5 to 113.4 ps. By our reading, the estimate
makes the register tree's long wires far slower than they route, and the
macro branches gain less from the real wires, so a lead tuned on estimated
wires shrinks once the layout is extracted. Tuning the leaves on extracted parasitics, or with
clock wire values matched to the extraction, would address it; neither has
been tried.

The port registers (the demux and merge registers, the pass-through flops and
the bridge) must land within 50 ps of the mean register arrival in every mode
and corner. The plan expected them early against the gated registers and pads
their branches after the tree. The first tree showed the opposite: the tree
builder keeps the three lane gates on a tree of their own, apart from the
1,031 ungated registers, and the ungated registers arrived about 317 ps after
the gates (runs/cts3.rst). ``flow/clock_balance.tcl`` therefore balances
after the tree, from the flow's own arrivals: a lane whose registers run
ahead of the port registers gets buffers ahead of its clock gate; where the
lanes run behind, the ungated branch inputs get buffers until the port
registers' mean meets the mean of all registers; then each leaf of the
ungated branches whose port registers all run early gets buffers after its
leaf buffer (about 20 ps each), as many as make its port registers' worst
offset smallest. On run cts13 that took the port registers from 69.2 ps
ahead of the mean at SS to a worst of +13.4 ps at SS and +43.7 ps at FF
(placement parasitics). Sign-off's clocks check measures it on the final
layout, and on run route10 it read +56.7 ps at SS and +74.2 ps at FF.

Scan
====

Sixteen chains cover every flop, the pass-through stage and the synchronizers
included, and the longest is at most 5% longer than the shortest. An odb
script swaps every flop to ``SDFHx1_ASAP7_75t_L`` after the floorplan, and
another stitches the chains by location after global placement.
``SDFHx1`` has only a QN output, so each flop feeds the next one's scan input
inverted.

A chain that passes from ``reg_clk`` flops to ``clk`` flops does so through a
``DLLx1_ASAP7_75t_L`` lockup latch. A synchronizer's first stage is stitched
directly ahead of its second stage and never at a chain end, so that the
first stage still drives nothing but its second stage. ``test_mode`` holds
the chip enable and write enable of every macro low, so shift and capture
never write the SRAMs. Shift runs at 200 MHz with both clocks in phase.

The stitching report of run place1 gives 16 chains of 1,054 to 1,062 flops
(0.76% spread) over 16,978 scan flops, two lockup latches (chains 12 and 13)
and 11 synchronizer pairs kept together. That run left 7 flops off the chains,
and the stitch script was fixed after it. The scan flush simulation
(``make check-scan-flush``) passed all 16 chains on the placed netlist. The
chain table is in the Gazelle-FPC test structure document.


Floorplan
=========

The die is a rectangle twice as wide as it is tall, at 54% utilization.
Utilization counts standard cells (taps and repair buffers included, fill and
decap left out) plus macros, over the core. The outline is fixed at RTL freeze
from the area measured on the routed design. Run route10's 36,324.0 um2 of
cells, taps and macros need a die of 372.06 x 186.03 um (``FLOOR_HEIGHT`` 186.03 in
``flow/config.mk``) and a core of 368.82 x 182.52 um, 67,317.0 um2, which
they fill to 53.96%, and the RTL freeze fixed that outline. The routed design must stay within one point of 54%:
one row more or less moves the figure by 0.3 points, and the repair and hold
buffers that differ from run to run by about half a point.
``checks/utilization.tcl`` reads the core from the database and holds the
routed design to that band. Runs place6 to route10 used a die of
368.28 x 184.14 um with a core of 365.04 x 180.63 um, 65,937 um2.

.. list-table:: Area
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Area
   * - plane buffer macros
     - 12 x 16.72 x 84.00 = 16,858 um2
   * - row buffer macros
     - 3 x 8.36 x 28.00 = 702 um2
   * - standard cells, taps and repair buffers, placed (run place6a)
     - 17,210 um2

The placed design fills 52.5% of that core (run place6a), so that the cells
that the clock tree and repair add bring the routed design near 54%. The
earlier die of 351 x 175.5 um was 57.4% full at placement (run place3).

The floorplan below is to scale in neither direction. ``rb`` marks a row
buffer, ``ch`` a collar channel, and the ``=`` line the three-row pass-through
band.

::

                   north edge: pt_out_* (bit 0 at the west)
   +-------+-------------------+-------------------+-------------------+-------+
   | demux |       lane 0      |       lane 1      |       lane 2      | merge |
   | bridge|       fence       |       fence       |       fence       |       |
   |  regs |                   |                   |                   |       |
   | 10 um |                   |                   |                   | 10 um |
   |======================[rb]=====================[rb]=====================[rb]|
   |   MY ch R0 MY ch R0    |   MY ch R0 MY ch R0    |   MY ch R0 MY ch R0    |
   +--------------------------------------------------------------------------+
                   south edge: pt_in_* (bit 0 at the west)

Macro band
----------

The 12 plane buffer banks form one band along the south edge, 84 um tall.
Lanes 0 to 2 run west to east. Each lane's four banks sit as two pairs facing
a collar channel, ``[bank MY][channel][bank R0][bank MY][channel][bank R0]``,
so that the pins (on M4 at the macro's west edge in R0) face the channel.
Backs of neighboring macros abut. Macros use R0 and MY only.

The 12 banks take ``12 * 16.72 = 200.6`` um. The floorplan script rounds each
bank up to whole sites (16.74 um) and gives the six channels what is left,
rounded down to a site: ``(365.04 - 12 * 16.74) / 6 = 27.32`` um each. A lane's
macro group is therefore 121.6 um wide.

Each channel holds the collars of its two banks (the input muxes, the read
data registers and the compare logic) and nothing else of the lane: 847
cells a bank, about 113 um2 (454 um2 a lane by global placement's count), against about ``(27.32 - 1.0) * 84 = 2,211`` um2
of rows inside the 0.5 um row halo. A channel is walled by macros that block
M1 to M4 on both sides, so what is placed in it routes out only upwards, and
each of its two pin edges carries some 390 signal pins. The collars of a
lane are kept in an exclusive fence of their own over its two channels,
which leaves a 3 um strip in front of each pin edge (``PIN_EDGE_KEEP``) free
for the pins' wires; before global routing, ``flow/grt_pre.tcl`` moves out
any cell that legalisation or repair put into a strip and clears the grid's
vias there. It then spreads the patches that placement leaves packed (the
collars against their fence's edge beside the middle banks' pins, and the
neighbor fetch beside each row buffer's pin edge): every cell in a 4 x 4 um
bin whose cells fill more than 75% of its rows gets two sites of padding on
each side, the design is legalised, and this repeats for the bins around
until none is left to pad or six rounds have run (``flow/density_spread.tcl``).
The neighbor fetch and the rest of the lane sit north of the
band. Earlier floorplans shared the channels with the lane's own fence and
held them to 35% density during global placement: the placer then filled
them with the neighbor fetch, symbol map, packers and FIFO, and 98% of
detailed routing's violations lay in them (run route8). Read and write data
leave the channel upward over the macros on M5 and M7.

North band and pass-through band
--------------------------------

The north band, about 88 um tall, holds each lane's logic above its macro
group. Each lane's row buffer sits on the first row above the macro band at
the lane's east end, over the east half of its last bank, with its pins
facing west. Centred over the backs of the middle banks, as in run route10,
it blocked M1 to M4 where the neighbor fetch gathers both channels' read
data, and 98% of that run's routing violations lay around it. At the west
end, lane 0's row buffer would stand in front of the west pins. Each lane's cells other than the collars are
kept in an exclusive fence over its column of the north band, found by
instance name, so synthesis keeps the lane hierarchy. A column spans the lane's own four banks, so that its logic lies
over the channels it reads. Lane 0's column leaves 10 um at the west end for
the demux, the register bridge and file (about 420 um2 of cells), and the last
lane's 16 um at the east end, whose top 60 um hold the merge in a fence of
its own, beside the ``m_axis`` pins: the merge's holding register is
enabled from ``m_axis_tready``, and left free, the placer put most of the
merge between lanes 1 and 2, 120 um from that port (placed slack -95 ps);
fenced into an 8 um strip over the zone's whole height, its enable became a
chain of 25 repeaters (-50.1 ps). 2 um gaps between the columns take the
clock tree and repair buffers. The fences hold the lanes and the merge
during global placement and are released before legalisation.

The 265 pass-through flops (``SDFHx1``, 1.35 um wide) need
``265 * 1.35 = 358`` um of row, less than the core's 365.04 um but more than its rows leave free beside the row buffers. They are fixed
in a band of three rows just north of the macro band, in bit order, each under
its own pins and stepping over the row buffers. The band is about 85 um from
the south edge and 89 um from the north edge, so each side of the flop is one
buffered wire of similar length. The wires cross the macro band on M5 and M7,
above the macros' M1 to M4 obstructions.

Pins
----

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Ports, in order
     - Pins
     - Layer
   * - west
     - from the top: register port (75), clocks and resets (4), input stream
       (133), test ports (34)
     - 246
     - M4
   * - east
     - output stream
     - 150
     - M4
   * - south
     - ``pt_in_data[0]`` to ``[255]``, ``pt_in_valid``, ``pt_in_tag[0]`` to
       ``[7]``, west to east
     - 265
     - M5
   * - north
     - ``pt_out_*`` in the same order
     - 265
     - M5

The west and east pins run down from 4 um below the top of the core on every
sixth M4 track (0.288 um), in name order within each group and with four
empty pitches between groups. The west pins take about 74 um and the east pins
43 um, all within the north band. Bit ``i`` of the pass-through bus has the
same x on both edges. The bits are spread over the 12 banks from west to east,
23 to a bank and 0.672 um apart, so no pin sits over a collar channel.


Power grid
==========

The grid has M1 and M2 followpins on the rows, vertical M5 straps over the
whole core, M6 and M7 straps, and a main mesh on M8 and M9. The M5 straps run
over the macros too, because each macro's supply comes as M4 stripes that only
M5 vias reach. Signals route on M1 to M7, and M8 and M9 carry power only.

The M5 and M7 strap pitch is set from a count of the tracks over a lane's four
macros, which the pass-through and the channel data share:

.. list-table:: Vertical tracks over one lane's macros (66.9 um)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - M5 tracks at 48 nm
     - 1,393
   * - M7 tracks at 64 nm
     - 1,045
   * - collar data leaving the two channels (4 x 266)
     - about 1,064
   * - pass-through wires (265 / 3)
     - about 88

Signals need about 47% of the 2,438 tracks, so the straps are kept to at most
a quarter of them, which leaves the router about 30% of the tracks. As built
(``flow/pdn.tcl``), M5 has a strap pair every 5.4 um over the core and every
2.7 um over the macros, M6 a pair every 5.4 um, M7 a pair of 0.544 um straps
every 10.8 um, and M8 and M9 a pair of 1.7 um straps every 5.4 um. Over the
banks the straps take 11.0% of the M5 tracks and 12.8% of the M7 tracks
(``make check-straps`` on the floorplan of run mend4, the build of run mend6).

The M5 and M7 straps are placed from the macros' pin edges, which the grid
script finds in the database. No strap comes within 3.5 um of a pin edge on
either side, over the macro's height, so the pins are reached on M4 and M5
with no supply shape in the way, and a strap pair is added on each side of
that strip to feed the rails beside it. For example, lane 0's bank 1 (pins
on its west edge at x = 45.684 um) has its nearest straps ending at
42.184 um in the channel and starting at 49.184 um over the bank. The global
route checks the track budget: on run mend4, the build of run mend6, it ends
with no overflow (M2 35.0%, M3 33.0% and M4 27.7% of their capacity used).

IR drop is judged at SS (0.63 V, 100 C), the corner of every target, with
current sources at bump sites on the M9 straps, not at every strap. The sites
sit on a 50 um grid for each rail, the VSS grid offset by half a pitch
(``flow/bump_sources.tcl``; the integration notes, section Supply grid and
blockages, give their count). The block is judged from the bump sites
themselves, so its figure is the whole drop from bump to cell, and it takes the
full limit of 2.5% per rail. That holds only while the chip lands its bumps on
the block's M9 straps at this pitch or finer (Gazelle-FPC integration notes).
Macro power is what the macros' Liberty states plus the requirements'
estimate of 1.5 mW per ``fakeram_256x128`` and 0.6 mW per
``fakeregfile_64x64``. At SS that is 69.6 mW of the 121.9 mW that the
workload draws (run mend6), with 5.4 mW in each row buffer.

The worst point is lane 2's row buffer at the die's east edge, 48 um from the
nearest VDD bump site, where a background that rises towards the edge meets
the row buffer's own step. The M8 and M9 straps are therefore the widest that
their pitch allows, and the row buffers' M5 straps stand every 0.9 um at
0.216 um, which gives two cuts at each crossing with the macro's M4 supply
stripes and with M6. With the grid before these two changes (1.6 um and
0.12 um straps), sign-off's ir check read VDD 2.69% at SS on run mend1's
database (run irpre1). On run mend6, with this grid, it reads 2.34% (14.8 mV)
on VDD and 1.90% (12.0 mV) on VSS at SS.


Timing budgets
==============

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV (early 0.95, late
1.05), and hold also at the fast corner. Setup uncertainty is 30 ps and hold
uncertainty 8 ps. The macros' timing views are typical-only (0.7 V, 25 C), so
their arcs carry a 10% derate instead, and every figure that rests on them is
an estimate. Every port is driven by ``BUFx2_ASAP7_75t_L`` and loads 5 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Interface
     - Period
     - Outside
     - Uncertainty
     - Left inside
   * - ``s_axis_*``, ``m_axis_*``
     - 1,000 ps
     - 450 ps
     - 30 ps
     - 520 ps
   * - ``pt_*``
     - 1,000 ps
     - 550 ps
     - 30 ps
     - 420 ps
   * - ``reg_*``
     - 5,000 ps
     - 2,000 ps
     - 30 ps
     - 2,970 ps
   * - test ports in ``shift`` (20%)
     - 5,000 ps
     - 1,000 ps
     - 30 ps
     - 3,970 ps

The 520 ps on the stream ports leave no room for a decode of
``s_axis_tdest`` in front of ``s_axis_tready``, which would leave about 70 ps
(Gazelle-FPC design review, DR11). ``s_axis_tready`` therefore comes straight
from a register. The pass-through has 420 ps on each side of its flop for
about 86 um of buffered wire.

Every functional path into or out of a macro keeps 50 ps of setup slack with
the collar in it, because compiled macros will later replace the abstract
ones. With the macro clock ``E`` ps ahead of the registers and the macro's
typical 50 ps setup and 218 ps clock to output, both derated by 10%:

.. list-table:: Macro paths at SS
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - register to macro input
     - ``1,000 - 30 - E - 55 - 50 = 865 - E`` ps for the flop, the collar mux
       and the wire
   * - macro output to read register
     - ``1,000 - 30 + E - 240 - 50 = 680 + E`` ps for the wire and the
       register's setup

With the planned 75 ps that is 790 ps and 755 ps. For hold at a macro input,
the 55 ps hold plus 8 ps uncertainty is offset by the early macro clock, which
shrinks at FF (50 ps at SS gave about 26 ps at FF, Gazelle-FPC design review,
DR14), and the launching path supplies the rest. ``E`` is the lane's tree
depth (section Clock tree) and is not yet measured.

The flow repairs every path into or out of a macro to 50 ps inside the period
with ``set_max_delay 950`` on the macro data inputs and from the macro clock
pins. These two lines stand in the flow's constraints only
(``constraints/flow.sdc``). Sign-off's mode constraints time the same paths
at the full period, and ``checks/macro_margin.tcl`` reads the margin from
sign-off's timing and fails below 50 ps.

Vt use is LVT first (flops and clock buffers), SLVT on critical paths at no
more than 35% of cells, and RVT where slack allows. The coder and model loops
are the hardest logic.

.. list-table:: Placed timing at SS, ideal clocks (run place1)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``func``
     - +34.5 ps
     - 0
     - +26.8 ps
   * - ``mbist``
     - +34.5 ps
     - 0
     - +26.8 ps
   * - ``shift``
     - +950 ps
     - 0
     - +26.8 ps

These figures rest on the typical-only SRAM views and have no clock tree, so
they are estimates. Timing on the routed design is not yet measured.


Size plan
=========

The plan put a lane at 10,500 cells and the block at about 46,000, against
the requirements' 49,000. The first synthesis with four lanes counted 170,827
cells (run trial_synthesis). Three lanes land nearer 49,000, so
``NUM_LANES`` is 3. The slice then carries 1.5 values a cycle, and each lane
still carries the required 0.5 values a cycle (``FIGURE
lane_values_per_cycle 0.50000`` from ``+test=workload``).

.. list-table:: Measured size (run trial_synthesis, lane 0)
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Planned cells
     - Cells
   * - lane (each of 3)
     - 10,500
     - about 41,000
   * - of which frequency model
     -
     - 8,231
   * - of which coded packer
     -
     - 7,645
   * - of which neighbor fetch
     -
     - 6,133
   * - stream demux
     - 400
     - 1,698
   * - stream merge
     - 1,600
     - 2,332
   * - register bridge, file and synchronizers
     - 1,500
     - 1,701
   * - pass-through stage
     - 300
     - 530

The placed netlist of run place1 has 128,434 cells and 17,007 flops. The main
costs are the coded packer's run expansion (16 byte lanes), the frequency
model's 33 counters with their prefix sum, and the neighbor window's beat
registers. The netlist is over the size bar of 97,500 logic cells (1.5 times
the locked 65,000), and that stands as an open item.


Reference model
===============

``model/gazelle_model.py`` is the reference model. Its encoder is bit exact
with the RTL, from the float map through both substreams, the trailer, the pad
byte and the word packing. Its decoder mirrors LZMA's: it skips byte 0 (always
``00``), loads the next four bytes big-endian as ``code`` and sets
``range = FFFF_FFFF``. For each symbol it computes ``r`` and ``step`` as the
encoder does and ``v = code / step``. If ``v`` is at least the cumulative count
of class 32 the symbol is 32, otherwise it is the class with
``cum(k) <= v < cum(k) + f(k)``. It then subtracts ``step * cum(k)`` from
``code``, updates ``range`` as the encoder does, and shifts in a byte while
``range < 2^24``. The value count comes from the trailer. The decoder restores
every test brick bit for bit, which the model checks on every case it writes.

``python3 model/gen_cases.py`` writes the testbench's cases into
``tests/cases/NAME/``:

.. list-table:: Case files
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``beats.hex``
     - one 136-bit word a line: ``[135:132]`` lane (``F`` ends the list),
       ``[131:128]`` flags (bit 0 TLAST), ``[127:0]`` tdata, in the order the
       source sends them
   * - ``expect.hex``
     - one 152-bit word a line: ``[151:148]`` TID (``F`` ends the list),
       ``[147:144]`` flags (bit 0 TLAST), ``[143:128]`` tkeep, ``[127:0]``
       tdata, in order within each TID
   * - ``info.txt``
     - lanes used, bricks, values per lane and planes

Compression ratio is not a target, but we state it for the test data as input
bytes over output bytes (both substreams, trailers and pad bytes included).
``model/gen_cases.py`` writes it into ``tests/cases/workload/info.txt`` for
the case that ``+test=workload`` runs:

.. list-table:: Compression ratio on the workload case
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - Field
     - Ratio
   * - 0
     - smooth, offset 290
     - 2.570
   * - 1
     - smooth, offset 100,000
     - 3.365
   * - 2
     - smooth, crossing zero
     - 1.477

Lane 2 compresses less because its field crosses zero. The float map keeps
the float order, and between two floats of small magnitude and opposite sign
it puts every float of smaller magnitude (about 2 x 10^9 codes between -1e-3
and +1e-3). Near each zero crossing the residuals are therefore large and
carry long tails. The coding loss of class 32
(section Range coder) costs about 0.5 bit a value on every lane.
