# ============================================================================
# cts_post.tcl    Macro clock branch and repair after the tree
# ============================================================================

source $::env(BDM_FLOW)/common/clock_branch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BDM_SDC_FILE)

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

::bdm_split_clock_fanout $block $::env(BDM_CLOCK_FANOUT)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock branches
# ----------------------------------------------------------------------------

# Each macro gets a trunk buffer beside its tap on the register tree and a
# leaf buffer in the logic band in front of A_CLK, which drives A_CLK and
# A_BIST_CLK.
set advance $::env(BDM_MACRO_CLOCK_ADVANCE)
set tolerance $::env(BDM_MACRO_CLOCK_TOLERANCE)
set register_latency [mean_clock_arrival clk slow]
set target [expr {$register_latency - $advance}]
set taps [::bdm_clock_taps $block clk]

set leaf_height [[[ord::get_db] findMaster $::env(BDM_BRANCH_LEAF)] getHeight]
set halo [expr {round($::env(BDM_MACRO_HALO) * $dbu)}]
set branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - $leaf_height}]
  }
  set trunk [::bdm_clock_branch $inst $x $y $taps macro]
  ::bdm_choose_tap [$inst getName]/A_CLK $trunk $x $y $taps $target $tolerance
  lappend branches [list [$inst getName]/A_CLK $trunk $x $y]
}

# The trunk stubs load the tree a little, so the register latency is read
# again and the macros that fell outside the tolerance are tapped again.
set register_latency [mean_clock_arrival clk slow]
set target [expr {$register_latency - $advance}]
foreach branch $branches {
  lassign $branch pin trunk x y
  if {abs([::bdm_pin_latency $pin] - $target) > $tolerance} {
    ::bdm_choose_tap $pin $trunk $x $y $taps $target $tolerance
  }
}

::bdm_split_clock_fanout $block $::env(BDM_CLOCK_FANOUT)
detailed_placement
estimate_parasitics -placement
::bdm_report_branches [lmap branch $branches {list [lindex $branch 0] [lindex $branch 1] $advance $tolerance}]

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
