# ============================================================================
# place_report.tcl    Top placement: interface registers and setup slack
# ============================================================================

# Usage: see the top-report target of flow/flow.mk, which sets BDM_ODB,
# BDM_SDC, BDM_LIBS, BDM_CORNER and BDM_PLATFORM_DIR.

foreach library $::env(BDM_LIBS) {
  read_liberty $library
}
read_db $::env(BDM_ODB)
read_sdc $::env(BDM_SDC)
source $::env(BDM_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Corner $::env(BDM_CORNER)"
puts ""

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# name, fence, input ports, output ports
set interfaces {
  channelizer channel_fence    {ch_data* ch_valid ch_start ch_tag*} ch_credit
  decoder     decoder_fence    dec_ready {dec_data* dec_valid dec_last}
  descriptor  north_fence      {desc_valid desc_addr* desc_data*} desc_ready
  ring        north_fence      {ring_rx_data* ring_rx_valid} {ring_tx_data* ring_tx_valid}
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers that a port reaches through logic, or that drive it
proc port_registers {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "" || $instance eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $instance]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# ----------------------------------------------------------------------------
# Pin to register distance
# ----------------------------------------------------------------------------

# Manhattan distance from the centre of each pin to the centre of every
# register that it feeds or that drives it. A register counts as outside
# when any part of it lies beyond the first box of its fence.
puts "Pin to register distance (um)"
puts [format "%-12s %6s %10s %8s %8s %8s" interface pins registers mean max outside]
set misplaced {}
foreach {name fence inputs outputs} $interfaces {
  set total 0.0
  set count 0
  set worst 0.0
  set worst_pin ""
  set registers [dict create]
  foreach port [get_ports [concat $inputs $outputs]] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [pin_center $bterm] pin_x pin_y
    foreach inst [port_registers $port] {
      dict set registers [$inst getName] $inst
      lassign [inst_center $inst] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set total [expr {$total + $distance}]
      incr count
      if {$distance > $worst} {
        set worst $distance
        set worst_pin [get_full_name $port]
      }
    }
  }

  set outside "no fence"
  set region [$block findRegion $fence]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    foreach inst [dict values $registers] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  if {$outside ne "0"} {
    lappend misplaced "$name ($outside)"
  }
  puts [format "%-12s %6d %10d %8.1f %8.1f %8s  worst at %s" $name [llength [get_ports [concat $inputs $outputs]]] \
    [dict size $registers] [expr {$count ? $total / $count : 0}] $worst $outside $worst_pin]
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

puts ""
puts "Port setup slack (ns)"
puts [format "%-12s %10s %10s" interface input output]
foreach {name fence inputs outputs} $interfaces {
  puts [format "%-12s %10s %10s" $name \
    [worst_slack -from [get_ports $inputs]] [worst_slack -to [get_ports $outputs]]]
}

# ----------------------------------------------------------------------------
# Setup by path class
# ----------------------------------------------------------------------------

# Each endpoint is counted once, in the class of its worst path. A path
# from or to a port is a port path. Otherwise a path that starts or ends on
# a partition pin is a partition path, and the rest are top-internal.
proc path_class {path} {
  set classes {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[$pin is_top_level_port]} {
      return port
    }
    if {[get_property [$pin instance] ref_name] eq "bdm_part"} {
      lappend classes partition
    }
  }
  return [expr {"partition" in $classes ? "partition" : "internal"}]
}

set summary [dict create]
foreach class {internal port partition} {
  dict set summary $class [list 0 1e9 0.0]
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  lassign [dict get $summary $class] endpoints worst total
  incr endpoints
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
  dict set summary $class [list $endpoints $worst $total]
}

puts ""
puts "Setup by path class, ideal clocks"
puts [format "%-10s %10s %10s %12s" class endpoints "WNS (ns)" "TNS (ns)"]
dict for {class figures} $summary {
  lassign $figures endpoints worst total
  puts [format "%-10s %10d %10.3f %12.2f" $class $endpoints $worst $total]
}

# ----------------------------------------------------------------------------
# Partition clock offset
# ----------------------------------------------------------------------------

# Worst slack between top registers and partition pins, ports left out. With
# the clock at a partition pin D later than at the top registers, setup
# slack into the partition grows by D and out of it shrinks by D, and hold
# the other way round.
proc partition_slack {delay direction} {
  set top_clocks {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "bdm_part"} {
      lappend top_clocks $pin
    }
  }
  if {$direction eq "in"} {
    set paths [find_timing_paths -path_delay $delay -from $top_clocks \
      -to [get_pins -of_objects [get_cells u_part*] -filter "direction == input"] -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -from [get_pins u_part*/clk] \
      -to [all_registers -data_pins] -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set setup_in [partition_slack max in]
set setup_out [partition_slack max out]
set hold_in [partition_slack min in]
set hold_out [partition_slack min out]

puts ""
puts "Partition paths, ideal clocks (ns)"
puts [format "%-22s %8s %8s" direction setup hold]
puts [format "%-22s %8.3f %8.3f" "top into partition" $setup_in $hold_in]
puts [format "%-22s %8.3f %8.3f" "partition into top" $setup_out $hold_out]
puts [format "Partition clock pin may lag the top registers by %.3f to %.3f ns" \
  [expr {max(-$setup_in, -$hold_out)}] [expr {min($setup_out, $hold_in)}]]

# An interface register outside its fence fails the report, once every
# figure above has been printed.
if {[llength $misplaced] > 0} {
  utl::error FLW 930 "Interface registers outside their fence: [join $misplaced {, }]"
}
