# ============================================================================
# cts_pre.tcl    Bank macro clock pins held off the tree
# ============================================================================

# The tree builder would balance the macros against the registers. Their
# clock pins get a branch of their own with a designed advance once the
# register tree is built (cts_post.tcl).
source $::env(BDM_FLOW)/common/clock_branch.tcl
::bdm_detach_branch_pins [ord::get_db_block]
