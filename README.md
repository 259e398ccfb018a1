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

Placement of the sixth routing attempt by RTL unit (placement of commit
2baea33, routed with the flow of commit b0d78f8, `make unit-image`): the
staging SRAMs of the tile stager in four pairs along the south edge under the
tile-buffer pins on the west, the binning SRAMs at the west end of the north
band, the state SRAM at the north edge, the stream engine across the middle
and its write tracker beside the AXI pins on the east. The routed view is in
the run record *Sixth attempt at routing*.

**Status: not signed off.** The latest routed layout is the sixth
attempt's (the run record *Sixth attempt at routing*): placement of commit
2baea33 and the tree stage onwards at commit b0d78f8, with the clock tree
that now moves its nodes towards their leaves. Its global route left 1,592
overflow and stopped at the flow's limit, and detailed routing was run on it
outside the chain: 64 passes, one M4 spacing violation left where the two
binning SRAMs abut. The sign-off items on that layout were run in groups
(`signoff run --only`), not as one whole run, so there is no verdict line
for it; see the table below. The latest whole `make signoff` run is still
the third attempt's (commit 30d3136, `SIGNOFF FAIL`). Since the sixth
attempt, the tile-buffer pins are spread over the west edge and hold repair
may use the HB delay cells (commits 03cb4cc and 8cc80de). A build with both
reached global route with 224 overflow in 179 gcells and was not routed. See
the open items below and `signoff/pending`.

RTL freeze: commit bfb1cfa. Later RTL changes need a reason from a report,
a review or a failing test, and the commit message gives it.

## Targets and results

Figures marked "sixth attempt" come from the routed database of the run
record *Sixth attempt at routing* (placement of commit 2baea33, flow of
commit b0d78f8), measured by `signoff run --only` in groups and by the
project's own scripts. Those marked "third attempt" come from the whole
`make signoff` run at commit 30d3136.

| target | specification | measured | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256.00 | bench `test=workload`, commit f6d56d6 | met |
| restore throughput | at most 256 cycles a tile slot | 256.00 | bench `test=restore`, commit f6d56d6 | met |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 66,129 synthesized cells and macros, 84,619 placed cells and macros after routing | the run record *First synthesis and the size of the write tracker*, `scripts/utilization.tcl` (sixth attempt) | chosen |
| starting utilization | 54% | 54.08% (59.10% final) | `scripts/utilization.tcl`, sixth attempt | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um (51,240 um2) | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,238 to 1,242 flops (0.3%) | `make check-floorplan`, `scripts/write_chains.tcl`, sixth attempt | met |
| shift groups | at most 30% of flops each | 21.2, 28.1, 24.1, 26.6% | `make check-floorplan`, sixth attempt | met |
| insertion delay (func) | at most 350 ps at SS | 338.1 ps at SS (mean 297.9), 249.4 ps at FF | `scripts/clock_report.tcl`, extracted, sixth attempt | met, 11.9 ps of margin |
| skew (func) | at most 80 ps | 62.6 ps at SS, 69.0 ps at FF | same | met |
| port registers | within the sign-off window of the mean arrival | within the command's window in every mode, shift included | `signoff` clocks, third attempt | met |
| clock-pin slew | at most 60 ps at TT | 124.6 ps at a skid FIFO clock gate of slice 0 | `scripts/clock_report.tcl`, extracted, sixth attempt | missed |
| shift group spacing | at least 200 ps, SS and FF | SS 490.9 / 426.2 / 342.7 ps; FF 194.5 / 166.5 / 127.3 ps with 5% derates, 238.1 / 242.2 / 237.4 ps without | `scripts/clock_report.tcl`, extracted, sixth attempt | missed at FF with derates |
| SLVT share | at most 28% of cells | 3.9% | `scripts/vt_share.tcl`, sixth attempt | met |
| setup, SS | no violation | WNS -98.5 ps, TNS -1.48 ns (func) | sign-off STA report and the flow's extracted timing, sixth attempt | missed |
| hold | no violation | worst -13.5 ps in func at FF (`tbuf_rd_data` into `fill_data`), -22.5 ps in shift at FF | sign-off STA reports, sixth attempt | missed |
| static IR drop, peak x 1.25 | at most 3% per rail | estimate: 1.73% VDD, 1.72% VSS | `scripts/ir_map.tcl` with the sign-off power table, sixth attempt | met |
| static IR drop, shift | at most 3% per rail | estimate: 1.38% VDD, 1.14% VSS | `scripts/ir_map.tcl`, sixth attempt | met |
| routing | no overflow, clean detailed route | sixth attempt: global route 1,592 overflow in 1,160 gcells, detailed route one M4 spacing violation after 64 passes; with spread tile-buffer pins, global route 224 overflow in 179 gcells (not routed) | global and detailed route stages | missed |
| DRC, LVS | no error beyond a stock block's | sixth attempt: DRC passes (108 of 540 windows, as the command draws them), LVS passes (metal and vias traced to the cell pins); the routing check finds the one M4 spacing violation | `signoff` drc, lvs and routing, sixth attempt | routing missed |
| coverage | 90% of lines and branches | 99.5% and 99.5% | `signoff --only coverage`, commit 3010849 | met |
| mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 20 of 20 | `signoff --only mutants`, commit 3010849 | met |

Sign-off items on the sixth attempt, each group run with `signoff run
--only` beside the others: placement, grid, DRC, LVS, macros, power, IR,
size, design, structure, equivalence, gatesim, rtl, bench, coverage and
mutants pass, and crossings passes (13 of 13) once the `scan_out` entry is listed.
Routing fails on the one spacing violation. The goals item needs the
figures of a whole run and stops in a partial one. Slack, clocks,
electrical, corners, parasitics, sdc, constrained and exceptions had not
finished when this was written; the figures above for setup, hold and
slew are read from the command's own STA reports of that run.

The SRAM macros have typical-corner views only, so every timing and power
figure that rests on them is an estimate. The IR maps of the sixth attempt
are `doc/images/ir_peak_sixth.png` and `doc/images/ir_shift_sixth.png` (`make ir-peak`,
`make ir-shift`).

## Closed and open

Closed:

* RTL of every unit at full size, with all 11 macros behind wrappers, and the
  review's fixes designed in (*Zouerat-PSS design review*).
* Self-checking testbench of twelve runs, written from *Zouerat-PSS
  interface*, with both throughput figures at 256, a shift-mode check of the
  group clocks, and a SymbiYosys harness (`tb/formal`) for one mutant.
* Reference model of the save image and CRC (`model/pss_image.py`), and
  Murphi models of the write tracker's messages and the restore CRC pipeline
  (`make model`).
* Constraints for the `func`, `shift` and `capture` modes, and the flow to
  a routed GDS: synthesis, scan replacement and stitching, floorplan on a
  frozen outline, power grid, placement, a structured clock tree, hold
  repair in the test modes (shift one corner a session), global and detailed
  routing, fill and GDS (`make gds`), hand-off views (`make views`), their
  read-back (`make check-views`) and the chain file (`make chains`).
* The whole sign-off run on the third attempt's layout (`make signoff`): lock,
  size, placement, structure, design, grid, coverage, crossings, bench, LVS,
  power, macros, parasitics, corners, routing, equivalence, gatesim, rtl,
  mutants, exceptions, sdc, constrained and goals pass, and IR and DRC pass
  their own items.
* Review row R10 (scan ports budgeted against group 0's clock in shift) and
  review cases 4 to 6 (rows R25 to R27).
* Wire estimates set from a comparison with extraction
  (the run record *Wire estimate against extraction*, `make wire-correlation`).
* Clock insertion delay and skew on extracted parasitics (sixth attempt:
  338.1 ps and 62.6 ps at SS), after the tree's nodes were moved towards
  their leaves (the run record *Clock tree: quad tree per group, gates at
  the leaves*).
* Read-back of the sixth attempt's hand-off views (`scripts/check_views.tcl`):
  52 passed, 0 failed, the Liberty models at SS, TT and FF included.
* Own checks: floorplan and scan targets (in CI), four-state reset
  simulation (in CI), SLVT share, utilization, clock report, scan shift
  simulation through every chain at slow and fast delay-line delays, static
  IR maps for peak and shift, and the views' read-back.

Open (also in `signoff/pending`), with what has been done about each:

* Setup at SS and hold at FF. The sixth attempt reads -98.5 ps and
  -1.48 ns of TNS at SS on extracted parasitics (third attempt: -150.6 ps
  and -93.2 ns), after the RTL fixes for the skid FIFO's read state and the
  `axi_awaddr` port register, the SI exceptions in `func` and wire
  estimates that follow extraction. What is left: one register's fanout
  tree into `u_stream_engine.check_expect_q` over a long wire, input paths
  that carry hold buffers (`axi_bid`, `bin_in_last`, `axi_awready`), and
  hold at FF on the `tbuf_rd_data` inputs into `fill_data` (-13.5 ps). An
  input's hold bound is 0 ps at the budget's reference register, so every
  hold buffer on an input path costs about twice its FF delay at SS.
* The ECO stage (`make eco`): repair on extracted parasitics works (setup
  from 2,310 endpoints to 5, hold to +5.0 ps on the third attempt), but
  routing the changed nets into the routed block is not solved. Incremental
  global routing from a database read from disk either counts every net as
  changed or none, and detailed routing then reroutes the block or stops on
  a pin that has lost its access point (the run record *Sixth attempt at
  routing*). The ECO is not in the chain to the GDS.
* Slew at SS: 945 pins over 320 ps in func on the sixth attempt's sign-off
  STA report (198 of them SI pins of chain links, 182 flop outputs, worst
  755 ps at an SI pin). The scan-enable class of the third attempt is gone.
  The ECO's repair_design is meant for these.
* Clock-pin slew at TT: 124.6 ps at a skid FIFO clock gate of slice 0 on
  the sixth attempt (limit 60 ps). Insertion (338.1 ps at SS) and skew now
  meet their targets on extracted parasitics, with 11.9 ps of insertion
  margin where 15 ps was planned for the ECO.
* Shift-group spacing at FF with the SDC's 5% derates (127.3 ps between
  groups 2 and 3 on the sixth attempt) and hold from the lockup latches
  into group 3. A rework (one serial delay line, chains in rising group
  order) is proposed in the document *Scan stagger on one delay line:
  design proposal* and was reviewed before building; its findings S1 to
  S10 are in *Zouerat-PSS design review* and open, the first being that it
  meets 200 ps at FF only with clock reconvergence pessimism removed at the
  taps.
* Global route overflow and one detailed-route violation. The sixth
  attempt's global route left 1,592 overflow where the packed tile-buffer
  pins met the channel above the staging row; spreading the pins over the
  west edge and letting hold repair use the HB delay cells brought a build
  to 224 overflow in 179 gcells, which has not been routed. Detailed
  routing of the sixth attempt left one M4 spacing violation where the two
  binning SRAMs abut.
* One mutant survivor (`save_mode` stuck at 1), shown equivalent under an
  assumption that is not proved (the run record *Mutants and coverage in CI*).
* CI takes about 45 minutes against an aim of 20.
* Release 1.0 has not been made: no layout of one commit has been built from
  an empty folder through sign-off. A whole build takes about 28 minutes to
  placement, 15 for the tree stage, 6 for hold repair in the test modes,
  21 for global route and 2 hours for detailed route at 12 threads, and a
  whole sign-off run about 2 hours more.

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
about 45 minutes on 15 cores (46 minutes in a dry run beside other work),
nearly all of it in global placement (about 20 minutes, a third of it in one
single-threaded rebuffering pass) and in the early run, whose capture-mode
timing audit at SS runs alone for about 19 minutes. The 20-minute aim is not
met.

`make signoff` rebuilds everything from a clean checkout to GDS, the hand-off
views and the chain file, then runs `signoff run --record` (into
`runs/signoff.csv`) and the project's own checks (`scripts/signoff.sh`). It
takes several hours and runs outside CI.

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
