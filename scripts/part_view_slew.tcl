# ============================================================================
# part_view_slew.tcl    Partition pin slews for its timing views
# ============================================================================

# One view serves all four partitions, so each port gets the smallest slew
# of the four pins as -min and the largest as -max. Without a top layout,
# clk takes the figures of flow/bdm_part/view_clock.tcl. Data inputs are
# written with VIEW_DATA_SLEW=1 only.

set corner $::env(VIEW_CORNER)
set output $::env(VIEW_SLEW_SDC)
set top_results $::env(VIEW_TOP_RESULTS)
set part_results $::env(VIEW_PART_RESULTS)
set data_slew [expr {[info exists ::env(VIEW_DATA_SLEW)] ? $::env(VIEW_DATA_SLEW) : 0}]

set check_name VIEW_SLEW
source [file join [file dirname [info script]] boundary_load.tcl]

set spef_name [expr {$corner eq "typ" ? "6_final.spef" : "6_final_$corner.spef"}]
set inputs [list $top_results/6_final.v $top_results/$spef_name \
  $part_results/bdm_part_$corner.lib]

set measured 1
foreach path $inputs {
  if {![file exists $path]} {
    set measured 0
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
      puts "VIEW_SLEW FAIL: $port is on [llength $pins] of the [llength $partitions] partitions"
      exit 1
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
  set figures_file $::env(BDM_ROOT)/flow/bdm_part/view_clock.tcl
  source [require $figures_file]
  if {![dict exists $view_clock_slew $corner]} {
    puts "VIEW_SLEW FAIL: no top layout in $top_results and no $corner figures in $figures_file"
    exit 1
  }
  dict set figures clk [dict get $view_clock_slew $corner]
  set source "clk from $figures_file, no top layout in $top_results"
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
