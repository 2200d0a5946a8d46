# ============================================================================
# macro_diodes.tcl    Antenna diodes beside the macro inputs
# ============================================================================

# The kit's stricter antenna reading counts a memory input's wire up to
# the layer that joins its driver, which the router's own check does not,
# and release 1.3 had a bank input at a ratio of 260. Each switching
# memory input gets a diode beside its pin, outside the halo.
#
# Legalized among the cells, a diode of run 41 moved 60 um from its pin,
# the router joined it above Metal4, and the pin's Metal4 counted
# unprotected (227.07). Each diode is therefore put on a free site of a
# row next to its pin's place outside the halo, nearest first, and fixed
# there, so that legalization moves the cells round it.
source $::env(BDM_FLOW)/common/clock_branch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set clearance [expr {round($::env(BDM_MACRO_HALO) * $dbu) + $diode_width}]
# Rows and sites searched on each side of the pin's place
set ::bdm_diode_search_rows 4
set ::bdm_diode_search_sites 24

# Rows by their lower edge, as {xMin xMax site_width}
set ::bdm_diode_rows [dict create]
set ::bdm_diode_row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set ::bdm_diode_row_height [[$row getSite] getHeight]
  dict lappend ::bdm_diode_rows [$box yMin] [list [$box xMin] [$box xMax] $site_width [$row getOrient]]
}

# Occupied spans of each row: fixed cells, placement blockages and the
# macros with their halo; the diodes add theirs as they are placed.
set halo [expr {round($::env(BDM_MACRO_HALO) * $dbu)}]
set ::bdm_diode_occupied [dict create]
proc ::bdm_diode_occupy {x0 y0 x1 y1} {
  dict for {row_y spans} $::bdm_diode_rows {
    if {$row_y + $::bdm_diode_row_height > $y0 && $row_y < $y1} {
      dict lappend ::bdm_diode_occupied $row_y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    ::bdm_diode_occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {$status in {FIRM LOCKED FIXED COVER}} {
    ::bdm_diode_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  ::bdm_diode_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc ::bdm_diode_free {row_y x0 x1} {
  if {![dict exists $::bdm_diode_occupied $row_y]} {
    return 1
  }
  foreach span [dict get $::bdm_diode_occupied $row_y] {
    lassign $span s0 s1
    if {$x0 < $s1 && $s0 < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest free site to (x, y) for a cell of width w, as {x y orient}, or {}
proc ::bdm_diode_site {x y w} {
  set best {}
  dict for {row_y segments} $::bdm_diode_rows {
    if {abs($row_y - $y) > $::bdm_diode_search_rows * $::bdm_diode_row_height} {
      continue
    }
    foreach segment $segments {
      lassign $segment row_x0 row_x1 site orient
      set base [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
      for {set step 0} {$step <= $::bdm_diode_search_sites} {incr step} {
        foreach sx [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
          if {$sx < $row_x0 || $sx + $w > $row_x1} {
            continue
          }
          set distance [expr {abs($sx - $x) + abs($row_y - $y)}]
          if {[llength $best] && $distance >= [lindex $best 0]} {
            continue
          }
          if {[::bdm_diode_free $row_y $sx [expr {$sx + $w}]]} {
            set best [list $distance $sx $row_y $orient]
          }
        }
      }
    }
  }
  return [lrange $best 1 3]
}

set diodes 0
set unplaced 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [::bdm_outside_pin $inst [[$iterm getMTerm] getName] $clearance] x y
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
    set site [::bdm_diode_site $x $y $diode_width]
    if {[llength $site]} {
      lassign $site sx sy orient
      $diode setOrient $orient
      $diode setLocation $sx $sy
      $diode setPlacementStatus FIRM
      ::bdm_diode_occupy $sx $sy [expr {$sx + $diode_width}] [expr {$sy + $::bdm_diode_row_height}]
      set farthest [expr {max($farthest, (abs($sx - $x) + abs($sy - $y)) / double($dbu))}]
    } else {
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr unplaced
    }
    [$diode findITerm A] connect $net
    incr diodes
  }
}
utl::info FLW 964 "Antenna diodes at the macro inputs: $diodes, fixed on a free site within\
  [format %.1f $farthest] um of the place beside the pin, $unplaced left to legalization"
