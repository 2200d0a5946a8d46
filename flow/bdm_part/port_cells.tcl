# ============================================================================
# port_cells.tcl    Boundary cells at the partition pins
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set input_master [$db findMaster $::env(BDM_PORT_INPUT_CELL)]
set output_master [$db findMaster $::env(BDM_PORT_OUTPUT_CELL)]
set diode_master [$db findMaster sg13g2_antennanp]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching pin meets exactly one cell, placed against the core edge
# at the pin's height: the input buffer (with a diode) or the output
# driver. The view of the partition then sees no inner wire on a pin, and
# hold repair and the top's wires stay behind these cells. The pin nets are
# kept from repair, which may still size the cells. A kept cell would stop
# repair_design where it buffers the cell's inner net (RSZ-3006). A pin
# that placement's repair left with more than one cell, or with no buffer,
# gets a buffer of its own.
proc ::bdm_port_buffer {block master net index} {
  set inner [odb::dbNet_create $block "port_net_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set cell [odb::dbInst_create $block $master "port_buffer_$index"]
  return [list $cell $inner]
}

proc ::bdm_is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

set kept {}
set inputs 0
set outputs 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $::env(BDM_PORT_CELL_SKIP)} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set cell [[lindex $iterms 0] getInst]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1 || ![::bdm_is_buffer $cell]} {
      lassign [::bdm_port_buffer $block $input_master $net $added] cell inner
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $inner
      incr added
    }
    $cell swapMaster $input_master
    incr inputs
  } else {
    if {[llength $iterms] == 1 && [string match "sg13g2_tie*" [[$cell getMaster] getName]]} {
      continue
    }
    if {[llength $iterms] != 1 || ![::bdm_is_buffer $cell]} {
      lassign [::bdm_port_buffer $block $output_master $net $added] cell inner
      [$cell findITerm A] connect $inner
      [$cell findITerm X] connect $net
      incr added
    }
    $cell swapMaster $output_master
    incr outputs
  }

  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $cell setLocation [$core xMin] $y
  $cell setPlacementStatus PLACED
  lappend kept $net

  if {[$bterm getIoType] eq "INPUT"} {
    set diode [odb::dbInst_create $block $diode_master "port_diode_$inputs"]
    $diode setLocation [expr {[$core xMin] + [$input_master getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}

global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
utl::info FLW 963 "Port cells: $inputs input buffers with diodes, $outputs output drivers, $added of them added here"

source $::env(BDM_FLOW)/common/spares.tcl
