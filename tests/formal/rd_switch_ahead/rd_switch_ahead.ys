# ============================================================================
# rd_switch_ahead.ys    switch_ahead loaded every cycle, equivalence
# ============================================================================

read_slang rtl/bdm_pkg.sv rtl/wr_ctrl.sv gold.sv gold_pair.sv --top sched_pair_gold
read_slang rtl/bdm_pkg.sv rtl/wr_ctrl.sv mutant.sv mutant_pair.sv --top sched_pair_mutant
proc

# The units' own assertions assume the rest of the partition, so only the
# handover checks of the pair stay
chformal -assert -remove t:$assert t:$check %u a:src=*_pair.sv* %d
opt_dff

# Every flip-flop but switch_ahead is compared, and switch_ahead itself
# wherever the demodulation pass reads it
expose -dff sched_pair_gold/w:* sched_pair_gold/w:*switch_ahead %d sched_pair_mutant/w:* sched_pair_mutant/w:*switch_ahead %d
select -clear
async2sync
miter -equiv -flatten -make_assert sched_pair_gold sched_pair_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 6 miter
