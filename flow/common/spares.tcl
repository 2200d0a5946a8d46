# ============================================================================
# spares.tcl    Spare cell clusters after global placement
# ============================================================================

# Each cluster is placed at a point on a grid over the level's logic area,
# or beside a unit named in BDM_SPARE_UNITS. Every input goes to a tie cell
# of its cluster, so that a metal fix only lifts it from the tie net, and
# the outputs stay open. The flops' RESET_B goes to a high tie.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cluster_cells $::env(BDM_SPARE_MIX)
set high_pins {RESET_B}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set halo [expr {round($::env(BDM_MACRO_HALO) * $dbu)}]
set points {}

if {$::env(DESIGN_NAME) eq "bdm_part"} {
  # Logic band between the bank rows, on a grid of BDM_SPARE_GRID
  set band_y0 [$core yMin]
  set band_y1 [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set band_y0 [expr {max($band_y0, [$box yMax] + $halo)}]
    } else {
      set band_y1 [expr {min($band_y1, [$box yMin] - $halo)}]
    }
  }
  lassign $::env(BDM_SPARE_GRID) columns rows
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {$band_y1 - $band_y0}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list grid \
        [expr {round([$core xMin] + ($column + 0.5) * $width / $columns)}] \
        [expr {round($band_y0 + ($row + 0.5) * $height / $rows)}]]
    }
  }
} else {
  # Strip above the partitions and the spine between them, spaced evenly
  # along a line through both
  set strip_y 0
  set spine_x0 [$core xMin]
  set spine_x1 [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bdm_part"} {
      continue
    }
    set box [$inst getBBox]
    set strip_y [expr {max($strip_y, [$box yMax])}]
    if {[$inst getOrient] eq "MY"} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
  }
  set line_y [expr {$strip_y + round($::env(BDM_SPARE_STRIP_OFFSET) * $dbu)}]
  set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
  set strip_length [expr {[$core xMax] - [$core xMin]}]
  set spine_length [expr {$strip_y - [$core yMin]}]
  set count $::env(BDM_SPARE_LINE)
  set step [expr {double($strip_length + $spine_length) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {($i + 0.5) * $step}]
    if {$along < $strip_length} {
      lappend points [list line [expr {round([$core xMin] + $along)}] $line_y]
    } else {
      lappend points [list line $spine_x [expr {round($strip_y - ($along - $strip_length))}]]
    }
  }
}

# Extra clusters around the centroid of the registers whose names match
# each pattern
set reach [expr {round($::env(BDM_SPARE_UNIT_REACH) * $dbu)}]
foreach {unit count} $::env(BDM_SPARE_UNITS) {
  set sum_x 0
  set sum_y 0
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp -- $unit [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 960 "No registers of unit $unit for its spare cells"
  }
  set centre_x [expr {$sum_x / $members}]
  set centre_y [expr {$sum_y / $members}]
  for {set i 0} {$i < $count} {incr i} {
    set angle [expr {2 * 3.14159265 * $i / $count}]
    set x [expr {round($centre_x + $reach * cos($angle))}]
    set y [expr {round($centre_y + $reach * sin($angle))}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 20 * $dbu)}]
    lappend points [list unit $x $y]
  }
}

# A point inside a macro or its halo moves to just below it.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set row_step [[$db findMaster sg13g2_tielo] getHeight]
set points [lmap point $points {
  lassign $point origin x y
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y + 2 * $row_step >= $y0 && $y <= $y1} {
      set y [expr {$y0 - 3 * $row_step}]
    }
  }
  list $origin $x $y
}]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set tie_masters [dict create lo [$db findMaster sg13g2_tielo] hi [$db findMaster sg13g2_tiehi]]
set row_height [[dict get $tie_masters lo] getHeight]
set spares 0
set cluster 0

# Tie net of a cluster with room for count more loads. A cell's inputs all
# go to one net, and a net takes at most the kit's fanout limit.
proc ::bdm_spare_tie {block kind count x y} {
  upvar #0 ::bdm_spare_nets nets
  if {[dict exists $nets $kind]} {
    lassign [dict get $nets $kind] net loads
    if {$loads + $count <= $::env(BDM_SPARE_TIE_FANOUT)} {
      dict set nets $kind [list $net [expr {$loads + $count}]]
      return $net
    }
  }
  set number [incr ::bdm_spare_ties]
  set net [odb::dbNet_create $block spare_${::bdm_spare_cluster}_${kind}_$number]
  set tie [odb::dbInst_create $block [dict get $::bdm_spare_tie_masters $kind] \
    spare_tie_${::bdm_spare_cluster}_${kind}_$number]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm [dict get {lo L_LO hi L_HI} $kind]] connect $net
  lappend ::bdm_spare_kept $tie
  lappend ::bdm_spare_tie_nets $net
  dict set nets $kind [list $net $count]
  return $net
}
set ::bdm_spare_tie_masters $tie_masters
set ::bdm_spare_ties 0
set ::bdm_spare_tie_nets {}
set ::bdm_spare_kept {}

foreach point $points {
  lassign $point origin x y
  set ::bdm_spare_cluster $cluster
  set ::bdm_spare_nets [dict create]

  # Two rows of cells, each with its ties beside it
  set column_x $x
  set row 0
  foreach {name count} $cluster_cells {
    set master [$db findMaster $name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${name}_$n]
      set cell_y [expr {$y + $row * $row_height}]
      $inst setLocation $column_x $cell_y
      $inst setPlacementStatus PLACED
      set pins [dict create lo {} hi {}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        dict lappend pins [expr {[$mterm getName] in $high_pins ? "hi" : "lo"}] [$mterm getName]
      }
      dict for {kind names} $pins {
        if {[llength $names] == 0} {
          continue
        }
        set net [::bdm_spare_tie $block $kind [llength $names] $column_x $cell_y]
        foreach pin $names {
          [$inst findITerm $pin] connect $net
        }
      }
      # The tree builder stops on a dont_touch flop (ODB-0370), so flops
      # are left free. Their clock is a low tie, so no tree reaches them.
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend ::bdm_spare_kept $inst
      }
      incr spares
      set row [expr {1 - $row}]
      if {$row == 0} {
        set column_x [expr {$column_x + [$master getWidth]}]
      }
    }
  }
  incr cluster
}

# Supplies are joined before the cells are kept, since global_connect
# skips dont_touch instances, and a dont_touch net takes no new connection
# (ODB-0373).
global_connect
foreach object [concat $::bdm_spare_kept $::bdm_spare_tie_nets] {
  $object setDoNotTouch 1
}
utl::info FLW 961 "Spare cells: $spares in $cluster clusters, with $::bdm_spare_ties tie cells"
