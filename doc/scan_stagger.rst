=====================================================
Scan stagger on one delay line: design proposal
=====================================================

In shift, the four group roots take their delayed scan clock from taps of one
serial line of ``HB4xp67`` cells, nine cells a step, instead of a line of their
own each. Every chain then runs through the groups in rising order (0, 1, 2, 3)
with a lockup latch at each crossing, and ``scan_out`` is driven from group 3.
Adjacent groups share the line up to the earlier group's tap, so clock
reconvergence pessimism removal (CRPR) takes the 5% derates off the common
part, and each latch covers one step instead of three. This follows
*Zouerat-PSS architecture*, "Revisions after the first full pass", item 3. It
has not been built, and every figure below is derived from the third routing
attempt and the kit's Liberty.

Why the present structure cannot close
======================================

Today root k has its own line of 7k cells, so the two clock paths of adjacent
groups share nothing below the ``scan_clk`` root buffer. The clock report
derates each group's whole latency (up to 1.3 ns at FF), which costs the
spacing 5% of both latencies. On the third attempt that left 191.0, 171.9 and
101.4 ps at FF against the 200 ps of *Zouerat-PSS requirements*, requirement 5,
while every step cleared 214 ps without derates. At the same time the single
lockup latch from group 0 into group 3 must hold its data across all three
steps within half the 4.0 ns period at SS. It misses hold by 64.5 ps on 12
endpoints, so the steps cannot grow.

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

Step length
===========

The figures below were read on the routed database of the third attempt
(extracted parasitics, shift constraints, one corner a session) with the
derates set to 1.0. OpenSTA's early and late arrivals still differ by 4 to 7%
along the line, so both are given. Per cell they are averages over group 3's
21 cells, which drive the next cell through short wires as a serial line
will.

=============================  ========  ========  ========  ========
Delay, ps                      FF early  FF late   SS early  SS late
=============================  ========  ========  ========  ========
``HB4xp67`` in line, rise      43.5      45.9      90.5      96.3
``HB4xp67`` in line, fall      50.6      53.0      112.9     117.8
Step of 9 cells, rise          391.8     413.1     814.3     866.6
=============================  ========  ========  ========  ========

The SS/FF ratio of a rising step is 2.08 early and 2.10 late. A bare chain in
the Liberty gives 40.1 and 82.3 ps (2.05) rising and 47.3 and 105.4 ps (2.23)
falling. The 1.9 quoted in the plan is low.

Group k's clock is its tap arrival plus its branch, which is the shift mux,
mode mux, root driver and tree. The branch is the same as today, so its spread
can be read from the third attempt by subtracting each line's last-cell
arrival from the group's earliest and latest sink.

=====  ===========  ===========  ===========  ===========
Group  FF earliest  FF latest    SS earliest  SS latest
=====  ===========  ===========  ===========  ===========
0      181.6        246.8        269.1        338.9
1      185.7        242.5        281.9        358.9
2      183.3        247.9        285.4        350.1
3      182.1        231.3        286.5        357.0
=====  ===========  ===========  ===========  ===========

Groups k and k+1 share the line up to tap k, and OpenSTA takes the late minus
early arrival at that pin back as CRPR. What remains derated is one step D
(early) and the two branches, so the spacing with derates is::

   s(k) = 0.95 * (D + B(k+1, earliest)) - 1.05 * B(k, latest)

The branch term 1.05 B(k, latest) - 0.95 B(k+1, earliest) reads 82.7, 80.5 and
87.3 ps at FF for the crossings from 0 to 1, 1 to 2 and 2 to 3. For 200 ps the
step must be at least (200 + 1.05 x 247.9 - 0.95 x 182.1) / 0.95 = 302.4 ps
early at FF, set by the crossing from group 2 to 3. Seven cells (304.8 ps)
would just meet it, with 2.2 ps to spare. We take nine, which leaves 85 ps for
a new tree to spread further. The third attempt's extraction widened the func
skew by 48 ps over its placement estimate, and each extra picosecond of branch
spread costs the spacing 1.05 ps.

===========  ===============  ==========  ===============  =========  ==============
Crossing     SS, derates      FF, no      FF, derates      FF margin  Third attempt,
             and CRPR         derates     and CRPR         to 200 ps  FF derated
===========  ===============  ==========  ===============  =========  ==============
0 to 1       685.5            330.7       289.5            89.5       191.0
1 to 2       667.9            332.6       291.8            91.8       171.9
2 to 3       678.1            326.0       285.0            85.0       101.4
===========  ===============  ==========  ===============  =========  ==============

All figures are in ps and all are computed with CRPR. Without it the same line
would read 275.4, 216.1 and 147.7 ps at FF with derates.

The trees need no balance of their own in shift. Their latest branches differ
by 16.6 ps and their earliest by 4.1 ps at FF, and the branch terms lie within
6.8 ps of each other. Without derates the third attempt's step from 2 to 3 fell
37.1 ps short of the step from 1 to 2. Of that, 30.5 ps came from the separate
lines (their own wiring, and the 37.7 ps between early and late at the end of
group 2's line) and 6.6 ps from the trees. The clock tree stage keeps balancing
the trees at SS as now.

Latch crossings and limits at SS
================================

Each latch is a ``DLLx1``, open while its clock is low, and is clocked from the
clock net of the last flop of the launching group. It passes data at the
falling edge of group k, and that data must not reach group k+1 before its
rising edge. Hold is tightest at the crossing from 0 to 1, where the latch
clock has no line in it. At SS the earliest latch fall reads 450.4 ps after the
edge with derates and the latch adds 46.0 ps, while group 1's latest sink would
read 1,474.8 ps with nine cells. With 8 ps of uncertainty, 13.0 ps of hold at
SI and 23.9 ps of CRPR at the root buffer, the slack is +1.02 ns. At the later
crossings the latch opens one falling step later (965.3 ps derated at SS) while
the capture moves one rising step (909.9 ps), so they gain slack. The table
assumes that the latch leaves of groups 1 and 2 sit as early in their trees as
those of group 0, and it leaves out the CRPR of the common steps.

========  ============  ============
Crossing  Hold at FF    Hold at SS
========  ============  ============
0 to 1    +1.51 ns      +1.02 ns
1 to 2    +1.50 ns      +1.09 ns
2 to 3    +1.52 ns      +1.14 ns
========  ============  ============

Each extra cell takes 101 ps off the SS hold slack, so the latches would allow
up to 19 cells a step. The limit that binds now is the ``scan_en`` rule of
review row R8. Tap 3 must be low at the root muxes before ``scan_en`` may
change, which is one full period after ``scan_clk`` falls. Its falling edge
reaches the roots 177.8 + 27 x 117.8 = 3,357 ps after the pin at SS, or
3,525 ps with the late derate, against 4,000 ps. Ten cells a step would leave
104 ps and eleven would break the rule. The slower fall also stretches group
3's high phase to about 2.6 ns of the 4.0 ns period at SS.

Setup on a crossing is not a concern, because the latch releases its data half
a period before the capturing edge, which itself comes one step late.

The registers at ``scan_out`` move to group 3, whose sinks would see the edge
2.90 to 3.14 ns after the ``scan_clk`` pin at SS and 1.46 to 1.57 ns at FF,
without derates. The port budget of 1.0 ns then counts from the mean arrival of
``scan_clk_g3``, about 3.0 ns at SS against 0.49 ns for group 0 today, so the
tester strobes ``scan_out`` about 2.5 ns later. ``scan_in`` stays on group 0.
In func the scan ports keep their 470 ps against ``core_clk``, and the last
flop of each chain moves from the register file to staging slice 3 or the W
lanes 2 and 3.

Chains
======

Each chain takes an equal share of every group, in order 0, 1, 2, 3, with
three latches (48 in all). Lengths are the sums of the same shares as today,
1,235 to 1,239 flops (0.3%), because a lockup latch adds no shift cycle.
``flow/scan.tcl`` builds that order and names the latches
``scan_lockup_<chain>_<group>``. ``flow/stitch.tcl`` keeps its 16 horizontal
bands per group, taking band c of each group for chain c. It walks groups 0 and
2 from east to west and groups 1 and 3 from west to east, so every crossing
joins two band ends on the same side, and a chain starts and ends at the east
end of its bands, toward the scan pins in the south-east corner. Each latch is
moved to the last flop of its segment and clocked from that flop's clock net
before detailed placement.

The chain file keeps its format. Each chain shows ``groups 0 L 1 L 2 L 3`` and
three ``lockup_latch`` lines, each with its launching group.

Constraints
===========

The generated clocks ``scan_clk_g0`` to ``scan_clk_g3`` stay at the root
outputs with ``scan_clk`` as their source, and the taps get no clock of their
own. A clock at a tap would stop ``scan_clk`` there, and each later root would
then need it as master with nothing gained. OpenSTA finds the tap as the common
pin of two clocks derived from ``scan_clk`` this way. On a two-tap test netlist
it reported the late minus early arrival at the first tap as CRPR on the latch
path. ``constraints/test_ports.sdc`` budgets ``scan_in`` against
``scan_clk_g0`` and ``scan_out`` against ``scan_clk_g3``, set by
``constraints/shift.sdc``, and capture keeps ``scan_clk`` for both. The 1.9 ns
of stagger in the comments of both files becomes 2.7 ns, from group 0's
earliest to group 3's latest sink at SS without derates. No exception is added.

Scripts and checks
==================

* ``scripts/clock_report.tcl`` adds back the late minus early arrival at tap k
  when it measures the spacing from group k to k+1, with and without derates.
  It also prints each branch and the falling arrival of tap 3 at SS against
  the 4.0 ns of the ``scan_en`` rule.
* ``flow/cts.tcl`` drops the step ``BUFx2`` cells, which the nine-cell step
  replaces.
* ``scripts/write_scan_netlist.tcl`` expects 27 cells in ``u_shift_line`` and
  taps after 9, 18 and 27. It fails a chain unless it runs ``0 L 1 L 2 L 3``
  with latch k clocked from group k.
* ``tests/scan_delay_cell.sv`` gets separate rise and fall delays, and
  ``scripts/scan_shift.sh`` runs them at 96 and 118 ps (slow) and 44 and 51 ps
  (fast). With a single 88 ps delay tap 3 would fall 2.4 ns after the pin
  instead of 3.4 ns, and the run would not test the ``scan_en`` rule near its
  limit.
* ``scripts/write_chains.tcl`` fails on the same order check before writing
  the chain file.
* Item scan_chains of ``scripts/check_floorplan.tcl`` also checks the group
  order, the three latches and that each chain holds its share of every group
  to within one flop, so CI catches a bad stitch at global placement. Item
  shift_groups needs no change, since its walk from the ``scan_clk`` port stops
  at the other roots as before.
* The specification, integration notes and interface document change where
  they place the scan-port registers in group 0. Review row R10 changes, and
  this change gets a row of its own in the design review table once it has
  been reviewed.

Cost
====

=====================  =============  ========  ========================
Cells                  Third attempt  Proposal  Area change
=====================  =============  ========  ========================
``DLLx1`` lockup       16             48        +7.0 um2
``HB4xp67`` delay      42             27        -1.5 um2
``BUFx2`` step         6              0         -0.4 um2
=====================  =============  ========  ========================

The net is about +5 um2. The shift hold repair should no longer need buffers
behind the latches, where the third attempt placed up to five on one path.

Open questions and risks
========================

1. The spacing verdict moves to CRPR figures. Without CRPR this line fails the
   crossing from 2 to 3 at FF by 52.3 ps, so requirement 5 must be read as
   counting the derates only on the paths that the two groups do not have in
   common. The customer has to confirm this.
2. ``scan_out`` is timed from group 3, up to 3.1 ns after the ``scan_clk`` pin
   at SS. The chip's test program must accept this, and the integration notes
   will state it. The other way is a group 0 tail after group 3, whose
   late-to-early crossing needs no latch and keeps both scan ports on group 0.
   With nine cells that crossing has about 0.8 ns of setup slack at SS (group
   3's latest edge at 3.29 ns with derates, group 0's next earliest edge at
   4.42 ns, less 150 ps of uncertainty and about 150 ps of clock-to-output,
   wire and setup).
3. The margin under the ``scan_en`` rule falls from 1.14 ns (the present 21
   cells and three step buffers) to 0.47 ns, both with derates. A tester that
   changes ``scan_en`` more than 0.47 ns earlier than the rule allows gives
   group 3 an extra edge.
4. All figures rest on the third attempt's tree. A new tree with more than
   about 80 ps of extra branch spread at FF would take the spacing below
   200 ps again.
5. Whether the sign-off command's port-register window accepts the group 3
   registers at ``scan_out`` against ``scan_clk_g3`` is known only after a run.
6. The tap cells also drive a mux input, which adds a few ps a step that the
   table above does not include.
