# ============================================================================
# clock_trunk.tcl    Core clock trunk from the port to five regions
# ============================================================================

# The core clock reaches the top's registers through a trunk laid by this
# script, and the tree builder then builds one subtree under each region's
# driver. Regions are the west, centre and east parts of the north strip and
# the north and south halves of the spine, found from the partitions'
# outlines. Every leg has the same number of buffers, so that the regions
# start out close in latency. cts_post.tcl then evens out what is left.

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Strip above the partitions, spine between their inner edges, and the
# channel between the two partition rows
proc ::bdm_clock_regions {block} {
  set strip_y 0
  set spine_x0 0
  set spine_x1 [[$block getDieArea] xMax]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bdm_part"} {
      continue
    }
    set box [$inst getBBox]
    set strip_y [expr {max($strip_y, [$box yMax])}]
    if {[$inst getOrient] eq "MY"} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
    lappend rows [$box yMin] [$box yMax]
  }
  set rows [lsort -integer -unique $rows]
  if {[llength $rows] != 4} {
    utl::error FLW 930 "Expected two partition rows, found edges $rows"
  }
  set channel_y [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
  return [list $strip_y $spine_x0 $spine_x1 $channel_y]
}

proc ::bdm_clock_region {x y bounds} {
  lassign $bounds strip_y spine_x0 spine_x1 channel_y
  if {$y >= $strip_y} {
    if {$x < $spine_x0} {
      return strip_west
    } elseif {$x > $spine_x1} {
      return strip_east
    }
    return strip_centre
  }
  if {$y >= $channel_y} {
    return spine_north
  }
  return spine_south
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Point at a fraction of the Manhattan path from (x0, y0) to (x1, y1). The
# path runs first along the strip or the spine, whichever is longer.
proc ::bdm_path_point {x0 y0 x1 y1 fraction} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set along [expr {$fraction * ($dx + $dy)}]
  if {$dx >= $dy} {
    if {$along <= $dx} {
      return [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}] $y0]
    }
    return [list $x1 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx))}]]
  }
  if {$along <= $dy} {
    return [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $along)}]]
  }
  return [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($along - $dy))}] $y1]
}

proc ::bdm_build_clock_trunk {block port span} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $::env(BDM_BRANCH_TRUNK)]
  set bounds [::bdm_clock_regions $block]

  set port_term [$block findBTerm $port]
  set port_net [$port_term getNet]
  set port_box [$port_term getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {[$port_box yMin] - round(10 * $dbu)}]

  # Sinks by region, at their instance's location
  set sinks [dict create]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    dict lappend sinks [::bdm_clock_region $x $y $bounds] [list $iterm $x $y]
  }

  # The port drives the root buffer alone.
  set root_net [odb::dbNet_create $block clk_trunk_root]
  $root_net setSigType CLOCK
  ::bdm_clock_buffer $block $master clkbuf_trunk_root $root_x $root_y $port_net $root_net

  # Region drivers at the centroid of their sinks
  set legs {}
  set longest 0
  dict for {region members} $sinks {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set longest [expr {max($longest, $length)}]
    lappend legs [list $region $x $y $length]
  }
  set stages [expr {max(1, int(ceil(double($longest) / ($span * $dbu))))}]

  # Each leg: stages - 1 repeaters evenly along its path, then the driver
  foreach leg $legs {
    lassign $leg region x y length
    set input $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      lassign [::bdm_path_point $root_x $root_y $x $y [expr {double($stage) / $stages}]] stage_x stage_y
      if {$stage < $stages} {
        set net [odb::dbNet_create $block "clk_trunk_${region}_$stage"]
        set name "clkbuf_trunk_${region}_$stage"
      } else {
        set net [odb::dbNet_create $block "clk_$region"]
        set name "clkbuf_region_$region"
      }
      $net setSigType CLOCK
      ::bdm_clock_buffer $block $master $name $stage_x $stage_y $input $net
      set input $net
    }
    foreach member [dict get $sinks $region] {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $input
    }
    puts [format "Clock leg %-12s %4d sinks, driver at (%.0f, %.0f) um, %.0f um from the root, %d buffers" \
      $region [llength [dict get $sinks $region]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($length) / $dbu}] $stages]
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The kit's only clock gate is of size 1, and the placer puts it near its
# enable logic, up to a millimetre from its registers. Each gate is moved to
# the centre of its registers, so that the long wire is its enable and the
# gated net's root wire stays short.
proc ::bdm_place_clock_gates {block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    lassign [$inst getLocation] x0 y0
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Clock gate %-48s %4d registers, moved %.0f um" [$inst getName] $count \
      [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Region driver above a clock net, through the tree's buffers and the clock
# gates, or "" for a net that no region drives
proc ::bdm_net_region {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clkbuf_region_(.*)$} [$driver getName] -> region]} {
      return $region
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean late arrival of the core clock at the registers below each region's
# driver
proc ::bdm_region_means {block} {
  set regions [dict create]
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $regions [$net getName]]} {
      dict set regions [$net getName] [::bdm_net_region $net]
    }
    set region [dict get $regions [$net getName]]
    if {$region ne ""} {
      dict lappend arrivals $region [get_property $pin arrival_max_rise]
    }
  }
  set means [dict create]
  dict for {region times} $arrivals {
    dict set means $region [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc ::bdm_region_mean {block region} {
  return [dict get [::bdm_region_means $block] $region]
}

proc ::bdm_regions_to_target {block target tolerance} {
  dict for {region mean} [::bdm_region_means $block] {
    ::bdm_leg_to_target $block [$block findInst "clkbuf_region_$region"] "clk_trunk_$region" \
      [list ::bdm_region_mean $block $region] $target $tolerance
  }
}

# The tree builder balances latency as it builds the tree, by delay buffers
# of its own (delaybuf_*) above the legs that it finds early. This flow
# balances the regions again on global routes and after routing, where a
# leg can come out late with none of its own delay buffers to take out:
# strip centre ended 0.20 ns after the register mean in run 50, with 19 of
# the tree builder's buffers above it, five of them shared with spine
# north. Those on the path from the clock port to a region driver are
# returned here, nearest first. Taking out one that a second leg shares
# moves that leg too, and the balance brings it back by its own delay
# buffers; the pairs and the memory branches are balanced after the
# regions.
proc ::bdm_leg_delays {driver} {
  set found {}
  set inst $driver
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return $found
    }
    set upstream ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq "" || [$upstream findITerm A] eq "NULL" || [$upstream findITerm X] eq "NULL"} {
      return $found
    }
    if {[string match delaybuf_* [$upstream getName]]} {
      lappend found $upstream
    }
    set inst $upstream
  }
  return $found
}

# A buffer taken out: its loads, antenna diodes included, move to its input
# net.
proc ::bdm_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set moved {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $moved {
    $iterm connect $input
  }
}

# A region leg brought to its target: by its own delay buffers first
# (::bdm_delay_to_target), then, while those leave it late, by taking out
# the tree builder's delay buffers above it one at a time, nearest first,
# and at last by its own delay buffers again. The tree builder's buffers
# are taken out only on global routes and after routing, not in the tree
# step's balance on placement estimates: taking them out there (run 52)
# left the register that the flow's port budgets count from 0.23 ns after
# the register mean at global route, which stopped the flow at -0.256 ns
# of setup on a scan-enable input. The caller brings the parasitics up to
# date before the first measure.
proc ::bdm_leg_to_target {block driver prefix measure target tolerance} {
  set value [::bdm_delay_to_target $block $driver $prefix $measure $target $tolerance]
  if {$value - $target <= $tolerance || $::bdm_parasitics eq "placement"} {
    return $value
  }
  while {$value - $target > $tolerance} {
    set delays [::bdm_leg_delays $driver]
    if {![llength $delays]} {
      break
    }
    set delay [lindex $delays 0]
    set name [$delay getName]
    ::bdm_remove_buffer $delay
    ::bdm_estimate
    set value [{*}$measure]
    puts [format "Clock %-22s tree delay buffer %s removed, %.3f ns, target %.3f ns" $prefix $name $value $target]
  }
  return [::bdm_delay_to_target $block $driver $prefix $measure $target $tolerance]
}

# A region that comes out early gets buffers in front of its driver, up to
# the latest region's mean. All regions then move together until the
# register mean reaches its designed latency at the slow corner
# (BDM_CLOCK_REGISTER_LATENCY, the port-budget reference of the
# specification), by delay buffers added in front of every region driver
# or taken out again, the tree builder's included (::bdm_leg_to_target).
# A region whose leg has no delay buffer left to take out keeps its
# latency, and the clock report shows the miss.
proc ::bdm_balance_regions {block tolerance} {
  ::bdm_estimate
  set means [::bdm_region_means $block]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  ::bdm_regions_to_target $block $target $tolerance
  if {[info exists ::env(BDM_CLOCK_REGISTER_LATENCY)]} {
    foreach step {1 2} {
      set latency [mean_clock_arrival clk slow]
      set shift [expr {$::env(BDM_CLOCK_REGISTER_LATENCY) - $latency}]
      puts [format "Clock register mean %.3f ns, designed %.2f ns (slow, %s)" $latency \
        $::env(BDM_CLOCK_REGISTER_LATENCY) $::bdm_parasitics]
      if {abs($shift) <= $tolerance} {
        break
      }
      set target [expr {$target + $shift}]
      ::bdm_regions_to_target $block $target $tolerance
    }
  }
  dict for {region mean} [::bdm_region_means $block] {
    puts [format "Clock region %-12s mean arrival %.3f ns (slow, %s)" $region $mean $::bdm_parasitics]
  }
}

# ----------------------------------------------------------------------------
# Partition pairs
# ----------------------------------------------------------------------------

# The two partitions of a row face each other across the spine with their
# clock pins at one height. Each pair has a leg of its own, which ends in a
# buffer in the spine midway between the pins and a leaf buffer beside each
# pin.
proc ::bdm_pair_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Partition rows, as {name members pin_y}
proc ::bdm_partition_pairs {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bdm_part"} {
      set box [[$inst findITerm clk] getBBox]
      dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] $inst
    }
  }
  set pairs {}
  dict for {pin_y members} $rows {
    set name [string map {" " _} "pair_[lsort [lmap inst $members {$inst getName}]]"]
    lappend pairs [list $name $members $pin_y]
  }
  return $pairs
}

proc ::bdm_net_driver_location {block net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# A leg from input, with a repeater at least every span um along its path.
# Returns {driver pins instances nets}.
proc ::bdm_build_pair_leg {block name members pin_y input span} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $::env(BDM_BRANCH_TRUNK)]
  lassign [::bdm_clock_regions $block] strip_y spine_x0 spine_x1 channel_y
  set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
  lassign [::bdm_net_driver_location $block $input] x0 y0
  set length [expr {abs($spine_x - $x0) + abs($pin_y - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / ($span * $dbu))))}]

  set instances {}
  set nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [::bdm_path_point $x0 $y0 $spine_x $pin_y [expr {double($stage) / $stages}]] x y
    set suffix [expr {$stage < $stages ? "_$stage" : ""}]
    set net [odb::dbNet_create $block "clk_${name}$suffix"]
    $net setSigType CLOCK
    lappend nets $net
    set driver [::bdm_clock_buffer $block $master "clkbuf_${name}$suffix" $x $y $input $net]
    lappend instances $driver
    set input $net
  }

  set leaf_master [$db findMaster $::env(BDM_BRANCH_LEAF)]
  set clearance [expr {round($::env(BDM_MACRO_HALO) * $dbu) + [$leaf_master getHeight]}]
  set pins {}
  foreach inst $members {
    set leaf_net [odb::dbNet_create $block "clk_${name}_[$inst getName]"]
    $leaf_net setSigType CLOCK
    lappend nets $leaf_net
    lassign [::bdm_outside_pin $inst clk $clearance] x y
    lappend instances [::bdm_clock_buffer $block $leaf_master "clkbuf_${name}_[$inst getName]" $x $y $input $leaf_net]
    [$inst findITerm clk] connect $leaf_net
    lappend pins [$inst getName]/clk
  }
  return [list $driver $pins $instances $nets [expr {double($length) / $dbu}] $stages]
}

proc ::bdm_destroy_leg {instances nets} {
  foreach inst $instances {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# The leg starts at its spine region's driver. While its pins come out
# later than the target, it is built again one buffer further up the
# trunk. Buffers in front of its spine buffer then bring it to the target.
proc ::bdm_tune_pair {block pair target tolerance span} {
  lassign $pair name members pin_y
  lassign [::bdm_clock_regions $block] strip_y spine_x0 spine_x1 channel_y
  set region [::bdm_clock_region [expr {($spine_x0 + $spine_x1) / 2}] $pin_y [::bdm_clock_regions $block]]
  set input [[[$block findInst "clkbuf_region_$region"] findITerm X] getNet]
  while 1 {
    lassign [::bdm_build_pair_leg $block $name $members $pin_y $input $span] driver pins instances nets length stages
    ::bdm_estimate
    set latency [::bdm_pair_latency $pins]
    set upstream ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set upstream [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$latency <= $target + $tolerance || $upstream eq ""} {
      break
    }
    ::bdm_destroy_leg $instances $nets
    set input $upstream
  }
  puts [format "Clock leg %-20s from %s, %.0f um, %d buffers, %.3f ns before delays" \
    $name [$input getName] $length $stages $latency]
  ::bdm_delay_to_target $block $driver "clk_$name" [list ::bdm_pair_latency $pins] $target $tolerance
  return [list $name $driver $pins]
}
