Run views14e: early and late Liberty models from flat timing
============================================================

The views of run views14 (sign-off run so14, eco6's database) failed our
Liberty model check at every corner. ``write_timing_model`` keeps one
clock-to-output arc an output, from the late arrivals, and OpenSTA then uses
it for hold too. On ``m_axis_tvalid`` the early path starts at the merge's
valid flop and the late one at the main reset synchroniser::

    m_axis_tvalid min rise ... u_merge/head_valid_q$_SDFF_PN0_/QN   arrival=498.86
    m_axis_tvalid max fall ... u_main_reset/rst_n$_DFF_P_/QN        arrival=791.05

so the model gave its hold 271.8 ps of slack that the block does not have.
The tool also times every arc from ideal edges at the pins, while flat timing
drives ``pt_in_data[140]``'s four hold buffers with the driver's 77.9 ps
slew, and it draws the output tables from the driving cell's table on a
lumped load.

The fix keeps ``write_timing_model`` for the ports, capacitances and arcs and
fills the tables from flat timing in the same session (``flow/views_timing.tcl``):
setup and hold from the worst flat path of each input, and each
clock-to-output table moved to the flat late or early arrival at the 5 fF
load. Every delay counts from the pins as a top times them, the mode SDC's
``BUFx2_ASAP7_75t_L`` on the pin's capacitance as a lumped load (29.9 ps on
``clk`` at SS, against 36.5 ps for the driver and the pin's wire in flat
timing). Each mode and corner now has a late model and an early one
(``_early``), and the check reads them as a top would, with
``read_liberty -max`` and ``-min``. The timing session also picks the
reference register again once the drivers are set, which moved the port
SDC's ``clk`` arrivals at SS from 396.3 and 422.7 ps to 395.4 and 423.6 ps,
those of flat timing.

A first try filled the tables from flat timing at each load index with
``set_load`` on the outputs. OpenSTA kept the old arrival for the smaller
loads and timed the port net without its wire for the larger ones
(``pt_out_data[0]``: 599.9 ps at 5 fF and the same at 0 to 10 fF, then
592.2 ps at 20 fF, and at 40 fF a path report shows the 40 fF alone on the
driver), so the tables are now moved as a whole instead.

``make views-timing-MODE-CORNER`` for all nine, two at a time on one thread
each (about 8.5 minutes and 2.5 GB a session), ``flow/views_sdc.tcl``, then
``make check-liberty-model`` one corner at a time on one thread
(``MODEL_THREADS=1``) and both negative targets. Every figure reads eco6's
database.

.. list-table:: Worst difference, model slack less flat slack, ``func`` (ps)
   :header-rows: 1

   * - ports, check
     - views14 SS
     - views14e SS
     - views14e TT
     - views14e FF
   * - streams, setup
     - -11.0
     - +0.04
     - -0.03
     - -0.04
   * - streams, hold
     - +271.8
     - +0.01
     - -0.03
     - +0.02
   * - pass-through, setup
     - +16.3
     - -0.04
     - -0.03
     - +0.04
   * - pass-through, hold
     - +34.3
     - +0.01
     - +0.03
     - +0.02
   * - register port, setup
     - -8.3
     - -0.05
     - +0.03
     - -0.01
   * - register port, hold
     - +145.2
     - -0.05
     - -0.03
     - -0.04

``check-liberty-model-negative`` (no ``s_axis_tdata`` arcs in either SS
model) fails on ``timed_ports``, and the new
``check-liberty-model-early-negative`` (the late SS model read as the early
one) fails on ``stream_hold`` (``m_axis_tvalid`` +268.9 ps), ``passthrough_hold``
(+29.5 ps) and ``register_hold`` (+136.8 ps).

The check compares the models with the flat timing that filled them, so the
near-zero figures show that the tables, the pair, the port SDC and their
reading agree, not that flat timing is right. The tables are exact at 5 fF
only, the arcs are measured with ``BUFx2_ASAP7_75t_L`` at the pins, and the
``mbist`` and ``shift`` models were written but not compared.
