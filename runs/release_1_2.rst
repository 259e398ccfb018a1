===========
Release 1.2
===========

Release 1.2 is commit aa404a8. Its build started as one ``make signoff
THREADS=14`` from a fresh clone at commit 60a853d, with ``build/`` linked to
a new, empty cache folder, at 08:57 UTC. That run went through synthesis,
placement, the clock tree, routing and the whole ECO up to its reroute,
which ended at 12:22 with no violation. The ECO's own report on the rerouted
database then read +10.1 ps of setup and +7.3 ps of hold, so the pending
row for slack had no miss under it any more, and sign-off fails such a row.
The run was stopped in its fill stage and the clone moved to c7fc8a8, which
removes that row and adds the ECO's last hold repair (``flow/eco_last.tcl``).
``make signoff THREADS=14`` then redid everything from the new stage on in
the same folder. Its sign-off run failed on two causes, described below,
and was stopped once they were known. The clone moved to aa404a8, which
fixes the first cause in the last hold repair and puts the second in
``signoff/pending``, and ``make -j3 signoff THREADS=14`` redid everything
from the last hold repair on again (``-j3`` runs the view sessions side
by side). The stages up to the reroute are those of the first command,
built from the empty folder, and none of their inputs differs between the
three commits. This is not a clean build of aa404a8 from an empty folder.

In both later runs the last hold repair found no endpoint under its 5 ps
margin and changed nothing, so the layout is the ECO reroute's.

The machine was slower than in earlier runs (11% of its time taken by the
host, and a CI dry run beside the first hour), so the stages took about
twice their earlier times.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - result
   * - synthesis and scan
     - 08:59
     - 16 chains of 1,238 to 1,242 flops (0.3%), 12 registers left unscanned
   * - floorplan and power grid
     - 09:03
     - starting utilization 54.12%
   * - global and detailed placement
     - 09:34
     - setup +10.6 ps, hold -5.7 ps at placement estimates
   * - clock tree and repair
     - 09:48
     - setup -6.4 ps (TNS -0.018 ns), hold +7.0 ps
   * - hold in shift (FF, SS) and capture
     - 09:54
     - \-
   * - global route
     - 10:08
     - 145 overflow in 104 gcells (67 on M6, 43 on M4); setup -37.9 ps, hold -30.0 ps at the global-route estimate
   * - detailed route
     - 11:02
     - no violation; setup -3.9 ps (TNS -0.005 ns), hold +6.7 ps at the estimate
   * - ECO, functional repair
     - 11:19
     - trim in three rounds (129, 24 and 11 delay cells), launch advance (10 delay cells, 632 sinks and gates), 76 buffers for slew, hold repair to 25 ps (1,532 endpoints, 4 buffers)
   * - ECO, shift hold at FF and SS
     - 11:25
     - 14,463 SI and reset pins split off shared nets, 4,201 hold buffers at FF
   * - ECO reroute
     - 12:22
     - 35,501 nets changed, every wire redrawn, no violation after 7 passes (41,669, 4,680, 2,780, 65, 15, 15, 0); setup +10.1 ps, hold +7.3 ps on extracted parasitics
   * - last hold repair (aa404a8)
     - 13:38
     - no endpoint under 5 ps, nothing changed
   * - fill, GDS (aa404a8)
     - 13:48
     - setup +10.1 ps, hold +7.3 ps, extracted, func
   * - views, chain file (aa404a8)
     - 13:55
     - written

The global route's figures (145 overflow in 104 gcells, 67 on M6 and 43 on
M4) are those of the fourteenth and sixteenth attempts. Their databases
were on an earlier machine, so the stage databases were not compared byte
for byte this time.

Sign-off run at c7fc8a8
=======================

Of the items that had finished when it was stopped, 17 passed (size,
structure, placement, bench, design, grid, coverage, mutants, equiv,
gatesim, crossings, power, macros, parasitics, electrical, corners, ir) and
three failed::

  FAIL  lvs          6 of 7 items passed, 1102 s
    fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 37.056 13.545 um, on M2 at 142.494 49.257 um, ...
  FAIL  slack        68 of 69 items passed, 1215 s
    fail hold/capture/FF: -0.000176 ns (at least 0), cfg_snapshot[18]$_DFFE_PP_/QN to u_drain_monitor.drain_timeout_q[18]$_SDFFE_PP0P_/D; 1 of 22003 endpoints miss, by 0.000176 ns in all
  FAIL  drc          2 of 8 items passed, 1324 s
    fail rule/M2.S.6: 303 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
    fail rule/M3.S.6: 2155 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' ...
    fail rule/V1.M2.EN.2: 27927 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rule/V1.S.3: 13 of 'Min. corner-to-corner spacing between two V1 instances ...

The DRC and the missing shapes came from the new stage. It extracted the
rerouted database at its start and saved it afterwards, and extraction
orders each net's wire and drops the patch shapes that the detailed router
adds. A DEF written from the reroute's database holds 1,427,689 shapes and
vias, and one written from the last hold repair's database 497,186, with the
same nets. The sixteenth attempt, without the stage, passed DRC and LVS on
the same flow. At aa404a8 the stage reads the SPEF that the reroute session
wrote after its own save, and extracts only after its save.

The capture hold miss is new. The ECO repairs hold in func and shift on
extracted parasitics, and capture only in the test-mode hold stage before
routing, so nothing covered capture after the reroute. It is listed in
``signoff/pending`` at aa404a8.

Sign-off run at aa404a8
=======================

The run was still going when this record was written. The items that had
ended read::

  PASS  lvs          7 of 7 items passed, 708 s
  PASS  crossings    12 of 12 items passed, 1339 s
  PASS  drc          3 of 3 items passed, 1418 s
  PASS  electrical   19 of 19 items passed, 1645 s
  OPEN  slack        68 of 69 items passed, 1650 s
    fail hold/capture/FF: -0.000176 ns (at least 0), cfg_snapshot[18]$_DFFE_PP_/QN to u_drain_monitor.drain_timeout_q[18]$_SDFFE_PP0P_/D; 1 of 22003 endpoints miss, by 0.000176 ns in all [open: ...]
  PASS  corners      14 of 14 items passed, 1650 s
  PASS  power        4 of 4 items passed, 1740 s

and size, placement, structure, design, bench, grid, coverage, mutants,
equiv, gatesim, macros, rtl and parasitics passed as well: 19 passed, slack
open, and lock, rebuilt, frozen and antenna not applicable (the clone has
no lock to compare). Setup is met in every mode and corner, and hold in
func and shift at both corners. The clocks, routing, IR, sdc, exceptions
and constrained items had not ended, so this record has no verdict line.

Own checks
==========

Floorplan and scan targets, utilization (54.12% at the start, 61.78% at the
end with 100,993 cells and macros), SLVT share (3.1%), the four-state reset
simulation and the clock report pass. The clock report read::

  PASS func SS insertion 347.2 ps (limit 350)
  PASS func SS skew 59.5 ps (limit 80)
  PASS func FF insertion 250.2 ps (limit 350)
  PASS func FF skew 60.0 ps (limit 80)
  PASS shift SS spacing group 0 to 1 with derates and CRPR: 726.2 ps (limit 200)
  PASS shift SS spacing group 1 to 2 with derates and CRPR: 703.1 ps (limit 200)
  PASS shift SS spacing group 2 to 3 with derates and CRPR: 717.2 ps (limit 200)
  PASS shift SS scan_en rule: margin 410.3 ps
  PASS shift FF spacing group 0 to 1 with derates and CRPR: 329.3 ps (limit 200)
  PASS shift FF spacing group 1 to 2 with derates and CRPR: 300.9 ps (limit 200)
  PASS shift FF spacing group 2 to 3 with derates and CRPR: 318.3 ps (limit 200)
  PASS func TT clock-pin slew 53.9 ps (limit 60)

The scan shift simulation passed through every chain at the slow and the
fast delay-line delays (4,151 bits at ``scan_out`` exact, before and after
capture, groups at least 200 ps apart). The shift and peak IR maps and the
views' read-back had not ended when this record was written.

Read from the build folder in the next session: the shift IR map passed
(estimate; VDD 7.66 mV, 1.22%, and VSS 6.48 mV, 1.03%, at 200 feed points
a rail) and the views' read-back passed 52 of 52 checks (SS setup +10.1 ps,
SS hold +36.3 ps, chain file 16 chains, 19,833 flops). The session's stop
ended the sign-off run after the power item, so clocks, routing, IR, sdc,
exceptions, constrained, levels, goals, faults and the record never ran,
and the peak IR map was not reached. Release 1.2 has no verdict line.

Last hold repair trial
======================

The stage's routing of changed nets around the wires in place had nothing
to do in the release, so it was tried on a copy of the reroute's database
with the margin raised from 5 to 9 ps, from a session that read the SPEF
that the first form had extracted from that same database. Repair found one
endpoint (``u_tile_stager.g_slice[0].u_slice.u_buffer_a.u_macro/wd_in[79]``,
+7.3 ps), inserted one hold buffer (12.4 ps at the estimate) and changed two
nets. Detailed routing with every other wire in place read 3 violations
after its first pass and none after its second, with no antenna violation,
in about 40 minutes at 8 threads beside the sign-off run. The timing after
that routing was not extracted.

The same trial with the first form, which had extracted the database in the
session, read 1.9 million violations at 30% of the first pass and 4.3
million at 90%, and was stopped. The ECO's full reroute notes the same
divergence (2.58 million) in an earlier incremental trial, which may have
had the same cause; that was not checked.
