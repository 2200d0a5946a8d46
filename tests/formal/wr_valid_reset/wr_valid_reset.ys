# ============================================================================
# wr_valid_reset.ys    valid_q of wr_ctrl without reset, equivalence
# ============================================================================

read_slang rtl/bdm_pkg.sv rtl/wr_ctrl.sv --top wr_ctrl
proc
chformal -remove

# Copy with the reset of valid_q taken away
copy wr_ctrl wr_ctrl_mutant
cd wr_ctrl_mutant
connect -port $driver$valid_q ALOAD 1'1
cd ..
opt_dff

# Every flip-flop but valid_q is compared as an output, so one induction
# step closes the proof. The reset acts on the flop outputs as it does
# asynchronously.
expose -dff wr_ctrl/w:* wr_ctrl/w:valid_q %d wr_ctrl_mutant/w:* wr_ctrl_mutant/w:valid_q %d
select -clear
async2sync
miter -equiv -flatten -make_assert wr_ctrl wr_ctrl_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 8 miter
