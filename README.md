# Zouerat-PSS

Zouerat-PSS is the draw-boundary preemption state streamer of one graphics
pipeline. On a save it drains the sixteen fixed-function stages to the next
batch boundary, freezes them, and streams their state, the binning lists and
the partial tile's color and depth to a save image in memory over a 512-bit
AXI4 master, with a CRC-32 per section. A restore reads the image back along
the same path, checks every CRC and only then releases the freeze. The block
is one flat ASAP7 level, `zouerat_pss`, at 1.06 GHz (0.943 ns), with 11 SRAM
macros and an APB register file on its own 200 MHz clock.

![Placement of zouerat_pss](doc/images/placement.png)

Placement 5 at commit a274aaf (`make place`, run record
`runs/first_placement.rst`): staging SRAMs along the south edge in four
pin-facing pairs, binning and state SRAMs at the north edge, flops in red,
clock gates in green.

**Status: not signed off.** The RTL, testbench, models, constraints and the
flow through placement are in. A first structured clock tree misses its insertion and skew
targets, and routing, GDS and the full sign-off run are not done yet; see the
open items below.

## Targets and results

| target | specification | measured | source | status |
|---|---|---|---|---|
| save throughput | at most 256 cycles a tile slot | 256.00 | bench `test=workload`, commit 20c37d2 | met |
| restore throughput | at most 256 cycles a tile slot | 256.00 | bench `test=restore`, commit 20c37d2 | met |
| write tracker | 16 to 64 entries, nearest 50,000 instances | 16 entries; 65,913 synthesized cells and 78,785 placed instances with taps at placement 5 | `runs/first_synthesis.rst`, `runs/first_placement.rst` | chosen |
| setup at SS, placement parasitics | within 5% of 0.943 ns (WNS of -47 ps or better) | +0.3 ps, TNS 0 | `runs/first_placement.rst`, commit a274aaf | met before the clock tree |
| starting utilization | 54% | 54.01% | `make check-floorplan`, commit a274aaf | met |
| outline | 1.4:1, wider east to west | core 1.395:1, die 266.5 x 192.2 um | `make check-floorplan` | met |
| scan chains | 16, balanced within 5% | 16 chains of 1,235 to 1,239 flops (0.3%) | `make check-floorplan` | met |
| shift groups | at most 30% of flops each | 21.3, 28.0, 24.1, 26.6% | `make check-floorplan` | met |
| shift group spacing | at least 200 ps, SS and FF | 178 ps at SS, 65 ps at FF (groups 2 to 3) | `runs/first_clock_tree.rst`, trial tree | open |
| insertion delay, skew | at most 350 ps and 80 ps at SS | 473 ps and 112 ps | `runs/first_clock_tree.rst`, trial tree | open |
| SLVT share | at most 28% of cells | 0.2% | `make check-vt`, commit a274aaf | met at placement |
| static IR drop | at most 3% per rail, peak at 1.25x and shift | not measured | | open |
| setup and hold, every mode, SS and FF | no violation | not measured (no routed layout) | | open |
| coverage | 90% of lines and branches | 99.5% and 99.5% | `signoff --only coverage`, commit 20c37d2 | met |
| mutants | 85% of all, 70% in control | 90.0% and 100% | `signoff --only mutants`, commit 20c37d2 | met |

Each figure names the run that made it. The SRAM macros have typical-corner
views only, so every timing and power figure that rests on them is an
estimate.

## Closed and open

Closed:

* RTL of every unit at full size, with all 11 macros behind wrappers, and the
  review's fixes designed in (*Zouerat-PSS design review*).
* Self-checking testbench of twelve runs or fewer, written from
  *Zouerat-PSS interface*, with both throughput figures at 256.
* Reference model of the save image and CRC (`model/pss_image.py`), and
  Murphi models of the write tracker's messages and the restore CRC pipeline
  (`make model`).
* Constraints for the `func`, `shift` and `capture` modes; the flow through
  synthesis, scan replacement and stitching, floorplan, power grid and
  placement with setup repair.
* Four-state reset simulation in Icarus (`make four-state`): no control output
  is unknown after power-on, a core reset alone or an APB reset alone.
* Scan shift simulation on the placed netlist (`make scan-shift`, about 20
  minutes, outside CI): every chain recovered from the netlist and flushed,
  shift, capture and shift again with the delay lines at their slow and fast
  delays, every root's edges counted, SRAM enables low and clock gates open
  in shift (the shift-mode timing exceptions). Passed on placement 5.

Open (also in `signoff/pending`):

* Clock tree: the structured tree per group root reaches 473 ps of insertion
  and 112 ps of skew at SS against 350 and 80; shift-group spacing is short at
  FF; `scan_en` and `test_mode` need buffer trees.
* Routing, antenna repair, fill, GDS, DRC and LVS.
* Timing in every mode at SS and FF with extracted parasitics; hold.
* Power on the workload, static IR maps for the peak and shift workloads.
* `flow/scan.tcl` names the lockup latch's output net like the latch and leaves
  a second driver on each `scan_out` tie-off in `build/scan.v` (gone after
  placement); the scan shift simulation renames them in memory.
* Three mutant survivors, listed in `runs/mutants.rst`.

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

Other targets: `make synth`, `scan`, `floorplan`, `pdn`, `place-global`,
`place`, `image`, `check-floorplan`, `check-vt`, `early`, `four-state`,
`scan-shift`, `clock-report` and `model`. Each stage saves its database under
`build/` and reruns only when the content of its inputs changes. `build/` may
be a link to a cache folder.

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
