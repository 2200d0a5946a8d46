# ============================================================================
# grt_balance.tcl    Clock latencies balanced again on global routes
# ============================================================================

# The tree step tunes the regions, partition pairs and memory branches on
# placement estimates, which miss the detours and layers of the real wires.
# They are measured again here on global routes and moved back to their
# targets with the tree step's own procs. This script is sourced inside a
# proc of the ORFS global route step, so state that procs share is global.

source $::env(BDM_FLOW)/common/clock_branch.tcl
set ::bdm_parasitics global_route
set ::bdm_block [ord::get_db_block]
set ::bdm_level $::env(DESIGN_NAME)
if {$::bdm_level eq "bdm_top"} {
  source $::env(BDM_FLOW)/bdm_top/clock_trunk.tcl
}

# The step loads the tree step's SDC as written out, without the flow
# SDC's procs. The flow SDC is read again, so that the port budgets and
# the register latency follow the mean arrival on global routes.
set ::clock_tree_built 1
source $::env(BDM_SDC_FILE)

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
  set tolerance $::env(BDM_MACRO_CLOCK_TOLERANCE)
  set taps [::bdm_clock_taps $block clk]
  foreach branch [::bdm_grt_branches $block] {
    lassign $branch pin trunk x y
    if {abs([::bdm_pin_latency $pin] - $target) > $tolerance} {
      ::bdm_choose_tap $pin $trunk $x $y $taps $target $tolerance
      puts [format "Clock branch %-36s retapped on %s, %.3f ns, target %.3f ns" $pin \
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

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The balance estimates with the extraction's layer resistance and the
# corners' capacitance (bdm_clock_layer_rc). On the routed top of release
# 1.1 this brought the global route figures within 0.03 ns of the routed
# ones, against up to 0.18 ns with the platform's table.
set corner_scales {}
foreach {corner scale} $::env(BDM_RC_SCALE) {
  if {$corner in $::env(CORNERS)} {
    lappend corner_scales $corner $scale
  }
}
::bdm_clock_layer_rc $corner_scales

# Every change is routed before it is measured (bdm_estimate), so the
# global router stays in its incremental mode until the balance is legal.
global_route -start_incremental
::bdm_estimate
::bdm_grt_report $::bdm_block "before the balance"

# Taps and delay buffers load the tree a little, and legalizing the new
# buffers moved a region by 20 ps in a trial, so every figure is balanced
# twice, each time with the cells legal.
::bdm_split_clock_fanout $::bdm_block $::env(BDM_CLOCK_FANOUT)
foreach pass {1 2} {
  if {$::bdm_level eq "bdm_top"} {
    ::bdm_balance_regions $::bdm_block $::env(BDM_CLOCK_REGION_TOLERANCE)
    ::bdm_grt_pairs_to_target $::bdm_block
  }
  ::bdm_grt_memories $::bdm_block
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
::bdm_grt_report $::bdm_block "after the balance"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The step repaired setup and hold before this hook, on the clock as the
# tree step left it. The port budgets are taken again and the repair runs
# again, on the platform's table as in the rest of the flow and outside the
# router's incremental mode as in the step. The balance's netlist edits
# leave nets marked for update, which only a placement estimate clears, and
# the repair stops on EST-0104 while any are marked.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BDM_SDC_FILE)
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

::bdm_clock_layer_rc $corner_scales
estimate_parasitics -global_routing
::bdm_grt_report $::bdm_block "after the timing repair"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The step's metrics and guides were written before this hook, and
# detailed routing starts only when the metrics' setup slack is within its
# floor.
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
