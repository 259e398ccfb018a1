#!/usr/bin/env bash
# Checks of every landing: reference model, function, four-state reset simulation, reset paths,
# restore rate at 57 to 64 tracker entries, flow through global placement, floorplan and scan
# targets, early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
step_logs=$build/ci
source scripts/steps.sh

# Threads and jobs
# The counts are fixed, never taken from nproc, so that a run repeats on any
# machine. The flow's 10 threads and the function run's 4 jobs share 15 cores,
# and the early run takes 12 after placement.
export THREADS=${CI_THREADS:-10}
function_jobs=${CI_FUNCTION_JOBS:-4}
early_jobs=${CI_EARLY_JOBS:-12}
echo "ci: $(nproc) cores, load $(cut -d ' ' -f 1-3 /proc/loadavg), flow threads $THREADS"

# Beside the flow
step_start function signoff run signoff/zouerat_pss.toml --only lock,design,bench,coverage,mutants \
  --out "$build/ci/function" -j "$function_jobs"
step_start four-state scripts/four_state.sh
step_start reset-paths make reset-paths
step_start restore-rate make restore-rate

step model python3 model/pss_image.py --self-test

step flow make place-global
flow_status=$?

step_wait function
step_wait four-state
step_wait reset-paths
step_wait restore-rate

# Placed database
if [ "$flow_status" -eq 0 ]; then
  step_start floorplan make check-floorplan
  step_start early signoff run signoff/zouerat_pss.toml --early "$build/place_global.odb" \
    --out "$build/ci/early" -j "$early_jobs"
  step_wait floorplan
  step_wait early
else
  step_skip floorplan "the flow did not reach global placement"
  step_skip early "the flow did not reach global placement"
fi

echo "load at the end: $(cut -d ' ' -f 1-3 /proc/loadavg)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
