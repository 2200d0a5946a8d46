# ============================================================================
# eco.tcl    Closure ECO on the routed top (POST_DENSITY_FILL_TCL of the eco
#            variant)
# ============================================================================
#
# The eco variant's 5_route.odb is the routed and filled top of the main
# build (its 6_final.odb), so this hook runs on a finished layout. It mends
# what extraction shows and global routing did not:
#
#   - clock sink slew: a clock net whose register or memory clock pins see
#     more than BDM_ECO_CLOCK_SLEW at the slow corner gets a leaf buffer at
#     the centre of its loads;
#   - slew and capacitance: a buffer on each net whose pins come within
#     the margins of their limits on the extracted parasitics;
#   - hold: repair_timing -hold on the extracted parasitics, with the
#     partition inputs' hold checks raised to what flat timing reads.
#
# Cells that were there before keep their place: they are locked around the
# legalization, so only new and resized cells move. The nets of every new,
# resized or moved cell lose their wires and are routed again
# incrementally; antenna repair and fill follow as in the main flow. The
# routed layout is then extracted and its limits checked again, a round a
# session (eco_limits.tcl), and the last round writes 6_1_fill.odb, from
# which the stock final report and GDS steps run.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The step has already copied 5_route.odb to 6_1_fill.odb, its make target.
# That copy is removed at once; the last round of eco_limits.tcl writes
# 6_1_fill.odb, so that neither a crash nor an error leaves a layout from
# which make could go on.
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_round.odb

proc ::bdm_eco_log {text} {
  puts "ECO: $text"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics of the routed top
# ----------------------------------------------------------------------------

# Parasitics of the main build's final report, one scaled copy a corner
foreach {corner scale} $::env(BDM_RC_SCALE) {
  read_spef -corner $corner $::env(BDM_ECO_BASE)/6_final_$corner.spef
}

# The flow SDC again, so that the port budgets follow the mean register
# arrival on the extracted parasitics, as sign-off takes it.
set ::clock_tree_built 1
source $::env(BDM_SDC_FILE)

if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc ::bdm_eco_report {label} {
  foreach corner {slow fast} {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set hold  [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    ::bdm_eco_log [format "%-12s %-5s setup %7.3f ns  hold %7.3f ns" $label $corner $setup $hold]
  }
  report_check_types -max_slew -max_capacitance -violators
}

::bdm_eco_report before
source $::env(BDM_FLOW)/common/partial_nets.tcl
lassign [::bdm_partial_parasitics $block] partial_nets partial_cells
::bdm_eco_log "nets with partial parasitics: [llength $partial_nets] [lmap net $partial_nets {$net getName}]"

# Cells and their masters and places before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Incremental routing starts from the stored guides
# ----------------------------------------------------------------------------

remove_fillers

# ----------------------------------------------------------------------------
# Keep-out beside wide supply straps
# ----------------------------------------------------------------------------

# The kit asks for 5 um beside a line wider than 2.5 um over a parallel run of
# 50 um (TM2.bR), which the technology LEF does not carry, so the router kept
# only the plain spacing: signal wires ran 2.4 to 4.5 um from the 20 um
# TopMetal2 straps (sign-off DRC of run 14). Each wide supply shape on the
# layers named in BDM_KEEPOUT gets a routing obstruction along both long
# sides, as wide as the rule's distance, so that a wire keeps it whether or
# not the router adds its own spacing to the obstruction. Nets with wires on
# such a layer are routed again.
set tech [ord::get_db_tech]
set keepout_layers {}
foreach {layer_name rule_distance} $::env(BDM_KEEPOUT) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ECO: no layer $layer_name"
  }
  lappend keepout_layers $layer
  set band [expr {round($rule_distance * $dbu)}]
  set wide [expr {round(2.5 * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        if {min($xh - $xl, $yh - $yl) <= $wide} {
          continue
        }
        if {$xh - $xl >= $yh - $yl} {
          odb::dbObstruction_create $block $layer $xl $yh $xh [expr {$yh + $band}]
          odb::dbObstruction_create $block $layer $xl [expr {$yl - $band}] $xh $yl
        } else {
          odb::dbObstruction_create $block $layer $xh $yl [expr {$xh + $band}] $yh
          odb::dbObstruction_create $block $layer [expr {$xl - $band}] $yl $xl $yh
        }
        incr count
      }
    }
  }
  ::bdm_eco_log [format "keep-out of %.2f um on %s beside %d wide supply shapes" \
    [expr {double($band) / $dbu}] $layer_name $count]
}

# Signal nets with wires on a keep-out layer
proc ::bdm_eco_nets_on_layers {block layers} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_SHORT] && [$decoder getLayer] in $layers} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
set keepout_nets [::bdm_eco_nets_on_layers $block $keepout_layers]
::bdm_eco_log "signal nets on the keep-out layers: [llength $keepout_nets]"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# The nets on a keep-out layer get new guides: unhooking and hooking one pin
# again marks each net changed for the incremental router.
foreach net $keepout_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Clock pins are judged at the typical corner, where their slew is about
# 0.85 times the slow corner's on this tree. The threshold is taken at the
# slow corner, which is the one loaded here.
# Register clock pins, as sign-off counts clock sinks; clock gates and
# buffers pass the edge on and are judged at their own sinks. The memories'
# and partitions' clock pins hang on branches of designed lead (cts_post.tcl)
# and are left to them.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
# A sink over the threshold sits at the far end of a long wire in the nets
# seen so far: the tree builder hangs a few registers that placement put
# near the spine on leaves 0.2 to 1.1 mm away (run 50, gated sample-pipe
# clocks). A net's loads are therefore taken in groups, each load within
# BDM_ECO_CLOCK_CLUSTER um of another of its group, and each group with a
# sink over the threshold gets a buffer of its own at its centre, which
# drives that group alone; the rest of the net stays on its driver. Where
# one group holds every load, its buffer drives them all. In run 50 one
# buffer at the centre of all loads of such a net left two registers at
# 272 and 166 ps (typical), 0.7 mm from the buffer.
proc ::bdm_eco_load_groups {loads reach} {
  set groups {}
  while {[llength $loads]} {
    set loads [lassign $loads seed]
    set group [list $seed]
    set frontier [list $seed]
    while {[llength $frontier]} {
      set frontier [lassign $frontier member]
      lassign $member - mx my
      set rest {}
      foreach load $loads {
        lassign $load - lx ly
        if {abs($lx - $mx) + abs($ly - $my) <= $reach} {
          lappend group $load
          lappend frontier $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
    }
    lappend groups $group
  }
  return $groups
}

set clock_eco 0
set cluster_reach [expr {round($::env(BDM_ECO_CLOCK_CLUSTER) * $dbu)}]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "CLOCK"} {
    continue
  }
  # Loads as {pin x y over}, over set for a register sink over the threshold
  set loads {}
  set over 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set slew 0.0
    if {[dict exists $register_clock_pins [get_full_name $pin]] && ![$master isBlock]} {
      set slew [get_property $pin slew_max]
    }
    set flag [expr {$slew > $::env(BDM_ECO_CLOCK_SLEW)}]
    set over [expr {$over || $flag}]
    lappend loads [list $pin $x $y $flag $slew]
  }
  if {!$over} {
    continue
  }
  foreach group [::bdm_eco_load_groups $loads $cluster_reach] {
    set worst 0.0
    foreach member $group {
      set worst [expr {max($worst, [lindex $member 4])}]
    }
    if {$worst <= $::env(BDM_ECO_CLOCK_SLEW)} {
      continue
    }
    set sx 0
    set sy 0
    foreach member $group {
      incr sx [lindex $member 1]
      incr sy [lindex $member 2]
    }
    set n [llength $group]
    set x [expr {double($sx) / $n / $dbu}]
    set y [expr {double($sy) / $n / $dbu}]
    set name eco_clkbuf_$clock_eco
    ::bdm_eco_log [format "clock net %s: %d of %d loads, sink slew %.3f ns, buffer %s at (%.1f, %.1f)" \
      [get_full_name $net] $n [llength $loads] $worst $name $x $y]
    insert_buffer -buffer_cell $::env(BDM_BRANCH_LEAF) -net $net -load_pins [lmap member $group {lindex $member 0}] \
      -location [list $x $y] -buffer_name $name -net_name eco_clknet_$clock_eco
    # The new net's name carries a number that insert_buffer appends
    [[sta::sta_to_db_pin [lindex $group 0 0]] getNet] setSigType CLOCK
    incr clock_eco
  }
}
::bdm_eco_log "clock buffers: $clock_eco"

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The tree step splits every clock driver above the kit's fanout limit of
# 8 (bdm_split_clock_fanout), so this section should find none. It stays to
# catch a driver that a later step took over the limit. Such a buffer gets a
# twin of the same size beside it, on the same input, which takes the
# eastern half of its loads, so that both halves keep its delay. A driver
# with more than twice the limit still fails sign-off after the split.
set split_nets {}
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
      lappend loads [list $iterm [lindex [$iterm getAvgXY] 1]]
    }
  }
  if {$driver eq "" || [llength $loads] <= $::env(BDM_ECO_CLOCK_FANOUT)} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst findITerm A] eq "NULL"} {
    error "ECO: clock driver [$inst getName] has [llength $loads] loads and no buffer input"
  }
  set index [llength $split_nets]
  set twin [odb::dbInst_create $block [$inst getMaster] "eco_clktwin_$index"]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "eco_clktwin_net_$index"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set ordered [lsort -integer -index 1 $loads]
  foreach load [lrange $ordered [expr {[llength $ordered] / 2}] end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  lappend split_nets $net
  ::bdm_eco_log [format "clock net %s: %d loads, half moved to twin %s" [$net getName] [llength $loads] [$twin getName]]
}
::bdm_eco_log "clock drivers split for fanout: [llength $split_nets]"
if {[llength $split_nets]} {
  utl::warn FLW 950 "ECO split [llength $split_nets] clock drivers over the fanout limit that the tree step left"
}

# ----------------------------------------------------------------------------
# Clock regions and partition pairs
# ----------------------------------------------------------------------------

# Routing moves the region means apart (0.104 ns at the slow corner in run
# 38, against 0.03 ns at global route), since the global-route estimate of
# each leg errs by an amount of its own. Each region's distance from the
# latest is read on the extracted parasitics, and the tree step's delay
# buffers close it on global routes, where a changed net has parasitics.
# The target is the region's estimate plus its extracted distance, so the
# estimate's own error cancels. The pairs then follow the new register
# mean in the same way.
source $::env(BDM_FLOW)/common/clock_balance.tcl

proc ::bdm_eco_clock_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] \
        {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
  }
  return $nets
}

proc ::bdm_eco_pair_latencies {block} {
  set latencies [dict create]
  foreach pair [::bdm_grt_pairs $block] {
    dict set latencies [lindex $pair 0] [::bdm_pair_latency [lindex $pair 2]]
  }
  return $latencies
}

# Extracted figure now, from its extracted and estimated values before the
# balance and its estimate now
proc ::bdm_eco_now {extracted estimated_before estimated_now} {
  return [expr {$extracted + $estimated_now - $estimated_before}]
}

set clock_nets_before [::bdm_eco_clock_nets $block]
set extracted_means [::bdm_region_means $block]
set extracted_pairs [::bdm_eco_pair_latencies $block]
set extracted_mean [mean_clock_arrival clk slow]
# Read straight from the timer: ::bdm_pin_latency estimates the parasitics
# first, so that the memories' figure, and the report below, were placement
# estimates in run 48, and the branches were moved 0.28 to 0.31 ns later
# than their target (advances 0.594 and 0.618 ns after routing).
set extracted_memories [dict create]
foreach branch [::bdm_grt_branches $block] {
  set pin [lindex $branch 0]
  dict set extracted_memories $pin [get_property [get_pins $pin] arrival_max_rise]
}
::bdm_grt_report $block "extracted, before the balance"

set corner_scales {}
foreach {corner scale} $::env(BDM_RC_SCALE) {
  if {$corner in $::env(CORNERS)} {
    lappend corner_scales $corner $scale
  }
}
::bdm_clock_layer_rc $corner_scales
::bdm_estimate
set estimated_means [::bdm_region_means $block]
set estimated_pairs [::bdm_eco_pair_latencies $block]
set estimated_mean [mean_clock_arrival clk slow]
set estimated_memories [dict create]
foreach branch [::bdm_grt_branches $block] {
  dict set estimated_memories [lindex $branch 0] [::bdm_pin_latency [lindex $branch 0]]
}

# Every region is first brought to the region that came out latest. All
# regions then move together until the register mean reaches its designed
# latency (BDM_CLOCK_REGISTER_LATENCY, the port-budget reference), by
# delay buffers added in front of the region drivers or taken out of the
# chains that the tree step and global route left there, the tree
# builder's own delay buffers on a leg included (::bdm_leg_to_target). A
# region that
# steps past its target loses or resizes its buffers in the next pass.
set latest_region [lindex [lsort -real -stride 2 -index 1 -decreasing $extracted_means] 0]
set target [dict get $extracted_means $latest_region]
set tolerance $::env(BDM_CLOCK_REGION_TOLERANCE)
foreach pass {1 2 3 4} {
  set means_now [::bdm_region_means $block]
  dict for {region extracted} $extracted_means {
    set now [::bdm_eco_now $extracted [dict get $estimated_means $region] [dict get $means_now $region]]
    ::bdm_leg_to_target $block [$block findInst "clkbuf_region_$region"] "clk_trunk_$region" \
      [list ::bdm_region_mean $block $region] [expr {[dict get $means_now $region] + $target - $now}] \
      $tolerance
  }
  set mean_now [::bdm_eco_now $extracted_mean $estimated_mean [mean_clock_arrival clk slow]]
  set shift [expr {$::env(BDM_CLOCK_REGISTER_LATENCY) - $mean_now}]
  ::bdm_eco_log [format "clock regions pass %d: target %.3f ns, register mean %.3f ns, designed %.2f ns (slow)" \
    $pass $target $mean_now $::env(BDM_CLOCK_REGISTER_LATENCY)]
  if {abs($shift) <= $tolerance} {
    break
  }
  set target [expr {$target + $shift}]
}

set mean_now [::bdm_eco_now $extracted_mean $estimated_mean [mean_clock_arrival clk slow]]
foreach pair [::bdm_grt_pairs $block] {
  lassign $pair name driver pins
  set estimate [::bdm_pair_latency $pins]
  set now [::bdm_eco_now [dict get $extracted_pairs $name] [dict get $estimated_pairs $name] $estimate]
  ::bdm_delay_to_target $block $driver "clk_$name" [list ::bdm_pair_latency $pins] \
    [expr {$estimate + $mean_now - $::env(BDM_PART_CLOCK_ADVANCE) - $now}] $::env(BDM_PART_CLOCK_TOLERANCE)
}

# The memories follow the new mean by delay buffers in front of their
# branch's trunk buffer, added where a memory is early and taken out where
# it is late. A late memory without delay buffers to take out is tapped
# again, no later than its target, with delay buffers of its own: routing
# left the descriptor table 0.11 ns later than global route had, with none
# (advance 0.789 ns, trial on run 43's partition).
set mean_now [::bdm_eco_now $extracted_mean $estimated_mean [mean_clock_arrival clk slow]]
foreach branch [::bdm_grt_branches $block] {
  lassign $branch pin trunk x y
  set estimate [::bdm_pin_latency $pin]
  set now [::bdm_eco_now [dict get $extracted_memories $pin] [dict get $estimated_memories $pin] $estimate]
  ::bdm_branch_retarget $block $pin $trunk $x $y \
    [expr {$estimate + $mean_now - $::env(BDM_MACRO_CLOCK_ADVANCE) - $now}] $::env(BDM_MACRO_CLOCK_BALANCE) \
    ::bdm_estimate
  set now [::bdm_eco_now [dict get $extracted_memories $pin] [dict get $estimated_memories $pin] [::bdm_pin_latency $pin]]
  ::bdm_eco_log [format "clock memory %-36s advance %.3f ns after the balance (slow)" $pin [expr {$mean_now - $now}]]
}

set means_now [::bdm_region_means $block]
dict for {region extracted} $extracted_means {
  ::bdm_eco_log [format "clock region %-12s %.3f ns extracted, %.3f ns after the balance (slow)" $region \
    $extracted [::bdm_eco_now $extracted [dict get $estimated_means $region] [dict get $means_now $region]]]
}
set mean_now [::bdm_eco_now $extracted_mean $estimated_mean [mean_clock_arrival clk slow]]
foreach pair [::bdm_grt_pairs $block] {
  lassign $pair name driver pins
  set now [::bdm_eco_now [dict get $extracted_pairs $name] [dict get $estimated_pairs $name] [::bdm_pair_latency $pins]]
  ::bdm_eco_log [format "clock pair %-28s lead %.3f ns after the balance (slow)" $name [expr {$mean_now - $now}]]
}

set balance_nets {}
dict for {name pins} [::bdm_eco_clock_nets $block] {
  if {![dict exists $clock_nets_before $name] || [dict get $clock_nets_before $name] ne $pins} {
    lappend balance_nets [$block findNet $name]
  }
}
::bdm_eco_log "clock nets changed by the balance: [llength $balance_nets]"

# Back to the extracted parasitics and the platform's layer table. The
# balance's edits leave nets marked for update, which only a placement
# estimate clears (EST-0104 in the repair below otherwise). The new nets
# keep that estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach {corner scale} $::env(BDM_RC_SCALE) {
  read_spef -corner $corner $::env(BDM_ECO_BASE)/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Slew, capacitance and hold on the extracted parasitics
# ----------------------------------------------------------------------------

# repair_design is not used: it has no parasitics here (EST-0027, wire-load
# models), and in a trial (run 14) it hung a memory address pin on a
# 1x repeater 257 um away, 0.67 ns against the pin's 0.60 ns limit.

# Pins within the margins of their slew or capacitance limit on the
# extracted parasitics, from the timer's own report. Each such net gets a
# buffer: half-way to its loads' centre where a cell drives it, so that
# each half carries half the wire, and at the pin where a partition or a
# memory drives it, so that the buffer drives the whole wire.
proc ::bdm_eco_limit_nets {} {
  set file $::env(REPORTS_DIR)/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_count 200 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets [dict create]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} \
      $line -> name limit value slack]} {
      continue
    }
    set margin [expr {$kind eq "slew" ? $::env(BDM_ECO_SLEW_MARGIN) : $::env(BDM_ECO_CAP_MARGIN)}]
    if {$limit <= 0 || $slack / $limit > $margin / 100.0} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "ECO: pin $name of the limit report is not in the design"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
    ::bdm_eco_log [format "%s %s: %s against %s" $kind $name $value $limit]
  }
  return [dict values $nets]
}

set limit_eco 0
foreach net [::bdm_eco_limit_nets] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    ::bdm_eco_log "net [get_full_name $net] has no single driving pin, left as it is"
    continue
  }
  set driver_iterm [sta::sta_to_db_pin $driver]
  lassign [$driver_iterm getAvgXY] ok dx dy
  set sx 0
  set sy 0
  set n 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    incr sx $x
    incr sy $y
    incr n
  }
  if {$n == 0} {
    continue
  }
  if {[[[$driver_iterm getInst] getMaster] isBlock]} {
    set x [expr {double($dx) / $dbu}]
    set y [expr {double($dy) / $dbu}]
  } else {
    set x [expr {($dx + double($sx) / $n) / 2.0 / $dbu}]
    set y [expr {($dy + double($sy) / $n) / 2.0 / $dbu}]
  }
  ::bdm_eco_log [format "net %s: %d loads, buffer eco_limbuf_%d at (%.1f, %.1f)" \
    [get_full_name $net] $n $limit_eco $x $y]
  insert_buffer -buffer_cell $::env(BDM_ECO_LIMIT_BUFFER) -net $net -location [list $x $y] \
    -buffer_name eco_limbuf_$limit_eco -net_name eco_limnet_$limit_eco
  incr limit_eco
}
::bdm_eco_log "slew and capacitance buffers: $limit_eco"

# The partition views hold each input's hold check as one number, found
# with an ideal clock edge at the partition's clock pin and the inner wire
# lumped on the pin, so that a view can read a partition input's hold some
# tenths of a nanosecond better than the partition's own gates do. Flat
# timing of the main build (flat_timing.tcl with FLAT_HOLD_PINS, the
# top-eco target) gives the worst hold slack through each partition input
# that comes near its limit. Where the view reads better, the input's hold
# check is raised by the difference, at that corner only (SDF annotation of
# the partition instance), so that the repair below works to the flat slack.
proc ::bdm_eco_flat_hold {file} {
  set flat [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength [split $line \t]] != 4} {
      error "ECO: unreadable line in $file: $line"
    }
    lassign [split $line \t] mode corner pin slack
    set key [list $corner $pin]
    if {![dict exists $flat $key] || $slack < [dict get $flat $key]} {
      dict set flat $key $slack
    }
  }
  close $handle
  set raised 0
  foreach corner {slow fast} {
    set checks [dict create]
    dict for {key flat_slack} $flat {
      lassign $key flat_corner name
      if {$flat_corner ne $corner} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "ECO: flat timing names $name, which the top does not have"
      }
      set end [lindex [find_timing_paths -path_delay min -to $pin -corner $corner \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        error "ECO: no hold check at $name in the top, which flat timing has"
      }
      set view_slack [expr {[$end slack] * 1e9}]
      set raise [expr {$view_slack - $flat_slack}]
      if {$raise <= 0} {
        continue
      }
      lassign [split $name /] instance port
      set hold [expr {[$end margin] * 1e9 + $raise}]
      dict lappend checks $instance [format "    (HOLD %s (posedge clk) (%.4f::%.4f))" $port $hold $hold]
      ::bdm_eco_log [format "flat hold %s %s: view %.3f ns, flat %.3f ns, check raised to %.3f ns" \
        $corner $name $view_slack $flat_slack $hold]
      incr raised
    }
    if {[dict size $checks] == 0} {
      continue
    }
    set sdf $::env(RESULTS_DIR)/eco_flat_hold_$corner.sdf
    set out [open $sdf w]
    puts $out "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"bdm_top\")\n(TIMESCALE 1ns)"
    dict for {instance lines} $checks {
      puts $out "(CELL (CELLTYPE \"bdm_part\") (INSTANCE $instance)\n  (TIMINGCHECK"
      puts $out [join $lines \n]
      puts $out "  )\n)"
    }
    puts $out ")"
    close $out
    read_sdf -corner $corner $sdf
  }
  ::bdm_eco_log "partition input hold checks raised to flat timing: $raised"
}

if {[info exists ::env(BDM_ECO_FLAT_HOLD)] && $::env(BDM_ECO_FLAT_HOLD) ne ""} {
  ::bdm_eco_flat_hold $::env(BDM_ECO_FLAT_HOLD)
}

repair_timing -hold -hold_margin $::env(BDM_ECO_HOLD_MARGIN) -verbose

# ----------------------------------------------------------------------------
# Setup with the coupling counted twice
# ----------------------------------------------------------------------------

# A neighbour that switches the other way doubles the coupling that the
# extraction grounds at its nominal value, which hurts most where a size-1
# cell drives a long coupled wire. Setup is repaired on a copy of the slow
# SPEF with every coupling capacitor scaled by BDM_ECO_COUPLING_FACTOR,
# since the timer applies -coupling_reduction_factor only as zero or one.
# Hold is then checked at the fast corner without coupling and at nominal.
# A failed repair is logged and the ECO goes on with what it has.
set coupling_factor 2
if {[info exists ::env(BDM_ECO_COUPLING_FACTOR)] && $::env(BDM_ECO_COUPLING_FACTOR) ne ""} {
  set coupling_factor $::env(BDM_ECO_COUPLING_FACTOR)
}
set coupling_margin 0.05
if {[info exists ::env(BDM_ECO_COUPLING_MARGIN)] && $::env(BDM_ECO_COUPLING_MARGIN) ne ""} {
  set coupling_margin $::env(BDM_ECO_COUPLING_MARGIN)
}
set coupling_nets {}

proc ::bdm_eco_coupling_slack {label corner side} {
  set slack [expr {[sta::worst_slack_scene $corner $side] * 1e9}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  ::bdm_eco_log [format "coupling %-16s %-5s %-5s %7.3f ns" $label $corner $check $slack]
  return $slack
}

# Net of every pin of every cell, to find the cells rewired in place
proc ::bdm_eco_pin_nets {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set pins [$inst getName] $nets
  }
  return $pins
}
set pins_before [::bdm_eco_pin_nets $block]

set coupling_dir $::env(RESULTS_DIR)/coupling
set spef_tool [file normalize $::env(BDM_FLOW)/../scripts/spef_coupling.py]
if {[catch {
  file mkdir $coupling_dir
  exec python3 $spef_tool $::env(BDM_ECO_BASE)/6_final_slow.spef \
    $coupling_dir/slow_x$coupling_factor.spef --coupling $coupling_factor
  exec python3 $spef_tool $::env(BDM_ECO_BASE)/6_final_fast.spef \
    $coupling_dir/fast_x0.spef --coupling 0

  read_spef -corner slow $coupling_dir/slow_x$coupling_factor.spef
  set coupled_setup [::bdm_eco_coupling_slack "x$coupling_factor before" slow max]
  if {$coupled_setup < $coupling_margin} {
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
      -digits 3 > $::env(REPORTS_DIR)/eco_coupling_before.rpt
    repair_timing -setup -setup_margin $coupling_margin -skip_buffer_removal -skip_size_down \
      -verbose
  }
  ::bdm_eco_coupling_slack "x$coupling_factor after" slow max

  # repair_timing sizes and buffers, but leaves a net with one load as it
  # is when its driver has no larger size: in run 33 a 1x NAND3 drove a
  # 650 um wire to a single buffer in the soft-output collector, 2.6 ns at
  # a slew of 3.4 ns with the coupling doubled, and the path stayed 0.19 ns
  # short. Each driver on a path still under the margin whose output slew
  # exceeds BDM_ECO_COUPLING_SLEW gets a BDM_ECO_LIMIT_BUFFER beside it,
  # which then drives the whole wire.
  set weak [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                 -slack_max $coupling_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $::env(BDM_ECO_COUPLING_SLEW)} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
      dict set weak [get_full_name $net] [list $pin $net [get_property $pin slew_max]]
    }
  }
  set weak_eco 0
  dict for {name entry} $weak {
    lassign $entry pin net slew
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set master [get_property [get_cells -of_objects $pin] ref_name]
    ::bdm_eco_log [format "coupled slew %s (%s): %.3f ns, buffer eco_cplbuf_%d beside it" \
      [get_full_name $pin] $master $slew $weak_eco]
    insert_buffer -buffer_cell $::env(BDM_ECO_LIMIT_BUFFER) -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_cplbuf_$weak_eco -net_name eco_cplnet_$weak_eco
    incr weak_eco
  }
  # No slack is read after these buffers: the timer keeps the extracted
  # wire on the driver's side of a new buffer and gives the buffer's own
  # net no wire, until the final report extracts the routed layout.
  ::bdm_eco_log "coupled slew buffers: $weak_eco"
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $::env(REPORTS_DIR)/eco_coupling_after.rpt

  # Double spacing on named victim nets where sizing cannot help
  if {[info exists ::env(BDM_ECO_SPACED_NETS)] && [llength $::env(BDM_ECO_SPACED_NETS)]} {
    create_ndr -name coupling_spaced -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
    foreach name $::env(BDM_ECO_SPACED_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name to space"
      }
      assign_ndr -ndr coupling_spaced -net $name
      lappend coupling_nets $net
    }
    ::bdm_eco_log "coupling nets spaced: [llength $coupling_nets]"
  }
} message]} {
  ::bdm_eco_log "coupling repair failed: $message"
}

if {[catch {
  read_spef -corner slow $::env(BDM_ECO_BASE)/6_final_slow.spef
  ::bdm_eco_coupling_slack nominal slow max
  read_spef -corner fast $coupling_dir/fast_x0.spef
  # Hold without coupling is repaired to BDM_ECO_COUPLING_HOLD_MARGIN, since
  # an output read +0.005 ns here and -0.015 ns after rerouting (dec_data[2],
  # run 43). The slow corner carries the doubled coupling meanwhile, so that
  # a delay cell does not take the setup that the repair above has won.
  if {[::bdm_eco_coupling_slack "x0 before" fast min] < $::env(BDM_ECO_COUPLING_HOLD_MARGIN)} {
    read_spef -corner slow $coupling_dir/slow_x$coupling_factor.spef
    repair_timing -hold -hold_margin $::env(BDM_ECO_COUPLING_HOLD_MARGIN) -verbose
    ::bdm_eco_coupling_slack "x0 after" fast min
    # The delay cells took doubled-coupling setup from +0.090 to -0.243 ns
    # in run 47, so setup is repaired again by sizing, which adds no cell
    # on a hold path.
    if {[::bdm_eco_coupling_slack "x$coupling_factor after hold" slow max] < $coupling_margin} {
      repair_timing -setup -setup_margin $coupling_margin -skip_buffer_removal -skip_size_down \
        -skip_buffering -verbose
      ::bdm_eco_coupling_slack "x$coupling_factor again" slow max
      ::bdm_eco_coupling_slack "x0 again" fast min
    }
    read_spef -corner slow $::env(BDM_ECO_BASE)/6_final_slow.spef
  }

  # In shift mode the tester drives the reset pins from the shift clock,
  # with the port budget of the other inputs (input delay 0 at the minimum),
  # while the flow SDC gives them no hold relation, as in functional mode.
  # So no step of the flow repaired the reset synchronizers' removal in
  # shift mode, which read -0.020 ns without coupling in run 33. That check
  # is added here for this repair only: each net with a load whose removal
  # or hold slack from a reset pin falls under BDM_ECO_RESET_HOLD gets a
  # delay cell ahead of those loads. The flow SDC's own reset budgets stand
  # again afterwards, since a minimum-only input delay hides the
  # set_max_delay from those pins.
  set resets {rst_n ring_rst_n}
  unset_path_exceptions -hold -from [get_ports $resets]
  set_input_delay {*}[port_budget clk input min 0.0] [get_ports rst_n]
  set_input_delay {*}[port_budget ring_clk input min 0.0] [get_ports ring_rst_n]
  # One delay cell left the core reset synchronizer at -0.022 ns in run 47,
  # so the check and the delay cells are repeated, up to three passes.
  set reset_eco 0
  foreach pass {1 2 3} {
    set reset_loads [dict create]
    foreach end [find_timing_paths -path_delay min -scenes fast -from [get_ports $resets] \
                   -sort_by_slack -slack_max $::env(BDM_ECO_RESET_HOLD) \
                   -group_path_count 50 -endpoint_path_count 1] {
      set pin [$end pin]
      set net [get_nets -of_objects $pin]
      dict lappend reset_loads [get_full_name $net] $pin
      ::bdm_eco_log [format "reset hold pass %d %s: %.3f ns without coupling" \
        $pass [get_full_name $pin] [expr {[$end slack] * 1e9}]]
    }
    if {[dict size $reset_loads] == 0} {
      break
    }
    dict for {name loads} $reset_loads {
      set net [get_nets -of_objects [lindex $loads 0]]
      set sx 0
      set sy 0
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        incr sx $x
        incr sy $y
      }
      set n [llength $loads]
      insert_buffer -buffer_cell $::env(BDM_ECO_RESET_DELAY) -net $net -load_pins $loads \
        -location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]] \
        -buffer_name eco_rstdly_$reset_eco -net_name eco_rstdly_net_$reset_eco
      ::bdm_eco_log "reset hold: delay cell eco_rstdly_$reset_eco ahead of $n loads of $name"
      incr reset_eco
    }
  }
  foreach end [find_timing_paths -path_delay min -scenes fast -from [get_ports $resets] \
                 -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    ::bdm_eco_log [format "reset hold after: %s %.3f ns without coupling" \
      [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
  }
  unset_input_delay -min [get_ports $resets]
  set_false_path -hold -from [get_ports $resets]
  read_spef -corner fast $::env(BDM_ECO_BASE)/6_final_fast.spef
  ::bdm_eco_coupling_slack nominal fast min
} message]} {
  ::bdm_eco_log "coupling hold check failed, nominal parasitics restored: $message"
  read_spef -corner slow $::env(BDM_ECO_BASE)/6_final_slow.spef
  read_spef -corner fast $::env(BDM_ECO_BASE)/6_final_fast.spef
}

# Pin swapping rewires a cell that keeps its master and place, so the nets
# of such a cell are routed again as well.
set pins_after [::bdm_eco_pin_nets $block]
dict for {name nets} $pins_before {
  if {[dict exists $pins_after $name] && [dict get $pins_after $name] ne $nets} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend coupling_nets $net
      }
    }
    ::bdm_eco_log "rewired in place: $name"
  }
}

# Cells resized since the start of the ECO
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    continue
  }
  set old [lindex [dict get $before $name] 0]
  if {$old ne $master} {
    ::bdm_eco_log "resized $name: $old to $master"
  }
}

# ----------------------------------------------------------------------------
# Legalize the new and resized cells only
# ----------------------------------------------------------------------------

# Routed again in place, a net whose parasitics missed some pins came out
# the same (spare_14_lo_71, run 47), so each cell whose pins they miss moves
# by one site first.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $partial_cells {
  lassign [$inst getLocation] x y
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setDoNotTouch $kept
  ::bdm_eco_log "moved [$inst getName] by one site, its net's parasitics missed it"
}

set changed $partial_cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $partial_cells} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  # A cell that a balance moved, such as a branch's trunk buffer on a new
  # tap, is legalized with the new ones.
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
::bdm_eco_log "new or resized cells: [llength $changed]"

if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the legalizer moved after all
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {[list $x $y] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Route the touched nets again
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net [concat $keepout_nets $split_nets $coupling_nets $balance_nets $partial_nets] {
  dict set touched [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
::bdm_eco_log "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

if {[info exists ::env(BDM_ECO_DRY)] && $::env(BDM_ECO_DRY)} {
  # Trial: judge the edits on global-route estimates, without routing
  estimate_parasitics -global_routing
  ::bdm_eco_report dry
  error "BDM_ECO_DRY: stopped before detailed routing"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set iteration 0
while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr iteration
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill_round.odb

# ----------------------------------------------------------------------------
# Limits and parasitics on the routed ECO layout (eco_limits.tcl)
# ----------------------------------------------------------------------------

# Round 1 of the check, in a session of its own like every later round
set ::env(BDM_ECO_LIMIT_ROUND) 1
set ::env(BDM_ROUND_SCRIPT) [file normalize $::env(BDM_FLOW)/bdm_top/eco_limits.tcl]
if {[catch {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(BDM_FLOW)/common/next_round.tcl >& $::env(LOG_DIR)/6_1_fill_limits_1.log
  if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
    error "ECO: the limit rounds ended without 6_1_fill.odb"
  }
} message options]} {
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_round.odb
  return -options $options $message
}
