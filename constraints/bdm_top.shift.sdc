# ============================================================================
# bdm_top.shift.sdc    Top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan enable high on every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode high passes both reset pins straight to the registers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# No chain crosses between the two clock trees, and the tester may pulse
# them apart, so the functional crossing bound is kept in shift as well.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The trees are not balanced against each other, so no hold check applies between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# Bits 31:30 of so_data are tied low inside the partition, so its timing
# model has no arc to them. The constant is stated here, because the
# so_collect registers that capture them would otherwise be unconstrained.
set_case_analysis 0 [get_pins {u_part*/so_data[30] u_part*/so_data[31]}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Reference latencies of both clocks at each corner and their window, in ns
set ::bdm_reference {
  clk      {slow 3.10 typ 1.98 fast 1.37}
  ring_clk {slow 0.39 typ 0.25 fast 0.17}
}
set ::bdm_reference_window 0.10
# The flow reads a copy of this file from its results folder.
set bdm_constraints [file dirname [info script]]
if {[info exists ::env(BDM_CONSTRAINTS)]} {
  set bdm_constraints $::env(BDM_CONSTRAINTS)
}
source [file join $bdm_constraints port_budget.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester drives every pin from the shift clock of its domain, with half
# the period on each side of the pin.
set core_in [get_ports {rst_n scan_en test_mode ch_data* ch_valid ch_start ch_tag* desc_valid desc_addr* desc_data* dec_ready}]
set core_out [get_ports {ch_credit dec_data* dec_valid dec_last desc_ready}]
set ring_in [get_ports {ring_rst_n ring_rx_data* ring_rx_valid scan_in[40]}]
set ring_out [get_ports {ring_tx_data* ring_tx_valid scan_out[40]}]
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}[port_budget clk input max 20.0] $core_in
set_input_delay  {*}[port_budget clk input min 0.0]  $core_in
set_output_delay {*}[port_budget clk output max 20.0] $core_out
set_output_delay {*}[port_budget clk output min 0.0]  $core_out
set_input_delay  {*}[port_budget ring_clk input max 20.0] $ring_in
set_input_delay  {*}[port_budget ring_clk input min 0.0]  $ring_in
set_output_delay {*}[port_budget ring_clk output max 20.0] $ring_out
set_output_delay {*}[port_budget ring_clk output min 0.0]  $ring_out
