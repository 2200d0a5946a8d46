# ============================================================================
# pins.tcl    Top pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set strip_bottom [expr {$die_top - $::env(BDM_STRIP_HEIGHT)}]

set partition [[ord::get_db] findMaster bdm_part]
set spine_left [expr {$::env(BDM_DIE_MARGIN) + double([$partition getWidth]) / $dbu}]
set spine_right [expr {$spine_left + $::env(BDM_SPINE_WIDTH)}]

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Channelizer on the west edge and decoder link on the east edge, both
# along the strip
set_io_pin_constraint -pin_names [pins_matching {ch_*}] \
  -region [format "left:%.2f-%.2f" $strip_bottom $die_top]
set_io_pin_constraint -pin_names [pins_matching {dec_*}] \
  -region [format "right:%.2f-%.2f" $strip_bottom $die_top]

# Clocks, resets, descriptor port and ring on the north edge above the spine
set_io_pin_constraint -pin_names [pins_matching {clk rst_n ring_clk ring_rst_n desc_* ring_*}] \
  -region [format "top:%.2f-%.2f" $spine_left $spine_right]

# Scan on the south edge at the foot of the spine
set_io_pin_constraint -pin_names [pins_matching {scan_* test_mode}] \
  -region [format "bottom:%.2f-%.2f" $spine_left $spine_right]
