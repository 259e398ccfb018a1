#!/usr/bin/env bash
# Checks of every landing: reference model, function, four-state reset simulation, flow through global
# placement, floorplan and scan targets, early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
jobs=${CI_JOBS:-8}
source scripts/steps.sh

step model python3 model/pss_image.py --self-test
step function signoff run signoff/zouerat_pss.toml --only lock,design,bench,coverage,mutants --out "$build/ci/function" -j "$jobs"
step four-state scripts/four_state.sh
step flow make place-global
step floorplan make check-floorplan
step early signoff run signoff/zouerat_pss.toml --early "$build/place_global.odb" --out "$build/ci/early" -j "$jobs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
