Run cts6: clock tree on place6a, with the lane clock padding step
=================================================================

Commit 184e342, ``make flow-cts`` (seven threads) from place6a's
``3_place.odb``. New against cts5: ``flow/clock_balance.tcl`` runs in the
tree's post hook, after the macro clock pins are hung back and the
constraints are read with the tree built, and before timing repair.

The tree builder again put the three lane clock gates on a tree of their own
and the 1,031 ungated registers on another::

    [INFO CTS-0011]  Clock net "clk" for macros has 3 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1031 sinks.
    [INFO CTS-0010]  Clock net "g_lane\[2\].u_lane/gated_clk" has 5298 sinks.

The padding step measured the arrivals (placement parasitics, clock wires on
M5 as the flow estimates them) and put one buffer of 15 ps ahead of the
clock gates of lanes 1 and 2, whose registers ran ahead of the port
registers::

    clock_balance: 16925 registers on clk, mean arrival 376.6 ps; 835 port registers, mean 382.8 ps
    clock_balance: g_lane\[0\].u_lane/u_clock_gate/u_icg: lane mean 389.0 ps, -6.2 ps from the port registers, not padded
    clock_balance: g_lane\[1\].u_lane/u_clock_gate/u_icg: 1 buffers of 15.0 ps, lane mean 365.7 -> 380.7 ps against the port registers' 382.8 ps
    clock_balance: g_lane\[2\].u_lane/u_clock_gate/u_icg: 1 buffers of 15.1 ps, lane mean 374.7 -> 389.8 ps against the port registers' 382.8 ps
    clock_balance: after padding, mean arrival 385.9 ps, port registers' mean -3.2 ps from it, worst -33.9 ps

The macro clock pins came out 63.4 to 75.6 ps ahead of the mean register
arrival (banks 63.4 to 71.8 ps, row buffers 73.7 to 75.6 ps), against the
plan's 70 to 80 ps: ten of the twelve banks are up to 6.6 ps short of the
lead the plan asks for.

The same numbers on cts5's tree with this estimate give a port-register mean
5.4 ps ahead and a worst of -37.1 ps; cts5's +124 ps figure (cts3.rst) came
from checks/port_skew.tcl estimating clock wires with the platform's default
layer, about three times M5's resistance. That script now uses M5 too.

Repair after the tree (flow view, both corners loaded)::

    setup:  WNS -270.350 ps, 96 endpoints  ->  +0.228 ps  (83 resized, 22 buffers)
    hold:   WNS  -89.066 ps, 1,121 endpoints  ->  +0.013 ps  (32 hold buffers)

against cts5's 70 hold buffers and -42.4 ps left. Legalisation moved every
cell by diamond search, none by rip-up. The stage took 17 minutes.

``make check-port-skew`` on cts6's ``4_cts.odb`` (placement parasitics,
clock wires on M5, each mode and corner in a session of its own) passed::

      clk: 16925 flops, insertion delay min 410.6 mean 457.0 max 496.5 ps
    PASS port_skew func SS clk: 835 port registers, worst -38.1 ps from the mean at u_passthrough/out_data[68]$_DFF_P_, 0 beyond 50 ps
    PASS port_skew func SS reg_clk: 20 port registers, worst -2.4 ps from the mean at u_reg_bridge/rdata_q[29]$_DFFE_PP_, 0 beyond 50 ps
      clk: 16925 flops, insertion delay min 275.3 mean 302.4 max 339.3 ps
    PASS port_skew func FF clk: 835 port registers, worst +32.9 ps from the mean at g_lane[0].u_lane/u_fifo/data_q[1][11]$_DFFE_PP_, 0 beyond 50 ps

and the same in mbist and shift. Its pending row goes; the figure on
extracted parasitics is not yet measured.
