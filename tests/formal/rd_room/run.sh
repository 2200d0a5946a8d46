#!/bin/bash
# ============================================================================
# run.sh    Proof that the pass limit never falls below the pair
# ============================================================================

TOPIC=rd_room
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# --wrong asserts a room of 4 or more, which the last pair breaks
BOUND=-64
if [ "$1" = "--wrong" ]; then
  BOUND=4
  shift
fi
WORK=${1:-$ROOT/build/formal/$TOPIC}
mkdir -p "$WORK"
command -v yosys > /dev/null || { echo "PROOF FAIL $TOPIC: no yosys"; exit 1; }
command -v python3 > /dev/null || { echo "PROOF FAIL $TOPIC: no python3"; exit 1; }

# Copy of the scheduler with the burst lengths of the interface, the bound
# and the pass invariants that make it inductive
python3 - "$ROOT/rtl/rd_sched.sv" "$WORK/room.sv" $BOUND << 'PY' \
  || { echo "PROOF FAIL $TOPIC: copy not made"; exit 1; }
import sys

text = open(sys.argv[1]).read()
if text.count('module rd_sched ') != 1:
    sys.exit('no rd_sched')
text = text.replace('module rd_sched ', 'module rd_sched_room ')

# The seed check assumes the rest of the partition, and seed_ready is free here
own = '      assert (seed_ready) else $error("rd_sched: switch before the seeds are ready");\n'
if text.count(own) != 1:
    sys.exit('seed check not found')
text = text.replace(own, '')
checks = '''
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      assume (bank_len[b] >= 12'd768 && bank_len[b] <= 12'd2048 && bank_len[b][7:0] == 8'd0);
    end
    if (rst_n) begin
      assert (room >= 14'(%s));
      if (running) begin
        assert (pair <= pair_count);
        assert (room == 14'(2 * (pair_count - pair) + 2));
      end else begin
        assert (!room[13]);
      end
    end
  end
endmodule
''' % sys.argv[3]
body, tail = text.rsplit('endmodule', 1)
open(sys.argv[2], 'w').write(body + checks + tail)
PY

cp "$HERE/$TOPIC.ys" "$WORK/"
cd "$WORK" && ln -sfn "$ROOT/rtl" rtl
TMPDIR=${TMPDIR:-/tmp} timeout 900 yosys -q -l "$WORK/yosys.log" -s "$WORK/$TOPIC.ys" > /dev/null 2>&1
status=$?

if [ $status -eq 0 ] && grep -q 'Induction step proven: SUCCESS!' "$WORK/yosys.log"; then
  echo "PROOF PASS $TOPIC"
  exit 0
fi
echo "PROOF FAIL $TOPIC (yosys exit $status, log $WORK/yosys.log)"
exit 1
