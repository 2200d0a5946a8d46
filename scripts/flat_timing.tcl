# ============================================================================
# flat_timing.tcl    Setup and hold across the partition boundary, flat
# ============================================================================

# Reads the final netlists of both levels as the sign-off runs wrote them,
# and their parasitics joined into one file a corner, links the top with the
# four partitions as gates, and
# times each mode at each corner through every partition pin. Port paths are
# included. FLAT_CORNER names one corner, whose port budgets then count from
# its reference latency as in sign-off. With both corners loaded they count
# from the register nearest the mean arrival, as in the flow.

set part_dir $::env(FLAT_PART_DIR)
set top_dir  $::env(FLAT_TOP_DIR)
set root     $::env(BDM_ROOT)
set report   $::env(FLAT_REPORT)

set check_name FLAT_TIMING
source [file join [file dirname [info script]] boundary_load.tcl]

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

# Netlists as the sign-off runs wrote them, unless named (the top's ECO
# stage reads the flow's own)
if {[info exists ::env(FLAT_CORNER)]} {
  set corners [dict filter $corners key $::env(FLAT_CORNER)]
}
read_libraries [dict keys $corners]
read_flat_design $part_dir $top_dir $::env(FLAT_SPEF_DIR) [dict keys $corners]

# ----------------------------------------------------------------------------
# Setup and hold through the partition pins
# ----------------------------------------------------------------------------

# One mode a session, since a mode's case analysis and exceptions would
# stay behind for the next.
set mode $::env(FLAT_MODE)
set ::clock_tree_built 1
source [require $root/constraints/bdm_top.$mode.sdc]

set boundary [get_pins -quiet [lmap partition $partitions {string cat $partition /*}]]
if {[llength $boundary] == 0} {
  puts "FLAT_TIMING FAIL: no partition pins in the linked design"
  exit 1
}

# ----------------------------------------------------------------------------
# Hold slack of each partition input, for the top's ECO stage
# ----------------------------------------------------------------------------

# With FLAT_HOLD_PINS set, the script writes the worst flat hold slack through
# each partition input whose paths come within FLAT_HOLD_LIMIT ns, one line
# a mode, corner and pin, and stops. A path's partition input is the port
# whose net inside the partition carries the path's first partition pin.
if {[info exists ::env(FLAT_HOLD_PINS)]} {
  set inputs [get_pins -quiet [lmap partition $partitions {string cat $partition /*}] \
    -filter "direction == input"]
  set handle [open $::env(FLAT_HOLD_PINS) w]
  set count 0
  foreach corner [dict keys $corners] {
    set worst [dict create]
    set ends [find_timing_paths -path_delay min -through $inputs -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 4 -slack_max $::env(FLAT_HOLD_LIMIT)]
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      set crossing ""
      # from the start point on
      set pins [[$end path] pins]
      if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
        set pins [lreverse $pins]
      }
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[regexp {^(u_part[0-9]+)/} $name -> partition]} {
          set net [get_full_name [get_nets -of_objects $pin]]
          set port [sta::find_pin $net]
          if {$port eq "NULL" || [get_property $port direction] ne "input"} {
            puts "FLAT_TIMING FAIL: path into $name has no partition input named after its net $net"
            exit 1
          }
          set crossing $net
          break
        }
      }
      if {$crossing eq ""} {
        continue
      }
      if {![dict exists $worst $crossing] || $slack < [dict get $worst $crossing]} {
        dict set worst $crossing $slack
      }
    }
    dict for {name slack} $worst {
      puts $handle [format "%s\t%s\t%s\t%.4f" $mode $corner $name $slack]
      incr count
    }
  }
  close $handle
  puts "FLAT_HOLD_PINS $mode: $count pins within $::env(FLAT_HOLD_LIMIT) ns"
  exit 0
}

# The worst path of each check is read back from its report, which holds
# the worst path of every path group.
proc worst_path {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set worst {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {![regexp {Endpoint: (\S+)} $path -> endpoint]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack]} {
      return {}
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
  }
  return $worst
}

set failures 0
set figures {}
foreach corner [dict keys $corners] {
  foreach {side check} {max setup min hold} {
    set worst_file $report.$corner.$check
    report_checks -path_delay $side -through $boundary -scenes $corner \
      -group_path_count 1 -format full > $worst_file
    report_checks -path_delay $side -through $boundary -scenes $corner \
      -group_path_count 3 -format full_clock_expanded >> $report
    set worst [worst_path $worst_file]
    if {![llength $worst]} {
      puts "FLAT_TIMING FAIL: no $check path through a partition pin at $corner"
      incr failures
      continue
    }
    lassign $worst slack endpoint
    lappend figures [format "%-6s %-5s %-6s %8.3f  %s" $mode $corner $check $slack $endpoint]
    if {$slack < 0} {
      incr failures
    }
  }
}

puts [format "%-6s %-5s %-6s %8s  %s" Mode Corner Check "Slack/ns" Endpoint]
foreach line $figures {
  puts $line
}
if {$failures} {
  puts "FLAT_TIMING FAIL: $failures of 4 figures in $mode negative or missing"
  exit 1
}
puts "FLAT_TIMING PASS $mode"
