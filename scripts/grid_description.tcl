# ============================================================================
# grid_description.tcl    Supply grid of a level from its special wires
# ============================================================================
# Usage: BDM_ODB=build/bdm_part/results/6_final.odb BDM_GRID=OUT \
#   openroad -exit -no_init -no_splash scripts/grid_description.tcl
# BDM_GRID_BLOCKS names the masters whose supply pins the grid feeds
# (bdm_part by default); the section is left out where none is placed.
#
# A strap runs in its layer's preferred direction, so its width is taken
# across that direction. Straps of one net, layer, shape type and width are
# gathered by centre line, and centre lines at a constant pitch form a group.

read_db $::env(BDM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set masters [expr {[info exists ::env(BDM_GRID_BLOCKS)] ? $::env(BDM_GRID_BLOCKS) : "bdm_part"}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend nets $net
  }
}
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
if {[llength $nets] == 0} {
  puts stderr "GRID FAIL no supply net in $::env(BDM_ODB)"
  exit 1
}

# Layer order from the technology, for sorting
set layer_rank [dict create]
foreach layer [$tech getLayers] {
  dict set layer_rank [$layer getName] [dict size $layer_rank]
}

# ----------------------------------------------------------------------------
# Shapes of the supply nets
# ----------------------------------------------------------------------------

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  return $via
}

# Cut layer, cuts, and rows by columns of a via
proc via_cuts {via} {
  if {[string match *__dbVia $via] && [$via hasParams]} {
    set params [$via getViaParams]
    set rows [$params getNumCutRows]
    set columns [$params getNumCutCols]
    return [list [[$params getCutLayer] getName] [expr {$rows * $columns}] "${rows}x$columns"]
  }
  set cuts 0
  set cut_layer ""
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    }
  }
  return [list $cut_layer $cuts "$cuts cuts"]
}

set lines [dict create]
set via_groups [dict create]
set vias_by_lower [dict create]
set shapes_by_layer [dict create]
foreach net $nets {
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [via_of $box]
        lassign [via_cuts $via] cut_layer cuts array
        set lower [[$via getBottomLayer] getName]
        set upper [[$via getTopLayer] getName]
        set size "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
        set key [list $net_name $lower $upper $cut_layer $array $size]
        if {![dict exists $via_groups $key]} {
          dict set via_groups $key [list 0 0]
        }
        lassign [dict get $via_groups $key] count total
        dict set via_groups $key [list [incr count] [expr {$total + $cuts}]]
        dict lappend vias_by_lower "$net_name $lower" [list \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $cuts $cut_layer $upper]
        continue
      }

      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set direction [string tolower [$layer getDirection]]
      if {$direction ni {horizontal vertical}} {
        set direction [expr {$dx >= $dy ? "horizontal" : "vertical"}]
      }
      if {$direction eq "horizontal"} {
        set width $dy
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set from [$box xMin]
        set to [$box xMax]
      } else {
        set width $dx
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set from [$box yMin]
        set to [$box yMax]
      }
      dict lappend shapes_by_layer "$net_name $layer_name" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

      set key [list $net_name $layer_name $direction [$box getWireShapeType] $width]
      if {[dict exists $lines $key $centre]} {
        lassign [dict get $lines $key $centre] low high segments
        dict set lines $key $centre [list [expr {min($low, $from)}] [expr {max($high, $to)}] [incr segments]]
      } else {
        dict set lines $key $centre [list $from $to 1]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Strap groups
# ----------------------------------------------------------------------------

# Centre lines at one pitch, as {first pitch count low high segments}. Each
# group starts at the lowest line left and takes the pitch, to one of the
# next few lines, that gives it the most members, so that two interleaved
# groups of one width are told apart.
proc runs {entries} {
  set extent [dict create]
  foreach entry $entries {
    dict set extent [lindex $entry 0] [lrange $entry 1 3]
  }
  set left [lsort -integer [dict keys $extent]]
  set result {}
  while {[llength $left] > 0} {
    set first [lindex $left 0]
    set present [dict create]
    foreach centre $left {
      dict set present $centre 1
    }
    set best_pitch 0
    set best_count 1
    foreach candidate [lrange $left 1 6] {
      set pitch [expr {$candidate - $first}]
      set count 1
      while {[dict exists $present [expr {$first + $count * $pitch}]]} {
        incr count
      }
      if {$count > $best_count} {
        set best_pitch $pitch
        set best_count $count
      }
    }
    set low {}
    set high {}
    set segments 0
    set members {}
    for {set index 0} {$index < $best_count} {incr index} {
      set centre [expr {$first + $index * $best_pitch}]
      lassign [dict get $extent $centre] from to pieces
      set low [expr {$low eq "" ? $from : min($low, $from)}]
      set high [expr {$high eq "" ? $to : max($high, $to)}]
      incr segments $pieces
      dict set members $centre 1
    }
    lappend result [list $first $best_pitch $best_count $low $high $segments]
    set remaining {}
    foreach centre $left {
      if {![dict exists $members $centre]} {
        lappend remaining $centre
      }
    }
    set left $remaining
  }
  return $result
}

set groups {}
dict for {key centres} $lines {
  lassign $key net_name layer_name direction shape width
  set entries {}
  dict for {centre extent} $centres {
    lappend entries [list $centre {*}$extent]
  }
  foreach run [runs $entries] {
    lappend groups [list [dict get $layer_rank $layer_name] $net_name $layer_name $direction $shape $width {*}$run]
  }
}
set groups [lsort -integer -index 6 $groups]
set groups [lsort -index 1 $groups]
set groups [lsort -integer -index 0 $groups]

set out [open $::env(BDM_GRID) w]
puts $out "# [$block getName] supply grid from the special wires of [join [lmap net $nets {$net getName}] {, }]"
puts $out "# Die [um [$die dx]] x [um [$die dy]] um. Lengths in um, positions from the die's lower left corner."
puts $out ""
puts $out "# Strap groups. The offset is the first centre line (x of vertical straps, y of horizontal ones),"
puts $out "# the pitch 0 for a single strap, and from and to give the extent along the straps."
puts $out "net,layer,direction,shape,width,pitch,offset,count,from,to,segments"
foreach group $groups {
  lassign $group rank net_name layer_name direction shape width first pitch count low high segments
  puts $out [join [list $net_name $layer_name $direction [string tolower $shape] [um $width] [um $pitch] \
    [um $first] $count [um $low] [um $high] $segments] ,]
}

# ----------------------------------------------------------------------------
# Via connections
# ----------------------------------------------------------------------------

set pairs [dict create]
dict for {key counts} $via_groups {
  lassign $key net_name lower upper cut_layer
  set pair [list $net_name $lower $upper $cut_layer]
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list 0 0]
  }
  lassign [dict get $pairs $pair] vias cuts
  dict set pairs $pair [list [expr {$vias + [lindex $counts 0]}] [expr {$cuts + [lindex $counts 1]}]]
}

proc by_layers {items} {
  global layer_rank
  set ranked [lmap item $items {list [dict get $layer_rank [lindex $item 1]] {*}$item}]
  set ranked [lsort -index 1 $ranked]
  return [lmap item [lsort -integer -index 0 $ranked] {lrange $item 1 end}]
}

puts $out ""
puts $out "# Layer pairs joined by vias"
puts $out "net,lower,upper,cut,vias,cuts"
foreach pair [by_layers [dict keys $pairs]] {
  puts $out [join [list {*}$pair {*}[dict get $pairs $pair]] ,]
}

puts $out ""
puts $out "# Via arrays by size. The array is cut rows by columns, the size the enclosure's x by y."
puts $out "net,lower,upper,cut,array,size,vias,cuts"
foreach key [by_layers [dict keys $via_groups]] {
  puts $out [join [list {*}$key {*}[dict get $via_groups $key]] ,]
}

# ----------------------------------------------------------------------------
# Supply pins of the level
# ----------------------------------------------------------------------------

proc nearest_edge {x y} {
  global die
  set distances [list \
    [list north [expr {[$die yMax] - $y}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list west [expr {$x - [$die xMin]}]]]
  return [lindex [lsort -integer -index 1 $distances] 0]
}

# Straps of the pin's net and layer under each pin
proc straps_under {net_name layer_name x0 y0 x1 y1} {
  global shapes_by_layer
  set found {}
  if {![dict exists $shapes_by_layer "$net_name $layer_name"]} {
    return $found
  }
  foreach shape [dict get $shapes_by_layer "$net_name $layer_name"] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
      lappend found $shape
    }
  }
  return $found
}

puts $out ""
puts $out "# Supply pins of the level, with the edge nearest to each and the strap it lies on"
puts $out "net,layer,x0,y0,x1,y1,x,y,edge,distance,strap"
set pin_count 0
foreach net $nets {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || $bterm eq ""} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [nearest_edge $x $y] edge distance
      set straps [straps_under [$net getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set strap [join [lmap shape $straps {
        lassign $shape sx0 sy0 sx1 sy1
        if {$shape eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          string cat "pin shape"
        } else {
          format "%s %s to %s %s" [um $sx0] [um $sy0] [um $sx1] [um $sy1]
        }
      }] "; "]
      puts $out [join [list [$net getName] $layer_name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
        [um [$box yMax]] [um $x] [um $y] $edge [um $distance] $strap] ,]
      incr pin_count
    }
  }
}
if {$pin_count == 0} {
  puts stderr "GRID FAIL no supply pin in $::env(BDM_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Feeds of the placed blocks' supply pins
# ----------------------------------------------------------------------------

# Master coordinates into the level's, for the four upright orientations
proc place_box {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
    MY   { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]] }
    MX   { return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]] }
    R180 { return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] }
  }
  puts stderr "GRID FAIL [$inst getName] placed [$inst getOrient], which is not handled"
  exit 1
}

set feeds {}
set errors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend errors "[$inst getName]/[$mterm getName] is not connected"
      continue
    }
    set net_name [$net getName]
    set pin_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} {
          continue
        }
        lappend pin_shapes [list [[$shape getTechLayer] getName] \
          {*}[place_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
    set pin_layers [lsort -unique [lmap shape $pin_shapes {lindex $shape 0}]]
    set fed 0
    set vias 0
    set cuts 0
    set cut_layers {}
    set upper_layers {}
    set rows {}
    set columns {}
    foreach shape $pin_shapes {
      lassign $shape layer_name x0 y0 x1 y1
      set landed 0
      if {[dict exists $vias_by_lower "$net_name $layer_name"]} {
        foreach via [dict get $vias_by_lower "$net_name $layer_name"] {
          lassign $via x y via_cuts cut_layer upper
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr landed
            incr cuts $via_cuts
            lappend cut_layers $cut_layer
            lappend upper_layers $upper
            lappend rows [um $y]
            lappend columns [um $x]
          }
        }
      }
      if {$landed > 0} {
        incr fed
        incr vias $landed
      }
    }
    if {$fed < [llength $pin_shapes]} {
      lappend errors "[$inst getName]/[$mterm getName] has vias from the level's grid on $fed of [llength $pin_shapes] shapes"
    }
    lappend feeds [list [$inst getName] [$mterm getName] $net_name [join $pin_layers " "] [llength $pin_shapes] \
      $fed $vias $cuts [join [lsort -unique $cut_layers] " "] [join [lsort -unique $upper_layers] " "] \
      [join [lsort -real -unique $columns] " "] [join [lsort -real -unique $rows] " "]]
  }
}

if {[llength $feeds] > 0} {
  puts $out ""
  puts $out "# Supply pins of the placed blocks ([join $masters {, }]) and the vias of the level's grid that"
  puts $out "# land on them. Pin shapes and vias are counted per instance and pin. The x and y lists hold the"
  puts $out "# via centres, on the pin straps (x) and on the level's straps above them (y)."
  puts $out "instance,pin,net,pin_layer,pin_shapes,fed_shapes,vias,cuts,cut_layer,strap_layer,x,y"
  foreach feed [lsort -index 0 $feeds] {
    puts $out [join $feed ,]
  }
}
close $out

if {[llength $errors] > 0} {
  foreach error $errors {
    puts stderr "GRID FAIL $error"
  }
  exit 1
}
puts "GRID [$block getName] [llength $groups] strap groups, [dict size $via_groups] via arrays,\
  $pin_count supply pin shapes, [llength $feeds] block supply pins fed"
