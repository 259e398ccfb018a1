===========
Release 2.1
===========

Release 2.1 is the layout of the RTL after the release 2.0 build's three
sign-off misses were traced. One of them was a design fault, and the other
two were mended in the flow.

Restore with random stalls
==========================

The release 2.0 build failed gate-level ``test=restore_stress`` with
``tbuf_wr_ready`` low in 2% of cycles, from seeds other than the bench's
own. The same RTL fails the same way at RTL level, from seeds 2, 3, 4 and
8 of 12::

  BENCH FAIL: ... restore with tbuf_wr_ready low in 2% of cycles: the tile lines up to the end of slot 0 take 268 cycles with 9 stall cycles, more than 266

A monitor bound into the stager in a scratch build (not in the tree)
logged every cycle of the seed 3 restore. Of the 6 cycles lost beyond the
93 stall cycles, all 6 came from two events, each 3 cycles long, where a
slot s+2 beat took the port of the buffer whose last line the drain had
still to read. In both, the R pause had ended when the drain reached line
253, but in that cycle the drain had no room (7 lines in flight after a
stall), so its last read slipped by a cycle and met the first beat of slot
s+2. The write wins the port, and the three beats already past the pins
followed it, 3 cycles in all. No line was lost.

The pause now ends only in a cycle in which the drain reads one of the
last three lines of its slot and the rest are sure to issue in the next
cycles, whatever ``tbuf_wr_ready`` does. That is true at full rate only
with a seventh place for a line in flight. The first version added a sixth
west skid FIFO entry (512 flops). In the first build below that took the
starting utilization to 54.83%, outside the floorplan target of 54 +- 0.7%,
with the outline frozen at RTL freeze, so the seventh place is now the
transport register: a line that meets a full FIFO stays there until the
FIFO has room (one flag). Both versions give the same figures:

.. list-table::
   :header-rows: 1

   * - ``test=restore_stress``, 2% stalls, RTL
     - before
     - after
   * - seeds failing, of 1 to 12
     - 2, 3, 4, 8
     - none
   * - seed 3: tile lines end after the first offer
     - 4,195 cycles, 93 stall cycles
     - 4,191 cycles, 95 stall cycles
   * - cycles lost beyond the stall cycles, seeds 1 to 12
     - 0 to 6
     - 0

(The stall pattern depends on the design's timing, so the stall counts
differ between the two columns.) With the FIFO written when full,
``test=short_round_trip``, ``test=restore_stress`` and ``test=restore``
fail, so the bench reaches the new state. ``make restore-rate`` at 64
tracker entries is unchanged (4,335 cycles for 16 slots).

Port window at FF
=================

In the release 2.0 build, 18 ``tbuf_wr_data`` port registers stood up to
49.5 ps after the port registers' mean clock arrival at FF, against a
window of 47.15 ps, while they were within it at SS (34.0 ps) and TT
(43.0 ps). Their clock path is wire-bound: the region node
``clkregion_497`` sat 0.4 of the way from its quadrant node towards its
leaves, 107 um from the cluster node ``clkcluster_487`` on the west edge
(53.2 and 87.0 ps on those two nets at FF, extracted). The same branch was
the tree's latest leaf and set its balance target at SS. The other branches
reach the same latency at SS with delay cells, which speed up more at FF
than wire does.

Region nodes placed 0.6 of the way were tried on the tree stage alone,
timed at FF on the placement estimate:

.. list-table::
   :header-rows: 1

   * - placement
     - region nodes
     - balance target at SS
     - port registers' worst distance from the mean at FF
   * - release 2.0
     - 0.4
     - 328.3 ps
     - 29.5 ps
   * - release 2.0
     - 0.6
     - 306.3 ps
     - 22.1 ps
   * - release 2.0
     - 0.8
     - 302.7 ps
     - 30.8 ps
   * - first build below
     - 0.4
     - 322.4 ps
     - 22.9 ps
   * - first build below
     - 0.6
     - 334.5 ps
     - 32.4 ps

The fraction helped on one placement and hurt on the other, so it was not
taken. The first build's own placement was already at 22.9 ps, where
release 2.0's read 29.5 ps, so the tree was left as it is.

Builds
======

First build, sixth FIFO entry
-----------------------------

One ``make -j3 signoff THREADS=12`` from an empty build folder at 78beda5.
It reached the last hold repair: starting utilization 54.83%, global route
105 overflow (47 on M6, 28 on M4), detailed route clean, ECO reroute clean.
The last hold repair's route then stopped::

  [ERROR DRT-1231] Pin u_stream_engine.g_fifo_lane\[3\].fifo_data\[657\]$_DFF_P_/SE does not have access point
  Error: eco_last.tcl, 114 eco: no instance for u_stream_engine.g_fifo_lane[3].fifo_data[657]$_DFF_P_/SE

The handler that guides such a net again took the backslashes out of the
name, while the database keeps them, so it had never worked for a bus bit.
It now looks the name up as the log gives it (818b854). The build was
stopped there, since its RTL was replaced for the utilization.

Release 2.1 build
-----------------

One ``make -j3 signoff THREADS=12`` from an empty build folder, started at
15:16 UTC from a fresh clone at d24249f (the transport register as the
seventh place). At 16:08 the clone moved to 170bfda, which changes only
documents, the run record and ``signoff/pending``, none of them an input of
a layout stage. Times are UTC, at 12 threads on 15 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis and scan
     - 15:17
     - 66,670 cells and macros; 16 chains of 1,241 to 1,244 flops (0.2%)
   * - floorplan and power grid
     - 15:19
     - starting utilization 54.17%
   * - global and detailed placement
     - 15:34
     - \-
   * - clock tree and repair
     - 15:42
     - balance target 333.6 ps at SS; latest leaf a ``tbuf_wr`` port gate copy on the west edge
   * - hold in shift (FF, SS) and capture
     - 15:45
     - 1,093 and 3 hold buffers in shift and capture
   * - global route
     - 15:51
     - 174 overflow (93 on M6, 45 on M4); setup +4.3 ps, hold -29.8 ps at the global-route estimate
   * - detailed route
     - 16:19
     - no violation, no antenna violation; setup -0.7 ps, hold +8.0 ps at the estimate
   * - ECO, functional repair
     - 16:29
     - clock trim (72 delay cells removed; 17 leaves still over the 340 ps cap, latest 357.8 ps before the removal), launch advance (5 delay cells removed, 333 sinks and gates moved), 58 buffers for slew
   * - ECO, shift hold at FF and SS
     - 16:32
     - 4,088 hold buffers at FF, 1 endpoint left at SS
   * - ECO reroute
     - 17:04
     - no violation after the last pass; setup -3.1 ps, hold -9.2 ps, func, extracted
   * - last hold repair, fill, GDS, views
     - 17:35
     - capture: 208 nets changed; func: 11 setup endpoints sized (5 up, 5 to a faster threshold, 4 pin swaps), setup 0.0 ps and hold +5.1 ps at the flow's own report

The sign-off run (``signoff run --record -j 12``) began at 17:35. At 18:02,
when this record was written, these checks had ended::

  PASS  gatesim      24 of 24 items passed, 480 s
  FAIL  slack        68 of 69 items passed, 935 s
          fail hold/shift/FF: -0.009648 ns (at least 0), u_stream_engine.g_fifo_lane[0].fifo_data[95]$_DFF_P_/QN to u_stream_engine.g_fifo_lane[0].fifo_data[1099]$_DFF_P_/SI; 18 of 19934 endpoints miss, by 0.08267 ns in all

and size, placement, structure, bench, grid, design, coverage, mutants (no
survivor in this draw), equiv, lvs, crossings, macros, drc, power,
parasitics, electrical, corners and rtl passed. The ``clocks`` check (the
port window), ``routing``, ``ir`` and the rest had not finished, so the run
has no verdict here. The gate-level stall case passes from every seed of
both netlists, and setup is met in every mode and corner, so the release
2.0 build's setup and stall misses are closed. The shift hold miss at FF is
new. The run stopped with the session before it ended, and the shift hold
miss and the skew below are traced in the run record *Release 2.2*.

Own checks at that time: floorplan and scan targets, utilization (54.17%
at the start, 61.85% at the end with 101,691 cells and macros), SLVT share
(3.1% of 101,680), the four-state simulation, the reset paths check and the
scan shift simulation passed; ``make restore-rate`` failed as listed in
``signoff/pending``; the clock report failed on skew at SS:

.. list-table::
   :header-rows: 1

   * - clock report
     - release 2.0 build
     - release 2.1 build
   * - insertion at SS, max (mean)
     - 343.5 ps (306.2)
     - 346.2 ps (318.5)
   * - skew at SS, FF (target 80 ps)
     - 60.8, 76.0 ps
     - 87.0, 66.4 ps
   * - shift spacing at SS
     - 685.8 / 676.6 / 668.2 ps
     - 695.0 / 661.3 / 697.0 ps
   * - shift spacing at FF
     - 291.6 / 290.7 / 275.0 ps
     - 307.1 / 280.5 / 299.9 ps
   * - clock-pin slew at TT
     - 48.4 ps
     - 51.2 ps

The earliest sinks at SS are ``u_tile_stager.g_slice[0].u_slice.u_buffer_b.we_q``
(259.2 ps) and ``sv_tile_data[101]`` and its neighbours (264.8 ps), which
the launch clock advance moved; the latest are on the west edge, where the
clock trim left 17 leaves over its 340 ps cap with no delay cell on their
path. The IR maps and the views' read-back had not run.
