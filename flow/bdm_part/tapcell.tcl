# ============================================================================
# tapcell.tcl    Row cutting around the bank macros
# ============================================================================

# The kit has no tap or end-cap cells. Rows are only cut around each macro
# and its halo, so no cell is placed against a macro edge.
cut_rows -halo_width_x $::env(BDM_MACRO_HALO) -halo_width_y $::env(BDM_MACRO_HALO)
