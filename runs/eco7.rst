Run eco7: the ECO with placement estimates for the nets it changes
===================================================================

Run eco6 (runs/eco6.rst) missed setup by 6.3 ps and left 33 slew pins over
the limit at FF, although its own repair had ended at +25.2 ps setup. The
ECO loads the routed database with its extraction (``read_spef``) and
nothing else, so the resizer has no parasitics source of its own. Every net
that the ECO creates or reconnects then has no parasitics, and the resizer
falls back on wire-load models, which the kit's libraries do not define::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Such a net counts no wire at all, so new buffers, hold cells and clock pads
look faster and lighter than they are once routed.

Probes on eco6's routed database
--------------------------------

Four scratch sessions on a copy of eco6's ``6_final.odb`` with its routed
extraction, both corners loaded, as the ECO loads them (scripts not kept).
Figures are setup in func (scan controls at 0) and hold with them free, as
the ECO reports them:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
     - slew pins over
   * - extraction alone
     - -6.26
     - +6.12
     - 33
   * - every net from placement (``estimate_parasitics -placement``)
     - -54.57
     - -83.83
     - 35
   * - placement, then the extraction read over it
     - -6.26
     - +6.12
     - 33
   * - every net from global routing (``global_route -start_incremental``,
       ``estimate_parasitics -global_routing``)
     - +3.38
     - -10.74
     - 0

Reading the extraction over a placement estimate gives the extraction's
timing to the hundredth of a picosecond, and ``repair_design`` that follows
(20% margin) printed no EST-0027: it found 65 slew violations, inserted 91
buffers and left 7 pins over in its own view. The global-route estimate
cannot serve: the same repair then stopped with ``RSZ-0074 Failed to build
tree from global routes`` on a net whose loaded guides reach three of its
four pins.

First start of eco7 (2402ecd)
-----------------------------

The first start put ``estimate_parasitics -placement`` ahead of reading the
extraction. The estimate makes the estimator follow every database edit, and
the clock steps edit the database directly (pads, master swaps), so
``repair_design`` found those edits pending and stopped::

    [ERROR EST-0104] inconsistent parasitics state

The clock steps' lines up to there were the same as eco6's.

The change (8351822)
--------------------

After each clock step that changes the netlist (the macro leaves, the
``reg_clk`` pads) and before the repair, every net is estimated from
placement, the ECO's first extraction is read over it, and every net whose
pins differ from the routed database's takes its placement estimate again
(``est::estimate_parasitic_net``). The estimate also clears the pending
edits. A probe on eco6's database with one buffer inserted by hand through
the database (94 loads moved to its output) showed the method: 2 nets
re-estimated, the new net at 37.5 fF of wire, and ``repair_design`` then ran
without EST-0104. The extraction reports a warning (STA-1651) for each pin
that is no longer on its net; those nets are the ones estimated again.
