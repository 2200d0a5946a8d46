# ============================================================================
# steps.sh    Named steps with a logged tally, for ci.sh and signoff.sh
# ============================================================================

passed=0
failed=0
missed=0
summary=()
step_logs=${step_logs:-build/steps}

# A step whose key stands in signoff/pending is a listed miss when it fails.
pending_key() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  local log=$step_logs/$key.log
  local start=$SECONDS
  mkdir -p "$step_logs"
  echo "=== $key: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    summary+=("PASS  $key  $((SECONDS - start)) s")
  elif pending_key "$key"; then
    missed=$((missed + 1))
    summary+=("MISS  $key  (listed in signoff/pending)")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $key  see $log")
  fi
  tail -n 15 "$log"
}

tally() {
  echo
  printf '%s\n' "${summary[@]}"
  echo "$1: $passed passed, $failed failed, $missed listed misses"
  [ "$failed" -eq 0 ]
}
