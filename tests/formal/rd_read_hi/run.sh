#!/bin/bash
# ============================================================================
# run.sh    Proof that bank 1 high-half reads may stay enabled
# ============================================================================

TOPIC=rd_read_hi
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# --wrong compares the bank 1 high-half macro output in every cycle, which
# the miter must catch at the first extra read
WRONG=0
if [ "$1" = "--wrong" ]; then
  WRONG=1
  shift
fi
WORK=${1:-$ROOT/build/formal/$TOPIC}
mkdir -p "$WORK"
command -v yosys > /dev/null || { echo "PROOF FAIL $TOPIC: no yosys"; exit 1; }
command -v python3 > /dev/null || { echo "PROOF FAIL $TOPIC: no python3"; exit 1; }

# Copies of the units with probes, and the mutant
python3 - "$ROOT/rtl" "$HERE/read_pair.sv" "$WORK" $WRONG << 'PY' \
  || { echo "PROOF FAIL $TOPIC: copies not made"; exit 1; }
import sys

rtl, pair, work, wrong = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] == '1'
template = open(pair).read()

def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit('%r found %d times' % (old, text.count(old)))
    return text.replace(old, new)

def with_probes(name, head, ports, probes):
    text = open('%s/%s.sv' % (rtl, name)).read()
    text = replace_once(text, head, head + ports)
    body, tail = text.rsplit('endmodule', 1)
    return body + probes + '\nendmodule' + tail

sched = with_probes('rd_sched', ') (\n', '''  output logic                probe_running,
  output logic                probe_bank,
  output logic                probe_issued_hi,
  output logic [2:0]          probe_fresh,
  output logic [2:0]          probe_stage_bank,
  output logic [2:0]          probe_stage_valid,
  output logic [2:0]          probe_stage_ok,
  output logic [2:0]          probe_stage_need,
  output logic                probe_tag_valid,
  output logic [63:0]         probe_hold_hi,
''', '''  assign probe_running     = running;
  assign probe_bank        = bank;
  assign probe_fresh       = {s0_fresh[1], s1_fresh[1], s2_fresh[1]};
  assign probe_stage_bank  = {s0_bank, s1_bank, s2_bank};
  assign probe_stage_valid = {s0_valid, nx_valid, issue_valid};
  assign probe_tag_valid   = tag_hi_valid;
  assign probe_hold_hi     = hold_hi;

  // High half taken by the chip unpack, per stage
  function automatic logic takes_hi(input logic [1:0] lanes, input logic [2:0] select);
    logic [2:0] next;
    next = select + 3'd1;
    return (lanes[0] && select[2]) || (lanes[1] && next[2]);
  endfunction

  assign probe_stage_need = {takes_hi(s0_inside, s0_select), takes_hi(s1_inside, s1_select),
                             takes_hi(s2_inside, s2_select)};

  // Pairs issued outside a clear, down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_issued_hi <= 1'b0;
      probe_stage_ok  <= '0;
    end else begin
      probe_issued_hi <= !clear && read_hi && bank;
      probe_stage_ok  <= {probe_stage_ok[1:0], !clear};
    end
  end
''')
writer = with_probes('wr_ctrl', 'module wr_ctrl (\n', '''  output logic              probe_filling,
  output logic              probe_fill_bank,
''', '''  assign probe_filling   = filling_q;
  assign probe_fill_bank = fill_bank_q;
''')
bist = with_probes('mbist', 'module mbist (\n', '''  output logic             probe_state,
  output logic [1:0]       probe_check,
''', '''  assign probe_check = {check2_q, check1_q};
  assign probe_state = ((state_q == IDLE) == !bist_busy)
      && (mem_bist_en == (state_q inside {ENTER, RUN, DRAIN}))
      && (!mem_bist_men || state_q == RUN);
''')

issue = "rd_en        <= {read_hi && bank, read_lo && bank, read_hi && !bank, read_lo && !bank};"
mutated = "rd_en        <= {1'b1, read_lo && bank, read_hi && !bank, read_lo && !bank};"
if wrong:
    template = replace_once(template, "shared_out ? rd_dout[3] : 64'd0", "rd_dout[3]")

for name, source in (('gold', sched), ('mutant', replace_once(sched, issue, mutated))):
    units = (('rd_sched', source), ('wr_ctrl', writer), ('mbist', bist))
    text = ''
    for unit, unit_text in units:
        text += replace_once(unit_text, 'module %s ' % unit, 'module %s_%s ' % (unit, name))
    open('%s/%s.sv' % (work, name), 'w').write(text)
    open('%s/%s_pair.sv' % (work, name), 'w').write(
        template.replace('READ_PAIR', 'read_pair_' + name).replace('RD_SCHED', 'rd_sched_' + name)
                .replace('WR_CTRL', 'wr_ctrl_' + name).replace('MBIST', 'mbist_' + name))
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
