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

**Status: signed off: SIGNOFF PASS.** The hand-off is release 1.3 (tag `release-1.3`),
commit a9da4c6 (the run record *Release 1.3*). Against release 1.2 it adds
a capture session to the ECO's last hold repair (*Zouerat-PSS
specification*, section *Last hold repair*): release 1.2 missed hold in
capture at FF by 0.18 ps on one endpoint (`cfg_snapshot[18]` to
`u_drain_monitor.drain_timeout_q[18]`), a path that func bounds only as a
crossing between its two clocks, so no functional hold repair saw it. The
new session puts three hold buffers on that register's inputs and routes
their six nets around the wires in place.

Release 1.3 was built by one `make -j3 signoff THREADS=11` from a fresh
clone into an empty build folder. The clone moved from eac41c2 to 61d1679
during global placement (make then redid global placement) and to a9da4c6
during the clock tree; none of the stage inputs before the last hold repair
differs between the three commits, and every stage database from synthesis
to the ECO's reroute is identical, byte for byte, to release 1.2's.
The build ran through the sign-off run and every project check in 5 h 57 min
from the restart and ended `SIGNOFF PASS zouerat_pss: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record` (lock
has nothing to compare in a clone without the locked limits, and
`signoff run --only lock` in the working repository passes), with `own
checks and sign-off: 10 passed, 0 failed`. It is not a build of one commit
from start to end: the two moves above are in the run record.

Release 1.2 (tag `release-1.2`, commit aa404a8) met setup everywhere and
missed hold in capture at FF by 0.18 ps; its sign-off run was ended by the
session's stop before its verdict. Every figure in the table below comes
from release 1.3 unless its source says otherwise.

Release 1.1 (tag `release-1.1`, commit 5f91fdc) read setup -9.4 ps on 16
endpoints, hold -1.4 ps on one binning SRAM address pin at FF, 18 port
registers 0.5 ps outside the window at FF and 374.1 ps of insertion.

RTL freeze: commit bfb1cfa. Later RTL changes need a reason from a report,
a review or a failing test, and the commit message gives it.

## Targets and results

| target | specification | measured (release 1.3, commit a9da4c6) | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256 | `signoff` bench, `test=workload` | met |
| restore throughput | at most 256 cycles a tile slot | 256 | `signoff` bench, `test=restore` | met |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 66,493 synthesized cells and macros, 100,985 placed cells after the ECO | the run record *First synthesis and the size of the write tracker*, `scripts/vt_share.tcl` | chosen |
| starting utilization | 54% | 54.12% (61.78% final, after the hold repairs) | `scripts/utilization.tcl` | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um (51,240 um2) | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,238 to 1,242 flops (0.3%), each group 0, 1, 2, 3 with a lockup latch at each crossing and a group 0 tail | `make check-floorplan`, chain file | met |
| shift groups | at most 30% of flops each | 21.2, 28.1, 24.1, 26.6% | `make check-floorplan` | met |
| insertion delay (func) | at most 350 ps at SS | 347.2 ps at SS (mean 325.3), 250.2 ps at FF | `scripts/clock_report.tcl`, extracted | met |
| skew (func) | at most 80 ps | 59.5 ps at SS, 60.0 ps at FF | same | met |
| port registers | within the sign-off window of the mean arrival | every one of the 3,004 within the 47.15 ps window, within 34.6, 28.5 and 25.1 ps at SS, TT and FF | `signoff` clocks | met |
| clock-pin slew | at most 60 ps at TT | 53.9 ps | `scripts/clock_report.tcl`, extracted | met |
| shift group spacing | at least 200 ps, SS and FF | SS 726.2 / 703.1 / 717.2 ps, FF 329.3 / 300.9 / 318.3 ps, with the 5% derates and clock reconvergence pessimism removed at the shared taps (FF without that removal 315.5 / 224.3 / 177.9 ps); rising arrivals judged, falls reported only: at SS group 2's fall lands on group 0's next rise and group 3's on group 1's (*Zouerat-PSS integration notes*, Shift groups) | `scripts/clock_report.tcl`, extracted | met |
| `scan_en` rule | group 3's last fall at least a full period ahead of a `scan_en` change | 410.3 ps of margin at SS | `scripts/clock_report.tcl`, extracted | met |
| SLVT share | at most 28% of cells | 3.1% | `scripts/vt_share.tcl` | met |
| setup, SS | no violation | met in every mode and corner, +10.1 ps at SS in func (-17.3 ps on the fourteenth attempt) | `signoff` slack | met |
| hold | no violation | met in every mode and corner; worst +3.9 ps (shift, FF), capture +5.4 ps and func +7.3 ps at FF (release 1.2: -0.18 ps in capture at FF) | `signoff` slack | met |
| slew, capacitance, fanout | within the library limits | no pin over any limit in any mode or corner | `signoff` electrical | met |
| static IR drop, sign-off | at most 3% per rail | passes on both rails, 1.97% on VDD and 2.28% on VSS, fed at the 200 bump points of each rail | `signoff` ir | met |
| static IR drop, peak x 1.25 | at most 3% per rail | estimate: VDD 11.67 mV (1.85%), VSS 10.76 mV (1.71%), 100.21 mW; picture `doc/images/ir_peak_release_1_3.png` (written by `make ir-peak`, `scripts/ir_image.py`) | `scripts/ir_map.tcl` | met |
| static IR drop, shift | at most 3% per rail | estimate: VDD 7.66 mV (1.22%), VSS 6.48 mV (1.03%), 46.12 mW; picture `doc/images/ir_shift_release_1_3.png` (written by `make ir-shift`, `scripts/ir_image.py`) | `scripts/ir_map.tcl` | met |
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
* Port registers: every one of the 3,004 lies within the sign-off window at all three corners (release 1.3), since the ECO takes out again, on extracted
  parasitics, the delay cells that the tree's balance had put on the late
  branches against the placement estimate (*Zouerat-PSS specification*,
  section *Latency trim on extracted parasitics*).
* Insertion delay, 347.2 ps at SS, and skew, 59.5 ps, by the same trim.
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
* Own checks on release 1.3: floorplan and scan targets, utilization
  (54.12% at the start, 61.78% at the end), SLVT share (3.1%), the clock
  report, the four-state reset simulation, the scan shift simulation
  through every chain at the slow and the fast delay-line delays, the
  shift and peak IR maps and the views' read-back (52 of 52) pass.

Open:

* Global route overflow, 145 in 104 gcells (best 98 on the ninth attempt);
  detailed routing and the ECO's reroute end with no violation (in
  `signoff/pending`).
* CI takes longer than its aim of 20 minutes on this machine: the last
  landing's CI took 2,562 s (42 min 42 s). In the dry run of 60a853d,
  beside a build, the flow to global placement took 31 min and the early
  sign-off run's constraint audits 22 min; both already run beside the
  function run, and each other where their inputs allow.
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
landing's CI took 42 min 42 s on this machine, over the aim of 20 minutes
(see Open); earlier dry runs on a quicker machine took 18 to 19 minutes.
Commits since the last CI-checked one change the ECO's last hold repair,
its Makefile rules, `signoff/pending` and documents; CI runs none of the
ECO, and `make -n ci` parses.

`make signoff` rebuilds everything from a clean checkout to GDS, the hand-off
views and the chain file, through the ECO stage, then runs `signoff run
--record` (into `runs/signoff.csv`) with the project's own checks beside it
(`scripts/signoff.sh`). It runs outside CI. At 11 threads on 15 cores
release 1.3's build took 3 h 51 min from the restart of global placement to
the end of the ECO's reroute (73 min of detailed routing and 76 min of
reroute), with a peak of 23.4 GB in the reroute; the last hold repair, fill, GDS and
the views then took 40 minutes. Release 1.2's, at 14 threads, took 3 h 25
min to the same point. The sign-off run with the project's checks beside it
takes over an hour: its clocks and routing items run longest.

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
