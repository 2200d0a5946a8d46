# ============================================================================
# floorplan.tcl    Top outline around the four placed partitions
# ============================================================================

source $::env(BDM_FLOW)/common/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition [[ord::get_db] findMaster bdm_part]
if {$partition eq "NULL"} {
  utl::error FLW 920 "The bdm_part abstract is not loaded"
}
set part_width [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two partitions stand on each side of the spine with a channel between
# them, under the north strip. The west and east die margins carry a
# TopMetal1 strap of each rail, and the south margin the edge strap of
# TopMetal2.
set margin $::env(BDM_DIE_MARGIN)
set die_width [expr {2 * $margin + 2 * $part_width + $::env(BDM_SPINE_WIDTH)}]
set die_height [expr {$margin + 2 * $part_height + $::env(BDM_CHANNEL) + $::env(BDM_STRIP_HEIGHT)}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

# Top cells against the strip and the spine, the rows that the halos leave
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set halo $::env(BDM_MACRO_HALO)
set strip_area [expr {$die_width * ($::env(BDM_STRIP_HEIGHT) - $halo)}]
set spine_area [expr {($::env(BDM_SPINE_WIDTH) - 2 * $halo) * ($die_height - $::env(BDM_STRIP_HEIGHT))}]

puts [format "Outline: partition %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, top cells %.0f um2 in %.0f um2 of strip and spine" \
  $part_width $part_height $die_width $die_height $aspect $cell_area [expr {$strip_area + $spine_area}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
unset -nocomplain ::env(CORE_UTILIZATION)
