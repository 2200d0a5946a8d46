# ============================================================================
# partial_nets.tcl    Nets whose extracted parasitics miss some pins
# ============================================================================

# A route can join a pin with a wire that meets another in mid-segment,
# which the layout holds but the extraction does not follow, so the pins
# beyond it are left without parasitics (a spare tie net in run 39). The
# timer lists such drivers as partially unannotated, each with the pins
# that its parasitics miss.
proc ::bdm_partial_nets {block} {
  return [lindex [::bdm_partial_parasitics $block] 0]
}

# Cells whose pins those parasitics miss
proc ::bdm_partial_cells {block} {
  return [lindex [::bdm_partial_parasitics $block] 1]
}

# {nets cells}
proc ::bdm_partial_parasitics {block} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set cells {}
  set listed 0
  foreach line [split $text \n] {
    if {[string match "Found * partially unannotated drivers." $line]} {
      set listed 1
    } elseif {[string match "Found *" $line]} {
      set listed 0
    } elseif {$listed && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "partial parasitics: no pin $name"
      }
      set net [get_nets -quiet -of_objects $pin]
      lappend nets [$block findNet [get_full_name $net]]
    } elseif {$listed && [regexp {^  (\S+)/[^/\s]+$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "partial parasitics: no cell $name"
      }
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return [list $nets $cells]
}
