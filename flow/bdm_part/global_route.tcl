# ============================================================================
# global_route.tcl    Settings ahead of global routing
# ============================================================================

# Crowding Metal2 and Metal3 slows detailed routing most, so their capacity
# is cut hardest. Metal4 and Metal5 are nearly free in the logic band. These
# are set here and not at the floorplan, where the placer would read them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Routed read data nets of the macros came out above the 64 fF limit of
# A_DOUT. With a margin of 20% one net still reached 65.09 fF at the slow
# corner, 1.27 times the global-route estimate, so repair at global route
# keeps 35% of every capacitance limit in reserve. It is set here to leave
# placement as it was.
set ::env(CAP_MARGIN) 35

# Routed BIST data nets into the macros came out 9% above the macros' slew
# limit at the slow corner (run 39), so slew keeps a reserve as well.
set ::env(SLEW_MARGIN) 20

# ----------------------------------------------------------------------------
# Antenna diodes at the macro inputs
# ----------------------------------------------------------------------------

source $::env(BDM_FLOW)/common/macro_diodes.tcl
global_connect
detailed_placement
check_placement -verbose
