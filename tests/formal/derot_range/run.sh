#!/bin/bash
# ============================================================================
# run.sh    Proof of the derotator output range
# ============================================================================

TOPIC=derot_range
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
WORK=${WORK:-$ROOT/build/formal/$TOPIC}
LIMIT=${LIMIT:-180}
TIMEOUT=${TIMEOUT:-600}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "$TOPIC: $1"
  echo "PROOF FAIL $TOPIC"
  exit 1
}

for tool in yosys sby yices-smt2; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$WORK"
mkdir -p "$WORK"
cd "$ROOT"

# The scheduler's own check of the seed timing is removed, because
# seed_ready is a free input here and the proof needs no assumption on it.
yosys -q -l "$WORK/model.log" -p "
  read_slang --top derot_range -G LIMIT=$LIMIT rtl/bdm_pkg.sv rtl/rd_sched.sv rtl/nco.sv rtl/derot.sv $HERE/derot_range.sv
  hierarchy -top derot_range
  proc
  chformal -assert -remove derot_range/a:src=*rd_sched.sv*
  write_json $WORK/model.json" || fail "elaboration failed"

cp "$HERE/$TOPIC.sby" "$WORK/"
cd "$WORK"
timeout "$TIMEOUT" sby -f -d proof $TOPIC.sby > sby.log 2>&1
status=$?

tail -n 4 sby.log
if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" sby.log && grep -q "successful proof by k-induction" sby.log; then
  echo "PROOF PASS $TOPIC"
  exit 0
fi
[ $status -eq 124 ] && echo "$TOPIC: time-out after $TIMEOUT s"
echo "PROOF FAIL $TOPIC"
exit 1
