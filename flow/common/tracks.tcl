# ============================================================================
# tracks.tcl    Routing tracks on the standard cell grid
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Metal1 to Metal5 run on the 0.48 um site and the 0.42 um subgrid of the
# 3.78 um rows, counted from the core origin, so cell pins fall on tracks.
# The platform's Metal5 pitch of 3.48 um would leave Metal5 nearly unused.
set site_pitch 0.48
set row_pitch 0.42
set x_offset [expr {fmod([$core xMin] / double($dbu), $site_pitch)}]
set y_offset [expr {fmod([$core yMin] / double($dbu), $row_pitch)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch $site_pitch -y_offset $y_offset -y_pitch $row_pitch
}

# Supply layers keep the platform pitches
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
