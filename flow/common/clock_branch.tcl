# ============================================================================
# clock_branch.tcl    Clock branches tapped off a built tree
# ============================================================================

# A branch is a trunk buffer beside a tap on the register tree and a leaf
# buffer next to the clock pins that it drives. The trunk keeps the long
# wire off the tree net, so the registers below the tap keep their latency.
# The tap is chosen so that the pins reach a target latency.

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Name of the port that reaches a net through buffers alone, or "" for a
# net behind a clock gate or an inverter
proc ::bdm_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Every buffer output of the tree of one port, with its late arrival at the
# active corner and its location
proc ::bdm_clock_taps {block port} {
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [::bdm_clock_source $net] ne $port} {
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
    utl::error FLW 920 "No net of the $port tree to tap"
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Branch
# ----------------------------------------------------------------------------

proc ::bdm_clock_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc ::bdm_pin_latency {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Taps are ranked by a rough branch delay of 0.25 ns plus the wire, then
# tried in that order with placement parasitics until one comes within the
# tolerance. The trunk buffer moves with its tap. Where BDM_BRANCH_REACH is
# set, only taps within that distance of the leaf are taken, if any are.
proc ::bdm_choose_tap {pin trunk x y taps target tolerance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  set reach [expr {[info exists ::env(BDM_BRANCH_REACH)] ? $::env(BDM_BRANCH_REACH) : 1e9}]
  set near [lmap tap $taps {
    lassign $tap net arrival tap_x tap_y
    expr {(abs($tap_x - $x) + abs($tap_y - $y)) <= $reach * $dbu ? $tap : [continue]}
  }]
  if {[llength $near]} {
    set taps $near
  }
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
    set error [expr {abs([::bdm_pin_latency $pin] - $target)}]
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

# Clock pins of a macro or partition that take a branch
proc ::bdm_branch_pins {inst} {
  if {[[$inst getMaster] getName] eq "bdm_part"} {
    return {clk}
  }
  return {A_CLK A_BIST_CLK}
}

# Takes the branch pins off the clock net ahead of the tree, so that the
# tree builder does not balance them against the registers
proc ::bdm_detach_branch_pins {block} {
  set detached 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [::bdm_branch_pins $inst] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr detached
      }
    }
  }
  puts "Clock pins detached before the tree: $detached"
}

# Leaf buffer at (x, y) driving the branch pins of one instance, and a trunk
# on the first tap. Returns the trunk.
proc ::bdm_clock_branch {inst x y taps kind} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [string map {. _ / _} [$inst getName]]
  set trunk_net [odb::dbNet_create $block "clk_${kind}_trunk_$name"]
  set leaf_net [odb::dbNet_create $block "clk_${kind}_$name"]
  $trunk_net setSigType CLOCK
  $leaf_net setSigType CLOCK
  foreach pin [::bdm_branch_pins $inst] {
    [$inst findITerm $pin] connect $leaf_net
  }
  ::bdm_clock_buffer $block [$db findMaster $::env(BDM_BRANCH_LEAF)] \
    "clkbuf_${kind}_leaf_$name" $x $y $trunk_net $leaf_net
  return [::bdm_clock_buffer $block [$db findMaster $::env(BDM_BRANCH_TRUNK)] \
    "clkbuf_${kind}_trunk_$name" $x $y [lindex $taps 0 0] $trunk_net]
}

# Each branch is a list of its first pin, trunk, advance and tolerance.
proc ::bdm_report_branches {branches} {
  set register_latency [mean_clock_arrival clk slow]
  puts [format "Register clock latency %.3f ns (slow)" $register_latency]
  foreach branch $branches {
    lassign $branch pin trunk advance tolerance
    set latency [get_property [get_pins $pin] arrival_max_rise]
    set slew [get_property [get_pins $pin] slew_max_rise]
    set tap [[[$trunk findITerm A] getNet] getName]
    set achieved [expr {$register_latency - $latency}]
    puts [format "Branch %-28s tap %-28s latency %.3f ns  slew %.3f ns  advance %.3f ns (target %.2f)" \
      $pin $tap $latency $slew $achieved $advance]
    if {abs($achieved - $advance) > $tolerance} {
      utl::warn FLW 921 [format "%s is advanced by %.3f ns, not %.2f ns" $pin $achieved $advance]
    }
  }
}

# Point just outside the instance's edge nearest to one of its pins
proc ::bdm_outside_pin {inst pin clearance} {
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$inst getBBox]
  set sides [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $clearance}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $clearance}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $clearance}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $clearance}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}
