# ============================================================================
# rd_tag_valid.ys    tag_lo_valid of rd_sched at the first pair, equivalence
# ============================================================================

read_slang rtl/bdm_pkg.sv gold.sv --top rd_sched_gold -G N_LAGS=6
read_slang rtl/bdm_pkg.sv mutant.sv --top rd_sched_mutant -G N_LAGS=6
proc
chformal -assert -remove
opt_dff

# Every flip-flop of both copies is compared, tag_lo_valid included
expose -dff rd_sched_gold/w:* rd_sched_mutant/w:*
select -clear
async2sync
miter -equiv -flatten -make_assert rd_sched_gold rd_sched_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6 miter
