# ============================================================================
# cts_post.tcl    Memory and partition clock branches, repair after the tree
# ============================================================================

source $::env(BDM_FLOW)/common/clock_branch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(BDM_SDC_FILE)

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

::bdm_split_clock_fanout $block $::env(BDM_CLOCK_FANOUT)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Partitions lead the registers by the lead that centres their pins' hold
# windows, and memories by the address hold, as in the partition
# (config.mk). Pairs and memories are tapped first, the regions are then
# evened out with every tap in place, and the pairs and memories are brought
# to the new mean.
source $::env(BDM_FLOW)/bdm_top/clock_trunk.tcl

set register_latency [mean_clock_arrival clk slow]
set pairs {}
foreach pair [::bdm_partition_pairs $block] {
  lappend pairs [::bdm_tune_pair $block $pair [expr {$register_latency - $::env(BDM_PART_CLOCK_ADVANCE)}] \
    $::env(BDM_PART_CLOCK_TOLERANCE) $::env(BDM_CLOCK_TRUNK_SPAN)]
}

set taps [::bdm_clock_taps $block clk]
set leaf_height [[[ord::get_db] findMaster $::env(BDM_BRANCH_LEAF)] getHeight]
set clearance [expr {round($::env(BDM_MACRO_HALO) * $dbu) + $leaf_height}]

set branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "bdm_part"} {
    continue
  }
  set pin [lindex [::bdm_branch_pins $inst] 0]
  lassign [::bdm_outside_pin $inst $pin $clearance] x y
  set trunk [::bdm_clock_branch $inst $x $y $taps branch]
  lappend branches [list [$inst getName]/$pin $trunk $x $y $::env(BDM_MACRO_CLOCK_ADVANCE) $::env(BDM_MACRO_CLOCK_TOLERANCE)]
}

proc ::bdm_tap_branches {branches taps first} {
  set register_latency [mean_clock_arrival clk slow]
  foreach branch $branches {
    lassign $branch pin trunk x y advance tolerance
    set target [expr {$register_latency - $advance}]
    if {$first} {
      ::bdm_choose_tap $pin $trunk $x $y $taps $target $tolerance 1
      estimate_parasitics -placement
      ::bdm_branch_to_target [ord::get_db_block] $pin $trunk $target $tolerance
    } elseif {abs([::bdm_pin_latency $pin] - $target) > $tolerance} {
      ::bdm_branch_retarget [ord::get_db_block] $pin $trunk $x $y $target $tolerance \
        {estimate_parasitics -placement}
    }
  }
}
::bdm_tap_branches $branches $taps 1

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

::bdm_balance_regions $block $::env(BDM_CLOCK_REGION_TOLERANCE)

set register_latency [mean_clock_arrival clk slow]
foreach pair $pairs {
  lassign $pair name driver pins
  ::bdm_delay_to_target $block $driver "clk_$name" [list ::bdm_pair_latency $pins] \
    [expr {$register_latency - $::env(BDM_PART_CLOCK_ADVANCE)}] $::env(BDM_PART_CLOCK_TOLERANCE)
}
::bdm_tap_branches $branches $taps 0

# The legs and branches load nets of the tree, so the limit is checked again.
::bdm_split_clock_fanout $block $::env(BDM_CLOCK_FANOUT)
detailed_placement
estimate_parasitics -placement
::bdm_report_branches [lmap branch $branches {lreplace $branch 2 3}]
foreach pair $pairs {
  foreach pin [lindex $pair 2] {
    puts [format "Pair %-28s latency %.3f ns  slew %.3f ns  lead %.3f ns (target %.2f)" $pin \
      [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] slew_max_rise] \
      [expr {[mean_clock_arrival clk slow] - [get_property [get_pins $pin] arrival_max_rise]}] $::env(BDM_PART_CLOCK_ADVANCE)]
  }
}

# ----------------------------------------------------------------------------
# Timing repair, both corners
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
