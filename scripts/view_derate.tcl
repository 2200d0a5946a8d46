# ============================================================================
# view_derate.tcl    Input checks of a view with and without derates
# ============================================================================

# write_timing_model moves every derate aside while it times the block. Each
# input is timed again here as the writer times it, in the view session's
# conditions, and its worst setup and hold requirement is written with the
# SDC's derates and without them.

set corner $::env(VIEW_CORNER)
set output $::env(VIEW_DERATE_TSV)

set check_name VIEW_DERATE
source [file join [file dirname [info script]] boundary_load.tcl]

proc fail {message} {
  puts "VIEW_DERATE FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design as the view session loads it
# ----------------------------------------------------------------------------

read_libraries $corner
foreach library [expr {[info exists ::env(VIEW_DERATE_LIBS)] ? $::env(VIEW_DERATE_LIBS) : {}}] {
  read_liberty -corner $corner [require $library]
}
read_db [require $::env(VIEW_DERATE_ODB)]

# Port delays and loads are left out, as the writer sets them aside
set handle [open [require $::env(VIEW_DERATE_SDC)]]
set kept {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(set_input_delay|set_output_delay|set_load) } $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      fail "continued port constraint in the SDC: $line"
    }
    continue
  }
  lappend kept $line
}
close $handle
set sdc [file join [file dirname $output] [file rootname [file tail $output]].sdc]
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $sdc
if {![llength [lsearch -all -glob $kept set_timing_derate*]]} {
  fail "no set_timing_derate in $::env(VIEW_DERATE_SDC)"
}

# Parasitics and clocks as the abstract session takes them for the stage
# that the database name gives (a placement or the final layout)
regexp {^(\d+)_} [file tail $::env(VIEW_DERATE_ODB)] -> stage
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$stage >= 6 && [file exists $::env(VIEW_DERATE_SPEF)]} {
  read_spef $::env(VIEW_DERATE_SPEF)
} elseif {$stage >= 3} {
  estimate_parasitics -placement
} else {
  fail "no parasitics for a stage $stage database"
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The writer launches each input from its own unclocked arrival, which
# OpenSTA leaves unconstrained outside the writer. A virtual copy of each
# clock stands in for it, one clock at a time, so that launch and capture
# edges line up and no clock exception of the SDC applies to the input
# paths, as none applies in the writer.
set clocks [all_clocks]
set sources [lmap clock $clocks {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni $sources} {
    lappend inputs $name
  }
}

# ----------------------------------------------------------------------------
# Requirements
# ----------------------------------------------------------------------------

# Setup and hold requirement of each input edge against the clock pin, the
# largest over the path groups, as the writer keeps it: {port edge check
# clock} -> ns
proc requirements {inputs clocks} {
  set figures [dict create]
  foreach clock $clocks {
    set name [get_name $clock]
    set virtual view_$name
    if {![llength [get_clocks -quiet $virtual]]} {
      create_clock -name $virtual -period [get_property $clock period]
    }
    set ports [get_ports $inputs]
    set_input_delay 0 -clock $virtual $ports
    foreach port_name $inputs {
      set port [get_ports $port_name]
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                       -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_unconstrained] || [$end target_clk] eq "NULL"
              || [get_name [$end target_clk]] ne $name} {
            continue
          }
          set arrival [$end data_arrival_time]
          set clock_delay [$end target_clk_delay]
          if {[$end min_max] eq "max"} {
            set check setup
            set value [expr {($arrival - $clock_delay + [$end margin]) * 1e9}]
          } else {
            set check hold
            set value [expr {($clock_delay - $arrival + [$end margin]) * 1e9}]
          }
          set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
          set key [list $port_name $edge $check $clock_pin]
          if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
      }
    }
    unset_input_delay -clock $virtual $ports
  }
  return $figures
}

set derated [requirements $inputs $clocks]
unset_timing_derate
set plain [requirements $inputs $clocks]

if {[lsort [dict keys $derated]] ne [lsort [dict keys $plain]]} {
  fail "$corner: [dict size $derated] checks with derates, [dict size $plain] without"
}
if {![dict size $plain]} {
  fail "$corner: no input checks found"
}

set handle [open $output w]
set largest 0.0
dict for {key value} $plain {
  set shift [expr {[dict get $derated $key] - $value}]
  set largest [expr {max($largest, $shift)}]
  puts $handle [format "%s\t%s\t%s\t%s\t%.5f\t%.5f" {*}$key $value [dict get $derated $key]]
}
close $handle
puts [format "VIEW_DERATE %s: %d input checks of %d inputs, derates add up to %.3f ns" \
  $corner [dict size $plain] [llength $inputs] $largest]
