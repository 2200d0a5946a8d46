# ============================================================================
# macros.tcl    Bank macro rows facing the logic band
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 903 "Expected four bank macros, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Bank 0 is the north row in R0, with its pins facing south. Bank 1 is the
# south row in MX, with its pins facing north. The low half of each bank
# stands at the west end, next to the partition pins.
foreach inst $banks {
  set name [$inst getName]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {![regexp {u_bank([01])_(lo|hi)} $name -> bank half]} {
    utl::error FLW 904 "Bank macro $name has no u_bankN_lo or u_bankN_hi in its name"
  }
  set x [expr {$half eq "lo" ? $core_left : $core_right - $width}]
  if {$bank == 0} {
    set y [expr {$core_top - $height}]
    set orientation R0
  } else {
    set y $core_bottom
    set orientation MX
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Macro %-28s %-2s at %8.2f %8.2f" $name $orientation $x $y]
}
