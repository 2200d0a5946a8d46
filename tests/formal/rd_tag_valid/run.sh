#!/bin/bash
# ============================================================================
# run.sh    Proof that tag_lo_valid needs no reload at the first pair
# ============================================================================

TOPIC=rd_tag_valid
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# --wrong also sets tag_lo_valid in reset, which the miter must catch
WRONG=0
if [ "$1" = "--wrong" ]; then
  WRONG=1
  shift
fi
WORK=${1:-$ROOT/build/formal/$TOPIC}
mkdir -p "$WORK"
command -v yosys > /dev/null || { echo "PROOF FAIL $TOPIC: no yosys"; exit 1; }

# Reference copy with the burst lengths of the interface
RTL=$ROOT/rtl/rd_sched.sv
grep -q '^module rd_sched' "$RTL" || { echo "PROOF FAIL $TOPIC: no rd_sched"; exit 1; }
sed 's/^module rd_sched/module rd_sched_gold/' "$RTL" | sed '$d' > "$WORK/gold.sv"
cat >> "$WORK/gold.sv" << 'SV'
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      assume (bank_len[b] >= 12'd768 && bank_len[b] <= 12'd2048 && bank_len[b][7:0] == 8'd0);
    end
  end
endmodule
SV

# Mutant: the first-pair condition stuck at 0 for tag_lo_valid alone
sed -e 's/^module rd_sched/module rd_sched_mutant/' \
    -e 's/^\( *\)tag_lo_valid <= read_lo;/\1tag_lo_valid <= tag_lo_valid || read_lo;/' \
    "$RTL" > "$WORK/mutant.sv"
[ "$(diff "$WORK/gold.sv" "$WORK/mutant.sv" | grep -c '^>.*tag_lo_valid || read_lo')" -eq 1 ] \
  || { echo "PROOF FAIL $TOPIC: mutation not applied"; exit 1; }
if [ $WRONG -eq 1 ]; then
  sed -i "0,/tag_lo_valid <= 1'b0;/s//tag_lo_valid <= 1'b1;/" "$WORK/mutant.sv"
fi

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
