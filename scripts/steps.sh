# Named check steps with pass and fail counts, sourced by ci.sh and signoff.sh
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
