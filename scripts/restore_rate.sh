#!/usr/bin/env bash
# Restore rate with 64 write tracker entries in Verilator. Usage: scripts/restore_rate.sh [folder]
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/restore_rate}
timeout_seconds=${RESTORE_RATE_TIMEOUT:-600}
entries=64

fail() {
  echo "FAIL restore-rate: $*"
  exit 1
}

# tools and sources
for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

[ -f design.json ] || fail "design.json missing"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files listed in design.json"
[ "${#bench[@]}" -gt 0 ] || fail "no bench files listed in design.json"
models=(tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv tests/kit_models.sv)
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "file $file missing"
done

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work"/*.log "$work"/*.sv

# The bench never sets a parameter of the design, so the top is built from a copy whose tracker
# size defaults to the entries under test.
top=rtl/zouerat_pss.sv
grep -q "parameter int WRITE_TRACKER_ENTRIES = 16" "$top" || fail "no tracker size default of 16 in $top"
sed "s/parameter int WRITE_TRACKER_ENTRIES = 16/parameter int WRITE_TRACKER_ENTRIES = $entries/" "$top" > "$work/zouerat_pss.sv"
for index in "${!rtl[@]}"; do
  [ "${rtl[$index]}" = "$top" ] && rtl[$index]=$work/zouerat_pss.sv
done

# build, the bench top taking the tracker size as its ENTRIES parameter
timeout "$timeout_seconds" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --build -j 4 --Mdir "$work/obj" --prefix Vbench -o bench \
  --top-module zouerat_pss_tb -GENTRIES=$entries --x-initial unique --x-assign unique \
  -Itb -Irtl "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -E "%Error" "$work/build.log" | head -20 || tail -20 "$work/build.log"
  [ "$status" -eq 124 ] && fail "build timed out after $timeout_seconds s"
  fail "build failed (verilator exit $status)"
fi

# run
timeout "$timeout_seconds" "$work/obj/bench" +verilator+seed+1 +test=restore_order +period_ns=0.943 \
  > "$work/run.log" 2>&1
status=$?
grep -E "^(BENCH|restore)" "$work/run.log"
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" -ne 0 ] && fail "bench exit $status"
grep -q "^BENCH FAIL" "$work/run.log" && fail "N = $entries, see the bench lines above"
grep -q "^BENCH PASS" "$work/run.log" || fail "no result from the bench"
echo "PASS restore-rate: N = $entries, $(sed -nE 's/^restore_order: ([0-9]+ checks).*/\1/p' "$work/run.log")"
