# ============================================================================
# handoff_netlist.tcl    Final netlist of a level with its antenna diodes
# ============================================================================

# The flow's own 6_final.v leaves out the antenna diodes, while its SPEF
# still connects their pins, so a timer reading the two drops those wire
# segments and loses the diodes' load. Only the fill and decap masters,
# which have no signal pin, are left out here.
read_db $::env(BDM_ODB)

set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend removed [$master getName]
    }
  }
}

write_verilog -remove_cells $removed $::env(BDM_NETLIST)
