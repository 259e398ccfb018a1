===========================
Third attempt at routing
===========================

Same placement and clock tree as the second attempt (their stage inputs are
unchanged, so the databases were reused), with the shift constraints of
commit 9fe25d8 from the test-mode hold repair on. Hold repair and routing
ran at that commit, and fill, GDS, views and the sign-off run with ``make
signoff`` at commit 30d3136, whose changes leave the inputs of the routed
stages as they were.

Shift-group clocks
------------------

In the second attempt the scan ports in shift counted from the mean arrival
of ``scan_clk`` over all four groups, which lies between groups 1 and 2.
Every chain ends in group 0, so the shift hold repair put about 700 ps of
buffers on each ``scan_out``, and those ports then missed their func budget
by up to 346 ps on the routed layout. The shift SDC now puts a generated
clock on each root output (``scan_clk_g0`` to ``scan_clk_g3``) and budgets
the scan ports against ``scan_clk_g0``. On the second attempt's database,
with its buffers still in, ``scan_out`` hold in shift then read +296 ps at
FF.

With SS and FF loaded in one session, OpenSTA gave the generated clocks the
slow latency at the fast corner too (a group 3 register read 1,889 ps of
mean arrival at FF against 1,269 ps with FF alone). Hold repair in shift
therefore runs one corner a session, FF first.

.. list-table::
   :header-rows: 1

   * - hold repair
     - second attempt
     - third attempt
   * - shift
     - 117 endpoints, worst -443.3 ps, 299 buffers
     - FF: 96 endpoints, worst -45.4 ps, 105 buffers; SS: 13 endpoints, worst -120.3 ps, 38 buffers
   * - capture
     - 54 endpoints, worst -56.0 ps, 73 buffers
     - 46 endpoints, worst -6.2 ps, 59 buffers

Routing
-------

Global route (3 threads) left 306 overflow in 185 gcells after eight
iterations, and read WNS -145.3 ps, TNS -33.0 ns and hold -23.0 ps on its
parasitics (second attempt: -380.8 ps, -42.3 ns). Detailed route (10
threads, beside other runs) converged in eight passes and 82 minutes::

    Number of violations per pass: 42332 6145 4597 117 25 3 3 0
    [INFO DRT-0267] cpu time = 12:15:59, elapsed time = 01:22:19, memory = 18475.41 (MB), peak = 20637.38 (MB)

On extracted parasitics at SS (finish stage) the worst setup slack is
-150.6 ps and the TNS -93.5 ns, with hold -28.3 ps at FF. Placement
estimates on the same database read -91.7 ps and -0.23 ns, and global route
-33.0 ns, so the flow's wire estimates are far more optimistic than the
extraction and repair before routing aims too low.

Extraction with two corners
---------------------------

``extract_parasitics`` in a session with SS and FF loaded annotated one
corner only. In the first ECO trial a register clock pin of group 2 read
148 ps of insertion at SS (342 ps is the tree's figure at placement
parasitics), and func hold showed -51.0 ps where the whole sign-off run
found -24.5 ps. The second attempt's finish report came from such a
session too. ``flow/extract.tcl`` now writes the SPEF once and reads it for
each corner.

ECO trial
---------

``make eco`` was tried on a copy of the second attempt's routed database
(3 threads). After two faults of this OpenROAD were worked round (RSZ-0074
when the resizer buffers along global routes after ``global_route
-start_incremental``, RSZ-3009 when every load of a driver is held), the
repairs went through::

    repair_design:  Found 798 slew violations.  Found 2 capacitance violations.  Inserted 1242 buffers in 798 nets.
    repair_timing -setup: 2238 violating endpoints -> 18 (all scan_out), EnTNS -81.7 ns -> -3.8 ns, 379 cells resized (279 threshold swaps)
    repair_timing -hold:  1013 violating endpoints, worst -28.0 ps -> +5.0 ps, 1654 hold buffers
    eco: 9808 nets changed, 6910 wires removed

``global_route -end_incremental`` then ran for 45 minutes on one thread
without finishing and was stopped, so the ECO has no routed result yet and
is not in the chain to the GDS. The next try should touch fewer nets (the
slew repair belongs in the tree stage, where the clock gates are cloned)
or route the changed nets from fresh guides.

Routed layout
-------------

.. image:: ../doc/images/layout.png
   :alt: Routed layout of the third attempt, M1 to M7

The GDS as routed (``make layout-image``, M1 to M7): the staging SRAMs in
four pin-facing pairs along the south edge, the binning SRAMs in a column at
the west end of the north band and the state SRAM at the north edge, under
the M5 to M7 traffic that crosses them.

Whole sign-off run
------------------

``make signoff`` at commit 30d3136 ran the command with ``--record``
(figures in ``runs/signoff.csv``), 110 minutes with 6 cores::

    SIGNOFF FAIL zouerat_pss (not signed off): 23 passed; failed: ir, drc; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

IR and DRC passed their checks and failed only on rows in
``signoff/pending`` that predicted a miss (``nothing fails under the pending
row``); the rows were removed. Lock, size, placement, structure, design,
grid, coverage, crossings, bench, LVS, power, macros, parasitics, corners,
routing, equivalence, gatesim (24 of 24, the final netlist included), rtl,
mutants, exceptions, sdc, constrained and goals pass. The clocks check
passes its port-register window in every mode, shift included, which closes
the timing side of review row R10; it fails only clock-pin slew at TT
(100.44 ps on 36 of 19,804 pins, limit 60 ps).

.. list-table::
   :header-rows: 1

   * - item
     - second attempt (f39c1c4)
     - third attempt (30d3136)
   * - setup, func SS
     - -163 ps reg to reg, -346 ps at scan_out; 2,390 + 28 endpoints
     - -150.6 ps, 2,543 endpoints; outputs -60.6 ps (10, axi_awaddr)
   * - hold, func FF
     - -24.5 ps, 687 endpoints
     - -28.3 ps, 889 endpoints
   * - hold at scan_out, shift SS
     - -636 ps, 16 of 16
     - none
   * - hold, shift SS (lockup latch into group 3)
     - -78.4 ps, 14 endpoints
     - -64.5 ps, 12 endpoints
   * - slew, func SS
     - 3,531 pins, 1.083 ns
     - 3,491 pins, 1.22 ns
   * - clocks
     - no result (audit time-out)
     - clock-pin slew 100.44 ps at TT

The project's own checks on the same database, run one by one beside the
command (``make signoff`` runs them after it): utilization 54.02% at the
start and 57.77% final, SLVT 3.3%, the clock report as in the README
(insertion 394.4 ps at SS, skew 68.5 ps, port registers 33.7 ps, clock-pin
slew 100.4 ps, FF spacing with derates 191.0 / 171.9 / 101.4 ps), IR
3.00% / 2.65% at 1.25 times the save burst and 1.18% / 1.28% in shift
(estimates), and the scan shift simulation through every chain at both
delay-line delays (all items pass; the check itself failed on a stale
expectation of six delay cells a step, mended in commit 7b9bd2b).

``make signoff`` then ran the project's own checks on the same database and
ended ``own checks and sign-off: 7 passed, 2 failed``: the sign-off run and
the clock report fail; floorplan, utilization, SLVT, four-state, scan shift
(with the mended expectation) and both IR maps pass. The IR maps are
committed as ``doc/images/ir_peak.png`` and ``doc/images/ir_shift.png``
(written by ``make ir-peak`` and ``make ir-shift``).
