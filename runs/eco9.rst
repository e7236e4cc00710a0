Runs eco9 and vt5: the split bound lowered to 80 loads
======================================================

Run vt4 left three pins over the slew limit at FF, all on lane 0's coded
packer net behind ``wire37963``: 89 loads over 28.7 x 31.1 um, one load
under the ECO's rule of more than 90 (runs/eco8.rst). From 132305d the rule
in ``flow/eco.tcl`` (``eco_split_wide_net``) takes every signal net of more
than 80 loads spread over more than 25 um. Nothing else changed.

Run eco9 is the ECO at 132305d on route12's database (eight threads,
5,389 s; detailed routing 1 h 14 min, ending with no violation after
iteration 8, peak 47.7 GB with the swap file in use). The rule took 17 nets,
eco8's 11 and six more of 81 to 89 loads, the coded packer net among them::

    eco: g_lane\[0\].u_lane/u_coded_pack/net37962 (BUFx16f_ASAP7_75t_R, 89 loads over 28.7 x 30.5 um): 45 loads to g_lane\[0\].u_lane/u_coded_pack/wire37963_far
    eco: g_lane\[1\].u_lane/net38033 (BUFx16f_ASAP7_75t_R, 81 loads over 39.0 x 30.2 um): 41 loads to g_lane\[1\].u_lane/wire38034_far
    ...
    eco: 17 wide nets of more than 80 loads split
    eco: 1448 cells new, resized or moved, 2405 nets changed; wires of all 132893 routed nets destroyed

Run vt5 is the swap stage on eco9's result (same commit). It read five pins
over the limit, on lane 0's fetch (``u_fetch/_08471_/A2``, 333.9 ps) and
bank 1 collar, gave their one driver its SLVT twin and then read none
(the driver's own output pin was one of the five)::

    eco_vt before: 5 pins over the slew limit, worst 333.9 ps against 320.0 ps
    eco_vt: macro chain macro_clock_root_0_0, leads 66.3/61.3 ps; macro_clock_buffer_0_0 swapped, leads now 75.8/70.9 ps
    eco_vt: macro chain macro_clock_root_2_1, leads 69.5/65.8 ps; macro_clock_root_2_1 swapped, leads now 78.8/75.2 ps
    eco_vt: 5 pins over the slew limit, 1 drivers swapped
    eco_vt after: setup 18.7 ps (TNS 0.0 ps, 0 endpoints), hold 7.1 ps (0 endpoints)
    eco_vt after: 0 pins over the slew limit, worst 314.6 ps against 320.0 ps
    eco_vt: 3 cells swapped to SLVT

.. list-table:: The ECO's own extraction after routing, and the swap stage
   :header-rows: 1

   * - figure
     - eco8
     - eco9
     - vt4 (eco8 and swaps)
     - vt5 (eco9 and swaps)
   * - nets split
     - 11 (over 90 loads)
     - 17 (over 80 loads)
     - 
     - 
   * - setup, SS (ps)
     - +19.3
     - +18.7
     - +19.3
     - +18.7
   * - hold (ps)
     - +5.9
     - +7.1
     - +5.9
     - +7.1
   * - pins over the slew limit (worst, ps)
     - 12 (332.9)
     - 5 (333.9)
     - 3 (323.4)
     - 0 (314.6)
   * - port registers, SS and FF (ps)
     - +22.4, +41.1
     - +22.7, +41.4
     - 
     - 
   * - macro clock lead (ps)
     - 62.0 to 79.8 before the swaps
     - 
     - 71.8 to 79.8
     - 71.0 to 78.9
   * - detailed routing: time, peak memory
     - 1 h 24 min, 45.0 GB
     - 1 h 14 min, 47.7 GB
     - 
     - 

The macro clock chains of lane 0's bank 1 and lane 2's bank 2 again took one
SLVT swap each, as on vt3 and vt4. The five pins that eco9 left are on one
net, lane 0's ``bank_rdata[153]``: an ``INVx1`` in bank 1's collar
(``u_bank1/_0620_``) that drives four loads, two of them in the fetch, and
its SLVT twin brings them under the limit. The stage's worst pin left, 314.6 ps,
is lane 2's reset copy behind the far half of its split.

Sign-off of vt5: run so19
-------------------------

Commit 72580a6 removes ``signoff/pending``, since its one row (the slew at
FF) would stand over nothing. At 72580a6 in vt5's checkout, ``make
flow-eco`` (the ECO and swap stage kept by their stamps), then ``make -j 2
-k views signoff-run SIGNOFF_RECORD=1 SIGNOFF_CORES=12``, 52 minutes, with
our own scripts (``make -k own-checks``, 27 minutes) started once the
extraction was written::

    PASS  electrical   19 of 19 items passed, 1068 s
    PASS  slack        54 of 54 items passed, 1073 s
    PASS  clocks       24 of 24 items passed, 2387 s
    SIGNOFF PASS gazelle_fpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of vt4 and vt5
   :header-rows: 1

   * - figure
     - so18 (vt4)
     - so19 (vt5)
   * - verdict
     - SIGNOFF OPEN (slew at FF pending)
     - SIGNOFF PASS
   * - setup, func and mbist at SS (ps)
     - +19.3
     - +18.7
   * - hold at SS, TT, FF (ps)
     - +12.6, +9.8, +5.9
     - +13.9, +10.8, +7.1
   * - data slew pins over (worst at FF)
     - 3 at FF (323.4 ps)
     - 0 (290.1 ps; 314.6 ps at SS)
   * - port skew at SS, TT, FF (ps)
     - 22.2, 33.2, 41.0
     - 22.6, 33.5, 41.4
   * - clock slew at TT (ps)
     - 47.6
     - 44.4
   * - IR drop, VDD and VSS
     - 2.24%, 1.66%
     - 2.24%, 1.66%
   * - power, func at TT (mW)
     - 129.6
     - 129.6
   * - routing, DRC, LVS
     - pass
     - pass
   * - macro clock lead (ps)
     - 71.8 to 79.8
     - 71.0 to 78.9
   * - macro margin in, out (ps)
     - 494.4, 683.2
     - 497.6, 680.5
   * - SLVT share, utilisation
     - 23.23% of 132,705 cells, 54.15%
     - 23.22% of 132,711 cells, 54.15%

The hold at FF now ends in lane 2's fetch (``u_fetch/value_wb[2]`` to the
``value_nw[2]`` scan input), and at SS and TT at lane 2's coded packer
(``u_merge/spare_data_q[18]`` to the ``fifo_data[399]`` scan input). The
macro clock lead is 1.0 ps inside the window at its low end (lane 0's bank
1) and 1.1 ps at its high end (lane 2's bank 2).

The worst paths of so19 (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the run's folder, shortened). The setup path
runs from a bank select register of lane 1's fetch through a chain of ten
buffers, each feeding about ten loads, and then five ``BUFx16f`` to the row
write data::

    Startpoint: g_lane[1].u_lane/u_fetch/fetch_bank_q[3]$_SDFFCE_PN0P_
    Endpoint: g_lane[1].u_lane/u_fetch/row_wdata[4]$_DFFE_PP_
                        0.0195    0.0023    0.4395 ^ g_lane[1].u_lane/u_fetch/fetch_bank_q[3]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        12   10.0094    0.0286    0.0368    0.5629 ^ g_lane[1].u_lane/u_fetch/load_slew30709/Y (BUFx6f_ASAP7_75t_L)
        ...
        22   30.5387    0.0305    0.0678    1.1748 v g_lane[1].u_lane/u_fetch/load_slew28722/Y (BUFx16f_ASAP7_75t_SL)
         1    0.6181    0.0316    0.0403    1.3600 v g_lane[1].u_lane/u_fetch/_10982_/Y (OAI21x1_ASAP7_75t_R)
                        0.0189    0.0010    1.3820 ^ g_lane[1].u_lane/u_fetch/row_wdata[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0464    1.3983   clock reconvergence pessimism
                                            0.0187   slack (MET)

    Startpoint: g_lane[2].u_lane/u_fetch/value_wb[2]$_DFFE_PP_
    Endpoint: g_lane[2].u_lane/u_fetch/value_nw[2]$_DFFE_PP_
    Path Type: min
         3    2.4416    0.0201    0.0326    0.2746 v g_lane[2].u_lane/u_fetch/value_wb[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0202    0.0002    0.2749 v g_lane[2].u_lane/u_fetch/value_nw[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                        0.0197    0.0052    0.2898 ^ g_lane[2].u_lane/u_fetch/value_nw[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0071   slack (MET)

The hold path ends at a scan input, which sign-off times in every mode, from
the previous flop of the chain on a neighbouring leaf.

Our own scripts on vt5 (``make -k own-checks``) all pass: the scan flush
through all 16 chains, the macro margin, the macro clock lead, the SLVT
share, utilisation, the four-state run, the LEF check and the Liberty check
of run views19 (worst model less flat slack within 0.05 ps at SS, TT and
FF, for example +0.05 ps on the stream hold at SS), and each negative test
fails as it must.

What was not run: vt5 was routed from route12's database in a build folder
of its own, not by ``make signoff`` from an empty build. Run clean1, that
clean build at 72580a6, was started beside so19 (19:36); its ECO stopped in
global routing, and run clean2 repeats it (runs/clean1.rst). Detailed routing in
eco9's session peaked at 47.7 GB with the swap file in use, so the memory
target stays open. It stands in ``signoff/pending`` again as a row of our
own (``route_memory``), which sign-off does not judge; so19 ran without
the file.
