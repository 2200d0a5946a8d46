# ============================================================================
# coupling_check.tcl    Setup and hold with scaled coupling capacitance
# ============================================================================

set root   $::env(BDM_ROOT)
set build  $::env(COUPLING_BUILD)
set level  $::env(COUPLING_LEVEL)
set mode   $::env(COUPLING_MODE)
set corner $::env(COUPLING_CORNER)
set factor $::env(COUPLING_FACTOR)
set work   $::env(COUPLING_WORK)
set tag    $level.$mode.$corner.x$factor

set check_name COUPLING_CHECK
source [file join [file dirname [info script]] boundary_load.tcl]

proc fail {message} {
  puts "COUPLING_CHECK FAIL $::tag: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {![string is double -strict $factor] || $factor < 0} {
  fail "coupling factor $factor is not a number of at least 0"
}
if {![dict exists $corners $corner]} {
  fail "corner $corner is neither slow nor fast"
}
set corner_name [lindex [dict get $corners $corner] 2]

# A factor above one times setup, below one hold, and one both, which is
# what the sign-off figures are compared with.
if {$factor > 1} {
  set sides {max setup}
} elseif {$factor < 1} {
  set sides {min hold}
} else {
  set sides {max setup min hold}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$level eq "bdm_part"} {
  set results $build/bdm_part/results
} elseif {$level eq "bdm_top"} {
  set results $build/bdm_top_eco/results
} else {
  fail "unknown level $level"
}
set odb $results/6_final.odb

# COUPLING_PARASITICS=flow times the flow's own corner files, for a layout
# that has no sign-off run yet.
if {[setting COUPLING_PARASITICS signoff] eq "flow"} {
  set spef_default $results/6_final_$corner.spef
} else {
  set spef_default $build/signoff/$level/parasitics/$corner_name.spef
}
set spef     [setting COUPLING_SPEF $spef_default]
set compare  [setting COUPLING_COMPARE 1]
set sdc      [setting COUPLING_SDC $root/constraints/$level.$mode.sdc]
set signoff  [setting COUPLING_SIGNOFF $build/signoff/$level/report.json]
set net_rows [setting COUPLING_NETS 10]
set least_ff [setting COUPLING_MIN_FF 10]
set report   $work/$tag.rpt

require $odb
require $spef
require $sdc
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# At the top the partitions are timed by their own views, as sign-off does.
if {[catch {
  read_libraries [list $corner]
  if {$level eq "bdm_top"} {
    read_liberty -corner $corner [require $build/bdm_part/results/bdm_part_$corner.lib]
  }
  read_db $odb
} message]} {
  fail "libraries or database not read: $message"
}

# Every instance with a signal pin must have a timing view.
set bare {}
foreach instance [get_cells *] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  foreach term [[sta::sta_to_db_inst $instance] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend bare [get_full_name $instance]
      break
    }
  }
}
if {[llength $bare]} {
  fail "[llength $bare] instances without a timing view, first [lindex $bare 0]"
}

# ----------------------------------------------------------------------------
# Coupling capacitance in the SPEF
# ----------------------------------------------------------------------------

# One pass over the file sums each net's grounded and coupling capacitance,
# and keeps each net's coupling partners and the net of each pin node.
# Names are kept without the SPEF's escapes.
set input [open $spef]
set unit 1.0
set index ""
set section ""
set net ""
set coupled 0
array set names {}
array set ground {}
array set coupling {}
array set partners {}
array set pin_nets {}
while {[gets $input line] >= 0} {
  set count [scan $line "%s %s %s %s" first second third fourth]
  if {[string index $first 0] eq "*" && ![string is integer -strict [string range $first 1 end]]} {
    switch -- $first {
      *C_UNIT   { set unit [expr {$second * ($third eq "PF" ? 1000.0 : 1.0)}] }
      *DIVIDER  { set divider $second }
      *NAME_MAP { set section map }
      *D_NET    {
        set index $second
        set net $names($index)
        set ground($net) 0.0
        set coupling($net) 0.0
        array unset own
        set section net
      }
      *I - *P   { set own($second) 1; set pin_nets($second) $net; set section net }
      *CAP      { set section cap }
      default   { set section other }
    }
  } elseif {$section eq "map" && $count == 2} {
    set names($first) [string map {\\ {}} $second]
  } elseif {$section eq "cap" && $count == 3} {
    set ground($net) [expr {$ground($net) + $third * $unit}]
  } elseif {$section eq "cap" && $count == 4} {
    if {$fourth > 0} {
      incr coupled
      set value [expr {$fourth * $unit}]
      foreach {node other} [list $second $third $third $second] {
        if {[info exists own($node)] || [string first $index: $node] == 0} {
          set coupling($net) [expr {$coupling($net) + $value}]
          lappend partners($net) $other $value
        }
      }
    }
  }
}
close $input
if {![info exists divider]} {
  fail "$spef has no *DIVIDER line"
}
if {$coupled == 0} {
  fail "$spef has no coupling capacitors (two-node *CAP entries)"
}
puts "COUPLING spef $spef: [array size ground] nets, $coupled coupling entries"

# The timed copy has its coupling scaled, because the installed OpenSTA
# applies -coupling_reduction_factor only as zero or one: factors 0.5, 2
# and 3 all gave the nominal load on release 1.1.
set scaled $spef
if {$factor != 1} {
  set scaled $work/$tag.spef
  set scaler [file join [file dirname [info script]] spef_coupling.py]
  if {[catch {exec python3 $scaler $spef $scaled --coupling $factor} message]} {
    fail "scaled copy not written: $message"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC picks from the parasitics then read. The nominal SPEF is
# read first, so that the reference is the one sign-off picks whatever the
# factor.
proc read_parasitics {path} {
  sta::set_path_divider $::divider
  if {[catch {read_spef $path} message]} {
    fail "$path not read: $message"
  }
  sta::set_path_divider /
}

read_parasitics $spef
set ::clock_tree_built 1
if {[catch {
  set here [pwd]
  cd $root
  source $sdc
  cd $here
} message]} {
  fail "$sdc not read: $message"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $scaled
set_cmd_units -time ns -capacitance fF

# Timer nets by plain name, since the database keeps the escapes in some
# names and a pattern cannot match those
foreach object [get_nets *] {
  set net_objects([string map {\\ {}} [get_full_name $object]]) $object
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Drivers without a load (clock tree dummy loads, an unread port) carry no
# wire and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read report_parasitic_annotation"
}
set loaded_bare {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found} $line]} {
    set listing [regexp {Found \d+ unannotated} $line]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  # A bus bit of a port is found by its plain name, and an unread one has
  # no net in the netlist.
  set port [get_ports -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $pattern]]} {
    set net [get_nets -quiet $pattern]
  } elseif {[llength $port]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  if {$net eq "NULL"} {
    set net {}
  }
  if {!$listing || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend loaded_bare $name
  }
}
if {$partial > 0 || [llength $loaded_bare]} {
  fail "[llength $loaded_bare] loaded nets unannotated or partly annotated, first [lindex $loaded_bare 0]"
}
puts "COUPLING annotation: $unannotated drivers unannotated, none with a load"

# ----------------------------------------------------------------------------
# Scaled load
# ----------------------------------------------------------------------------

# The net with the most coupling must carry its grounded capacitance plus
# the factor times its coupling, or the timer did not read the scaled copy.
set probe ""
foreach name [array names coupling] {
  if {$probe eq "" || $coupling($name) > $coupling($probe)} {
    set probe $name
  }
}
proc wire_ff {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  # With a minimum and a maximum the report gives a range, such as
  # 366.17-366.17.
  set number {[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  if {![regexp "Wire capacitance: ($number)(?:-($number))?" $text -> low high]} {
    fail "cannot read report_net of [get_full_name $net]"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}
set expected [expr {$ground($probe) + $factor * $coupling($probe)}]
if {![info exists net_objects($probe)]} {
  fail "net $probe of the SPEF is not in the design"
}
set timed [wire_ff $net_objects($probe)]
if {abs($timed - $expected) > 0.005 * $expected + 0.01} {
  fail [format "net %s times %.3f fF, expected %.3f fF (%.3f grounded, %.3f coupling)" \
    $probe $timed $expected $ground($probe) $coupling($probe)]
}
puts [format "COUPLING load %s: %.3f fF timed, %.3f grounded + %s x %.3f coupling" \
  $probe $timed $ground($probe) $factor $coupling($probe)]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

# Setup and hold as the sign-off figures count them, recovery, removal and
# clock gating included. The worst slack of each side is read back from
# the path report as well.
proc report_slacks {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [lmap {all slack} [regexp -all -inline {\n\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {set slack}]
}

set handle [open $report w]
puts $handle "Coupling check $tag\nSPEF $spef, coupling times $factor\n"
close $handle
set results {}
set failures 0
foreach {side check} $sides {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set paths $work/$tag.$check.paths
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $paths
  set slacks [report_slacks $paths]
  if {![llength $slacks]} {
    fail "no $check path in the report"
  }
  set least [tcl::mathfunc::min {*}$slacks]
  if {abs($least - $worst) > 0.0001} {
    fail [format "%s report reads %.4f ns, the timer %.4f ns" $check $least $worst]
  }
  # Path objects do not outlive the next search, so only its pins are kept.
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [$end pin]]
  set pins [[$end path] pins]
  if {[get_full_name [lindex $pins 0]] eq $endpoint} {
    set pins [lreverse $pins]
  }
  lappend results $check $worst $endpoint $pins
  if {$worst < 0} {
    incr failures
  }
  exec cat $paths >> $report
}

# ----------------------------------------------------------------------------
# Nets with the largest coupling share
# ----------------------------------------------------------------------------

proc net_slack {name side} {
  if {![info exists ::net_objects($name)]} {
    return "-"
  }
  set worst {}
  foreach pin [get_pins -quiet -of_objects $::net_objects($name)] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && [string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq "" || abs($worst) > 1e20} {
    return "-"
  }
  return [format %.4f $worst]
}

# A partner node is another net's subnode or a pin on it.
proc partner_net {node} {
  if {[info exists ::pin_nets($node)]} {
    return $::pin_nets($node)
  }
  if {[regexp {^(\*[0-9]+):} $node -> index] && [info exists ::names($index)]} {
    return $::names($index)
  }
  return $node
}

proc aggressors {name count} {
  if {![info exists ::partners($name)]} {
    return {}
  }
  set sums [dict create]
  foreach {node value} $::partners($name) {
    set other [partner_net $node]
    if {$other eq $name} {
      continue
    }
    if {![dict exists $sums $other]} {
      dict set sums $other 0.0
    }
    dict set sums $other [expr {[dict get $sums $other] + $value}]
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 $sums]
  return [lrange $ranked 0 [expr {2 * $count - 1}]]
}

set ranked {}
foreach name [array names coupling] {
  set total [expr {$ground($name) + $coupling($name)}]
  if {$total >= $least_ff} {
    lappend ranked [list $name [expr {$coupling($name) / $total}] $coupling($name) $total]
  }
}
set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$net_rows - 1}]]
set side [lindex $sides 0]

set handle [open $report a]
puts $handle [format "\nNets of at least %s fF by coupling share (nominal figures, %s slack at this factor)\n" \
  $least_ff [lindex $sides 1]]
puts $handle [format "%-60s %7s %10s %10s %9s" Net Share Coupling/fF Total/fF Slack/ns]
foreach row $ranked {
  lassign $row name share cc total
  puts $handle [format "%-60s %6.1f%% %10.3f %10.3f %9s" $name [expr {100 * $share}] \
    $cc $total [net_slack $name $side]]
}

# ----------------------------------------------------------------------------
# Worst paths, net by net
# ----------------------------------------------------------------------------

foreach {check worst endpoint pins} $results {
  puts $handle [format "\nWorst %s path at this factor, %.4f ns to %s\n" $check $worst $endpoint]
  puts $handle [format "%-40s %-48s %10s %9s  %s" Net Driver Coupling/fF Share "Largest aggressors/fF"]
  set seen {}
  foreach pin $pins {
    set port [$pin is_top_level_port]
    if {!$port && [get_property $pin direction] ne "output"} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    if {!$port} {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
      set name [string map {\\ {}} [get_full_name $net]]
    }
    set key $name
    if {$key in $seen || ![info exists coupling($key)]} {
      continue
    }
    lappend seen $key
    set driver port
    if {!$port} {
      set instance [get_cells -of_objects $pin]
      set driver "[get_full_name $instance] ([get_property $instance ref_name])"
    }
    set total [expr {$ground($key) + $coupling($key)}]
    set share [expr {$total > 0 ? 100 * $coupling($key) / $total : 0}]
    set list [join [lmap {other value} [aggressors $key 3] {format "%s %.2f" $other $value}] ", "]
    puts $handle [format "%-40s %-48s %10.3f %8.1f%%  %s" $name $driver $coupling($key) $share $list]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Sign-off figures and result
# ----------------------------------------------------------------------------

# At the nominal factor the figures must be sign-off's own, or this session
# does not time what sign-off timed.
# COUPLING_COMPARE=0 skips only this comparison, for a layout that sign-off
# has not timed.
if {$factor == 1 && !$compare} {
  puts "COUPLING signoff comparison skipped (COUPLING_COMPARE=0)"
} elseif {$factor == 1} {
  set handle [open [require $signoff]]
  set text [read $handle]
  close $handle
  foreach {check worst endpoint pins} $results {
    set key ${check}_slack_${mode}_${corner_name}_ns
    if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $text -> reference]} {
      fail "no $key in $signoff"
    }
    puts [format "COUPLING signoff %s %.4f ns, here %.4f ns" $check $reference $worst]
    if {abs($reference - $worst) > 0.0005} {
      fail [format "%s %.4f ns differs from sign-off's %.4f ns" $check $worst $reference]
    }
  }
}

foreach {check worst endpoint pins} $results {
  puts [format "COUPLING_RESULT %-8s %-5s %-4s x%-3s %-5s %9.4f  %s" $level $mode $corner $factor $check $worst $endpoint]
}
if {$failures} {
  puts "COUPLING_CHECK FAIL $tag: negative slack"
  exit 1
}
puts "COUPLING_CHECK PASS $tag"
