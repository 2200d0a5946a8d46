# ============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan rules
# ============================================================================

# Usage: BDM_LEVEL=bdm_part BDM_ODB=build/bdm_part/results/3_place.odb \
#   openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
# BDM_CONFIG names the flow settings, by default flow/LEVEL/config.mk.

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(BDM_LEVEL)
set config [expr {[info exists ::env(BDM_CONFIG)] ? $::env(BDM_CONFIG) : "$root/flow/$level/config.mk"}]
set failures 0

proc report {name passed detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Only plain assignments are read. A setting that is missing fails its check.
set settings [dict create]
foreach path [list $config $root/flow/common/back_end.mk] {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      if {![dict exists $settings $name]} {
        dict set settings $name [regsub -all {\s+} $value " "]
      }
    }
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(BDM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

set target [setting BDM_UTILIZATION]
if {$target ne ""} {
  report utilization [expr {abs($utilization - $target) <= 1.5}] \
    [format "%.2f%% against %s%% +-1.5 (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
      $utilization $target $cell_area $macro_area $core_area]
} else {
  puts [format "INFO %-20s %.2f%%, no target" utilization $utilization]
}

set limit [setting BDM_MAX_ASPECT]
report aspect [expr {$limit ne "" && $aspect <= $limit}] \
  [format "%.3f against %s (die %.2f x %.2f um)" $aspect $limit $die_width $die_height]

# ----------------------------------------------------------------------------
# Macros and halos
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# No standard cell may overlap a macro widened by its halo.
set halo [setting BDM_MACRO_HALO]
if {$halo eq ""} {
  set halo 0
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo * $dbu}]
  set y0 [expr {[$box yMin] - $halo * $dbu}]
  set x1 [expr {[$box xMax] + $halo * $dbu}]
  set y1 [expr {[$box yMax] + $halo * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
report halos [expr {$intruders == 0}] "$intruders cells inside a macro halo of $halo um"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [setting MAX_ROUTING_LAYER]
set tech [[ord::get_db] getTech]
set limit_level [expr {$top_layer eq "" ? 99 : [[$tech findLayer $top_layer] getRoutingLevel]}]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        incr high_pins
      }
    }
  }
}

# Kind of tie cell (lo or hi) that alone drives a net, or empty
proc tie_net {net} {
  set kinds {sg13g2_tielo lo sg13g2_tiehi hi}
  set kind ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      set kind [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : ""}]
    }
  }
  return $kind
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Every chain is walked back from its scan_out port to its scan_in port.
# The flop that drives scan_out must not be the first stage of a
# synchronizer, whose output may still be settling when it is captured.
set chains 0
set chain_faults {}
set expected 0
foreach {clock first count} [setting BDM_SCAN_PLAN] {
  incr expected $count
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set reached 0
    while {$net ne "NULL" && $length < 100000} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
        set reached 1
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }

      # Port and repair buffers are passed through to the flop behind them.
      if {[$driver findITerm SCD] eq "NULL"} {
        set inputs [lmap iterm [$driver getITerms] {
          if {![$iterm isInputSignal]} continue
          set iterm
        }]
        if {[llength $inputs] != 1} {
          break
        }
        set net [[lindex $inputs 0] getNet]
        continue
      }

      incr length
      if {$last eq ""} {
        set last [$driver getName]
      }
      set domain [clock_source [[$driver findITerm CLK] getNet]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      set net [[$driver findITerm SCD] getNet]
    }
    if {[string match *stage1* $last]} {
      lappend chain_faults "$index (ends on $last)"
    } elseif {$reached && $domains eq [list $clock]} {
      incr chains
    } else {
      lappend chain_faults "$index ($length flops, clocks $domains)"
    }
  }
}

# A scan flop whose SCD is open or tied is off every chain. Only spare
# flops may be.
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} {
    continue
  }
  set tied [expr {[$data getNet] ne "NULL" && [tie_net [$data getNet]] ne ""}]
  if {[$data getNet] eq "NULL" || $tied} {
    if {[string match spare_* [$inst getName]] && $tied} {
      incr spare_flops
    } else {
      incr loose
    }
  }
}
report scan_chains [expr {$expected > 0 && $chains == $expected && $loose == 0}] \
  "$chains of $expected chains from scan_in to scan_out in one clock domain, $loose scan flops off chain, $spare_flops spare flops off chain [join $chain_faults {, }]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cluster count from the settings of common/spares.tcl
set clusters 0
foreach {unit count} [setting BDM_SPARE_UNITS] {
  incr clusters $count
}
if {$level eq "bdm_part"} {
  lassign [setting BDM_SPARE_GRID] columns rows
  incr clusters [expr {$columns * $rows}]
} else {
  incr clusters [setting BDM_SPARE_LINE]
}
set expected_spares [dict create]
foreach {type count} [setting BDM_SPARE_MIX] {
  dict set expected_spares $type [expr {$clusters * $count}]
}

# Every input on a tie net that a tie of the right kind drives alone, at
# most the fanout limit on each, and every output open
set found [dict create]
set spare_faults {}
set spare_area 0.0
set tie_area 0.0
set logic_cells {}
set spare_places [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![string match spare_* [$inst getName]]} {
    lappend logic_cells [list $x $y]
    continue
  }
  if {[string match spare_tie_* [$inst getName]]} {
    set tie_area [expr {$tie_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set net [[lindex [lmap iterm [$inst getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 > [setting BDM_SPARE_TIE_FANOUT]} {
      lappend spare_faults "[$inst getName] fanout"
    }
    continue
  }
  dict incr found $type
  dict lappend spare_places $type [list $x $y]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
      set want [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "hi" : "lo"}]
      if {[$iterm getNet] eq "NULL" || [tie_net [$iterm getNet]] ne $want} {
        lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] not on a $want tie"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] connected"
    }
  }
}
set count_faults {}
dict for {type count} $expected_spares {
  set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
  if {$have != $count} {
    lappend count_faults "$type $have of $count"
  }
}
dict for {type count} $found {
  if {![dict exists $expected_spares $type]} {
    lappend count_faults "$type $count unplanned"
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $found]]
report spare_cells [expr {$clusters > 0 && [llength $count_faults] == 0 && [llength $spare_faults] == 0}] \
  "$total spares in $clusters clusters, [format %.0f $spare_area] um2 and ties [format %.0f $tie_area] um2 [join [concat $count_faults [lrange $spare_faults 0 9]] {, }]"
puts [format "INFO %-20s %.2f%% with spares, %.2f%% without" utilization $utilization \
  [expr {100.0 * ($cell_area - $spare_area - $tie_area + $macro_area) / $core_area}]]

# Largest distance from a logic cell to the nearest spare of each type
set reach [setting BDM_SPARE_REACH]
set farthest_all 0.0
foreach type [dict keys $found] {
  set farthest 0.0
  set places [dict get $spare_places $type]
  foreach cell $logic_cells {
    lassign $cell x y
    set nearest 1e18
    foreach place $places {
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  puts [format "INFO %-20s %-18s %7.1f um" spare_distance $type [um $farthest]]
  set farthest_all [expr {max($farthest_all, [um $farthest])}]
}
report spare_reach [expr {$reach ne "" && [dict size $found] > 0 && $farthest_all <= $reach}] \
  [format "largest distance to the nearest spare of a type %.1f um against %s um (Manhattan)" $farthest_all $reach]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

# Each pattern in order, the first that matches a pin giving its side
proc check_sides {rules} {
  global block
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        incr counted
        if {[llength [$bterm getBPins]] == 0 || [pin_side $bterm] ne $side} {
          lappend misplaced $name
        }
        break
      }
    }
  }
  return [list $counted $misplaced]
}

# ----------------------------------------------------------------------------
# Boundary cells
# ----------------------------------------------------------------------------

# Every switching pin of the partition meets exactly one buffer within
# reach of the pin, on a net kept from repair, and an input's net holds its
# diode as well.
if {[setting BDM_PORT_INPUT_CELL] ne ""} {
  set reach [setting BDM_PORT_CELL_REACH]
  set faults {}
  set farthest 0.0
  set cells 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in [setting BDM_PORT_CELL_SKIP]
        || ![llength [$net getITerms]]} {
      continue
    }
    set others {}
    set buffers {}
    set diodes 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq "sg13g2_antennanp"} {
        incr diodes
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend buffers $iterm
      } else {
        lappend others $master
      }
    }
    if {[llength $others] == 1 && [string match sg13g2_tie* [lindex $others 0]] && ![llength $buffers]} {
      continue
    }
    if {[llength $buffers] != 1 || [llength $others] || ([$bterm getIoType] eq "INPUT" && $diodes != 1)
        || ![$net isDoNotTouch]} {
      lappend faults $name
      continue
    }
    set pin [$bterm getBBox]
    lassign [[lindex $buffers 0] getAvgXY] ok x y
    set distance [um [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$reach eq "" || $distance > $reach} {
      lappend faults $name
    }
    incr cells
  }
  report boundary_cells [expr {[llength $faults] == 0}] \
    [format "%d pins with one cell, farthest %.1f um (at most %s), %d faults %s" \
      $cells $farthest $reach [llength $faults] [lrange $faults 0 4]]
}

# ----------------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------------

if {$level eq "bdm_part"} {
  report routing_layer [expr {$top_layer eq "Metal5" && $high_pins == 0}] \
    "MAX_ROUTING_LAYER $top_layer, $high_pins signal pin shapes above it"

  # North row R0 with its pins facing south, south row MX facing north
  set wrong {}
  set center [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    set north [expr {[$box yMin] > $center}]
    set orientation [$macro getOrient]
    if {($north && $orientation ne "R0") || (!$north && $orientation ne "MX")} {
      lappend wrong "[$macro getName] $orientation"
    }
    if {[string match *_lo* [$macro getName]] && [$box xMin] > ([$die xMin] + [$die xMax]) / 2} {
      lappend wrong "[$macro getName] low half away from the pin edge"
    }
  }
  report macro_orientation [expr {[llength $macros] == 4 && [llength $wrong] == 0}] \
    "[llength $macros] macros [join $wrong {, }]"

  lassign [check_sides {* west}] counted misplaced
  report pin_sides [expr {[llength $misplaced] == 0}] "$counted signal pins on the west edge, off it: $misplaced"

  # The supply pins are the TopMetal1 straps alone.
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name ni $supply_layers} {
          lappend supply_layers $name
        }
      }
    }
  }
  report supply_pins [expr {$supply_layers eq "TopMetal1"}] "on $supply_layers"
}

if {$level eq "bdm_top"} {
  report routing_layer [expr {$high_pins == 0}] "MAX_ROUTING_LAYER $top_layer, $high_pins signal pin shapes above it"

  # Partitions MY west of the spine and R0 east of it, top macros in R0
  # against the north edge
  set wrong {}
  set parts {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {[[$macro getMaster] getName] eq "bdm_part"} {
      lappend parts $macro
      set west [expr {[$box xMax] <= $middle}]
      if {($west && $orientation ne "MY") || (!$west && $orientation ne "R0")} {
        lappend wrong "[$macro getName] $orientation"
      }
    } elseif {[$box yMax] < [$core yMax] || $orientation ne "R0"} {
      lappend wrong "[$macro getName] $orientation not against the north edge"
    }
  }
  report macro_orientation [expr {[llength $parts] == 4 && [llength $wrong] == 0}] \
    "[llength $parts] partitions, [expr {[llength $macros] - [llength $parts]}] memories [join $wrong {, }]"

  # Channel between the two partitions on each side of the spine
  set channels {}
  foreach side {west east} {
    set column [lmap part $parts {
      set box [$part getBBox]
      if {([$box xMax] <= $middle) != ($side eq "west")} continue
      list [$box yMin] [$box yMax]
    }]
    set column [lsort -integer -index 0 $column]
    if {[llength $column] == 2} {
      lappend channels [um [expr {[lindex $column 1 0] - [lindex $column 0 1]}]]
    }
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 1e9}]
  report channels [expr {[llength $channels] == 2 && $widest <= [setting BDM_CHANNEL_MAX]}] \
    "widths $channels um against [setting BDM_CHANNEL_MAX] um"

  lassign [check_sides {ch_* west dec_* east desc_* north ring_* north clk north rst_n north scan_* south test_mode south}] counted misplaced
  report pin_sides [expr {[llength $misplaced] == 0}] "$counted signal pins checked, off their edge: $misplaced"

  # Exactly five VDD and five VSS pins, on TopMetal2 at the north and south
  # edges. A tap sits on the outermost strap of its rail, so within 60 um.
  set reach [expr {60 * $dbu}]
  set taps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [expr {[$box yMin] >= [$die yMax] - $reach ? "north" : ([$box yMax] <= [$die yMin] + $reach ? "south" : "inside")}]
        dict lappend taps [$bterm getName] "[[$box getTechLayer] getName]/$edge"
      }
    }
  }
  set expected_taps {TopMetal2/north TopMetal2/north TopMetal2/north TopMetal2/south TopMetal2/south}
  set supply_ok [expr {[dict size $taps] == 2}]
  dict for {name places} $taps {
    if {[lsort $places] ne $expected_taps} {
      set supply_ok 0
    }
  }
  report supply_pins $supply_ok "[dict map {name places} $taps {llength $places}]"
}

puts [format "%s %d failed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
