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
AXI pins on the east. The thirteenth attempt's placement is the same
database. The routed view is in the run record *Tenth attempt, one shift
line*.

**Status: not signed off.** The latest build is the fourteenth attempt,
commit 8f8f0ac (the run record *Fourteenth attempt, shift hold margin*): `make
signoff THREADS=14` in a copy of the thirteenth attempt's build folder, so
make redid the ECO from its shift hold repair on. The thirteenth attempt,
commit b022bec, was built by one `make signoff THREADS=14` from a fresh clone
into an empty build folder (the run record *Thirteenth attempt, slow-wire
buffers*), and its stage databases from synthesis to detailed route are
identical, byte for byte, to the tenth attempt's, so the flow repeats
exactly. The fourteenth attempt's sign-off run ended `SIGNOFF OPEN zouerat_pss (not signed off): 26 passed; open: slack`. Setup at
SS misses by 17.3 ps on 6 endpoints and is the one item open. Hold is met
in every mode and corner, every port register lies within the sign-off
window, and the clock tree meets insertion (348.4 ps) and skew (51.2 ps),
since the ECO now takes out, on extracted parasitics, the delay cells that
the tree's balance put on late branches against the placement estimate.
Global-route overflow (145) is the project's other miss. Every figure in the
table below comes from the fourteenth attempt unless its source says
otherwise.

The hand-off stays release 1.1 (tag `release-1.1`, commit 5f91fdc; the run
record *Tenth attempt, one shift line*); no release has been cut from the
later attempts yet. Release 1.1 read:
setup -9.4 ps on 16 endpoints, hold -1.4 ps on one binning SRAM address pin
at FF in func and capture, 18 port registers 0.5 ps outside the window at
FF, insertion 374.1 ps. The eleventh attempt (commit 4c3ed30, ECO margins only)
read setup -2.8 ps on 3 endpoints with hold met everywhere, 16 port
registers outside the window and 373.1 ps of insertion; it was built on the
tenth attempt's databases and has no release.

RTL freeze: commit bfb1cfa. Later RTL changes need a reason from a report,
a review or a failing test, and the commit message gives it.

## Targets and results

| target | specification | measured (fourteenth attempt, commit 8f8f0ac) | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256 | `signoff` bench, `test=workload` | met |
| restore throughput | at most 256 cycles a tile slot | 256 | `signoff` bench, `test=restore` | met |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 66,493 synthesized cells and macros, 100,335 placed cells and macros after the ECO | the run record *First synthesis and the size of the write tracker*, `scripts/utilization.tcl` | chosen |
| starting utilization | 54% | 54.12% (61.64% final, after the shift hold repair's 18,700 buffers) | `scripts/utilization.tcl` | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um (51,240 um2) | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,238 to 1,242 flops (0.3%), each group 0, 1, 2, 3 with a lockup latch at each crossing and a group 0 tail | `make check-floorplan`, chain file | met |
| shift groups | at most 30% of flops each | 21.2, 28.1, 24.1, 26.6% | `make check-floorplan` | met |
| insertion delay (func) | at most 350 ps at SS | 348.4 ps at SS (mean 327.4), 251.7 ps at FF; 350.2 ps on the thirteenth attempt | `scripts/clock_report.tcl`, extracted | met |
| skew (func) | at most 80 ps | 51.2 ps at SS, 48.3 ps at FF | same | met |
| port registers | within the sign-off window of the mean arrival | every one of the 3,004 within the 47.15 ps window at SS, TT and FF (18 outside at FF on the tenth attempt) | `signoff` clocks | met |
| clock-pin slew | at most 60 ps at TT | 53.3 ps | `scripts/clock_report.tcl`, extracted | met |
| shift group spacing | at least 200 ps, SS and FF | SS 712.5 / 724.8 / 719.0 ps, FF 323.1 / 314.5 / 314.0 ps, with the 5% derates and clock reconvergence pessimism removed at the shared taps (FF without that removal 309.4 / 238.3 / 173.7 ps) | `scripts/clock_report.tcl`, extracted | met |
| `scan_en` rule | group 3's last fall at least a full period ahead of a `scan_en` change | 415.3 ps of margin at SS | `scripts/clock_report.tcl`, extracted | met |
| SLVT share | at most 28% of cells | 3.1% | `scripts/vt_share.tcl` | met |
| setup, SS | no violation | -17.3 ps in func on 6 endpoints (TNS -0.059 ns), the reset synchronizer's fanout into `axi_wdata` and `beat_q`; -12.0 ps on 4 on the thirteenth attempt, -2.8 ps on 3 on the eleventh | `signoff` slack | missed |
| hold | no violation | met in every mode and corner (shift -13.0 ps at FF on 29 chain links on the thirteenth attempt) | `signoff` slack | met |
| slew, capacitance, fanout | within the library limits | no pin over any limit in any mode or corner | `signoff` electrical | met |
| static IR drop, sign-off | at most 3% per rail | passes on both rails, fed at the 200 bump points of each rail (the item prints no figure) | `signoff` ir | met |
| static IR drop, peak x 1.25 | at most 3% per rail | estimate: VDD 1.86%, VSS 1.71% (`make ir-peak` after the sign-off run; the picture `doc/images/ir_peak_tenth.png` is the tenth attempt's, 1.83 / 1.65%) | `scripts/ir_map.tcl` | met |
| static IR drop, shift | at most 3% per rail | estimate: VDD 1.21%, VSS 1.03% (the picture `doc/images/ir_shift_tenth.png` is the tenth attempt's, 1.25 / 1.04%) | `scripts/ir_map.tcl` | met |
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
* Port registers: every one of the 3,004 lies within the sign-off window at
  all three corners, and skew is 51.2 ps, since the ECO takes out again, on
  extracted parasitics, the delay cells that the tree's balance had put on
  the late branches against the placement estimate (*Zouerat-PSS
  specification*, section *Latency trim on extracted parasitics*).
* Hold in every mode and corner: the ECO's functional hold margin is 15 ps
  (the run record *Eleventh attempt, ECO margins*) and its shift hold margin
  30 ps (the run record *Fourteenth attempt, shift hold margin*).
* Insertion delay, 348.4 ps at SS, by the same trim (350.2 ps on the
  thirteenth attempt, 373.1 ps on the eleventh without it).
* Own checks on the fourteenth attempt: floorplan and scan targets,
  utilization, SLVT share, clock report, four-state reset simulation, scan
  shift simulation through every chain at the slow and the fast delay-line
  delays, the shift IR map and the views' read-back (52 passed, 0 failed)
  pass, and so does the peak IR map (1.86 / 1.71%, estimate): the sign-off
  script ends `own checks and sign-off: 10 passed, 0 failed`.

Open (also in `signoff/pending`):

* Setup at SS, -17.3 ps on 6 endpoints. The paths run from the reset
  synchronizer and from `write_beat_q[0]` through wide fanout trees into
  `axi_wdata` and `beat_q`, and their slowest stages are routed wires of 50
  to 82 ps, which the ECO's sizing cannot shorten (the run record *Eleventh
  attempt, ECO margins*). A buffer halfway along those wires, added ahead of
  the repair, read +20.5 ps at estimate but did not survive the reroute. The
  eleventh attempt, without the clock trim, came to -2.8 ps on 3, and the
  attempts with the trim to -12.0 to -17.3 ps on the same paths; how much of
  that comes from the trim's clock moves and how much from the reroute was
  not measured. Copies of the fanout
  registers in the RTL, as for the binning restore strobe, are the next fix
  to try.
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
landing's CI took 19 min 10 s. A dry run of commit b022bec from a fresh
clone with an empty HOME gave 6 passed, 0 failed in 18 min 35 s, beside
another build's sign-off run, within the aim of 20 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS, the hand-off
views and the chain file, through the ECO stage, then runs `signoff run
--record` (into `runs/signoff.csv`) with the project's own checks beside it
(`scripts/signoff.sh`). It runs outside CI. At 14 threads on 15 cores the
thirteenth attempt took 1 h 42 min to the GDS (26 min of detailed routing
and 28 min of ECO reroute) and 1 h 50 min to the views, beside another
run's ECO and sign-off; the tenth took 1 h 39 min to the GDS, with a peak
of about 23 GB. The sign-off run and the project's checks then take 36 to
75 minutes, depending on what else runs.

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
