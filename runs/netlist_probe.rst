Sign-off's logic checks on cts5's netlist
=========================================

Before the first routed database, the logic checks were run on the netlist
of run cts5's ``4_cts.odb`` (commit 03a00d8; the same synthesis as every run
since place3), with a scratch copy of the configuration whose ``files.odb``
named that database (``signoff run ... --only crossings,structure`` and
``--only gatesim,equiv,rtl``, ``-j 1`` and ``-j 4``). The netlist has the
scan chains, the clock tree and the repair buffers, but is not routed.

First run of structure and crossings::

    FAIL  structure    6 of 7 items passed, 76 s
            fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
    FAIL  crossings    2 of 4 items passed, 227 s
            fail unlisted/func: 48 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_reset.meta_q (reg_clk), ...

The 29 unread inputs are ``reg_wdata[31:3]``: with three lanes no register
keeps a write bit above bit 2. The 48 crossings (each in func and mbist) are
the two reset synchronisers, the register port's request and acknowledge
flags (each into a ``gazelle_sync_bit``), its held request word
(``req_we``, ``req_addr``, ``req_wdata``, copied into the register file one
cycle after the synchronised flag rises) and the held read word
(``resp_rdata``, copied by the bridge on the synchronised acknowledge).
Commit 184e342 lists them in the configuration, each with its scheme and
reason; the second run passed both checks::

    SIGNOFF PARTIAL pre (not signed off): 2 passed

The other three::

    PASS  equiv        6 of 6 items passed, 336 s
    PASS  gatesim      22 of 22 items passed, 666 s
    FAIL  rtl          4 of 6 items passed, 2100 s
            fail registers: 4836 of 15583 registers' next states differ from the RTL: g_lane[0].u_lane.u_fetch.window_b_q[1][0], ...
            fail macros: 12 of 2100 macro inputs differ from the RTL: g_lane[2].u_lane.u_rowbuf.u_macro/raddr_in[1], ...
            note: 1360 registers of the RTL have no partner: g_lane[0].u_lane.u_fetch.window_u_q[4][30], ...
            note: 1357 registers of the final netlist have no partner: g_lane[0].u_lane.brick_done, g_lane[0].u_lane.u_bytes._3925_, ...

gatesim ran all eleven bench runs on the synthesised and on this netlist
and passed, and equiv proved this netlist equal to the synthesised one, so
the netlist does what the RTL does on every bench run. The rtl check's
failures follow its register matching. Its list of points (points.txt)
has 4,452 RTL registers without a partner, among them the elements 0, 2, 3
and 4 of the neighbor fetch's unpacked window arrays, which synthesis
merged into one vector named after element 0 (``window_b_q[0][0..127]``),
the byte stage's ``cache`` array (mapped as a memory, flops named
``_3925_`` and on), the tail packer's ``entry_data`` and registers whose RTL
name differs from the net that the check names them by (``u_merge``'s
output register ``head_data_q`` drives the port ``m_axis_tdata``). The 384
registers that "differ" are ``window_*_q[1]``, whose next state reads the
unmatched elements 2 and 0. Sixteen points were undecided (the frequency
model's ``total`` and one register-file word).

The rtl item stays open. The fix is in synthesis or RTL naming (registers
that keep their RTL names: packed arrays in place of unpacked ones, and
``rename -wire`` on the flops before mapping), which needs a new synthesis
and a new pass of the flow.
