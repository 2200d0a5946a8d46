# ============================================================================
# synth_blackbox.tcl    Partition black boxes without parameters
# ============================================================================

# The netlist keeps N_LAGS on each bdm_part instance, which OpenROAD's
# Verilog reader rejects. The partition is hardened with the value set in
# its own source, so the instance copies are dropped here.
yosys setparam -unset N_LAGS t:bdm_part
