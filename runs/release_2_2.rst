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
     - stopped at 02:45
     - first route of its 103 nets: 63 violations on 40 nets; after the two stops below, the second round again left 63 on 39 nets (31 shorts, 21 end-of-line keep-outs, 7 spacing and 4 end-of-line spacing, most within 4 um of new cells in the west tile-buffer pin strip); third round stopped by the end of the session
   * - last repairs: func, rerun at a7dae19 (next day)
     - 06:18
     - one route of the 103 nets: the same 63 violations on 39 nets; setup +10.2 ps, hold +2.4 ps, func, extracted
   * - last repairs: first route session
     - 06:35
     - the 39 nets drawn again in a session of their own: 632, 33, 11, then no violation
   * - last repairs: second route session
     - 06:35
     - nothing to route, database saved as it was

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

Route of the last repairs
=========================

The next session read the second round's report. 18 of the 63 violations
were shorts of one net (``_008949_``, from a west port register to a gate at
x = 35 um) against slice 0's A macro at four points on M2 to M4, and most
of the rest lay within 4 um of the new hold buffers and delay cells in the
west pin strip. Two more tries from the same database kept the later rounds
in the one session:

.. list-table::
   :header-rows: 1

   * - commit
     - later rounds
     - violations after each round
   * - acb9571
     - the named nets on guides 8, then 20 gcells beyond their pins
     - 63, 63 (stopped in the third)
   * - 495476b
     - the named nets and the nets of up to 16 pins with a wire on the
       violation's layer within 0.3 um (150 nets), then 1 um (559)
     - 63, 63, 63

The reports of the later rounds were the same line for line, and the
database saved after the last of them did not hold the shapes of several
violations. ``_008949_`` crossed the macro on M6 with no shape on M2 to M4
over it, and ``net24874``, named in a short with ``clkcluster_94_net`` on an
M3 wire at x = 10.116 um, had been drawn elsewhere. A second route in one
session works on the wires that the router read at its start. The 709
neighbouring nets drawn again also cost hold: func hold at FF read
-1.1 ps on that database's extraction (``tbuf_rd_data[303]`` into
``u_tile_stager.fill_data[303]``, the flow's own summary -3.5 ps), against
+2.4 ps after the first route alone. A fresh session that read the same
database and drew the named nets and 116 neighbours again went 1,345, 85
and 6 violations in its first three passes and was stopped.

The func session now routes once, and the nets named in any violation it
leaves are drawn again in up to two sessions of their own (stages
``eco_last_route1`` and ``eco_last_route2``, a7dae19). The neighbour search
is gone. On this build the func session's route left the same 63
violations, and the first route session cleared them in four passes.

The clone was moved to a7dae19 and then bb40499 for this. Its synthesis
ran again, since the stream engine's slot rule and a stager comment
changed, and wrote the same netlist at 16 entries, so the stages after it
were kept. The hash files of the stages from the ECO to the shift session
were refreshed by hand for ``flow/eco_cells.tcl`` and
``flow/eco_last.tcl``, whose changes touch only the func session's route,
and those of the two route sessions for ``flow/eco_last_route.tcl``, whose
last change (bb40499) orders the constraints of the timing summary after
the save. With the constraints read before the tree was marked built, the
first route session's own summary read -259.8 ps setup and -229.6 ps hold.

Sign-off
========

Fill, GDS, views and the chain file followed the second route session,
and ``scripts/signoff.sh`` ran the sign-off from 06:57 to 07:36 UTC (2,314
s) with the project's checks beside it. Finish read setup +10.2 ps and
hold +2.4 ps on its own extraction, as the func session had::

  SIGNOFF FAIL zouerat_pss (not signed off): 24 passed; failed: slack, clocks, electrical
  fail pending/hold/shift/FF: nothing fails under the pending row zouerat_pss:slack:hold/shift/FF: remove the row
  fail port_skew/func/FF/core_clk: 0.049414 ns (at most 0.04715), u_tile_stager.fill_data[101]$_DFF_P_/CLK at 0.2461, mean 0.1967; 49 of 3013 port registers over
  fail slew/func/SS: 1 pins over; worst _076850_/A 0.3258 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1 build
     - release 2.2 build
   * - hold, shift, FF
     - -9.6 ps, 18 endpoints
     - +4.9 ps
   * - hold, func, FF
     - met
     - +2.4 ps (``sv_tile_data[10]`` to ``tbuf_wr_data[10]``)
   * - setup, func, SS
     - met
     - +10.2 ps
   * - skew at SS (own clock report)
     - 87.0 ps
     - 76.4 ps (79.1 ps at FF)
   * - insertion at SS (own clock report)
     - 346.2 ps
     - 355.5 ps
   * - port registers, FF window
     - not judged
     - 49 of 3,013 over 47.15 ps, worst 49.4 ps (``fill_data[101]``)
   * - slew
     - met
     - one pin at 325.8 ps at SS, limit 320 ps
   * - DRC, LVS, routing, IR
     - pass
     - pass

The flow's repairs of the release 2.1 build's two misses hold. The shift session took
shift hold at FF to +4.9 ps, and the clock session took the skew at SS to
76.4 ps. Every slack item passes, and the stale pending rows for both are
removed.

The slew miss is on net ``_012069_``, from slice 1's staging read register
``u_tile_stager.g_slice[1].u_slice.rd_data[120]`` (an SDFHx1 at x = 88 um)
to an INVx1 at x = 47 um and one scan input beside the driver, with 17.7 fF
of wire: 307.6 ps at the driver, 325.8 ps at the inverter. None of the last
repairs' sessions changed that net, and none repairs slew after the ECO's
reroute. The port registers over the FF window are the west port
registers, whose clocks come from the same late branch as the insertion
miss (``fill_data[101]`` at 246.1 ps against a mean of 196.7 ps).

A trial points at the cause of the insertion miss. The latest sinks after the reroute (355.3 ps, slice 0 skid FIFO entries below
``clkcluster_127``) hang from region node ``clkregion_135``. The tree's
straightening step left that node 0.4 of the way from ``clkquadrant_171``
(x = 106 um) towards its leaves, at x = 67 um, 52 to 63 um east of its five
cluster nodes, and the wire to ``clkcluster_127`` takes about 70 ps of that
stage's 91.9 ps. A trial on the second route session's database moved the
node to x = 27.3 um, drew its input and output nets again (110 violations in
the first pass, none at the end), and read the sinks at SS on its own
extraction: 279.2 to 346.2 ps, a skew of 67.0 ps, with the latest sink now
in W FIFO lane 0. That is flow timing and has not been signed off. The
cluster stage of the port registers' branch shortens with it, so the FF
window may be mended by the same move.

The own checks passed except the clock report (insertion): floorplan and
scan targets, utilization 54.14%, SLVT 3.1% of 101,128 cells, the
four-state reset simulation (38,115 checks), reset paths (15), restore rate
at 57 to 64 entries, the scan shift simulation through every chain at both
delay-line corners, the shift IR map (VDD 1.12%, VSS 1.23%, 45.72 mW), the
peak IR map (VDD 1.91%, VSS 1.92%, estimates) and the views' read-back. The figures of the run are in
``runs/signoff.csv``, written by its ``--record``.

Last repairs again
==================

The build's three misses all sat in the last repairs, so they were run
again from the ECO's rerouted database with two additions to
``flow/eco_last.tcl`` (clone at 509e26f, 08:58 to 10:01 UTC, 10 threads).
Every stage up to the ECO's reroute kept its hash.

A tree session now comes first. It moves a region node with a sink over
350 ps at SS 0.7 of the way towards the nodes it drives, routes its two
nets, saves, and extracts. Only ``clkregion_135`` qualified::

  eco last tree: clkregion_135, latest sink 355.3 ps, from 67.9 114.6 towards its 5 nodes' centre 9.2 115.2 um
  eco last tree: 22 nets in violations, routed again by the func session
  latest sink: 344.4 ps u_stream_engine.g_fifo_lane[0].fifo_data[66]$_DFF_P_

The route stopped at 53 violations on 22 nets (39 of them on
``clkquadrant_171_net``) after a DRT-1231 restart had added a scan-enable
net to it. The func session drew those nets again with its own and ended
clean (723, 52, 7, 0 violations), as did both route sessions after it.

The clock session raised four nodes with one cell each (floor 272.4 ps),
and the capture and shift sessions repaired FF hold from -10.4 and
-27.7 ps, which the moved branch had brought, to +6.6 and +7.1 ps. The
func session then gave the slow pin's driver the next drive strength::

  eco last: u_tile_stager.g_slice\[1\].u_slice.rd_data\[120\]$_DFF_P_ from SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R, for _076850_/A 325.8 ps

Before the sign-off the clone moved to 7b5191f. Between the two commits
the RTL changed only in the slot rule, which 16 entries do not build, and
synthesis of the new RTL wrote ``synth.v`` byte for byte as laid out, so
the synthesis hash was refreshed by hand. ``scripts/signoff.sh`` ran from
10:14 to 11:09 UTC (sign-off 2,956 s)::

  SIGNOFF PASS zouerat_pss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks and sign-off: 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - item
     - first sign-off
     - last repairs again
   * - insertion at SS (own clock report)
     - 355.5 ps
     - 344.4 ps
   * - skew (own clock report)
     - 76.4 ps SS, 79.1 ps FF
     - 71.7 ps SS, 68.1 ps FF
   * - port registers, FF window
     - 49 of 3,013 over 47.15 ps, worst 49.4 ps
     - all within, worst 36.7 ps (``tbuf_wr_data[230]``)
   * - slew at SS
     - 325.8 ps (``_076850_/A``)
     - worst 304.1 ps (``_064154_/A``)
   * - setup, func SS
     - +10.2 ps
     - +10.2 ps
   * - hold, worst
     - +2.4 ps (func and capture, FF)
     - +5.6 ps (shift, FF)
   * - clock-pin slew at TT
     - 56.8 ps
     - 56.8 ps

The remaining own checks passed as before: utilization 54.14% at the
start and 61.81% at the end, SLVT 3.1% of 101,111 cells, shift spacing
693.3 / 695.4 / 697.9 ps at SS and 292.4 / 296.4 / 293.2 ps at FF, the
``scan_en`` margin 444.3 ps, the shift IR map (VDD 1.12%, VSS 1.23%,
45.72 mW) and the peak IR map (VDD 1.91%, VSS 1.92%, 100.74 mW), both
estimates. Global route overflow is unchanged at 411, since that stage did
not run again.
