# ============================================================================
# cts_pre.tcl    Memory and partition clock pins held off the tree
# ============================================================================

# The tree builder would put the memories and the partitions on a macro tree
# of their own. Their clock pins get branches with a designed latency once
# the register tree is built (cts_post.tcl).
source $::env(BDM_FLOW)/common/clock_branch.tcl
::bdm_detach_branch_pins [ord::get_db_block]
