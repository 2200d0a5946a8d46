# ============================================================================
# global_route.tcl    Settings and partition-edge diodes ahead of routing
# ============================================================================

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The long spine and strip nets are estimated low at global route, as in the
# partition, so repair keeps the same reserve on capacitance.
set ::env(CAP_MARGIN) 35

# ----------------------------------------------------------------------------
# Antenna diodes at the partition edges
# ----------------------------------------------------------------------------

# The partition abstract carries no antenna areas, so neither the router
# nor the antenna repair sees the gates behind its inputs or the top gates
# that only its outputs drive. Each such net gets a diode: beside the
# partition pin for an input, beside the top gate for an output.
source $::env(BDM_FLOW)/common/clock_branch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {round($::env(BDM_MACRO_HALO) * $dbu) + [$diode_master getWidth]}]
set diodes 0

proc ::bdm_add_diode {block master net x y} {
  set name "partition_diode_$::bdm_diode_count"
  incr ::bdm_diode_count
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
set ::bdm_diode_count 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bdm_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      lassign [::bdm_outside_pin $inst $pin $clearance] x y
      ::bdm_add_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          lassign [$gate getLocation] x y
          ::bdm_add_diode $block $diode_master $net $x $y
        }
      }
    }
  }
}
puts "Antenna diodes at the partition edges: $::bdm_diode_count"

source $::env(BDM_FLOW)/common/macro_diodes.tcl
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# TopMetal2 keep-out
# ----------------------------------------------------------------------------

# The technology LEF lacks the kit's wide-metal spacing on TopMetal2 (TM2.bR:
# 5 um beside lines wider than 2.5 um), so each wide supply shape gets a
# routing obstruction of that width along both long sides. The gaps between
# the straps are then too narrow for a wire, and no signal routes on the
# layer.
set tech [ord::get_db_tech]
foreach {layer_name rule_distance} $::env(BDM_KEEPOUT) {
  set layer [$tech findLayer $layer_name]
  set band [expr {round($rule_distance * $dbu)}]
  set wide [expr {round(2.5 * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        if {min($xh - $xl, $yh - $yl) <= $wide} {
          continue
        }
        if {$xh - $xl >= $yh - $yl} {
          odb::dbObstruction_create $block $layer $xl $yh $xh [expr {$yh + $band}]
          odb::dbObstruction_create $block $layer $xl [expr {$yl - $band}] $xh $yl
        } else {
          odb::dbObstruction_create $block $layer $xh $yl [expr {$xh + $band}] $yh
          odb::dbObstruction_create $block $layer [expr {$xl - $band}] $yl $xl $yh
        }
        incr count
      }
    }
  }
  puts [format "Keep-out of %.2f um on %s beside %d wide supply shapes" \
    [expr {double($band) / $dbu}] $layer_name $count]
}
