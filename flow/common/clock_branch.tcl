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
        # A delay buffer's net is left to its chain, which a later balance
        # may take out.
        if {[string match clkbuf_*_delay_* [$driver getName]]} {
          continue
        }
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

# Parasitics that the balance procs measure on: placement estimates in the
# tree step, global routes after global route (grt_balance.tcl). On global
# routes every trial change is routed before it is measured, because nets
# changed since the last route would otherwise have no parasitics.
if {![info exists ::bdm_parasitics]} {
  set ::bdm_parasitics placement
}

# The global route step replaces this proc (grt_balance.tcl)
proc ::bdm_end_incremental {} {
  global_route -end_incremental
}

proc ::bdm_estimate {} {
  if {$::bdm_parasitics eq "global_route"} {
    ::bdm_end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Layer RC for the balance on global routes. The platform's table gives
# Metal2 and Metal3 three to six times the resistance of the kit's
# extraction rules, and the same capacitance at every corner, so a long
# clock wire came out up to 0.17 ns slow at global route against the routed
# layout of release 1.1. The balance takes each layer's resistance from the
# extraction rules (BDM_CLOCK_LAYER_RES) and scales the table's capacitance
# for each corner as the corner parasitics are scaled (BDM_RC_SCALE). Each
# entry of corners is a corner and its scale, with an empty corner name in
# a session of one corner.
proc ::bdm_clock_layer_rc {corners} {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  set capacitance [dict create]
  foreach {line layer value} [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)} $text] {
    dict set capacitance $layer $value
  }
  foreach {layer resistance} $::env(BDM_CLOCK_LAYER_RES) {
    if {![dict exists $capacitance $layer]} {
      utl::error FLW 923 "No capacitance for $layer in the platform's layer table"
    }
    foreach {corner scale} $corners {
      set args [list -layer $layer -resistance $resistance \
        -capacitance [expr {[dict get $capacitance $layer] * $scale}]]
      if {$corner ne ""} {
        lappend args -corner $corner
      }
      set_layer_rc {*}$args
    }
  }
}

proc ::bdm_pin_latency {pin} {
  ::bdm_estimate
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Taps are ranked by a rough branch delay of 0.25 ns plus the wire, then
# tried in that order with placement parasitics until one comes within the
# tolerance. The trunk buffer moves with its tap. Where BDM_BRANCH_REACH is
# set, only taps within that distance of the leaf are taken, if any are. A
# tap that already drives BDM_CLOCK_FANOUT loads is passed over, so that a
# branch never takes a tree net past the kit's fanout limit.
#
# With early set, as where delay buffers may follow the branch, a tap that
# leaves the pin no later than the target is taken before any later one.
proc ::bdm_choose_tap {pin trunk x y taps target tolerance {early 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  set reach [expr {[info exists ::env(BDM_BRANCH_REACH)] ? $::env(BDM_BRANCH_REACH) : 1e9}]
  set current [[$trunk findITerm A] getNet]
  set taps [lmap tap $taps {
    set net [lindex $tap 0]
    expr {$net eq $current || [::bdm_net_loads $net] < $::env(BDM_CLOCK_FANOUT) ? $tap : [continue]}
  }]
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
    set rank [expr {abs($estimate - $target)}]
    if {$early && $estimate > $target + $tolerance} {
      set rank [expr {$rank + 1000.0}]
    }
    lappend ranked [list $rank $net $tap_x $tap_y]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $candidate rank net tap_x tap_y
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $net
    $trunk setLocation $tap_x $tap_y
    set latency [::bdm_pin_latency $pin]
    set error [expr {abs($latency - $target)}]
    if {$early && $latency > $target + $tolerance} {
      set error [expr {$error + 1000.0}]
    }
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

proc ::bdm_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# The tree builder can leave a subtree root with more loads than its
# cluster size (16 against 8 on ring_clk and a gated word clock in run 18).
# Such a buffer gets twins of its own size at its own place and on its own
# input, and its loads are dealt out in runs along their longer extent, so
# that each buffer drives at most limit loads and keeps the delay of the
# original.
proc ::bdm_split_clock_fanout {block limit} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[$iterm getAvgXY]]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set input [lindex $inputs 0]
    if {[llength $inputs] != 1 || [$input getNet] eq "NULL"} {
      utl::error FLW 922 "Clock driver [$inst getName] has [llength $loads] loads and is no buffer or inverter"
    }
    set xs [lmap load $loads {lindex $load 2}]
    set ys [lmap load $loads {lindex $load 3}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
    set ordered [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    lassign [$inst getLocation] x y
    for {set group 1} {$group < $groups} {incr group} {
      set name "[$inst getName]_twin_$group"
      set twin_net [odb::dbNet_create $block "[$net getName]_twin_$group"]
      $twin_net setSigType CLOCK
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
      foreach load [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $twin_net
      }
    }
    puts [format "Clock net %-40s %3d loads split over %d buffers" [$net getName] [llength $loads] $groups]
    incr split
  }
  puts "Clock drivers split for fanout: $split"
  return $split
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

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

# Both levels bring memory branches to their targets with these procs: the
# top's regions and partition legs too. BDM_CLOCK_DELAY_BUFFERS and
# BDM_CLOCK_DELAY_STAGES give the sizes and the longest chain.

# Delay buffers in front of a driver, nearest first
proc ::bdm_delay_chain {driver} {
  set chain {}
  set inst $driver
  while 1 {
    set net [[$inst findITerm A] getNet]
    set delay ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay eq "" || ![string match clkbuf_*_delay_* [$delay getName]] || [::bdm_net_loads $net] != 1} {
      return $chain
    }
    lappend chain $delay
    set inst $delay
  }
}

# Takes out every delay buffer in front of a driver.
proc ::bdm_clear_delays {driver} {
  while {[llength [::bdm_delay_chain $driver]]} {
    set delay [lindex [::bdm_delay_chain $driver] 0]
    set input [$driver findITerm A]
    set net [$input getNet]
    set upstream [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $upstream
  }
}

# A memory branch whose tap leaves it early gets delay buffers in front of
# its trunk buffer, named after the branch (clkbuf_branch_NAME_delay_N at
# the top, clkbuf_macro_NAME_delay_N in the partition).
proc ::bdm_branch_to_target {block pin trunk target tolerance} {
  if {![regexp {^clkbuf_([a-z]+)_trunk_(.+)$} [$trunk getName] -> kind name]} {
    utl::error FLW 924 "[$trunk getName] is not the trunk buffer of a clock branch"
  }
  set prefix "clk_${kind}_$name"
  set value [::bdm_delay_to_target $block $trunk $prefix [list ::bdm_pin_latency $pin] $target $tolerance]
  if {abs($value - $target) <= $tolerance} {
    return $value
  }
  # A delay buffer is a step of about 0.1 ns, which left a partition bank
  # 0.05 ns off its target on either side (run 43's layouts). The branch's
  # own leaf and trunk are then sized, in finer steps: the leaf among
  # BDM_BRANCH_LEAF_SIZES, and the trunk, whose long wire gives a smaller
  # drive more delay, among BDM_BRANCH_TRUNK_SIZES. Each pair of sizes is
  # tried with the delay buffers as they stand and, where there are any,
  # with the one next to the trunk taken out; the closest is kept.
  set db [ord::get_db]
  set leaf [$block findInst "clkbuf_${kind}_leaf_$name"]
  set best [::bdm_branch_sizes $pin $leaf $trunk $target {}]
  set chain [::bdm_delay_chain $trunk]
  if {[llength $chain]} {
    set delay [lindex $chain 0]
    set delay_size [[$delay getMaster] getName]
    set delay_name [$delay getName]
    ::bdm_remove_delay $trunk $delay
    set fewer [::bdm_branch_sizes $pin $leaf $trunk $target $best]
    if {[lindex $fewer 0] < [lindex $best 0]} {
      set best $fewer
      puts [format "Clock %-22s delay buffer %s taken out for the sizes" $prefix $delay_name]
    } else {
      ::bdm_add_delay $block $trunk $prefix $delay_size
    }
  }
  lassign $best error leaf_size trunk_size value
  $leaf swapMaster [$db findMaster $leaf_size]
  $trunk swapMaster [$db findMaster $trunk_size]
  set value [::bdm_pin_latency $pin]
  puts [format "Clock %-22s leaf %s, trunk %s, %.3f ns, target %.3f ns" $prefix $leaf_size $trunk_size $value $target]
  return $value
}

# Best leaf and trunk sizes of a branch for a target, as {error leaf trunk
# latency}, against an earlier best (or none)
proc ::bdm_branch_sizes {pin leaf trunk target best} {
  set db [ord::get_db]
  foreach leaf_size $::env(BDM_BRANCH_LEAF_SIZES) {
    foreach trunk_size $::env(BDM_BRANCH_TRUNK_SIZES) {
      $leaf swapMaster [$db findMaster $leaf_size]
      $trunk swapMaster [$db findMaster $trunk_size]
      set trial [::bdm_pin_latency $pin]
      set error [expr {abs($trial - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $leaf_size $trunk_size $trial]
      }
    }
  }
  return $best
}

# A delay buffer of the given size right in front of a driver, and its
# removal
proc ::bdm_add_delay {block driver prefix size} {
  set index 1
  while {[$block findNet "${prefix}_delay_$index"] ne "NULL"} {
    incr index
  }
  set input [[$driver findITerm A] getNet]
  set net [odb::dbNet_create $block "${prefix}_delay_$index"]
  $net setSigType CLOCK
  lassign [$driver getLocation] x y
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  return [::bdm_clock_buffer $block [[ord::get_db] findMaster $size] \
    "clkbuf_[string range $prefix 4 end]_delay_$index" $x $y $input $net]
}

proc ::bdm_remove_delay {driver delay} {
  set input [$driver findITerm A]
  set net [$input getNet]
  set upstream [[$delay findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $input connect $upstream
}

# A memory branch brought to its target: first by the delay buffers of its
# present tap, and where those cannot reach it, on a new tap no later than
# the target with delay buffers of its own. measure brings the parasitics
# up to date.
proc ::bdm_branch_retarget {block pin trunk x y target tolerance estimate} {
  ::bdm_branch_to_target $block $pin $trunk $target $tolerance
  if {abs([::bdm_pin_latency $pin] - $target) <= $tolerance} {
    return
  }
  ::bdm_clear_delays $trunk
  {*}$estimate
  ::bdm_choose_tap $pin $trunk $x $y [::bdm_clock_taps $block clk] $target $tolerance 1
  {*}$estimate
  puts [format "Clock branch %-36s tapped on %s, %.3f ns, target %.3f ns" $pin \
    [[[$trunk findITerm A] getNet] getName] [::bdm_pin_latency $pin] $target]
  ::bdm_branch_to_target $block $pin $trunk $target $tolerance
}

# Buffers in front of a driver until the figure that measure returns comes
# within tolerance of the target, each of the size that brings it closest.
# Where the figure is late, delay buffers of an earlier pass that stand
# right in front of the driver come out first. The caller brings the
# parasitics up to date before the first measure.
proc ::bdm_delay_to_target {block driver prefix measure target tolerance} {
  set db [ord::get_db]
  set value [{*}$measure]
  while {$value - $target > $tolerance && [llength [::bdm_delay_chain $driver]]} {
    set delay [lindex [::bdm_delay_chain $driver] 0]
    set input [$driver findITerm A]
    set net [$input getNet]
    set upstream [[$delay findITerm A] getNet]
    set name [$delay getName]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $upstream
    ::bdm_estimate
    set value [{*}$measure]
    puts [format "Clock %-22s delay buffer %s removed, %.3f ns, target %.3f ns" $prefix $name $value $target]
  }
  # A delay buffer of an earlier pass is first sized again, which gives
  # steps finer than a buffer of its own.
  set chain [::bdm_delay_chain $driver]
  if {$target - $value > $tolerance && [llength $chain]} {
    set delay [lindex $chain 0]
    set best [list [expr {$target - $value}] [[$delay getMaster] getName] $value]
    foreach size $::env(BDM_CLOCK_DELAY_BUFFERS) {
      $delay swapMaster [$db findMaster $size]
      ::bdm_estimate
      set trial [{*}$measure]
      set error [expr {abs($trial - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $size $trial]
      }
    }
    lassign $best error size value
    $delay swapMaster [$db findMaster $size]
    ::bdm_estimate
    puts [format "Clock %-22s delay buffer %s sized %-14s %.3f ns, target %.3f ns" $prefix [$delay getName] $size $value $target]
  }

  set index 1
  for {set stage 1} {$stage <= $::env(BDM_CLOCK_DELAY_STAGES) && $target - $value > $tolerance} {incr stage} {
    while {[$block findNet "${prefix}_delay_$index"] ne "NULL"} {
      incr index
    }
    set input [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block "${prefix}_delay_$index"]
    $net setSigType CLOCK
    lassign [$driver getLocation] x y
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    set delay [::bdm_clock_buffer $block [$db findMaster $::env(BDM_BRANCH_TRUNK)] \
      "clkbuf_[string range $prefix 4 end]_delay_$index" $x $y $input $net]

    set best {}
    foreach size $::env(BDM_CLOCK_DELAY_BUFFERS) {
      $delay swapMaster [$db findMaster $size]
      ::bdm_estimate
      set trial [{*}$measure]
      set error [expr {abs($trial - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $size $trial]
      }
    }
    lassign $best error size value
    $delay swapMaster [$db findMaster $size]
    puts [format "Clock %-22s delay buffer %d %-14s %.3f ns, target %.3f ns" $prefix $index $size $value $target]
  }

  # One buffer is a step of about 0.1 ns, so the last one can step over the
  # tolerance. The two delay buffers next to the driver, of this pass or an
  # earlier one, are then sized together.
  set chain [::bdm_delay_chain $driver]
  if {abs($value - $target) > $tolerance && [llength $chain] >= 2} {
    lassign $chain second first
    set best {}
    foreach size_first $::env(BDM_CLOCK_DELAY_BUFFERS) {
      foreach size_second $::env(BDM_CLOCK_DELAY_BUFFERS) {
        $first swapMaster [$db findMaster $size_first]
        $second swapMaster [$db findMaster $size_second]
        ::bdm_estimate
        set trial [{*}$measure]
        set error [expr {abs($trial - $target)}]
        if {![llength $best] || $error < [lindex $best 0]} {
          set best [list $error $size_first $size_second $trial]
        }
      }
    }
    lassign $best error size_first size_second value
    $first swapMaster [$db findMaster $size_first]
    $second swapMaster [$db findMaster $size_second]
    puts [format "Clock %-22s last two delay buffers %s and %s, %.3f ns, target %.3f ns" \
      $prefix $size_first $size_second $value $target]
  }
  ::bdm_estimate
  return [{*}$measure]
}
