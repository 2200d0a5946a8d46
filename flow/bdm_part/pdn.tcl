# ============================================================================
# pdn.tcl    Partition power grid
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
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps run over the whole partition and are its supply pins.
# The top feeds them from its TopMetal2 straps. Metal5 stays free for signals
# in the logic band.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -spacing 20.0 -pitch 60.0 -offset 15.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

# The macro supply pins (VDD!, VDDARRAY! and VSS!) run north-south on
# Metal4. Horizontal Metal5 straps across each macro pick them up and join
# the TopMetal1 straps above. VDD! covers only the 39 um next to the pin
# edge, so the 20 um pitch puts at least one VDD strap over it.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid bank_grid -layer Metal5 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 3.0

add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}
