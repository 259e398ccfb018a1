#!/usr/bin/env bash
# Sign-off of the built block: the signoff command in full, recorded, then the
# project's own checks of the targets that it doesn't measure.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
threads=${THREADS:-8}
source scripts/steps.sh

# The whole run ends SIGNOFF PASS, or SIGNOFF OPEN when every miss stands in
# signoff/pending; both count as a completed run here, and the verdict line
# says which.
full_run() {
  signoff run signoff/zouerat_pss.toml --record -j "$threads" | tee "$build/signoff.log"
  local status=${PIPESTATUS[0]}
  grep -E "^SIGNOFF (PASS|OPEN)" "$build/signoff.log" > /dev/null && [ "$status" -eq 0 ]
}

# The sign-off run spends most of its time in single-threaded timing audits,
# so the own checks run beside it; its log is printed in full when it ends.
# The peak IR map takes its instance powers from the run's power check, so
# it waits for the run.
step_logs=$build/signoff_steps
step_start signoff full_run
step floorplan make check-floorplan
step utilization openroad -threads "$threads" -exit -no_init scripts/utilization.tcl
step slvt env VT_DB="$build/finish.odb" openroad -exit -no_init scripts/vt_share.tcl
step clock env CLOCK_DB="$build/finish.odb" CLOCK_SPEF="$build/views" openroad -threads "$threads" -exit -no_init scripts/clock_report.tcl
step four-state scripts/four_state.sh
step reset-paths make reset-paths
step restore-rate make restore-rate
step scan-shift scripts/scan_shift.sh "$build/finish.odb"
step ir-shift make ir-shift
step views make check-views
step_wait signoff
step ir-peak make ir-peak

echo "own checks and sign-off: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
