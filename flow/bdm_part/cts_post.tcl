# ============================================================================
# cts_post.tcl    Macro clock branch and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BDM_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap points on the register tree
# ----------------------------------------------------------------------------

set advance $::env(BDM_MACRO_CLOCK_ADVANCE)
set tolerance $::env(BDM_MACRO_CLOCK_TOLERANCE)
set register_latency [mean_clock_arrival clk slow]
set target [expr {$register_latency - $advance}]

# Every net of the tree that is reached from clk through buffers alone, with
# the late arrival at its driver at the slow corner. Nets behind a clock gate
# or an inverter are no taps.
proc ::bdm_buffered_from_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![::bdm_buffered_from_port $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
      lassign [$driver getLocation] x y
      lappend taps [list $net $arrival $x $y]
    }
  }
}
if {![llength $taps]} {
  utl::error FLW 920 "No clock tree net to tap for the macro clocks"
}

# ----------------------------------------------------------------------------
# Macro clock branch
# ----------------------------------------------------------------------------

# Each macro gets a trunk buffer beside its tap on the register tree and a
# leaf buffer in the logic band in front of A_CLK, which drives A_CLK and
# A_BIST_CLK. The trunk keeps the long wire off the tree net, so the
# registers below the tap keep their latency.
proc ::bdm_clock_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc ::bdm_latency {inst} {
  estimate_parasitics -placement
  return [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
}

# Taps are ranked by a rough branch delay of 0.25 ns plus the wire, then
# tried in that order with placement parasitics until one comes within the
# tolerance. The trunk buffer moves with its tap.
proc ::bdm_choose_tap {inst trunk x y taps target tolerance dbu} {
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 0.25 + 3e-7 * $length * $length}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net $tap_x $tap_y]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $candidate rank net tap_x tap_y
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $net
    $trunk setLocation $tap_x $tap_y
    set error [expr {abs([::bdm_latency $inst] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best $candidate
      lset best 0 $error
    }
    if {$error <= $tolerance} {
      return
    }
  }
  lassign $best error net tap_x tap_y
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $net
  $trunk setLocation $tap_x $tap_y
}

set trunk_master [[ord::get_db] findMaster $::env(BDM_MACRO_CLOCK_TRUNK)]
set leaf_master [[ord::get_db] findMaster $::env(BDM_MACRO_CLOCK_LEAF)]
set halo [expr {round($::env(BDM_MACRO_HALO) * $dbu)}]
set branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - [$leaf_master getHeight]}]
  }

  set name [string map {. _} [$inst getName]]
  set branch_net [odb::dbNet_create $block "clk_macro_trunk_$name"]
  set leaf_net [odb::dbNet_create $block "clk_macro_$name"]
  $branch_net setSigType CLOCK
  $leaf_net setSigType CLOCK
  $clock_pin connect $leaf_net
  [$inst findITerm A_BIST_CLK] connect $leaf_net
  ::bdm_clock_buffer $block $leaf_master "clkbuf_macro_leaf_$name" $x $y $branch_net $leaf_net

  set first_tap [lindex $taps 0 0]
  set trunk [::bdm_clock_buffer $block $trunk_master "clkbuf_macro_trunk_$name" $x $y $first_tap $branch_net]
  ::bdm_choose_tap $inst $trunk $x $y $taps $target $tolerance $dbu
  lappend branches [list $inst $trunk $x $y]
}

# The trunk stubs load the tree a little, so the register latency is read
# again and the macros that fell outside the tolerance are tapped again.
set register_latency [mean_clock_arrival clk slow]
set target [expr {$register_latency - $advance}]
foreach branch $branches {
  lassign $branch inst trunk x y
  if {abs([::bdm_latency $inst] - $target) > $tolerance} {
    ::bdm_choose_tap $inst $trunk $x $y $taps $target $tolerance $dbu
  }
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Advance achieved
# ----------------------------------------------------------------------------

set register_latency [mean_clock_arrival clk slow]
puts [format "Register clock latency %.3f ns (slow), macro target %.3f ns" $register_latency $target]
foreach branch $branches {
  set inst [lindex $branch 0]
  set pin [get_pins [$inst getName]/A_CLK]
  set latency [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set tap [[[[lindex $branch 1] findITerm A] getNet] getName]
  set achieved [expr {$register_latency - $latency}]
  puts [format "Macro %-20s tap %-28s latency %.3f ns  slew %.3f ns  advance %.3f ns" \
    [$inst getName] $tap $latency $slew $achieved]
  if {abs($achieved - $advance) > $tolerance} {
    utl::warn FLW 921 [format "Macro %s is advanced by %.3f ns, not %.2f ns" [$inst getName] $achieved $advance]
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
