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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Memories lead the registers by the address hold, as in the partition, and
# partitions by the lead that centres their pins' hold windows (config.mk).
set taps [::bdm_clock_taps $block clk]
set leaf_height [[[ord::get_db] findMaster $::env(BDM_BRANCH_LEAF)] getHeight]
set clearance [expr {round($::env(BDM_MACRO_HALO) * $dbu) + $leaf_height}]

set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "bdm_part"} {
    set pins {clk}
    set advance $::env(BDM_PART_CLOCK_ADVANCE)
    set tolerance $::env(BDM_PART_CLOCK_TOLERANCE)
  } else {
    set pins {A_CLK A_BIST_CLK}
    set advance $::env(BDM_MACRO_CLOCK_ADVANCE)
    set tolerance $::env(BDM_MACRO_CLOCK_TOLERANCE)
  }
  lassign [::bdm_outside_pin $inst [lindex $pins 0] $clearance] x y
  set trunk [::bdm_clock_branch $inst $pins $x $y $taps]
  lappend branches [list $inst [lindex $pins 0] $trunk $x $y $advance $tolerance]
}

# Each branch is tapped, then all are checked again once every trunk stub
# loads the tree.
foreach pass {first second} {
  set register_latency [mean_clock_arrival clk slow]
  foreach branch $branches {
    lassign $branch inst pin trunk x y advance tolerance
    set pin_name [$inst getName]/$pin
    set target [expr {$register_latency - $advance}]
    if {$pass eq "first" || abs([::bdm_pin_latency $pin_name] - $target) > $tolerance} {
      ::bdm_choose_tap $pin_name $trunk $x $y $taps $target $tolerance
    }
  }
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Advance achieved
# ----------------------------------------------------------------------------

set register_latency [mean_clock_arrival clk slow]
puts [format "Register clock latency %.3f ns (slow)" $register_latency]
foreach branch $branches {
  lassign $branch inst pin trunk x y advance tolerance
  set pin_name [$inst getName]/$pin
  set latency [get_property [get_pins $pin_name] arrival_max_rise]
  set slew [get_property [get_pins $pin_name] slew_max_rise]
  set achieved [expr {$register_latency - $latency}]
  puts [format "Branch %-28s latency %.3f ns  slew %.3f ns  advance %.3f ns (target %.2f)" \
    $pin_name $latency $slew $achieved $advance]
  if {abs($achieved - $advance) > $tolerance} {
    utl::warn FLW 921 [format "%s is advanced by %.3f ns, not %.2f ns" $pin_name $achieved $advance]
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
