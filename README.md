# Zouerat-PSS

Zouerat-PSS is the draw-boundary preemption state streamer of one graphics
pipeline. On a save it drains the sixteen fixed-function stages to the next
batch boundary, freezes them, and streams their state, the binning lists and
the partial tile's color and depth to a save image in memory over a 512-bit
AXI4 master, with a CRC-32 per section. A restore reads the image back along
the same path, checks every CRC and only then releases the freeze. The block
is one flat ASAP7 level, `zouerat_pss`, at 1.06 GHz (0.943 ns), with 11 SRAM
macros and an APB register file on its own 200 MHz clock.

![Layout of zouerat_pss](doc/images/placement.png)

Placement at commit 8d3d093 (`make place`, before the clock tree; run
record `runs/first_route_attempt.rst`): staging SRAMs in four pin-facing
pairs along the south edge, the binning SRAMs in a column at the west end of
the north band, the state SRAM at the north edge; flops in red, clock gates
in green, other cells grey. No routed picture exists yet.

**Status: not signed off.** The RTL, testbench, models, constraints and the
flow to GDS are in. The clock tree meets its insertion and skew targets at
placement parasitics. The second routing attempt reached detailed routing
(42,338 violations after its first pass, still converging when the session's
runs stopped); no routed layout exists yet, so the whole sign-off run has not
been made. See the open items below.

RTL freeze: commit bfb1cfa. Later RTL changes need a reason from a report,
a review or a failing test, and the commit message gives it.

## Targets and results

| target | specification | measured | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256.00 | bench `test=workload`, commit f6d56d6 | met |
| restore throughput | at most 256 cycles a tile slot | 256.00 | bench `test=restore`, commit f6d56d6 | met |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 65,966 synthesized cells, 80,433 placed instances after the tree | `runs/first_synthesis.rst`, commit 8d3d093 | chosen |
| starting utilization | 54% | 54.02% (57.80% after the tree and hold repair) | `make check-floorplan`, `scripts/utilization.tcl`, commit 8d3d093 | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um (51,240 um2) | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,235 to 1,239 flops (0.3%) | `make check-floorplan`, commit 8d3d093 | met |
| shift groups | at most 30% of flops each | 21.3, 28.0, 24.1, 26.6% | `make check-floorplan` | met |
| insertion delay, skew (func) | at most 350 ps and 80 ps at SS | 342.1 ps, 20.3 ps (FF: 246.1 ps, 35.7 ps) | `scripts/clock_report.tcl` on the tree, placement parasitics, commit 8d3d093 | met before routing |
| port registers | within 30 ps of the mean arrival | 9.2 / 15.3 / 10.3 ps at SS / FF / TT | same | met before routing |
| shift group spacing | at least 200 ps, SS and FF | SS 492.9 / 455.9 / 299.7 ps; FF 206.3 / 195.1 / 124.2 ps with 5% derates, 252.4 / 272.8 / 235.0 ps without | same | open at FF with derates |
| SLVT share | at most 28% of cells | 3.3% | `scripts/vt_share.tcl` after the tree, commit 8d3d093 | met |
| setup after the tree, SS | no violation | WNS -15.2 ps, TNS -51 ps (clock-gate enables) | clock tree stage, commit 8d3d093 | open |
| hold after the tree | no violation | +5.0 ps func; shift and capture repaired | clock tree and test-hold stages, commit 8d3d093 | met before routing |
| static IR drop, peak x 1.25 | at most 3% per rail | estimate on a placed database: 1.47% / 1.59% (XOR activity capped), 4.46% / 4.62% (activity as propagated) | `scripts/ir_map.tcl`, commit b3637b1 | open |
| static IR drop, shift | at most 3% per rail | estimate on a placed database: 1.08% / 1.12% | `scripts/ir_map.tcl`, commit b3637b1 | met before routing |
| global route | no overflow | 336 (211 gcells) after eight iterations | global route stage, commit 08ff2ee | open |
| detailed route | no violation | 42,338 after the first pass; not finished | detailed route stage, commit d9e980d | open |
| coverage | 90% of lines and branches | 99.5% and 99.5% | `signoff --only coverage`, commit f6d56d6 | met |
| mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 20 of 20 | `signoff --only mutants`, commit f6d56d6 | met |

Each figure names the run that made it. The SRAM macros have typical-corner
views only, so every timing and power figure that rests on them is an
estimate.

## Closed and open

Closed:

* RTL of every unit at full size, with all 11 macros behind wrappers, and the
  review's fixes designed in (*Zouerat-PSS design review*).
* Self-checking testbench of twelve runs, written from *Zouerat-PSS
  interface*, with both throughput figures at 256; it also passes on the
  synthesized netlist from all four starts (signoff gatesim).
* Reference model of the save image and CRC (`model/pss_image.py`), and
  Murphi models of the write tracker's messages and the restore CRC pipeline
  (`make model`).
* Constraints for the `func`, `shift` and `capture` modes, and the flow:
  synthesis, scan replacement and stitching, floorplan, power grid,
  placement, a structured clock tree, hold repair in the test modes, global
  and detailed routing, fill and GDS (`make gds`), hand-off views
  (`make views`) and the chain file (`make chains`).
* The clock tree meets insertion, skew, port-register window and clock-pin
  slew at placement parasitics (`runs/clock_tree.rst`).
* Own checks: floorplan and scan targets (in CI), four-state reset simulation
  (in CI), SLVT share, utilization, clock report, scan shift simulation through
  every chain at slow and fast delay-line delays, static IR maps for peak and
  shift.

Open (also in `signoff/pending`):

* Routing: global route leaves 336 overflow in 211 gcells after eight
  iterations, and detailed routing, fill, GDS, DRC, LVS and the whole
  sign-off run on the routed layout are not finished.
* Setup after the tree: -15.2 ps on clock-gate enables.
* Scan-port timing in shift (review row R10): the port budgets count from the
  mean arrival of all `scan_clk` registers, which lies in group 1, about
  500 ps from the group 0 registers at the scan ports. The hold buffers that
  repair it in shift cost setup on the same ports in func.
* Shift-group spacing at FF with the SDC's 5% derates (124.2 ps between
  groups 2 and 3; 235.0 ps without derates).
* IR maps on the routed layout with the sign-off power table.
* Two mutant survivors that no test at the ports can reach, listed in
  `runs/mutants.rst`.

## Building

Tools the project needs, all used where they are installed: `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and rumur with GCC for
`make model`. The ASAP7 platform comes from the installed OpenROAD flow
scripts (`FLOW_HOME`, default `/opt/orfs/flow`).

The test command, run by CI on every landing:

    make ci

It runs the reference model's self-test, `signoff run
signoff/zouerat_pss.toml --only lock,design,bench,coverage,mutants`, the
four-state reset simulation, the flow through global placement, the floorplan
and scan check, and `signoff run --early` on the placed database, and ends
with an `N passed, N failed` line.

`make signoff` rebuilds everything from a clean checkout to GDS, the hand-off
views and the chain file, then runs `signoff run --record` (into
`runs/signoff.csv`) and the project's own checks (`scripts/signoff.sh`). It
takes several hours and runs outside CI.

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `place-global`,
`place`, `cts`, `test-hold`, `groute`, `route`, `gds`, `views`, `chains`,
`ir-peak`, `ir-shift`, `image`, `check-floorplan`, `check-vt`, `early`,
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
