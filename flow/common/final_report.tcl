# ============================================================================
# final_report.tcl    Timing of each mode and corner, as sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Each corner gets a copy of the
# SPEF with its capacitance scaled, as sign-off extracts them.
set nominal $::env(RESULTS_DIR)/6_final.spef
foreach {corner scale} $::env(BDM_RC_SCALE) {
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $::env(RESULTS_DIR)/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------

# This session holds the flow's SDC, which sets no mode. It times the
# test-mode reset bypass against the functional reset bound (0.58 ns worse
# than sign-off on run 14), and its port budgets keep the reference pins
# chosen before routing. Each mode is timed instead on its own SDC in a
# fresh session with one corner loaded.
set session [file join [file dirname [info script]] mode_timing.tcl]
set figures {}
foreach mode $::env(BDM_MODES) {
  foreach {corner scale} $::env(BDM_RC_SCALE) {
    set ::env(BDM_TIMING_MODE)   $mode
    set ::env(BDM_TIMING_CORNER) $corner
    set ::env(BDM_TIMING_SDC)    $::env(BDM_CONSTRAINTS)/$::env(DESIGN_NAME).$mode.sdc
    set log $::env(LOG_DIR)/6_timing_${mode}_$corner.log
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $session > $log 2>@1
    set text [read [set channel [open $log]]]
    close $channel
    if {![regexp -line "^TIMING $mode $corner (.*)\$" $text -> found]} {
      error "final report: no timing for $mode at $corner, see $log"
    }
    lappend figures [list $mode $corner {*}$found]
  }
}

# ----------------------------------------------------------------------------
# Summary and paths
# ----------------------------------------------------------------------------

set table [list [format "%-6s %-6s %10s %10s %10s %10s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]]
foreach row $figures {
  lappend table [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
puts [join $table \n]

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
puts $report [join $table \n]
foreach row $figures {
  lassign $row mode corner
  set paths [open $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt]
  puts $report "\n[string repeat = 78]\n$mode mode, $corner corner\n[string repeat = 78]\n"
  puts $report [read $paths]
  close $paths
}
close $report
