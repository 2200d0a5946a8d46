# ============================================================================
# floorplan.tcl    Partition outline from the scan-replaced netlist
# ============================================================================

source $::env(BDM_FLOW)/common/scan_replace.tcl

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0

# ABC buffers are stripped right after this step, so they are left out here.
# The buffers that placement adds back are covered by BDM_PLACE_GROWTH. Every
# flop without a reset gets a tie cell of its own at the floorplan, so a tie
# counts once for each of its loads.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set bank_width [expr {double([$master getWidth]) / $dbu}]
    set bank_height [expr {double([$master getHeight]) / $dbu}]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set cell_area [expr {$cell_area + $loads * $area}]
      }
    }
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two bank macros side by side set the core width. The core height is the
# one frozen with the outline (BDM_CORE_HEIGHT), so that a later RTL change
# moves neither the partition's outline nor the top's die. The utilization
# target, counted on the placed design, may ask for fewer rows but never
# for more.
set utilization [expr {$::env(BDM_UTILIZATION) / 100.0}]
set margin $::env(BDM_CORE_MARGIN)
set placed_area [expr {$cell_area * (1.0 + $::env(BDM_PLACE_GROWTH)) + $macro_area}]

set site_width 0.48
set row_height 3.78
set core_width [expr {ceil((2 * $bank_width + $::env(BDM_MACRO_GAP)) / $site_width) * $site_width}]
set needed_height [expr {round($placed_area / $utilization / $core_width / $row_height) * $row_height}]
set core_height $::env(BDM_CORE_HEIGHT)
if {$needed_height > $core_height + 0.001} {
  utl::error FLW 903 [format "The utilization target needs a core height of %.2f um, above the frozen %.2f um" \
    $needed_height $core_height]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set band [expr {$core_height - 2 * $bank_height - 2 * $::env(BDM_MACRO_HALO)}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.2f um needed), die %.2f x %.2f um, aspect %.3f, logic band %.1f um" \
  $cell_area $macro_area $core_width $core_height $needed_height $die_width $die_height $aspect $band]

if {$aspect > $::env(BDM_MAX_ASPECT)} {
  utl::error FLW 901 "Aspect $aspect exceeds $::env(BDM_MAX_ASPECT) at $::env(BDM_UTILIZATION)% utilization"
}
if {$band <= 0} {
  utl::error FLW 902 "No logic band is left between the macro rows"
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
