=====================================================
Scan stagger on one delay line: design proposal
=====================================================

In shift, the four group roots take their delayed scan clock from taps of one
serial line of ``HB4xp67`` cells, nine cells a step, instead of a line of their
own each. Every chain runs through the groups in rising order (0, 1, 2, 3) with
a lockup latch at each of those crossings, and ends in a tail of four group 0
flops, so ``scan_in`` and ``scan_out`` both stay on group 0 registers.
Adjacent groups share the line up to the earlier group's tap, so clock
reconvergence pessimism removal (CRPR) takes the 5% derates off the common
part, and each latch covers one step instead of three. This follows
*Zouerat-PSS architecture*, "Revisions after the first full pass", item 3.

The rework is built through the clock tree stage on branch ``stagger`` and
not yet routed. Unless a figure is marked as taken from the third attempt or
from that build, it was recomputed on the seventh routing attempt (routed
database, extracted parasitics, one corner a session) or read from the kit's
Liberty. At the tree stage, on placement estimates, the clock report reads
328.6, 336.0 and 328.4 ps at FF with derates and CRPR (310.5, 255.2 and
183.0 ps without CRPR, 364.3, 350.7 and 320.7 ps without derates), and 755.7,
746.7 and 730.9 ps at SS. The ``scan_en`` rule keeps 327.4 ps at SS.

Why the present structure cannot close
======================================

Today root k has its own line of 7k cells, so the clock paths of two adjacent
groups share nothing below the ``scan_clk`` root buffer. The clock report
derates each group's whole latency (up to 1.4 ns at FF), which costs the
spacing 5% of both latencies. On the seventh attempt that leaves 179.6, 170.9
and 103.3 ps at FF against the 200 ps of *Zouerat-PSS requirements*,
requirement 5, while every step clears 213 ps without derates. At the same
time the single lockup latch from group 0 into group 3 must hold its data
across all three steps within half the 4.0 ns period at SS. On the third
attempt it missed hold by 64.5 ps on 12 endpoints, so the steps cannot grow.

Clock structure
===============

A new module ``pss_shift_line`` (instance ``u_shift_line``) holds 27 cells in
series behind the ``scan_clk`` root buffer, with ``GROUP_STEP_STAGES`` = 9. Tap
0 is ``scan_clk`` itself (the root buffer output once the tree stage has run),
and taps 1 to 3 are the outputs of cells 9, 18 and 27. ``pss_clock_root`` keeps
its shift mux and mode mux but loses its own line and takes its delayed clock
as an input from its tap. Capture and func are unchanged, because the shift mux
passes the undelayed ``scan_clk`` there. The line cells stay held against
removal and are placed beside the root muxes, as the present lines are.
``flow/place.tcl`` holds them by the prefix ``u_shift_line``, and
``flow/cts_structure.tcl`` moves them to the root site with the muxes and
moves the line's input onto the scan clock's root buffer with the roots' scan
clock pins, so that buffer's output is tap 0.

Reading the spacing
===================

Requirement 5 asks that in shift the earliest arrival of group k+1 come at
least 200 ps after the latest arrival of group k, at SS and at FF, and the
project measures it with the 5% derates. With one line, the clock paths of
groups k and k+1 are the same cells and wires up to tap k, and one edge cannot
be late there for group k and early for group k+1. The spacing is therefore
judged with CRPR, which means the derates count only on the parts of the two
paths that the groups do not share. This is the reading given in
*Zouerat-PSS architecture*, "Revisions after the first full pass", item 3.
*Zouerat-PSS specification*, section Shift-group roots, will state this
reading where it gives the requirement.

In OpenSTA's terms the credit for crossing k is the late minus the early
arrival at tap k. The clock report prints the spacing both ways. The figure
without CRPR is reported, and the figure with CRPR is judged against 200 ps.

Step length
===========

The per-cell figures below are averages over group 3's 21 cells on the seventh
attempt, read with the derates set to 1.0. Those cells drive the next cell
through short wires, as a serial line will. OpenSTA's early and late arrivals
still differ by 4 to 7% along the line, so both are given.

=============================  ========  ========  ========  ========
Delay, ps                      FF early  FF late   SS early  SS late
=============================  ========  ========  ========  ========
``HB4xp67`` in line, rise      43.7      46.1      90.9      96.9
``HB4xp67`` in line, fall      50.6      52.9      112.9     117.8
Step of 9 cells, rise          393.7     415.2     818.5     871.7
Step of 9 cells, fall          455.6     476.5     1,015.9   1,059.9
=============================  ========  ========  ========  ========

The SS/FF ratio of a rising step is 2.08 early and 2.10 late. A bare chain in
the Liberty gives 40.1 and 82.3 ps (2.05) rising and 47.3 and 105.4 ps (2.23)
falling. The 1.9 quoted in *Zouerat-PSS architecture* is low.

Group k's clock is its tap arrival plus its branch, which is the shift mux,
mode mux, root driver and tree. The branch stays as it is today, so its
spread was read on the seventh attempt by subtracting each line's last-cell
arrival (for group 0, the root buffer output) from the group's earliest and
latest sink, without derates.

=====  ===========  ===========  ===========  ===========
Group  FF earliest  FF latest    SS earliest  SS latest
=====  ===========  ===========  ===========  ===========
0      165.1        244.1        256.0        337.1
1      169.7        234.3        261.0        337.0
2      162.6        222.1        264.2        317.8
3      167.0        201.6        266.3        306.7
=====  ===========  ===========  ===========  ===========

With CRPR at tap k, what stays derated is one step D (early) and the two
branches, so the judged spacing is::

   s(k) = 0.95 * (D + B(k+1, earliest)) - 1.05 * B(k, latest)

The branch term 1.05 B(k, latest) - 0.95 B(k+1, earliest) reads 95.0, 91.5
and 74.5 ps at FF for the crossings from 0 to 1, 1 to 2 and 2 to 3. For
200 ps the step must therefore be at least (200 + 95.0) / 0.95 = 310.5 ps
early at FF, set by the crossing from group 0 to 1. Seven cells (306.2 ps)
would miss by 4.3 ps and eight (349.9 ps) would leave 39 ps. We take nine,
which leaves 79 ps for a new tree to spread further. The third attempt's
extraction widened the func skew by 48 ps over its placement estimate, and
each extra picosecond of branch spread costs the spacing 1.05 ps.

===========  ===============  ==========  ===============  =========  ==============
Crossing     SS, derates      FF, no      FF, derates      FF margin  Today, FF
             and CRPR         derates     and CRPR         to 200 ps  with derates
===========  ===============  ==========  ===============  =========  ==============
0 to 1       671.5            319.4       279.0            79.0       179.6
1 to 2       674.7            322.0       282.5            82.5       170.9
2 to 3       696.8            338.6       299.5            99.5       103.3
===========  ===============  ==========  ===============  =========  ==============

All figures are in ps. Without CRPR the same line reads 265.4, 207.0 and
162.1 ps at FF with derates, which is the figure the clock report prints
beside the judged one.

The trees need no balance of their own in shift. At FF their latest branches
differ by 42.5 ps and their earliest by 7.1 ps, and the branch terms lie within
20.5 ps of each other. Group 3's tree ends earliest, which helps the last
crossing. The clock tree stage keeps balancing the trees at SS as now.

Falling edges
=============

Requirement 5 counts the rising arrivals, where the flops switch. The falling
edges also switch the trees and open the latches, and because a falling cell
is slower than a rising one, the falls of the later groups drift
into the next period's rises at SS. The table gives each group's edges with
the derates over the whole path, in ps after the rising edge at the
``scan_clk`` pin (4.0 ns period, high for 2.0 ns).

=====  ==============  ==============  ==============  ==============
Group  SS rise         SS fall         FF rise         FF fall
=====  ==============  ==============  ==============  ==============
0      399 to 534      2,418 to 2,579  247 to 360      2,251 to 2,389
1      1,181 to 1,450  3,387 to 3,690  625 to 786      2,690 to 2,877
2      1,962 to 2,345  4,358 to 4,779  993 to 1,209    3,115 to 3,362
3      2,742 to 3,248  5,325 to 5,878  1,371 to 1,623  3,552 to 3,835
=====  ==============  ==============  ==============  ==============

At SS, group 2's fall overlaps group 0's next rise (4,399 to 4,534 ps) and group
3's fall overlaps group 1's (5,181 to 5,450 ps). Without derates, group 2 still
falls 26 ps into group 0's rise, and group 3 falls 118 to 450 ps after group
1's rise. At FF every fall is at least 412 ps from every rise.

This cannot be tuned away. With 8, 9 or 10 cells a step and a high phase
anywhere from 1.5 to 2.5 ns, some fall still overlaps a rise at SS with
derates. The eight edge windows need more of the 4.0 ns period than it has.
The falls are therefore reported and not judged. The clock report prints each
group's falling arrivals at SS and FF and the smallest gap from each fall to
any rise.

Latch crossings and limits at SS
================================

Each latch is a ``DLLx1``, open while its clock is low, and is clocked from the
clock net of the last flop of the launching group. It passes data at the
falling edge of group k, and that data must not reach group k+1 before its
rising edge. Hold is tightest at the crossing from 0 to 1, where the latch
clock has no line in it.

At SS, group 0's earliest falling sink reads 417.8 ps after the falling edge
with derates, and the latch adds 46.0 ps (its rising clock-to-output in the
Liberty with the early derate). Group 1's latest sink would read 1,449.6 ps
with nine cells. With 8 ps of uncertainty, at most 17.8 ps of hold at SI and
24.4 ps of CRPR at the root buffer, the slack is +1.01 ns. At the later
crossings the latch opens one falling step later while the capture moves one
rising step, so they gain slack. Each latch is timed from the earliest falling
sink of its own group, and the CRPR of the shared steps is left out, so the
figures are conservative. At FF the latch adds 21.7 ps and SI holds at most
8.0 ps.

========  ============  ============
Crossing  Hold at FF    Hold at SS
========  ============  ============
0 to 1    +1.48 ns      +1.01 ns
1 to 2    +1.50 ns      +1.09 ns
2 to 3    +1.51 ns      +1.15 ns
========  ============  ============

Each extra cell takes 101.7 ps off the SS hold slack, so the latches would
allow up to 18 cells a step. The limit that binds now is the ``scan_en`` rule
of row R8 in *Zouerat-PSS design review*. Tap 3 must be low at the root muxes
before ``scan_en`` may change, which is one full period after ``scan_clk``
falls. Its falling edge reaches the roots 175.5 + 27 x 117.8 = 3,356 ps after
the pin at SS, or 3,523 ps with the late derate, against 4,000 ps. Ten cells a
step would leave 106 ps and eleven would break the rule. The slower fall also
stretches group 3's high phase to about 2.6 ns of the 4.0 ns period at SS.

Setup on a crossing is not a concern, because the latch releases its data half
a period before the capturing edge, which itself comes one step late.

Chains
======

Each chain takes an equal share of every group. It starts at ``scan_in`` with
its group 0 share less four flops, passes a latch into group 1, a latch into
group 2 and a latch into group 3, and ends in a tail of the four remaining
group 0 flops, the last of which drives ``scan_out``. That makes three latches
a chain (48 in all). Lengths are the sums of the same shares as today, 1,238
to 1,242 flops, because a lockup latch adds no shift cycle.

Group 3 into the tail
---------------------

The crossing from group 3 into the tail runs from the latest clock to the
earliest, so it needs no latch. Both scan ports keep their group 0 registers,
as *Zouerat-PSS interface*, section Test modes, requires, and the port budgets
stay counted from ``scan_clk_g0``. Setup is checked against group 0's next
edge and hold against the same edge. Only the root buffer is common to the two
clock paths, so the CRPR is 24.4 ps at SS and 13.6 ps at FF.

The data path is taken from today's 16 crossings from group 1 into the group 0
tail, which are also late-to-early hops, of up to 221 um. With the late
derate, clock-to-output, wire and SI setup add up to at most 387.2 ps at SS
and 201.5 ps at FF. With the early derate, clock-to-output and wire less the
SI hold come to at least 114.8 ps at SS and 51.4 ps at FF.

======  ============================  ============================  =========
Corner  Group 3 launch, latest and    Group 0 capture, earliest     Setup and
        earliest (ps, derated)        and latest (ps, derated)      hold
======  ============================  ============================  =========
SS      3,248.5 and 2,741.6           399.2 and 534.4               +0.64 ns
                                                                    and
                                                                    +2.34 ns
FF      1,623.1 and 1,370.9           247.1 and 360.0               +2.29 ns
                                                                    and
                                                                    +1.07 ns
======  ============================  ============================  =========

Setup is 4,000 ps plus the earliest capture, less the latest launch, 150 ps of
uncertainty and the data path, plus the CRPR. Hold is the earliest launch plus
the data path, less the latest capture and 8 ps, plus the CRPR.

Stitch geometry
---------------

``flow/stitch.tcl`` cuts every group into 16 parts and walks each part in x.
Today it also cuts by x, so each part is a tall strip and consecutive flops
are close in x but far apart in y. On the seventh attempt the chain wires total
521.0 mm, 515.9 mm of it in y. The restitch keeps the walk in x and cuts by y
instead, into 16 horizontal bands per group, counted from the south. Chain c
takes band c of every group and walks them as follows:

* group 0 from east to west, after its head,
* group 1 from west to east,
* group 2 from east to west,
* group 3 from west to east,
* the tail from west to east.

The crossings from 0 to 1 and from 2 to 3 then join two west ends, and the
crossings from 1 to 2 and from 3 into the tail join two east ends. The tail is
the four easternmost group 0 flops of the band, and the head is the easternmost
of the rest (see the APB rule below), so both chain ends face the scan pins on
the south edge near the east corner. The latches are placed at the last flop of
their launching segment and connected to that flop's clock net before detailed
placement.

Run on the seventh attempt's placement, this geometry gives the figures below
(flop to flop, Manhattan).

================================  =============  =============
Figure                            Today          Restitched
================================  =============  =============
Chain wire, total                 521.0 mm       76.8 mm
First crossing, median (max)      107 (218) um   39 (231) um
Second crossing, median (max)     101 (185) um   149 (185) um
Third crossing, median (max)      132 (196) um   124 (229) um
Crossing into the tail            132 (221) um   73 (101) um
``scan_in`` to head, max          342 um         219 um
Tail to ``scan_out``, max         335 um         207 um
================================  =============  =============

Today the crossings run from 0 into 3, 3 into 2, 2 into 1 and 1 into the tail,
and restitched they run from 0 into 1, 1 into 2, 2 into 3 and 3 into the tail.
The crossings cannot be as short as the hops inside a band, because each group
sits in its own part of the die and a band of one group does not end where the
same band of the next group starts. They stay at about today's lengths, and
the one late-to-early crossing, which uses the setup margin above, is at most
101 um.

APB registers at the chain ends
-------------------------------

The registers on the APB clock belong to group 0 in the test modes, and on the
seventh attempt all 227 of them lie in the south-east corner (x 182 to 246 um,
y 4 to 28 um), in bands 0 to 2 and next to the scan pins. In func the scan
ports are budgeted against ``core_clk``, so a port register on ``pclk`` turns
the port path into a crossing between asynchronous clocks whose timing
depends on the placement. The stitch already keeps APB registers off the chain
end at ``scan_out``, and the same rule now applies at ``scan_in``. The head and
the four tail flops are taken only from group 0 flops that are not on the APB
clock. On the seventh attempt's placement no band would end on an APB register
even without the rule, but the placement does not guarantee that.

``flow/scan.tcl`` builds the same order on the netlist (the last four flops of
each group 0 share form the tail) and names the latches
``scan_lockup_<chain>_<group>``. The chain file keeps its format. Each chain
shows ``groups 0 L 1 L 2 L 3 0`` and three ``lockup_latch`` lines, each with
its launching group.

Constraints
===========

The generated clocks ``scan_clk_g0`` to ``scan_clk_g3`` stay at the root
outputs with ``scan_clk`` as their source, and the taps get no clock of their
own. A clock at a tap would stop ``scan_clk`` there, and each later root would
then need it as master with nothing gained. OpenSTA is expected to find the tap
as the common pin of two clocks derived from ``scan_clk`` this way, and the
two-tap check below confirms it before a build relies on it.
``constraints/test_ports.sdc`` keeps budgeting both scan ports against
``scan_clk_g0``, and capture keeps ``scan_clk`` for both. The 1.9 ns of stagger
in the comments of ``constraints/shift.sdc`` and ``constraints/test_ports.sdc``
becomes 2.7 ns, from group 0's earliest to group 3's latest sink at SS without
derates. No exception is added.

The scan port budget is 1.0 ns in shift, which leaves 2.85 ns inside the block
after the 150 ps of setup uncertainty. *Zouerat-PSS interface*, section Ports,
gives 1.6 ns for ``scan_in`` and ``scan_out`` and changes to 1.0 ns, the value
that ``constraints/test_ports.sdc`` sets.

Case analysis on ``scan_en``
----------------------------

``constraints/shift.sdc`` holds ``scan_en`` at 1 on the port and stays that
way. The two tools read it differently, because they read different Liberty
for the clock gates:

* The flow reads the kit's sequential Liberty, where the clock gates' CLK to
  GCLK arc carries the condition ``(ENA) + (!ENA * SE)``. With the SDC as
  written, a flow session on the seventh attempt gives a rising clock edge to
  4,605 of the 19,868 register clock pins, and the other 15,263 see only the
  falling edge. With the constant moved to the shift mux selects, all 19,868
  are clocked.
* The sign-off command reads its own copy of that Liberty with the condition
  removed. Its shift session of the seventh attempt clocks all 19,868 register
  clock pins (19,829 scan flops, 16 lockup latches, 12 unscanned registers and
  11 macros) with the SDC as written.

Sign-off therefore clocks every register from the rising edge with the shift
SDC as it is. Moving the constant into the SDC would leave ``scan_en`` free
there too, and every SE pin would become a timed endpoint with no input
delay. Instead, every flow script that reads shift timing
moves the constant itself, as ``scripts/clock_report.tcl``,
``flow/test_hold.tcl`` and ``flow/eco_hold.tcl`` do today, each with its
reason. The same holds for the CRPR check described below. Every figure in
this proposal was read with the constant moved.

Scripts and checks
==================

* ``scripts/clock_report.tcl`` prints, for each crossing k to k+1 at SS and
  FF, the spacing without derates, with derates and without CRPR, and with
  derates and CRPR. The CRPR is the late minus early arrival at tap k (the
  root buffer output for tap 0, the output of cell 9k otherwise). Only the
  last figure gets a PASS or FAIL against 200 ps. It also prints each branch,
  each group's falling arrivals and the smallest gap from each fall to any
  rise, and it judges the falling arrival of tap 3 at SS against the 4.0 ns of
  the ``scan_en`` rule.
* ``flow/cts.tcl`` drops the step ``BUFx2`` cells, which the nine-cell step
  replaces.
* ``flow/place.tcl`` holds the cells of ``u_shift_line`` against removal, and
  ``flow/cts_structure.tcl`` places them at the root site and feeds the line
  from the scan clock's root buffer, as it does the roots.
* ``flow/views.tcl`` moves the ``scan_en`` constant to the shift mux selects
  while it reads the shift SDC, so the scan ports' reference register of the
  hand-off SDC is chosen from every group 0 register, and puts it back on the
  port before writing.
* ``scripts/write_scan_netlist.tcl`` expects 27 cells in ``u_shift_line`` and
  taps after 9, 18 and 27. It fails a chain unless it runs ``0 L 1 L 2 L 3 0``
  with latch k clocked from group k, or if its first or last flop is on the
  APB clock.
* ``scripts/write_chains.tcl`` fails on the same order check before writing
  the chain file.
* Item scan_chains of ``scripts/check_floorplan.tcl`` also checks the group
  order, the three latches and that each chain holds its share of every group
  to within one flop, so CI catches a bad stitch at global placement. Item
  shift_groups needs no change, since its walk from the ``scan_clk`` port stops
  at the other roots as before.
* *Zouerat-PSS specification* changes its sections Shift-group roots and
  Group assignment to the one line, the new chain order and the spacing
  reading. Row R10 of *Zouerat-PSS design review* changes its fix to the new
  order, and the scan-port registers stay in group 0.

Shift simulation
----------------

The shift simulation has to test the ``scan_en`` rule with no more margin than
the layout has. Today it has more, for two reasons. Its cells have one delay
and the bench has no root buffer or derate, so with 27 cells tap 3 would fall
3.2 ns after the pin at a slow fall of 118 ps, where the layout gives 3,523 ps.
The bench also lowers ``scan_en`` 5.5 ns after the last falling edge, because
the shift loop already waits 1.5 ns after the fall.

* ``tests/scan_delay_cell.sv`` gets separate rise and fall delays.
* ``scripts/scan_shift.sh`` runs the slow case at 97 ps rising and 137 ps
  falling, and the fast case at 44 and 51 ps. The slow fall folds the root
  buffer, the tap wire and the late derate into the cells, so tap 3 falls
  27 x 137 = 3,699 ps after the pin and leaves 301 ps, under the 327 ps that
  the clock report gives at the tree stage. The 131 ps first proposed would
  have left 463 ps, more than that layout has, because its tap 3 fall
  (3,673 ps at its shift mux) is later than the 3,523 ps estimated above.
* ``tests/scan_shift_tb.sv`` changes ``scan_en`` exactly one period after the
  last falling edge of ``scan_clk``, in both directions. It prints the time
  from each root's last falling edge to the ``scan_en`` change (0.30 ns for
  root 3 in the slow case) and keeps failing on any extra root edge.

Two-tap CRPR check
------------------

The proposal rests on OpenSTA finding tap k as the common pin of two groups and
crediting its late minus early arrival. A small check reproduces this outside
the block. ``tests/tap_crpr.v`` holds a ``scan_clk`` port, a ``BUFx16f``, 18
``HB4xp67`` cells with taps after cells 9 and 18, and two roots with an
``AO22x2`` each. One ``SDFHx1`` sits on each root, with a ``DLLx1`` on the
first root between them. ``scripts/tap_crpr.tcl`` reads it at SS and at FF,
puts generated clocks on the two root outputs as the shift SDC does, applies
the 5% derates in OCV analysis and reports the setup and hold checks of a
flop-to-flop path between the roots and the hold check of the latch path.
The flop-to-flop paths launch and capture on rising edges, as the spacing
does, and pass when their CRPR equals the rising late minus early arrival at
tap 1 within 0.1 ps. The latch path launches on the falling edge and captures
on the rising one, so it passes when its CRPR equals one of the two spreads
at tap 1 and does not exceed the smaller. The check prints every figure. It is
run by hand when the line first goes in and whenever the OpenROAD version
changes. With the line it credits 132.54 ps at SS and 60.06 ps at FF on all
three paths, the rising spread, where the falling spread is 147.23 and
66.30 ps. With a line of its own for each root it credits 2.39 and 1.30 ps
and fails.

Cost
====

=====================  =======  ========  ========================
Cells                  Today    Proposal  Area change
=====================  =======  ========  ========================
``DLLx1`` lockup       16       48        +7.0 um2
``HB4xp67`` delay      42       27        -1.5 um2
``BUFx2`` step         6        0         -0.4 um2
=====================  =======  ========  ========================

The net is about +5 um2. On the third attempt the shift hold repair placed up
to five buffers on one path behind the latch into group 3, and with a latch
for each step those buffers should no longer be needed.

Open questions and risks
========================

1. The margin under the ``scan_en`` rule falls from 1.14 ns (today's 21 cells
   and three step buffers) to 0.48 ns, both with derates. A tester that
   changes ``scan_en`` more than 0.48 ns earlier than the rule allows gives
   group 3 an extra edge.
2. All figures rest on the seventh attempt's tree. A new tree with more than
   about 75 ps of extra branch spread at FF would take the spacing below
   200 ps again.
3. At SS some falling edges land on other groups' rising edges (see `Falling
   edges`_). Requirement 5 does not cover them, and the package's tolerance
   for them is not stated.
4. The flow and sign-off read different Liberty for the clock gates. A flow
   script that reads shift timing without moving the constant sees most
   registers clocked on the falling edge only.
5. The tap cells also drive a mux input, which adds a few ps a step that the
   tables above do not include.
6. The data path into the tail is taken from today's crossings, not from the
   restitched chains.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Finding
     - Answered in
     - State
   * - S1
     - Reading the spacing, Step length, Scripts and checks
     - Answered
   * - S2
     - Constraints, section Case analysis on ``scan_en``
     - Answered, the SDC stays as written
   * - S3
     - Chains, section Group 3 into the tail
     - Answered
   * - S4
     - Chains, section Stitch geometry
     - Answered
   * - S5
     - Scripts and checks, section Shift simulation
     - Answered
   * - S6
     - Chains, section APB registers at the chain ends
     - Answered
   * - S7
     - Falling edges, Scripts and checks
     - Answered, falls are reported and not judged
   * - S8
     - Latch crossings and limits at SS
     - No change needed
   * - S9
     - Scripts and checks, section Two-tap CRPR check
     - Built and run, passes at SS and FF
   * - S10
     - Constraints
     - Answered, the interface changes to 1.0 ns
   * - S11
     - Clock structure, Scripts and checks
     - Fixed in placement and the clock tree stage
   * - S12
     - Scripts and checks, section Two-tap CRPR check
     - Fixed, the check times a flop-to-flop path and names the edge
   * - S13
     - *Zouerat-PSS integration notes* and the sign-off latch allowance
     - Fixed
   * - S14
     - Scripts and checks
     - Fixed in ``flow/views.tcl``; ``scripts/ir_map.tcl`` not changed or
       checked
