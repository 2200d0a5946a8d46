# ============================================================================
# clock_balance.tcl    Clock figures measured and brought to target
# ============================================================================

# The procs measure on global routes, in the route step and in the top's
# closure ECO. State that the procs share is global, since the flow sources
# hooks inside a proc.
source $::env(BDM_FLOW)/common/clock_branch.tcl
if {$::env(DESIGN_NAME) eq "bdm_top"} {
  source $::env(BDM_FLOW)/bdm_top/clock_trunk.tcl
}
set ::bdm_parasitics global_route
set ::bdm_level $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Memory branches, as {pin trunk x y}
proc ::bdm_grt_branches {block} {
  set kind [expr {$::bdm_level eq "bdm_top" ? "branch" : "macro"}]
  set branches {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "bdm_part"} {
      continue
    }
    set name [string map {. _ / _} [$inst getName]]
    set trunk [$block findInst "clkbuf_${kind}_trunk_$name"]
    set leaf [$block findInst "clkbuf_${kind}_leaf_$name"]
    if {$trunk eq "NULL" || $leaf eq "NULL"} {
      utl::error FLW 940 "No clock branch for [$inst getName]"
    }
    lassign [$leaf getLocation] x y
    lappend branches [list [$inst getName]/A_CLK $trunk $x $y]
  }
  return $branches
}

# Partition pairs, as {name driver pins}
proc ::bdm_grt_pairs {block} {
  set pairs {}
  foreach pair [::bdm_partition_pairs $block] {
    lassign $pair name members
    set driver [$block findInst "clkbuf_$name"]
    if {$driver eq "NULL"} {
      utl::error FLW 941 "No clock leg for $name"
    }
    lappend pairs [list $name $driver [lmap inst $members {expr {"[$inst getName]/clk"}}]]
  }
  return $pairs
}

# Reads the parasitics as they stand
proc ::bdm_grt_report {block when} {
  set register_latency [mean_clock_arrival clk slow]
  puts [format "Clock on global routes, %s: register latency %.3f ns (slow)" $when $register_latency]
  if {$::bdm_level eq "bdm_top"} {
    dict for {region mean} [::bdm_region_means $block] {
      puts [format "  region  %-36s mean %.3f ns" $region $mean]
    }
    foreach pair [::bdm_grt_pairs $block] {
      foreach pin [lindex $pair 2] {
        puts [format "  pair    %-36s lead %.3f ns (target %.2f)" $pin \
          [expr {$register_latency - [get_property [get_pins $pin] arrival_max_rise]}] $::env(BDM_PART_CLOCK_ADVANCE)]
      }
    }
  }
  foreach branch [::bdm_grt_branches $block] {
    set pin [lindex $branch 0]
    puts [format "  memory  %-36s advance %.3f ns (target %.2f)" $pin \
      [expr {$register_latency - [get_property [get_pins $pin] arrival_max_rise]}] $::env(BDM_MACRO_CLOCK_ADVANCE)]
  }
}

proc ::bdm_grt_memories {block} {
  ::bdm_estimate
  set register_latency [mean_clock_arrival clk slow]
  set target [expr {$register_latency - $::env(BDM_MACRO_CLOCK_ADVANCE)}]
  set tolerance $::env(BDM_MACRO_CLOCK_BALANCE)
  foreach branch [::bdm_grt_branches $block] {
    lassign $branch pin trunk x y
    if {abs([::bdm_pin_latency $pin] - $target) > $tolerance} {
      # A branch carries delay buffers of its own, which are tried first;
      # a new tap no later than the target follows where they cannot reach
      # it. Taps alone left two partition banks 0.04 and 0.06 ns off their
      # advance at global route (run 43).
      ::bdm_branch_retarget $block $pin $trunk $x $y $target $tolerance ::bdm_estimate
      puts [format "Clock branch %-36s on %s, %.3f ns, target %.3f ns" $pin \
        [[[$trunk findITerm A] getNet] getName] [::bdm_pin_latency $pin] $target]
    }
  }
}

proc ::bdm_grt_pairs_to_target {block} {
  ::bdm_estimate
  set target [expr {[mean_clock_arrival clk slow] - $::env(BDM_PART_CLOCK_ADVANCE)}]
  foreach pair [::bdm_grt_pairs $block] {
    lassign $pair name driver pins
    ::bdm_estimate
    ::bdm_delay_to_target $block $driver "clk_$name" [list ::bdm_pair_latency $pins] \
      $target $::env(BDM_PART_CLOCK_TOLERANCE)
  }
}

# Taps and delay buffers load the tree a little, and legalizing the new
# buffers moved a region by 20 ps in a trial, so every figure is balanced
# twice, each time with the cells legal.
proc ::bdm_balance_clock {block} {
  ::bdm_split_clock_fanout $block $::env(BDM_CLOCK_FANOUT)
  foreach pass {1 2} {
    if {$::bdm_level eq "bdm_top"} {
      ::bdm_balance_regions $block $::env(BDM_CLOCK_REGION_TOLERANCE)
      ::bdm_grt_pairs_to_target $block
    }
    ::bdm_grt_memories $block
    detailed_placement
  }
}
