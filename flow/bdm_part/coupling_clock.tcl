# ============================================================================
# coupling_clock.tcl    Memory clock advance on the routed partition
# ============================================================================

# Routing moved the banks' clock advance by 0.014 to 0.028 ns from what
# global route gave, two of them out of their 0.90 +-0.06 ns (run 43). The
# fill step (coupling_eco.tcl) therefore reads each bank's advance on the
# extracted wires and brings a bank that is more than
# BDM_MACRO_CLOCK_BALANCE off back to its target by the delay buffers and
# sizes of its branch (bdm_branch_to_target). The branch is not tapped
# again here. Each change is measured on placement estimates, which give
# the same figure for the same netlist, and counted on top of the
# extracted figure: the target on estimates is the estimate before the
# change plus the extracted distance from the target. The nets of the new
# and resized buffers are routed again with the rest of the round.

source $::env(BDM_FLOW)/common/clock_balance.tcl
set ::bdm_parasitics placement

# Banks off their advance on the parasitics as loaded, as
# {pin trunk latency target}
proc ::bdm_fill_clock_off {block} {
  set mean [mean_clock_arrival clk slow]
  set off {}
  foreach branch [::bdm_grt_branches $block] {
    lassign $branch pin trunk
    set latency [get_property [get_pins $pin] arrival_max_rise]
    set advance [expr {$mean - $latency}]
    ::bdm_coupling_log [format "clock %-32s advance %.3f ns on the extracted wires (target %.2f)" \
      $pin $advance $::env(BDM_MACRO_CLOCK_ADVANCE)]
    if {abs($advance - $::env(BDM_MACRO_CLOCK_ADVANCE)) > $::env(BDM_MACRO_CLOCK_BALANCE)} {
      lappend off [list $pin $trunk $latency [expr {$mean - $::env(BDM_MACRO_CLOCK_ADVANCE)}]]
    }
  }
  return $off
}

# Brings the banks of a bdm_fill_clock_off list to their targets. The
# caller reads the extracted parasitics again afterwards.
proc ::bdm_fill_clock_balance {block off} {
  foreach entry $off {
    lassign $entry pin trunk extracted target
    set before [::bdm_pin_latency $pin]
    set goal [expr {$before + $target - $extracted}]
    set now [::bdm_branch_to_target $block $pin $trunk $goal $::env(BDM_MACRO_CLOCK_BALANCE)]
    ::bdm_coupling_log [format "clock %-32s %.3f ns extracted, %.3f ns expected after the balance, target %.3f ns" \
      $pin $extracted [expr {$extracted + $now - $before}] $target]
  }
}
