# ============================================================================
# grt_balance.tcl    Clock latencies balanced again on global routes
# ============================================================================

# The tree step tunes the regions, partition pairs and memory branches on
# placement estimates, which miss the detours and layers of the real wires.
# They are measured again here on global routes and moved back to their
# targets with the tree step's own procs. This script is sourced inside a
# proc of the ORFS global route step, so state that procs share is global.

source $::env(BDM_FLOW)/common/clock_balance.tcl
set ::bdm_block [ord::get_db_block]

# The step loads the tree step's SDC as written out, without the flow
# SDC's procs. The flow SDC is read again, so that the port budgets and
# the register latency follow the mean arrival on global routes.
set ::clock_tree_built 1
source $::env(BDM_SDC_FILE)

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The balance estimates with the extraction's layer resistance and the
# corners' capacitance (bdm_clock_layer_rc). On the routed top of release
# 1.1 this brought the global route figures within 0.03 ns of the routed
# ones, against up to 0.18 ns with the platform's table.
set corner_scales {}
foreach {corner scale} $::env(BDM_RC_SCALE) {
  if {$corner in $::env(CORNERS)} {
    lappend corner_scales $corner $scale
  }
}
::bdm_clock_layer_rc $corner_scales

# Delay buffers of the balance sit on the trunks, where a gcell can be
# full, and the incremental router moves only the nets that changed. An
# overflow that it leaves is cleared by routing every net again, with the
# step's own arguments, and the step's antenna repair then runs again on the
# new routes. A full route that still overflows stops the step.
# The router's congestion file is no sign of overflow, since it can list
# layers over capacity while the total overflow is zero. have_routes is
# false for a congested route once congestion is no longer allowed.
proc ::bdm_end_incremental {} {
  global_route -end_incremental -allow_congestion
  grt::set_allow_congestion 0
  if {[grt::have_routes]} {
    return
  }
  puts "Global route: overflow left by the incremental route, every net routed again"
  global_route -congestion_report_file $::global_route_congestion_report \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  if {!$::env(SKIP_ANTENNA_REPAIR)
      && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
    repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
    check_placement -verbose
  }
}

# Every change is routed before it is measured (bdm_estimate), so the
# global router stays in its incremental mode until the balance is legal.
global_route -start_incremental
::bdm_estimate
::bdm_grt_report $::bdm_block "before the balance"

::bdm_balance_clock $::bdm_block
::bdm_end_incremental
estimate_parasitics -global_routing
::bdm_grt_report $::bdm_block "after the balance"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The step repaired setup and hold before this hook, on the clock as the
# tree step left it. The port budgets are taken again and the repair runs
# again, on the platform's table as in the rest of the flow and outside the
# router's incremental mode as in the step. The balance's netlist edits
# leave nets marked for update, which only a placement estimate clears, and
# the repair stops on EST-0104 while any are marked.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BDM_SDC_FILE)
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
::bdm_end_incremental
check_placement -verbose

::bdm_clock_layer_rc $corner_scales
estimate_parasitics -global_routing
::bdm_grt_report $::bdm_block "after the timing repair"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The step's metrics and guides were written before this hook, and
# detailed routing starts only when the metrics' setup slack is within its
# floor.
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
