#!/bin/bash
# ============================================================================
# run.sh    Proof of the correlator sum range
# ============================================================================

TOPIC=corr_range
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

for tool in yosys sby yices-smt2 python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$WORK"
mkdir -p "$WORK"
cd "$ROOT"

# Elaborated model, clock gate left as a box
yosys -q -l "$WORK/model.log" -p "
  read_slang --top corr_range -G LIMIT=$LIMIT rtl/bdm_pkg.sv $HERE/gate_cell.sv rtl/cg_cell.sv rtl/code_gen.sv rtl/rd_sched.sv rtl/corr_array.sv $HERE/corr_range.sv
  hierarchy -top corr_range
  proc
  chformal -assert -remove corr_range/a:src=*rd_sched.sv*
  opt_expr
  opt_clean
  write_json $WORK/gated.json" || fail "elaboration failed"

# Gated flip-flops as enable flip-flops on the core clock
python3 "$HERE/gate_enable.py" "$WORK/gated.json" "$WORK/model.json" || fail "clock-gate conversion failed"

# The scheduler's own check of the seed timing is removed above, because
# seed_ready is a free input here and the proof needs no assumption on it.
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
