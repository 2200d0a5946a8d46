# ============================================================================
# bdm_top.flow.sdc    Top constraints for the flow, scan free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 50.0  [get_ports ring_clk]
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

# Slew limit
# With the coupling doubled, setup fell from +0.272 ns to -1.904 ns on a
# path that crosses the top through three weak drivers of long wires, at
# 1.11, 1.37 and 0.83 ns of slew at nominal coupling (run 43); 613 drivers
# were above 0.8 ns. The flow's repair therefore keeps every net of the top
# within 0.8 ns, under a tenth of the period, a little tighter than in the
# partition, since the top's paths run several long wires in series.
set_max_transition 0.8 [current_design]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The settings and status buses are held while a toggle crosses through a
# two-flop synchronizer, so each bus needs only to settle within one core
# period of its launch. Both directions keep that bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no phase relation, so no hold check applies between them.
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
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and reach only their two-stage synchronizers
# in the north strip. Assertion is bounded to half the period of the clock
# that the synchronizer runs on.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Release is resynchronized, so the raw pins have no hold relation to a clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Channelizer port
# ----------------------------------------------------------------------------

set channel_in [get_ports {ch_data* ch_valid ch_start ch_tag*}]

set_input_delay  {*}[port_budget clk input max 5.4] $channel_in
set_input_delay  {*}[port_budget clk input min 0.0] $channel_in
set_output_delay {*}[port_budget clk output max 5.4] [get_ports ch_credit]
set_output_delay {*}[port_budget clk output min 0.0] [get_ports ch_credit]

# ----------------------------------------------------------------------------
# Decoder link
# ----------------------------------------------------------------------------

set decoder_out [get_ports {dec_data* dec_valid dec_last}]

set_input_delay  {*}[port_budget clk input max 3.7] [get_ports dec_ready]
set_input_delay  {*}[port_budget clk input min 0.0] [get_ports dec_ready]
set_output_delay {*}[port_budget clk output max 3.7] $decoder_out
set_output_delay {*}[port_budget clk output min 0.0] $decoder_out

# ----------------------------------------------------------------------------
# Descriptor port
# ----------------------------------------------------------------------------

set descriptor_in [get_ports {desc_valid desc_addr* desc_data*}]

set_input_delay  {*}[port_budget clk input max 3.3] $descriptor_in
set_input_delay  {*}[port_budget clk input min 0.0] $descriptor_in
set_output_delay {*}[port_budget clk output max 3.3] [get_ports desc_ready]
set_output_delay {*}[port_budget clk output min 0.0] [get_ports desc_ready]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set ring_in [get_ports {ring_rx_data* ring_rx_valid}]
set ring_out [get_ports {ring_tx_data* ring_tx_valid}]

set_input_delay  {*}[port_budget ring_clk input max 25.0] $ring_in
set_input_delay  {*}[port_budget ring_clk input min 0.0]  $ring_in
set_output_delay {*}[port_budget ring_clk output max 25.0] $ring_out
set_output_delay {*}[port_budget ring_clk output min 0.0]  $ring_out

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 39 run on clk and chain 40 on ring_clk. The scan pins are
# static in functional operation, so they get a quarter of the period of
# their clock, which leaves a partition its own 4.0 ns at its scan pins.
set scan_core_in [get_ports {scan_en test_mode}]
set scan_core_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_ring_in [get_ports {scan_in[40]}]
set scan_ring_out [get_ports {scan_out[40]}]

set_input_delay  {*}[port_budget clk input max 2.0] $scan_core_in
set_input_delay  {*}[port_budget clk input min 0.0] $scan_core_in
set_output_delay {*}[port_budget clk output max 2.0] $scan_core_out
set_output_delay {*}[port_budget clk output min 0.0] $scan_core_out
set_input_delay  {*}[port_budget ring_clk input max 12.5] $scan_ring_in
set_input_delay  {*}[port_budget ring_clk input min 0.0]  $scan_ring_in
set_output_delay {*}[port_budget ring_clk output max 12.5] $scan_ring_out
set_output_delay {*}[port_budget ring_clk output min 0.0]  $scan_ring_out
