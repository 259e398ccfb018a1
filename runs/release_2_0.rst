===========
Release 2.0
===========

Release 2.0 is the first layout of the RTL after four repairs made once
release 1.3 had been signed off. Each has a bench test that failed on
release 1.3's RTL and passes now:

* A save ended with OK when the full header's B carried an error. The
  engine now waits for that response's error flag, as it already did for
  the last data burst (design review row R24), so ``stage_done`` comes 7
  cycles after the full header's B instead of 4 (``test=errors``).
* One cycle of ``tbuf_wr_ready`` low slowed the rest of a restore to about
  450 cycles a slot. The stager now pauses R while both staging buffers are
  taken (design review row R27). A stall of k cycles costs k cycles
  (``test=restore_stress``: 257 then 256 a slot for one cycle, 556 then 256
  for 300, 262.08 with 2% stalls).
* The asynchronously asserted resets reached D pins of registers that they
  do not clear, and ``axi_rready``. The logic now takes each reset from a
  clocked copy in the synchronizer, and ``make reset-paths`` lists every
  path from the asynchronous resets (29, none into such a register or an AXI
  output). On release 1.3's RTL it lists 634 failing paths. The bench's AXI
  output monitor failed on release 1.3 with ``axi_rready`` rising 0.923 ns
  after an edge (``test=core_reset_restore``).
* A stray response during a core reset was counted as an owed one. The AXI
  port now keeps an outstanding flag for each ID (``test=core_reset_save``
  and ``test=core_reset_restore``, with each of the 16 IDs answered late
  across the reset).

Function checks at the release commit: ``signoff run --only
lock,design,bench,coverage,mutants`` passes (bench 17 of 17, coverage 3 of
3, mutants 2 of 2 with one survivor, ``save_mode`` stuck at 1, as before).
``make four-state`` and ``make reset-paths`` pass. ``make restore-rate``
fails, as listed in ``signoff/pending``: at 64 tracker entries with reads
answered newest first the slots take 320, 286, 284 cycles, falling to 256
from slot 12 (4,335 cycles for 16 slots against 4,097; 504 a slot before
the R pause). The built block has 16 entries.

Build
=====

One ``make -j3 signoff THREADS=12`` started at 06:48 UTC from a fresh clone
at e38e159, with ``build/`` linked to a new, empty cache folder. During the
floorplan and power grid the clone moved to 01831c7 and then to 8edc551
and a6d1432, which change the bench, ``scripts/restore_rate.sh``,
``scripts/ci.sh``, ``scripts/signoff.sh``, ``signoff/pending`` and
documents. None of these is an input of a layout stage, so every stage ran
on e38e159's RTL, constraints and flow, and the sign-off run and own checks
on a6d1432's bench and scripts.

Stages
======

Times are UTC, at 12 threads on 15 cores.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis and scan
     - 06:49
     - 66,561 cells and macros; 16 chains of 1,240 to 1,244 flops (0.3%), 12 registers left unscanned
   * - floorplan and power grid
     - 06:51
     - starting utilization 54.16%
   * - global and detailed placement
     - 07:03
     - \-
   * - clock tree and repair
     - 07:10
     - setup +5.1 ps, hold +7.2 ps at the estimate
   * - hold in shift (FF, SS) and capture
     - 07:14
     - 1,095 and 38 hold buffers in shift and capture
   * - global route
     - 07:21
     - 171 overflow (81 on M4, 65 on M6); setup -18.4 ps, hold -31.6 ps at the global-route estimate
   * - detailed route
     - 07:49
     - no violation, no antenna violation; setup +5.1 ps, hold +7.4 ps at the estimate
   * - ECO, functional repair
     - 07:58
     - launch advance (4 delay cells removed, 278 sinks and gates moved), 59 buffers for slew; setup -7.8 ps, hold -34.4 ps before the hold repairs
   * - ECO, shift hold at FF and SS
     - 08:01
     - 4,020 hold buffers at FF (4,043 endpoints under the 30 ps margin), 1 endpoint left at SS
   * - ECO reroute
     - 08:27
     - every wire redrawn, no violation after the last pass (38,868 after the first, 17 before the last); setup -11.0 ps on port paths, hold +17.7 ps, func, extracted
   * - last hold repair, fill, GDS, views
     - 08:52
     - no endpoint under 5 ps; setup unchanged
   * - sign-off run and own checks
     - 09:43
     - ``SIGNOFF FAIL``, below

The flow's own func report after the reroute reads -11.0 ps at SS on
input-port paths from ``axi_arready`` into ``axi_arid`` and ``axi_araddr``.
They run through ``hold33114``, an HB4xp67 that the ECO's functional hold
repair put on the AR address load enable, with 10 loads and a 218 ps slew
(180 ps of delay). Sign-off, which times the ports against its own budgets,
does not see them, and finds one miss inside the block instead.

Sign-off run
============

``signoff run --record -j 12`` beside the own checks::

  FAIL  gatesim      22 of 24 items passed, 402 s
  FAIL  slack        68 of 69 items passed, 776 s
  FAIL  clocks       20 of 21 items passed, 2494 s
  SIGNOFF FAIL zouerat_pss (not signed off): 24 passed; failed: gatesim, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other item passed (size, placement, structure, grid, bench, design,
coverage, mutants, lvs, equiv, power, drc, macros, parasitics, electrical,
corners, crossings, rtl, ir, exceptions, sdc, constrained, routing, goals).
The three misses::

  fail setup/func/SS: -0.000189 ns (at least 0), u_core_reset_sync.reset_clocked_q$_DFF_P_/QN to u_stream_engine.beat_q[120]$_DFF_P_/D; 1 of 22860 endpoints miss
  fail port_skew/func/FF/core_clk: 0.049505 ns (at most 0.04715), tbuf_wr_data[304]$_DFF_P_/CLK at 0.242, mean 0.1925; 18 of 3014 port registers over
  fail final/test=restore_stress: fails from seed1, seed2, ones: ... the tile lines up to the end of slot 10 take 2885 cycles with 66 stall cycles, more than 2883

Hold is met everywhere (worst +5.1 ps, capture at FF). The gate-level
restore with 2% random stalls runs at 261.4 to 261.9 cycles a slot from
slot 2, but loses up to 6 cycles more than its stall cycles over 16 slots
against the bench's allowance of one. We have not traced where; a stall
inside the R pause's release lead is the likely place.

Own checks
==========

``own checks and sign-off: 10 passed, 2 failed``: the floorplan and scan
targets, utilization (54.16% at the start, 61.82% at the end with 101,327
cells and macros), SLVT share (3.0% of 101,316 cells), the clock report
(insertion 343.5 ps at SS, skew 60.8 and 76.0 ps, spacing 685.8 / 676.6 /
668.2 ps at SS and 291.6 / 290.7 / 275.0 ps at FF, ``scan_en`` margin
498.8 ps, clock-pin slew 48.4 ps at TT), the four-state simulation, the
reset paths check, the scan shift simulation, the shift and peak IR maps
and the views' read-back (52 of 52) pass. The sign-off run and ``make
restore-rate`` fail.

Shift IR map
============

The shift power session now moves the ``scan_en`` constant from the port to
the roots' shift mux selects and counts the register clock pins with a
rising clock arrival.

.. list-table::
   :header-rows: 1

   * - database
     - constant
     - clocked pins
     - shift power
     - VDD, VSS drop
   * - global route of this build, supplies connected in a scratch copy, placement estimate
     - at the port
     - 4,662 of 19,947
     - 45.64 mW
     - 1.32%, 1.16%
   * - same
     - at the mux selects
     - 19,947 of 19,947
     - 45.64 mW
     - 1.32%, 1.16%
   * - final database, extracted
     - at the mux selects
     - 19,947 of 19,947
     - 45.90 mW
     - 1.18%, 1.10%

The instance tables of the first two rows differ in 1,637 buffers by a few
nW each (22.294 against 22.289 mW over all cells), so the power does not
depend on where the constant sits: OpenSTA's power takes the clock activity
from the clock network, not from the edges that the timer passes through a
gate. Release 1.3's 46.12 mW therefore included the clock power of the
gated clusters. The map meets 3% on both rails.

Setup sizing in the last hold repair
====================================

On a copy of this build's folder, the last hold repair with its new setup
sizing found 13 func endpoints under 5 ps, swapped the threshold of 6 cells,
and ended at +7.7 ps before routing and +2.7 ps on the extracted database
after it (own report, func SS). ``signoff run --only slack`` on that copy
passed 69 of 69 items: setup +2.7 ps (func, SS), hold +5.1 ps (capture,
FF), every other mode and corner unchanged. Port skew and gate-level
simulation were not rerun on it, and no full build has used this stage,
so the pending row for setup stays.

CI dry run
==========

``.ci/run`` at 949ca51 from a clean clone with an empty HOME, beside the
slack run above, took 21 min 16 s: model 1 s, flow to global placement
678 s, function run 178 s, four-state 2 s, reset paths 3 s, floorplan
check 4 s, early sign-off run 593 s, ``7 passed, 0 failed``.
