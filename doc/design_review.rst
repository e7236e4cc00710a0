=========================
Gazelle-FPC design review
=========================

The plan was reviewed before any design work by working concrete cases through
it, and the table keeps every fault that could be shown with its failing case.
R1 and R2 come from a second reading of the plan. Bench runs are named by their
``+test`` plusarg, and the other entries are sign-off checks or the project's
own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - One ``s_axis_tready`` serves all lanes, so a brick-serial source gets
       0.5 values a cycle instead of the slice's full rate, and a beat for no
       lane or for a lane under BIST would stall the port for good.
     - serious
     - The source sends at most two beats in a row to one lane, and the rate
       for other orders is stated. Beats for no lane or for a lane under BIST
       are accepted, dropped and counted.
     - ``+test=workload``, ``+test=serial``, ``+test=bist_traffic``,
       ``+test=short`` (``s_axis_tdest`` 3 names no lane with three lanes)
   * - DR2
     - Counts that start at 0 or halve by a plain shift reach 0, so an unseen
       class (31, after the first halving) codes with frequency 0 and the rest
       of the lane's output cannot be decoded.
     - serious
     - Counts start at 1 in every brick and halve as ``c - (c >> 1)``.
       Frequency 0 is asserted against, and class 32 absorbs the remainder of
       the range.
     - model round trip, ``+test=specials`` (unseen class after the first
       halving, a zero crossing in a later plane)
   * - DR3
     - A five-byte flush inside the coder loop costs about 6 cycles a brick,
       and a released pending run of N bytes stalls the loop N/2 slots, so a
       lane falls below 0.5 values a cycle.
     - serious
     - The next brick enters the loops in the slot after the last symbol. The
       flush, the trailer and pending runs are absorbed by the byte stage,
       run records and a four-word coded FIFO.
     - ``+test=short`` (back-to-back one-plane bricks without a lost slot),
       ``+test=specials`` (a long ``FF`` run), ``+test=workload``
   * - DR4
     - A lane clock gate stays closed in reset, so the synchronous reset never
       reaches the lane's flops and ``m_axis_tvalid`` is unknown after reset.
     - serious
     - Every gate enable includes the synchronized reset, and the enable's
       flops run on the free clock. The minimum reset length covers the gate's
       latency.
     - four-state simulation, gate-level runs from random starts,
       ``+test=resets``
   * - DR5
     - A main reset during a register read clears the response word while the
       ``reg_clk`` side captures it, and ``reg_rdata`` returns a mix of old and
       zero bits with ``reg_ack`` still rising.
     - serious
     - The request and response words and their capture registers have no
       reset. ``rst_n`` lasts at least three ``reg_clk`` cycles, and the
       outcome of an access in flight is specified.
     - ``+test=resets``
   * - DR6
     - Most ``clk`` flops sit behind four coarsely balanced gates, so the
       ungated port registers land far from the mean arrival. A gate with its
       test enable held at 1 passes no edge in OpenSTA, and shift hold behind
       it is never repaired.
     - serious
     - After CTS a script pads the ungated branches toward the mean. The flow's
       SDC leaves ``scan_en`` and ``test_mode`` free. As built,
       ``flow/clock_balance.tcl`` pads lanes, ungated branch inputs and
       ungated leaves; on run cts13 no port register lies beyond 50 ps in
       any mode or corner (placement parasitics).
     - sign-off clocks: port-register skew in every mode and corner; hold in
       ``shift``
   * - DR7
     - A brick whose values are all class 0 writes no tail word, so a decoder
       that splits on TLAST gives the next brick's tail to it.
     - moderate
     - Every substream closes each brick with a TLAST word of at least one
       valid byte, a pad byte where the brick wrote nothing.
     - ``+test=specials`` (an all ``FFFF_FFFF`` brick, then a normal one),
       model round trip
   * - DR8
     - 265 ``SDFHx1`` need 358 um of row, more than the core's width (346 um
       planned; the core built since run place6 is 365.04 um wide, but the
       row buffers take part of the rows above the band).
     - moderate
     - A band of three rows north of the macro band, in bit order, skipping the
       row buffers.
     - floorplan check in CI
   * - DR9
     - A coder loop cut after the multiply holds a 12 x 12 multiply and its
       carry-propagate add in one cycle, about 1.05 ns at SS.
     - moderate
     - The loop is cut at carry-save form.
     - timing: setup at SS in ``func``
   * - DR10
     - The synchronized reset arrives two or three edges after the pin falls,
       so the ports can complete transfers that the reset then discards.
     - moderate
     - The interface defines when reset begins at each port and what happens
       to the transfers before it.
     - ``+test=resets`` (a transfer on each edge between the pin and the
       synchronized edge, no beat taken before the demux leaves reset, and
       bricks offered in each cycle around the release and coded whole,
       although the lanes leave reset one edge after the demux)
   * - DR11
     - ``s_axis_tready`` decoded from ``s_axis_tdest`` in the same cycle
       leaves about 70 ps after the 450 ps input budget.
     - moderate
     - ``s_axis_tready`` comes from a register of the skid buffer.
     - timing: setup at SS in ``func``
   * - DR12
     - ``test_mode`` drives nothing, so its case analysis matches no path and
       the input is unread.
     - minor
     - ``test_mode`` holds every macro's chip enable and write enable low.
     - structure, scan shift simulation
   * - DR13
     - Stitching by location ends chains at the west edge among the
       synchronizers, and a chain that ends on a first stage fails the
       crossings check.
     - minor
     - Each first stage is stitched directly ahead of its second stage.
     - crossings
   * - DR14
     - Macro clocks 50 ps early at SS are only about 26 ps early at FF, so
       macro inputs still need hold buffers in the collar channels.
     - minor
     - Macro clocks 70 to 80 ps early, a 0.5 um row halo, and the compare
       logic moves north if a channel passes 60%. As built, the channels are
       27.32 um wide with three lanes and hold only the collars, in a fence
       of their own (about 113 um2 a bank). Each lane's macros hang on three
       leaf buffers, each behind a root buffer beside the lane's clock gate,
       whose master and pads the flow chooses from measured arrivals: on run
       cts13 (placement parasitics) the nine leaves lead the mean register
       arrival by 74.2 to 79.1 ps at SS (late arrivals).
     - placement density map, timing: hold at FF, ``make check-macro-lead``
       on the routed design with sign-off's SS parasitics
   * - DR15
     - M5 over the macros is not free, because the macros' M4 supply stripes
       are reached only by M5 vias and the M2 rails need vertical straps.
     - minor
     - M5 straps over the macros and the whole core, with the strap pitch set
       from a count of the tracks left for the pass-through and data.
     - global route overflow, grid
   * - R1
     - A BIST run that ended in mid-brick made the lane code the rest of that
       brick as a new brick, because beats were dropped only while the test
       ran.
     - serious
     - The demux decides at each brick's first beat and keeps the decision
       through TLAST. With a start pending no new brick is admitted, and the
       test starts once the lane is empty.
     - ``+test=bist_traffic``, ``+test=bist_wait`` (every lane emptying in
       each cycle around the start, with done checked against the
       specification's deadline)
   * - R2
     - No sign-off mode times the collar select switching, so a write issued
       in the cycle of a select change could be lost and a good macro
       reported failed.
     - moderate
     - Chip and write enables are inactive on both mux inputs for at least
       four cycles before and after a select change. This is what allows the
       case analysis, and assertions in the collar wrappers check it.
     - ``+test=mbist`` and the assertion

Three-lane change
-----------------

Setting ``NUM_LANES`` to 3 after the trial synthesis changed the architecture,
so the changed plan was reviewed again in the same way, by a reviewer who read
only the requirements and the plan with the change. The findings and what
followed:

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - T1
     - Three lanes carry 1.5 values a cycle, 6 GB/s a slice, so eight slices
       give 48 GB/s of the link's 64 GB/s. The two-cycle loops rule out a
       faster lane.
     - serious
     - None in the block. The requirements accept three lanes after trial
       synthesis, and the shortfall is stated in the specification and the
       integration notes for the chip, which needs more slices or the
       four-lane build.
     - ``+test=workload`` (lane rate), ``+test=serial``
   * - T2
     - Placement reached 57% utilisation on the 347.76 x 172.8 um core of
       run place3, against 54%, before the clock tree and hold buffers.
     - serious
     - The outline is set at RTL freeze from the routed area, as the plan
       says; until then the floorplan check allows 50% to 58%. Since run
       place6 the die is 368.28 x 184.14 um, 52.5% full at placement.
     - floorplan check, checks/utilization.tcl
   * - T3
     - Exclusive lane fences over the whole north band keep top-level
       repair and clock buffers out of the lanes, so nets that cross a lane
       column stay unbuffered.
     - serious
     - The fences hold the lanes only during global placement and are then
       released; the pass-through flops are fixed before placement.
     - runs place3 and cts3
   * - T4
     - One buffer driving a lane's six macro clock pins over 82 um spreads
       their arrivals by about 34 ps and cannot hold the planned lead at FF.
     - moderate
     - A trunk buffer at the lane's clock gate and one leaf for each collar
       channel and for the row buffer.
     - ``make check-macro-lead`` on the routed design
   * - T5
     - The macro clock buffer on the clock gate's output adds about 46 ps to
       the whole lane at SS.
     - moderate
     - The gate drives one trunk buffer pin placed beside it.
     - sign-off clocks: port-register skew at every corner
   * - T6
     - The channel arithmetic leaves 0.36 um (6.7 sites) between the last
       bank and the core edge.
     - minor
     - Not fixed yet; the sliver is left to the floorplan at RTL freeze.
     - not covered
