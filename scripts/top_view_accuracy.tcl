# ============================================================================
# top_view_accuracy.tcl    Top views against gate-level timing, port by port
# ============================================================================

# Each corner takes two sessions (TOP_VIEW_STEP gate, then view) and the
# compare step reads them all. The gate session writes the clock of each port
# and the output loads, which the view session applies to the view.

set root   $::env(BDM_ROOT)
set step   $::env(TOP_VIEW_STEP)
set work   $::env(TOP_VIEW_WORK)
set corner [expr {[info exists ::env(TOP_VIEW_CORNER)] ? $::env(TOP_VIEW_CORNER) : ""}]

set check_name TOP_VIEW_ACCURACY
source [file join [file dirname [info script]] boundary_load.tcl]

proc fail {message} {
  puts "TOP_VIEW_ACCURACY FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Requirements at a port
# ----------------------------------------------------------------------------

# The figures that write_timing_model puts in a view, taken from one path
# end: the setup or hold requirement of an input against its clock edge at
# the block's clock pin, or the clock-to-output delay of an output. Inputs
# carry a zero input delay and the clocks no source latency.
proc requirement {end direction} {
  set arrival [$end data_arrival_time]
  if {$direction eq "output"} {
    return [expr {$arrival * 1e9}]
  }
  set clock_delay [$end target_clk_delay]
  if {[$end min_max] eq "max"} {
    return [expr {($arrival - $clock_delay + [$end margin]) * 1e9}]
  }
  return [expr {($clock_delay - $arrival + [$end margin]) * 1e9}]
}

# Worst figure of each side at a port, or an empty string where no path is
# found. Inputs take the largest requirement, outputs the largest and the
# smallest arrival.
proc port_figures {port direction} {
  set figures [dict create max "" min ""]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $option $port -path_delay min_max -group_path_count 1 \
                 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set side [$end min_max]
    set value [requirement $end $direction]
    set old [dict get $figures $side]
    if {$old eq ""
        || ($direction eq "input" && $value > $old)
        || ($direction eq "output" && $side eq "max" && $value > $old)
        || ($direction eq "output" && $side eq "min" && $value < $old)} {
      dict set figures $side $value
    }
  }
  return $figures
}

proc write_rows {file rows} {
  set handle [open $file w]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

proc read_rows {file} {
  set rows {}
  set handle [open [require $file]]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $handle
  return $rows
}

# Ports named in a constraint, which may be nested lists of port objects
proc port_objects {items} {
  set ports {}
  foreach item $items {
    if {[llength $item] > 1} {
      lappend ports {*}[port_objects $item]
    } elseif {[string match _*_p_Port $item]} {
      lappend ports $item
    } else {
      lappend ports {*}[get_ports $item]
    }
  }
  return $ports
}

# One row a port and side: port, direction, clock, side, figure
proc time_ports {ports} {
  set rows {}
  foreach {port direction clock} $ports {
    set figures [port_figures [get_ports $port] $direction]
    foreach side {max min} {
      lappend rows [list $port $direction $clock $side [dict get $figures $side]]
    }
  }
  return $rows
}

# ============================================================================
# Gate session
# ============================================================================

if {$step eq "gate"} {
  set reference [expr {[info exists ::env(TOP_VIEW_REFERENCE)] ? $::env(TOP_VIEW_REFERENCE) : "flat"}]
  set top_dir $::env(FLAT_TOP_DIR)
  set spef_name [lindex [dict get [dict merge $corners $typical] $corner] 2]
  read_libraries $corner

  # Partitions as gates with the joined parasitics, or as their views
  if {$reference eq "flat"} {
    read_verilog [require [netlist FLAT_PART_NETLIST $::env(FLAT_PART_DIR)]]
    read_verilog [require [netlist FLAT_TOP_NETLIST $top_dir]]
    link_design bdm_top
    read_spef -corner $corner [require $::env(FLAT_SPEF_DIR)/$spef_name.spef]
  } elseif {$reference eq "views"} {
    read_liberty -corner $corner [require $::env(TOP_VIEW_PART_LIB_DIR)/bdm_part_$corner.lib]
    read_verilog [require [netlist FLAT_TOP_NETLIST $top_dir]]
    link_design bdm_top
    read_spef -corner $corner [require $top_dir/parasitics/$spef_name.spef]
  } else {
    fail "unknown reference $reference"
  }

  # The view was written from the final SDC without its driving cells and
  # with every port delay, load, derate and source latency set aside. The
  # port delays are only noted here, because OpenSTA cannot unset an input
  # delay with a reference pin. The derates and output loads stay, since
  # the chip's timing carries them.
  set port_clock [dict create]
  rename set_driving_cell sdc_set_driving_cell
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  rename set_load sdc_set_load
  proc set_driving_cell {args} {}
  proc note_port_clock {arguments} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    foreach port [port_objects [lindex $arguments end]] {
      dict set ::port_clock [get_full_name $port] $clock
    }
  }
  proc set_input_delay {args} {
    note_port_clock $args
  }
  proc set_output_delay {args} {
    note_port_clock $args
  }
  proc set_load {args} {
    foreach port [port_objects [lindex $args end]] {
      dict set ::port_load [get_full_name $port] [lindex $args end-1]
    }
    sdc_set_load {*}$args
  }
  set port_load [dict create]
  set ::clock_tree_built 1
  source [require $root/constraints/bdm_top.func.sdc]

  if {[info exists ::env(TOP_VIEW_OCV)] && !$::env(TOP_VIEW_OCV)} {
    unset_timing_derate
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  dict for {name clock} $port_clock {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      sdc_set_input_delay 0 -clock $clock $port
    } else {
      sdc_set_output_delay 0 -clock $clock $port
    }
  }

  # Every signal port. The resets have no input delay, so they take the
  # clock of the registers that their paths reach.
  set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set ports {}
  set boundary {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $sources || $name in {VDD VSS}} {
      continue
    }
    set clock [expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : ""}]
    if {$clock eq "" && $direction eq "input"} {
      foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1] {
        if {![$end is_unconstrained] && [$end target_clk] ne "NULL"} {
          set clock [get_name [$end target_clk]]
        }
      }
    }
    set load [expr {[dict exists $port_load $name] ? [dict get $port_load $name] : 0}]
    lappend ports $name $direction $clock
    lappend boundary [list $name $direction $clock $load]
  }
  set rows [time_ports $ports]

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [list [get_name $clock] [get_property $clock period] \
      [get_full_name [lindex [get_property $clock sources] 0]]]
  }

  write_rows $work/gate.$corner.tsv $rows
  write_rows $work/ports.$corner.tsv $boundary
  write_rows $work/clocks.$corner.tsv $clocks
  puts "TOP_VIEW_ACCURACY gate $corner ($reference): [expr {[llength $rows] / 2}] ports timed"
  exit 0
}

# ============================================================================
# View session
# ============================================================================

# The view is placed in a wrapper of the same ports, without wires, so that
# each figure is the one the chip's timing reads from it.
if {$step eq "view"} {
  set library [require $::env(TOP_VIEW_LIB_DIR)/bdm_top_$corner.lib]
  read_liberty $library
  set cell [get_lib_cells -quiet */bdm_top]
  if {[llength $cell] != 1} {
    fail "$library holds no bdm_top"
  }

  # Buses with their ranges, from the view's bit pins
  set buses [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } elseif {![dict exists $buses $name]} {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    set direction [dict get $directions $name]
    if {$direction ni {input output}} {
      set direction input
    }
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $work/wrapper.$corner.v
  set handle [open $wrapper w]
  puts $handle "module bdm_chip (\n[join $declarations ,\n]\n);\n  bdm_top u_top (\n[join $connections ,\n]\n  );\nendmodule"
  close $handle
  read_verilog $wrapper
  link_design bdm_chip

  foreach row [read_rows $work/clocks.$corner.tsv] {
    lassign $row name period source
    create_clock -name $name -period $period [get_ports $source]
  }
  set_propagated_clock [all_clocks]

  # The view's checks carry the block's derates. Its clock-to-output arcs
  # do not, and the chip derates them as cell delays, early and late, with
  # the block's own factors.
  if {![info exists ::env(TOP_VIEW_OCV)] || $::env(TOP_VIEW_OCV)} {
    set derates 0
    set handle [open [require $root/constraints/bdm_top.flow.sdc]]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_timing_derate .*-cell_delay} $line]} {
        eval $line
        incr derates
      }
    }
    close $handle
    if {$derates != 2} {
      fail "$derates cell-delay derates in the top's constraints, 2 expected"
    }
  }

  # The view and the netlist must have the same signal ports
  set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set view_ports [lsort [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources || $name in {VDD VSS}} continue
    set name
  }]]
  set netlist_ports [lsort [lmap row [read_rows $work/ports.$corner.tsv] {lindex $row 0}]]
  if {$view_ports ne $netlist_ports} {
    fail "the $corner view has [llength $view_ports] signal ports, the netlist [llength $netlist_ports]"
  }

  set ports {}
  foreach row [read_rows $work/ports.$corner.tsv] {
    lassign $row name direction clock load
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "$name is not a pin of the $corner view"
    }
    if {$clock ne "" && $direction eq "input"} {
      set_input_delay 0 -clock $clock $port
    } elseif {$clock ne ""} {
      set_output_delay 0 -clock $clock $port
      set_load $load $port
    }
    lappend ports $name $direction $clock
  }
  set rows [time_ports $ports]
  write_rows $work/view.$corner.tsv $rows
  puts "TOP_VIEW_ACCURACY view $corner: [expr {[llength $rows] / 2}] ports timed"
  exit 0
}

if {$step ne "compare"} {
  fail "unknown step $step"
}

# ============================================================================
# Comparison
# ============================================================================

# Margin in ns that the chip keeps when it times through the views, by
# corner, check and port group. A port whose view is more optimistic than
# its margin fails the check.
set margins {
  slow {setup {func 0.01 scan 0.04} hold {func 0.01 scan 0.04}
        max   {func 0.01 scan 0.01} min  {func 0.01 scan 0.04}}
  typ  {setup {func 0.01 scan 0.04} hold {func 0.01 scan 0.02}
        max   {func 0.01 scan 0.01} min  {func 0.01 scan 0.03}}
  fast {setup {func 0.01 scan 0.03} hold {func 0.01 scan 0.01}
        max   {func 0.01 scan 0.01} min  {func 0.01 scan 0.02}}
}

proc port_class {port} {
  foreach {pattern name} {rst_n reset ring_rst_n reset ch_* channelizer dec_* decoder
                          desc_* descriptor ring_* ring scan_* scan} {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return other
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set corner_names [split $::env(TOP_VIEW_CORNERS) " "]
set table [open $work/accuracy.tsv w]
puts $table [join {port class corner check view_ns gate_ns optimism_ns} \t]
set summary [dict create]
set problems {}
set no_path {}
set compared 0
foreach corner $corner_names {
  set view [dict create]
  foreach row [read_rows $work/view.$corner.tsv] {
    lassign $row port direction clock side value
    dict set view [list $port $side] [list $direction $value]
  }
  set gate [dict create]
  foreach row [read_rows $work/gate.$corner.tsv] {
    lassign $row port direction clock side value
    dict set gate [list $port $side] [list $direction $value]
  }
  if {[lsort [dict keys $view]] ne [lsort [dict keys $gate]]} {
    fail "$corner: [dict size $view] view rows against [dict size $gate] gate rows"
  }

  dict for {key values} $gate {
    lassign $key port side
    lassign $values direction gate_value
    set view_value [lindex [dict get $view $key] 1]
    if {$gate_value eq "" && $view_value eq ""} {
      lappend no_path [list $corner $port $side]
      continue
    }
    if {$gate_value eq "" || $view_value eq ""} {
      lappend problems [format "%s %s %s view '%s' gate '%s'" $corner $port $side $view_value $gate_value]
      continue
    }

    # Optimism is positive where the view asks less of the chip than the
    # gates do: a smaller input requirement, a shorter maximum or a longer
    # minimum clock-to-output.
    if {$direction eq "input"} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    } else {
      set check $side
    }
    set optimism [expr {$check eq "min" ? $view_value - $gate_value : $gate_value - $view_value}]
    set class [port_class $port]
    puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $port $class $corner $check \
      $view_value $gate_value $optimism]
    dict lappend summary [list $corner $direction $check $class] [list $optimism $port]
    incr compared
  }
}
close $table

if {[llength $problems]} {
  foreach line [lrange $problems 0 19] {
    puts "  one session only: $line"
  }
  fail "[llength $problems] port checks with a figure in only one session"
}
if {!$compared} {
  fail "no port checks compared"
}

# Only these sides may lack a path, in both sessions alike: the mode pins
# are held by case analysis, and the resets have no hold check.
set no_path_expected {scan_en max scan_en min test_mode max test_mode min rst_n min ring_rst_n min}
foreach corner $corner_names {
  set found [lsort [lmap item [lsearch -all -inline -index 0 $no_path $corner] {lrange $item 1 2}]]
  set expected [lsort [lmap {port side} $no_path_expected {list $port $side}]]
  if {$found ne $expected} {
    fail "$corner: no path at [join $found {, }], expected [join $expected {, }]"
  }
}

# ----------------------------------------------------------------------------
# Spread by corner, check and port class
# ----------------------------------------------------------------------------

puts [format "%-6s %-6s %-6s %-12s %5s  %9s %9s %9s  %s" Corner Side Check Class Count \
  "Pess/ns" "Opt/ns" "Mean/ns" "Most optimistic port"]
set beyond {}
set worst [dict create]
foreach key [concat {*}[lmap corner $corner_names {
                lsort [lsearch -all -inline -index 0 [dict keys $summary] $corner]}]] {
  lassign $key corner direction check class
  set entries [dict get $summary $key]
  set optimisms [lmap entry $entries {lindex $entry 0}]
  set most [lindex [lsort -real -decreasing -index 0 $entries] 0]
  puts [format "%-6s %-6s %-6s %-12s %5d  %9.3f %9.3f %9.3f  %s" $corner $direction $check $class \
    [llength $entries] [tcl::mathfunc::min {*}$optimisms] [lindex $most 0] [mean $optimisms] \
    [lindex $most 1]]
  set group [expr {$class eq "scan" ? "scan" : "func"}]
  set limit [dict get $margins $corner $check $group]
  foreach entry $entries {
    if {[lindex $entry 0] > $limit} {
      lappend beyond [format "%s %s %s %+.3f ns over %.3f" $corner $check [lindex $entry 1] \
        [lindex $entry 0] $limit]
    }
  }
  set previous [expr {[dict exists $worst $corner $check $group] ? [dict get $worst $corner $check $group] : -1e9}]
  dict set worst $corner $check $group [expr {max($previous, [lindex $most 0])}]
}

puts ""
puts [format "%-6s %-6s %-5s %10s %10s  %s" Corner Check Group "Worst/ns" "Margin/ns" Verdict]
dict for {corner checks} $worst {
  dict for {check groups} $checks {
    dict for {group value} $groups {
      set limit [dict get $margins $corner $check $group]
      puts [format "%-6s %-6s %-5s %+10.3f %10.3f  %s" $corner $check $group $value $limit \
        [expr {$value > $limit ? "FAIL" : "PASS"}]]
    }
  }
}
puts "TOP_VIEW_ACCURACY: [llength $no_path] port sides without a path in either session\
  ([join [lsort -unique [lmap item $no_path {lindex $item 1}]] {, }])"
if {[llength $beyond]} {
  foreach line [lrange $beyond 0 19] {
    puts "  beyond the margin: $line"
  }
  fail "$compared port checks compared, [llength $beyond] optimistic beyond the margin"
}
puts "TOP_VIEW_ACCURACY PASS: $compared port checks compared, none optimistic beyond the margin"
