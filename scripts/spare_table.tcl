# ============================================================================
# spare_table.tcl    Spare cells of a level, for the hand-off
# ============================================================================

read_db $::env(BDM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} {
    continue
  }
  set type [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%.2f,%.2f,%s" [$inst getName] $type [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
  dict incr counts $type
}
if {[llength $rows] == 0} {
  utl::error FLW 950 "No spare cells in $::env(BDM_ODB)"
}

set file [open $::env(BDM_SPARE_TABLE) w]
puts $file "instance,type,x_um,y_um,orientation"
puts $file [join [lsort $rows] "\n"]
close $file
dict for {type count} $counts {
  puts [format "%-18s %4d" $type $count]
}
puts [format "%-18s %4d" total [llength $rows]]
