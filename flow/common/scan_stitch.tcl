# ============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ============================================================================

# BDM_SCAN_PLAN holds one entry per clock domain: the clock port, the index
# of its first chain on scan_in and scan_out, and its number of chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port that a clock net comes from, through gates and buffers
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

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [$data getNet] ne "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 910 "Scan flop [$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The flops of a domain are cut into horizontal bands, one per chain. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so it starts and ends near the west edge.
foreach {clock first count} $::env(BDM_SCAN_PLAN) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 911 "No scan flop is clocked from $clock"
  }
  set flops [lsort -integer -index 2 [dict get $domains $clock]]
  set size [expr {int(ceil([llength $flops] / double($count)))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $east $west] {lindex $entry 0}]

    # A chain must not end on the first stage of a synchronizer.
    if {[string match *stage1* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set index [expr {$first + $chain}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $output connect $net
      }
    }

    # The RTL ties scan_out low. The tie is dropped and the port joins the
    # last flop's output net.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        utl::error FLW 912 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
    $port disconnect
    $port connect $net
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    puts [format "Chain %2d on %-8s %4d flops, last %s" $index $clock [llength $order] [[lindex $order end] getName]]
  }
}
