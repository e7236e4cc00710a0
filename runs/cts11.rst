Runs cts11 to cts13: macro clock leads and port-register balance on the new floorplan
=====================================================================================

Clock trees of runs place11 (cts11), place12 (cts12) and place13 (cts13), with
the post-tree step (``flow/cts_post.tcl`` and ``flow/clock_balance.tcl``)
changed between attempts. Seven threads; placement parasitics with clock
wires on M5. Leads are read from late arrivals, which in the flow's
two-corner session are the slow corner's with its late derate.

Macro clock leads
-----------------

cts11, first attempt: the leaves hung straight on the lane gate's output
net, without cts10's trunk buffer. Measured with cts10's figure (mean of
early and late over both corners) the banks led by 91 to 112 ps and the row
buffers by 102 to 121 ps, against the plan's 70 to 80 ps at SS.

cts11, tuning each leaf in turn (leaf master, then pad buffers, one setting
at a time, each measured): too slow (each timing update re-estimates the
whole design, about 20 s) and stopped. Tuning all leaves together from one
calibration (each master on every leaf, then one pad) did not converge over
four rounds (8, 4, 6 and 7 of 9 leaves outside the window), because every
change of leaf master changed the load on the gate's net and with it the
lane's own registers.

cts11 with a root buffer per leaf beside the gate, which keeps the gate's
load fixed: the predictions held to 0.1 ps, and seven of nine leaves fell
within the window; two had no setting within it among six masters and pads
of 18 ps (80.9 and 69.7 ps). cts12, with the same six masters: all nine
within, 71.4 to 78.0 ps. cts13 uses all twelve buffer sizes; its final
tree::

    clock_balance: macro leaf macro_clock_buffer_2_2: BUFx12_ASAP7_75t_L, 3 pads of 17.7 ps, lead 76.0 ps at SS (late; predicted 75.1), within 70 to 80 ps
    ...
    clock_balance: macro leaf macro_clock_buffer_0_2: BUFx10_ASAP7_75t_L, 2 pads of 17.9 ps, lead 79.1 ps at SS (late; predicted 78.0), within 70 to 80 ps

Leads 74.2 to 79.1 ps over the nine leaves (banks and row buffers).

Port registers
--------------

On cts11 the lanes ran 77 to 94 ps behind the port registers (mean arrival
440 ps against 359 ps); the old balancing step only padded lanes that ran
ahead. The step now also pads the ungated branches: cts11's test put six
pads at the one ungated branch input and brought the port registers' mean
from -80.8 to -5.7 ps of the mean. On place13's tree one pad sufficed
(-19.9 to -6.4 ps), but ``make check-port-skew`` (one session per mode and
corner) still failed at SS: the pass-through flops ran 69.2 ps ahead, 92 port
registers beyond 50 ps.

Three attempts at padding the leaves of the ungated branches followed:

* by each leaf's mean of early and late arrivals over both corners: 3 of
  53 leaves padded, SS still failing;
* by each leaf's port registers' late arrivals, pads ahead of the leaf
  buffer: the pass-through flops were not found, since the database keeps
  the netlist's escaped names (``out_data\[190\]``) and the timer does not,
  and the main reset synchroniser came out 81 ps late at SS (120 beyond
  50 ps);
* with the names mapped and one trial pad ahead of each early leaf: the
  trial pads replaced the leaves' own ``BUFx24`` inputs on the nets above
  them, and the lighter load moved whole branches 50 to 65 ps earlier, so
  the measured pad delays were meaningless (tested on cts12's database).

The step that stands puts the pads after the leaf buffer (``BUFx12f``
taking over the leaf's registers), which leaves the tree above unchanged;
one trial pad on each leaf whose port registers all run 10 ps or more early
measures about 20 to 22 ps a pad, and each leaf then gets the count that
makes its port registers' worst offset smallest. On cts13::

    clock_balance: 34 of 46 ungated leaves with port registers padded with 58 buffers; their worst late offset 78.1 -> 16.5 ps

``make check-port-skew`` on cts13's ``4_cts.odb``: PASS in every mode and
corner, worst +13.4 ps at SS and +43.7 ps at FF (``u_demux/spare_data_q[40]``),
none of 834 beyond 50 ps; ``reg_clk`` within 1.4 ps.

Repair after the tree
---------------------

Setup is now repaired with ``scan_en`` and ``test_mode`` held at 0, hold with
them free. On cts11's first attempt, with both free, setup repair worked on
scan enable pins at -2,017 ps. Flow view after the tree: cts12 setup from
-129.7 to -24.9 ps (worst ``u_reg_file/resp_rdata[2]``), hold to 0 with 188
buffers; cts13 setup from -118.1 to +0.165 ps, hold to +0.069 ps with 1,412
hold buffers (936 before the leaf pads; the pads delay some capture clocks
on the register file's scan chain, worst -122.6 ps at a scan input before
repair).
