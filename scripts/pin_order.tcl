# ============================================================================
# pin_order.tcl    Signal pins of a level in edge order
# ============================================================================
# Usage: BDM_ODB=build/bdm_part/results/6_final.odb BDM_PIN_ORDER=OUT \
#   openroad -exit -no_init -no_splash scripts/pin_order.tcl
#
# Supply pins are left out, since they are described with the grid
# (grid_description.tcl). A signal pin without a shape, or with a shape that
# touches no edge of the die or two of them, stops the script.

read_db $::env(BDM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set errors {}

# ----------------------------------------------------------------------------
# Pins and their edges
# ----------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend errors "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    set edges {}
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[llength $edges] != 1} {
      lappend errors "pin $name at [$box xMin] [$box yMin] [$box xMax] [$box yMax] lies on [llength $edges] edges"
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    # Position along the clockwise walk from the north-west corner
    switch $edges {
      north { set rank [list 0 $x] }
      east  { set rank [list 1 [expr {-$y}]] }
      south { set rank [list 2 [expr {-$x}]] }
      west  { set rank [list 3 $y] }
    }
    lappend rows [list {*}$rank $name [string tolower [$bterm getIoType]] $edges \
      [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

if {[llength $errors] > 0} {
  foreach error $errors {
    puts stderr "PIN_ORDER FAIL $error"
  }
  exit 1
}
if {[llength $rows] == 0} {
  puts stderr "PIN_ORDER FAIL no signal pin in $::env(BDM_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Pins stacked on two layers at one position are listed lower layer first.
set rows [lsort -dictionary -index 2 $rows]
set rows [lsort -dictionary -index 5 $rows]
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set out [open $::env(BDM_PIN_ORDER) w]
puts $out "# [$block getName] signal pins, [llength $rows] shapes, die [expr {[$die dx] / $dbu}] x [expr {[$die dy] / $dbu}] um"
puts $out "# Order: north west to east, east north to south, south east to west, west south to north"
puts $out "# Coordinates: pin centre in um from the die's lower left corner"
puts $out "pin,direction,edge,layer,x,y"
set counts [dict create north 0 east 0 south 0 west 0]
foreach row $rows {
  lassign $row rank position name direction edge layer x y
  puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
  dict incr counts $edge
}
close $out
puts "PIN_ORDER [$block getName] [llength $rows] pins: [join [lmap {edge count} $counts {list $edge $count}] {, }]"
