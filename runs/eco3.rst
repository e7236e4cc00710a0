Runs eco2 to eco4: the post-route ECO on route11's routed database
===================================================================

The post-route ECO (``flow/eco.tcl``; ``make flow-eco-db``, then
``make flow-eco`` for the final report and GDS) ran on a copy of route11's
``6_final.odb`` (``ECO_SOURCE``) with four threads, in build folders of their
own. Route11 has route10's netlist and the old grid. None of the three runs
produced a routed database; what they settled is below.

.. list-table::
   :header-rows: 1

   * - run
     - commit of ``flow/eco.tcl``
     - end
     - what it showed
   * - eco2
     - b399fb1
     - stopped by hand in detailed routing, iteration 0 at 30%
     - the detailed router took the routed database's guides for every
       net: track assignment for about a million wires, and 1,779,507
       violations counted at 30% of its first iteration (the routed nets'
       existing wires against their new ones)
   * - probe
     - eco2's repaired database, a scratch script (not kept) that clears
       the guides of every net that keeps its wires
     - stopped by hand in iteration 0
     - track assignment fell to 6,436 vertical and 4,849 horizontal wires,
       so only the changed nets were routed, with 0 violations at 10%; pin
       access still took 13.8 minutes and iteration 0 still visits the whole
       die, with 34.4 GB resident at 10 to 20% of it on four threads
   * - eco3
     - 8cd1edf (guides cleared, clock steps ahead of repair)
     - killed by the kernel's out-of-memory killer in iteration 0 (0
       violations at 20%), while route12's detailed routing held 43 GB
     - every step ahead of routing on route11's extracted parasitics
       (below)
   * - eco4
     - 522391e's clock steps, a scratch wrapper (not kept)
     - stopped by hand once the clock steps had printed
     - the macro leaves judged at their worst pin and the ``reg_clk`` pad
       count from both corners (below)

The ECO's timing before any change, on its own extraction (the same rules
and cut resistances as sign-off's, both corners loaded, scan controls held
at 0 for setup only), the same in all three::

    eco before: setup -23.3 ps (TNS -769.5 ps, 70 endpoints), hold -5.5 ps (6 endpoints)
    eco before: 889 pins over the slew limit, worst 435.0 ps against 320.0 ps
    eco before: port registers at slow: worst +42.3 ps at u_demux/ready_q$_SDFF_PN1_, 0 of 834 beyond 50 ps
    eco before: port registers at fast: worst +54.9 ps at u_demux/ready_q$_SDFF_PN1_, 76 of 834 beyond 50 ps

Sign-off's run so11 on the same database read +54.9 ps port skew at FF with
the same register, 815 slew pins at SS and -19.8 ps setup in func
(runs/route11.rst).

Clock steps (eco3, then eco4)
-----------------------------

.. code-block:: text

    eco: register clock slew worst 81.0 ps; 2 clock drivers over 55 ps
    eco: clock driver clkbuf_leaf_38_clk_regs (61.3 ps at its worst pin) is BUFx24_ASAP7_75t_L, left
    eco: clock driver clkbuf_leaf_14_clk_regs_early_pad_0 (81.0 ps at its worst pin): BUFx12f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L;
         moved to the median of its 18 sinks (7.72, 129.06 um)
    eco: port registers -9.9 to +54.9 ps from the mean over both corners, centre +22.5 ps; 1 ungated root pads
    eco: 1 ungated root pads of 21.5 ps removed (ungated_clock_pad_0_0), port registers -30.6 to +39.7 ps

The clock slew after the move is known only after routing and extraction
(the ECO's reading of 74.8 ps still has the old wire's parasitics). In
eco3 the macro leaves were judged by their mean pin and pads were
predicted at 18 ps: a leaf given two pads read 87.1 ps against 76.3
predicted, because a pad's new net has no extracted parasitics. Eco4 judges
each leaf at its pin farthest from the window's middle and changes pads only
where no master alone comes within 3.5 ps of it::

    eco: macro leaf macro_clock_buffer_1_1 leads 88.3 ps: BUFx10 with 1 pads -> BUFx24 with 2 pads, predicted 74.8 ps
    eco: macro leaf macro_clock_buffer_1_0 leads 81.1 ps: BUFx10 with 1 pads -> BUFx5 with 0 pads, predicted 76.5 ps
    ...
    eco: macro leaf leads after the change: 71.2 to 80.1 ps (leaf 1_1, with its new pads' nets unextracted)
    eco: reg_clk registers after the register file's clk registers by +98.2 ps (SS, late) and +22.9 ps (FF, early);
         22 pads of 18.0 and 9.0 ps; change -5, predicted worst 21.8 ps
    eco: reg_clk registers after the register file's by +3.7 ps (SS) and -23.8 ps (FF) with 17 pads

Eco3 had counted the ``reg_clk`` pads on the mean of both corners (four
out); eco4's count balances the worse corner.

Repair (eco3)
-------------

``repair_design`` found 150 nets over the slew limit and inserted 204
buffers; setup repair went from -45.1 ps (the flow view, 229 endpoints with
the 25 ps margin) to +11.4 ps; hold repair inserted 254 buffers and ended at
+10.0 ps; no scan input needed a delay cell. 540 cells were new, resized or
moved and the wires of 536 nets were destroyed.

Not run
-------

No ECO run has finished detailed routing, so there is no routed, extracted
result of the ECO and no sign-off run on one. Route12's ECO, run by
``make signoff`` at eedb22d, counted 2,853,113 violations at 60% of its
first iteration and was stopped (runs/route12.rst).
