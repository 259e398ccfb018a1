======================================
Thirteenth attempt, slow-wire buffers
======================================

Commit b022bec, built by one ``make signoff THREADS=14`` from a fresh clone
into an empty build folder. The clone was made at 59342ee, and b022bec was
pulled into it while detailed routing ran, before the ECO began; the two
commits differ only in ``flow/eco.tcl`` and in run records, so every stage
ran from the files of b022bec. Against the twelfth attempt the ECO adds one
step ahead of its setup repair: on each path within 20 ps of the margin,
the loads of the slowest wire's net near its far load get a BUFx6f halfway
between the driver and them, where that wire takes over 30 ps (the
eleventh attempt's record).

Every stage database from synthesis to detailed route (``synth.v``,
``scan.odb``, ``floorplan.odb``, ``place.odb``, ``cts.odb``,
``groute.odb``, ``route.odb``) is identical, byte for byte, to the tenth
attempt's, built at THREADS=14 from commit 5f91fdc: the flow repeats
exactly, and the eleventh and twelfth attempts, which reused those
databases, are what clean builds of their commits give.

Times
=====

Started 00:17 UTC beside the twelfth attempt's ECO and sign-off run.
Synthesis to global route 32 min, detailed route 26 min (0 violations),
ECO repairs and trim 8 min, ECO reroute 28 min (8,497 nets changed, every
wire redrawn, 0 violations), fill and GDS 5 min: 1 h 42 min to the GDS and
1 h 50 min to the views. The sign-off run and the project's checks took
36 min (the peak IR map 3 min more).

ECO
===

The trim repeated the twelfth attempt's figures exactly (same database):
164 delay cells out in three rounds, sinks 304.2 to 366.9 ps as timed
before the reroute. The slow-wire step split 7 nets on 52 endpoints within
20 ps of the margin, after which the setup repair found 12 endpoints under
its margin (52 on the twelfth attempt) and swapped the threshold of 2
cells. Hold repair inserted 158 buffers. After the reroute the ECO's own
report reads -12.0 ps of setup (TNS -0.032 ns) and +4.2 ps of hold in func:
the split did not survive the reroute. The worst paths are the reset
synchronizer's fanout into ``beat_q`` and ``axi_wdata`` again, through one
of the new buffers (``eco_wire_532307``, 47 loads).

Sign-off run
============

::

  OPEN  slack        67 of 69 items passed
    fail setup/func/SS: -0.011978 ns (at least 0), u_core_reset_sync.reset_sync_q$_DFF_PN0_/QN to axi_wdata[79]$_DFF_P_/D; 4 of 22816 endpoints miss, by 0.03241 ns in all
    fail hold/shift/FF: -0.013023 ns (at least 0), u_stream_engine.g_fifo_lane[0].fifo_data[497]$_DFF_P_/QN to u_stream_engine.g_fifo_lane[0].fifo_data[869]$_DFF_P_/SI; 29 of 19890 endpoints miss, by 0.2075 ns in all
  FAIL  clocks       21 of 22 items passed
    fail pending/*: nothing fails under the pending row zouerat_pss:clocks: remove the row
  SIGNOFF FAIL zouerat_pss (not signed off): 25 passed; failed: clocks; open: slack

Clocks failed only on its stale pending row: every port register lies in
the window at every corner, as on the twelfth attempt. The row is removed,
and the slack and insertion rows now carry this run's figures. Shift hold
at TT, which missed by 0.8 ps on the twelfth attempt, is met. Func and
capture hold are met.

Own checks
==========

=============================  ==================  ==================
figure                         twelfth attempt     thirteenth attempt
=============================  ==================  ==================
insertion SS, max (mean)       349.1 (327.0) ps    350.2 (326.6) ps
insertion FF, max              252.6 ps            253.8 ps
skew SS / FF                   50.3 / 49.9 ps      52.1 / 51.5 ps
clock-pin slew, TT             53.0 ps             56.1 ps
spacing SS, with derates+CRPR  715.4/713.1/720.6   718.4/717.1/713.0
spacing FF, with derates+CRPR  324.2/309.0/313.7   323.7/309.8/310.1
scan_en rule margin            417.1 ps            422.3 ps
utilization at the end         59.18%              59.18%
SLVT share                     3.7%                3.7%
=============================  ==================  ==================

The clock report fails on insertion alone, by 0.2 ps. Floorplan,
utilization, SLVT, four-state and scan shift pass. Shift IR reads 1.25 / 1.04% and
the peak IR map 1.86 / 1.65% (estimates), and the views read back 52 of 52.
