# Named check steps with pass and fail counts, sourced by ci.sh and signoff.sh
passed=0
failed=0
declare -A step_pids=()

verdict() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL ($seconds s)"
  fi
  return "$status"
}

step() {
  local name=$1
  shift
  local start=$SECONDS status=0
  echo "== $name"
  "$@" || status=$?
  verdict "$name" "$status" $((SECONDS - start))
}

# Background steps
# A background step writes to its own log under $step_logs, which step_wait
# prints in full before the verdict. The run time is taken inside the job,
# because step_wait may be called long after the job ended.
step_start() {
  local name=$1
  shift
  mkdir -p "$step_logs"
  rm -f "$step_logs/$name.seconds"
  echo "== $name: started, log in $step_logs/$name.log"
  (
    start=$SECONDS
    "$@"
    status=$?
    echo $((SECONDS - start)) > "$step_logs/$name.seconds"
    exit "$status"
  ) > "$step_logs/$name.log" 2>&1 &
  step_pids[$name]=$!
}

step_wait() {
  local name=$1
  local pid=${step_pids[$name]:-}
  local status=0 seconds=0
  echo "== $name"
  if [ -z "$pid" ]; then
    echo "$name was not started"
    status=1
  else
    wait "$pid" || status=$?
    unset "step_pids[$name]"
    cat "$step_logs/$name.log" || status=1
    seconds=$(cat "$step_logs/$name.seconds" 2> /dev/null || echo "?")
  fi
  verdict "$name" "$status" "$seconds"
}

# A step whose input was never made fails without running.
step_skip() {
  local name=$1 reason=$2
  echo "== $name"
  echo "$name not run: $reason"
  verdict "$name" 1 0
}
