# ============================================================================
# part_view_slew.tcl    Partition pin slews for its timing views
# ============================================================================

# One view serves all four partitions, so each port gets the smallest slew
# of the four pins as -min and the largest as -max. Without a top layout the
# figures come from the committed flow/bdm_part/view_slew_CORNER.tcl, which
# VIEW_SLEW_FIGURES=FILE writes from a named top layout. VIEW_DATA_SLEW=0
# gives only clk its slew and leaves the data inputs an ideal edge.

set corner $::env(VIEW_CORNER)
set output $::env(VIEW_SLEW_SDC)
set top_results $::env(VIEW_TOP_RESULTS)
set part_results $::env(VIEW_PART_RESULTS)
set data_slew [expr {[info exists ::env(VIEW_DATA_SLEW)] ? $::env(VIEW_DATA_SLEW) : 1}]
set figures_out [expr {[info exists ::env(VIEW_SLEW_FIGURES)] ? $::env(VIEW_SLEW_FIGURES) : ""}]

set check_name VIEW_SLEW
source [file join [file dirname [info script]] boundary_load.tcl]

proc fail {message} {
  puts "VIEW_SLEW FAIL: $message"
  exit 1
}

set spef_name [expr {$corner eq "typ" ? "6_final.spef" : "6_final_$corner.spef"}]
set top_netlist [expr {[info exists ::env(VIEW_TOP_NETLIST)] ? $::env(VIEW_TOP_NETLIST) : "$top_results/6_final.v"}]
set inputs [list $top_netlist $top_results/$spef_name $part_results/bdm_part_$corner.lib]

set measured 1
foreach path $inputs {
  if {![file exists $path]} {
    set measured 0
  }
}
if {$figures_out ne "" && !$measured} {
  fail "figures are written from a top layout only, and $top_results has none for $corner"
}
if {$figures_out ne ""} {
  set data_slew 1
  if {![info exists ::env(VIEW_SLEW_LAYOUT)] || $::env(VIEW_SLEW_LAYOUT) eq ""} {
    fail "VIEW_SLEW_LAYOUT must name the top layout that the figures come from"
  }
}

# {port {rise_min rise_max fall_min fall_max}}
set figures [dict create]

# ----------------------------------------------------------------------------
# Slew at the partition pins in the top
# ----------------------------------------------------------------------------

if {$measured} {
  read_libraries $corner
  read_liberty -corner $corner [lindex $inputs 2]
  read_verilog [lindex $inputs 0]
  link_design bdm_top
  read_spef -corner $corner [lindex $inputs 1]
  set ::clock_tree_built 1
  source [require $::env(BDM_ROOT)/constraints/bdm_top.func.sdc]

  set names {clk}
  if {$data_slew} {
    foreach pin [get_pins [lindex $partitions 0]/* -filter "direction == input"] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {$port ni {clk VDD VSS}} {
        lappend names $port
      }
    }
  }
  foreach port $names {
    set pins [get_pins -quiet [lmap partition $partitions {string cat $partition / $port}]]
    if {[llength $pins] != [llength $partitions]} {
      fail "$port is on [llength $pins] of the [llength $partitions] partitions"
    }
    set values {}
    foreach edge {rise fall} {
      set fastest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slew_min_$edge}]]
      set slowest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_$edge}]]
      lappend values [format %.4f $fastest] [format %.4f $slowest]
    }
    dict set figures $port $values
  }
  set source "measured in $top_results"
} else {
  set figures_file $::env(BDM_ROOT)/flow/bdm_part/view_slew_$corner.tcl
  source [require $figures_file]
  if {![dict exists $view_slew clk]} {
    fail "no clk figures in $figures_file"
  }

  # Every data input of the partition must have its figures. A placement
  # has no final netlist yet, and synthesis gives the same ports.
  set netlist_file $part_results/6_final.v
  if {![file exists $netlist_file]} {
    set netlist_file $part_results/1_2_yosys.v
  }
  set handle [open [require $netlist_file]]
  set netlist [read $handle]
  close $handle
  if {![regexp -indices {module\s+bdm_part\s*\(} $netlist start]} {
    fail "no module bdm_part in $netlist_file"
  }
  set module [string range $netlist [lindex $start 0] end]
  set module [string range $module 0 [string first endmodule $module]]
  set expected {}
  foreach {-> range name} [regexp -all -inline -line {^\s*input\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $module] {
    if {$range eq ""} {
      lappend expected $name
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend expected "$name\[$bit\]"
      }
    }
  }
  if {[llength $expected] < 2} {
    fail "no inputs of bdm_part found in $netlist_file"
  }
  set missing [lmap port $expected {expr {[dict exists $view_slew $port] ? [continue] : $port}}]
  if {[llength $missing]} {
    fail "[llength $missing] inputs without figures in $figures_file: [lrange $missing 0 9]"
  }
  set unknown [lmap port [dict keys $view_slew] {expr {$port in $expected ? [continue] : $port}}]
  if {[llength $unknown]} {
    fail "figures of ports that bdm_part does not have: [lrange $unknown 0 9]"
  }

  dict set figures clk [dict get $view_slew clk]
  if {$data_slew} {
    dict for {port values} $view_slew {
      if {$port ne "clk"} {
        dict set figures $port $values
      }
    }
  }
  set source "from $figures_file"
}

# ----------------------------------------------------------------------------
# Figures for the committed file
# ----------------------------------------------------------------------------

if {$figures_out ne ""} {
  set handle [open $figures_out w]
  set rule [string repeat = 76]
  puts $handle "# $rule"
  puts $handle "# [file tail $figures_out]    Partition pin slews at the $corner corner"
  puts $handle "# $rule"
  puts $handle ""
  puts $handle "# Generated by scripts/part_view_slew.tcl (make part-view-slew) from"
  puts $handle "# $::env(VIEW_SLEW_LAYOUT)."
  puts $handle "# Each port lists the smallest and largest rise slew of the four partition"
  puts $handle "# pins in ns, then the same for fall."
  puts $handle "set view_slew {"
  dict for {port values} $figures {
    puts $handle [format "  %-20s {%s}" [list $port] $values]
  }
  puts $handle "}"
  close $handle
  puts "VIEW_SLEW $corner: figures of [dict size $figures] ports written to $figures_out"
}

# ----------------------------------------------------------------------------
# Port slews of the view session
# ----------------------------------------------------------------------------

set handle [open $output w]
puts $handle "# Slew at the partition pins, $corner corner, $source"
dict for {port values} $figures {
  lassign $values rise_min rise_max fall_min fall_max
  foreach {edge side value} [list rise min $rise_min rise max $rise_max fall min $fall_min \
                               fall max $fall_max] {
    puts $handle "set_input_transition -$edge -$side $value \[get_ports {$port}\]"
  }
}
close $handle
lassign [dict get $figures clk] rise_min rise_max fall_min fall_max
puts "VIEW_SLEW $corner: clk rise $rise_min to $rise_max ns, fall $fall_min to $fall_max ns,\
  [expr {[dict size $figures] - 1}] data inputs ($source)"
