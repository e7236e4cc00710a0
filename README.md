# Gazelle-FPC

Gazelle-FPC is one compression slice of a storage offload chip. It takes bricks
of FP32 values (planes of 64 x 64, any depth) on a 128-bit AXI4-Stream,
compresses each brick losslessly with 3D Lorenzo prediction and adaptive range
coding in one of three lanes, and sends each lane's coded and tail substreams
out on a second 128-bit stream. Each lane holds the previous plane in four
256x128 SRAMs and one 64x64 row buffer, with a BIST collar at every macro and a
March C- controller per lane. The block is hardened flat in ASAP7 at 1.0 GHz
with OpenROAD-flow-scripts and our own floorplan, grid, scan and clock hooks.

![placed layout, run route11: macros grey, lanes 0 to 2 red, blue and green (each lane's collars in its two channels), shared logic yellow (the merge top right); each row buffer at its lane's east end above the band](runs/placed.png)

![routed layout, run mend6 (the final report's routing view of the swap stage's database, scaled down by `make flow-routed-image`): the post-route ECO routed every net again with no violation left](runs/routed.png)

**Commit 3492d65 is signed off.** Run mend6, `make signoff
SIGNOFF_CORES=12 SIGNOFF_RECORD=1` at 3492d65, ended in **SIGNOFF PASS**:
28 checks passing over `func`, `shift` and `mbist`, with power and static
IR drop judged at SS, no sign-off item pending, and frozen, antenna,
rebuilt, levels, faults and record not applicable (record because the run
wrote its figures to runs/signoff.csv). Our own scripts passed beside it,
and each of their negative tests failed as it must (runs/mend6.rst). Every
figure in the table below is that run's unless its row names another.
Commits after 3492d65 change only documents and run records.

Mend6 was not a run from an empty folder. It took on the build folder of
runs mend4 (synthesis to global routing from an empty folder at 8101f75)
and mend5 (the flow's one-pass detailed routing, final report and the
post-route ECO at f6f905c). Between 8101f75 and 3492d65 the flow's inputs
differ only in the routing setting under which mend5 routed and in the
swap stage's script; `ECO_SOURCE` named the base results by their real
path, so make did not ask the stock flow (which goes by file dates), kept
the ECO's routed database by its content stamp, and ran the swap stage,
the final report and GDS, the views, the sign-off run and our own scripts.
No `make signoff` from an empty folder has run at 3492d65; by the stage
times of mend4 to mend6 one takes about 5 h on this machine.

What the layout of 3492d65 holds against release 1.0:

- The merge sent two words of one TID on consecutive edges after a stall
  of `m_axis_tready` (interface document, section Output stream).
  `m_axis_tvalid` now comes from a register that holds the head back for
  one cycle after a word of its TID left (61f5c53).
- The tail packer closed a brick whose tail bits filled a word before its
  last value with an empty TLAST word (keep 0000). A full word now waits
  for a later field or the brick's end (61f5c53).
- The bench checks both rules at the port in every test, with
  `+test=stall_spacing` and `+test=tail_boundary`, which fail on the RTL
  before the mends (runs/mend1.rst).
- Static IR drop is judged at SS (`[power] corner = "SS"` in the locked
  limits). Release 1.0's grid read 2.69% on `VDD` there (run irpre1); the
  M8 and M9 straps are now 1.7 um wide and the row buffers' M5 straps
  0.216 um (0fe2961, runs/mend1.rst). Mend6 reads 2.34% on `VDD` and
  1.90% on `VSS`.
- The post-route ECO splits every net of more than 80 loads, whatever the
  loads' spread (24cdfac): mend2 left 52 slew pins on a net of 118 loads
  within 9.0 x 18.9 um (runs/mend2.rst, runs/mend3.rst).
- The flow's detailed routing ends after its first pass (f6f905c), and
  `make signoff` runs our own scripts beside the sign-off run (3747343).
- The swap stage passes its setup and hold targets in ps, gives a path
  still under target its registers' SLVT twins, and may give a macro
  clock chain's cells any flavour (3492d65): on mend5's ECO database it
  had left setup at -0.9 ps and one macro clock pin at 80.6 ps, and
  mend6 reads +3.3 ps with every pin inside (runs/mend6.rst).

Release 1.0 is commit 84d1848 (run release1, SIGNOFF PASS with power and IR
at TT; runs/release1.rst). It has the two faults above, and its grid misses
the drop at SS. `make signoff` peaks at 47.7 GB in detailed routing, above
the 40 GB that a 48 GB machine leaves without swap, so it needs the swap
file that this machine has (`route_memory` in `signoff/pending`).

The table gives each target with the figure measured, the commit and the
run that gave it. The hand-off views are mend6's (`make views` inside its
`make signoff`), and the integration and test structure notes give mend6's
figures, with their pin, macro and chain tables generated from its final
database (`make doc-tables DOC_RUN=mend6`).

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| lane rate, sustained workload | at least 0.5 values a cycle | 0.50000 (slowest lane); brick-serial 0.50266 | 3492d65, run mend6 | closed |
| March C- on every macro | under 40,000 cycles | 5,144, every macro passes; a planted stuck bit fails only its macro (lane 2's bank 1, lane 0's row buffer); the MBIST runs pass on the routed netlist in gatesim, every lane reading `1418_0003` | 3492d65, run mend6 (bench and gatesim) | closed |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | bench 16 of 16 items in 12 runs, with the port checks in every test and `+test=stall_spacing,tail_boundary` beside `backpressure`; coverage 6 of 6 (100% of lines and branches); mutants 2 of 2 (30 of 30 and 19 of 20 caught; control mutant 109 survives) | 3492d65, run mend6; the two new tests fail on the RTL of 84d1848 (runs/mend1.rst) | closed; survivor 109 is equivalent by our reading, not by a proof |
| bench on the netlists (gatesim) | every run passes from random and all-ones starts | 24 of 24 items, synthesised and routed netlists, the MBIST runs included | 3492d65, run mend6 | closed |
| netlist equal to synthesis (equiv) | proved | 6 of 6 items, routed netlist | 3492d65, run mend6 | closed |
| netlist against the RTL (rtl) | proved | 7 of 7 items on the routed netlist, with scan_en and test_mode at 0; 54 of 17,103 registers' next states rest on 64 random runs of 20,000 cycles, not on a proof | 3492d65, run mend6 | closed by the check |
| structure, crossings | nothing unlisted | structure 7 of 7, crossings 9 of 9 on the routed netlist | 3492d65, run mend6 | closed |
| four-state run after reset | no unknown control output | passes; fails on two broken copies (`make four-state four-state-negative`) | 3492d65, our own scripts in run mend6 | closed on RTL (see the weaknesses below) |
| size | at most 255,000 cells (1.5 x the corrected estimate of 170,000) | 116,965 cells counted by the check (buffers and ties aside), 128,755 after synthesis, 2 of 2 items | 3492d65, run mend6 | closed |
| setup, func and mbist at SS | WNS 0 with 5% OCV | +3.3 ps (lane 1's fetch, `in_flight_q[1]` to `value_u[10]`), as the swap stage's own extraction read; mend5's swap stage, before 3492d65, had left -0.9 ps on the same paths | 3492d65, run mend6 | closed, with 3.3 ps to spare |
| hold, func and mbist | 0 | +3.2 ps at FF (lane 1's coded packer, `work_run_value[4]` to the scan input of `chunk_data[66]`), +12.6 ps at TT, +18.4 ps at SS | 3492d65, run mend6 | closed, with 3.2 ps to spare at FF |
| hold, shift | 0 | +3.2 ps at FF, +12.6 ps at TT, +18.4 ps at SS (the same paths); the crossings repaired with 50 ps of hold uncertainty in the ECO | 3492d65, run mend6 | closed |
| shift at 200 MHz, setup | WNS 0 | +517.1 ps at SS | 3492d65, run mend6 | closed |
| port-register skew | within 50 ps of the mean | passes in every mode and corner: -29.6 ps at SS (`u_passthrough/out_data[253]`), +32.6 ps at TT, +42.8 ps at FF (`u_demux/spare_data_q[91]`) | 3492d65, run mend6 | closed |
| clock slew | 60 ps | 35.5 ps at TT (`u_passthrough/out_data[185]`), 0 of 16,986 pins over | 3492d65, run mend6 | closed |
| data slew | Liberty's 0.32 ns | 0 pins over at SS, TT and FF; worst 0.3029 ns at SS (lane 2's fetch, `_08334_/A2`), 0.2907 ns at FF. The ECO split 13 nets of more than 80 loads, and the swap stage gave one slew driver its SLVT twin | 3492d65, run mend6 | closed |
| macro clock lead (plan) | 70 to 80 ps ahead of the mean | 70.7 to 79.2 ps over the 18 macro clock pins, 0 outside, on sign-off's SS parasitics (`make check-macro-lead`); the swap stage set four chains, one of them with an SLVT and an RVT twin (mend5 left one pin at 80.6 ps) | 3492d65, our own scripts in run mend6 | closed, 0.7 ps inside at lane 0's bank 3 and 0.8 ps at lane 1's bank 0; negative test fails as it must |
| 50 ps setup margin at macros | 50 ps | 506.2 ps in, 694.8 ps out, 0 of 3,618 pins under 50 ps (192 macro input pins untimed) | 3492d65, our own scripts in run mend6 | closed; negative test fails as it must |
| SLVT share | at most 35% of cells | 23.36% of 133,079 cells | 3492d65, `make check-vt-share` in run mend6 | closed; negative test fails as it must |
| utilisation, 2:1 outline | 54% within one point, die twice as wide as tall | 54.28% of the 368.82 x 182.52 um core of the 372.06 x 186.03 um outline | 3492d65, `make check-utilization` in run mend6 | closed; negative test fails as it must |
| LEF abstract against the database | every port's name, side, order, layer and place | 926 signal pins and 205 supply pin shapes pass; the negative test (two pins swapped) fails | 3492d65, views of run mend6, `make check-lef-pins` | closed |
| Liberty model against flat timing | within 5 ps at every stream, pass-through and register port | passes at SS, TT and FF: every port within 0.05 ps, with a late and an early model read as a pair; both negative tests fail as they must (the late model read as the early one: `m_axis_tvalid` hold +283.7 ps off at SS) | 3492d65, views of run mend6, `make check-liberty-model` | closed on `func`; the tables are exact at the 5 fF load only, and the check reads the flat timing the models are filled from (weaknesses below) |
| CI time | 20 minutes | 980 s on the CI service for 7e9a818, the last landing; 2,098 s for 0401b2b, which changed only documents, and 1,066 s for the landing before it. Why 0401b2b took twice as long was not read: the service keeps no log of a run that passed | 7e9a818 and 0401b2b, CI service | closed on the last landing; the one slow landing is not explained |
| scan | 16 chains within 5%, every flop | 16 chains of 1,061 to 1,062 flops; the flush through all 16 chains of the routed netlist passes, and fails on chains 2 and 9 with two flops swapped | 3492d65, `make check-scan-flush` in run mend6 | closed |
| floorplan and settings | the check's rules | all 18 rules pass at global placement (utilisation 50.4%, 16,982 scan flops on 16 chains of 1,061 to 1,062); the negative test fails on the macro orientation rule; the strap check passes (M5 459 of 4,176 tracks over the banks, M7 400 of 3,132) and its negative test fails | d63dfbd (the checks of 3492d65), run floor6 on the globally placed database of mend6's build (made by run mend4; floor4 at 8101f75 read the same) | closed at global placement |
| constraints | `signoff --early`, and the whole run's sdc, exceptions, constrained | early run on the globally placed database of mend6's build: lock 2 of 2, placement 2 of 2, exceptions 3 of 3, constrained 26 of 26, sdc 33 of 33; the whole run: sdc 33 of 33, exceptions 3 of 3, constrained 26 of 26 | d63dfbd (the constraints of 3492d65), run early6 (early4 at 8101f75 read the same); 3492d65, run mend6 | closed |
| power, sustained workload | reported | 121.9 mW at SS (0.63 V, 100 C) at 1.0 GHz in func on the bench's workload, sign-off's power check: clock network 19.2, registers 18.1, logic 14.9, macros 69.6 mW; leakage 4.8 mW. Activity without cell delays, so no glitch power; macro power only as their views and the estimate state | 3492d65, run mend6 | measured at SS |
| static IR drop | 2.5% a rail at SS | VDD 2.3446% (14.8 mV) at lane 2's row buffer and VSS 1.9025% (12.0 mV) at `macro_clock_buffer_0_2`, at SS with bump-site sources; release 1.0's grid read VDD 2.69% at SS (run irpre1) | 3492d65, run mend6 | closed at SS, with 0.98 mV to spare on VDD |
| routing on M2 to M7, DRC, LVS | no violation | the ECO's detailed routing ends with none after its ninth pass; sign-off's routing 6 of 6, DRC 3 of 3 and LVS 7 of 7 pass | 3492d65, run mend6 (the ECO's routing: f6f905c, run mend5) | closed |
| detailed routing memory | about 40 GB (a 48 GB machine without swap) | 47.7 GB at the router's peak in the first pass of the flow's routing of mend6's build (run mend4) and in its ECO (run mend5), both on twelve threads; 47.1 GB in the flow's routing step and 47.6 GB in the ECO's on eight threads with the swap file in use (clean1, clean2); 43.9 GB on eight threads in route12's routing step (42.9 on ten, 44.7 on twelve, 45.4 GB in the first iteration on four, run drt4) | 8101f75, mend4; f6f905c, mend5; 72580a6 and f5e99e4, clean1 and clean2; route12, drt4 | open (`signoff/pending`, our own row): no thread count brings it under 40 GB (runs/vt3.rst) |

The last whole sign-off run is mend6's at 3492d65: **SIGNOFF PASS**, 28
checks passing (slack's 54 timing items, electrical's 19, routing, DRC, LVS,
clocks, IR, power and gatesim among them), with frozen, antenna, rebuilt,
levels, faults and record not applicable, and no sign-off item pending.
Our own scripts pass on its database. Release1 at 84d1848 had passed 29
checks, record among them, with power and IR at TT; clean3 at e6b1815 had
given the same verdict and figures. Run so19 on vt5 had passed 28 checks
(record then not applicable); so18 on vt4 had ended in SIGNOFF OPEN on 3
slew pins at FF (runs/eco8.rst), so17 on vt3 on 23 (runs/vt3.rst); so16 on
vt2 failed slack only on a stale pending row; so15 on vt1 was stopped after
LVS found ten M2 wires missing from a GDS that the swap stage had written
after its extraction (runs/eco7.rst).

Since route10, at the causes that its reports showed:

- Each row buffer moved from the middle of its lane, where it blocked the
  neighbor fetch's gather region, to the lane's east end above the band, and
  placement runs at a density of 0.55 from the lanes' measured fill, on the
  372.06 x 186.03 um outline (runs route11 and route12). Detailed routing
  ends with no violation (route11 after nine iterations; route10 left
  14,967), and on route11 sign-off's routing, DRC and LVS checks pass
  (run so11, runs/route11.rst).
- Each lane takes the main reset through a registered copy of its own
  (route10's worst setup path ran from the reset synchroniser across the
  die); the specification, the bench's reset checks and the four-state run
  follow it, and route12 is the first layout with it.
- The grid places its straps from the macro pin edges, so nothing is cut in
  front of a pin, with a denser M8/M9 mesh (run ir1: 2.14% and 2.19% on
  route10's database against 5.06% and 6.27%); route12 routes with it with
  no pin left without access.
- A post-route ECO (`flow/eco.tcl`, `make flow-eco-db`, part of
  `make signoff` from 75692d6) works on the routed database with its own
  extraction, which matches sign-off's slack (eco5: +14.0 ps setup and
  +7.2 ps hold, the same as so13): clock drivers over the clock slew goal
  are upsized, moved to the middle of their sinks and, from 7188c30, split;
  the ungated branches' root pads come out where the port registers sit
  late; the macro leaves and the `reg_clk` root pads are set again on
  extracted parasitics; slew, setup and hold are repaired, and hold across
  `clk` and `reg_clk` with the shift controls on; the grid is built again
  from `flow/pdn.tcl`; then every signal wire is destroyed and every net is
  routed again from its global-route guides. Rerouting only the changed
  nets over the kept wires had counted millions of violations (eco2 to
  eco4, route12); routing every net again ended with none (eco5, 1 h 32 min
  on eight threads).
- A threshold-voltage swap stage (`flow/eco_vt.tcl`, `make flow-eco-vt`)
  follows the ECO: the cells of data paths under +2 ps setup and the
  drivers of pins over the slew limit take their SLVT twins, which differ
  only in the implant layers, so no wire moves and the stage's extraction is
  sign-off's. On eco6 it swapped 38 cells and took setup from -6.3 to
  +17.9 ps (runs/eco7.rst). From 7e9bbdf it first sets the macro clock
  lead: a lane's macro clock chain (the buffers between its clock gate and
  its macros, which clock nothing else) with a pin outside 70 to 80 ps takes
  the SLVT swaps that bring it nearest 75 ps (vt3 to vt5: one buffer in
  each of two chains, runs/vt3.rst).
  From e6b1815 it ends with a hold step: a path under 1 ps of hold slack
  steps its cells and launching register to the next slower flavour where
  func setup through them stays above 2 ps (runs/clean1.rst). From 3492d65
  its targets reach the timer in ps (up to then, as 2e-12 and 1e-12 in a
  session whose unit is the ps, they held every round to paths under
  0 ps); a path still under target with every data cell swapped gives its
  capturing and launching registers their SLVT twins, and its launching
  clock leaf where that gains setup and keeps hold; and a macro clock
  chain's cells may take any of the three flavours, so that a chain can
  also lead less (mend5 left one pin at 80.6 ps; runs/mend6.rst).
- From fcbe05b the ECO splits the load of every net of more than 90 loads
  spread over more than 25 um before it routes again: such nets' far pins
  were set by their wires (vt3: 12.5 ps at the driver, 331 ps at the far
  pin at FF). Run eco8 split 11 nets and vt4 left 3 slew pins of 23
  (runs/eco8.rst). From 132305d the bound is 80 loads: run eco9 split 17
  nets, and vt5 leaves no pin over the limit (runs/eco9.rst). From 24cdfac
  the loads' spread is no condition: mend2 left 52 slew pins on a net of
  118 loads within 9.0 x 18.9 um, and mend3 split 13 nets and left none
  (runs/mend3.rst).
- The row buffers' M5 straps stand at 0.9 um (2.7 um before): VDD drop
  2.69% -> 2.24% at TT (runs/eco5.rst).
- With the drop judged at SS, the M8 and M9 straps are 1.7 um wide (1.6
  before), the widest that their 5.4 um pitch allows, and the row buffers'
  M5 straps 0.216 um (0.12 before): VDD 2.69% -> 2.34% at SS in sign-off's
  ir check on mend1's database with the grid rebuilt by `flow/ir_trial.tcl`
  (runs/mend1.rst; the script stays in the tree outside make and CI, and
  ran at 0fe2961), 2.34% on mend2's routed database after its ECO (run
  irm2, runs/mend2.rst), and 2.34% on mend6's final database (VSS 1.90%).
- Sign-off's clocks check measures port skew, so our own port-skew script is
  gone; the macro clock lead is read on extracted parasitics
  (`make check-macro-lead`); CI stops after global placement.

Detailed routing peaks at 43 GB or more in its first iteration whatever the
thread count (44.7 GB on twelve threads in route10, 42.9 GB on ten in
route11, 43.9 GB on eight in route12, 45.4 GB on four in drt4, 47.7 GB in
eco9's session; in the build from an empty folder 47.1 GB in the flow's
routing step and 47.6 GB in the ECO's, both on eight threads): the router
holds a whole batch of workers at once (runs/route12.rst, runs/vt3.rst). That is above the 40 GB that a fresh
machine of this size leaves without swap; 40 GB of swap was added by hand
here, and the flow does not set it up.

## RTL freeze

The RTL is frozen from 99d4fc0 (rtl/ of dfe22b9). Three changes have been
made since. Each lane takes a registered copy of the synchronised main
reset (f8f944d), because route10's worst setup path ran from the reset
synchroniser to lane 2's coded packer. The merge's `m_axis_tvalid` comes
from a register that holds a head back for one cycle after a word of its
TID left, and the tail packer holds a word filled to exactly 128 bits until
a later field or the brick's end decides its TLAST (61f5c53), because the
bench's port checks (`+test=stall_spacing`, `+test=tail_boundary`) showed
one TID on consecutive edges after a stall and an empty TLAST word. From here on CI also runs coverage
(`make function`: `signoff run --only lock,design,bench,coverage,mutants`),
and an RTL change needs a reason from a report, a review or a failing test.
Size, the one item that called for RTL work at the freeze, passes against
the corrected estimate (170,000 cells, bar 255,000).

Routed area at the freeze (run route10, `checks/utilization.tcl` on
`6_final.odb`): standard cells with taps and repair buffers 18,768.0 um2
(130,994 cells and 8,447 taps), macros 17,556.0 um2, together 36,324.0 um2,
without fill and decap; 55.09% of the 365.04 x 180.63 um core of the
present 368.28 x 184.14 um die. The 2:1 outline that gives 54% is
372.06 x 186.03 um (`FLOOR_HEIGHT` 186.03 on the row grid, 53.96%), which
is the die-area goal (69,000 to 69,250 um2), and the flow builds it from
run route11 on.

The design is flat, so flat timing across a hierarchy does not apply. Open
items stand in `signoff/pending` with their figures. No sign-off item is
open on mend6, and the file holds one row of our own, the routing memory
(`route_memory`), which sign-off does not judge. runs/index.rst lists
every run.

## Known weaknesses of the checks

- The bench's port checks hold every test to the framing table's keep rule
  and to one word at most every two cycles for each TID, but not to the
  rule that bytes outside `m_axis_tkeep` are zero: the word comparison masks
  data with keep. The check that a word without TLAST has a full keep has
  not been seen to fail, since no fault of the RTL breaks it.
- The merge holds a head back for a cycle after a word of its TID left even
  when another source has a word ready, so the port can idle for that
  cycle. The lane rate stays 0.5 (bench), and the specification allows it.
  A tail word filled to exactly 128 bits can wait through a run of class-0
  values until the brick's end, and the lane shows busy meanwhile.
- CI's floorplan check reads the database before legalisation. It counts
  a collar cell that global placement leaves over its own lane's banks as
  inside (3,188 of them in runs ci1 and ci2), and it cannot see a cell that
  legalisation moves out of its region. Its utilisation bound of 50% to 58%
  is a coarse guard: route10's cells at global placement would fill 50.3%
  of the core of the 372.06 x 186.03 um outline, close to its floor.

- `make check-macro-lead-negative` narrows the window to 85 to 95 ps. On
  vt3 to vt5, clean3 and mend6 the check passes (71.5 to 79.5, 71.8 to 79.8,
  71.0 to 78.9, 71.9 to 79.8 and 70.7 to 79.2 ps) and the
  narrowed window fails, as it must; on route10 to vt2, where pins already lay outside 70 to 80 ps,
  the negative test showed nothing beyond the check itself.
- Until 83539fc, the macro clock lead and macro margin
  checks read sign-off's SPEF with its own hierarchy divider ('|'). Names
  of the flat database that hold a '/' (the lanes' clock tree buffers) were
  then not found, 1,901 drivers had no parasitics, and the lead read about
  40 ps low: 26.6 to 41.0 ps on route12 and 8.7 to 39.0 ps on route10,
  figures that the earlier records give. Both checks now read with '/' and
  fail when any driver other than the clock tree's dummy loads and input
  ports stays unannotated (`make check-extracted-negative` renames the
  lanes' gated clock nets and fails). Route10's figures were not read
  again.
- The post-route ECO judges the nets that it changes without parasitics
  until they are routed (OpenROAD's EST-0027 with the extraction loaded),
  and then routes every net again, so its own figures are a forecast: eco5,
  eco6 and eco7 each ended their repair with setup met and came out 20 to
  50 ps lower once routed. Run eco7 gave the changed nets placement
  estimates and came out worse than eco6 (-26.4 against -6.3 ps), so the
  estimates were taken out again (runs/eco7.rst). The threshold-voltage
  swap stage after it changes no wire, so its view is the routed one, but it
  speeds data cells up only (it slows cells for hold and in the macro clock
  chains), so a pin whose slew the wire sets needs the ECO's split before
  routing (vt3, vt4). Routing only the nets that a split changes, over the kept wires,
  failed in the detailed router in every form tried (eco2, route12's first
  ECO, split1: millions of markers on wires it had read back). Its swaps of
  hold buffers on setup paths leave hold at the figure shown, with less
  margin on those paths. The macro clock lead is set on the routed
  parasitics by swaps in the macro clock chains, which move each chain by
  about 9.5 ps at SS a swap, or by less where a faster and a slower twin
  are mixed, so a chain whose pins spread by more than about 10 ps could
  not be brought inside by swaps alone. Up to 3492d65 the stage passed its
  setup and hold targets (2 ps and 1 ps) to the timer as 2e-12 and 1e-12
  in a session whose unit is the ps, so in every run before mend6,
  release1 included, its rounds acted only on paths under 0 ps, and the
  records' "under 2 ps" mean under 0 ps.
- Run release1 is the one uninterrupted `make signoff` from a clean
  checkout. Before it, runs clean1 to clean3 were one build from an empty
  folder resumed over three commits (runs/clean1.rst), and mend6 at
  3492d65 is mend4's build from an empty folder resumed over mend5 and
  mend6 (runs/mend6.rst); no run from an empty folder has been made at
  3492d65. On this machine the flow took 90 min to its global route
  (mend4), the one-pass detailed routing, final report and GDS 42 min and
  the ECO 1 h 40 min (mend5), and the swap stage, final report, GDS,
  views, sign-off run and our own scripts 68 min (mend6), about 5 h in
  all. Mend4's stage times had been about 1.4 times release1's, and with
  the flow's detailed routing finished (mend1, mend2) and our own scripts
  after the sign-off run a whole run had come to about 7.8 h.
- From f6f905c the flow's detailed routing ends after its first pass, so
  the ECO decides its changes on the extraction of a routing that still
  has about 50,000 violations, whose later passes would move some wires.
  The ECO then routes every net again, and the swap stage and sign-off
  read that routing, so the finished layout is judged as before; but the
  ECO's view before routing is rougher. On run mend5 it read setup -8.6 ps
  and 960 slew pins against -3.3 ps and 809 on mend2's finished routing,
  and after the ECO's routing and the swap stage setup stood at -0.9 ps
  (mend3: +13.6 ps). Its failing paths ran through cells that were all
  SLVT already into LVT registers, launched 68 ps after their capture;
  with the swap stage of 3492d65 (targets in ps, register swaps) mend6
  reads +3.3 ps. Whether the one-pass view or mend4's placement cost the
  difference to mend3 was still not read.
- Mend6 passes with thin margins: setup +3.3 ps at SS in lane 1's fetch,
  hold +3.2 ps at FF on a scan path in lane 1's coded packer, the drop on
  `VDD` 0.98 mV under its limit at SS, and macro clock pins 0.7 and 0.8 ps
  inside the lead window. All are inside their limits as sign-off and our
  own scripts read them, but a change of a few picoseconds, or of a
  millivolt, in routing or extraction would turn one into a miss.
- The ECO's line "global route after the changes without congestion"
  (f5e99e4 to e6b1815) read a missing congestion report as none, but in
  incremental mode the router writes no report, so the line was wrong
  wherever the router's GRT-0115 warning stood above it, as in clean2 and
  clean3. From 84d1848 the ECO no longer asks for the report or prints
  the line; the GRT-0115 warning in its log is the sign of congestion left
  to detailed routing.
- The Liberty models are filled from the same flat timing that their check
  compares them with, so the check proves the writing and reading of the
  pair and the port constraints, not the flat timing itself. It compares
  `func` only, the tables are exact at the 5 fF load only, and the arcs
  assume the `BUFx2` drivers at the pins (integration notes, section
  Liberty model check).
- doc/integration.rst and doc/test_structure.rst give mend6's figures,
  and earlier runs' where a figure was not read again on mend6, each with
  its run. Their generated tables (pin map, macro places, scan chains) come
  from mend6's final database (`make doc-tables DOC_RUN=mend6`). `mbist`
  and `shift` power are not measured.

- The four-state run's log shows the frequency model's full-total assertion
  failing in every lane in the first six cycles of the power-up phase,
  before the bench's first reset: the pins start released, so the reset
  synchronisers release at once while the lanes' registers are still
  unknown. The check judges the outputs after reset only and passes; the
  assertion lines are printed with it.

- The sweep of the idle wait before a test (`+test=bist_wait`) runs on
  lanes 0, 1 and 2 in turn. On each lane the ports show every phase from
  -22 to 3 (the lane's last TLAST transfer less the `BIST_START` write's
  `reg_ack`), 26 trials a lane, and each trial reads `BIST_DONE` on the
  specification's deadline. Run wait1 (b788f70, runs/wait1.rst, `--only
  bench,coverage,mutants`) passes with it: bench 16 of 16, coverage 6 of
  6, mutants 2 of 2. The run now simulates 491,481 cycles instead of
  164,481 and takes about 2 s more on this machine. On vt3's netlists
  (run wait2 at 2169c95, `--only bench,coverage,mutants,gatesim`) gatesim
  passes 24 of 24, its `bist_wait` runs taking 21 to 22 s each on the
  synthesised netlist and 105 to 108 s on the routed one (8 to 13 s and
  39 to 45 s in so16), and bench, coverage and mutants pass again.
- Because the bench sees done only through register reads, a start after
  a busy lane empties must be 9 cycles late to fail the sweep.
  `make bench-negative-late-wait` builds lanes 1 and 2 with controllers
  that wait 16 cycles more after a busy start, and the sweep fails on both
  lanes. With `LATE_WAIT_CYCLES=9` it fails at phases -8, -3 and 2, and
  with 8 it passes. The other eleven runs pass that build, as did the
  whole bench while the sweep covered lane 0 alone. A start earlier than
  the specification's is not seen at all, because the ports give no
  earliest time for a busy lane to empty. Controllers that wait only four
  cycles after a busy lane empties pass all twelve runs. The seven warm-up
  phases of the demux sweep move nothing that the ports show.
- Mutant 109 (110 before the merge and tail packer changes moved the
  numbering) survives and is equivalent by our reading of the RTL (table
  above), with no proof: the extra row-buffer reads in a brick's first plane
  load only the read register, and every later use of it follows a fresh
  read. Mutant 14, the range register's reset value, is now proved
  equivalent by sign-off's mutants check on the RTL with the lanes' own
  reset registers.
- The bench sees a BIST's done flag only through register reads, so it
  checks the time from BIST_START to done to within about one read: lane
  gates held shut for 12 cycles in mid-test fail the check, 11 cycles pass.
  That negative test (`make bench-negative`) needs our own clock-gate model,
  which sign-off's bench build does not use.
- On a main reset's release the bench holds s_axis to the specification's
  edges (no beat before the third edge after rst_n rises, a waiting beat
  taken by the fourth), but sees a lane's own reset, one edge later, only
  through the scoreboard: a beat that reached a lane in reset would be lost
  and its brick would not code (`make bench-negative-lane-reset` builds a
  lane that leaves reset an edge late and fails). The simulation always puts
  the synchronised edge on the second edge after the pin, so the bench never
  meets a release on the third.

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

This runs the model's tests and the document check; then, side by side,
`signoff run --only lock,design,bench,coverage,mutants` (coverage since the
RTL freeze, eight threads) and the flow through global placement
(`make flow-gp`, seven threads, which ends with the scan chains stitched);
then, side by side, the floorplan and strap checks with their negative
tests on that database and `signoff run --early` on it. `.ci/run` installs
what it needs and calls it. Thread counts are pinned by `NUM_CORES` (flow)
and `SIGNOFF_CORES`.

Cells are not yet legal after global placement, so CI does not judge
overlaps, sites or rows, nor the repair buffers that the later placement
steps add; the early run judges taps by the cells that lie on a row only.
The whole flow and sign-off run judge those.

A run of `.ci/run` at commit 06ada81 from an empty build folder, with an
empty home folder and three cores (`NUM_CORES=3 SIGNOFF_CORES=3`), passed
in 2,458 s (run ci2, on a machine that other jobs kept 10 to 14 cores busy),
so CI then ran well over the 20 minutes that it aims at. Global placement
was the largest part, and the mutants the next.

| part | time (s) |
|---|---|
| installs, model tests, document check | 12 |
| function: design 6, bench 59, coverage 81, mutants to the end | 442 |
| synthesis | 319 |
| floorplan, macros, taps and grid | 105 |
| a first global placement and pin placement | 36 |
| global placement: placement 640, scan stitching 354, the rest 46 | 1,040 |
| floorplan check | 88 |
| floorplan check, negative test | 88 |
| `signoff run --early` | 301 |

Make and the loading of each step take the remaining 27 s. From 24cbfaa the
scan stitching looks each net's driver up once and takes 7 s, and the
floorplan check about 5 s (runs/ci5.rst). Run ci6, `.ci/run` at f8919f8
with the default thread counts from an empty build and home folder, passed
in 1,041 s with a routing run of eight threads beside it, under the 20
minutes.

`make signoff` is the one command that rebuilds and signs off from a clean
checkout: the flow to GDS (`make flow-final`), the post-route ECO
(`make flow-eco`), then the hand-off views (`make views`), the whole
sign-off run and our own scripts (`make own-checks`) side by side; our own
scripts wait for the views and for the command's extraction at SS (its
parasitics line), and run whatever the command's verdict. On this machine, from an empty build
folder, the flow took 90 min to its global route (run mend4: synthesis 5
min, floorplan 2, global placement and stitching 13, detailed placement
13, clock tree 22, global route and repair 34). Detailed routing, the ECO
and the final stage run on twelve threads (`ROUTE_CORES`); the flow's
detailed routing ends after its first pass (`FLOW_ROUTE_END_ITERATION`, 33
min on mend5 with the pin access), fill, final report and GDS took 9 min,
and the ECO 1 h 40 min (mend5, its routing 1 h 20 min). The swap stage,
final report and GDS, views, sign-off run and our own scripts took 68 min
(mend6), so a whole run from an empty folder comes to about 5 h here;
none has run whole from an empty folder at 3492d65. It runs outside CI;
detailed routing needs about 47 GB.
`make signoff SIGNOFF_RECORD=1` (or `make signoff-record` for the sign-off
run alone) adds `--record`, which writes the run's main figures to
runs/signoff.csv for the record check.
