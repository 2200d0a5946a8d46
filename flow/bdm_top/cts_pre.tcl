# ============================================================================
# cts_pre.tcl    Branch pins held off the tree, core clock trunk
# ============================================================================

# The tree builder would put the memories and the partitions on a macro tree
# of their own. Their clock pins get branches with a designed latency once
# the register tree is built (cts_post.tcl).
source $::env(BDM_FLOW)/common/clock_branch.tcl
source $::env(BDM_FLOW)/bdm_top/clock_trunk.tcl

set block [ord::get_db_block]
::bdm_detach_branch_pins $block
::bdm_place_clock_gates $block
::bdm_build_clock_trunk $block clk $::env(BDM_CLOCK_TRUNK_SPAN)
