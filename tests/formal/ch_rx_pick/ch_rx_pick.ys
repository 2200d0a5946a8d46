# ============================================================================
# ch_rx_pick.ys    Second pick candidate of ch_rx, equivalence
# ============================================================================

read_slang bdm_pkg.sv gold.sv gold_pair.sv --top pick_pair_gold
read_slang bdm_pkg.sv mutant.sv mutant_pair.sv --top pick_pair_mutant
proc
opt_clean

# Every flip-flop is compared, those of the port and of its neighbours, so
# one induction step closes the proof once the checks of the pair hold. The
# reset acts on the flop outputs as it does asynchronously.
expose -dff pick_pair_gold/w:* pick_pair_mutant/w:*
select -clear
async2sync
miter -equiv -flatten -make_assert pick_pair_gold pick_pair_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 12 miter
