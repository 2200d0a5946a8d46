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

# The partition's own files, as its design description lists them, so that
# an edit of a top unit does not rebuild the partition.
BDM_PART_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BDM_ROOT)/designs/bdm_part.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(BDM_ROOT)/,$(BDM_PART_FILES))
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

# The core width follows from the bank macros in floorplan.tcl, and the core
# height is frozen with the outline at RTL freeze (1,599.20 x 1,248.50 um).
# The outline was derived at 53%. The six-word output queue asks for 326
# rows at 53% against the frozen 325, so the target is 53.5%, the placed
# figure of the frozen outline.
export BDM_UTILIZATION  = 53.5
export BDM_MAX_ASPECT   = 1.5
export BDM_CORE_MARGIN  = 10
export BDM_CORE_HEIGHT  = 1228.50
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
# The cells fill 34% of the band on average. At 0.60 they pack toward the
# pins and leave the east of the band to the macro-pin registers, which
# global route takes with no overflow. Spread at 0.45, they took 7% more
# wire and lost 24 ps of setup and 30 ps of hold.
export PLACE_DENSITY                 = 0.60

# Each switching pin gets one boundary cell against the core edge
# (port_cells.tcl, which then places the spares): an input buffer with a
# diode, or the output driver. The output driver takes the top's wire.
export BDM_PORT_INPUT_CELL  = sg13g2_buf_2
export BDM_PORT_OUTPUT_CELL = sg13g2_buf_4
export BDM_PORT_CELL_SKIP   = clk
export BDM_PORT_CELL_REACH  = 60

# Spare cells (common/spares.tcl), 494 in 38 clusters of 13 with their ties,
# about 1.5% of the 32,000 logic cells: 32 on an 8 x 4 grid over the band,
# which keeps every logic cell within 260 um of a spare of each type, and
# three each beside the read scheduler and the demapper, where late fixes
# are likeliest. A tie drives at most the kit's fanout limit of 8 inputs.
export POST_GLOBAL_PLACE_TCL = $(BDM_FLOW)/bdm_part/port_cells.tcl
export BDM_SPARE_GRID        = 8 4
export BDM_SPARE_UNITS       = ^u_rd_sched\\. 3 ^u_demap\\. 3
export BDM_SPARE_UNIT_REACH  = 30
export BDM_SPARE_TIE_FANOUT  = 8
export BDM_SPARE_REACH       = 260

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The bank macros are clocked ahead of the registers. At the branch's clock
# slew of about 0.06 ns (slow corner), the macro Liberty gives a hold of
# 0.85 to 0.88 ns on A_ADDR and 1.02 to 1.05 ns on A_DIN for data slews of
# 0.06 and 0.03 ns. The advance is the address hold plus the 0.05 ns hold
# uncertainty, 0.90 ns. The launching registers' clock-to-output of at least
# 0.27 ns (early derate included) covers the 0.15 ns more that A_DIN needs,
# so no delay cells are needed in front of the macros. The advance also
# adds to the read path, whose 6.6 ns clock-to-output binds the period. The
# tolerance is about half a level of the register tree.
export BDM_MACRO_CLOCK_ADVANCE   = 0.90
export BDM_MACRO_CLOCK_TOLERANCE = 0.06

export PRE_CTS_TCL  = $(BDM_FLOW)/bdm_part/cts_pre.tcl
export POST_CTS_TCL = $(BDM_FLOW)/bdm_part/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(BDM_FLOW)/bdm_part/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BDM_FLOW)/common/grt_balance.tcl
# The kit's fanout limit, under a name that the route step keeps
export BDM_CLOCK_FANOUT = $(CTS_CLUSTER_SIZE)
# Resistance in kohm/um of the kit's nominal extraction rules, with which
# grt_balance.tcl estimates in place of the platform's layer table
export BDM_CLOCK_LAYER_RES = Metal2 0.00044 Metal3 0.00044 Metal4 0.00044 Metal5 0.00044

# Setup repair on the routed partition with the coupling counted twice
# (coupling_eco.tcl, in the fill step ahead of the final report). The
# repair times the wires from before its own rerouting, which gave back
# 0.095 ns of a 0.05 ns margin on release 1.1, hence the wider margin. The
# fill step erases the flow's fill and antenna settings, which are copied.
export POST_DENSITY_FILL_TCL      = $(BDM_FLOW)/bdm_part/coupling_eco.tcl
export BDM_COUPLING_FACTOR        = 2
export BDM_COUPLING_MARGIN        = 0.10
# Repair at global route keeps a reserve on estimates only, so the fill step
# sizes up each cell that drives a pin within 10% of its slew or
# capacitance limit on the extracted wires, and buffers a cell of its
# family's largest drive whose pin is over the limit.
export BDM_COUPLING_LIMIT_RESERVE = 10
export BDM_COUPLING_LIMIT_BUFFER  = sg13g2_buf_4
# Hold without coupling at the fast corner is repaired to a margin. The
# repair's session counts the port budgets from one register, which at the
# fast corner is clocked 0.06 ns ahead of the mean that the check takes as
# reference, and an output at +0.031 ns in the repair read -0.003 ns in the
# check (a trial on run 41's partition).
export BDM_COUPLING_HOLD_MARGIN   = 0.06
# Rerouting gave back up to 0.14 ns, so the step extracts and checks again
# after each round of repair, for at most two rounds.
export BDM_COUPLING_ROUNDS        = 2
export BDM_COUPLING_SDC           = $(BDM_CONSTRAINTS)/bdm_part.func.sdc
export BDM_COUPLING_FILL_CELLS    = $(FILL_CELLS)
export BDM_COUPLING_ANTENNA_ITER  = $(MAX_REPAIR_ANTENNAS_ITER_DRT)

include $(BDM_FLOW)/common/back_end.mk

# Memory branches: delay buffers of the sizes below in front of each
# branch's trunk, and the sizes of its leaf and trunk, bring its advance
# within 0.02 ns on global routes, and again on the extracted wires in the
# fill step (coupling_clock.tcl), since routing moved the banks by 0.014 to
# 0.028 ns from their global-route figures (run 43) against the routed
# tolerance of 0.06 ns.
export BDM_MACRO_CLOCK_BALANCE = 0.02
export BDM_CLOCK_DELAY_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export BDM_CLOCK_DELAY_STAGES  = 4

export NUM_CORES = 4
