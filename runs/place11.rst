Runs place11 to place13: collars alone in the channels, merge beside its port
=============================================================================

Run route8 put 98% of detailed routing's violations in the collar channels,
where the lane fence let global placement fill the channels with the neighbor
fetch, symbol map, packers and FIFO up to the 35% partial blockage. These
three placements change the floorplan so that each channel holds only the
collars of its two banks, and then settle where the merge goes. All three
used the RTL of dfe22b9 (127,939 cells after synthesis), seven threads and
the rest of the flow of commit f00e57d, on a machine set up afresh.

place11: collar fences, merge free
----------------------------------

Each lane's fence covers its column of the north band only; a second fence
per lane covers its two channels less a 3 um strip in front of each pin edge
and holds the 3,388 collar cells of its four banks (454 um2 by global
placement's count). The first attempt kept the channels' 35% partial
blockages and stopped at once::

    [INFO GPL-0014] Region name: lane0.
    [INFO GPL-0015] Region area:                 10591.421 um^2
    [INFO GPL-0017] Fixed instances area:         8675.304 um^2
    [ERROR GPL-0301] Utilization 272.605 % exceeds 100%.

The fixed area that the placer charges to the column is not in the column
(289 um2 of fixed cells lie there, by our own count on the failed database);
it matches the partial blockages' blocked share over the whole core, so the
placer charges every partial blockage to every region. The blockages were
dropped, since the collar fences now keep the lane logic out.

Global placement then converged at iteration 407 (806 s for the stage with
scan stitching), and the lanes' columns came out at 45.5% to 49.3% of their
area by the placer's count. The collars gather in dense patches against the
fence edge next to the middle banks' pins (picture not kept).

Placed timing at SS, ideal clocks, func: -95.5 ps. Every one of the worst
paths runs from ``m_axis_tready`` to the merge's holding register
``spare_data_q``: the placer had put 1,223 of the merge's cells in the 4 um
gap between lanes 1 and 2, about 120 um from the port, and the register's
enable crossed that distance through 15 repeaters.

place12: merge in an 8 um strip
-------------------------------

The merge fenced into an 8 um strip over the east end zone's whole height
(96.6 um). Placed timing at SS, ideal clocks (``make flow-placed-timing``)::

    func   worst slack max -50.11   tns max -1880.97   worst slack min 7.50
    mbist  worst slack max -50.11   tns max -1880.97

The same path, now through a chain of 25 ``BUFx12f`` along the strip (the
128-bit register strung out over its height). The repair before legalisation
had reached -45.6 ps; legalisation lost 4.5 ps. ``make check-floorplan``
passed all 18 rules.

place13: merge in the top of a 16 um east zone
----------------------------------------------

The east end zone widened to 16 um (lane 2's column 6 um narrower) and the
merge fenced into its top 60 um beside the ``m_axis`` pins; a second setup
repair after the first legalisation. Global placement converged at iteration
457 (714 s with stitching), scan stitching gave 16 chains of 1,060 to 1,061
flops and three lockup latches, and the repair step took 285 s.

Placed timing at SS, ideal clocks (``make flow-placed-timing``)::

    func   worst slack max 0.51   tns max 0.00   worst slack min 7.29
    mbist  worst slack max 0.51   tns max 0.00   worst slack min 7.29
    shift  worst slack max 949.37

``make check-floorplan``: all 18 rules pass (utilisation 53.5% by the
check's count on place12; the lane rule counts the channel fences with the
columns); ``make check-floorplan-negative`` fails as it must. The placed
picture in the README is this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - place10
     - place11
     - place12
     - place13
   * - placed WNS func and mbist (ps)
     - -49.8
     - -95.5 (func)
     - -50.1
     - +0.51
   * - placed TNS (ps)
     - -3,522
     - not read
     - -1,881
     - 0
   * - global placement (s, with stitching)
     - 990 + 964
     - 806
     - 716
     - 714
