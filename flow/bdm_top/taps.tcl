# ============================================================================
# taps.tcl    Top supply taps on TopMetal2
# ============================================================================

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Five VDD and five VSS taps on TopMetal2 are the only supply pins: three on
# the north edge, above the spine and above each north partition, and two on
# the south edge, either side of the spine foot. Each tap is a pin shape on
# the outermost TopMetal2 strap of its rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set topmetal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set tap_width 30.0

set partition [[ord::get_db] findMaster bdm_part]
set part_width [expr {double([$partition getWidth]) / $dbu}]
set spine_left [expr {$::env(BDM_DIE_MARGIN) + $part_width}]
set spine_right [expr {$spine_left + $::env(BDM_SPINE_WIDTH)}]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set north_taps [list [expr {$::env(BDM_DIE_MARGIN) + $part_width / 2}] $spine_middle \
  [expr {$spine_right + $part_width / 2}]]
set south_taps [list [expr {$spine_left - $tap_width}] [expr {$spine_right + $tap_width}]]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set lowest {}
  set highest {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $topmetal2 || [$box isVia]} {
        continue
      }
      if {$lowest eq "" || [$box yMin] < [lindex $lowest 0]} {
        set lowest [list [$box yMin] [$box yMax]]
      }
      if {$highest eq "" || [$box yMax] > [lindex $highest 1]} {
        set highest [list [$box yMin] [$box yMax]]
      }
    }
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  # pdngen leaves pin shapes at the strap ends, which are not taps.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial

  foreach {centers strap} [list $north_taps $highest $south_taps $lowest] {
    foreach center $centers {
      set pin [odb::dbBPin_create $bterm]
      set x0 [expr {round(($center - $tap_width / 2) * $dbu)}]
      set x1 [expr {round(($center + $tap_width / 2) * $dbu)}]
      odb::dbBox_create $pin $topmetal2 $x0 [lindex $strap 0] $x1 [lindex $strap 1]
      $pin setPlacementStatus FIRM
    }
  }
}
