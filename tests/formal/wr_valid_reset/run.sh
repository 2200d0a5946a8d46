#!/bin/bash
# ============================================================================
# run.sh    Proof that valid_q of wr_ctrl needs no reset
# ============================================================================

TOPIC=wr_valid_reset
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# --wrong also takes the reset of start_q away, which the outputs show
SCRIPT=$HERE/$TOPIC.ys
if [ "$1" = "--wrong" ]; then
  shift
  WORK=${1:-$ROOT/build/formal/$TOPIC.wrong}
  mkdir -p "$WORK"
  sed 's/^connect -port \$driver\$valid_q ALOAD 1.1$/&\nconnect -port $driver$start_q ALOAD 1'"'"'1/' \
    "$SCRIPT" > "$WORK/$TOPIC.ys"
  grep -q 'start_q ALOAD' "$WORK/$TOPIC.ys" || { echo "PROOF FAIL $TOPIC: no wrong property"; exit 1; }
  SCRIPT=$WORK/$TOPIC.ys
else
  WORK=${1:-$ROOT/build/formal/$TOPIC}
  mkdir -p "$WORK"
fi

command -v yosys > /dev/null || { echo "PROOF FAIL $TOPIC: no yosys"; exit 1; }

cd "$ROOT"
TMPDIR=${TMPDIR:-/tmp} timeout 600 yosys -q -l "$WORK/yosys.log" -s "$SCRIPT" > /dev/null 2>&1
status=$?

# A pass needs the induction step proven, not only the base case
if [ $status -eq 0 ] && grep -q 'Induction step proven: SUCCESS!' "$WORK/yosys.log" \
   && grep -q "Removing never-active async load on .driver.valid_q" "$WORK/yosys.log"; then
  echo "PROOF PASS $TOPIC"
  exit 0
fi
echo "PROOF FAIL $TOPIC (yosys exit $status, log $WORK/yosys.log)"
exit 1
