# ============================================================================
# macros.tcl    Partitions around the spine, memories in the strip
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

set margin $::env(BDM_DIE_MARGIN)
set partition [[ord::get_db] findMaster bdm_part]
set part_width [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]
set spine_left [expr {$margin + $part_width}]
set spine_right [expr {$spine_left + $::env(BDM_SPINE_WIDTH)}]

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  puts [format "Macro %-32s %-2s at %8.2f %8.2f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition pins are on its west edge in R0. West of the spine it is
# mirrored (MY), so both columns face the spine.
set south_row $margin
set north_row [expr {$margin + $part_height + $::env(BDM_CHANNEL)}]
set east_column $spine_right
set slots [dict create \
  u_part0 [list $margin      $north_row MY] \
  u_part1 [list $east_column $north_row R0] \
  u_part2 [list $margin      $south_row MY] \
  u_part3 [list $east_column $south_row R0]]

set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "bdm_part"} {
    place $inst {*}[dict get $slots [$inst getName]]
    incr placed
  }
}
if {$placed != 4} {
  utl::error FLW 921 "Expected four partitions, placed $placed"
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Both stand against the north edge with their pins facing south, the
# descriptor table west of the spine and the soft-output buffer east of it.
# The north pins lie between them, above the spine.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set width [expr {double([$master getWidth]) / $dbu}]
  switch [$master getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist {
      place $inst [expr {$spine_left - $width}] [expr {$core_top - $height}] R0
    }
    RM_IHPSG13_1P_512x32_c2_bm_bist {
      place $inst $spine_right [expr {$core_top - $height}] R0
    }
  }
}
