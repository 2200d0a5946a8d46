# ============================================================================
# bdm_part.flow.sdc    Partition constraints for the flow, scan free
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Slew limit
# A register with a size-1 output drove 0.25 pF at 1.57 ns of slew at the
# slow corner and lost 1.2 ns with the coupling doubled (run 41), and 65
# drivers were above 1.0 ns. The flow's repair therefore keeps every net
# within 1.0 ns, an eighth of the period.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered at the pin on both sides of the
# boundary. A top register near the partition reaches the pin in about
# 0.45 ns clock-to-output plus 0.6 ns of buffered wire at the slow corner,
# and the partition needs about the same from the pin to its register. Of
# the 8.08 ns left after uncertainty, each side therefore gets 4.0 ns, which
# leaves about 3 ns of margin per side when the two are timed flat.

# Reference latency of clk at each corner and its window, in ns
set ::bdm_reference {clk {slow 1.86 typ 1.19 fast 0.82}}
set ::bdm_reference_window 0.10
# The flow reads a copy of this file from its results folder.
set bdm_constraints [file dirname [info script]]
if {[info exists ::env(BDM_CONSTRAINTS)]} {
  set bdm_constraints $::env(BDM_CONSTRAINTS)
}
source [file join $bdm_constraints port_budget.tcl]

set burst_in [get_ports {wr_valid wr_start wr_data* bd_* cfg_* so_ready bist_start}]
set burst_out [get_ports {so_valid so_data* so_last bank_free bist_busy bist_done bist_fail*}]

set_input_delay  {*}[port_budget clk input max 4.0] $burst_in
set_input_delay  {*}[port_budget clk input min 0.0] $burst_in
set_output_delay {*}[port_budget clk output max 4.0] $burst_out
set_output_delay {*}[port_budget clk output min 0.0] $burst_out

# The partition reset is the top's synchronized core reset, so its release
# is timed as a synchronous input (recovery and removal) with the same split.
set_input_delay  {*}[port_budget clk input max 4.0] [get_ports rst_n]
set_input_delay  {*}[port_budget clk input min 0.0] [get_ports rst_n]

# Scan
set_input_delay  {*}[port_budget clk input max 4.0] [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}[port_budget clk input min 0.0] [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}[port_budget clk output max 4.0] [get_ports scan_out*]
set_output_delay {*}[port_budget clk output min 0.0] [get_ports scan_out*]
