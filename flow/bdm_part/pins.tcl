# ============================================================================
# pins.tcl    Partition pins on the west side of the logic band
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Logic band
# ----------------------------------------------------------------------------

# The band lies between the top edge of the south macro row and the bottom
# edge of the north row, each with its halo.
set band_bottom 1e9
set band_top -1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {min($band_bottom, [$box yMax] / double($dbu))}]
  } else {
    set band_top [expr {max($band_top, [$box yMin] / double($dbu))}]
  }
}
set band_bottom [expr {$band_bottom + $::env(BDM_MACRO_HALO)}]
set band_top [expr {$band_top - $::env(BDM_MACRO_HALO)}]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# From south to north: memory BIST, scan, soft output, clock and reset,
# loop settings, descriptor and sample words. Each group gets a slice of the
# band edge in proportion to its pin count.
set groups {
  {bist_start bist_busy bist_done bist_fail*}
  {scan_en test_mode scan_in* scan_out*}
  {so_valid so_data* so_last so_ready bank_free}
  {clk rst_n}
  {cfg_*}
  {wr_valid wr_start bd_*}
  {wr_data*}
}

set group_names {}
set total 0
foreach patterns $groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  lappend group_names $names
  incr total [llength $names]
}

set pitch [expr {($band_top - $band_bottom) / $total}]
set start $band_bottom
foreach names $group_names {
  set end [expr {$start + [llength $names] * $pitch}]
  set_io_pin_constraint -pin_names $names -region [format "left:%.2f-%.2f" $start $end]
  puts [format "Pins %4d on the west edge from %8.2f to %8.2f: %s ..." [llength $names] $start $end [lindex $names 0]]
  set start $end
}
