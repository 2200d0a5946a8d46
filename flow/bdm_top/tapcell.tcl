# ============================================================================
# tapcell.tcl    Row cutting around partitions and memories
# ============================================================================

# The halo is as wide as a channel and a die margin, so no row is left in
# either and top cells stay in the strip and the spine.
cut_rows -halo_width_x $::env(BDM_MACRO_HALO) -halo_width_y $::env(BDM_MACRO_HALO)
