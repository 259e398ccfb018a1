# Zouerat-PSS

Zouerat-PSS is the draw-boundary preemption state streamer of one graphics
pipeline. On a save it drains the sixteen fixed-function stages to the next
batch boundary, freezes them, and streams their state, the binning lists and
the partial tile's color and depth to a save image in memory over a 512-bit
AXI4 master, with a CRC-32 per section. A restore reads the image back along
the same path, checks every CRC and only then releases the freeze. The block
is one flat ASAP7 level, `zouerat_pss`, at 1.06 GHz (0.943 ns), with 11 SRAM
macros and an APB register file on its own 200 MHz clock.

![Placement of zouerat_pss by RTL unit](doc/images/layout_units_release_2_2.png)

Placement of release 2.2 by RTL unit (`make unit-image` on the finished
database of its sign-off run at commit 7b5191f): the staging SRAMs of the tile stager
in four pairs along the south edge under the tile-buffer pins on the west,
the binning SRAMs at the west end of the north band, the state SRAM at the
north edge, the stream engine across the middle and its write tracker beside
the AXI pins on the east.

**Status: release 2.2 is signed off** (tag `release-2.2`): `SIGNOFF PASS
zouerat_pss: 27 passed` on the release 2.2 build, with the project's own
checks 12 of 12 passed (run record *Release 2.2*, section Last repairs
again). Its RTL carries four repairs made after release 1.3 (an error
response on the full header's B ends a save with AXI_ERROR, a
`tbuf_wr_ready` stall of k cycles costs a restore k cycles, every reset
assertion reaches the logic through a clocked copy, and a stray response
during a core reset is dropped), the restore's R pause, and the repairs
made after the release 2.1 build: the valid and ready outputs are gated by
the clocked reset copy, so a write that the APB port refuses during a reset
has no effect, and from 32 tracker entries a slot rule keeps the restore at
256 cycles a slot when the memory answers out of order (the run records
*Release 2.0*, *Release 2.1* and *Release 2.2*).

The build ran the whole chain from an empty folder at commit cb3bcee. The
clone moved to bb40499 for the last repairs' route sessions, and to
509e26f to run the last repairs again with a tree session and the sizing
of slow loads' drivers. These mended the two misses of its first
sign-off (the FF port window and one pin's slew) and the insertion that
its own clock report had measured (355.5 ps at SS). It moved to 7b5191f
before the sign-off. The slot rule changed in between,
but it is not built at 16 entries, and synthesis of 7b5191f writes the
laid-out netlist byte for byte. Figures in the table below come from that
sign-off run and its own checks unless a row says otherwise. Two targets
stay open (in `signoff/pending`): global route overflow (411), and the
restore rate from 32 tracker entries with a memory that sends the first
beats of every burst at once. The built block has 16 entries.

Release 1.3 (tag `release-1.3`, commit a9da4c6) is the previous signed-off
layout, with the four faults above. Release 1.2 (tag `release-1.2`, commit
aa404a8) missed hold in capture at FF by 0.18 ps.

RTL freeze: commit bfb1cfa. Later RTL changes need a reason from a report,
a review or a failing test, and the commit message gives it.

## Targets and results

| target | specification | measured (release 2.2, sign-off at commit 7b5191f) | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256 | `signoff` bench, `test=workload` | met |
| restore throughput | at most 256 cycles a tile slot | 256; a `tbuf_wr_ready` stall of one cycle gives 257 then 256 a slot, of 300 cycles 556 then 256, 2% random stalls 262.08 a slot, and with 2% stalls the tile lines end exactly 4,096 cycles plus the stall cycles after the first offer (RTL, seeds 1 to 12; gate level, both netlists, seeds 1 to 3 and all ones); at 57 to 64 tracker entries, `test=restore` and the three newest-first cases give 256.00 a slot from slot 2 on (`make restore-rate`); from 32 entries `test=restore_stress`'s stall cases, whose memory sends every burst's first beats at once, reach 256 only after several slots (57 entries: 337 cycles for slot 0, 256 from slot 5) | `signoff` bench and gatesim, `test=restore`, `test=restore_stress`, `make restore-rate` | met at 16 entries; missed from 32 entries with that memory (in `signoff/pending`) |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 66,354 synthesized cells and macros, 101,122 placed cells and macros after the last repairs | `signoff` size, `scripts/utilization.tcl` | chosen |
| starting utilization | 54% | 54.14% (61.81% final, after the hold repairs) | `scripts/utilization.tcl` | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um (51,240 um2) | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,241 to 1,244 flops (0.2%), each group 0, 1, 2, 3 with a lockup latch at each crossing and a group 0 tail | `make check-floorplan`, chain file | met |
| shift groups | at most 30% of flops each | 21.2, 28.2, 24.1, 26.5% | `make check-floorplan` | met |
| insertion delay (func) | at most 350 ps at SS | 344.4 ps at SS (mean 310.2), 254.8 ps at FF; 355.5 ps at the build's first sign-off | `scripts/clock_report.tcl`, extracted | met |
| skew (func) | at most 80 ps | 71.7 ps at SS (earliest sink 272.6 ps), 68.1 ps at FF; release 2.1 build 87.0 ps at SS | same | met |
| port registers | within the sign-off window of the mean arrival | all 3,013 within 47.15 ps at every corner (worst 28.0 ps at SS, 31.5 at TT, 36.7 at FF); 49 over at FF, worst 49.4 ps, at the build's first sign-off | `signoff` clocks | met |
| clock-pin slew | at most 60 ps at TT | 56.8 ps | `scripts/clock_report.tcl`, extracted | met |
| shift group spacing | at least 200 ps, SS and FF | SS 693.3 / 695.4 / 697.9 ps, FF 292.4 / 296.4 / 293.2 ps, with the 5% derates and clock reconvergence pessimism removed at the shared taps; rising arrivals judged, falls reported only (release 1.3: at SS group 2's fall lands on group 0's next rise and group 3's on group 1's, *Zouerat-PSS integration notes*, Shift groups) | `scripts/clock_report.tcl`, extracted | met |
| `scan_en` rule | group 3's last fall at least a full period ahead of a `scan_en` change | 444.3 ps of margin at SS | `scripts/clock_report.tcl`, extracted | met |
| SLVT share | at most 28% of cells | 3.1% of 101,111 | `scripts/vt_share.tcl` | met |
| setup, SS | no violation | met in every mode and corner (func +10.2 ps) | `signoff` slack | met |
| hold | no violation | met in every mode and corner (worst +5.6 ps, shift at FF; func and capture at FF +5.9 ps; shift at FF -9.6 ps in the release 2.1 build) | `signoff` slack | met |
| slew, capacitance, fanout | within the library limits | met; worst slew 304.1 ps at SS against 320 ps (325.8 ps on one pin at the build's first sign-off) | `signoff` electrical | met |
| static IR drop, sign-off | at most 3% per rail | 2.22% (13.98 mV), fed at the 200 bump points of each rail | `signoff` ir | met |
| static IR drop, peak x 1.25 | at most 3% per rail | estimate: VDD 12.04 mV (1.91%), VSS 12.07 mV (1.92%), 100.74 mW | `scripts/ir_map.tcl` | met |
| static IR drop, shift | at most 3% per rail | estimate: VDD 7.08 mV (1.12%), VSS 7.73 mV (1.23%), 45.72 mW | `scripts/ir_map.tcl` | met |
| routing | no overflow, clean detailed route | global route 411 overflow (178 on M6, 143 on M4, 55 on M2); detailed route, the ECO's reroute and the last repairs' route end with no violation | global route and ECO stages, `signoff` routing | overflow missed (in `signoff/pending`); routing clean |
| DRC, LVS | no error beyond a stock block's | DRC passes, LVS passes | `signoff` drc and lvs | met |
| coverage | 90% of lines and branches | passes | `signoff` coverage | met |
| mutants | 85% of all, 70% in control | passes | `signoff` mutants | met |

The SRAM macros have typical-corner views only, so every timing and power
figure that rests on them is an estimate.

## Closed and open

Closed:

* RTL of every unit at full size, with all 11 macros behind wrappers, and the
  review's fixes designed in (*Zouerat-PSS design review*).
* Self-checking testbench written from *Zouerat-PSS interface*, with both
  throughput figures at 256, a shift-mode check of the group clocks, and
  SymbiYosys harnesses (`tb/formal`) for one mutant.
* A port monitor in the bench checks `axi_rready` after each of the first
  15 state beats of every restore expected to pass: low in the next 9
  cycles and high in the 10th (*Zouerat-PSS interface*, Latencies and
  limits). Each such restore must complete all 15 windows. At commit
  0cae1f9 with seed 1 it checked 150 cycles in `test=restore` and 5,917 in
  `test=core_reset_restore`, and every bench test passed at seeds 1 to 3.
  The scatter register offered one cycle late (`scatter_word > 3'd6` in
  `pss_state_capture.sv`) fails ten of the twelve bench tests with it, and
  one cycle early (`>= 3'd5`) fails the same ten; `test=workload` and
  `test=save_stress` run no restore.
* Reference model of the save image and CRC (`model/pss_image.py`), and
  Murphi models of the write tracker's messages and the restore CRC pipeline
  (`make model`).
* Constraints for the `func`, `shift` and `capture` modes, and the flow to
  a routed GDS in one `make signoff`: synthesis, scan replacement and
  stitching, floorplan on a frozen outline, power grid, placement, a
  structured clock tree, hold repair in the test modes, global and detailed
  routing, an ECO on extracted parasitics, fill and GDS, hand-off views and
  their read-back, and the chain file.
* Scan stagger on one delay line (*Scan stagger on one delay line: design
  proposal*, built from commit 2e4a509): the four group roots take taps of
  one line of 27 cells, each chain runs groups 0 to 3 with a lockup latch at
  each crossing and a group 0 tail, and the spacing passes at both corners.
* Slew: the tree stage cuts every test net into clusters with a buffer each,
  and no pin is over the limit (7 pins on the eighth attempt).
* Register copies for the binning restore strobe and the restore flag, which
  took the eighth attempt's 36 setup misses away (the run record *Ninth
  attempt, register copies*).
* Port registers in release 1.3: every one of the 3,004 lies within the sign-off window at all three corners, since the ECO takes out again, on extracted
  parasitics, the delay cells that the tree's balance had put on the late
  branches against the placement estimate (*Zouerat-PSS specification*,
  section *Latency trim on extracted parasitics*).
* Insertion delay and skew by the same trim (release 2.0 build: 343.5 ps and
  60.8 ps at SS).
* Setup in every mode and corner. The launch clock advance took the core
  reset synchronizer's worst path from -41.4 to -13.1 ps before repair, and
  the reroute keeps the changed clock nets on M4 to M7 (the run records
  *Fifteenth attempt, launch clock advance* and *Sixteenth attempt, clock
  nets kept on clock layers*).
* Hold in every mode at both corners: the ECO's functional hold margin is
  25 ps and its shift hold margin 30 ps, and a last hold repair on the
  rerouted database takes any capture endpoint at FF, and then any
  functional endpoint, under 5 ps, and routes only the nets it changed
  around the wires in place (release 1.3: three buffers and six nets for
  capture, none for func).
* Repairs after release 1.3, each with a bench test that failed on its RTL:
  the full header's error response, the restore rate after a tile-buffer
  stall (an R pause in the stager), resets taken through a clocked copy
  (634 paths from the asynchronous resets failed `make reset-paths` on
  release 1.3's RTL), and per-ID outstanding flags at the AXI port.
* Repairs after the release 2.1 build, each with a test that failed on its
  RTL: the valid and ready outputs are gated by the clocked reset copy, so
  a write refused at the APB port no longer takes effect (design review
  R28; `make reset-paths` now lists 15 paths, none into a data pin or an
  output), and from 32 tracker entries a slot rule holds the AR of slot
  s+2 behind the last beats of slot s+1 once a burst has completed ahead of
  the slot before it. `make restore-rate` runs three newest-first cases at each size from
  57 to 64 in CI and gives 256.00 cycles a slot from slot 2 on in all of
  them. Without the rule the same cases lost rate from 40 entries (262.64 a
  slot at 60, 283.71 at 63, in the newest-first case within 4N - 3 cycles).
  The 16-entry logic is unchanged.
* Last repairs on the rerouted database (*Zouerat-PSS specification*,
  section Last repairs): a tree session that moves a late region node
  towards the nodes it drives, a clock session that raises early branches
  at SS, capture and shift hold sessions at FF, and a func session that
  also gives a slow load's driver the next drive strength. In release 2.2
  the tree session took the latest sink at SS from 355.3 to 344.4 ps, and
  with it the FF port window's worst register from 49.4 to under 36.7 ps.
  Skew at SS read 71.7 ps (87.0 ps in the release 2.1 build) and shift hold
  at FF +5.6 ps (-9.6 ps). Router
  violations that their route leaves are drawn again in sessions of their
  own, since a second route in one session worked on wires that the
  database no longer held (63 violations left through three rounds, none
  after one fresh session).
* Shift IR map: the shift power session clocks every register clock pin
  (19,947 of 19,947 on the release 2.0 build). With the `scan_en` constant
  at the port it clocked 4,662, yet the shift power was the same (45.64 mW
  on that build's global-route database either way), so release 1.3's map
  did not leave clock power out.
* Own checks on release 2.2, 12 of 12: floorplan and scan targets,
  utilization, SLVT share, the clock report, the four-state reset
  simulation, the reset paths check, the restore rate at 57 to 64 entries,
  the scan shift simulation through every chain at both delay-line
  corners, the shift and peak IR maps and the views' read-back (52 of 52).
* `doc/handoff` holds release 2.2's chain file.
* Own checks on the release 2.0 build: floorplan and scan targets,
  utilization, SLVT share, the clock report, the four-state reset
  simulation, the reset paths check, the scan shift simulation, the shift
  and peak IR maps and the views' read-back (52 of 52) pass;
  `make restore-rate` fails (below).
* Own checks on release 1.3: floorplan and scan targets, utilization
  (54.12% at the start, 61.78% at the end), SLVT share (3.1%), the clock
  report, the four-state reset simulation, the scan shift simulation
  through every chain at the slow and the fast delay-line delays, the
  shift and peak IR maps and the views' read-back (52 of 52) pass.

Open:

* Restore rate from 32 tracker entries with a memory that sends the first
  three beats of every burst at once and the last one exactly at the round
  trip, which the interface allows (`test=restore_stress`, in
  `signoff/pending`). The early beats of slot 2 take cycles from the drain
  of slot 0, and the rate comes back to 256 cycles a slot only over several
  slots. In the one-cycle stall case, slots 0 to 4 take 337, 317, 297, 277
  and 257 cycles at 57 entries, and slot 11 is the first at 256 at 64
  entries. Every stall case fails 15 to 30 checks at 32 to 64 entries,
  except the 300-cycle case at 32 to 60. The slot rule used to turn on at
  any early beat in this case and then cost every slot a round trip
  (461 cycles a slot at 57 entries, 312 at 64). Only a completed burst
  turns it on now. Four other mends were tried in scratch builds and gave
  worse figures: the rule forced off, a rule that watches for slot s+2
  beats during the drain of slot s, R held for 100 to 240 cycles at the
  first tile read, and reads paced one in 3 or 4 cycles. A scratch study
  then gave the drain priority over R writes with a queue in front of the
  macros, which failed at every depth tried (4 to 64 lines), since about
  80 to 100 early beats of slot 2 arrive during slot 0's drain at 57
  entries. A third staging buffer for restores (slot s in buffer s mod 3,
  four more 256x128 macros, 15 in all against the 11 of the requirements)
  with tile reads paced one in four cycles passed every restore test at 16
  to 64 entries with seed 1. It was neither synthesized nor timed, and it
  is not adopted, because of the macro count. Restore reads in
  the bench are answered within the smaller of 4N - 1 and 249 cycles, and
  `test=restore` and the newest-first cases give 256.00 cycles a slot at
  57 to 64 entries. At 63 and 64 entries the bench's exact memory misses
  its own 249-cycle deadline on one or two bursts of slot 1 whose reads
  came in consecutive cycles. The built block has 16 entries, where none of
  this logic is built.
* Weaknesses of the bench's newest-first case (`test=restore_order`), found
  while sweeping the tracker sizes: its check that every burst ends within
  the memory's bound cannot pass below about 34 entries, where a design that
  keeps all N reads out with the read channel full takes about 4N cycles a
  read; it counts slot 0 from the first offer, more strictly than the
  interface (at 40 entries slot 0 takes 276 cycles, so that size fails
  there); its average line says slots 2 to 14 (13 intervals); and its ID
  order check skips the first read or write of each operation. `make
  restore-rate` therefore runs it at 57 to 64 entries only.
* Further bench weaknesses found at 57 to 64 entries: the in-order memory
  that `test=restore` uses let round trips reach 395 cycles at 57 entries
  and 438 at 64 in a scratch run, and that test checks no round trip; the
  exact mode cannot meet its own deadline for reads that arrive in
  consecutive cycles; only the first 30 failures of a run are printed; and
  in `test=restore_stress` only the three stall cases check the rate.
* The `axi_rready` monitor of the state section checks only restores
  expected to pass (the rule holds in failing ones too), nothing after the
  16th state beat, and only the cycles before a core reset of a window that
  the reset cuts off. It finds state bursts by their address above the
  image base.
* The clocked reset copy samples the asynchronous assertion in one flop,
  which can go metastable for an edge; a second stage would cost a cycle on
  every reset figure and was not added.
* The SymbiYosys task `restore_start` fails at its first step on release
  1.3 and now (it needs an assumption on the reset in the first step); it
  is not in CI. `scripts/four_state.sh` and `scripts/scan_shift.sh` compile
  the kit's `fakeram_256x128` model, which ORs writes; neither checks data
  through that macro, and this was not verified further.
* Global route overflow, 411 in the release 2.2 build (174 in the release
  2.1 build, best 98 on the ninth attempt); detailed routing, the ECO's
  reroute and the last repairs' route end with no violation (in
  `signoff/pending`).
* CI has run over its aim of 20 minutes on this machine: the dry runs of
  8991000, 4a11a3f and 4a46867 took 1,601, 1,414 and 1,581 s, with the
  flow step at 904, 788 and 940 s against 554 s in an earlier dry run on
  the same flow files. The cause was not found. The last landing's CI
  took 1,388 s.
* The ECO's reroute (`flow/eco_route.tcl`) still routes its later rounds in
  the same session as its first, which the last repairs showed to work on
  stale wires. In the release 2.2 build its first round ended clean, so
  they did not run.
* One mutant survivor (`save_mode` stuck at 1). The stager's half is proved
  by k-induction under a delivery contract on the stream engine; the
  whole-block proof is undecided (the run record *Mutants and coverage in
  CI*).

## Building

Tools the project needs, all used where they are installed: `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, rumur with GCC for
`make model`, and SymbiYosys for the proof in `tb/formal`. The ASAP7
platform comes from the installed OpenROAD flow scripts (`FLOW_HOME`, default `/opt/orfs/flow`).

The test command, run by CI on every landing:

    make ci

It runs the reference model's self-test, `signoff run
signoff/zouerat_pss.toml --only lock,design,bench,coverage,mutants`, the
four-state reset simulation, the reset paths check, the restore rate at 57 to
64 tracker entries, the flow through global placement, the floorplan
and scan check, and `signoff run --early` on the placed database, and ends
with an `N passed, N failed` line. The function run, the four-state
simulation, the reset paths check and the restore rate run beside the flow, and the floorplan check beside the early run.
Each of them writes its own log to `build/ci/`, which is printed in full with
its verdict when it ends. The thread and job counts are fixed so that runs
repeat: 10 flow threads (`CI_THREADS`), 4 jobs for the function run
(`CI_FUNCTION_JOBS`) and 12 for the early run (`CI_EARLY_JOBS`); the
restore rate builds four sizes at a time with two compile jobs each. The
landing before this one took 1,388 s in CI (23 min). A dry run of
`.ci/run` at commit 4a46867, from a clean clone with an empty HOME on an
otherwise idle machine, ended `8 passed, 0 failed` in 1,581 s, over the
aim of 20 minutes (see Open). Its flow step took 940 s, the function run
264 s and the early run 634 s. Later commits change documents only.

`make signoff` rebuilds everything from a clean checkout to GDS, the hand-off
views and the chain file, through the ECO stage, then runs `signoff run
--record` (into `runs/signoff.csv`) with the project's own checks beside it
(`scripts/signoff.sh`). It runs outside CI. The release 2.0 build took 2 h
55 min at 12 threads on 15 cores from an empty folder to the end of the
sign-off run (24 min of detailed routing, 25 min of reroute, 45 min for the
sign-off run). At 11 threads on 15 cores release 1.3's build took 3 h 51 min from the restart of global placement to
the end of the ECO's reroute (73 min of detailed routing and 76 min of
reroute), with a peak of 23.4 GB in the reroute; the last hold repair, fill, GDS and
the views then took 40 minutes. Release 1.2's, at 14 threads, took 3 h 25
min to the same point. The release 2.2 build, at 10 threads, spent 52 min
in detailed routing and 59 min in the reroute, and its sign-off run took
39 min. Its last repairs, run again from the ECO's database, took 63 min
to the finished database (28 min of it in the tree session's route), and
the sign-off run 49 min. The sign-off run with the project's checks beside it takes up to
an hour: its clocks and routing items run longest.

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `place-global`,
`place`, `cts`, `test-hold`, `groute`, `route`, `eco`, `gds`, `views`,
`chains`, `check-views`, `ir-peak`, `ir-shift`, `image`, `layout-image`,
`unit-image`, `wire-correlation`, `check-floorplan`, `check-vt`, `early`,
`four-state`, `reset-paths`, `restore-rate`, `scan-shift`, `clock-report` and `model`. Each stage saves its
database under `build/` and reruns only when the content of its inputs
changes. `build/` may be a link to a cache folder. `THREADS` (default 8) sets
the thread count of every OpenROAD stage.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `zouerat_pss` |
| `tb/` | top-level testbench and its models; `tb/models/` behavioural SRAM models |
| `model/` | reference model of the image, Murphi models |
| `tests/` | `gen_cases.py` and the header cases it writes to `tests/cases/` |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow, one file a stage |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and the record of each run that decided something |
