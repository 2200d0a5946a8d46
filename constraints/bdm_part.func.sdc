# ============================================================================
# bdm_part.func.sdc    Partition constraints, functional mode
# ============================================================================

source [file join [file dirname [info script]] bdm_part.flow.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode low selects the synchronized resets at the top.
set_case_analysis 0 [get_ports test_mode]
