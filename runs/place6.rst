Runs place6a and place6b: lane columns over their banks, channels held to 35%
==============================================================================

Commit 184e342, ``make flow-place`` from the synthesis of run place3 (the
RTL is unchanged), with seven threads each, side by side. place6a keeps
``PLACE_DENSITY`` at 0.62; place6b sets it to 0.55 on the command line
(``FLOW_BUILD=build/flow_b PLACE_DENSITY=0.55``).

Changes against place3, each from run grt5's diagnosis (grt5.rst):

- The lane fence columns span each lane's own four banks; the end zones
  for the demux side (west) and the merge (east) shrink from 24 to 10 um
  and come out of the first and last columns only. In place3 the end zones
  shifted every column west of its banks, lane 2's by 6 to 26 um.
- A partial placement blockage holds each of the six collar channels to
  35% density during global placement (``CHANNEL_DENSITY``); the stitching
  hook removes them before legalisation. In place3 the placer had filled
  lane 2's west channel to 82% of its area with the lane's frequency model
  and predictor (probe on place3's database: 1,679 um2 of 2,057 um2, of
  which the collars take about 200).
- The die grows from 351.0 x 175.5 um to 368.28 x 184.14 um (672 rows), so
  that the placed area is 52.5% of the core, below the plan's 54% for the
  routed design.

Both runs placed and legalised (average displacement 2.5 um, at most 25 um).
The floorplan check passes all 18 rules on both, the lane column rule
included (3 regions, no lane beyond 1% outside). Stitching gave 16 chains of
1,061 to 1,062 flops, as before.

Global routing of each placed database by hand (build/grt_probe_a and _b:
layer adjustment 0.25 on M2 to M7, five congestion iterations,
``-allow_congestion``), against 92,600 for cts5's database in run grt5::

    place6a  M4 45, M6 43                        total   88   wirelength 1,440,561 um
    place6b  M4 69, M5 2, M6 149                 total  220   wirelength 1,473,953 um

The overflow left in place6a is a few single-track spots in lane 1's
channels (``bank_rdata`` and the neighbor fetch), which the flow's longer
overflow loop is expected to clear. place6a goes on, at the committed
density of 0.62; place6b's clock tree was run as a fallback.

The picture of place6a is runs/placed.png: the channels hold the collars
and the fetch's read side in strips along the bank pins, and each lane's
logic stays over its banks.
