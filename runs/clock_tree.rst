=========================================
Clock tree: quad tree per group, gates at the leaves
=========================================

The structured tree of the first trials (the run record *First clock trees and a global-route trial*)
missed insertion and skew by a wide margin and clocked the clock gates about
150 ps ahead of their registers. This record covers the trees built in a
build folder of their own on the placement of commit c6caf96 (six delay cells
a step), and the tree of the main flow on the placement of commit 8d3d093
(seven cells a step, binning SRAM column). All figures are at placement
parasitics, measured by ``scripts/clock_report.tcl`` over every flop, latch
and macro clock pin, with the SDC's 5% derates.

Changes
-------

* The ``core_clk`` and ``pclk`` port buffers are BUFx12f at their ports. The
  four root muxes and the APB clock mux sit together at the centre of all core
  sinks, each with a BUFx24 driver, so the delay lines keep short wires and
  the APB registers get the same scan clock wire as group 0.
* Every group has a quad tree: the die splits in four below the roots and each
  quarter again, so every sink lies at the same depth (mux, driver, quadrant,
  region, cluster, leaf) and no clock net spans more than a quarter of the die.
  Tree cells are SLVT.
* Each clock gate is cloned once for every leaf cluster of its registers (121
  gates became 1,018 ICGx5), and each copy drives its cluster in place of a
  leaf buffer, so a gate is clocked one gate delay ahead of its registers.
* Every SRAM clock pin gets its own leaf buffer.
* Latency is balanced top-down in steps of 20 to 38 ps toward one target, the
  lockup latches included, and the APB tree is balanced to group 0's tree.
* Each shift step gets one BUFx2 more ahead of its delay line.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - insertion at SS, min / max (ps)
     - skew SS / FF (ps)
     - spacing at FF with derates (ps)
     - after repair: WNS (ps), hold buffers
   * - first structured tree
     - 361 / 473
     - 112 / 91
     - 130 / 104 / 65
     - -62.9, 6,353
   * - LVT, clusters built bottom-up
     - 317.0 / 362.8
     - 45.8 / 51.0
     - \-
     - \-
   * - quad tree
     - 300.3 / 320.3
     - 20.0 / 24.9
     - \-
     - -35.2, 2,805
   * - quad tree, APB balanced, latches balanced, step buffers
     - 302.0 / 320.8
     - 18.8 / 26.1
     - 187.9 / 152.1 / 107.1
     - -11.8, 3,056
   * - main flow, seven cells a step, commit 8d3d093
     - 321.8 / 342.1
     - 20.3 / 35.7
     - 206.3 / 195.1 / 124.2
     - -15.2, 4,101

The last row, from the main flow's database::

    func SS: 19567 sinks, insertion min 321.8 max 342.1 mean 332.6 ps, skew 20.3 ps
    func FF: 19567 sinks, insertion min 210.4 max 246.1 mean 226.5 ps, skew 35.7 ps
    PASS func SS port registers within 9.2 ps of the mean (limit 30)
    PASS func FF port registers within 15.3 ps of the mean (limit 30)
    PASS func TT port registers within 10.3 ps of the mean (limit 30)
    PASS func TT clock-pin slew 44.2 ps (limit 60)
    shift SS group 0, APB registers: 232 sinks, arrivals 450.7 to 526.4 ps
    PASS shift SS spacing group 0 to 1: 492.9 ps (limit 200)
    PASS shift SS spacing group 1 to 2: 455.9 ps (limit 200)
    PASS shift SS spacing group 2 to 3: 299.7 ps (limit 200)
    PASS shift FF spacing group 0 to 1: 206.3 ps (limit 200)
    FAIL shift FF spacing group 1 to 2: 195.1 ps (limit 200)
    FAIL shift FF spacing group 2 to 3: 124.2 ps (limit 200)
    shift FF spacing group 0 to 1 without derates: 252.4 ps
    shift FF spacing group 1 to 2 without derates: 272.8 ps
    shift FF spacing group 2 to 3 without derates: 235.0 ps

Insertion, skew, the port-register window and the clock-pin slew now meet
their targets in func at placement parasitics. The setup misses after repair
are all clock-gate enables (``bin_in_last`` to the binning input gate, the
drain step to the slice 0 SRAM input gates), because a gate is still clocked
one gate delay before its registers and ICGx5 needs 46.8 ps of setup at SS.

Shift spacing
-------------

Without derates every step clears 200 ps at both corners. With the SDC's 5%
early and late derates, each group's latency in shift (up to 1.4 ns at FF,
2.7 ns at SS) widens its own spread, and the later groups lose about 10% of
their latency from the spacing. For the step from group 2 to 3, each extra
picosecond of delay line gains only 0.75 ps there. Meeting 200 ps with derates
at FF would take about ten cells a step, which puts group 3 more than a half
period behind group 0 at SS, beyond what the lockup latch holds. The
project's check keeps the derated figure as its verdict, so the spacing stays
open with both figures.

Hold in the test modes
----------------------

With the APB registers balanced to group 0, the shift hold repair on the main
flow's tree found 117 endpoints (worst -443.3 ps at SS) and inserted 299
buffers, against 149 endpoints and 1,934 buffers on the old tree; capture
needed 73 buffers (worst -56.0 ps), against 934. The worst shift endpoints are
all ``scan_out`` ports. Their budget counts from ``at_mean_arrival scan_clk``,
which takes the mean over every register of ``scan_clk``: in shift the four
groups span 0.44 to 2.7 ns at SS, so the reference register lies in group 1,
about 500 ps after the group 0 registers at the scan ports::

    scan_out[14] (output)  required 1038.7  actual 595.3  slack -443.3
    (reference rs_bin_line[1]$_DFF_P_/CLK at 1030.7 ps)

The hold buffers that fix this in shift cost setup on the same ports in func,
where their budget is 470 ps. Timing the test-mode ports against the
``scan_clk`` pin instead of the mean arrival is the next step (review row
R10). A first try, which bounded the functional inputs in shift by
``set_max_delay`` as in capture, failed sign-off's ``constrained`` check
(``input_delay/shift: 1306 inputs have no set_input_delay``) and was not
kept.

Straight paths and a balance from below (commits ca90018 and b0d78f8)
----------------------------------------------------------------------

With the clock wires estimated at the trunk's extracted resistance, the tree
of the fifth routing attempt read 396 to 399 ps at placement parasitics,
past the 350 ps target before any routing. The trials below were built on
that attempt's placement (commit 642c8f3, 19,636 core sinks) with the tree
stage stopped after the tree was built, before the latency balance; the
figure is the latest sink at SS, which sets the balance's target.

Every sink's tree path was measured (the sum of the Manhattan distances from
the group driver down through each tree node to the sink) and set against
its arrival. Arrival followed the tree path (correlation 0.66), not the
sink's distance from the roots (-0.07): the tree paths were 2.8 times that
distance on average, and the latest sinks' paths (the ``tbuf_wr_data``
registers at the west edge) were 243 um for a distance of 134 um. Each node
sat at the centre of its own loads, so a quadrant node below the roots lay
40 um south of the region it fed, and that region's node 17 um north of its
cluster.

The tree stage now moves every node above the leaves, top-down, part of the
way from its parent towards its leaves. The first version (commit ca90018)
moved it towards the nearest point of its leaves' bounding box, which keeps
every path as short as the Manhattan distance. After that change the latest
sinks were the ``fill_data`` registers of slice 0, where one region node
drove 13 cluster nodes, so region nodes now drive at most six cluster nodes
each. That version left the longest wire on the weakest level, though: one
BUFx16f cluster node drove 100 um to its clock gates, which read 205.7 ps of
slew. The kept version (commit b0d78f8) moves each node towards the centre
of its leaves instead, by a fraction for each level (quadrant, region,
cluster), so the far leaves lie on the way on while the near ones take a
detour that the balance pads anyway.

.. list-table::
   :header-rows: 1

   * - trial
     - latest sink before balance (ps)
     - mean (ps)
     - worst clock-pin slew (ps)
   * - fifth attempt's tree
     - 396.0
     - 317.4
     - \-
   * - towards the nearest corner, 1.0 (nodes beside their leaves)
     - 350.6
     - 275.7
     - \-
   * - towards the nearest corner, 0.7
     - 342.6
     - 272.1
     - \-
   * - towards the nearest corner, 0.5
     - 340.4
     - 269.2
     - \-
   * - towards the nearest corner, 0.4
     - 336.6
     - 268.5
     - \-
   * - towards the nearest corner, 0.3
     - 337.5
     - 268.3
     - \-
   * - towards the nearest corner, 0.2
     - 338.0
     - 271.5
     - \-
   * - towards the nearest corner, 0.5, repeaters every 60 um
     - 362.4
     - 283.2
     - \-
   * - towards the nearest corner, 0.3, at most 4 cluster nodes a region node
     - 331.5
     - 264.7
     - \-
   * - towards the nearest corner, 0.3, at most 6 (commit ca90018)
     - 329.2
     - 264.5
     - 205.7
   * - towards the nearest corner, 0.3, at most 8
     - 334.0
     - 264.1
     - \-
   * - towards the leaves' centre, 0.5 at every level, at most 6
     - 314.5
     - 263.1
     - 69.7
   * - towards the leaves' centre, 0.5 / 0.5 / 0.7
     - 314.3
     - 263.4
     - 69.7
   * - towards the leaves' centre, 0.6 at every level
     - 318.5
     - 266.7
     - 69.7
   * - towards the leaves' centre, 0.4 at every level
     - 306.2
     - 260.1
     - 98.6
   * - towards the leaves' centre, 0.4 / 0.4 / 0.6 (kept, commit b0d78f8)
     - 306.3
     - 259.8
     - 69.7
   * - towards the leaves' centre, 0.4 / 0.4 / 0.8
     - 307.8
     - 260.5
     - 69.7
   * - towards the leaves' centre, 0.3 / 0.4 / 0.7
     - 309.9
     - 259.4
     - 69.7

Slew was read only from the trial of commit ca90018 on; it is the largest
over the flop, latch, clock gate and SRAM clock pins with the SS and TT
corners loaded, and the 69.7 ps is at a leaf's own registers, which the
fractions do not move. Shorter repeater spacing
(``repair_clock_nets -max_wire_length 60``) made the tree slower, and
differences of a few ps between neighbouring fractions are within what one
placement shows.

The balance then overshot its target. With three rounds that each inserted
the whole lack, the core tree of commit ca90018 ended at 348.3 ps for a
target of 329.2 ps, because a chain of delay buffers takes more than the
steps' nominal delays once it sits in the tree. Each round now inserts a
share of what is missing (0.6, 0.8, 0.9 and 0.9), so the tree approaches the
target from below, and a last round only measures.

The APB tree had been padded to group 0's tree below the mode muxes. The
``pclk`` port is on the south edge, and its path to the APB mux beside the
roots takes 43 ps more than ``core_clk``'s, so its registers ended at 372 ps.
The APB tree is now balanced on its own latest sink, and the mux's scan input
gets the difference (and the 40 ps for a root shift mux), so that in the test
modes the APB registers still see group 0's scan clock arrival.

In the tree stage of the sixth attempt (commit b0d78f8, the same placement)
the balance read::

    latency balance: target 306.3 ps at SS, leaves' latest sinks 211.8 to 306.3 ps, delays at 441 nodes
    latency balance: target 306.3 ps at SS, leaves' latest sinks 255.6 to 305.4 ps, delays at 308 nodes
    latency balance: target 306.3 ps at SS, leaves' latest sinks 272.3 to 304.4 ps, delays at 439 nodes
    latency balance: target 306.3 ps at SS, leaves' latest sinks 279.1 to 303.3 ps, delays at 89 nodes
    latency balance: target 306.3 ps at SS, leaves' latest sinks 280.7 to 303.3 ps, delays at 0 nodes
    latency balance: target 297.3 ps at SS, leaves' latest sinks 276.8 to 297.3 ps, delays at 0 nodes
    APB scan clock delay: 91.8 ps (group 0 tree 224.3 ps, APB tree 172.5 ps below the mode muxes)

These are placement parasitics. The figures on extracted parasitics are in
the run record *Sixth attempt at routing*.
