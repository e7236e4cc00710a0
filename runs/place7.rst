Run place7: rows and core grid 3.5 um off the macros' sides (failed)
====================================================================

Work tree on commit e88614e, not committed: ``MACRO_ROWS_HALO_X`` 3.5 in
place of 0.5, the macro grid's halo ``{3.5 0.5 3.5 0.5}`` in
``flow/pdn.tcl`` (so that the core grid keeps off the macros' sides), and the
channel fences and blockages starting at the row halo. ``make flow-place
FLOW_BUILD=build/flow_next`` from the same synthesis, seven threads. The aim
was to keep cells and straps out of a strip in front of every pin edge, the
cause of run route6's DRT-0255 errors.

The floorplan came out as intended: the nearest core M5 strap lies 3.5 to
8.5 um from every pin edge, and the channel rows start 3.53 um from the
banks (lane 1's bank 2: rows from 204.282 um, edge at 200.752 um).

Global placement then diverged::

    [INFO GPL-1012] Total routability artificial inflation: 16100.63 (+90.31%)
    [INFO GPL-1014] Final placement area: 34520.84 (+93.64%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Run place6a had already needed +74.2% of routability inflation
(weighted routing congestion about 1.12 to 1.13 at each routability
iteration) and converged; with 3 um less of rows on each side of every
channel the placer's routability loop inflated the cells further and
diverged. A second run from a fresh floorplan with the same change and
``GPL_ROUTABILITY_DRIVEN=0`` on the command line diverged as well, with
hardly any inflation::

    [INFO GPL-1014] Final placement area: 18237.00 (+2.30%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

So the routability loop is not the cause; the narrower channel rows, with
the lane fences and the 35% blockages laid over them, are the likely one,
and neither was examined further. The change was not committed. Next: a
smaller halo (about 2 um) or the channel blockage and fence boxes
re-derived for the narrower rows, judged at global placement first.
