# ============================================================================
# fences.tcl    Interface registers held at their pins
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Registers of each interface
# ----------------------------------------------------------------------------

# The registers are found in the timing graph rather than by name, because
# synthesis renames some of them after the ports they drive (pin_data of
# ch_rx becomes word_data). An input takes every register that it reaches
# through logic, and an output the registers that drive it.
proc interface_registers {inputs outputs} {
  set pins {}
  if {$inputs ne ""} {
    lappend pins {*}[get_fanout -from [get_ports $inputs] -endpoints_only -flat]
  }
  if {$outputs ne ""} {
    lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "" || $instance eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst $instance]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Region and group share the name of the fence. Other cells may still be
# placed inside it.
proc fence {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  set fill [expr {100.0 * [cell_area $insts] / (double($x1 - $x0) * ($y1 - $y0))}]
  puts [format "Fence %-12s %4d registers in %7.2f %7.2f to %7.2f %7.2f um, %4.1f%% filled" $name [llength $insts] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $fill]
}

set channel_regs [interface_registers {ch_data* ch_valid ch_start ch_tag*} ch_credit]
set decoder_regs [interface_registers dec_ready {dec_data* dec_valid dec_last}]
set descriptor_regs [interface_registers {desc_valid desc_addr* desc_data*} desc_ready]
set ring_regs [interface_registers {ring_rx_data* ring_rx_valid} {ring_tx_data* ring_tx_valid}]

# ----------------------------------------------------------------------------
# Strip rows
# ----------------------------------------------------------------------------

# The strip is the band of rows above the north partitions. Its bottom is
# the lowest row that starts at the west edge of the core.
set strip_bottom [$core yMax]
set strip_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
}
set strip_height [expr {$strip_top - $strip_bottom}]

# Width of a fence of the given height, whole sites, at BDM_FENCE_FILL
proc fence_width {area height site_width} {
  set width [expr {$area / $::env(BDM_FENCE_FILL) / $height}]
  return [expr {int(ceil($width / $site_width)) * $site_width}]
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------

# The channelizer arrives with 2.68 ns of the period left and the decoder
# link with 4.38 ns, so both fences span the strip against their edge.
set width [fence_width [cell_area $channel_regs] $strip_height $site_width]
fence channel_fence $channel_regs [$core xMin] $strip_bottom [expr {[$core xMin] + $width}] $strip_top

set width [fence_width [cell_area $decoder_regs] $strip_height $site_width]
fence decoder_fence $decoder_regs [expr {[$core xMax] - $width}] $strip_bottom [$core xMax] $strip_top

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# The descriptor port and the ring share one fence in the spine rows
# between the two memories. A fence of the 48 ring registers alone stayed
# packed at one point for most of global placement.
set partition [[ord::get_db] findMaster bdm_part]
set halo [expr {round($::env(BDM_MACRO_HALO) * $dbu)}]
set spine_left [expr {round($::env(BDM_DIE_MARGIN) * $dbu) + [$partition getWidth]}]
set spine_right [expr {$spine_left + round($::env(BDM_SPINE_WIDTH) * $dbu)}]
set north_left [expr {$spine_left + $halo}]
set north_right [expr {$spine_right - $halo}]

set north_regs [concat $descriptor_regs $ring_regs]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set depth [expr {[cell_area $north_regs] / $::env(BDM_FENCE_FILL) / ($north_right - $north_left)}]
set depth [expr {int(ceil($depth / $row_height)) * $row_height}]
fence north_fence $north_regs $north_left [expr {$strip_top - $depth}] $north_right $strip_top
