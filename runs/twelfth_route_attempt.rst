===============================
Twelfth attempt, clock trim
===============================

Commit 59342ee. Against the eleventh attempt the ECO carries two changes:

* A latency trim on extracted parasitics before the repairs
  (``flow/eco_clock.tcl``; *Zouerat-PSS specification*, section *Latency
  trim on extracted parasitics*): for every leaf whose latest sink is later
  than 340 ps at SS, the lowest delay cell on its path goes, as long as no
  sink below it falls under the clock's earliest sink; three rounds, each
  timed again on an edited copy of the routed SPEF.
* The setup repair may buffer (``-skip_buffering`` dropped).

Like the eleventh, the run is ``make signoff THREADS=8`` in a copy of the
tenth attempt's build folder, so make redid the stages from the ECO on. The
clean build of the thirteenth attempt later showed that synthesis to
detailed route from an empty folder give databases identical to the tenth
attempt's, byte for byte (``synth.v`` to ``route.odb``), so this run is
what a clean build of its commit gives. It is not a release.

Before the build, the trim was tried in analysis sessions on the tenth
attempt's routed database. Timing after each removal in one pass, without
editing the SPEF, read a sink 27 ps under the earliest one: a net whose pins
change keeps its extracted network, the moved pins have no node in it, and
once coupling capacitors named the removed nets the timer dropped whole
networks (a region net then read no wire delay). The SPEF edit and the
rounds answer both.

Times
=====

ECO repairs and trim 9 min, shift hold 3 min, ECO reroute 42 min (8,483
nets changed, every wire redrawn, 0 violations; the thirteenth attempt's
detailed route shared the machine), fill and GDS 5 min, views 7 min.

Trim
====

::

  clock trim: core_clk sinks 304.2 to 372.1 ps at SS, cap 340.0 ps, floor 304.2 ps
  clock trim: 190 late leaves, 129 delay cells removed, latest sink 353.2 ps as timed before the removal, 9 leaves still over the cap, 72 nets changed
  spef_trimmed: 72 nets edited, 129 dropped, 497 coupling capacitors to them grounded
  clock trim: core_clk sinks 304.2 to 366.9 ps at SS, cap 340.0 ps, floor 304.2 ps
  clock trim: 78 late leaves, 24 delay cells removed, latest sink 366.9 ps as timed before the removal, 27 leaves still over the cap, 17 nets changed
  spef_trimmed: 17 nets edited, 24 dropped, 90 coupling capacitors to them grounded
  clock trim: core_clk sinks 304.2 to 366.9 ps at SS, cap 340.0 ps, floor 304.2 ps
  clock trim: 52 late leaves, 11 delay cells removed, latest sink 366.9 ps as timed before the removal, 30 leaves still over the cap, 9 nets changed
  spef_trimmed: 9 nets edited, 11 dropped, 57 coupling capacitors to them grounded

The sinks still over the cap after the rounds hang below one region node
of the west edge whose path holds no delay cell. Once rerouted and
extracted, the tree read better than the trim's own timing foresaw (below).

The setup repair found 52 endpoints under its 20 ps margin and again only
swapped thresholds (8 cells); it inserted no buffer.

Clock report (own check, extracted)
===================================

=============================  ==================  ==================
figure                         eleventh attempt    twelfth attempt
=============================  ==================  ==================
insertion SS, max (mean)       373.1 (329.1) ps    349.1 (327.0) ps
insertion FF, max              271.5 ps            252.6 ps
skew SS / FF                   68.4 / 69.2 ps      50.3 / 49.9 ps
clock-pin slew, TT             56.1 ps             53.0 ps
spacing SS, with derates+CRPR  706.3/703.1/696.4   715.4/713.1/720.6
spacing FF, with derates+CRPR  298.8/312.6/308.7   324.2/309.0/313.7
scan_en rule margin            408.1 ps            417.1 ps
=============================  ==================  ==================

The clock report passes for the first time: insertion meets 350 ps by
0.9 ps.

Sign-off run
============

::

  OPEN  slack        66 of 69 items passed
    fail setup/func/SS: -0.01238 ns (at least 0), u_core_reset_sync.reset_sync_q$_DFF_PN0_/QN to axi_wdata[89]$_DFF_P_/D; 5 of 22816 endpoints miss, by 0.02925 ns in all
    fail hold/shift/TT: -0.000774 ns (at least 0), u_tile_stager.fill_count[3]$_SDFF_PP0_/QN to u_tile_stager.g_slice[0].g_skid[2].entry_word[122]$_DFF_P_/SI; 1 of 19890 endpoints miss
    fail hold/shift/FF: -0.011384 ns (at least 0), u_stream_engine.g_fifo_lane[0].fifo_data[497]$_DFF_P_/QN to u_stream_engine.g_fifo_lane[0].fifo_data[869]$_DFF_P_/SI; 38 of 19890 endpoints miss, by 0.2211 ns in all
  FAIL  clocks       21 of 22 items passed
    fail pending/*: nothing fails under the pending row zouerat_pss:clocks: remove the row
  SIGNOFF FAIL zouerat_pss (not signed off): 25 passed; failed: clocks; open: slack

The clocks item now passes every check, the port-register window at FF
among them; it failed only on its pending row, which is removed. The own
checks pass, the clock report among them (9 passed, 1 failed: the sign-off
run). Shift IR 1.25 / 1.04%, peak IR 1.85 / 1.65%, views 52 / 52,
utilization 59.18% at the end, SLVT 3.7%.

Two things got worse:

* Setup at SS, -12.4 ps on 5 endpoints against -2.8 ps on 3. The paths are
  the same family: the reset synchronizer's and ``write_beat_q``'s fanout
  trees into ``beat_q`` and ``axi_wdata``, whose slowest stages are routed
  wires (the eleventh attempt's record), now also against the trimmed
  capture clocks.
* Hold in shift: 38 chain links at FF, worst -11.4 ps, and one at TT,
  -0.8 ps. The first of them in the report (-9.2 ps, a skid entry link of
  slice 0) launches from a skid clock gate fed straight from
  its cluster node (259.3 ps) and captures through a gate behind a delay
  cell (324.1 ps); whether the trim took a cell from the launch side was
  not checked. The shift hold repair at FF
  ran after the trim, on the edited SPEF, with its 15 ps margin; how far
  its view of these links was from the routed one was not measured in this
  session. TT is not repaired by the ECO.
