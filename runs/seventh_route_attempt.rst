==========================
Seventh attempt at routing
==========================

A build of commit 8c0becf from a fresh clone into an empty build folder,
through detailed routing, fill, GDS, the hand-off views and the chain file.
It carries three fixes found on release 1.0's databases, each tried there
first: the core power grid reaches the last rail under an SRAM keep-out, the
clock tree's cluster nodes stand at the centre of their clock gates, and hold
repair after the tree no longer trades setup away. The ECO stage is not in
its chain. Synthesis to global route ran at 7 threads, the later stages at
14, beside other runs.

Fixes tried on release 1.0
==========================

Static IR drop
--------------

Release 1.0's peak map read 28.40 mV (4.51%) on VDD at ``clkcluster_120``
(45.5, 94.23), on the top rail of the last row under the lower binning SRAM.
The core M5 straps over x 36 to 63 um ended at y 93.713, the last M6 strap,
and the rail at y 94.23 had 7 vias to the grid between x 30 and 70 um,
against 25 on the rails below. The SRAM grid's halo (1.08 um, as the rows'
keep-out) put the straps' cut 0.018 um above that rail, which left no room
for the via, and pdngen then trimmed the straps to their last connection.

With the halo one row height smaller (0.81 um, commit 36dc2cf), the straps
reach y 94.253 and the rail has 25 vias. The release's routed database with
only its grid rebuilt (supply wires and pins removed, ``flow/pdn.tcl`` run
again, the map run with the release's power table):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst VDD instance
   * - halo 1.08 um (rebuilt, as released)
     - 28.40 mV, 4.51%
     - 11.02 mV, 1.75%
     - ``clkcluster_120`` (45.5, 94.23)
   * - halo 0.81 um
     - 10.31 mV, 1.64%
     - 11.02 mV, 1.75%
     - ``place22953`` (35.4, 81.3)

Clock tree
----------

Release 1.0's worst clock-pin slew (176.3 ps at TT, the clock input of a
slice 0 skid FIFO gate) and its worst shift hold miss (-49.2 ps at FF, a
chain link between two slice 0 skid FIFO entries) came from the same kind of
net. ``clkcluster_82`` stood at (35.2, 50.8) and drove five clock gates
around (11.5, 41.7), 24 um to the west, and the capturing gate read 87 ps of
delay at FF in shift against 27 ps for the launching one::

    5   37.5122    0.0077    0.0123    0.2703 ^ clkcluster_82/Y (BUFx16f_ASAP7_75t_SL)
   16   15.1222    0.0251    0.0873    0.3576 ^ u_tile_stager.g_slice[0].g_skid[1].u_skid_gate.u_icg_1/GCLK (ICGx5_ASAP7_75t_SL)

The tree moved cluster nodes only 0.6 of the way from their region node to
their gates' centre, a choice made with every clock net estimated at the
trunk's 23 ohm/um, while cluster nets route on M4 and M5 and extract at
about 54. Tree stages on the release's placement, with the gate input slew
read at SS with every clock net estimated at 54 ohm/um:

.. list-table::
   :header-rows: 1

   * - tree
     - worst gate input slew
     - latest sink before balancing
     - setup after the stage
     - hold buffers
   * - release 1.0 (8 leaves within 60 um, 0.6)
     - 87.9 ps
     - 331.7 ps
     - -91.6 ps
     - 1,354
   * - 8 leaves within 60 um, 1.0
     - 47.5 ps
     - 337.2 ps
     - -212.2 ps
     - 1,629
   * - 4 leaves within 35 um, 1.0
     - 28.6 ps
     - 337.6 ps
     - -222.7 ps
     - 1,509
   * - 8 leaves within 60 um, 1.0, hold keeps setup
     - as above
     - 337.2 ps
     - +6.4 ps
     - 513
   * - 4 leaves within 35 um, 1.0, hold keeps setup (kept)
     - as above
     - 337.6 ps
     - -3.8 ps
     - 1,508

The setup column is the hold repair's doing. Allowed to break setup, it put
one or two ``HB4xp67`` cells (105 ps each at SS) on the shared ``axi_bid``
input nets ahead of twelve levels of logic into ``u_stream_engine.w_grant_q``,
the release's worst path at sign-off (-89.1 ps). With ``-setup_margin 20``
in place of ``-allow_setup_violations`` every tree ended with hold at +6.7
to +7.0 ps at the estimate.

The build
=========

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - threads
   * - synthesis, scan, floorplan, power grid
     - 20:07
     - 7
   * - global placement, with the chains restitched
     - 20:26
     - 7
   * - repair and detailed placement
     - 20:32
     - 7
   * - tree
     - 20:48
     - 7
   * - hold in shift (FF, SS) and capture
     - 20:55
     - 7
   * - global route
     - 21:17
     - 7
   * - detailed route
     - 22:23
     - 14
   * - fill, GDS, chain file
     - 22:29
     - 14

The build started at 20:02. The stages up to the tree gave the same results
as the trial of the kept tree on release 1.0's placement, since the grid
change does not reach the placer: latest sink before balancing 337.6 ps,
1,508 hold buffers, setup -3.8 ps and hold +6.7 ps at the estimate. The
restitching kept 233 registers on the APB clock off the chain ends (chains
of 1,238 to 1,242 flops). Shift hold repair inserted 354 buffers at FF
(246 in release 1.0) and 12 at SS, capture 4.

Global route left 271 overflow in 226 gcells (release 1.0: 218 in 185), 103
of it on M4 and 136 on M6, and estimated -54.6 ps of setup and -18.9 ps of
hold (release 1.0: -88.8 and -10.3). Detailed routing converged in 7 passes
(42,804, 6,562, 4,860, 133, 15, 3, 3, 0 violations).

On the flow's own extraction after fill, setup at SS is -70.9 ps with
-3.41 ns of TNS, and hold -10.7 ps (release 1.0: -81.0, -3.86 ns, -7.3).
The worst setup paths are no longer input paths. They start at the write
tracker's ``resp_id_q[3]``, whose ``SDFHx1`` output drives 28.6 fF with a
455 ps slew into eight loads::

     8   28.6  455.1  261.3  570.9 ^ u_stream_engine.u_tracker.resp_id_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                             -70.9   slack (VIOLATED)

That is a slew miss the placement estimate did not see, which is the ECO
stage's work.

Sign-off items
==============

No whole run was made. The layout and crossing groups ran as one
``signoff run --only crossings,placement,macros,grid,routing,antenna,power,ir``
(4 cores, 23 min), and the timing groups as ``--only electrical,slack``
beside it. From the first::

    PASS  crossings    12 of 12 items passed, 251 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  macros       15 of 15 items passed, 668 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  power        4 of 4 items passed, 1039 s
    PASS  routing      5 of 5 items passed, 1239 s
    FAIL  ir           2 of 3 items passed, 1405 s
            fail pending/*: nothing fails under the pending row zouerat_pss:ir: remove the row

The IR item's drops are 2.04% on VDD (12.9 mV at ``clkcluster_463``) and
2.21% on VSS (13.9 mV at the state SRAM), so its pending row is gone.
Crossings pass without the entry for an APB register at ``scan_out`` that
release 1.0 failed on. The power item reads 117.1 mW on the workload at SS.

The timing groups were stopped unfinished after about 45 minutes, so the
figures below are read from the STA reports that their sessions had
already written on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - seventh attempt
   * - setup, func SS
     - -89.1 ps (``axi_bid[1]`` to ``w_grant_q``)
     - -70.9 ps (``u_tracker.resp_id_q[3]`` to ``entry_beat_q``)
   * - hold, func FF
     - -7.3 ps
     - -10.7 ps (upper binning SRAM write data)
   * - hold, shift FF
     - -49.2 ps
     - -36.6 ps (slice 0 skid FIFO chain links)
   * - hold, shift SS
     - -16.1 ps
     - -24.8 ps (core reset synchronizer removal)
   * - slew over 320 ps, func SS
     - 979 pins, worst 1.29 ns
     - 1,093 pins, worst 0.65 ns

The shift hold misses at FF are no longer at one long cluster net. The
worst now runs between two copies of the same skid FIFO clock gate that hang
under different region nodes, with 92 ps between their clock arrivals at
FF; the shift hold repair before routing saw less of that spread.

The project's own checks
========================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, utilization
     - pass, 54.08% at the start, 59.12% final
   * - SLVT share
     - pass, 4.4%
   * - four-state, scan shift at both delay-line delays
     - pass (scan shift 20 min, 16 chains, group order 0, latch, 3, 2, 1, 0)
   * - shift IR map
     - pass, 1.26% VDD, 1.20% VSS (estimate), ``doc/images/ir_shift_seventh.png``
   * - clock report, insertion and skew
     - insertion 361.6 ps at SS (mean 314.7), fails; skew 70.4 ps at SS,
       77.3 ps at FF, pass
   * - clock report, clock-pin slew at TT
     - pass, 57.1 ps (release 1.0: 176.3 ps)
   * - clock report, group spacing
     - SS 460.2 / 449.9 / 272.9 ps pass; FF with derates 179.6 / 170.9 /
       103.3 ps fail (225.2 / 248.7 / 213.8 ps without)
   * - views read back (``make check-views``)
     - pass, 52 of 52
   * - peak IR map (1.25 times the save burst, the power item's table)
     - pass, 1.85% VDD at ``clkcluster_463``, 1.82% VSS (estimate; release
       1.0: 4.51% and 1.75%), ``doc/images/ir_peak_seventh.png``

ECO stage
=========

On release 1.0's routed database the ECO's repair (410 slew buffers, 67
resizes, 65 hold buffers, 1,159 nets changed) left every other net's wires
in place and gave each changed net a guide over its pins. Detailed routing
then ran clean through a fifth of its first pass and jumped::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 2576557 violations.

The third attempt's trial with incremental global routing had met the same
jump at the same point, so it does not come from the guides. That run was
stopped. With every signal and clock wire removed and the guides kept
(global route's for the unchanged nets), detailed routing went as the first
one had: 49,005 violations after the first pass (45,259 in release 1.0's
routing), 7,768 after the second, none after the seventh, in 1 h 50 min at 8
threads and 21.5 GB at most. The stage then stopped writing its DRC report,
because ``tee`` passes the router's command unsubstituted and the path
arrived as ``$build_dir/eco.drc.rpt``, so its database was lost. Commit
23bff19 builds the command as a list (checked in a short session) and puts
the stage in the chain: fill and GDS now take the ECO's database.

The stage was then run on this attempt's routed database at 8 threads,
beside the sign-off groups. Its repair found 296 slew violations (428
buffers), 103 setup endpoints (34 resizes) and 102 hold endpoints (100
buffers), and ended at +4.0 ps of setup and +5.0 ps of hold on the
extracted parasitics of the unchanged nets and estimates for the 930
changed ones::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -64.449 |    -6371.7 |    -1327.2 |    103 | axi_wdata\[453\]$_DFF_P_/D
    final |       0 |      34 |        0 |      0 |     0 |    +0.0% |    4.034 |    -6098.1 |        0.0 |      1 | scan_out[2]

The second detailed route then ran as on release 1.0 (10,854 violations at
30% of the first pass, 0 before that), but the kernel killed the process at
half of that pass, at 19.7 GB, while the views and the sign-off groups of
this attempt ran beside it. So there is no rerouted ECO result, and this
attempt's views and figures come from the database before the ECO. In
``make signoff`` the stage runs alone, ahead of fill and the views.

A second run of the stage's routing from its saved guides, alone at 14
threads, reached 47,797 violations after the first pass (42,804 in this
attempt's own detailed route) and 7,716 after the second, and was in its
third pass when it had to be stopped, so the ECO's rerouted result is still missing.

Not run
=======

The whole sign-off run, the DRC and LVS decks, the gate-level simulation,
equivalence and the function group were not run on this attempt. The timing
groups were stopped after about 45 minutes, with the STA reports above
written and the pulse-width checks unfinished.
