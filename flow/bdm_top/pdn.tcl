# ============================================================================
# pdn.tcl    Top power grid and supply taps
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

# The peak estimate of 180 mW at 1.2 V, scaled by 1.25, gives about 190 mA a
# rail. It enters at three north and two south taps and reaches the
# partitions over TopMetal2 and down the spine and margins on TopMetal1.
#
# Electromigration: 70% of the LEF limit is 10.5 mA/um on TopMetal1 and
# 11.2 mA/um on TopMetal2. Even if the whole rail current ran down the spine
# from one end, 190 mA / 10.5 mA/um = 18 um of TopMetal1 a rail would do.
#
# Drop: the top's share is 1.2% (14.4 mV). TopMetal1 is 21 mohm/sq, so a
# 2,400 um spine of width W that alone carried half the partitions' current
# (80 mA) over half its length would drop about
# 80 mA * 0.021 * 1,200 um / W / 2 = 1,000 / W mV. Straps of 13 um at a
# 40 um pitch put seven straps, about 90 um, of each rail in the 280 um
# spine, or 11 mV by that bound. The TopMetal2 straps are 20 um at a 60 um
# pitch. Both layers then stay within their 70% density limit. The whole
# grid, with the five taps of each rail, is solved by scripts/ir_estimate.py
# at the floorplan.
set topmetal1_width 13.0
set topmetal1_pitch 40.0
set topmetal2_width 20.0
set topmetal2_pitch 60.0

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# TopMetal1 straps stop at the partition abstracts, which leaves them in the
# strip, the spine and the die margins. TopMetal2 crosses the whole die.
define_pdn_grid -name top_grid -voltage_domains CORE

add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width $topmetal1_width \
  -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -pitch $topmetal1_pitch -offset 6.0
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $topmetal2_width \
  -spacing [expr {$topmetal2_pitch / 2 - $topmetal2_width}] -pitch $topmetal2_pitch -offset 4.0

# The via arrays from the rails are capped, because pdngen ran for over half
# an hour filling the full 18 um straps with stacked vias.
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
