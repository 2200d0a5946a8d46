# ============================================================================
# bdm_top.func.sdc    Top constraints, functional mode
# ============================================================================

source [file join [file dirname [info script]] bdm_top.flow.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
