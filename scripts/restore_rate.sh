#!/usr/bin/env bash
# Restore rate at several write tracker sizes in Verilator. Usage: scripts/restore_rate.sh [folder [size...]]
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/restore_rate}
shift $(($# > 0 ? 1 : 0))
sizes=("$@")
[ "${#sizes[@]}" -gt 0 ] || sizes=(57 58 59 60 61 62 63 64)
timeout_seconds=${RESTORE_RATE_TIMEOUT:-600}

# Four sizes at a time with two compile jobs each, never taken from nproc, so
# that a run repeats beside the CI flow.
jobs=${RESTORE_RATE_JOBS:-4}
build_jobs=${RESTORE_RATE_BUILD_JOBS:-2}

fail() {
  echo "FAIL restore-rate: $*"
  exit 1
}

# tools and sources
for tool in verilator make python3 timeout awk; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

declare -A listed=()
for entries in "${sizes[@]}"; do
  [[ "$entries" =~ ^[0-9]+$ ]] && [ "$entries" -ge 16 ] && [ "$entries" -le 64 ] \
    || fail "tracker size $entries outside 16 to 64"
  [ -z "${listed[$entries]:-}" ] || fail "tracker size $entries listed twice"
  listed[$entries]=1
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "job count $jobs"
[[ "$build_jobs" =~ ^[1-9][0-9]*$ ]] || fail "build job count $build_jobs"

[ -f design.json ] || fail "design.json missing"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files listed in design.json"
[ "${#bench[@]}" -gt 0 ] || fail "no bench files listed in design.json"
models=(tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv tests/kit_models.sv)
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "file $file missing"
done

# The bench never sets a parameter of the design, so the top is built from a copy whose tracker
# size defaults to the entries under test.
top=rtl/zouerat_pss.sv
grep -q "parameter int WRITE_TRACKER_ENTRIES = 16" "$top" || fail "no tracker size default of 16 in $top"

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work"/*.log "$work"/*.sv

# Each case of the run: its cycles a slot from slot 2 on, averaged, and its failed checks
case_figures() {
  awk -F ': ' '
    $2 ~ /^slot cycles / {
      count = split($2, cycles, " ")
      total = 0
      for (s = 5; s <= count; s++) total += cycles[s]
      average = sprintf("%.2f", total / (count - 4))
    }
    $2 ~ /^[0-9]+ of [0-9]+ checks failed$/ {
      split($2, counts, " ")
      printf "%s%s (%s failed)", (cases++ ? ", " : ""), average, counts[1]
    }' "$1"
}

# One size in its own folder, ending with its result line in the folder's file result
run_size() {
  local entries=$1
  local folder=$work/n$entries
  local sources=("${rtl[@]}")
  local status index
  local result=$folder/result

  rm -rf "$folder"
  mkdir -p "$folder" || return
  sed "s/parameter int WRITE_TRACKER_ENTRIES = 16/parameter int WRITE_TRACKER_ENTRIES = $entries/" "$top" > "$folder/zouerat_pss.sv"
  for index in "${!sources[@]}"; do
    [ "${sources[$index]}" = "$top" ] && sources[$index]=$folder/zouerat_pss.sv
  done

  # build, the bench top taking the tracker size as its ENTRIES parameter
  timeout "$timeout_seconds" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --cc --main --exe --build -j "$build_jobs" --Mdir "$folder/obj" --prefix Vbench -o bench \
    --top-module zouerat_pss_tb -GENTRIES="$entries" --x-initial unique --x-assign unique \
    -Itb -Irtl "${models[@]}" "${sources[@]}" "${bench[@]}" > "$folder/build.log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL restore-rate N = $entries: build timed out after $timeout_seconds s, see $folder/build.log" > "$result"
    return
  elif [ "$status" -ne 0 ]; then
    echo "FAIL restore-rate N = $entries: build failed (verilator exit $status), $(grep -m 1 -E "%Error" "$folder/build.log" \
      || tail -1 "$folder/build.log"), see $folder/build.log" > "$result"
    return
  fi

  # run
  timeout "$timeout_seconds" "$folder/obj/bench" +verilator+seed+1 +test=restore_order +period_ns=0.943 \
    > "$folder/run.log" 2>&1
  status=$?
  local summary figures
  summary=$(sed -nE 's/^restore_order: ([0-9]+ checks, [0-9]+ errors).*/\1/p' "$folder/run.log")
  figures=$(case_figures "$folder/run.log")
  if [ "$status" -eq 124 ]; then
    echo "FAIL restore-rate N = $entries: simulation timed out after $timeout_seconds s, see $folder/run.log" > "$result"
  elif [ "$status" -ne 0 ]; then
    echo "FAIL restore-rate N = $entries: bench exit $status, see $folder/run.log" > "$result"
  elif grep -q "^BENCH FAIL" "$folder/run.log"; then
    echo "FAIL restore-rate N = $entries: ${summary:-no check count}, cases at ${figures:-none seen} cycles a slot from slot 2 on, see $folder/run.log" > "$result"
  elif ! grep -q "^BENCH PASS" "$folder/run.log"; then
    echo "FAIL restore-rate N = $entries: no result from the bench, see $folder/run.log" > "$result"
  else
    echo "PASS restore-rate N = $entries: ${summary:-no check count}, cases at ${figures:-none seen} cycles a slot from slot 2 on" > "$result"
  fi
}

# sizes in parallel
for entries in "${sizes[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_size "$entries" &
done
wait

# one result line a size
failed=()
for entries in "${sizes[@]}"; do
  result=$work/n$entries/result
  if [ -s "$result" ]; then
    cat "$result"
  else
    echo "FAIL restore-rate N = $entries: no result line"
  fi
  [ -s "$result" ] && grep -q "^PASS" "$result" || failed+=("$entries")
done
[ "${#failed[@]}" -eq 0 ] || fail "N = ${failed[*]} of ${sizes[*]}"
echo "PASS restore-rate: N = ${sizes[*]}"
