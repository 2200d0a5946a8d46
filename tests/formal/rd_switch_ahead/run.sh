#!/bin/bash
# ============================================================================
# run.sh    Proof that switch_ahead may be loaded in every cycle
# ============================================================================

TOPIC=rd_switch_ahead
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# --wrong loads symbol_mask in every cycle as well, which the miter must catch
WRONG=0
if [ "$1" = "--wrong" ]; then
  WRONG=1
  shift
fi
WORK=${1:-$ROOT/build/formal/$TOPIC}
mkdir -p "$WORK"
command -v yosys > /dev/null || { echo "PROOF FAIL $TOPIC: no yosys"; exit 1; }
command -v python3 > /dev/null || { echo "PROOF FAIL $TOPIC: no python3"; exit 1; }

# Copies of the scheduler with probes, and the mutant
python3 - "$ROOT/rtl/rd_sched.sv" "$HERE/sched_pair.sv" "$WORK" $WRONG << 'PY' \
  || { echo "PROOF FAIL $TOPIC: copies not made"; exit 1; }
import sys

rtl, pair, work, wrong = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] == '1'
text = open(rtl).read()
template = open(pair).read()

def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit('%r found %d times' % (old, text.count(old)))
    return text.replace(old, new)

ports = '''  output logic [11:0]         probe_switch,
  output logic                probe_running,
  output logic                probe_bank,
  output logic                probe_consistent,
'''
probes = '''  assign probe_switch     = (running && pass == DEMOD) ? switch_ahead : 12'd0;
  assign probe_running    = running;
  assign probe_bank       = bank;
  assign probe_consistent = !(running && pass == DEMOD)
      || switch_ahead == ((next_sf < 3'd2) ? 12'd64 : (12'd16 << next_sf)) - 12'(PROMPT / 2 + 1);

endmodule
'''
base = replace_once(text, ') (\n', ') (\n' + ports)
body, tail = base.rsplit('endmodule', 1)
base = body + probes + tail

load = '''    end else if (at_last && pass == ACQ) begin
      symbol_mask  <= 8'((16 << next_sf) - 1);
      switch_ahead <='''
mutated = '''    end else begin
      if (at_last && pass == ACQ)
        symbol_mask  <= 8'((16 << next_sf) - 1);
      switch_ahead <='''
if wrong:
    mutated = '''    end else begin
      symbol_mask  <= 8'((16 << next_sf) - 1);
      switch_ahead <='''

for name, source in (('gold', base), ('mutant', replace_once(base, load, mutated))):
    module = 'rd_sched_' + name
    open('%s/%s.sv' % (work, name), 'w').write(
        replace_once(source, 'module rd_sched ', 'module %s ' % module))
    open('%s/%s_pair.sv' % (work, name), 'w').write(
        template.replace('SCHED_PAIR', 'sched_pair_' + name).replace('RD_SCHED', module))
PY

cp "$HERE/$TOPIC.ys" "$WORK/"
cd "$WORK" && ln -sfn "$ROOT/rtl" rtl
TMPDIR=${TMPDIR:-/tmp} timeout 1200 yosys -q -l "$WORK/yosys.log" -s "$WORK/$TOPIC.ys" > /dev/null 2>&1
status=$?

if [ $status -eq 0 ] && grep -q 'Induction step proven: SUCCESS!' "$WORK/yosys.log"; then
  echo "PROOF PASS $TOPIC"
  exit 0
fi
echo "PROOF FAIL $TOPIC (yosys exit $status, log $WORK/yosys.log)"
exit 1
