Runs clean1 and clean2: make signoff from an empty build
========================================================

Run clean1 is ``make signoff SIGNOFF_CORES=12`` at 72580a6 in a fresh
checkout with an empty build folder, started at 19:36 beside sign-off run
so19. The flow reached its final report in 2 h 20 min (synthesis 3.5 min,
global placement 8 min, clock tree 12 min, global routing 22 min, detailed
routing 1 h 18 min on eight threads with no violation left after its ninth
pass, peak 47.1 GB resident with the swap file in use). Global routing ended
with no overflow, and detailed routing counted 50,742 violations after its
first pass (route12: 50,441).

The grid script had changed since route12's flow (the row buffers' straps),
so this database is not route12's, and the ECO on it differs from eco9's.
Its own extraction before any change read setup -17.7 ps (21 endpoints),
hold +0.2 ps and 961 pins over the slew limit (eco9 on route12: -11.2 ps, 25
endpoints, -0.4 ps, 933 pins). It split 19 nets of more than 80 loads (eco9
17), and then the incremental global route stopped::

    eco: 19 wide nets of more than 80 loads split
    eco: 1471 cells new, resized or moved, 2439 nets changed; wires of all 132664 routed nets destroyed
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 940 GRT-0232

On route12's database the same step had passed in every ECO run. The
router printed no overflow figures before stopping, so where it found
congestion was not read. From f5e99e4 the ECO runs that step with
``-allow_congestion`` and asks for the router's congestion report, leaving
any congestion to detailed routing, whose result sign-off's routing and DRC
checks judge.

Run clean2 is ``make signoff SIGNOFF_CORES=12`` again in clean1's build
folder, with its checkout moved to f5e99e4, started at 22:11. The commit
changes only the ECO script among the build's inputs, so the flow's stages
were kept (make found nothing to do up to the final report, and the GDS
merge ran again in 15 s on file dates) and the ECO ran again.

In clean2 the router finished with a warning, and the ECO's own line after
it is wrong::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    eco: global route after the changes without congestion

The router writes no congestion report in incremental mode, so the ECO's
test for the report's file cannot see congestion, and its line says none
where GRT-0115 says otherwise. The warning is the router's own word. From
7b62e62 the line is gone from ``flow/eco.tcl``, and the comment there names
the warning as the only sign. Clean2 goes on at f5e99e4 with the line; the
change alters the ECO's stamp, so a ``make signoff`` in this build folder
after it routes the ECO again.
