# ============================================================================
# eco_limits.tcl    Slew, capacitance and partial parasitics on the routed
#                   ECO layout, a round a session
# ============================================================================
#
# eco.tcl judges limits on the main build's parasitics, before its own hold
# repair. The delay cells of that repair are placed beside their drivers and
# can drive a long wire: in run 47 a delay cell with no larger drive drove a
# register 446 um away at 1.02 ns against the 0.8 ns limit, and two more
# drove the soft-output buffer's BIST address pins at up to 0.80 ns against
# 0.595 ns. A rerouted net can also come out with a junction in mid-segment
# again, which the extraction does not follow (a spare tie net, run 47).
#
# So the ECO's routed layout (6_1_fill_round.odb) is extracted, as the final
# report does, and checked again, for at most BDM_ECO_LIMIT_ROUNDS rounds. A
# round sizes up each cell that drives a pin within BDM_ECO_LIMIT_RESERVE
# percent of its limit, buffers a cell of its family's largest drive whose
# pin is over the limit, moves each cell whose pins a net's parasitics miss
# by one site, and routes the nets of the changed cells again. What is left
# after the last round is warned about and left to sign-off.
#
# Each round also times the extracted layout at the slow corner with its
# coupling capacitance times BDM_ECO_COUPLING_FACTOR, as the coupling check
# does. eco.tcl repairs that figure before routing, on the main build's
# parasitics and estimates, and in run 53 its figure of +0.061 ns read
# -0.115 ns on the routed layout: a chain of 28 buffers from the memory
# BIST's data register to the descriptor table's A_BIST_DIN pins, of which
# eco.tcl had sized two. Where the extracted figure is under
# BDM_ECO_COUPLING_ROUTED_MARGIN, the round sizes cells up on the failing
# paths, one drive step at a time, timed on the extracted parasitics, which
# keep each net's wire when its cells change size.
#
# Each round runs in an OpenROAD session of its own (next_round.tcl, with
# BDM_ECO_LIMIT_ROUND), since a second detailed_route in one session, after
# cells had been resized, stopped on a segmentation fault in pin access
# (trial on run 47's partition). The round that finds nothing to repair
# writes 6_1_fill.odb, the step's result; an error removes it, so that make
# cannot go on from a half-repaired layout.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(BDM_ECO_LIMIT_ROUND)
set round_db $::env(RESULTS_DIR)/6_1_fill_round.odb

proc ::bdm_eco_limit_log {text} {
  puts "ECO_LIMITS: $text"
}

# Pins within the reserve of their slew or capacitance limit at the slow
# corner, as {kind pin value limit}
proc ::bdm_eco_limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 200 -digits 3 -scenes slow
  set text [sta::redirect_string_end]
  set pins {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} \
      $line -> name limit value slack]} {
      continue
    }
    if {$limit > 0 && $slack / $limit <= $::env(BDM_ECO_LIMIT_RESERVE) / 100.0} {
      lappend pins [list $kind $name $value $limit]
    }
  }
  return $pins
}

# Larger drives of a cell's family, smallest first
proc ::bdm_eco_limit_larger {inst} {
  if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family drive]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$candidate getName] -> size] && $size > $drive} {
        lappend sizes [list $size [$candidate getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
}

# Cells that drive those pins, each once. A cell of its family's largest
# drive, or of a family with one drive, such as a delay cell, is taken only
# for a pin over its limit.
proc ::bdm_eco_limit_drivers {{log 1}} {
  set drivers {}
  foreach entry [::bdm_eco_limit_pins] {
    lassign $entry kind name value limit
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {$log} {
        ::bdm_eco_limit_log "$kind $name: $value against $limit at a port, left as it is"
      }
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
      if {$log} {
        ::bdm_eco_limit_log "$kind $name: $value against $limit, no single driving cell, left as it is"
      }
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![[$inst getMaster] isBlock] && $inst ni $drivers &&
        ([llength [::bdm_eco_limit_larger $inst]] || $value > $limit)} {
      lappend drivers $inst
    }
    if {$log} {
      ::bdm_eco_limit_log [format "%s %s: %s against %s, driven by %s (%s)" $kind $name $value $limit \
        [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return $drivers
}

# The next larger drive that keeps every limit with its reserve, else the
# largest
proc ::bdm_eco_limit_upsize {inst} {
  set name ""
  foreach name [::bdm_eco_limit_larger $inst] {
    replace_cell [$inst getName] $name
    if {$inst ni [::bdm_eco_limit_drivers 0]} {
      break
    }
  }
  return $name
}

# A buffer at the output of a cell that has no larger drive, at the cell's
# place, so that it drives the whole wire. insert_buffer is given both
# names, since naming them itself stopped on a segmentation fault.
proc ::bdm_eco_limit_buffer {inst round index} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lassign [$inst getLocation] x y
      set name eco_limit_buffer_${round}_$index
      insert_buffer -buffer_cell $::env(BDM_ECO_LIMIT_BUFFER) -net [$net getName] \
        -buffer_name $name -net_name eco_limit_net_${round}_$index \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      return $name
    }
  }
  error "ECO_LIMITS: [$inst getName] has no output net to buffer"
}

# The next round in a session of its own, which writes 6_1_fill.odb when
# the rounds end
proc ::bdm_eco_limit_next {next} {
  ::bdm_eco_limit_log "round $next in a session of its own (6_1_fill_limits_$next.log)"
  set ::env(BDM_ECO_LIMIT_ROUND) $next
  set ::env(BDM_ROUND_SCRIPT) [file normalize $::env(BDM_FLOW)/bdm_top/eco_limits.tcl]
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(BDM_FLOW)/common/next_round.tcl >& $::env(LOG_DIR)/6_1_fill_limits_$next.log
  if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
    error "ECO_LIMITS: round $next ended without 6_1_fill.odb"
  }
}

# Extracted as the final report does, with the kit's nominal rules, and
# scaled to each corner by BDM_RC_SCALE. The extraction runs in a session of
# its own on the database as last written, because OpenRCX rewrites the
# wires of the database that it reads, which the detailed router then
# rejects (DRT-1010).
proc ::bdm_eco_limit_extract {dir round} {
  set spef_tool [file normalize $::env(BDM_FLOW)/../scripts/spef_coupling.py]
  file mkdir $dir
  set handle [open $dir/extract.tcl w]
  puts $handle "read_db $::env(RESULTS_DIR)/6_1_fill_round.odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $dir/nominal.spef"
  close $handle
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $dir/extract.tcl > $::env(LOG_DIR)/6_eco_limits_extract_$round.log 2>@1
  foreach {corner scale} $::env(BDM_RC_SCALE) {
    exec python3 $spef_tool $dir/nominal.spef $dir/$corner.spef --scale $scale
  }
}

# Setup at the slow corner with the coupling scaled, in ns, after the round's
# scaled copy of the extracted parasitics is read
proc ::bdm_eco_coupled_setup {} {
  return [expr {[sta::worst_slack_scene slow max] * 1e9}]
}

# Worst hold over the corners, in ns
proc ::bdm_eco_round_hold {} {
  return [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) * 1e9}]
}

# Cells on the slow paths under the margin, sized up one drive step at a
# time: each step takes the cell of the worst such path whose next drive
# raises that path's end most, if it raises it by at least 1 ps, keeps the
# design's worst setup and does not take the worst hold under
# BDM_ECO_COUPLING_HOLD_MARGIN or its figure before the step. An end that
# no step raises is left to the next end. Returns the cells sized.
proc ::bdm_eco_coupling_sizing {round margin} {
  set sized {}
  set left {}
  set steps 0
  while {$steps < $::env(BDM_ECO_COUPLING_ROUTED_STEPS)} {
    # The path's pins are taken before any other timing query, since a
    # later search can move the paths that a path end points into (the
    # session stopped in sta::Path::vertex in run 55).
    set end_pin ""
    foreach candidate [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                         -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
      if {[get_full_name [$candidate pin]] ni $left} {
        set end_pin [$candidate pin]
        set path_pins [[$candidate path] pins]
        break
      }
    }
    if {$end_pin eq ""} {
      break
    }
    set end_name [get_full_name $end_pin]
    set slack [get_property $end_pin slack_max]
    set worst [::bdm_eco_coupled_setup]
    set hold_floor [expr {min([::bdm_eco_round_hold], $::env(BDM_ECO_COUPLING_HOLD_MARGIN))}]
    set best ""
    set best_slack [expr {$slack + 0.001}]
    foreach pin $path_pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set larger [::bdm_eco_limit_larger $inst]
      if {![llength $larger]} {
        continue
      }
      set old [[$inst getMaster] getName]
      replace_cell [$inst getName] [lindex $larger 0]
      set now [get_property $end_pin slack_max]
      if {$now > $best_slack && [::bdm_eco_coupled_setup] >= min($worst, $now) - 1e-4
          && [::bdm_eco_round_hold] >= $hold_floor} {
        set best $inst
        set best_slack $now
      }
      replace_cell [$inst getName] $old
    }
    if {$best eq ""} {
      ::bdm_eco_limit_log [format "round %d: coupled setup %s at %.3f ns, no drive step raises it" \
        $round $end_name $slack]
      lappend left $end_name
      continue
    }
    set old [[$best getMaster] getName]
    set new [lindex [::bdm_eco_limit_larger $best] 0]
    replace_cell [$best getName] $new
    if {$best ni $sized} {
      lappend sized $best
    }
    incr steps
    ::bdm_eco_limit_log [format "round %d: coupled setup %s %.3f to %.3f ns, %s sized from %s to %s" \
      $round $end_name $slack $best_slack [$best getName] $old $new]
  }
  if {$steps >= $::env(BDM_ECO_COUPLING_ROUTED_STEPS)} {
    ::bdm_eco_limit_log "round $round: coupled sizing stopped after $steps steps"
  }
  return $sized
}

# One round of repair on the cells found: incremental routing starts before
# any cell changes, so that every net that the round makes is routed (a net
# made before the start was left without a route in the partition, run 47).
proc ::bdm_eco_limit_repair {block round drivers partial_nets partial_cells coupled_spef} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental

  set index 0
  foreach inst $drivers {
    set old [[$inst getMaster] getName]
    if {[llength [::bdm_eco_limit_larger $inst]]} {
      set new [::bdm_eco_limit_upsize $inst]
      ::bdm_eco_limit_log "round $round: [$inst getName] sized from $old to $new"
    } else {
      set buffer [::bdm_eco_limit_buffer $inst $round [incr index]]
      ::bdm_eco_limit_log "round $round: [$inst getName] ($old) buffered by $buffer"
    }
  }
  set left [::bdm_eco_limit_pins]
  ::bdm_eco_limit_log "round $round: pins within the reserve after the repair: [llength $left]"

  # Setup with the coupling scaled, on the scaled copy, which is then put
  # back to the nominal extraction
  if {$coupled_spef ne ""} {
    set margin $::env(BDM_ECO_COUPLING_ROUTED_MARGIN)
    read_spef -corner slow $coupled_spef
    set sized [::bdm_eco_coupling_sizing $round $margin]
    ::bdm_eco_limit_log [format "round %d: coupled setup %.3f ns after sizing %d cells" $round \
      [::bdm_eco_coupled_setup] [llength $sized]]
    read_spef -corner slow [file rootname $coupled_spef].nominal.spef
  }

  # Routed again in place, a net with a mid-segment junction came out the
  # same (run 47), so each cell whose pins its parasitics miss moves by one
  # site first.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $partial_cells {
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setDoNotTouch $kept
    ::bdm_eco_limit_log "round $round: moved [$inst getName] by one site, its net's parasitics missed it"
  }

  # Only new, resized and moved cells are legalized.
  set changed $partial_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] old x y
    if {$old ne [[$inst getMaster] getName] || ([list $x $y] ne [$inst getLocation] && $inst ni $partial_cells)} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $partial_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  ::bdm_eco_limit_log "round $round: new, resized or moved cells: [llength $changed]"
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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lsearch -exact $changed $inst] < 0} {
      lassign [dict get $before $name] master x y
      if {[list $x $y] ne [$inst getLocation]} {
        lappend changed $inst
      }
    }
  }

  set touched [dict create]
  foreach net $partial_nets {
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
  ::bdm_eco_limit_log "round $round: nets routed again: [dict size $touched]"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_limits_$round.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_limits_drc_$round.rpt -verbose 1]
  detailed_route {*}$route_args
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_limits_antennas_$round.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
    }
    error "ECO_LIMITS: unrouted nets after round $round, among them [lrange $unrouted 0 9]"
  }
  write_db $::env(RESULTS_DIR)/6_1_fill_round.odb
}

# This session's round: done, or repaired and routed
proc ::bdm_eco_limit_round {block round} {
  set dir $::env(RESULTS_DIR)/eco_limits
  set rounds $::env(BDM_ECO_LIMIT_ROUNDS)
  ::bdm_eco_limit_extract $dir $round
  foreach {corner scale} $::env(BDM_RC_SCALE) {
    if {$corner in $::env(CORNERS)} {
      read_spef -corner $corner $dir/$corner.spef
    }
  }
  foreach corner {slow fast} {
    ::bdm_eco_limit_log [format "round %d: %-5s setup %7.3f ns  hold %7.3f ns" $round $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
  lassign [::bdm_partial_parasitics $block] partial_nets partial_cells
  ::bdm_eco_limit_log "round $round: nets with partial parasitics: [llength $partial_nets] [lmap net $partial_nets {$net getName}]"
  set drivers [::bdm_eco_limit_drivers]
  ::bdm_eco_limit_log "round $round: cells driving pins within $::env(BDM_ECO_LIMIT_RESERVE)% of a limit: [llength $drivers]"

  # The slow corner with the coupling scaled, then the nominal copy again
  set factor $::env(BDM_ECO_COUPLING_FACTOR)
  set coupled_spef $dir/slow_x$factor.spef
  exec python3 [file normalize $::env(BDM_FLOW)/../scripts/spef_coupling.py] $dir/slow.spef \
    $coupled_spef --coupling $factor
  file copy -force $dir/slow.spef [file rootname $coupled_spef].nominal.spef
  read_spef -corner slow $coupled_spef
  set coupled [::bdm_eco_coupled_setup]
  read_spef -corner slow $dir/slow.spef
  set margin $::env(BDM_ECO_COUPLING_ROUTED_MARGIN)
  ::bdm_eco_limit_log [format "round %d: slow setup with the coupling times %s %.3f ns, margin %.3f ns" \
    $round $factor $coupled $margin]
  if {$coupled >= $margin} {
    set coupled_spef ""
  }

  if {![llength $drivers] && ![llength $partial_nets] && $coupled_spef eq ""} {
    ::bdm_eco_limit_log "round $round: every pin within its limit and reserve, coupled setup within its margin, layout left as it is"
    return done
  }
  if {$round > $rounds} {
    # Sign-off judges what is left.
    utl::warn FLW 951 [format "ECO left %d cells driving pins within the limits' reserve, %d nets with partial parasitics and coupled setup at %.3f ns after %d rounds" \
      [llength $drivers] [llength $partial_nets] $coupled $rounds]
    return done
  }
  ::bdm_eco_limit_repair $block $round $drivers $partial_nets $partial_cells $coupled_spef
  return repaired
}

# The session's constraints, as in eco.tcl
set ::clock_tree_built 1
source $::env(BDM_SDC_FILE)
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(BDM_FLOW)/common/partial_nets.tcl

if {[catch {
  if {[::bdm_eco_limit_round $block $round] eq "done"} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file delete -force $round_db
  } else {
    ::bdm_eco_limit_next [expr {$round + 1}]
  }
} message options]} {
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $round_db
  return -options $options $message
}
