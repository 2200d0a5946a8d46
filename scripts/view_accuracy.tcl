# ============================================================================
# view_accuracy.tcl    Partition views against flat timing, pin by pin
# ============================================================================

# Each corner is timed in a session of its own (VIEW_STEP view or flat),
# since views read with several corners loaded take the wrong corner's arcs.

set root  $::env(BDM_ROOT)
set step  $::env(VIEW_STEP)
set work  $::env(VIEW_WORK)
set mode  [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

set check_name VIEW_ACCURACY
source [file join [file dirname [info script]] boundary_load.tcl]

# The typical corner is compared as well, on joined parasitics of its own
set corners [dict merge $corners $typical]

proc fail {message} {
  puts "VIEW_ACCURACY FAIL: $message"
  exit 1
}

# ============================================================================
# Timing of one corner
# ============================================================================

# Worst setup and hold slack of the paths through a pin, in ns, or an empty
# string where no path crosses it
proc worst_through {pin corner} {
  set worst [dict create max "" min ""]
  foreach end [find_timing_paths -through $pin -path_delay min_max -scenes $corner \
                 -group_path_count 1] {
    set side [$end min_max]
    set slack [expr {[$end slack] * 1e9}]
    if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
  return [list [dict get $worst max] [dict get $worst min]]
}

# A pin held constant in the mode. Hierarchical pins carry no logic value
# of their own, so the leaf pins of the net outside are read.
proc constant_pin {pin} {
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    return 1
  }
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[sta::pin_sim_logic_value $other] in {0 1}} {
        return 1
      }
    }
  }
  return 0
}

proc time_corner {corner} {
  global partitions mode root work step

  set ::clock_tree_built 1
  source [require $root/constraints/bdm_top.$mode.sdc]

  # VIEW_OCV=0 drops the on-chip variation derates in both sessions, which
  # compares a view written without them (the writer's own output, before
  # part-abstract adds the derates to its checks) on equal terms.
  if {[info exists ::env(VIEW_OCV)] && !$::env(VIEW_OCV)} {
    unset_timing_derate
  }

  set rows {}
  set left_out {}
  foreach partition $partitions {
    foreach pin [get_pins -quiet $partition/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      set port [lindex [split $name /] end]
      if {$port in {clk VDD VSS}} {
        continue
      }
      if {$direction ni {input output}} {
        fail "$name has direction $direction"
      }
      if {[constant_pin $pin]} {
        lappend left_out [list $name constant]
        continue
      }
      lassign [worst_through $pin $corner] setup hold
      lappend rows [list $name $direction setup $setup] [list $name $direction hold $hold]
    }
  }
  if {![llength $rows]} {
    fail "no partition pins in the $step session at $corner"
  }

  set handle [open $work/$step.$corner.tsv w]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  set handle [open $work/$step.$corner.left_out w]
  foreach row $left_out {
    puts $handle [join $row \t]
  }
  close $handle

  # Clock slew at the partition pins, which only the views have as pins
  foreach partition [expr {$step eq "view" ? $partitions : {}}] {
    set pin [get_pins $partition/clk]
    puts [format "VIEW_ACCURACY clock slew %s %s %s rise %.4f fall %.4f" $step $corner \
      [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
  puts "VIEW_ACCURACY $step $corner: [expr {[llength $rows] / 2}] pins timed,\
    [llength $left_out] left out"
}

# ----------------------------------------------------------------------------
# Session A, partitions as views
# ----------------------------------------------------------------------------

if {$step eq "view"} {
  set corner $::env(VIEW_CORNER)
  set top_dir $::env(FLAT_TOP_DIR)
  read_libraries $corner
  read_liberty -corner $corner [require $::env(VIEW_LIB_DIR)/bdm_part_$corner.lib]
  read_verilog [require [netlist FLAT_TOP_NETLIST $top_dir]]
  link_design bdm_top
  set spef_name [lindex [dict get $corners $corner] 2]
  read_spef -corner $corner [require $top_dir/parasitics/$spef_name.spef]
  time_corner $corner
  exit 0
}

# ----------------------------------------------------------------------------
# Session B, flat
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
  set corner $::env(VIEW_CORNER)
  read_libraries $corner
  read_flat_design $::env(FLAT_PART_DIR) $::env(FLAT_TOP_DIR) $::env(FLAT_SPEF_DIR) $corner
  time_corner $corner
  exit 0
}

if {$step ne "compare"} {
  fail "unknown step $step"
}

# ============================================================================
# Comparison
# ============================================================================

proc read_rows {file} {
  set rows [dict create]
  set handle [open [require $file]]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] pin direction kind slack
    dict set rows [list $pin $kind] [list $direction $slack]
  }
  close $handle
  return $rows
}

proc read_list {file} {
  set handle [open [require $file]]
  set names [lsort [split [string trim [read $handle]] \n]]
  close $handle
  return $names
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set table [open $work/accuracy.tsv w]
puts $table [join {pin direction corner kind view_ns flat_ns difference_ns} \t]
set summary {}
set missing {}
set compared 0
set expected 0
foreach corner [dict keys $corners] {
  set view [read_rows $work/view.$corner.tsv]
  set flat [read_rows $work/flat.$corner.tsv]
  incr expected [dict size $view]

  # Both sessions must time and leave out the same pins
  if {[read_list $work/view.$corner.left_out] ne [read_list $work/flat.$corner.left_out]} {
    fail "$corner: the view and flat sessions left out different pins"
  }
  if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
    fail "$corner: [dict size $view] view rows against [dict size $flat] flat rows"
  }

  dict for {key values} $view {
    lassign $key pin kind
    lassign $values direction view_slack
    set flat_slack [lindex [dict get $flat $key] 1]
    if {$view_slack eq "" || $flat_slack eq ""} {
      lappend missing [format "%s %s %s view '%s' flat '%s'" $corner $pin $kind $view_slack $flat_slack]
      continue
    }
    set difference [expr {$view_slack - $flat_slack}]
    puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $pin $direction $corner $kind \
      $view_slack $flat_slack $difference]
    dict lappend summary [list $corner $direction $kind] [list $difference $view_slack $flat_slack $pin]
    incr compared
  }
}
close $table

if {[llength $missing]} {
  foreach line [lrange $missing 0 19] {
    puts "  no path: $line"
  }
  fail "[llength $missing] pin checks without a path in one of the sessions"
}
if {$compared != $expected} {
  fail "$compared comparisons written, $expected expected"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Difference is view slack less flat slack, so a positive figure is a view
# that is optimistic against the gates. Every pin's view must lie within
# view_limit of the gates either way, at every corner and check. The scan
# pins are judged apart, since their budgets once moved between the two
# sessions with the reference register.
set view_limit 0.050

proc pin_class {pin} {
  return [expr {[string match scan_* [lindex [split $pin /] end]] ? "scan" : "func"}]
}

puts [format "%-6s %-6s %-6s %-5s %5s  %9s %9s  %8s %8s %8s %5s  %-7s %s" Corner Side Check Pins \
  Count "View/ns" "Flat/ns" "Min/ns" "Max/ns" "Mean/ns" Over Verdict "Farthest pin"]
set beyond {}
set verdicts {}
foreach corner {slow typ fast} {
  if {![dict exists $corners $corner]} {
    fail "no $corner corner compared"
  }
  set worst [dict create]
  foreach direction {input output} {
    foreach kind {setup hold} {
      if {![dict exists $summary [list $corner $direction $kind]]} {
        fail "no $direction $kind checks at $corner"
      }
      set entries [dict get $summary [list $corner $direction $kind]]
      foreach class {func scan} {
        set group [lmap entry $entries {
          if {[pin_class [lindex $entry 3]] ne $class} continue
          set entry
        }]
        if {![llength $group]} {
          if {$class eq "func"} {
            fail "no functional $direction $kind checks at $corner"
          }
          continue
        }
        set differences [lmap entry $group {lindex $entry 0}]
        set most ""
        foreach entry $group {
          if {$most eq "" || abs([lindex $entry 0]) > abs([lindex $most 0])} {
            set most $entry
          }
        }
        set over 0
        foreach entry $group {
          if {abs([lindex $entry 0]) > $view_limit} {
            incr over
            lappend beyond [list [lindex $entry 0] "$corner $direction $kind [lindex $entry 3]"]
          }
        }
        set verdict [expr {$over ? "FAIL" : "PASS"}]
        if {![dict exists $worst $class] || abs([lindex $most 0]) > abs([lindex [dict get $worst $class] 0])} {
          dict set worst $class [list [lindex $most 0] "$direction $kind" [lindex $most 3]]
        }
        puts [format "%-6s %-6s %-6s %-5s %5d  %9.3f %9.3f  %8.3f %8.3f %8.3f %5d  %-7s %s" \
          $corner $direction $kind $class [llength $group] \
          [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 1}]] \
          [tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 2}]] \
          [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
          [mean $differences] $over $verdict [lindex $most 3]]
      }
    }
  }
  dict for {class item} $worst {
    lassign $item value check pin
    lappend verdicts [format "VIEW_ACCURACY %s: worst %s view minus flat %+.3f ns (%s, %s),\
      within %.3f ns either way  %s" $corner $class $value $check $pin $view_limit \
      [expr {abs($value) > $view_limit ? "FAIL" : "PASS"}]]
  }
}

puts ""
foreach line $verdicts {
  puts $line
}
if {[llength $beyond]} {
  set ranked [lsort -real -decreasing -index 0 [lmap item $beyond {lreplace $item 0 0 [expr {abs([lindex $item 0])}]}]]
  foreach item [lrange $ranked 0 19] {
    puts [format "  beyond the limit: %s %.3f ns from the gates" [lindex $item 1] [lindex $item 0]]
  }
  fail "$mode, $compared pin checks compared, [llength $beyond] checks more than\
    [format %.3f $view_limit] ns from the gates"
}
puts "VIEW_ACCURACY PASS: $mode, $compared pin checks compared, none more than\
  [format %.3f $view_limit] ns from the gates"
