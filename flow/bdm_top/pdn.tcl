# ============================================================================
# pdn.tcl    Top power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# The workload of 180 mW at 1.2 V draws 150 mA a rail. The top's share of
# the drop is 1.2% (14.4 mV) at that current, and current density is held
# at 1.25 times it (190 mA). Supply enters at three north and two south
# taps on TopMetal2. A partition is fed only where the TopMetal2 straps
# cross its TopMetal1 pins, so the current of all four partitions (139 mA)
# runs north-south in TopMetal1 outside them, in the spine and the die
# margins.
#
# Spine: the 2,514 um from the south edge to the strip carry a load spread
# along them and are fed from both ends, so the drop at mid-height is
# I * R / 8 = 139 mA * 0.021 * 2,514 um / W / 8 = 917 / W mV, for W um of
# TopMetal1 a rail. The ends sit about 2 mV down, where the tap current
# gathers into the spine. W = 90 um gives 10.2 mV, or about 12.2 mV in all,
# which leaves 15% of the 14.4 mV. Three straps of 30 um a rail fill 64% of
# the spine, below the 70% density limit of TopMetal1. The 18 um gaps
# between them are left for signals. A strap closer than about 4 um to the
# partition obstruction is dropped by pdngen.
#
# Margins: each 20 um die margin holds one 7 um strap of each rail, 2 um
# from the partition obstruction. They feed the far side of each partition
# and take about 1 mV off the peak.
#
# TopMetal2: 20 um straps at a 60 um pitch cover 67% of the layer, at its
# density limit. The mesh spreads the current over the partitions with less
# than 1 mV of drop. Wider straps at a wider pitch gain under 1 mV but move
# the outer strap of one rail too far from the edge for its taps.
#
# Electromigration at 190 mA: the solved grid reads at most 12% of the 70%
# limit on TopMetal1, 22% on TopMetal2 and 4% on the TopVia2 arrays.
set spine_pairs      3
set spine_width      30.0
set spine_clearance  4.0
set margin_width     7.0
set margin_spacing   2.0
set margin_clearance 2.0
set topmetal2_width  20.0
set topmetal2_pitch  60.0
set edge_clearance   2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set partition [[ord::get_db] findMaster bdm_part]
set spine_left [expr {$::env(BDM_DIE_MARGIN) + double([$partition getWidth]) / $dbu}]

# pdngen centres the first strap of a pair half a pitch after the offset.
# The pitch is rounded down to 20 nm so that the spacing stays on the grid.
set spine_pitch [expr {floor(($::env(BDM_SPINE_WIDTH) - 2 * $spine_clearance - $spine_width) / ($spine_pairs - 0.5) * 50) / 50}]
set spine_offset [expr {round(fmod($spine_left + $spine_clearance + ($spine_width + $spine_pitch) / 2, $spine_pitch) * 200) / 200.0}]
set margin_pitch [expr {2 * ($margin_width + $margin_spacing)}]
set west_offset [expr {$margin_clearance + ($margin_width - $margin_pitch) / 2}]
set east_offset [expr {round(($die_width - $::env(BDM_DIE_MARGIN) + $west_offset) * 200) / 200.0}]

# The TopMetal2 pitch is stretched to fit a whole number of half pitches
# between the outermost straps, so that a strap runs along each edge and
# the other rail is half a pitch inside it.
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set half_pitches [expr {round(2 * ($die_height - 2 * $edge_clearance - $topmetal2_width) / $topmetal2_pitch)}]
set topmetal2_pitch [expr {floor(2 * ($die_height - 2 * $edge_clearance - $topmetal2_width) / $half_pitches * 50) / 50}]
set topmetal2_offset [expr {$edge_clearance + $topmetal2_width / 2}]

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# TopMetal1 stops at the partition abstracts, which leaves it in the strip,
# the spine and the die margins. TopMetal2 crosses the whole die.
define_pdn_grid -name top_grid -voltage_domains CORE

add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $spine_width \
  -spacing [expr {$spine_pitch / 2 - $spine_width}] -pitch $spine_pitch -offset $spine_offset
foreach offset [list $west_offset $east_offset] {
  add_pdn_stripe -grid top_grid -layer TopMetal1 -width $margin_width -spacing $margin_spacing \
    -pitch $margin_pitch -offset $offset -number_of_straps 2
}
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $topmetal2_width \
  -spacing [expr {$topmetal2_pitch / 2 - $topmetal2_width}] -pitch $topmetal2_pitch -offset $topmetal2_offset

# The via arrays from the rails are capped, because pdngen ran for over half
# an hour filling wide TopMetal1 straps with stacked vias.
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1} -max_rows 2 -max_columns 8
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions and memories
# ----------------------------------------------------------------------------

# A partition brings its own grid with TopMetal1 straps as pins, so only the
# vias from TopMetal2 are added.
define_pdn_grid -name part_grid -macro -cells bdm_part -voltage_domains CORE
add_pdn_connect -grid part_grid -layers {TopMetal1 TopMetal2}

# The memory supply pins run north-south on Metal4 and are crossed by
# Metal5 straps, as in the partition.
define_pdn_grid -name memory_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid memory_grid -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 3.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
