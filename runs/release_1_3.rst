===========
Release 1.3
===========

Release 1.3 is commit a9da4c6. Against release 1.2 it adds a capture
session to the ECO's last hold repair (*Zouerat-PSS specification*,
section *Last hold repair*), and removes the pending row for slack.

Build
=====

One ``make -j3 signoff THREADS=11`` started at 15:41 UTC from a fresh clone
at commit eac41c2, with ``build/`` linked to a new, empty cache folder.
After synthesis, scan, floorplan and power grid, during global placement,
the make was stopped and the clone moved to 61d1679, which changes the last
hold repair and the Makefile's rules for it only; no input of any stage
before the last hold repair differs between the two commits. The same
command then went on in the same folder at 15:59 and redid global placement
from its start. At 16:50, while the clock tree and hold stages ran, the
clone moved to a9da4c6, which changes only ``signoff/pending`` and
documents. Everything from global placement on therefore ran at a9da4c6's
flow, and everything before it at identical inputs.

Every stage database from synthesis to the ECO's reroute
(``synth.v`` to the reroute's ``eco.odb``) is identical, byte for byte, to
release 1.2's, which was built at 14 threads from 60a853d.

Stages
======

Times are UTC, at 11 threads on 15 cores; results up to the reroute repeat
release 1.2's, as the databases are the same.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis and scan
     - 15:43
     - 16 chains of 1,238 to 1,242 flops (0.3%), 12 registers left unscanned
   * - floorplan and power grid
     - 15:46
     - starting utilization 54.12%
   * - global and detailed placement
     - 16:21
     - global placement redone from 15:59 at 61d1679
   * - clock tree and repair
     - 16:34
     - setup -6.4 ps (TNS -0.018 ns), hold +7.0 ps at the estimate
   * - hold in shift (FF, SS) and capture
     - 16:40
     - \-
   * - global route
     - 16:52
     - 145 overflow in 104 gcells; setup -37.9 ps, hold -30.0 ps at the global-route estimate
   * - detailed route
     - 18:05
     - no violation; setup -3.9 ps (TNS -0.005 ns), hold +6.7 ps at the estimate
   * - ECO, functional repair
     - 18:28
     - trim in three rounds (129, 24 and 11 delay cells), launch advance (10 delay cells, 632 sinks and gates), 76 buffers for slew, hold repair to 25 ps (4 buffers)
   * - ECO, shift hold at FF and SS
     - 18:34
     - \-
   * - ECO reroute
     - 19:50
     - every wire redrawn, no violation after 7 passes (41,669 after the first, 15, 15, 0 after the last three); setup +10.1 ps, hold +7.3 ps on extracted parasitics
   * - last hold repair, capture at FF
     - 19:58
     - capture hold -0.2 ps before repair; 3 endpoints under 5 ps, 3 hold buffers, 6 nets listed; +5.4 ps at the estimate
   * - last hold repair, func, and routing
     - 20:16
     - no functional endpoint under 5 ps; 6 nets routed around the wires in place, no violation after the first pass, no antenna violation; setup +10.1 ps, hold +7.3 ps, func, extracted
   * - fill, GDS
     - 20:22
     - setup +10.1 ps, hold +7.3 ps, extracted, func
   * - views, chain file
     - 20:30
     - written; the chain file is the committed one, unchanged

The databases of the last hold repair and of the fill stage, and the DEF
of the fill stage, are identical, byte for byte, to those of the trial
below, which ran the same commit's stages at 4 threads from release 1.2's
reroute database. The two GDS files have the same 17,010,642 records, and
compared record by record they differ only in the library and structure
headers (1 and 176 records), which carry the dates of writing.

Sign-off run
============

``signoff run --record -j 11`` started at 20:30 and ended at about 22:00::

  PASS  size         2 of 2 items passed, 82 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  placement    4 of 4 items passed, 134 s
  PASS  structure    7 of 7 items passed, 135 s
  PASS  bench        17 of 17 items passed, 149 s
  PASS  grid         7 of 7 items passed, 171 s
  PASS  coverage     3 of 3 items passed, 211 s
  PASS  mutants      2 of 2 items passed, 329 s
  PASS  gatesim      24 of 24 items passed, 784 s
  PASS  equiv        6 of 6 items passed, 798 s
  PASS  lvs          7 of 7 items passed, 1066 s
  PASS  crossings    12 of 12 items passed, 1098 s
  PASS  power        4 of 4 items passed, 1318 s
  PASS  rtl          7 of 7 items passed, 1669 s
  PASS  macros       15 of 15 items passed, 1669 s
  PASS  drc          3 of 3 items passed, 1748 s
  PASS  ir           2 of 2 items passed, 1826 s
  PASS  parasitics   3 of 3 items passed, 1936 s
  PASS  electrical   19 of 19 items passed, 1936 s
  PASS  slack        69 of 69 items passed, 1945 s
  PASS  corners      14 of 14 items passed, 1945 s
  PASS  exceptions   3 of 3 items passed, 4646 s
  PASS  clocks       21 of 21 items passed, 4649 s
  PASS  sdc          31 of 31 items passed, 4662 s
  PASS  constrained  26 of 26 items passed, 4667 s
  PASS  routing      5 of 5 items passed, 4792 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS zouerat_pss: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clone has no locked limits beside it;
``signoff run --only lock`` in the working repository passed. Setup slack
is +10.1 ps (func, SS) and hold slack +3.9 ps (shift, FF); capture hold at
FF is +5.4 ps and func hold at FF +7.3 ps. The port registers of
``core_clk`` lie within 34.6, 28.5 and 25.1 ps of their mean at SS, TT and
FF (window 47.15 ps). The run's figures are in ``runs/signoff.csv``.

Own checks
==========

Floorplan and scan targets, utilization (54.12% at the start, 61.78% at
the end with 100,996 cells and macros), SLVT share (3.1% of 100,985
cells), the four-state reset simulation and the clock report pass. The
clock report's figures are release 1.2's to the tenth of a picosecond:
insertion 347.2 ps at SS (mean 325.3 ps) and 250.2 ps at FF, skew 59.5 and
60.0 ps, spacing with derates and CRPR 726.2 / 703.1 / 717.2 ps at SS and
329.3 / 300.9 / 318.3 ps at FF, ``scan_en`` margin 410.3 ps, clock-pin slew
53.9 ps at TT. The scan shift simulation passed through every chain at the
slow and the fast delay-line delays (4,151 bits at ``scan_out`` exact,
before and after capture; groups at least 200 ps apart), in 1,573 s. The
shift IR map passed (estimate: 46.12 mW, VDD 7.66 mV or 1.22%, VSS 6.48 mV
or 1.03%, at 200 feed points a rail; ``doc/images/ir_shift_release_1_3.png``,
written by ``make ir-shift``). The views' read-back passed 52 of 52 checks
(SS setup +10.1 ps and hold +36.3 ps on the views; chain file 16 chains,
19,833 flops). The peak IR map passed after the sign-off run (estimate:
100.21 mW, VDD 11.67 mV or 1.85%, VSS 10.76 mV or 1.71%;
``doc/images/ir_peak_release_1_3.png``, written by ``make ir-peak``). The
whole command ended ``own checks and sign-off: 10 passed, 0 failed`` after
5 h 57 min from the restart (real 356 min 52 s).

Trial on release 1.2's database
===============================

Before the build reached it, the new stage ran on a copy of release 1.2's
build folder at 61d1679 with 4 threads. The capture session read capture
hold at FF -0.2 ps before repair, found three endpoints under its 5 ps
margin (the drain monitor's timeout register bits from ``cfg_snapshot``),
inserted three hold buffers and listed six nets; capture hold read +5.4 ps
at the estimate. The func session found no functional endpoint under the
margin, routed the six nets around the wires in place with no violation
after its first pass and no antenna violation, and read func setup +10.1 ps
and hold +7.3 ps after extraction. A separate OpenSTA session on the saved
database and its extraction read capture hold at FF +5.44 ps
(``u_drain_monitor.drain_timeout_q[12]``).

That folder's GDS then went through ``signoff run`` in two parts (``--only``
into folders of their own), beside this build: lvs 7 of 7, drc 3 of 3,
slack 69 of 69 (setup +10.1 ps, hold +3.9 ps), routing 5 of 5 and clocks
21 of 21 passed, and size, design, structure, placement, grid, coverage,
bench, macros, crossings, power, ir, parasitics, electrical, corners, equiv,
gatesim, rtl and mutants passed as well, and so did sdc (31 of 31),
constrained (26 of 26), exceptions (3 of 3) and goals (3 of 3), with levels
and faults not applicable. The second part ran at three jobs beside the
build and its constraint audits ended after 10,327 s. Between them the two
parts ran every item of the configuration but lock (compared in the working
repository: passed) and the record, and nothing failed.
