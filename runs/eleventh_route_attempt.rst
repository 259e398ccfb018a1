==================================
Eleventh attempt, ECO margins
==================================

Commit 4c3ed30. The only change against the tenth attempt is in the ECO's
functional repair: setup margin 20 ps (was 5) and hold margin 15 ps with
10 ps of setup slack kept (was 10 ps and none). The tenth attempt had
repaired setup to +5.6 ps and hold to +10.0 ps, and its rerouted database
read -9.4 ps and -1.4 ps.

The run is ``make signoff THREADS=8`` in a copy of the tenth attempt's
build folder: make compares the content hashes of each stage's inputs, and
only the ECO's files had changed, so synthesis to detailed route are the
tenth attempt's (THREADS=14) and make redid the ECO, fill, GDS, views and
the sign-off run. It is not a release.

Times
=====

ECO repairs 9 min, ECO reroute 38 min (8,441 nets changed, every wire
redrawn, 0 violations; analysis sessions shared the machine), fill and GDS
5 min, views 8 min, sign-off run and the project's checks 52 min.

Sign-off run
============

::

  OPEN  slack        68 of 69 items passed
    fail setup/func/SS: -0.00278 ns (at least 0), u_stream_engine.write_beat_q[0]$_SDFFE_PP0P_/QN to u_stream_engine.beat_q[72]$_DFF_P_/D; 3 of 22816 endpoints miss, by 0.004902 ns in all
  OPEN  clocks       20 of 21 items passed
    fail port_skew/func/FF/core_clk: 0.047731 ns (at most 0.04715), tbuf_wr_data[69]$_DFF_P_/CLK at 0.2524, mean 0.2047; 16 of 3004 port registers over
  SIGNOFF OPEN zouerat_pss (not signed off): 25 passed; open: slack, clocks

Both open items stand in ``signoff/pending``. Hold is met in every mode and
corner (worst +1.7 ps, ``hold_slack_ns`` in the run's figures); electrical
passes.

Figures
=======

=============================  ==================  ==================
figure                         tenth attempt       eleventh attempt
=============================  ==================  ==================
setup WNS, SS func             -9.4 ps on 16       -2.8 ps on 3
hold, worst                    -1.4 ps (FF)        +1.7 ps
port registers over, FF        18 (47.7 ps)        16 (47.7 ps)
insertion SS (own report)      374.1 ps            373.1 ps
skew SS / FF                   68.7 / 69.9 ps      68.4 / 69.2 ps
clock-pin slew, TT             52.3 ps             56.1 ps
utilization at the end         59.16%              59.22%
SLVT share                     3.8%                3.8%
shift IR VDD / VSS             1.25 / 1.04%        1.23 / 1.03%
views read back                52 / 52             52 / 52
=============================  ==================  ==================

Shift-group spacing with derates and CRPR: 706.3 / 703.1 / 696.4 ps at SS
and 298.8 / 312.6 / 308.7 ps at FF (limit 200 ps); scan_en rule margin
408.1 ps; scan shift simulation passes at both delays.

Diagnosis
=========

The margins closed hold but not setup. The ECO's setup repair table ended
at a WNS of +20.675 ps after 8 threshold swaps, but a session of the
slow corner alone on the saved ``eco_func`` database, with the same
parasitics, reads -6.6 ps at ``axi_wdata[89]`` and +5.6 ps at the path
that misses at sign-off; the repair did not touch either. On both paths the
slowest stage is a routed wire, not a gate:

* ``axi_wdata[89]``: the BUFx10 ``place23501`` drives three loads, and its
  routed wire takes 81.5 ps to the far one and delivers 245 ps of slew
  there.
* ``beat_q[72]``: 170.6 ps pass from the BUFx10 ``place24420`` (53 loads) to
  the output of the next level's BUFx5, most of it the wire between them.

Sizing cannot shorten a wire. 33 endpoints were within 20 ps of missing in
that session, and the slowest wire on each of their paths took 50 to
82 ps.

Trials on this database (analysis sessions, not runs)
=====================================================

For each of those paths, the loads of the slowest wire's net within 20 um
of its far load were given a buffer of their own:

* at the centre of those loads: worst slack -28.4 ps, worse than before,
  since the long wire stays in front of the new buffer;
* halfway between the driver and those loads (BUFx6f): worst slack
  +20.5 ps and ``axi_wdata[89]`` at +42.1 ps, six nets split. The new nets'
  figures are placement estimates; the reroute decides.

The second form went into the ECO (commit e0aa8cf), ahead of the setup
repair. The clock trim of the next attempt was tried on the tenth
attempt's routed database; it is described in that attempt's record.
