# ============================================================================
# macro_diodes.tcl    Antenna diodes beside the macro inputs
# ============================================================================

# The kit's stricter antenna reading counts a memory input's wire up to
# the layer that joins its driver, which the router's own check does not,
# and release 1.3 had a bank input at a ratio of 260. Each switching
# memory input gets a diode beside its pin, outside the halo.
source $::env(BDM_FLOW)/common/clock_branch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {round($::env(BDM_MACRO_HALO) * $dbu) + [$diode_master getWidth]}]
set diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[string match "sg13g2_tie*" [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [::bdm_outside_pin $inst [[$iterm getMTerm] getName] $clearance] x y
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
utl::info FLW 964 "Antenna diodes at the macro inputs: $diodes"
