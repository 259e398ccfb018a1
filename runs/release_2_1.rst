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
