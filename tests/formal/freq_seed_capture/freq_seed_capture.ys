# ============================================================================
# freq_seed_capture.ys    sf or nominal loaded without acq_done, equivalence
# ============================================================================

read_slang rtl/bdm_pkg.sv rtl/code_gen.sv gold.sv gold_pair.sv --top seed_pair_gold
read_slang rtl/bdm_pkg.sv rtl/code_gen.sv mutant.sv mutant_pair.sv --top seed_pair_mutant
proc

# Read registers are kept out of the memories, so that they keep their names
# and are compared with the other flip-flops
memory -nordff

# The units' own assertions assume the rest of the partition, so only the
# pipeline and job checks of the pair stay
chformal -assert -remove t:$assert t:$check %u a:src=*_pair.sv* %d
opt_dff

# Logic that reaches no compared output and no check is dropped before the
# flip-flops are exposed
opt_clean

# Every flip-flop is compared but sf, nominal and the shift term. The pair
# checks that sf and nominal equal the acquisition context whenever they are
# read, and its output compares the shift term where it is used.
expose -dff seed_pair_gold/w:* seed_pair_gold/w:u_freq_seed.sf seed_pair_gold/w:u_freq_seed.nominal seed_pair_gold/w:u_freq_seed.shift_term %u %u %d seed_pair_mutant/w:* seed_pair_mutant/w:u_freq_seed.sf seed_pair_mutant/w:u_freq_seed.nominal seed_pair_mutant/w:u_freq_seed.shift_term %u %u %d
select -clear
async2sync
miter -equiv -flatten -make_assert seed_pair_gold seed_pair_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6 miter
