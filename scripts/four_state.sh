#!/usr/bin/env bash
# Four-state reset check in Icarus Verilog. Usage: scripts/four_state.sh [replacement.sv ...]
# A replacement file takes the place of the RTL file with the same name.
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
timeout_seconds=${FOUR_STATE_TIMEOUT:-300}

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

# tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

[ -f design.json ] || fail "design.json missing"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files listed in design.json"

for replacement in "$@"; do
  [ -f "$replacement" ] || fail "replacement $replacement missing"
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$replacement")" ]; then
      rtl[$i]=$replacement
      found=1
    fi
  done
  [ "$found" -eq 1 ] || fail "replacement $replacement matches no RTL file"
  echo "four-state: $replacement replaces the RTL file of the same name"
done

bench=tests/four_state_tb.sv
models=(tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv)
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
for file in "${rtl[@]}" "$bench" "${models[@]}" "$kit_ram"; do
  [ -f "$file" ] || fail "file $file missing"
done

# cell models
# dff.v and empty.v in the kit folder are the flow's own stand-ins and redefine kit cells, so only the
# library files are compiled.
cells=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
[ -f "${cells[0]}" ] || fail "no cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell"
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "${rtl[@]}" | sort -u); do
  grep -qE "^\s*module\s+$cell\b" "${cells[@]}" || fail "no model for cell $cell"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/four_state.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Icarus cannot parse the path delay in the specify block of the kit model, so a copy without the block
# is compiled.
sed '/^\s*specify\b/,/^\s*endspecify\b/d' "$kit_ram" > "$work/fakeram_256x128.v"
grep -q "module fakeram_256x128" "$work/fakeram_256x128.v" || fail "copy of $kit_ram is empty"

# build
timeout "$timeout_seconds" iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" \
  -s four_state_tb "$bench" "${rtl[@]}" "${models[@]}" "$work/fakeram_256x128.v" "${cells[@]}" \
  > "$work/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -E "error[:(]|I give up" "$work/build.log" || tail -20 "$work/build.log"
  [ "$status" -eq 124 ] && fail "build timed out after $timeout_seconds s"
  fail "build failed (iverilog exit $status)"
fi

# run
timeout "$timeout_seconds" vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep -E "^(FAIL|four_state_tb)" "$work/run.log"
warnings=$(grep -c "^warning: ce_in=1" "$work/run.log")
[ "$warnings" -gt 0 ] && echo "four-state: $warnings accesses of fakeram_256x128 with an unknown address or write enable"
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" -ne 0 ] && fail "vvp exit $status"
grep -q "^FAIL" "$work/run.log" && fail "see the testbench lines above"

checks=$(sed -nE 's/^PASS ([0-9]+) checks$/\1/p' "$work/run.log")
[ -n "$checks" ] || fail "no result from the testbench"
echo "PASS four-state: $checks checks"
