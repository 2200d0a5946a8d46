# ============================================================================
# final_report.tcl    Timing at each corner on its own parasitics
# ============================================================================

# The kit's extraction rules are nominal. Each corner reads a copy of the
# SPEF with its capacitance scaled, as sign-off extracts them.
set nominal $::env(RESULTS_DIR)/6_final.spef
foreach {corner scale} $::env(BDM_RC_SCALE) {
  set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $scaled
  read_spef -corner $corner $scaled
}

set report $::env(REPORTS_DIR)/6_corners.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# ----------------------------------------------------------------------------
# Summary by corner
# ----------------------------------------------------------------------------

puts [format "%-8s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach {corner scale} $::env(BDM_RC_SCALE) {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {[sta::worst_slack_scene $corner $side] * 1e9}]
    lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
  }
  puts [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner {*}$figures]
}
