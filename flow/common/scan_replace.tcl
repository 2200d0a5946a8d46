# ============================================================================
# scan_replace.tcl    Scan flop replacement ahead of the power grid
# ============================================================================

# scan_replace crashes once the power grid exists, so this runs in the
# floorplan step. The chains are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ne "NULL"} {
    continue
  }
  $enable connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced scan flops on scan_en"
