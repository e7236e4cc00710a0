# Gazelle-FPC

Gazelle-FPC is one compression slice of a storage offload chip. It takes bricks
of FP32 values (planes of 64 x 64, any depth) on a 128-bit AXI4-Stream,
compresses each brick losslessly with 3D Lorenzo prediction and adaptive range
coding in one of three lanes, and sends each lane's coded and tail substreams
out on a second 128-bit stream. Each lane holds the previous plane in four
256x128 SRAMs and one 64x64 row buffer, with a BIST collar at every macro and a
March C- controller per lane. The block is hardened flat in ASAP7 at 1.0 GHz
with OpenROAD-flow-scripts and our own floorplan, grid, scan and clock hooks.

![placed layout, run place13: macros grey, lanes 0 to 2 red, blue and green (each lane's collars in its two channels), shared logic yellow (the merge top right)](runs/placed.png)

The design is **not signed off**. The table below gives each target with the
figure measured, the commit and the run that gave it.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| lane rate, sustained workload | at least 0.5 values a cycle | 0.50000 (slowest lane) | b52e332, `signoff --only bench` | closed on RTL |
| March C- on every macro | under 40,000 cycles | 5,144, every macro passes; a planted stuck bit fails only its macro | b52e332, `+test=mbist`, `+test=mbist_stuck` | closed on RTL; on cts5's netlist in gatesim (below) |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs; 100% lines, 100% branches; 29 of 30 and 19 of 20 (mutant 14, the range register's reset value, never reaches an output; mutant 110, a row-buffer read in the first plane, whose data the fetch masks there, since that plane has no plane below) | dfe22b9, `signoff --only lock,design,bench,coverage,mutants` (run place10) | closed on RTL; both survivors are equivalent by our reasoning, not by a proof |
| bench on the netlists (gatesim) | every run passes from random and all-ones starts | 22 of 22 items (11 runs on the synthesised netlist and on cts5's netlist) | 03a00d8 netlist, run in runs/netlist_probe.rst | closed before routing; not run on a routed netlist |
| netlist equal to synthesis (equiv) | proved | 6 of 6 items, cts5's netlist | runs/netlist_probe.rst | closed before routing |
| netlist against the RTL (rtl) | proved | 7 of 7 items on the synthesised netlist of 2baa1af (packed register arrays), 33 of 53,650 points on random cycles; cts5's older netlist failed 4 of 6 | 2baa1af, run place8 (runs/place8.rst) | open until run on a routed netlist (pending) |
| structure, crossings | nothing unlisted | pass once the crossings and unread write bits were listed | 184e342, runs/netlist_probe.rst | closed before routing |
| four-state run after reset | no unknown control output | passes; fails on two broken copies | b52e332, `checks/four_state/run.sh` | closed on RTL |
| size | at most 97,500 logic cells | 116,660 logic cells, 128,450 in all | b52e332, `signoff --only size` | open (pending) |
| setup, func and mbist at SS | WNS 0 with 5% OCV | placed, ideal clocks: +0.51 ps, TNS 0 (`make flow-placed-timing`); after the tree and repair +0.165 ps, at global route after repair +0.274 ps (flow view, scan enables held at 0) | f00e57d, place13; 5c7dd05, cts13, grt13 | placed bar of -50 ps met; sign-off open (not routed) |
| hold at FF, every mode | 0 | +0.069 ps after the tree (1,412 hold buffers); -16.2 ps at global route, 30 scan inputs that the repair left (flow view, scan enables free) | 5c7dd05, cts13, grt13 | open: not extracted |
| shift at 200 MHz | WNS 0 | +949.4 ps placed, ideal clocks | f00e57d, place13 | open: not routed |
| port-register skew | within 50 ps of the mean | cts13 tree (placement parasitics, clock wires on M5): worst +13.4 ps at SS and +43.7 ps at FF, none of 834 beyond 50 ps in any mode; insertion 375 to 523 ps at SS (mean 452) | 5c7dd05, cts13, `make check-port-skew` | passes on the tree; open until extracted |
| macro clock lead (plan) | 70 to 80 ps ahead of the mean | 74.2 to 79.1 ps over the nine leaves (banks and row buffers), late arrivals at SS, placement parasitics | 5c7dd05, cts13 | met on the tree; open until extracted |
| 50 ps setup margin at macros | 50 ps | 538.9 ps in, 642.7 ps out (placed, ideal clocks; 192 macro input pins untimed) | f00e57d, place13, `checks/macro_margin.tcl` | open: not read on extracted parasitics |
| SLVT share | at most 35% of cells | 24.2% (placed) | f00e57d, place13, `checks/vt_share.tcl` | open until routed |
| utilisation, 2:1 outline | 54%, die twice as wide as tall | 54.08% of the 365.04 x 181.44 um core on the 368.28 x 184.14 um die, with every cell of the routed netlist (35,819 um2 with the macros) | 184e342, route6 (`checks/utilization.tcl` on 5_1_grt.odb) | closed on the routed netlist |
| scan | 16 chains within 5%, every flop | 16 chains of 1,060 to 1,061 flops (0.09%), 16,975 flops, three lockup latches | f00e57d, place13 | closed at placement; flush not run on the routed netlist |
| floorplan and settings | the check's rules | all 18 rules pass, lane columns and channel fences included; utilisation 53.5% placed; the negative test fails as it must | f00e57d, place13, `make check-floorplan` | closed at placement |
| constraints before routing | `signoff --early` | lock, placement, exceptions, constrained, sdc pass | f00e57d, place13 | closed at placement |
| static IR drop | 2.5% a rail | not measured | | open |
| routing on M2 to M7, DRC, LVS | no violation | global route without overflow on place13 (grt13, 1,323,163 um) and place12 (grt12); detailed routing of place12's database (run route9, 8 threads): 91,367 violations after the first iteration, 21,970 after the sixth, 69% of them in the lane columns just north of the band and 30% in the collar patches, nearly all naming the neighbor fetch; route8 on the old floorplan: 88,268, then 15,768 after iteration 5, 98% in the collar channels | grt13, route9, route8 | open: not routed |

There is no routed database yet, so no GDS, extraction, hand-off views or
whole sign-off run (`make signoff`). The floorplan changed in this pass
(runs/place11.rst): each collar channel now holds only the collars of its two
banks, in a fence of their own clear of a 3 um strip in front of each pin
edge, the lane logic stays in the lane columns above the band, and the merge
is fenced beside the `m_axis` pins. The RTL of dfe22b9 places at +0.51 ps at
SS with ideal clocks (run place13). Its clock tree (run cts13,
runs/cts11.rst) hangs every macro leaf 74.2 to 79.1 ps ahead of the mean
register arrival, the plan's window, and pads the ungated branches so that
the port-register check passes in every mode and corner. Global routing of
this placement has no overflow (run grt13). After its repair
(612 buffers for slew, setup repaired with the scan enables held at 0), setup
in the flow view is +0.274 ps; hold is -16.2 ps at 30 scan inputs (worst
`g_lane[1].u_lane/u_fetch/row_waddr[2]`, one chain step from the row
buffer's read register; the same step meets +8.5 ps with placement
parasitics), which the hold repair left (RSZ-0066, no buffer inserted, cause
not found). Shift-mode hold at sign-off will judge it.

Detailed routing is the main open item. The route needs about 48 GB of
memory with swap behind it: the router's peaks come from its batches of
work, not from its thread count, and reached 41 to 44 GB (40 GB of
swap was added by hand; the flow does not set it up). On the old floorplan (run route8)
the violations fell slowly, 88,268 after the first iteration and 15,768
after the sixth, with 98% of them in lane 1's collar channels. On the new
floorplan (run route9, on the database of runs place12, cts12 and grt12,
which differs from place13's in the merge's fence, the second repair after
legalisation and the clock tree's port padding) the counts follow
route8's, somewhat above them: 91,367 after the first iteration, then
43,798, 38,821, 26,611, 23,519 and 21,970 (runs/route9.rst), so emptying the
channels of lane logic has not changed how fast the router converges. After
iteration 5 (21,970), 69% of the markers lie in the lane columns just north
of the band, west of each row buffer, and 30% in the collar patches in the
channels; the neighbor fetch's nets are named in nearly all of them. The
fetch, which gathers four banks' and the row buffer's read data there, and
the collars, packed at full density beside the middle banks' pins, are the
next thing to spread.



The die of 368.28 x 184.14 um is the outline for RTL freeze: with every repair
buffer in, the cells and macros of route6 filled 54.08% of the core, the
plan's utilisation, and place13 fills 53.5% placed. The logic checks ran on
the unrouted netlist of run cts5 (runs/netlist_probe.rst): equiv and gatesim
pass; rtl passes on the synthesised netlist of 2baa1af. The design is flat,
so flat timing across a hierarchy does not apply. Open items with their
figures stand in `signoff/pending`; runs/index.rst lists every run.

## Known weaknesses of the checks

- The BIST start sweep in `+test=bist_traffic` meets every cycle of a lane's
  eight-cycle idle wait by holding a warm-up brick's output one cycle longer
  for each phase, which moves the lane's gated clock by one cycle. Nothing at
  the ports confirms the phase, so a change to the lane clock gating could
  shrink what the sweep covers without any failure. The sweep around a
  brick's TLAST runs on lane 0 at one phase only.
- Mutants 14 and 110 survive and are equivalent by our reading of the RTL
  (table above); neither has a proof.
- The bench checks BIST_RESULT's length of exactly 5,144 cycles, but not the
  time from the BIST_START write to the done flag, which the documents fix
  only up to the register bridge's latency.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `gazelle_fpc` |
| tb/ | the self-checking bench and our SRAM and clock-gate simulation models |
| model/ | the reference encoder and decoder, its tests, and the case generator |
| tests/cases/ | bench inputs and expected outputs written by `model/gen_cases.py` |
| constraints/ | one SDC per mode (func, shift, mbist) and the flow's SDC |
| flow/ | ORFS configuration and hook scripts (floorplan, grid, scan, clock tree, views) |
| checks/ | our own scripts for what sign-off does not measure, each with a negative test |
| signoff/ | sign-off configuration, the locked limits and the open items (`pending`) |
| doc/ | specification, interface, design review, test structure, integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD-flow-scripts (with OpenROAD and Yosys with
read_slang), Verilator 5, Icarus Verilog, Python 3 with docutils, and the
installed `signoff` command, which is the project's sign-off. Only a SIGNOFF
PASS from `signoff run signoff/gazelle_fpc.toml` signs the block off.

## Test command

    make ci

This runs the model's tests, the document check, `signoff run --only
lock,design,bench,mutants`, the flow through placement, the floorplan check
and its negative test, and `signoff run --early` on the placed database.
`.ci/run` installs what it needs and calls it. The flow through placement
takes about 22 minutes on 7 cores (run place13: floorplan and grid 2
minutes, global placement with scan stitching 12, repair and legalisation 8),
so CI as a whole runs over the 20 minutes that it aims at.

`make signoff` rebuilds every result from a clean checkout: the flow to GDS,
the hand-off views (`make views`), the whole sign-off run and our own scripts
(`make own-checks`). It takes hours and runs outside CI. At present it stops
in detailed routing, whose violations fall too slowly (runs/route8.rst), so it
has not yet run to the end. `make signoff-record` is the same sign-off run with `--record`, which
writes the run's main figures to runs/signoff.csv for the record check.
