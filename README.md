# Zouerat-PSS

Zouerat-PSS is the draw-boundary preemption state streamer of one graphics
pipeline. On a save it drains the sixteen fixed-function stages to the next
batch boundary, freezes them, and streams their state, the binning lists and
the partial tile's color and depth to a save image in memory over a 512-bit
AXI4 master, with a CRC-32 per section. A restore reads the image back along
the same path, checks every CRC and only then releases the freeze. The block
is one flat ASAP7 level, `zouerat_pss`, at 1.06 GHz (0.943 ns), with 11 SRAM
macros and an APB register file on its own 200 MHz clock.

![Placement of zouerat_pss by RTL unit](doc/images/layout_units.png)

Placement of release 1.0 by RTL unit (commit 5b45cc3, `make unit-image` on
the release run's database): the staging SRAMs of the tile stager in four
pairs along the south edge under the tile-buffer pins on the west, the
binning SRAMs at the west end of the north band, the state SRAM at the north
edge, the stream engine across the middle and its write tracker beside the
AXI pins on the east. The routed view is in the run record *Release 1.0*.

**Status: release 1.0, not signed off.** Release 1.0 is commit 5b45cc3,
built by one `make signoff THREADS=12` from a fresh clone into an empty
build folder (the run record *Release 1.0*). The chain from synthesis
through detailed routing, GDS, the hand-off views and the chain file took
3 h 2 min. Routing is clean (global route 218 overflow in 185 gcells,
detailed route no violation), and DRC, LVS, equivalence, gate-level
simulation, mutants and coverage pass. The sign-off run's crossings and IR
items fail outside `signoff/pending`, so its verdict is `SIGNOFF FAIL`
whatever the rest gives. Its timing groups (slack, clocks, electrical,
corners, parasitics, sdc, constrained, exceptions and goals) were still
running 2 h after it started, when this release was recorded, so
the run printed no verdict line and the figures below for setup, hold and
slew come from its own STA reports. Open are setup at SS (-89.1 ps), hold
(-49.2 ps in shift at FF), slew, the clock tree's insertion (362.7 ps at
SS), clock-pin slew and shift-group spacing at FF, one rail's static IR
drop in the sign-off check (4.10%), and the crossings item, which failed on
a configuration entry that this layout no longer needs (removed since, see
below). The ECO stage that repairs on extracted parasitics was outside the
chain at that commit. See the open items below and `signoff/pending`.

Since the release, the seventh routing attempt (commit 8c0becf, built from a
fresh clone into an empty folder, the run record *Seventh attempt at
routing*) carries the new chain stitching, a power grid that reaches the
last rail under each SRAM keep-out, clock-tree cluster nodes at the centre
of their clock gates, and hold repair that keeps setup slack. The ECO stage
then ran in full on its routed database, in four sessions (func repair,
shift hold at FF, shift hold at SS, reroute of every net), and a whole
sign-off run was made on the result (the run record *ECO on the seventh
attempt*). That run is the first whose timing groups finished: the func
SDC's scan-input exceptions had started from the clocks, which made the
sign-off STA read clock arrivals about ten times slower per register, and
they now start from the registers (commit d1d3609). On the repaired
database every hold, removal and recovery check passes except one shift
chain link at FF (-0.6 ps), slew misses fall from 1,093 pins to 89, and
DRC, LVS, equivalence, gate-level simulation, IR, power and (with the
committed SDC) crossings pass; routing fails on one M2 spacing violation
that the reroute left. Setup at SS is -76.4 ps, worse than before the ECO
(-70.9 ps), because the shift hold repair put a 110 ps delay cell on a net
that also feeds functional clock-gate enables. The shift repair now splits
such nets first and leaves every net that func times alone (commit
fbf42e3), which keeps func setup where the functional repair left it
before rerouting. These figures come from that database, which was not
rebuilt from synthesis, so they are not a release.

The eighth attempt (commit b40917d, chain file script 834df89; the run
record *Eighth attempt, with the ECO*) is the first build from an empty
folder whose chain runs through the ECO stage and then the whole sign-off
run: `SIGNOFF FAIL`, 23 items passed, routing failed only on a stale pending
row (now removed), slack, clocks and electrical open. Setup at SS is
-44.6 ps on 36 endpoints (one register, `rs_bin_valid`, fanning out to both
binning lines), hold -3.1 ps on 5 shift chain links at FF and -0.5 ps on
one func pin at FF, slew 7 pins (0.34 ns), 29 port registers outside the
window at FF; routing is clean and clock-pin slew passes (53.8 ps), while
insertion rose to 386.9 ps and global-route overflow to 561. The table
below still gives the earlier runs; `signoff/pending` carries this run's
figures.

RTL freeze: commit bfb1cfa. Later RTL changes need a reason from a report,
a review or a failing test, and the commit message gives it.

## Targets and results

Figures come from the release 1.0 run (commit 5b45cc3) unless the source
says otherwise: the sign-off run's items and STA reports, and the project's
own scripts run by `scripts/signoff.sh` on the same database. Where the
seventh routing attempt (commit 8c0becf) measured a target, its figure
follows the release's, and then the figure after the ECO on that attempt's
routed database (the run record *ECO on the seventh attempt*).

| target | specification | measured | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256.00 | bench `test=workload`, commit f6d56d6 | met |
| restore throughput | at most 256 cycles a tile slot | 256.00 | bench `test=restore`, commit f6d56d6 | met |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 66,129 synthesized cells and macros, 82,959 placed cells and macros after routing | the run record *First synthesis and the size of the write tracker*, `scripts/utilization.tcl` | chosen |
| starting utilization | 54% | 54.08% (58.94% final) | `scripts/utilization.tcl` | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um (51,240 um2) | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,238 to 1,242 flops (0.3%) | `make check-floorplan`, chain file | met |
| shift groups | at most 30% of flops each | 21.2, 28.1, 24.1, 26.6% | `make check-floorplan` | met |
| insertion delay (func) | at most 350 ps at SS | 362.7 ps at SS (mean 309.4), 264.2 ps at FF; seventh attempt 361.6 ps (mean 314.7), 265.8 ps; after the ECO 361.1 ps, 265.1 ps | `scripts/clock_report.tcl`, extracted | missed |
| skew (func) | at most 80 ps | 78.0 ps at SS, 77.0 ps at FF; seventh attempt 70.4 and 77.3 ps; after the ECO 70.8 and 77.3 ps | same | met |
| port registers | within the sign-off window of the mean arrival | seventh attempt: 8 of 3,002 port registers outside the 47.15 ps window at TT (47.8 ps) and 17 at FF (50.1 ps), SS within; after the ECO 9 at FF (49.1 ps), TT and SS within; not judged in the release | `signoff` clocks | missed at FF |
| clock-pin slew | at most 60 ps at TT | 176.3 ps at a skid FIFO clock gate of slice 0; seventh attempt 57.1 ps at a flop of the stream engine; after the ECO, which routes the clock nets again, 62.2 ps | `scripts/clock_report.tcl`, extracted | missed |
| shift group spacing | at least 200 ps, SS and FF | SS 457.8 / 452.2 / 248.9 ps; FF 171.4 / 188.5 / 87.8 ps with 5% derates, 216.7 / 264.8 / 198.4 ps without; seventh attempt FF 179.6 / 170.9 / 103.3 ps with derates; after the ECO 179.1 / 173.9 / 97.4 ps | `scripts/clock_report.tcl`, extracted | missed at FF |
| SLVT share | at most 28% of cells | 4.2% | `scripts/vt_share.tcl` | met |
| setup, SS | no violation | worst -89.1 ps in func (`axi_bid[1]` into `u_stream_engine.w_grant_q`); seventh attempt -70.9 ps (`u_tracker.resp_id_q[3]` into `entry_beat_q`); after the ECO -76.4 ps on 317 endpoints (`w_unloaded_q[2]` into fifo head clock-gate enables, through a shift hold delay cell) | sign-off STA report, func SS | missed |
| hold | no violation | worst -49.2 ps in shift at FF (chain links in slice 0's skid FIFO), -7.3 ps in func at FF (binning SRAM write data); seventh attempt -36.6 ps and -10.7 ps at the same places; after the ECO -0.6 ps on one chain link in shift at FF, every other hold, recovery and removal check met | sign-off STA reports | missed |
| slew, capacitance, fanout | within the library limits | 979 pins over 320 ps at SS in func (249 SI, 223 QN, 64 clock-gate SE, worst 1.29 ns); seventh attempt 1,093 pins, worst 0.65 ns; after the ECO 89 pins, worst 0.50 ns; no capacitance or fanout miss | sign-off STA report, func SS | missed |
| static IR drop, peak x 1.25 | at most 3% per rail | estimate: VDD 4.51% on the row under the lower binning SRAM's keep-out, VSS 1.75%; seventh attempt VDD 1.85%, VSS 1.82% | `scripts/ir_map.tcl` with the sign-off power table, run by hand once the power item had passed | missed in the release, met since |
| static IR drop, sign-off | at most 3% per rail | VDD 4.10% on one row under the lower binning SRAM's keep-out; VSS passes; seventh attempt VDD 2.04%, VSS 2.21% | `signoff` ir | missed in the release, met since |
| static IR drop, shift | at most 3% per rail | estimate: 1.26% VDD, 1.20% VSS (the same in the seventh attempt; 1.27% and 1.19% after the ECO) | `scripts/ir_map.tcl` | met |
| routing | no overflow, clean detailed route | global route 218 overflow in 185 gcells; detailed route no violation after 7 passes; seventh attempt 271 in 226, then clean after 7 passes; the ECO's reroute ends with one M2 spacing violation at the state SRAM's edge | global and detailed route stages, `signoff` routing | overflow missed; routing clean except after the ECO |
| DRC, LVS | no error beyond a stock block's | DRC passes, LVS passes | `signoff` drc and lvs | met |
| coverage | 90% of lines and branches | passes, 3 points uncovered (99.5% and 99.5% at commit 3010849) | `signoff` coverage | met |
| mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 20 of 20 | `signoff` mutants | met |

The SRAM macros have typical-corner views only, so every timing and power
figure that rests on them is an estimate. The IR maps are
`doc/images/ir_peak_release.png` and `doc/images/ir_shift_release.png`
(`make ir-peak`, `make ir-shift`), and for the seventh attempt
`doc/images/ir_peak_seventh.png` and `doc/images/ir_shift_seventh.png`.

## Closed and open

Closed:

* RTL of every unit at full size, with all 11 macros behind wrappers, and the
  review's fixes designed in (*Zouerat-PSS design review*).
* Self-checking testbench of twelve runs, written from *Zouerat-PSS
  interface*, with both throughput figures at 256, a shift-mode check of the
  group clocks, and SymbiYosys harnesses (`tb/formal`) for one mutant.
* Reference model of the save image and CRC (`model/pss_image.py`), and
  Murphi models of the write tracker's messages and the restore CRC pipeline
  (`make model`).
* Constraints for the `func`, `shift` and `capture` modes, and the flow to
  a routed GDS in one `make signoff`: synthesis, scan replacement and
  stitching, floorplan on a frozen outline, power grid, placement, a
  structured clock tree, hold repair in the test modes (shift one corner a
  session), global and detailed routing, an ECO on extracted parasitics,
  fill and GDS, hand-off views and their read-back, and the chain file.
* Release 1.0 from an empty build folder (above). Of its sign-off run's
  items, lock, size, placement, structure, design, bench, grid, coverage,
  LVS, gatesim, macros, equivalence, mutants, power, DRC, routing and rtl
  pass.
* Routing: detailed routing ends clean, and the routing check passes, since
  the binning SRAMs stand 1.152 um apart (commit cd6c652).
* Review row R10 (scan ports budgeted against group 0's clock in shift) and
  review cases 4 to 6 (rows R25 to R27).
* Wire estimates set from a comparison with extraction
  (the run record *Wire estimate against extraction*, `make wire-correlation`).
* Read-back of the release's hand-off views (`scripts/check_views.tcl`):
  52 passed, 0 failed, the Liberty models at SS, TT and FF included (the
  same on the seventh attempt's views).
* Own checks on the release: floorplan and scan targets, utilization, SLVT
  share, four-state reset simulation, scan shift simulation through every
  chain at slow and fast delay-line delays, the shift IR map and the views'
  read-back pass; the clock report and the peak IR map fail (below).
* Static IR drop in the sign-off check: release 1.0 read 4.10% on the VDD
  rail just under the lower binning SRAM's keep-out, where the core M5
  straps had no room for a via to the last rail and were trimmed back. The
  core grid now stops 0.81 um from the SRAMs instead of 1.08 (commit
  36dc2cf), and the seventh attempt's IR item passes at 2.04% on VDD and
  2.21% on VSS. The project's peak map reads 1.85% and 1.82% there (4.51%
  and 1.75% in the release).
* Crossings: the stitching keeps the 232 registers on the APB clock off the
  chain ends (commit 3158084), and the seventh attempt passes the item
  (12 of 12) without the entry that release 1.0 failed.
* Sign-off timing: the whole run's timing groups now finish (about 2 h),
  since the func SDC's scan-input exceptions start from the registers
  instead of the clocks (commit d1d3609); exceptions, sdc, constrained and
  corners pass.
* Hold and removal in every mode and corner but one 0.6 ps chain link, after
  the ECO on the seventh attempt, which now repairs shift hold one corner a
  session on the routed parasitics.

Open (also in `signoff/pending`), with what has been done about each:

* Setup at SS: -76.4 ps in func on 317 endpoints after the ECO on the
  seventh attempt (-70.9 ps on 139 before it). The worst paths run from
  `u_stream_engine.w_unloaded_q[2]` to the clock-gate enables of the W FIFO
  heads, through a 110 ps delay cell that the shift hold repair put at that
  register's output, where the chain link and the functional paths share a
  net; those enables had +43.4 ps before the ECO. The shift hold repair
  cannot see func setup, so it has to put its delay on the SI side of a
  shared net; that is not built yet.
* Hold: after the ECO one chain link in slice 0's skid FIFO misses by
  0.6 ps in shift at FF. Every other hold, recovery and removal check in
  every mode and corner passes (before the ECO: -36.6 ps in shift at FF,
  -24.8 ps removal in shift at SS, -10.7 ps in func at FF).
* Slew at SS: 89 pins over 320 ps after the ECO (1,093 before), worst
  0.50 ns.
* Routing after the ECO: its reroute of every net ended with one M2 spacing
  violation, between a net routed on its unchanged guide and the west edge
  of the state SRAM, which 56 more passes did not clear. Before the ECO the
  same layout routed clean.
* Port registers: after the ECO 9 of 3,002 lie outside the sign-off window
  of the mean arrival at FF, by at most 2 ps (`tbuf_wr_data[30]` at the
  west edge); TT and SS are within (8 at TT and 17 at FF before the ECO).
* Clock-pin slew: 62.2 ps at TT after the ECO, which routes the clock nets
  again. Before it the seventh attempt read 57.1 ps (176.3 ps in the
  release), since the cluster nets that feed the leaf clock gates are now
  short (at most four gates within 35 um, the node at their centre).
* Clock tree: insertion 361.1 ps at SS against 350 after the ECO on the
  seventh attempt (361.6 ps before it, 362.7 ps in the release). With the
  tile-buffer pins spread over the west edge, their port registers spread
  along it, and the latest sink before balancing went from 306.3 to
  337.6 ps.
* Shift-group spacing at FF with the SDC's 5% derates (97.4 ps between
  groups 2 and 3 after the ECO). A rework (one serial delay line, chains in
  rising group order with a group 0 tail) is proposed in the document *Scan
  stagger on one delay line: design proposal*. Its revision answers review
  findings S1 to S8 and S10 in *Zouerat-PSS design review* and reads 279.0,
  282.5 and 299.5 ps at FF with clock reconvergence pessimism removed at the
  taps, as the plan reads the spacing. It is not built: S11 (the placement
  and tree scripts find the delay line by the old instance names) must be
  fixed first, and S9 (a two-tap check of that removal) is open.
* One mutant survivor (`save_mode` stuck at 1). The stager's half is now
  proved by k-induction under a delivery contract on the stream engine; the
  whole-block proof is undecided (the run record *Mutants and coverage in
  CI*).
* Global route overflow: 271 in 226 gcells on the seventh attempt, mostly on
  M4 and M6; detailed routing clears it.
* The whole sign-off run's timing groups take about 1 h 55 min on this
  block, nearly all of it in three constraint audits that run one after the
  other, so a release still needs a session that starts it early.
* CI takes about 50 minutes against an aim of 20 (50 min 30 s in a dry run
  of commit d1d3609 beside other runs). The early run needs the placed
  database and refuses `--only`, so its timing audits (20 minutes in that
  run) follow global placement (about 30 minutes).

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
four-state reset simulation, the flow through global placement, the floorplan
and scan check, and `signoff run --early` on the placed database, and ends
with an `N passed, N failed` line. The function run and the four-state
simulation run beside the flow, and the floorplan check beside the early run.
Each of them writes its own log to `build/ci/`, which is printed in full with
its verdict when it ends. The thread and job counts are fixed so that runs
repeat: 10 flow threads (`CI_THREADS`), 4 jobs for the function run
(`CI_FUNCTION_JOBS`) and 12 for the early run (`CI_EARLY_JOBS`). A run takes
about 50 minutes on 15 cores (50 min 30 s in a dry run of commit d1d3609
beside other work), nearly all of it in the flow through global placement
(31 minutes in that run, a third of it in one single-threaded rebuffering
pass) and in the early run, whose timing audits took 20 minutes. The
20-minute aim is not met.

`make signoff` rebuilds everything from a clean checkout to GDS, the hand-off
views and the chain file, through the ECO stage, then runs `signoff run --record` (into
`runs/signoff.csv`) with the project's own checks beside it
(`scripts/signoff.sh`). It runs outside CI. At 12 threads the chain to the
views took 3 h 2 min for release 1.0 (1 h 23 min of it in detailed
routing). The ECO stage takes about 15 minutes for its three repair
sessions and routes every net a second time (1 h 22 min at 14 threads and
23.0 GB on the seventh attempt), and the sign-off run then takes about
2 h, nearly all of it in three constraint audits. A whole build should take
about 6 h 30 min (not yet measured in one run).

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `place-global`,
`place`, `cts`, `test-hold`, `groute`, `route`, `eco`, `gds`, `views`,
`chains`, `check-views`, `ir-peak`, `ir-shift`, `image`, `layout-image`,
`unit-image`, `wire-correlation`, `check-floorplan`, `check-vt`, `early`,
`four-state`, `scan-shift`, `clock-report` and `model`. Each stage saves its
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
