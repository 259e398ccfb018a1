===============================
Tenth attempt, one shift line
===============================

Commit 5f91fdc, built by one ``make signoff THREADS=14`` from a fresh clone
into an empty build folder. It is release 1.1. Against the ninth attempt it
carries three changes:

* The scan stagger on one delay line (*Scan stagger on one delay line:
  design proposal*, with the review's rows S9 and S11 to S14 answered): the
  four group roots take taps of one line of 27 ``HB4xp67`` cells, every chain
  runs groups 0, 1, 2 and 3 with a lockup latch at each crossing and ends in
  a tail of four group 0 flops, and the stitch cuts its bands by y.
* The tree stage cuts every net of the test-signal trees into clusters of
  at most 32 loads within 60 um of half perimeter, each with its own buffer,
  before repair (461 of 531 nets, 1,106 buffers). On the ninth attempt's
  placement this took the scan enables of slice 0's port clock gates from
  278 to 139 ps of slew at the tree stage's estimate.
* The latency balance reads its target again in every round. The first
  round used to fix it at the latest sink before balancing, and that sink
  got faster once delay cells took load off the nets it shares (355.1 to
  336.6 ps on the ninth attempt's placement), so every other sink was padded
  about 18 ps too far.

Times
=====

Started 19:40 UTC. Synthesis to global route 27 min, detailed route 33 min
(0 violations; the ninth attempt's sign-off run shared the machine), ECO
repairs 7 min, ECO reroute 24 min (7,868 nets changed, every wire redrawn, 0
violations), fill and GDS 5 min: 1 h 39 min to the GDS. Chain file and
views took 9 min more, and the sign-off run and the project's checks
took 43 min beside two short analysis sessions (the clocks item last, at 2,123 s).

The chain restitch shortened the wire: 1,318 mm at global route against
1,881 mm on the ninth attempt, with 145 overflow against 98.

Sign-off run
============

::

  FAIL  electrical   19 of 20 items passed
    fail pending/*: nothing fails under the pending row zouerat_pss:electrical: remove the row
  OPEN  slack        66 of 69 items passed
    fail setup/func/SS: -0.009417 ns, u_stream_engine.write_beat_q[0]$_SDFFE_PP0P_/QN to u_stream_engine.beat_q[72]$_DFF_P_/D; 16 of 22816 endpoints miss, by 0.05091 ns in all
    fail hold/func/FF: -0.00141 ns, u_bin_packer.u_lines_low.addr_q[1]$_DFF_P_/QN to u_bin_packer.u_lines_low.u_macro/addr_in[1]; 1 of 22672 endpoints miss
    fail hold/capture/FF: the same pin
  OPEN  clocks       20 of 21 items passed
    fail port_skew/func/FF/core_clk: 0.047685 ns (at most 0.04715), tbuf_wr_data[67]$_DFF_P_/CLK at 0.2527, mean 0.2051; 18 of 3004 port registers over
  SIGNOFF FAIL zouerat_pss (not signed off): 24 passed; failed: electrical; open: slack, clocks

Every other item passed: size, placement, structure, bench, grid, design,
coverage, mutants, crossings, equivalence, gate-level simulation, LVS,
macros, DRC, power, parasitics, corners, rtl, IR, routing, sdc, constrained
and goals.

Electrical failed only on its stale pending row (``nothing fails under the
pending row zouerat_pss:electrical: remove the row``); the row is removed.
Setup misses by 9.4 ps on 16 endpoints, and hold by 1.4 ps on one binning
SRAM address pin at FF in func and capture. Shift hold meets at both
corners. The worst setup path (own OpenSTA session on the finish database,
SS, extracted) runs from ``u_stream_engine.write_beat_q[0]`` through a
decode into a buffer tree, where one BUFx5 takes 170.8 ps to drive 30 loads
(28.2 fF), and into ``beat_q[72]``, whose gated clock arrives 58 ps before
the launch clock (270.4 against 328.6 ps). The ECO sizes cells on its
estimate before the reroute; sizing that stage on extracted parasitics is
the next fix to try. The port-register misses are all ``tbuf_wr_data``
registers at the far west edge, on the branch that also sets the insertion
delay.

Own checks
==========

Clock report, extracted::

  func SS: 19624 sinks, insertion min 305.4 max 374.1 mean 329.6 ps, skew 68.7 ps
  func FF: 19624 sinks, insertion min 202.6 max 272.4 mean 220.2 ps, skew 69.9 ps
  PASS shift SS spacing with derates and CRPR: 710.9 / 697.3 / 696.4 ps (limit 200)
  PASS shift FF spacing with derates and CRPR: 300.1 / 309.3 / 308.9 ps (limit 200)
  shift FF spacing with derates, without CRPR: 286.3 / 232.6 / 168.4 ps; without derates 337.2 / 324.3 / 301.7 ps
  CRPR at taps 0, 1, 2: 13.8 / 76.7 / 140.5 ps at FF, 24.3 / 163.5 / 305.5 ps at SS
  PASS shift SS scan_en rule: margin 405.9 ps
  latch crossings, hold slack: 1040.5 / 1275.3 / 1488.7 ps at SS, 1525.7 / 1619.4 / 1676.9 ps at FF
  PASS func TT clock-pin slew 52.3 ps (limit 60)

Only insertion fails (374.1 ps against 350). Floorplan, utilization (54.12%
at the start, 59.16% final), SLVT share (3.8%), four-state, scan shift through every chain at the slow and the fast
delay-line delays (4,151 bits exact, 19,833 flops unloaded as captured,
2,997 edges on every root, groups at least 200 ps apart), the shift IR map
(VDD 1.25%, VSS 1.04%, estimate) and the views' read-back (52 passed) pass.
The peak IR map is not in ``scripts/signoff.sh``; run by hand on this
database after the sign-off run (``scripts/ir_map.tcl`` with ``IR_CASE=peak``,
the run's power table and SS SPEF), it reads VDD 11.54 mV (1.83%) and VSS
10.39 mV (1.65%), estimates.

Before and after
================

==========================  ===================  ===================
figure                      ninth attempt        tenth attempt
==========================  ===================  ===================
setup, SS (func)            -21.1 ps, 8          -9.4 ps, 16
hold                        -0.04 ps (shift FF)  -1.4 ps (func FF)
slew over the limit         3 pins, 0.324 ns     none
port registers outside, FF  6 (48.0 ps)          18 (47.7 ps)
global route overflow       98                   145
insertion, SS               435.0 ps             374.1 ps
skew, SS / FF               94.7 / 102.7 ps      68.7 / 69.9 ps
FF spacing, judged          199.9/122.3/93.4     300.1/309.3/308.9
==========================  ===================  ===================

The ninth attempt's spacing is read with derates and no CRPR, since its four
delay lines shared nothing; the tenth's with derates and CRPR at the shared
taps, as *Zouerat-PSS specification*, section Shift-group roots, states.

The routed view:

.. image:: ../doc/images/layout_tenth.png
