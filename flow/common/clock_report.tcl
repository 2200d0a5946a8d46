# ============================================================================
# clock_report.tcl    Designed clock latencies against a layout, per corner
# ============================================================================

# Runs as RUN_SCRIPT of the ORFS run target, in the settings of one level.
# BDM_REPORT_ODB names the database and BDM_REPORT_PARASITICS is placement,
# global_route or a SPEF path with {corner} in place of the corner's name.
# BDM_REPORT_CLOCK_RC=1 estimates with the clock balance's layer RC. A pin's
# arrival property gives the worst of the loaded corners, so each corner is
# measured in a child session of its own.
#
# Figures are late arrivals. Leads and advances are taken from the mean
# register clock arrival of the flow's SDC, midway between early and late,
# as the tree step takes them.

source $::env(BDM_FLOW)/common/clock_branch.tcl
source $::env(BDM_FLOW)/bdm_top/clock_trunk.tcl

set odb         $::env(BDM_REPORT_ODB)
set parasitics  $::env(BDM_REPORT_PARASITICS)
set corners     {slow fast}
set region_names {strip_west strip_centre strip_east spine_north spine_south}

proc ::bdm_report_fail {message} {
  puts "CLOCK_REPORT FAIL $::env(DESIGN_NAME): $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Child: one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(BDM_REPORT_CORNER)]} {
  set corner $::env(BDM_REPORT_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(BDM_REPORT_CLOCK_RC)] && $::env(BDM_REPORT_CLOCK_RC)} {
    ::bdm_clock_layer_rc [list "" [dict get $::env(BDM_RC_SCALE) $corner]]
  }
  set block [ord::get_db_block]

  # Parasitics ahead of the SDC, whose port budgets read the clock arrival,
  # and again after it, as in the final report's sessions
  proc ::bdm_report_parasitics {parasitics corner} {
    switch -- $parasitics {
      placement    { estimate_parasitics -placement }
      global_route { estimate_parasitics -global_routing }
      default {
        set spef [string map [list "{corner}" $corner] $parasitics]
        if {![file exists $spef]} {
          ::bdm_report_fail "no parasitics file $spef"
        }
        read_spef $spef
      }
    }
  }
  ::bdm_report_parasitics $parasitics $corner
  set ::clock_tree_built 1
  set ::bdm_corner $corner
  source $::env(BDM_SDC_FILE)
  set_propagated_clock [all_clocks]
  ::bdm_report_parasitics $parasitics $corner

  proc ::bdm_report_figure {corner kind name value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e3} {
      set value missing
    }
    puts "CLOCK_FIGURE $corner $kind $name $value"
  }

  set register_latency [mean_clock_arrival clk]
  ::bdm_report_figure $corner registers clk $register_latency

  # Mean arrival of each clock against its port-budget reference
  foreach {clock latencies} $::bdm_reference {
    ::bdm_report_figure $corner reference $clock \
      [expr {[mean_clock_arrival $clock] - [dict get $latencies $corner]}]
  }
  ::bdm_report_figure $corner window reference $::bdm_reference_window

  # Late mean as well, against which run records before release 1.2 gave
  # the leads
  set late {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  ::bdm_report_figure $corner registers clk_late \
    [expr {[llength $late] ? [tcl::mathop::+ {*}$late] / [llength $late] : ""}]

  if {$::env(DESIGN_NAME) eq "bdm_top"} {
    set means [::bdm_region_means $block]
    foreach region $region_names {
      ::bdm_report_figure $corner region $region \
        [expr {[dict exists $means $region] ? [dict get $means $region] : ""}]
    }
  }

  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set kind [expr {[[$inst getMaster] getName] eq "bdm_part" ? "partition" : "memory"}]
    set pin [$inst getName]/[lindex [::bdm_branch_pins $inst] 0]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      ::bdm_report_figure $corner $kind $pin [expr {$register_latency - $arrival}]
    } else {
      ::bdm_report_figure $corner $kind $pin ""
    }
  }
  puts "CLOCK_REPORT_DONE $corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set figures [dict create]
foreach corner $corners {
  set log [file join $::env(LOG_DIR) clock_report_$corner.log]
  set ::env(BDM_REPORT_CORNER) $corner
  set status [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 [info script] > $log 2>@1} error]
  unset ::env(BDM_REPORT_CORNER)
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {$status || ![regexp -line "^CLOCK_REPORT_DONE $corner\$" $text]} {
    ::bdm_report_fail "the $corner session did not finish, see $log"
  }
  foreach {line kind name value} [regexp -all -inline -line "^CLOCK_FIGURE $corner (\\S+) (\\S+) (\\S+)\$" $text] {
    dict set figures $kind $name $corner $value
  }
}

# ----------------------------------------------------------------------------
# Designed figures
# ----------------------------------------------------------------------------

# {kind target tolerance}: regions against their own latest mean, the
# others as a lead on the register latency. Regions are balanced to
# BDM_CLOCK_REGION_TOLERANCE on estimates. A routed layout, which is not
# balanced again, is held to an aim of 60 ps, that balance plus the
# estimate's remaining error on a region.
set region_aim 0.060
if {$parasitics ni {placement global_route}} {
  set region_tolerance $region_aim
} else {
  set region_tolerance $::env(BDM_CLOCK_REGION_TOLERANCE)
}
set designs [dict create memory [list $::env(BDM_MACRO_CLOCK_ADVANCE) $::env(BDM_MACRO_CLOCK_TOLERANCE)]]
set expected [dict create registers 2 memory 4 reference 1 window 1]
if {$::env(DESIGN_NAME) eq "bdm_top"} {
  dict set designs partition [list $::env(BDM_PART_CLOCK_ADVANCE) $::env(BDM_PART_CLOCK_TOLERANCE)]
  dict set designs region [list 0.0 $region_tolerance]
  set expected [dict create registers 2 region 5 partition 4 memory 2 reference 2 window 1]
}

set missing {}
dict for {kind count} $expected {
  set found [expr {[dict exists $figures $kind] ? [dict size [dict get $figures $kind]] : 0}]
  if {$found != $count} {
    lappend missing "$found of $count $kind figures"
  }
  if {!$found} {
    continue
  }
  dict for {name values} [dict get $figures $kind] {
    foreach corner $corners {
      if {![dict exists $values $corner] || [dict get $values $corner] eq "missing"} {
        lappend missing "$kind $name at $corner"
      }
    }
  }
}
if {[llength $missing]} {
  ::bdm_report_fail "missing [join $missing {, }]"
}
dict set designs reference [list 0.0 [dict get $figures window reference slow]]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Regions are shown against the latest region, which is what the balance
# evens them to. Every figure is judged at the slow corner, where the
# design is made, and the fast corner is shown only, except the mean
# arrival against the port-budget reference, judged at both. The typical
# corner is not measured.
set latest [dict create]
if {[dict exists $figures region]} {
  foreach corner $corners {
    dict set latest $corner \
      [tcl::mathfunc::max {*}[lmap {name values} [dict get $figures region] {dict get $values $corner}]]
  }
}

puts [format "Clock figures of %s, parasitics %s" $odb $parasitics]
puts [format "%-10s %-34s %8s %6s %8s %8s  %s" Kind Name Design Tol Slow Fast Verdict]
set judged 0
set failures {}
foreach kind {registers reference region partition memory} {
  if {![dict exists $figures $kind]} {
    continue
  }
  dict for {name values} [dict get $figures $kind] {
    set slow [dict get $values slow]
    set fast [dict get $values fast]
    if {$kind eq "registers"} {
      puts [format "%-10s %-34s %8s %6s %8.3f %8.3f" $kind $name - - $slow $fast]
      continue
    }
    lassign [dict get $designs $kind] target tolerance
    if {$kind eq "region"} {
      set slow [expr {$slow - [dict get $latest slow]}]
      set fast [expr {$fast - [dict get $latest fast]}]
    }
    set verdict [expr {abs($slow - $target) <= $tolerance + 1e-9 ? "PASS" : "FAIL"}]
    # The port budgets hold only while the mean lies within the window at
    # every corner.
    if {$kind eq "reference" && abs($fast - $target) > $tolerance + 1e-9} {
      set verdict FAIL
    }
    incr judged
    if {$verdict eq "FAIL"} {
      lappend failures [format "%s %s %+.3f ns" $kind $name [expr {$slow - $target}]]
    }
    puts [format "%-10s %-34s %8.3f %6.3f %8.3f %8.3f  %s" $kind $name $target $tolerance $slow $fast $verdict]
  }
}

# Region spread
if {[dict exists $figures region]} {
  foreach corner $corners {
    set values [lmap {name values} [dict get $figures region] {dict get $values $corner}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {$corner eq "slow"} {
      set verdict [expr {$spread <= $region_tolerance + 1e-9 ? "PASS" : "FAIL"}]
      incr judged
      if {$verdict eq "FAIL"} {
        lappend failures [format "region spread %.3f ns" $spread]
      }
      puts [format "Region spread at %-4s %.3f ns, at most %.3f ns  %s" $corner $spread $region_tolerance $verdict]
    } else {
      puts [format "Region spread at %-4s %.3f ns" $corner $spread]
    }
  }
}

if {[llength $failures]} {
  puts "CLOCK_REPORT FAIL $::env(DESIGN_NAME): [llength $failures] of $judged figures outside\
    their targets at the slow corner ([join $failures {, }])"
  exit 1
}
puts "CLOCK_REPORT PASS $::env(DESIGN_NAME): $judged figures within their targets at the slow corner"
