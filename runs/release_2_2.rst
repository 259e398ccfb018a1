===========
Release 2.2
===========

Release 2.2 is the layout of the RTL with two more repairs, a refused APB
write that took effect and the restore rate at 64 tracker entries, and of a
flow that mends the release 2.1 build's two timing misses on the rerouted
database.

Shift hold at FF
================

The release 2.1 build failed ``slack`` on hold in shift at FF, -9.6 ps on
18 chain links, 15 of them between W FIFO lane 0 flops and 3 between slice
0 staging flops::

  fail hold/shift/FF: -0.009648 ns (at least 0), u_stream_engine.g_fifo_lane[0].fifo_data[95]$_DFF_P_/QN to u_stream_engine.g_fifo_lane[0].fifo_data[1099]$_DFF_P_/SI; 18 of 19934 endpoints miss

The ECO's shift hold repair at FF, aiming at 30 ps, had left no SI pin
under 0 ps on the first route's parasitics (worst shift endpoint +3.4 ps),
and 13 of the 18 links already had a split buffer of their own. The reroute then
drew the clock branches of the two ends differently. On the worst link the
two branches part at ``clkquadrant_474``, and the capture clock arrives
133.9 ps after the launch clock (58.3 ps of it in ``clkcluster_416``), or
45.1 ps once the 88.8 ps of pessimism on the common path is taken back,
against a data path of 50.6 ps. No session after the reroute timed shift.

The last repairs on the rerouted database now include a shift session at
FF, which repairs chain links and reset inputs under 5 ps with the same
split and held nets as the repair before the reroute. On the release 2.1
database it made 11 splits and 19 hold buffers, and after the func
session's route the shift timing at FF read +5.1 ps worst with no SI pin
under 0 ps.

Clock skew at SS
================

The release 2.1 build's clock report gave 87.0 ps of skew at SS against the
80 ps target. The earliest sink was
``u_tile_stager.g_slice[0].u_slice.u_buffer_b.we_q`` at 259.2 ps. After its
trim and launch advance the ECO had timed it at 304.1 ps on the first
route's parasitics, where the net of
``clkregion_109`` carried 31.9 fF and ``clkcluster_102`` took 84.6 ps. On the
reroute's own extraction the net carried 21.5 fF and the cluster node took
40.8 ps. No delay cell lies on that path. The ECO's trim and advance are
judged on wires that the reroute then draws again, so a branch can land
tens of picoseconds from where the ECO put it.

A clock session now opens the last repairs. At SS on the reroute's own
SPEF it puts BUFx4f delay cells at the clock input of every tree node whose
sinks all sit more than the skew target less an 8 ps guard under the latest
sink, where the raise keeps 20 ps of setup on the paths out of each sink,
takes no sink past the latest less the guard and moves no port register. On
the release 2.1 database::

  clock raise: clkcluster_101, 23 sinks 264.6 to 273.5 ps, 1 cells
  clock raise: clkleaf_20, 1 sinks 259.1 to 259.1 ps, 1 cells
  clock raise: core_clk sinks 259.1 to 346.2 ps at SS, floor 274.2 ps; 2 nodes raised with 2 cells, 0 left

After the capture, shift and func sessions and their route on that
database, the sinks at SS read 272.7 to 346.2 ps on its extraction, a skew
of 73.5 ps (``u_buffer_b.we_q`` at 274.8 ps), with func setup +1.1 ps, func
hold +4.1 ps and shift hold at FF +4.7 ps. These are the flow's own timing
of a trial, not a sign-off run.

RTL repairs
===========

Both are described with their tests in *Zouerat-PSS design review* (rows
R28 and R27).

APB write refused at the port
  ``apb_pready`` and the stream valid and ready outputs fell with the
  asynchronously asserted reset level, one edge before the logic took the
  reset from its clocked copy, so a RELEASE write refused at the port was
  still carried out. The gates now take the clocked copy. The new bench
  cases failed 33 of 35 times before the change. ``make reset-paths``
  now lists 15 paths, none into a data pin or an output.

Restore at 64 tracker entries
  A memory that answers the newest burst first, within 247 cycles, drained
  slot 0 at half rate while slot 1 was still landing. The engine's slot rule
  holds the AR of slot s+2 behind the last beats of slot s+1 once the
  memory has answered out of order. It is built only at 64 entries (27
  flops), so the 16-entry block's logic is unchanged.

  .. list-table::
     :header-rows: 1

     * - ``make restore-rate``
       - before
       - after
     * - slot cycles
       - 320 286 284 281 ... 257 256 256 256 256
       - 256 for every slot
     * - 16 slots
       - 4,335 cycles
       - 4,096 cycles

Release 2.2 build
=================

One ``make -j3 signoff THREADS=10`` from an empty build folder, started at
22:07 UTC from a fresh clone at cb3bcee. A first start at 46642a6, 12
minutes earlier, was stopped in placement when the slot rule was added.
The clone later moved to 31eb574, which changes the bench's APB requester
and the router report parser of the ECO (below). Times are UTC, at 10
threads on 15 cores, with a CI dry run beside the build until 22:31.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis and scan
     - 22:08
     - 66,591 cells and macros; 16 chains of 1,241 to 1,244 flops (0.2%)
   * - floorplan and power grid
     - 22:09
     - starting utilization 54.14%
   * - global and detailed placement
     - 22:22
     - \-
   * - clock tree and repair
     - 22:30
     - balance target 328.0 ps at SS; latest leaf a slice 2 port gate copy
   * - hold in shift (FF, SS) and capture
     - 22:33
     - 1,131 hold buffers in shift at FF
   * - global route
     - 22:39
     - 411 overflow (178 on M6, 143 on M4, 55 on M2); setup -11.1 ps, hold -40.5 ps at the global-route estimate
   * - detailed route
     - 23:31
     - no violation at the end (96 left after the sixth pass); setup +3.9 ps, hold -31.6 ps at the estimate
   * - ECO, functional repair
     - 23:42
     - sinks 285.7 to 387.5 ps at SS on the route's parasitics; clock trim (95 delay cells removed, 35 leaves still over the 340 ps cap; the latest sinks, slice 1 skid FIFO entries at 388.5 ps, hang below ``clkcluster_521``, which took 125.5 ps on those parasitics); launch advance (6 delay cells removed, 236 sinks and gates moved)
   * - ECO, shift hold at FF and SS
     - 23:44
     - 1,175 hold buffers at FF (worst +11.4 ps), +39.2 ps at SS
   * - ECO reroute
     - 00:43
     - no violation after the last pass; setup +10.2 ps, hold -10.4 ps, func, extracted
   * - last repairs: clock, capture, shift
     - 00:50
     - clock: sinks 268.1 to 355.3 ps at SS, 4 nodes raised with one cell each (floor 283.3 ps), 2 port-register gates left; capture: 22 nets; shift: 13 splits and 26 hold buffers, -26.2 to +5.3 ps at FF
   * - last repairs: func and route
     - running at landing
     - first route of its 103 nets: 63 violations on 40 nets; after the two stops below, the second round again left 63 on 39 nets (31 shorts, 21 end-of-line keep-outs, 7 spacing and 4 end-of-line spacing, all at x 8 to 12 um, y 47 to 83 um, in the west tile-buffer pin strip); third round running at landing

The func session's first route of its 103 nets left 63 violations on 40
nets. Its second round then stopped twice on the ECO's own code, and each
time the session was run again after the fix, with the clone moved to the
fix and the stages before it kept (their hash files were refreshed by
hand, since neither fix can change a stage that routes nothing or whose
route ended without a second round):

* ``invalid command name "NULL"``: the router report was read as a Tcl
  list, which dropped the backslashes of escaped bus-bit names
  (``u_tile_stager.g_slice\[1\].g_skid\[3\].skid_clk_4``), so the net was
  not found (31eb574).
* ``DRT-0218 Guide is not connected to design for net VSS``: a violation
  against the power grid named VSS, and the second round put guides on it.
  Only signal and clock nets are now rerouted (a000df5).

In the release 2.1 build and in the trials of the new sessions the last
repairs ended inside their first round, and this build's ECO reroute needed
no second one, so neither path had run there.

At landing
==========

The func session was in its third and last route round at landing, at
about 02:45 UTC, with 63 violations left after the second. The rerouted
nets run into wires that stay in place in the congested west pin strip.
If the violations stay, the session saves the database with them, and
sign-off's routing and DRC checks will judge it. No sign-off run has
judged this build, and the own checks that read the finished database
(clock report, IR maps, views read-back) had not run. The build folder is
kept for the next session.
