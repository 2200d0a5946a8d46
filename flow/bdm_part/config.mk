# ============================================================================
# config.mk    ORFS settings of the bdm_part partition
# ============================================================================

BDM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BDM_FLOW := $(BDM_ROOT)/flow
SRAM_DIR := /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = bdm_part
export DESIGN_NICKNAME = bdm_part

# Every module file except the top's own. Units of the top that are not
# reached from bdm_part are dropped by elaboration.
BDM_TOP_ONLY       = bdm_top.sv sram_256x64.sv sram_512x32.sv
export VERILOG_FILES ?= $(BDM_ROOT)/rtl/bdm_pkg.sv \
  $(filter-out $(addprefix $(BDM_ROOT)/rtl/,bdm_pkg.sv $(BDM_TOP_ONLY)),$(wildcard $(BDM_ROOT)/rtl/*.sv))
export SDC_FILE        = $(BDM_ROOT)/constraints/bdm_part.flow.sdc

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------

BANK_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BANK_MACRO).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BANK_MACRO).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is derived in floorplan.tcl from the scan-replaced netlist.
export BDM_UTILIZATION  = 53
export BDM_MAX_ASPECT   = 1.5
export BDM_CORE_MARGIN  = 10
export BDM_MACRO_GAP    = 10
export BDM_MACRO_HALO   = 10
export BDM_PLACE_GROWTH = 0.04

export PRE_FLOORPLAN_TCL   = $(BDM_FLOW)/bdm_part/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BDM_FLOW)/bdm_part/macros.tcl
export MACRO_PLACE_HALO    = $(BDM_MACRO_HALO) $(BDM_MACRO_HALO)
export TAPCELL_TCL         = $(BDM_FLOW)/bdm_part/tapcell.tcl
export PDN_TCL             = $(BDM_FLOW)/bdm_part/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export BDM_SCAN_PLAN = clk 0 8

export PRE_IO_PLACEMENT_TCL          = $(BDM_FLOW)/bdm_part/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BDM_FLOW)/common/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60

export NUM_CORES = 4
