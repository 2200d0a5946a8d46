# ============================================================================
# bdm_part.shift.sdc    Partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan enable high on every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode high passes the reset pin straight to the registers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The tester clock is slow enough that half the period on each side of the
# boundary covers the longest chain link between the top and a partition.

set ::bdm_reference {clk {slow 1.86 typ 1.19 fast 0.82}}
set ::bdm_reference_window 0.10
# The flow reads a copy of this file from its results folder.
set bdm_constraints [file dirname [info script]]
if {[info exists ::env(BDM_CONSTRAINTS)]} {
  set bdm_constraints $::env(BDM_CONSTRAINTS)
}
source [file join $bdm_constraints port_budget.tcl]

set inputs [get_ports {rst_n scan_en test_mode scan_in* wr_* bd_* cfg_* so_ready bist_start}]
set outputs [all_outputs]

set_input_delay  {*}[port_budget clk input max 20.0] $inputs
set_input_delay  {*}[port_budget clk input min 0.0]  $inputs
set_output_delay {*}[port_budget clk output max 20.0] $outputs
set_output_delay {*}[port_budget clk output min 0.0]  $outputs
