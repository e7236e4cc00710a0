Run mend1: the merge and tail packer mends laid out, and the drop judged at SS
==============================================================================

Two faults at ``m_axis`` were mended in the RTL (61f5c53). The merge sent
two words of one TID on consecutive edges after a stall of
``m_axis_tready``, because head and spare of its output buffer could hold
two words of one source. ``m_axis_tvalid`` now comes from a register of its
own that stays low for a cycle when the head's TID equals that of the word
that left in the cycle before. The tail packer pushed a word filled to
exactly 128 bits at once without TLAST, so trailing class-0 values left an
empty TLAST word with keep 0000. It now holds the full word until a later
field with bits or the brick's end decides its TLAST. The locked limits
now set ``[power] corner = "SS"``, so power and IR drop are judged at SS.

The bench gained a port check in every test (no TID on two consecutive
edges, and keep as the framing table gives it) and two tests,
``+test=stall_spacing`` and ``+test=tail_boundary`` (3e0c5e0, 4d3fc78).
On the RTL before the mends they fail::

    ERROR at 373.000 ns (cycle 373): m_axis tid 1 transferred on consecutive clk edges 373 and 374
    ERROR at 117.000 ns (cycle 117): m_axis tid 1 TLAST word with tkeep 0000: valid bytes must be the low bytes, contiguous and at least one

and the spacing check also failed ``specials``, ``bist_wait`` and
``backpressure``. With the mends, ``make function`` at 6e47b4f (run function1) passed:
design 14 of 14, bench 16 of 16, coverage 6 of 6, mutants 2 of 2
(survivor 109, the row-buffer read condition that was numbered 110).

The layout run
--------------

Run mend1 is ``make signoff SIGNOFF_CORES=12`` from an empty build folder
on a new machine, started at 17:52 in a checkout of 61f5c53. At 18:12,
while synthesis ran, the checkout moved to 134467e, which differs from
61f5c53 only in the bench, its cases, the reference model's case writer,
``design.json``'s bench list and the documents, none of which the flow
reads. The landing stopped the run in the post-route ECO's detailed
routing, so sign-off has not judged this layout as a whole.

.. list-table:: mend1, flow steps
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to detailed placement
     - 44 min
     - func setup +0.78 ps at placement (shift free, as before)
   * - clock tree and its repair
     - 20 min
     - 1,778 hold buffers
   * - global route and repair
     - 32 min
     - no overflow (M2 35%, M3 33%, M4 28%), hold +9.5 ps
   * - detailed routing
     - 2 h 12 min
     - 50,610 violations after iteration 0, none after iteration 8; peak
       46.4 GB (router), 47.5 GB (process), eight threads
   * - final report and GDS
     - 8 min
     -

Detailed routing took 48 min longer than release1's. Its first iteration
peaked at 46.4 GB, as release1's did (47.1 GB), so the ``route_memory``
row stands as it was.

The ECO's log shows its own extracted timing and repairs before it routes
every net again: 2 clock drivers over 55 ps (63.6 ps worst) mended by an
upsize and two splits (41.1 ps after), 623 slew pins repaired with 751
buffers, 28 setup endpoints repaired to the 25 ps margin, 321 hold
buffers, and 9 nets of more than 80 loads split. These are forecasts. Its
detailed routing counted 49,307 violations after its first pass and 8,174
after its second (release1's ECO: 48,812 after the first) and was in its
third pass when the run was stopped.

Static IR drop at SS
--------------------

Run irpre1 is ``signoff run`` with ``--only power,ir`` on mend1's final
database before the ECO (a configuration that names that database, in the
build folder). The grid there is release 1.0's, and the ECO builds it again
from the same script, so the drop is the grid's::

    PASS  power        4 of 4 items passed, 480 s
            pass total: 121.8 mW on the run test=workload, mode func, corner SS
    FAIL  ir           1 of 2 items passed, 961 s
            fail drop/VDD: 2.6906 % (at most 2.5), 17 mV at g_lane[2].u_lane/u_rowbuf/u_macro (366.088, 100.32)
            pass drop/VSS: 2.0022 % (at most 2.5), 12.6 mV at g_lane[2].u_lane/u_rowbuf/u_macro (366.088, 100.32)

At TT release1 read 2.24% on the same point. At SS the allowance is
15.75 mV, and the macros draw 69.6 mW of the 121.8 mW (each row buffer
5.4 mW in 8.36 x 28 um, each bank 2.8 mW). A map of ``VDD.voltage.csv``
in 20 um cells (worst drop in each) shows the two parts seen before: a
background of 5 to 6 mV over most of the die rising to 9 to 12.6 mV east of
x = 330 um, where the nearest ``VDD`` bump site is 47 um away, and a local
step at each row buffer (lane 2: 17.0 mV against 12.2 mV in the cell west
of it; lane 0: 11.4; lane 1: 10.7).

Trial grids
-----------

Each trial is ``flow/ir_trial.tcl`` on a copy of the same database: the
grid is torn up and built again from ``flow/pdn.tcl`` with the settings
below, the signal wires are kept, and sign-off's ``power`` and ``ir``
checks read the result (a configuration that names the trial database).
Power stayed 121.8 mW in each. The strap widths were set through
``TOP_STRAP_WIDTH``, ``TOP_STRAP_SPACING`` and ``ROW_BUFFER_STRAP_WIDTH``,
which ``flow/pdn.tcl`` keeps; the clearance inside the row buffers' pin
edge was a setting of a working copy only (see below). The sources were
the committed bump sites of release 1.0's grid, which lie 0.05 um from
those of the new one.

.. list-table:: ``VDD`` and ``VSS`` drop at SS, sign-off's ir check
   :header-rows: 1

   * - trial
     - M8 and M9 straps (width, spacing)
     - row buffers' M5 straps (width, clear inside the pin edge)
     - VDD
     - VSS
   * - irpre1 (release grid)
     - 1.6, 1.1 um
     - 0.12, 3.5 um
     - 2.6906% (17.0 mV)
     - 2.0022%
   * - irsb
     - 1.7, 1.0 um
     - 0.12, 2.0 um
     - 2.4746% (15.6 mV)
     - 1.9265%
   * - irsa
     - 1.7, 1.0 um
     - 0.12, 1.0 um
     - 2.4625% (15.5 mV)
     - 1.8995%
   * - irse
     - 1.6, 1.1 um
     - 0.216, 1.0 um
     - 2.4740% (15.6 mV)
     - 1.7117%
   * - irsc
     - 1.7, 1.0 um
     - 0.216, 1.0 um
     - 2.3292% (14.7 mV)
     - 1.7167%
   * - irsd
     - 1.7, 1.0 um
     - 0.216, 3.5 um
     - 2.3444% (14.8 mV)
     - 1.8935%

The M8 and M9 straps were 1.6 um wide 1.1 um apart in pairs every 5.4 um.
The rule table asks 1.0 um beside straps over 1 um wide, so 1.7 um is the
widest that the same pitch takes, and the strap centres move by 0.05 um
only. That lowers the spread from the bumps to the east edge, and it gave
most of the gain. Straps of the row buffers' own grid 1.0 um inside their
pin edge (3.5 um before) gave 0.1 mV more. Wider row-buffer M5 straps (0.216 um, the next width
of the rule table) give two cuts where 0.12 um gave one at each M4 pin
stripe and M6 strap above, against the row buffer's local step.

Straps 1.0 um inside the pin edge break our own strap check, which holds
every supply shape on M3, M4, M5 and M7 3.5 um clear of a macro pin edge
on both sides (``checks/check_straps.tcl`` on irsc's database: "FAIL 3 pin
edges with a supply shape within 3.5 um"; on irsd's: "PASS all 15 pin
edges clear by 3.5 um"). They gave about 0.1 mV, so the grid keeps the
3.5 um rule, and irsd is the committed grid: ``flow/pdn.tcl`` without any
setting builds a database whose md5 sum equals irsd's.

An own solve of the same grids with ``analyze_power_grid`` and the
platform's layer resistances read 14.2 mV on the release grid, 2.7 mV
under sign-off's 17.0 mV, so its figures were not used.

Decision and what is open
-------------------------

``flow/pdn.tcl`` now builds M8 and M9 straps of 1.7 um, 1.0 um apart in
pairs every 5.4 um, and 0.216 um M5 straps every 0.9 um over the row
buffers (irsd). ``make power-sources`` built the floorplan with it and
wrote the bump sites again (each VDD and VSS site 0.05 um from its old
place), and ``checks/check_straps.tcl`` passes on that floorplan (M5 11.0%
and M7 12.8% of the tracks over the banks). CI's checks of the placed
database pass on the global placement of this grid in the main build:
``check-floorplan`` (its negative fails on macro orientation),
``check-straps`` (its negative fails on an M5 strap 0.94 um from lane 0's
bank 0) and ``early`` (placement, sdc 33 of 33, exceptions 3 of 3,
constrained 26 of 26). No layout has been run with
this grid: the next ``make signoff`` from an empty build lays it out, and
sign-off judges its drop there. Three attempts in the sense of the
requirements have not been needed: the first change (the wider straps at
the two causes that the map shows) passes in the trial.

Not run: sign-off as a whole on mend1 (the ECO was stopped), the swap
stage, the views and our own scripts. Power and IR at SS were read before
the ECO, whose repair buffers and splits add cells.
