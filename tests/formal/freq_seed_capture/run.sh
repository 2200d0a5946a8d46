#!/bin/bash
# ============================================================================
# run.sh    Proof that sf and nominal are read only when captured alike
# ============================================================================

TOPIC=freq_seed_capture
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)

# --wrong compares sf and nominal in every cycle, which must fail, because the
# mutant's register follows the acquisition context ahead of acq_done
WRONG=0
if [ "$1" = "--wrong" ]; then
  WRONG=1
  shift
fi
WORK=${1:-$ROOT/build/formal/$TOPIC}
mkdir -p "$WORK"
command -v yosys > /dev/null || { echo "PROOF FAIL $TOPIC: no yosys"; exit 1; }
command -v python3 > /dev/null || { echo "PROOF FAIL $TOPIC: no python3"; exit 1; }

# Copies of the units with probes, and one mutant for each register
python3 - "$ROOT/rtl" "$HERE/seed_pair.sv" "$WORK" $WRONG << 'PY' \
  || { echo "PROOF FAIL $TOPIC: copies not made"; exit 1; }
import os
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

writer = with_probes('wr_ctrl', 'module wr_ctrl (\n', '''  output logic              probe_filling,
  output logic              probe_fill_bank,
  output logic              probe_start_q,
  output logic [11:0]       probe_len_q,
  output logic [2:0]        probe_sf_q,
''', '''  assign probe_filling   = filling_q;
  assign probe_fill_bank = fill_bank_q;
  assign probe_start_q   = start_q;
  assign probe_len_q     = len_q;
  assign probe_sf_q      = sf_q;
''')

sched = with_probes('rd_sched', ') (\n', '''  output logic                probe_running,
  output logic                probe_pass,
  output logic                probe_bank,
  output logic                probe_start,
  output logic                probe_at_switch,
  output logic [11:0]         probe_pair,
  output logic [11:0]         probe_pair_count,
  output logic [11:0]         probe_switch_ahead,
  output logic [11:0]         probe_issue_pair,
  output logic                probe_next_pass,
  output logic [11:0]         probe_next_pair,
  output logic                probe_stage_valid,
  output logic                probe_stage_pass,
  output logic [11:0]         probe_stage_pair,
''', '''  assign probe_running      = running;
  assign probe_pass         = pass;
  assign probe_bank         = bank;
  assign probe_start        = start_acq;
  assign probe_at_switch    = at_switch;
  assign probe_pair         = pair;
  assign probe_pair_count   = pair_count;
  assign probe_switch_ahead = switch_ahead;
  assign probe_issue_pair   = s2_pair;
  assign probe_next_pass    = s1_pass;
  assign probe_next_pair    = s1_pair;
  assign probe_stage_valid  = s0_valid;
  assign probe_stage_pass   = s0_pass;
  assign probe_stage_pair   = s0_pair;
''')

# The lag clock gate becomes the enable of the same flip-flops, which is what
# the gate's latch passes at each rising edge with scan held off.
corr = with_probes('corr_array', ') (\n', '''  output logic               probe_c2_valid,
  output logic               probe_c2_pass,
  output logic [11:0]        probe_c2_pair,
  output logic               probe_c3_valid,
  output logic               probe_c3_pass,
  output logic               probe_c3_last,
  output logic               probe_dump_acq,
  output logic               probe_last_pilot,
  output logic [2:0]         probe_norm_sf,
  output logic               probe_hat_valid,
  output logic               probe_hat_last,
  output logic               probe_energy_final,
  output logic               probe_tree_valid,
  output logic               probe_best_valid,
  output logic [N_LAGS-1:0]  probe_pending,
  output logic               probe_op_valid,
  output logic               probe_mul_valid,
  output logic               probe_prod_armed,
''', '''  assign probe_c2_valid     = c2_valid;
  assign probe_c2_pass      = c2_pass;
  assign probe_c2_pair      = c2_pair;
  assign probe_c3_valid     = c3_valid;
  assign probe_c3_pass      = c3_pass;
  assign probe_c3_last      = c3_dump && c3_k == 4'd0 && c3_symbol == 9'((32 >> acq_sf) - 1);
  assign probe_dump_acq     = acq_dump;
  assign probe_last_pilot   = last_pilot;
  assign probe_norm_sf      = norm_sf;
  assign probe_hat_valid    = hat_valid;
  assign probe_hat_last     = hat_last;
  assign probe_energy_final = energy_final;
  assign probe_tree_valid   = tree_valid;
  assign probe_best_valid   = best_valid;
  assign probe_pending      = pending;
  assign probe_op_valid     = op_valid;
  assign probe_mul_valid    = mul_valid;
  assign probe_prod_armed   = prod_armed;
''')
corr = replace_once(corr, '''  cg_cell u_cg_lags (
    .clk     (clk),
    .enable  (c3_valid || clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );''', '''  assign gclk = c3_valid || clear || !rst_n;''')
corr = replace_once(corr, '''    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i[lag] <= '0;
        acc_q[lag] <= '0;
      end else begin''', '''    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i[lag] <= '0;
        acc_q[lag] <= '0;
      end else if (gclk) begin''')
corr = replace_once(corr, 'always_ff @(posedge gclk) begin', 'always_ff @(posedge clk) if (gclk) begin')

seed = with_probes('freq_seed', ') (\n', '''  output logic [2:0]         probe_state,
  output logic               probe_job_freq,
  output logic [3:0]         probe_count,
  output logic               probe_products_ready,
  output logic               probe_sf_equal,
  output logic               probe_nominal_equal,
  output logic [2:0]         probe_sf,
  output logic [23:0]        probe_nominal,
  output logic [23:0]        probe_shift_term,
''', '''  assign probe_state          = 3'(state);
  assign probe_job_freq       = job_freq;
  assign probe_count          = count;
  assign probe_products_ready = products_ready;
  assign probe_sf_equal       = sf == acq_sf;
  assign probe_nominal_equal  = nominal == acq_freq;
  assign probe_sf             = sf;
  assign probe_nominal        = nominal;
  assign probe_shift_term     = shift_term;
''')

capture = '''    if (acq_done) begin
      sf            <= acq_sf;
      nominal       <= acq_freq;
'''
mutants = {
    'sf': ('''    if (!acq_done) begin
      sf            <= acq_sf;
    end
    if (acq_done) begin
      nominal       <= acq_freq;
''', 'follow_current', 'capture_current'),
    'nominal': ('''    if (!acq_done) begin
      nominal       <= acq_freq;
    end
    if (acq_done) begin
      sf            <= acq_sf;
''', 'capture_current', 'follow_current'),
}
if wrong:
    template = replace_once(template, "assign probe_held = 27'd0;",
                            "assign probe_held = {probe_sf, probe_nominal};")

for register, (mutated, sf_current, nominal_current) in mutants.items():
    folder = '%s/%s' % (work, register)
    os.makedirs(folder, exist_ok=True)
    copies = (('gold', seed, 'capture_current', 'capture_current'),
              ('mutant', replace_once(seed, capture, mutated), sf_current, nominal_current))
    for name, seed_text, sf_flag, nominal_flag in copies:
        units = (('wr_ctrl', writer), ('rd_sched', sched), ('corr_array', corr), ('freq_seed', seed_text))
        text = ''
        for unit, unit_text in units:
            text += replace_once(unit_text, 'module %s ' % unit, 'module %s_%s ' % (unit, name))
        open('%s/%s.sv' % (folder, name), 'w').write(text)
        open('%s/%s_pair.sv' % (folder, name), 'w').write(
            template.replace('SEED_PAIR', 'seed_pair_' + name).replace('WR_CTRL', 'wr_ctrl_' + name)
                    .replace('RD_SCHED', 'rd_sched_' + name).replace('CORR_ARRAY', 'corr_array_' + name)
                    .replace('FREQ_SEED', 'freq_seed_' + name).replace('SF_CURRENT', sf_flag)
                    .replace('NOMINAL_CURRENT', nominal_flag))
PY

status=0
for register in sf nominal; do
  cp "$HERE/$TOPIC.ys" "$WORK/$register/"
  ln -sfn "$ROOT/rtl" "$WORK/$register/rtl"
  (cd "$WORK/$register" && TMPDIR=${TMPDIR:-/tmp} timeout 1200 \
    yosys -q -l "$WORK/$register/yosys.log" -s "$WORK/$register/$TOPIC.ys" > /dev/null 2>&1)
  result=$?
  if [ $result -ne 0 ] || ! grep -q 'Induction step proven: SUCCESS!' "$WORK/$register/yosys.log"; then
    echo "PROOF FAIL $TOPIC $register (yosys exit $result, log $WORK/$register/yosys.log)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PROOF PASS $TOPIC"
  exit 0
fi
echo "PROOF FAIL $TOPIC"
exit 1
