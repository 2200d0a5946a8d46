# ============================================================================
# coupling_eco.tcl    Setup repair with doubled coupling on the routed partition
# ============================================================================

# This hook runs in the fill step on the routed partition, whose
# 6_1_fill.odb the step has already copied from 5_route.odb. Only a
# negative setup slack at the slow corner with the coupling counted
# BDM_COUPLING_FACTOR times changes the layout. A repair that fails is
# logged, and the cells that it changed are placed and routed as usual.

set block [ord::get_db_block]

proc ::bdm_coupling_log {text} {
  puts "COUPLING_ECO: $text"
}

# Net of every pin of every cell, to find the cells rewired in place
proc ::bdm_coupling_pin_nets {block} {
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

proc ::bdm_coupling_slack {label corner side} {
  set slack [expr {[sta::worst_slack_scene $corner $side] * 1e9}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  ::bdm_coupling_log [format "%-16s %-5s %-5s %7.3f ns" $label $corner $check $slack]
  return $slack
}

# Pins within BDM_COUPLING_LIMIT_RESERVE percent of their slew or
# capacitance limit at the slow corner, as {kind pin value limit}
proc ::bdm_coupling_limit_pins {} {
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
    if {$limit > 0 && $slack / $limit <= $::env(BDM_COUPLING_LIMIT_RESERVE) / 100.0} {
      lappend pins [list $kind $name $value $limit]
    }
  }
  return $pins
}

# Cells that drive those pins, each once
proc ::bdm_coupling_limit_drivers {{log 1}} {
  set drivers {}
  foreach entry [::bdm_coupling_limit_pins] {
    lassign $entry kind name value limit
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
      if {$log} {
        ::bdm_coupling_log "$kind $name: no single driving cell, left as it is"
      }
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![[$inst getMaster] isBlock] && $inst ni $drivers} {
      lappend drivers $inst
    }
    if {$log} {
      ::bdm_coupling_log [format "%s %s: %s against %s, driven by %s (%s)" $kind $name $value $limit \
        [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return $drivers
}

# The next larger drive of a cell's family that keeps every limit with its
# reserve, else the largest
proc ::bdm_coupling_upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$candidate getName] -> size] && $size > $drive} {
        lappend sizes [list $size [$candidate getName]]
      }
    }
  }
  set name ""
  foreach entry [lsort -integer -index 0 $sizes] {
    set name [lindex $entry 1]
    replace_cell [$inst getName] $name
    if {$inst ni [::bdm_coupling_limit_drivers 0]} {
      break
    }
  }
  return $name
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted as the final report does, with the kit's nominal rules, and
# scaled to each corner by BDM_RC_SCALE. The extraction runs in a session
# of its own, because OpenRCX rewrites the wires of the database that it
# reads, which the detailed router then rejects (DRT-1010).
set factor $::env(BDM_COUPLING_FACTOR)
set margin $::env(BDM_COUPLING_MARGIN)
set coupling_dir $::env(RESULTS_DIR)/coupling
set spef_tool [file normalize $::env(BDM_FLOW)/../scripts/spef_coupling.py]
set slow_scale [dict get $::env(BDM_RC_SCALE) slow]
set fast_scale [dict get $::env(BDM_RC_SCALE) fast]

if {[catch {
  file mkdir $coupling_dir
  set handle [open $coupling_dir/extract.tcl w]
  puts $handle "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $coupling_dir/nominal.spef"
  close $handle
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $coupling_dir/extract.tcl > $::env(LOG_DIR)/6_coupling_extract.log 2>@1

  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/slow.spef --scale $slow_scale
  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/fast.spef --scale $fast_scale
  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/slow_x$factor.spef \
    --scale $slow_scale --coupling $factor
  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/fast_x0.spef \
    --scale $fast_scale --coupling 0
} message]} {
  ::bdm_coupling_log "no parasitics, layout left as it is: $message"
  return
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Functional mode, where the doubled coupling fails. The port budgets follow
# the mean register arrival on the nominal parasitics, as sign-off takes it.
foreach corner {slow fast} {
  read_spef -corner $corner $coupling_dir/$corner.spef
}
set ::clock_tree_built 1
source $::env(BDM_COUPLING_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

::bdm_coupling_slack nominal slow max
::bdm_coupling_slack nominal fast min
source $::env(BDM_FLOW)/common/partial_nets.tcl
lassign [::bdm_partial_parasitics $block] partial_nets partial_cells
::bdm_coupling_log "nets with partial parasitics: [llength $partial_nets] [lmap net $partial_nets {$net getName}]"
# The macros' slew limit is checked on the extracted wires here, since
# repair at global route sees only estimates (a BIST data net of run 41
# came out at 0.8 ns against 0.595 ns).
set limit_drivers [::bdm_coupling_limit_drivers]
::bdm_coupling_log "cells driving pins within $::env(BDM_COUPLING_LIMIT_RESERVE)% of a limit: [llength $limit_drivers]"
read_spef -corner slow $coupling_dir/slow_x$factor.spef
set coupled_setup [::bdm_coupling_slack "x$factor before" slow max]
if {$coupled_setup >= 0 && ![llength $partial_nets] && ![llength $limit_drivers]} {
  ::bdm_coupling_log "setup met with coupling x$factor, layout left as it is"
  return
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/coupling_eco_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [::bdm_coupling_pin_nets $block]

# Each cell that drives a pin near its limit is sized up on the nominal
# extracted wires.
if {[llength $limit_drivers]} {
  read_spef -corner slow $coupling_dir/slow.spef
  foreach inst $limit_drivers {
    set old [[$inst getMaster] getName]
    set new [::bdm_coupling_upsize $inst]
    ::bdm_coupling_log "limit repair [$inst getName]: $old to [expr {$new eq "" ? "no larger size" : $new}]"
  }
  set left [::bdm_coupling_limit_pins]
  ::bdm_coupling_log "pins within the reserve of a limit after the repair: [llength $left]"
  read_spef -corner slow $coupling_dir/slow_x$factor.spef
  set coupled_setup [::bdm_coupling_slack "x$factor sized" slow max]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# The repair estimates the nets that it changes. From global routes it
# stopped on a net whose guides missed three of its pins (RSZ-0074, run
# 41), so it estimates them from placement, and the extracted parasitics
# are read again over that estimate.
estimate_parasitics -placement
read_spef -corner slow $coupling_dir/slow_x$factor.spef
read_spef -corner fast $coupling_dir/fast.spef

# Upsizing the weak drivers of coupled wires is what the repair finds
# first. Buffer removal and downsizing are left out, since either would
# undo wires whose extracted parasitics are still in use, and so is
# rebuffering, which builds each net's tree from global routes and stopped
# on one whose guides it could not follow (RSZ-0074, run 41).
if {$coupled_setup < 0 && [catch {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_size_down -skip_buffering -verbose
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $::env(REPORTS_DIR)/coupling_eco_after.rpt
  ::bdm_coupling_slack "x$factor after" slow max
} message]} {
  ::bdm_coupling_log "setup repair failed, going on with the cells changed so far: $message"
}

# Hold without coupling is repaired with the slow corner at doubled
# coupling, so that a delay cell never takes the setup that the repair
# above has just won (a hold cell of a trial left -0.147 ns at twice the
# coupling).
if {[catch {
  read_spef -corner slow $coupling_dir/slow.spef
  ::bdm_coupling_slack nominal slow max
  read_spef -corner slow $coupling_dir/slow_x$factor.spef
  read_spef -corner fast $coupling_dir/fast_x0.spef
  if {[::bdm_coupling_slack "x0" fast min] < $::env(BDM_COUPLING_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(BDM_COUPLING_HOLD_MARGIN) -verbose
    ::bdm_coupling_slack "x0 after" fast min
    ::bdm_coupling_slack "x$factor after hold" slow max
  }
  read_spef -corner slow $coupling_dir/slow.spef
  read_spef -corner fast $coupling_dir/fast.spef
  ::bdm_coupling_slack nominal fast min
} message]} {
  ::bdm_coupling_log "hold check failed: $message"
}

# Pin swapping rewires a cell that keeps its master and place.
set rewired {}
set pins_after [::bdm_coupling_pin_nets $block]
dict for {name nets} $pins_before {
  if {[dict exists $pins_after $name] && [dict get $pins_after $name] ne $nets} {
    lappend rewired [$block findInst $name]
  }
}
::bdm_coupling_log "cells rewired in place: [llength $rewired]"

# ----------------------------------------------------------------------------
# Legalize the new and resized cells only
# ----------------------------------------------------------------------------

# Routed again in place, such a net came out the same (run 41), so each
# cell whose pins its parasitics miss moves by one site first.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $partial_cells {
  lassign [$inst getLocation] x y
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setDoNotTouch $kept
  ::bdm_coupling_log "moved [$inst getName] by one site, its net's parasitics missed it"
}

set changed $partial_cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    ::bdm_coupling_log "added $name ([[$inst getMaster] getName])"
    continue
  }
  set old [lindex [dict get $before $name] 0]
  if {$old ne [[$inst getMaster] getName]} {
    lappend changed $inst
    ::bdm_coupling_log "resized $name: $old to [[$inst getMaster] getName]"
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $partial_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
::bdm_coupling_log "new or resized cells: [llength $changed]"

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

# ----------------------------------------------------------------------------
# Route the touched nets again
# ----------------------------------------------------------------------------

set touched [dict create]
foreach net $partial_nets {
  dict set touched [$net getName] $net
}
foreach inst [concat $changed $rewired] {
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
::bdm_coupling_log "nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_coupling_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/coupling_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set iteration 0
while {[check_antennas] && $iteration < $::env(BDM_COUPLING_ANTENNA_ITER)} {
  repair_antennas
  detailed_route {*}$route_args
  incr iteration
}
check_antennas -report_file $::env(REPORTS_DIR)/coupling_eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(BDM_COUPLING_FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "COUPLING_ECO: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
