#!/bin/bash
# ============================================================================
# run.sh    Proof that the second pick candidate changes no output
# ============================================================================

TOPIC=ch_rx_pick
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# --wrong moves the mutation to the first candidate, which the next partition
# takes right after the first burst
STEP=2
if [ "$1" = "--wrong" ]; then
  STEP=1
  shift
fi
WORK=${1:-$ROOT/build/formal/$TOPIC}
mkdir -p "$WORK"
command -v yosys > /dev/null || { echo "PROOF FAIL $TOPIC: no yosys"; exit 1; }
command -v python3 > /dev/null || { echo "PROOF FAIL $TOPIC: no python3"; exit 1; }

# Copies of ch_rx with probes, one of them with bit 0 of the candidate
# stuck at 0 where it becomes the pick
python3 - "$ROOT/rtl/ch_rx.sv" "$HERE/pick_pair.sv" "$WORK" $STEP << 'PY' \
  || { echo "PROOF FAIL $TOPIC: copies not made"; exit 1; }
import sys

source, pair, work, step = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
text = open(source).read()
template = open(pair).read()

def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit('%r found %d times' % (old, text.count(old)))
    return text.replace(old, new)

text = replace_once(text, 'module ch_rx (\n', '''module ch_rx (
  output logic [3:0][1:0] probe_avail,
  output logic [7:0]      probe_owed,
  output logic [7:0]      probe_busy,
  output logic [7:0]      probe_released,
  output logic [7:0]      probe_drained,
  output logic [3:0]      probe_fill_bank,
  output logic [3:0]      probe_free_bank,
  output logic [3:0]      probe_free_pin,
  output logic [1:0]      probe_last_part,
  output logic            probe_open,
  output logic            probe_len_known,
  output logic [9:0]      probe_word_count,
  output logic [9:0]      probe_len_words,
  output logic            probe_pin_valid,
  output logic            probe_pin_start,
''')
body, tail = text.rsplit('endmodule', 1)
text = body + '''  assign probe_avail      = avail;
  assign probe_owed       = owed;
  assign probe_busy       = busy;
  assign probe_released   = released;
  assign probe_drained    = drained;
  assign probe_fill_bank  = fill_bank;
  assign probe_free_bank  = free_bank;
  assign probe_free_pin   = free_pin;
  assign probe_last_part  = last_part;
  assign probe_open       = open;
  assign probe_len_known  = len_known;
  assign probe_word_count = word_count;
  assign probe_len_words  = len_words;
  assign probe_pin_valid  = pin_valid;
  assign probe_pin_start  = pin_start;

endmodule''' + tail

mutant = replace_once(text, '        pick       = candidate;\n',
                      "        pick       = (step == %s) ? {candidate[1], 1'b0} : candidate;\n" % step)

for name, unit in (('gold', text), ('mutant', mutant)):
    open('%s/%s.sv' % (work, name), 'w').write(replace_once(unit, 'module ch_rx ', 'module ch_rx_%s ' % name))
    open('%s/%s_pair.sv' % (work, name), 'w').write(
        template.replace('PICK_PAIR', 'pick_pair_' + name).replace('CH_RX', 'ch_rx_' + name))
PY

cp "$HERE/$TOPIC.ys" "$ROOT/rtl/bdm_pkg.sv" "$WORK/"
(cd "$WORK" && TMPDIR=${TMPDIR:-/tmp} timeout 600 \
  yosys -q -l "$WORK/yosys.log" -s "$WORK/$TOPIC.ys" > /dev/null 2>&1)
status=$?

# A pass needs the induction step proven, not only the base case
if [ $status -eq 0 ] && grep -q 'Induction step proven: SUCCESS!' "$WORK/yosys.log"; then
  echo "PROOF PASS $TOPIC"
  exit 0
fi
echo "PROOF FAIL $TOPIC (yosys exit $status, log $WORK/yosys.log)"
exit 1
