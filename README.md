# Zouerat-PSS

Zouerat-PSS is the draw-boundary preemption state streamer of one graphics
pipeline. On a save it drains the sixteen fixed-function stages to the next
batch boundary, freezes them, and streams their state, the binning lists and
the partial tile's color and depth to a save image in memory over a 512-bit
AXI4 master, with a CRC-32 per section. A restore reads the image back along
the same path, checks every CRC and only then releases the freeze. The block
is one flat ASAP7 level, `zouerat_pss`, at 1.06 GHz (0.943 ns), with 11 SRAM
macros and an APB register file on its own 200 MHz clock.

![Placement of zouerat_pss by RTL unit](doc/images/layout_units_tenth.png)

Placement of the tenth attempt by RTL unit (commit 5f91fdc, `make
unit-image` on that run's database): the staging SRAMs of the tile stager in
four pairs along the south edge under the tile-buffer pins on the west, the
binning SRAMs at the west end of the north band, the state SRAM at the north
edge, the stream engine across the middle and its write tracker beside the
AXI pins on the east. The routed view is in the run record *Tenth attempt,
one shift line*.

**Status: not signed off.** The latest whole build is the tenth attempt,
commit 5f91fdc, built by one `make signoff THREADS=14` from a fresh clone
into an empty build folder (the run record *Tenth attempt, one shift line*).
It took 1 h 39 min to the GDS and 1 h 48 min to the hand-off views, ECO
included. Its sign-off run ended `SIGNOFF FAIL zouerat_pss (not signed off): 24
passed; failed: electrical; open: slack, clocks`. Electrical failed only on
its stale pending row, since no pin is over a limit any more (the row is
removed). Slack misses by 9.4 ps of setup and 1.4 ps of hold, and clocks on
18 of 3,004 port registers at FF, 0.5 ps outside the window. The clock tree's
insertion delay (374.1 ps against 350) and global-route overflow (145) are
the project's own misses. Every other item and own check passes, the
shift-group spacing among them, which had missed at FF in every earlier
run. Every figure in the table below comes from this run
unless its source says otherwise. The hand-off is release 1.1, the same
commit (tag `release-1.1`); release 1.0 (tag `release-1.0`, commit 5b45cc3)
is superseded.

RTL freeze: commit bfb1cfa. Later RTL changes need a reason from a report,
a review or a failing test, and the commit message gives it.

## Targets and results

| target | specification | measured (tenth attempt, commit 5f91fdc) | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256 | `signoff` bench, `test=workload` | met |
| restore throughput | at most 256 cycles a tile slot | 256 | `signoff` bench, `test=restore` | met |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 66,493 synthesized cells and macros, 85,156 placed cells and macros after the ECO | the run record *First synthesis and the size of the write tracker*, `scripts/utilization.tcl` | chosen |
| starting utilization | 54% | 54.12% (59.16% final) | `scripts/utilization.tcl` | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um (51,240 um2) | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,238 to 1,242 flops (0.3%), each group 0, 1, 2, 3 with a lockup latch at each crossing and a group 0 tail | `make check-floorplan`, chain file | met |
| shift groups | at most 30% of flops each | 21.2, 28.1, 24.1, 26.6% | `make check-floorplan` | met |
| insertion delay (func) | at most 350 ps at SS | 374.1 ps at SS (mean 329.6), 272.4 ps at FF | `scripts/clock_report.tcl`, extracted | missed |
| skew (func) | at most 80 ps | 68.7 ps at SS, 69.9 ps at FF | same | met |
| port registers | within the sign-off window of the mean arrival | SS and TT within; 18 of 3,004 outside the 47.15 ps window at FF (47.7 ps, `tbuf_wr_data` at the west edge) | `signoff` clocks | missed at FF |
| clock-pin slew | at most 60 ps at TT | 52.3 ps | `scripts/clock_report.tcl`, extracted | met |
| shift group spacing | at least 200 ps, SS and FF | SS 710.9 / 697.3 / 696.4 ps, FF 300.1 / 309.3 / 308.9 ps, with the 5% derates and clock reconvergence pessimism removed at the shared taps (FF without that removal 286.3 / 232.6 / 168.4 ps) | `scripts/clock_report.tcl`, extracted | met |
| `scan_en` rule | group 3's last fall at least a full period ahead of a `scan_en` change | 405.9 ps of margin at SS | `scripts/clock_report.tcl`, extracted | met |
| SLVT share | at most 28% of cells | 3.8% | `scripts/vt_share.tcl` | met |
| setup, SS | no violation | -9.4 ps in func on 16 endpoints (TNS -0.05 ns), `write_beat_q[0]` into `beat_q` | `signoff` slack | missed |
| hold | no violation | -1.4 ps in func and capture at FF on one binning SRAM address pin; shift meets at both corners | `signoff` slack | missed |
| slew, capacitance, fanout | within the library limits | no pin over any limit in any mode or corner | `signoff` electrical | met |
| static IR drop, sign-off | at most 3% per rail | passes on both rails, fed at the 200 bump points of each rail (the item prints no figure) | `signoff` ir | met |
| static IR drop, peak x 1.25 | at most 3% per rail | estimate: VDD 1.83%, VSS 1.65% (the `make ir-peak` recipe run by hand on the release database after its sign-off run, `doc/images/ir_peak_tenth.png`) | `scripts/ir_map.tcl` | met |
| static IR drop, shift | at most 3% per rail | estimate: VDD 1.25%, VSS 1.04% (`doc/images/ir_shift_tenth.png`) | `scripts/ir_map.tcl` | met |
| routing | no overflow, clean detailed route | global route 145 overflow in 104 gcells (67 on M6, 43 on M4); detailed route and the ECO's reroute end with no violation | global route and ECO stages, `signoff` routing | overflow missed; routing clean |
| DRC, LVS | no error beyond a stock block's | DRC passes, LVS passes | `signoff` drc and lvs | met |
| coverage | 90% of lines and branches | passes | `signoff` coverage | met |
| mutants | 85% of all, 70% in control | passes, one survivor (`save_mode` stuck at 1, below) | `signoff` mutants | met |

The SRAM macros have typical-corner views only, so every timing and power
figure that rests on them is an estimate.

## Closed and open

Closed:

* RTL of every unit at full size, with all 11 macros behind wrappers, and the
  review's fixes designed in (*Zouerat-PSS design review*).
* Self-checking testbench written from *Zouerat-PSS interface*, with both
  throughput figures at 256, a shift-mode check of the group clocks, and
  SymbiYosys harnesses (`tb/formal`) for one mutant.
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
* Own checks on the tenth attempt: floorplan and scan targets, utilization,
  SLVT share, the peak IR map (run by hand after the build), four-state
  reset simulation, scan shift simulation through every chain at the slow
  and the fast delay-line delays (4,151 bits exact at `scan_out`, 19,833
  flops unloaded as captured, 2,997 edges on every root), the shift IR map
  and the views' read-back (52 passed, 0 failed) pass; the clock report
  fails only on insertion.

Open (also in `signoff/pending`):

* Setup at SS, -9.4 ps on 16 endpoints. The worst runs from
  `write_beat_q[0]` through a decode whose buffer tree has one BUFx5 stage
  taking 170.8 ps to drive 30 loads (28.2 fF) on extracted wire, into
  `beat_q`, whose gated clock arrives 58 ps before the launch. Sizing that
  stage on the extracted parasitics is the next fix to try. On the ninth
  attempt the worst was an input path (`axi_rid[0]` into `w_grant_q`) whose
  capture register is clocked 48.5 ps before the mean arrival that the port
  budget assumes. Delaying that register's clock, which has slack on its own
  outputs, is the next fix to try.
* Hold at FF, -1.4 ps on one binning SRAM address pin in func and capture.
* Insertion delay, 374.1 ps at SS against 350. The latest leaves are the
  tile-buffer port clock gates along the west edge, about 185 um of tree from
  the roots at the centre. The tree is built on the trunk's wire values and
  routed without a non-default rule; on the ninth attempt one region net
  read 118 ps where its estimate gave about 50. A double-width rule on the
  quadrant and region nets is the next fix to try.
* Port registers: at FF 18 of 3,004 lie up to 0.5 ps outside the sign-off
  window of the mean arrival, all `tbuf_wr_data` registers at the far west
  edge, the same late branch that sets the insertion delay.
* Global route overflow, 145 in 104 gcells; detailed routing clears it.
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
four-state reset simulation, the flow through global placement, the floorplan
and scan check, and `signoff run --early` on the placed database, and ends
with an `N passed, N failed` line. The function run and the four-state
simulation run beside the flow, and the floorplan check beside the early run.
Each of them writes its own log to `build/ci/`, which is printed in full with
its verdict when it ends. The thread and job counts are fixed so that runs
repeat: 10 flow threads (`CI_THREADS`), 4 jobs for the function run
(`CI_FUNCTION_JOBS`) and 12 for the early run (`CI_EARLY_JOBS`). The last
landing's CI took 23 min 26 s. Dry runs from a fresh clone with an empty
HOME gave 6 passed, 0 failed: commit 5f91fdc in 21 min 40 s beside two other
builds (load 17 on 15 cores), and commit af786fc in 18 min 11 s with little
else running, within the aim of 20 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS, the hand-off
views and the chain file, through the ECO stage, then runs `signoff run
--record` (into `runs/signoff.csv`) with the project's own checks beside it
(`scripts/signoff.sh`). It runs outside CI. At 14 threads on 15 cores the
tenth attempt took 1 h 39 min to the GDS (33 min of detailed routing and
24 min of ECO reroute) and 1 h 48 min to the views, with a peak of about
23 GB; the sign-off run and the project's checks then take 45 to 75
minutes, depending on what else runs.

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
