# ============================================================================
# boundary_load.tcl    Libraries and netlists for timing across partitions
# ============================================================================

set cell_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set sram_lib  /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist}
# Corner: cell library, memory library, parasitics as the sign-off runs name them
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
# The typical corner has views, but no flat timing
set typical {typ {typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}}
set partitions {u_part0 u_part1 u_part2 u_part3}

# Failure lines carry the calling script's tag (check_name).
proc require {path} {
  if {![file exists $path]} {
    puts "$::check_name FAIL: missing $path"
    exit 1
  }
  return $path
}

# Cell and memory libraries of the named corners
proc read_libraries {names} {
  define_corners {*}$names
  foreach corner $names {
    lassign [dict get [dict merge $::corners $::typical] $corner] cell_name sram_name
    read_liberty -corner $corner [require ${::cell_lib}_$cell_name.lib]
    foreach memory $::memories {
      read_liberty -corner $corner [require $::sram_lib/${memory}_$sram_name.lib]
    }
  }
}

# A netlist named by an environment variable, or the sign-off run's own
proc netlist {variable level_dir} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $level_dir/layout/final.v
}

# Both levels' final netlists, the top linked with the four partitions as
# gates, and one joined SPEF a corner (scripts/flat_spef.py). Read one file
# a level, a net that crosses a partition pin would keep the parasitics of
# only the file read last, and lose the other side's wire.
proc read_flat_design {part_dir top_dir spef_dir names} {
  read_verilog [require [netlist FLAT_PART_NETLIST $part_dir]]
  read_verilog [require [netlist FLAT_TOP_NETLIST $top_dir]]
  link_design bdm_top
  foreach corner $names {
    read_spef -corner $corner [require $spef_dir/[lindex [dict get $::corners $corner] 2].spef]
  }
}
