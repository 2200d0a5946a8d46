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

# A group of steps in the background: FUNCTION runs its steps in a subshell,
# which leaves its tally in step_logs; join_groups waits for every group and
# adds their tallies. A group that leaves no tally counts as one failure.
group_names=()

group() {
  local name=$1
  shift
  mkdir -p "$step_logs"
  rm -f "$step_logs/group_$name".*
  (
    passed=0
    failed=0
    missed=0
    summary=()
    "$@"
    printf '%s\n' "${summary[@]}" >"$step_logs/group_$name.summary"
    echo "$passed $failed $missed" >"$step_logs/group_$name.counts"
  ) >"$step_logs/group_$name.out" 2>&1 &
  group_names+=("$name")
}

join_groups() {
  wait
  local name counts
  for name in "${group_names[@]}"; do
    counts=$step_logs/group_$name.counts
    if [ -s "$counts" ]; then
      read -r p f m <"$counts"
      passed=$((passed + p))
      failed=$((failed + f))
      missed=$((missed + m))
      mapfile -t lines <"$step_logs/group_$name.summary"
      summary+=("${lines[@]}")
    else
      failed=$((failed + 1))
      summary+=("FAIL  group $name left no tally, see $step_logs/group_$name.out")
    fi
  done
  group_names=()
}
