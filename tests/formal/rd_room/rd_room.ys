# ============================================================================
# rd_room.ys    Sample room of the pass never below -64, induction
# ============================================================================

read_slang rtl/bdm_pkg.sv room.sv --top rd_sched_room -G N_LAGS=6
proc
opt_dff
async2sync
hierarchy -top rd_sched_room
sat -verify -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4 rd_sched_room
