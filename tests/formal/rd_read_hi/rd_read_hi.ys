# ============================================================================
# rd_read_hi.ys    Bank 1 high-half read enable stuck high, equivalence
# ============================================================================

read_slang rtl/bdm_pkg.sv gold.sv gold_pair.sv --top read_pair_gold
read_slang rtl/bdm_pkg.sv mutant.sv mutant_pair.sv --top read_pair_mutant
proc

# The units' own assertions assume the rest of the partition, so only the
# handover and BIST checks of the pair stay
chformal -assert -remove t:$assert t:$check %u a:src=*_pair.sv* %d
opt_dff

# Every flip-flop is compared but the read enables, the macro outputs, the
# read registers, the high-half hold and the chip samples. The enables,
# outputs and read registers of the other three halves are compared always,
# the chip samples while chip_valid is high.
expose -dff read_pair_gold/w:* read_pair_gold/w:rd_dout read_pair_gold/w:u_rd_sched.rd_data read_pair_gold/w:u_rd_sched.hold_hi read_pair_gold/w:u_rd_sched.chip_s0 read_pair_gold/w:u_rd_sched.chip_s1 read_pair_gold/w:u_rd_sched.rd_en %u %u %u %u %u %d read_pair_mutant/w:* read_pair_mutant/w:rd_dout read_pair_mutant/w:u_rd_sched.rd_data read_pair_mutant/w:u_rd_sched.hold_hi read_pair_mutant/w:u_rd_sched.chip_s0 read_pair_mutant/w:u_rd_sched.chip_s1 read_pair_mutant/w:u_rd_sched.rd_en %u %u %u %u %u %d
select -clear
async2sync
miter -equiv -flatten -make_assert read_pair_gold read_pair_mutant miter
hierarchy -top miter
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 10 miter
