#!/usr/bin/env bash
# Checks of every landing: reference model, function, four-state reset simulation, flow through global
# placement, floorplan and scan targets, early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
jobs=${CI_JOBS:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL"
  fi
}

step model python3 model/pss_image.py --self-test
step function signoff run signoff/zouerat_pss.toml --only lock,design,bench,coverage,mutants --out "$build/ci/function" -j "$jobs"
step four-state scripts/four_state.sh
step flow make place-global
step floorplan make check-floorplan
step early signoff run signoff/zouerat_pss.toml --early "$build/place_global.odb" --out "$build/ci/early" -j "$jobs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
