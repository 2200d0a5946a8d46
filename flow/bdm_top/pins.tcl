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

# Pins above the spine keep the grid's 4 um clearance from its edges, where
# the memories and partitions stand.
set spine_pins [format "%.2f-%.2f" [expr {$spine_left + 4.0}] [expr {$spine_right - 4.0}]]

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
  -region top:$spine_pins

# Scan on the south edge at the foot of the spine
set_io_pin_constraint -pin_names [pins_matching {scan_* test_mode}] \
  -region bottom:$spine_pins

# The spine's TopMetal1 straps reach down to the rails through via stacks in
# every row. A pin above a strap met a stack's Metal2 pad in the top row
# (seven shorts after detailed routing), so pins stand only in the gaps, on
# two layers (IO_PLACER_V).
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set clearance 2.0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $topmetal1 || [$box isVia]} {
        continue
      }
      set left [expr {[$box xMin] / double($dbu) - $clearance}]
      set right [expr {[$box xMax] / double($dbu) + $clearance}]
      if {$right > $spine_left && $left < $spine_right} {
        exclude_io_pin_region -region [format "top:%.2f-%.2f" $left $right]
        exclude_io_pin_region -region [format "bottom:%.2f-%.2f" $left $right]
      }
    }
  }
}
