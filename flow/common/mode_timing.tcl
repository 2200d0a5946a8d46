# ============================================================================
# mode_timing.tcl    One mode at one corner on the final layout
# ============================================================================

set mode   $::env(BDM_TIMING_MODE)
set corner $::env(BDM_TIMING_CORNER)
set spef   $::env(RESULTS_DIR)/6_final_$corner.spef

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The port budgets count from the reference latency of this corner on the
# built tree, so the tree is marked built and the parasitics are in place
# before the SDC is read.
set clock_tree_built 1
set ::bdm_corner $corner
source $::env(BDM_TIMING_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A net whose arrival the SDC has already asked for keeps the reduced model
# of the first reading, which the SDC's port loads do not reach. The SPEF is
# read again to drop it.
read_spef $spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 4 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 4 >> $report

set figures {}
foreach side {max min} {
  lappend figures [expr {[sta::worst_slack_cmd $side] * 1e9}]
  lappend figures [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
}
puts "TIMING $mode $corner $figures"
