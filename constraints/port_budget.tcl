# ============================================================================
# port_budget.tcl    Port delays from a fixed reference latency
# ============================================================================

source /opt/signoff/sdc.tcl
set ::bdm_reference_pins {}
set ::bdm_reference_means {}

# A budget counts from its clock's reference latency at the session's
# corner (::bdm_reference, set by each level's SDC), not from a register of
# the built tree, so two equal trees give equal budgets. The registers'
# mean arrival must lie within ::bdm_reference_window of the reference, and
# each budget gives up the window on its own side. A session with several
# corners (the flow's) cannot hold one delay a corner, so it counts from
# the register nearest the mean at every corner, with the same window. A
# session before the tree counts from the ideal edge. A session of one
# unnamed corner names it in ::bdm_corner (slow, typ or fast).
proc bdm_session_role {} {
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    set name $::env(SIGNOFF_ROLE)
  } elseif {[info exists ::bdm_corner]} {
    set name $::bdm_corner
  } elseif {[sta::multi_scene]} {
    return ""
  } else {
    set name [lindex [sta::scenes] 0]
  }
  foreach role {slow typ fast} {
    if {[string match $role* $name]} {
      return $role
    }
  }
  error "port_budget: no reference latency for the corner $name"
}

# Words for set_input_delay or set_output_delay: DIRECTION is input or
# output, SIDE max or min, BUDGET the delay outside the level against the
# registers' mean clock arrival.
proc port_budget {clock direction side budget} {
  set window $::bdm_reference_window
  set guard [expr {$side eq "max" ? $window : -$window}]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock -$side $budget]
  }
  set role [bdm_session_role]
  if {$role eq ""} {
    # The flow's parasitics differ from the extraction's, and a partition
    # output missed hold by 1 ps at sign-off with the window alone (run 39),
    # so the flow keeps 0.03 ns more on each side.
    set guard [expr {$guard + ($side eq "max" ? 0.03 : -0.03)}]
    if {![dict exists $::bdm_reference_pins $clock]} {
      dict set ::bdm_reference_pins $clock [at_mean_arrival $clock]
    }
    return [list {*}[dict get $::bdm_reference_pins $clock] -$side [expr {$budget + $guard}]]
  }
  # A session of ideal clocks (the sign-off command's early run) reads a
  # mean arrival of 0 and counts from the ideal edge.
  if {![dict exists $::bdm_reference_means $clock]} {
    dict set ::bdm_reference_means $clock [mean_clock_arrival $clock]
  }
  if {[dict get $::bdm_reference_means $clock] < 0.01} {
    return [list -clock $clock -$side $budget]
  }
  set latency [dict get $::bdm_reference $clock $role]
  set sign [expr {$direction eq "input" ? 1 : -1}]
  return [list -clock $clock -$side [expr {$budget + $sign * $latency + $guard}]]
}
