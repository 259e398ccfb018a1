#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist. Usage: scripts/scan_shift.sh [database]
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
database=${1:-build/place.odb}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
timeout_seconds=${SCAN_SHIFT_TIMEOUT:-1800}
extra_plusargs=${SCAN_SHIFT_PLUSARGS:-}

fail() {
  echo "FAIL scan-shift: $*"
  exit 1
}

# tools and sources
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

bench=tests/scan_shift_tb.sv
delay_cell=tests/scan_delay_cell.sv
models=(tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv)
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
for file in "$database" scripts/write_scan_netlist.tcl "$bench" "$delay_cell" "${models[@]}" "$kit_ram"; do
  [ -f "$file" ] || fail "file $file missing"
done
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=("$cell_dir"/asap7sc7p5t_*_RVT_*.v)
[ -f "${cells[0]}" ] || fail "no cell models in $cell_dir"

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/cells" "$work"/{zouerat_pss.v,scan_chains.svh,chains.rpt,fakeram_256x128.v,scan_shift.vvp,*.log}
mkdir -p "$work/cells"
status=0

# netlist and chain order
timeout "$timeout_seconds" env SCAN_DB="$database" SCAN_DIR="$work" \
  openroad -threads 1 -exit -no_init scripts/write_scan_netlist.tcl > "$work/netlist.log" 2>&1
walk=$?
grep -E "^(PASS|FAIL|note|chain lengths|scan netlist|  not in)" "$work/netlist.log"
[ "$walk" -eq 124 ] && fail "netlist step timed out after $timeout_seconds s"
if [ "$walk" -ne 0 ]; then
  grep -q "^FAIL" "$work/netlist.log" || { tail -20 "$work/netlist.log"; fail "netlist step failed (openroad exit $walk)"; }
  status=1
fi
for file in zouerat_pss.v scan_chains.svh chains.rpt; do
  [ -s "$work/$file" ] || fail "netlist step wrote no $file"
done

# Cell models
# Run-time copies of the kit models. Flops and latches get a 20 ps clock-to-output
# delay, because with zero delay a flop behind a clock gate samples its SI after
# the upstream flop has already changed. The L and SL flavours reuse the RVT
# functions under their own names, and the kit's delay cell gives way to ours.
for vt in R L SL; do
  for file in "${cells[@]}"; do
    name=$(basename "$file" .v)
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), /\1buf #0.02 (\2, /' "$file" > "$work/cells/${name}_$vt.v"
  done
done
sed -i '/^module HB4xp67_ASAP7_75t_R /,/^endmodule/d' "$work"/cells/asap7sc7p5t_INVBUF_*_R.v
grep -q "buf #0.02 (QN" "$work"/cells/asap7sc7p5t_SEQ_*_R.v || fail "flop models not found in the SEQ copy"
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$work/zouerat_pss.v" | sort -u); do
  [ "$cell" = HB4xp67_ASAP7_75t_R ] && continue
  grep -qE "^\s*module\s+$cell\b" "$work"/cells/*.v || fail "no model for cell $cell"
done

# Icarus cannot parse the path delay in the specify block of the kit model, so a copy without the block
# is compiled.
sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$kit_ram" > "$work/fakeram_256x128.v"
grep -q "module fakeram_256x128" "$work/fakeram_256x128.v" || fail "copy of $kit_ram is empty"

# build
start=$SECONDS
timeout "$timeout_seconds" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  "$bench" "$delay_cell" "$work/zouerat_pss.v" "${models[@]}" "$work/fakeram_256x128.v" "$work"/cells/*.v \
  > "$work/build.log" 2>&1
built=$?
if [ "$built" -ne 0 ]; then
  grep -E "error[:(]|I give up" "$work/build.log" | head -20 || tail -20 "$work/build.log"
  [ "$built" -eq 124 ] && fail "build timed out after $timeout_seconds s"
  fail "build failed (iverilog exit $built)"
fi
echo "scan-shift: built in $((SECONDS - start)) s"

# Slow and fast delay cells, run side by side
# The bench has no root buffer and no derate, so the slow fall takes them into
# the cell: 27 falls of 137 ps put tap 3 at 3,699 ps after scan_clk falls,
# just later than the 3,673 ps of the tree stage's clock report at SS with the
# late derate. The bench then checks the scan_en rule with less margin than
# the layout has. The fast case is the line at FF.
start=$SECONDS
declare -A delays=([slow]="+delay_rise_ps=97 +delay_fall_ps=137" [fast]="+delay_rise_ps=44 +delay_fall_ps=51")
trap 'kill $(jobs -p) 2> /dev/null' EXIT
for corner in slow fast; do
  # shellcheck disable=SC2086
  timeout "$timeout_seconds" vvp -n "$work/scan_shift.vvp" ${delays[$corner]} "+label=$corner" \
    $extra_plusargs > "$work/$corner.log" 2>&1 &
  eval "pid_$corner=$!"
done
for corner in slow fast; do
  eval "wait \$pid_$corner"
  result=$?
  grep -E "^(PASS|FAIL)|shift delay of roots|scan_en (falls|rises)" "$work/$corner.log" | head -60
  if [ "$result" -eq 124 ]; then
    echo "FAIL scan-shift $corner: simulation timed out after $timeout_seconds s"
    status=1
  elif [ "$result" -ne 0 ]; then
    echo "FAIL scan-shift $corner: vvp exit $result"
    status=1
  elif ! grep -q "^$corner done: PASS" "$work/$corner.log"; then
    grep -q "^$corner done:" "$work/$corner.log" || echo "FAIL scan-shift $corner: no result from the testbench"
    status=1
  fi
done
echo "scan-shift: simulated in $((SECONDS - start)) s"

if [ "$status" -ne 0 ]; then
  echo "FAIL scan-shift: $database"
  exit 1
fi
echo "PASS scan-shift: $database"
