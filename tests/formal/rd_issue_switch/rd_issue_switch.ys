# ============================================================================
# rd_issue_switch.ys    issue_switch loaded during clear, equivalence
# ============================================================================

read_slang rtl/bdm_pkg.sv rtl/costas.sv gold.sv gold_pair.sv --top loop_pair_gold
read_slang rtl/bdm_pkg.sv rtl/costas.sv mutant.sv mutant_pair.sv --top loop_pair_mutant
proc

# The units' own assertions assume the rest of the partition, so only the
# pipeline checks of the pair stay
chformal -assert -remove t:$assert t:$check %u a:src=*_pair.sv* %d
opt_dff

# Every flip-flop is compared but the switch flags and the loop state, which
# are compared where they are used
expose -dff loop_pair_gold/w:* loop_pair_gold/w:u_rd_sched.issue_switch loop_pair_gold/w:u_rd_sched.nx_switch loop_pair_gold/w:u_costas.theta loop_pair_gold/w:u_costas.freq_int %u %u %u %d loop_pair_mutant/w:* loop_pair_mutant/w:u_rd_sched.issue_switch loop_pair_mutant/w:u_rd_sched.nx_switch loop_pair_mutant/w:u_costas.theta loop_pair_mutant/w:u_costas.freq_int %u %u %u %d
select -clear
async2sync
miter -equiv -flatten -make_assert loop_pair_gold loop_pair_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 8 miter
