==========
Run table
==========

One row for each run that reached a stage. Slack is at the SS corner in the
``func`` mode; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 32 entries
     - c766a76
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,653
     - First synthesis and the size of the write tracker
   * - placement 1
     - c766a76
     - detailed placement
     - -568.8
     - -243.6
     - -5.4
     - \-
     - \-
     - not recorded
     - First placements and the RTL timing pass
   * - placement 2
     - partial timing fixes
     - detailed placement
     - -340.7
     - -73.3
     - -5.5
     - \-
     - \-
     - 27,350
     - First placements and the RTL timing pass
   * - placement 3
     - f74c584
     - detailed placement
     - -136.4
     - -83.1
     - -6.2
     - \-
     - \-
     - 27,410
     - First placements and the RTL timing pass
   * - placement 4
     - e69f7f7
     - detailed placement, setup repair
     - -0.3
     - -0.0006
     - -6.3
     - \-
     - \-
     - 27,454
     - First placements and the RTL timing pass
   * - placement 5
     - a274aaf
     - detailed placement, setup repair
     - +0.3
     - 0
     - -6.3
     - \-
     - \-
     - 27,417
     - First placements and the RTL timing pass
   * - structured clock tree (trial)
     - f74c584 RTL, own build folder
     - clock tree, setup and hold repair
     - -62.9
     - -0.56
     - 0.6
     - \-
     - \-
     - 28,264
     - First clock trees and a global-route trial
   * - global route (trial)
     - placement 4
     - global route, stopped in overflow iterations
     - \-
     - \-
     - \-
     - not converged after 25 min
     - \-
     - \-
     - First clock trees and a global-route trial
   * - scan shift simulation
     - a274aaf
     - placement 5, netlist simulated
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Scan shift simulation on placement 5
   * - first route attempt
     - c6caf96
     - global route, stopped in overflow
     - -86.3 (after the tree)
     - -0.68
     - 4.6
     - 12,004 (two iterations)
     - \-
     - 28,431
     - First attempt at routing: rebuild, trees and overflow
   * - quad clock tree (trial)
     - c6caf96 placement, own build folder
     - clock tree, setup and hold repair
     - -11.8
     - -0.026
     - 4.9
     - \-
     - \-
     - 28,476
     - Clock tree: quad tree per group, gates at the leaves
   * - second route attempt, placement and tree
     - 8d3d093
     - clock tree, setup and hold repair
     - -15.2
     - -0.051
     - 5.0
     - \-
     - \-
     - 28,666
     - Clock tree: quad tree per group, gates at the leaves
   * - second route attempt, routing
     - 08ff2ee, d9e980d
     - detailed route, stopped in its second pass
     - -380.8 (global route)
     - -42.3
     - -25.2
     - 336 (211 gcells)
     - 42,338 after the first pass
     - 28,693
     - Second attempt at routing
   * - second route attempt, second detailed route and sign-off
     - f39c1c4
     - whole sign-off run
     - -346.3 (extracted)
     - -101.0
     - -24.5
     - 336 (211 gcells)
     - 0 after 18 passes
     - 28,693
     - Second attempt at routing
   * - ECO trial on the second attempt's routed database
     - 58e98bb
     - repair done, incremental global route stopped after 45 min
     - -326.2 (after repair, before rerouting)
     - -3.8
     - +5.0
     - \-
     - \-
     - not recorded
     - Third attempt at routing
   * - third route attempt
     - 9fe25d8 (routing), 30d3136 (sign-off)
     - whole sign-off run
     - -150.6 (extracted)
     - -93.5
     - -28.3
     - 306 (185 gcells)
     - 0 after 8 passes
     - 28,680
     - Third attempt at routing
   * - fourth route attempt, build A (hold margin 15 ps)
     - ddca8dc, 00ffc70 (global route)
     - global route, stopped by hand (GRT-0273 loop)
     - -107.6 (tree stage)
     - -3.7
     - \-
     - not reached
     - \-
     - 29,770
     - Fourth attempt at routing
   * - fourth route attempt, build B (hold margin 8 ps)
     - 918a90e, 4f45984 (global route)
     - global route, stopped on overflow
     - -107.9 (tree stage)
     - -1.2
     - \-
     - 3,556 (2,347 gcells)
     - \-
     - 29,659
     - Fourth attempt at routing
   * - ECO trial on the third attempt's routed database
     - 00ffc70
     - incremental global route done (44 min), detailed route stopped
     - -1.7 (after repair, before rerouting)
     - \-
     - +5.0
     - \-
     - \-
     - not recorded
     - Fourth attempt at routing
   * - fifth route attempt
     - 642c8f3
     - tree stage, stopped in its second balance round
     - +9.7 (placement)
     - 0
     - \-
     - \-
     - \-
     - 28,216 (placement)
     - Fifth attempt at routing
   * - sixth route attempt, tree stage to global route
     - b0d78f8 (placement of 2baea33)
     - global route, stopped at 1,160 congested gcells
     - -74.0 (tree stage)
     - -0.3 (tree stage)
     - +7.9 (tree stage)
     - 1,592
     - \-
     - 29,311 (tree stage)
     - Sixth attempt at routing
   * - ECO trial 3 on the third attempt's routed database
     - 03cb4cc
     - detailed route stopped at 30% of its first pass
     - -1.7 (after repair, before rerouting)
     - \-
     - +5.0
     - \-
     - 2,348,803 at 30%
     - not recorded
     - Sixth attempt at routing
   * - spread pins and delay cells, to global route
     - 03cb4cc (placement), 8cc80de (tree stage on)
     - global route
     - -110.3 (global route)
     - -3.7 (global route)
     - -12.7 (global route)
     - 224
     - \-
     - 28,208 (placement)
     - Sixth attempt at routing
   * - sixth route attempt, detailed route outside the chain
     - b0d78f8 (placement of 2baea33)
     - detailed route, fill, GDS, views; sign-off items in groups
     - -98.5 (extracted)
     - -1.5 (extracted)
     - -13.5 (FF, sign-off STA report)
     - 1,592
     - 1 (M4 spacing)
     - see the run record
     - Sixth attempt at routing
   * - release 1.0, one ``make signoff`` from an empty folder
     - 5b45cc3
     - detailed route, fill, GDS, views; whole sign-off run
     - -89.1 (sign-off STA, extracted)
     - -3.9 (flow's extracted report)
     - -49.2 (shift, FF); -7.3 (func, FF)
     - 218
     - 0
     - 29,256
     - Release 1.0
   * - tree trial, cluster nodes of at most 4 leaves within 35 um
     - 5b45cc3 (placement of release 1.0)
     - clock tree stage
     - -100.3 (tree stage)
     - -1.5 (tree stage)
     - +6.6 (tree stage)
     - \-
     - \-
     - not recorded
     - Release 1.0
   * - ECO trial 4 on release 1.0's routed database
     - 243cc8b
     - detailed route stopped in its first pass (out of memory)
     - -79.3 (after repair, before rerouting)
     - \-
     - +5.0
     - \-
     - 0 at 20% of the first pass
     - not recorded
     - Release 1.0
   * - tree trials on release 1.0's placement: cluster nodes at their leaves' centre, hold repair keeping setup slack
     - 8c0becf (placement of release 1.0)
     - clock tree stage
     - -3.8 (tree stage, the kept one of four)
     - \-
     - +6.7 (tree stage)
     - \-
     - \-
     - not recorded
     - Seventh attempt at routing
   * - ECO trial 5 on release 1.0's routed database, every wire removed
     - 23bff19 (fixed after the run)
     - detailed route, 0 violations after 7 passes, then stopped writing its DRC report
     - -79.3 (after repair, before rerouting)
     - \-
     - +5.0
     - \-
     - 0
     - not recorded
     - Seventh attempt at routing
   * - seventh attempt, from an empty folder
     - 8c0becf
     - detailed route, fill, GDS, views; sign-off groups without a whole run
     - -70.9 (sign-off STA, extracted)
     - -3.4 (flow's extracted report)
     - -36.6 (shift, FF); -10.7 (func, FF)
     - 271
     - 0
     - 29,345
     - Seventh attempt at routing
   * - ECO on the seventh attempt's routed database, four sessions
     - 8dd6086, 006fb8e (scripts), on 8c0becf's routed database
     - ECO, fill, GDS, views; whole sign-off run
     - -76.4 (sign-off STA, extracted)
     - -7.1 (sign-off STA)
     - -0.6 (shift, FF); func and capture met
     - 271 (not rerouted globally)
     - 1 (M2 spacing at the state SRAM)
     - 29,465
     - ECO on the seventh attempt
   * - ECO shift sessions that split shared nets, on the same functional repair
     - fbf42e3
     - ECO repair; reroute stopped in its second pass
     - -70.6 (estimate with the routed SPEF, as before the shift sessions)
     - -2.4 (same estimate)
     - +8.0 (shift, FF); +14.3 (shift, SS)
     - \-
     - 48,427 after the first pass
     - not recorded
     - ECO on the seventh attempt
   * - eighth attempt, whole chain with the ECO and the sign-off run
     - b40917d (chain script 834df89)
     - ECO reroute, GDS, views, whole sign-off run
     - -44.6
     - -0.6
     - -3.1 (shift, FF); -0.5 (func, FF)
     - 561
     - 0
     - not recorded
     - Eighth attempt, with the ECO
   * - ninth attempt, register copies and wider ECO hold margins
     - 02b9df4
     - ECO reroute, GDS, views, whole sign-off run
     - -21.1
     - -0.08
     - -0.04 (shift, FF)
     - 98
     - 0
     - 29,878
     - Ninth attempt, register copies
   * - tenth attempt, one shift line (release 1.1)
     - 5f91fdc
     - ECO reroute, GDS, views, whole sign-off run
     - -9.4
     - -0.05
     - -1.4 (func and capture, FF)
     - 145
     - 0
     - 29,363
     - Tenth attempt, one shift line
   * - eleventh attempt, ECO margins
     - 4c3ed30
     - ECO reroute, GDS, views, whole sign-off run (stages to detailed route reused from the tenth attempt)
     - -2.8
     - -0.005
     - +1.7
     - 145
     - 0
     - 29,393
     - Eleventh attempt, ECO margins
   * - twelfth attempt, clock trim
     - 59342ee
     - ECO reroute, GDS, views, whole sign-off run (stages to detailed route reused from the tenth attempt)
     - -12.4
     - -0.029
     - -11.4 (shift, FF)
     - 145
     - 0
     - 29,372
     - Twelfth attempt, clock trim
   * - thirteenth attempt, slow-wire buffers
     - b022bec
     - ECO reroute, GDS, views, whole sign-off run, from an empty folder
     - -12.0
     - -0.032
     - -13.0 (shift, FF)
     - 145
     - 0
     - 29,373
     - Thirteenth attempt, slow-wire buffers
   * - fourteenth attempt, shift hold margin
     - 8f8f0ac
     - ECO from the shift hold repair on, GDS, views, whole sign-off run (earlier stages from the thirteenth attempt)
     - -17.3
     - -0.059
     - met
     - 145
     - 0
     - 30,587
     - Fourteenth attempt, shift hold margin
   * - fifteenth attempt, launch clock advance
     - dda112f
     - ECO from the functional repair on, GDS; stopped in the views, no sign-off run (earlier stages from the thirteenth attempt)
     - +8.5 (ECO's own report)
     - 0.0
     - -19.1 (func, FF, ECO's own report)
     - 145
     - 0
     - not recorded
     - Fifteenth attempt, launch clock advance
   * - sixteenth attempt, clock nets kept on clock layers
     - 289abed
     - ECO, GDS, views, whole sign-off run (stages to detailed route from a fresh clone at dda112f into an empty folder, identical to the fourteenth attempt's)
     - +1.9
     - 0.0
     - -2.1 (func and capture, FF)
     - 145
     - 0
     - 30,579
     - Sixteenth attempt, clock nets kept on clock layers
   * - release 1.2
     - aa404a8
     - whole chain from an empty folder at 60a853d to the ECO reroute, then last hold repair, GDS, views and sign-off run at aa404a8
     - met (+10.1, ECO's own report)
     - 0.0
     - -0.18 (capture, FF)
     - 145
     - 0
     - 30,655
     - Release 1.2
   * - release 1.3
     - a9da4c6
     - whole chain from an empty folder (clone moved from eac41c2 to 61d1679 during global placement and to a9da4c6 during the clock tree), GDS, views and sign-off run: SIGNOFF PASS
     - +10.1
     - 0.0
     - +3.9 (shift, FF)
     - 145
     - 0
     - 30,655
     - Release 1.3
   * - release 2.0 build
     - e38e159
     - whole chain from an empty folder (the clone moved to a6d1432 during the floorplan, bench and scripts only), GDS, views and sign-off run: SIGNOFF FAIL on gatesim, slack and clocks
     - -0.2
     - 0.0
     - +5.1 (capture, FF)
     - 171
     - 0
     - 30,676
     - Release 2.0
   * - release 2.1 build, sixth skid FIFO entry
     - 78beda5
     - whole chain from an empty folder to the last hold repair, where the route's access-point handler stopped; starting utilization 54.83%, replaced
     - \-
     - \-
     - \-
     - 105
     - 0
     - \-
     - Release 2.1
   * - release 2.1 build
     - d24249f
     - whole chain from an empty folder (the clone moved to 170bfda, documents and pending only), GDS, views; sign-off run unfinished at the record: slack fails on shift hold at FF, gatesim passes
     - 0.0
     - 0.0
     - -9.6 (shift, FF)
     - 174
     - 0
     - \-
     - Release 2.1
   * - release 2.2 build
     - cb3bcee
     - whole chain from an empty folder, the clone moved to a000df5 and then bb40499 for the last repairs' route sessions; GDS, views, sign-off: SIGNOFF FAIL (slack on a stale pending row, FF port window 49.4 ps on 49 registers, one pin at 325.8 ps of slew), insertion 355.5 ps at SS
     - +10.2
     - 0.0
     - +2.4 (func, FF)
     - 411
     - 0
     - 15,751
     - Release 2.2
   * - release 2.2 build, last repairs again
     - 7b5191f
     - the same build's last repairs rerun from the ECO's rerouted database with the tree session and the sizing of slow loads' drivers (clone at 509e26f, moved to 7b5191f before sign-off, RTL changed only where 16 entries build nothing); finish, GDS, views, sign-off: SIGNOFF PASS, 27 passed; own checks 12 passed
     - +10.2
     - 0.0
     - +5.6 (shift, FF)
     - 411
     - 0
     - 15,750
     - Release 2.2
