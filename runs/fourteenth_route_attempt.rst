=======================================
Fourteenth attempt, shift hold margin
=======================================

Commit 8f8f0ac. Against the thirteenth attempt the ECO's shift hold repair
works to 30 ps (was 15), and so does its split of SI and reset pins off
shared nets. The run is ``make signoff THREADS=14`` in a copy of the
thirteenth attempt's build folder; make redid the stages from the shift
hold repair on (the functional repair's database is the thirteenth's).

Times
=====

Shift hold repairs 3 min, ECO reroute 24 min (34,422 nets changed, every
wire redrawn, 0 violations), fill and GDS 5 min, views 9 min. The sign-off run took 46 min,
with the project's checks beside it.

ECO
===

At FF the repair split 14,485 SI and reset pins off shared nets (3,452 with
15 ps) and inserted 4,209 hold buffers (194), and at SS one more. Cell area
rose from 29,373 to 30,587 um2 (60 to 62% in the router's count). After the
reroute the ECO's own report reads -17.3 ps of setup (TNS -0.059 ns) and
+4.4 ps of hold in func; the worst setup paths are the reset
synchronizer's fanout into ``beat_q`` again.

Sign-off run
============

::

  OPEN  slack        68 of 69 items passed
    fail setup/func/SS: -0.017289 ns (at least 0), u_core_reset_sync.reset_sync_q$_DFF_PN0_/QN to axi_wdata[79]$_DFF_P_/D; 6 of 22816 endpoints miss, by 0.05903 ns in all
  PASS  clocks       21 of 21 items passed
  SIGNOFF OPEN zouerat_pss (not signed off): 26 passed; open: slack

Every other item passed, clocks among them with every port register in
the window. Hold is met in every mode and corner: the shift links that missed by up to
13.0 ps at FF on the thirteenth attempt pass. Setup is 5.3 ps worse than on
the thirteenth attempt, on the same family of paths.

Own checks
==========

Clock report passes: insertion 348.4 ps at SS (mean 327.4 ps) and 251.7 ps
at FF, skew 51.2 / 48.3 ps, clock-pin slew 53.3 ps at TT, spacing with
derates and CRPR 712.5 / 724.8 / 719.0 ps at SS and 323.1 / 314.5 /
314.0 ps at FF, scan_en rule margin 415.3 ps. Utilization at the end
61.64% (100,335 cells and macros), SLVT 3.1%, shift IR 1.21 / 1.03%
(estimate), views 52 / 52; floorplan, four-state and scan shift pass.
Peak IR map 1.86 / 1.71% (estimate). The sign-off script ended
``own checks and sign-off: 10 passed, 0 failed``: an open item with its
pending row counts as a completed run there.
