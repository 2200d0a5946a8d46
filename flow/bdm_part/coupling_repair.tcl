# ============================================================================
# coupling_repair.tcl    One round of the partition's coupling repair
# ============================================================================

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

# Incremental routing starts before any cell is added, so that every net
# the round makes is routed (a net that a buffer made before the start was
# left without a route, run 47).
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Memory branches off their advance on the extracted wires
# (coupling_clock.tcl). A failed balance is logged and the round goes on.
if {[llength $clock_off]} {
  if {[catch {::bdm_fill_clock_balance $block $clock_off} message]} {
    ::bdm_coupling_log "clock balance failed, going on with the cells changed so far: $message"
  }
  read_spef -corner slow $coupling_dir/slow.spef
  read_spef -corner fast $coupling_dir/fast.spef
}

# Each cell that drives a pin near its limit is sized up on the nominal
# extracted wires.
if {[llength $limit_drivers]} {
  read_spef -corner slow $coupling_dir/slow.spef
  foreach inst $limit_drivers {
    set old [[$inst getMaster] getName]
    if {[llength [::bdm_coupling_larger $inst]]} {
      set new [::bdm_coupling_upsize $inst]
      ::bdm_coupling_log "limit repair [$inst getName]: $old to $new"
    } else {
      set buffer [::bdm_coupling_buffer $inst $round]
      ::bdm_coupling_log "limit repair [$inst getName]: $old buffered by $buffer"
    }
  }
  set left [::bdm_coupling_limit_pins]
  ::bdm_coupling_log "pins within the reserve of a limit after the repair: [llength $left]"
  read_spef -corner slow $coupling_dir/slow_x$factor.spef
  set coupled_setup [::bdm_coupling_slack "x$factor sized" slow max]
}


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
if {$coupled_setup < $margin && [catch {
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
  }

  # The hold repair still took doubled-coupling setup below zero once
  # (-0.071 ns, run 43's first start), so setup is repaired again.
  if {[::bdm_coupling_slack "x$factor after hold" slow max] < $margin} {
    repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_size_down -skip_buffering
    ::bdm_coupling_slack "x$factor again" slow max
    ::bdm_coupling_slack "x0 again" fast min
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
  lassign [dict get $before $name] old x y
  if {$old ne [[$inst getMaster] getName]} {
    lappend changed $inst
    ::bdm_coupling_log "resized $name: $old to [[$inst getMaster] getName]"
  } elseif {[list $x $y] ne [$inst getLocation] && $inst ni $partial_cells} {
    lappend changed $inst
    ::bdm_coupling_log "moved $name"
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
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  error "COUPLING_ECO: the design has unrouted nets, among them [lrange $unrouted 0 9]"
}

write_db $round_db
