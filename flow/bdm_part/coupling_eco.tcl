# ============================================================================
# coupling_eco.tcl    Setup repair with doubled coupling on the routed partition
# ============================================================================

# This hook runs in the fill step on the routed partition (5_route.odb), and
# again, from round 2 on, in a session of its own on the previous round's
# layout (BDM_COUPLING_ROUND, 6_1_fill_round.odb): a second detailed_route
# in one session, after cells had been resized, stopped on a segmentation
# fault in pin access (trial on run 47's partition). Only a negative setup
# slack at the slow corner with the coupling counted BDM_COUPLING_FACTOR
# times, a pin near its slew or capacitance limit, a net with partial
# parasitics or a memory branch off its advance changes the layout. A repair
# that fails is logged, and the cells that it changed are placed and routed
# as usual.
#
# The step has already copied 5_route.odb to 6_1_fill.odb, its make target.
# That copy is removed at once, and 6_1_fill.odb is written only when the
# last round has ended, so that neither a crash nor an error leaves a
# layout from which make could go on.

set block [ord::get_db_block]
set hook_script [file normalize [info script]]
set round 1
if {[info exists ::env(BDM_COUPLING_ROUND)]} {
  set round $::env(BDM_COUPLING_ROUND)
}
set round_db $::env(RESULTS_DIR)/6_1_fill_round.odb
if {$round == 1} {
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $round_db
}
set session_db [expr {$round == 1 ? "$::env(RESULTS_DIR)/5_route.odb" : $round_db}]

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
    # A cell of its family's largest drive is taken only for a pin over its
    # limit, and then buffered (a hold delay cell of run 46 drove 700 um).
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {![[$inst getMaster] isBlock] && $inst ni $drivers &&
        ([llength [::bdm_coupling_larger $inst]] || $value > $limit)} {
      lappend drivers $inst
    }
    if {$log} {
      ::bdm_coupling_log [format "%s %s: %s against %s, driven by %s (%s)" $kind $name $value $limit \
        [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return $drivers
}

# Larger drives of a cell's family, smallest first
proc ::bdm_coupling_larger {inst} {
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

# The next larger drive that keeps every limit with its reserve, else the
# largest
proc ::bdm_coupling_upsize {inst} {
  set name ""
  foreach name [::bdm_coupling_larger $inst] {
    replace_cell [$inst getName] $name
    if {$inst ni [::bdm_coupling_limit_drivers 0]} {
      break
    }
  }
  return $name
}

set ::bdm_coupling_buffers 0

# A buffer at the output of a cell that has no larger drive, at the cell's
# place. insert_buffer is given both names, since naming them itself stopped
# on a segmentation fault.
proc ::bdm_coupling_buffer {inst round} {
  incr ::bdm_coupling_buffers
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lassign [$inst getLocation] x y
      set name limit_buffer_${round}_$::bdm_coupling_buffers
      insert_buffer -buffer_cell $::env(BDM_COUPLING_LIMIT_BUFFER) -net [$net getName] \
        -buffer_name $name -net_name limit_net_${round}_$::bdm_coupling_buffers \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          return [[$load getInst] getName]
        }
      }
      return $name
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted as the final report does, with the kit's nominal rules, and
# scaled to each corner by BDM_RC_SCALE. The extraction runs in a session
# of its own on the database as last written, because OpenRCX rewrites the
# wires of the database that it reads, which the detailed router then
# rejects (DRT-1010).
proc ::bdm_coupling_extract {coupling_dir factor round db} {
  set spef_tool [file normalize $::env(BDM_FLOW)/../scripts/spef_coupling.py]
  set slow_scale [dict get $::env(BDM_RC_SCALE) slow]
  set fast_scale [dict get $::env(BDM_RC_SCALE) fast]
  file mkdir $coupling_dir
  set handle [open $coupling_dir/extract.tcl w]
  puts $handle "read_db $db"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $coupling_dir/nominal.spef"
  close $handle
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $coupling_dir/extract.tcl > $::env(LOG_DIR)/6_coupling_extract_$round.log 2>@1

  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/slow.spef --scale $slow_scale
  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/fast.spef --scale $fast_scale
  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/slow_x$factor.spef \
    --scale $slow_scale --coupling $factor
  exec python3 $spef_tool $coupling_dir/nominal.spef $coupling_dir/fast_x0.spef \
    --scale $fast_scale --coupling 0
}

set factor $::env(BDM_COUPLING_FACTOR)
set margin $::env(BDM_COUPLING_MARGIN)
set coupling_dir $::env(RESULTS_DIR)/coupling
::bdm_coupling_extract $coupling_dir $factor $round $session_db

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

source $::env(BDM_FLOW)/common/partial_nets.tcl
source $::env(BDM_FLOW)/bdm_part/coupling_clock.tcl

# ----------------------------------------------------------------------------
# Round of repair
# ----------------------------------------------------------------------------

# Rerouting the repaired nets gave back up to 0.14 ns of doubled-coupling
# setup in the trials of run 42, so the routed partition is extracted and
# checked again after each round, for at most BDM_COUPLING_ROUNDS rounds.
# This session checks one round, repairs and routes if needed, and hands the
# next round to a new session. The hook runs inside a procedure of the
# flow, so this is written inline: coupling_repair.tcl shares its variables.
set rounds $::env(BDM_COUPLING_ROUNDS)
if {[catch {
  foreach corner {slow fast} {
    read_spef -corner $corner $coupling_dir/$corner.spef
  }
  ::bdm_coupling_log "round $round"
  ::bdm_coupling_slack nominal slow max
  ::bdm_coupling_slack nominal fast min
  lassign [::bdm_partial_parasitics $block] partial_nets partial_cells
  ::bdm_coupling_log "nets with partial parasitics: [llength $partial_nets] [lmap net $partial_nets {$net getName}]"

  # The macros' slew limit is checked on the extracted wires here, since
  # repair at global route sees only estimates (a BIST data net of run 41
  # came out at 0.8 ns against 0.595 ns).
  set limit_drivers [::bdm_coupling_limit_drivers]
  ::bdm_coupling_log "cells driving pins within $::env(BDM_COUPLING_LIMIT_RESERVE)% of a limit: [llength $limit_drivers]"
  set clock_off [::bdm_fill_clock_off $block]
  ::bdm_coupling_log "memory branches more than $::env(BDM_MACRO_CLOCK_BALANCE) ns off their advance: [llength $clock_off]"
  read_spef -corner slow $coupling_dir/slow_x$factor.spef
  read_spef -corner fast $coupling_dir/fast_x0.spef
  set coupled_setup [::bdm_coupling_slack "x$factor before" slow max]
  set coupled_hold [::bdm_coupling_slack "x0 before" fast min]
  read_spef -corner fast $coupling_dir/fast.spef
  set outcome repair
  if {$coupled_setup >= 0 && $coupled_hold >= $::env(BDM_COUPLING_HOLD_MARGIN) / 2.0 && \
    ![llength $partial_nets] && ![llength $limit_drivers] && ![llength $clock_off]} {
    ::bdm_coupling_log "met with coupling x$factor and x0 in round $round, layout left as it is"
    set outcome done
  } elseif {$round > $rounds} {
    ::bdm_coupling_log "still short after $rounds rounds"
    set outcome done
  }

  if {$outcome eq "done"} {
    # This session's layout is the step's result.
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file delete -force $round_db
  } else {
    source $::env(BDM_FLOW)/bdm_part/coupling_repair.tcl
    set next [expr {$round + 1}]
    ::bdm_coupling_log "round $next in a session of its own (6_1_fill_round_$next.log)"
    set ::env(BDM_COUPLING_ROUND) $next
    set ::env(BDM_ROUND_SCRIPT) $hook_script
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(BDM_FLOW)/common/next_round.tcl >& $::env(LOG_DIR)/6_1_fill_round_$next.log
    if {![file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
      error "round $next ended without 6_1_fill.odb"
    }
  }
} message options]} {
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $round_db
  return -options $options $message
}
