# ============================================================================
# config.mk    ORFS settings of the bdm_top level
# ============================================================================

BDM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BDM_FLOW := $(BDM_ROOT)/flow
SRAM_DIR := /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram

# Placed partition, as written by the part-abstract target of flow.mk
BDM_PART_RESULTS ?= $(BDM_ROOT)/build/bdm_part/results

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = bdm_top
export DESIGN_NICKNAME = bdm_top

export VERILOG_FILES ?= $(BDM_ROOT)/rtl/bdm_pkg.sv \
  $(filter-out $(BDM_ROOT)/rtl/bdm_pkg.sv,$(wildcard $(BDM_ROOT)/rtl/*.sv))
export SDC_FILE        = $(BDM_ROOT)/constraints/bdm_top.flow.sdc

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------

DESC_MACRO  = RM_IHPSG13_1P_256x64_c2_bm_bist
SOBUF_MACRO = RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(DESC_MACRO).lef \
                         $(SRAM_DIR)/lef/$(SOBUF_MACRO).lef \
                         $(BDM_PART_RESULTS)/bdm_part.lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(DESC_MACRO).gds \
                         $(SRAM_DIR)/gds/$(SOBUF_MACRO).gds \
                         $(BDM_PART_RESULTS)/6_final.gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(DESC_MACRO)_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(SOBUF_MACRO)_typ_1p20V_25C.lib
# slang checks every module in the source list, the partition's bank wrapper
# included, so the bank macro must be known to synthesis. Only the typical
# view is given, which synthesis alone reads.
BANK_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS) $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(DESC_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(SOBUF_MACRO)_slow_1p08V_125C.lib \
                              $(BDM_PART_RESULTS)/bdm_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(DESC_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(SOBUF_MACRO)_fast_1p32V_m55C.lib \
                              $(BDM_PART_RESULTS)/bdm_part_fast.lib
export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition is hardened on its own and stands here as a black box.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES   = bdm_part
export SYNTH_CANONICALIZE_TCL = $(BDM_FLOW)/bdm_top/synth_blackbox.tcl
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is derived in floorplan.tcl from the partition abstract.
export BDM_MAX_ASPECT   = 1.5
export BDM_DIE_MARGIN   = 20
export BDM_CHANNEL      = 20
export BDM_CHANNEL_MAX  = 30
export BDM_SPINE_WIDTH  = 280
export BDM_STRIP_HEIGHT = 280
export BDM_MACRO_HALO   = 20

export PRE_FLOORPLAN_TCL   = $(BDM_FLOW)/bdm_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BDM_FLOW)/bdm_top/macros.tcl
export MACRO_PLACE_HALO    = $(BDM_MACRO_HALO) $(BDM_MACRO_HALO)
export TAPCELL_TCL         = $(BDM_FLOW)/bdm_top/tapcell.tcl
export PDN_TCL             = $(BDM_FLOW)/bdm_top/pdn.tcl
export POST_PDN_TCL        = $(BDM_FLOW)/bdm_top/taps.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export BDM_SCAN_PLAN = clk 32 8 ring_clk 40 1

# Interface registers are fenced at their pins before the first placement,
# so that the pins are then placed next to them. The registers fill 35% of
# a fence. Padding and routability inflation add about a third to their
# area in the placer, and a fence filled to half came out above the target
# density and did not spread.
export BDM_FENCE_FILL = 0.35

# Timing-driven placement repairs nets from an overflow of 0.30 on, by which
# point the fenced registers have spread. From the default of 0.64 they were
# still stacked in a few bins, and rebuffering a net with many loads among
# them (scan_en, the ring reset) stopped on RSZ-2008.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {30 20}

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(BDM_FLOW)/bdm_top/fences.tcl
export PRE_IO_PLACEMENT_TCL          = $(BDM_FLOW)/bdm_top/pins.tcl
# Pins above the spine stand in the strap gaps on Metal2 and Metal4, two
# tracks apart on each layer: a track apart on Metal2 alone, three pins
# broke the Metal2 spacing after detailed routing.
export IO_PLACER_V                   = Metal2 Metal4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BDM_FLOW)/common/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60

# Spare cells (common/spares.tcl), 286 in 22 clusters of 13 with their ties,
# about 1.9% of the 15,300 logic cells: 16 at equal steps along the middle of
# the strip and down the spine, which keeps every logic cell within 350 um
# of a spare of each type, and two each beside the partition pick's
# registers, the decoder link's output registers at the east edge and the
# ring node. Registers are picked by name, because the channel receiver's
# and the decoder link's other registers lie far from the logic in question.
export POST_GLOBAL_PLACE_TCL  = $(BDM_FLOW)/common/spares.tcl
export BDM_SPARE_LINE         = 16
export BDM_SPARE_STRIP_OFFSET = 140
export BDM_SPARE_UNITS        = ^u_ch_rx\\.(avail|busy|drained|released|fill_bank|free_bank|last_part) 2 \
  ^u_dec_tx\\.(dec_|skid) 2 ^u_ring\\. 2
export BDM_SPARE_UNIT_REACH   = 30
export BDM_SPARE_TIE_FANOUT   = 8
export BDM_SPARE_REACH        = 350

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The memories take the partition's advance of 0.90 ns: their address hold
# tables at the slow corner are the same as the bank macro's (0.85 to
# 0.88 ns at the tree's slew).
#
# The partition clock pins lead the top's registers too. The partition views
# ask for up to 1.21 ns of input hold (0.57 ns fast), since a partition's
# registers are clocked 2.04 ns after its pin, and give at least 2.03 ns
# from the pin's clock to an output (0.91 ns fast). Against a top register's
# clock-to-output of 0.33 ns (0.14 ns fast), the inputs meet hold without
# delay cells from a lead of 0.93 ns at the slow corner, and the outputs
# until 1.98 ns (0.86 ns fast). A lead of 1.10 ns at the slow corner comes
# to about 0.55 ns at the fast one, which is inside both windows.
export BDM_MACRO_CLOCK_ADVANCE   = 0.90
export BDM_MACRO_CLOCK_TOLERANCE = 0.06
export BDM_PART_CLOCK_ADVANCE    = 1.10
export BDM_PART_CLOCK_TOLERANCE  = 0.10

# The core clock trunk (clock_trunk.tcl) has a buffer at least every
# 900 um, which keeps its slew near that of the tree's own nets at the slow
# corner. Regions are evened out to 30 ps by buffers in front of their
# drivers, the smallest step that the buffer sizes give.
export BDM_CLOCK_TRUNK_SPAN       = 900
# The register mean is held to a designed latency at the slow corner, the
# port-budget reference of the specification (section 6.1), by delay
# buffers in front of every region driver: 3.10 ns, above the 2.74 to
# 2.95 ns that the tree gave when its regions were only evened out to the
# latest (runs 40 and 41), so that every region carries delay that a
# later balance can take out again.
export BDM_CLOCK_REGISTER_LATENCY = 3.10
export BDM_CLOCK_REGION_TOLERANCE = 0.03
export BDM_CLOCK_DELAY_BUFFERS    = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export BDM_CLOCK_DELAY_STAGES     = 12

# A memory branch taps the tree within 400 um of its leaf buffer.
export BDM_BRANCH_REACH = 400

export PRE_CTS_TCL  = $(BDM_FLOW)/bdm_top/cts_pre.tcl
export POST_CTS_TCL = $(BDM_FLOW)/bdm_top/cts_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(BDM_FLOW)/bdm_top/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BDM_FLOW)/common/grt_balance.tcl
# The kit's fanout limit, under a name that the route step keeps
export BDM_CLOCK_FANOUT = $(CTS_CLUSTER_SIZE)
# Resistance in kohm/um of the kit's nominal extraction rules, with which
# grt_balance.tcl estimates in place of the platform's layer table
export BDM_CLOCK_LAYER_RES = Metal2 0.00044 Metal3 0.00044 Metal4 0.00044 Metal5 0.00044
# Layer and distance of the kit's wide-metal spacing rules that the LEF
# lacks (TM2.bR: 5 um beside lines wider than 2.5 um), kept by obstructions
# from global route on
export BDM_KEEPOUT = TopMetal2 5.0

# ----------------------------------------------------------------------------
# Closure ECO (eco.tcl, the top-eco target of flow.mk)
# ----------------------------------------------------------------------------

# Register clock pins are judged against 150 ps at the typical corner. On
# this tree a sink's slew there is 0.85 times the slow corner's (283.5 ps
# against 333 ps on the worst net of run 12), so the limit maps to 0.176 ns
# at the slow corner. The ECO's own rerouting moved a leaf net from 0.167 to
# 0.184 ns (run 14), so the threshold keeps 15% in hand.
export BDM_ECO_CLOCK_SLEW  = 0.150
# A clock buffer that the ECO adds drives the loads within this many um of
# one another around the sinks over the threshold (eco.tcl): a group whose
# wire a leaf-size buffer drives well inside the threshold. The far groups
# of run 50 lay 0.2 to 1.1 mm from the rest of their nets' loads.
export BDM_ECO_CLOCK_CLUSTER = 100
# The kit's fanout limit, which the tree builder can exceed at a root
export BDM_ECO_CLOCK_FANOUT = 8
# Margins in percent of the kit's limits, and hold in ns, on extracted
# parasitics. New wires are estimated only until the final report extracts
# them. The hold margin is 30 ps above the main flow's, because sign-off read
# fast hold at +0.023 ns after an ECO that repaired to 0.05 ns (run 14).
# The slew margin is 10%, since the ECO's rerouting raised the slew at the
# soft-output buffer's A_BIST_REN from 0.548 to 0.599 ns, past its limit of
# 0.595 ns, in run 33.
export BDM_ECO_SLEW_MARGIN = 10
export BDM_ECO_CAP_MARGIN  = 10
export BDM_ECO_LIMIT_BUFFER = sg13g2_buf_8
export BDM_ECO_HOLD_MARGIN = 0.08
# Drivers on paths still short with the coupling doubled are buffered when
# their output slew there exceeds this (ns); the two drivers of long wires on
# the failing path of run 33 read 1.3 and 3.4 ns.
export BDM_ECO_COUPLING_SLEW = 1.0
# Hold without coupling at the fast corner is repaired to this (ns): an
# output at +0.005 ns in the ECO read -0.015 ns after rerouting (run 43),
# and one repaired to 0.04 ns read -0.045 ns (trial on run 43's partition).
export BDM_ECO_COUPLING_HOLD_MARGIN = 0.10
# A reset synchronizer pin whose shift-mode removal slack without coupling
# is under this (ns) gets a delay cell (0.07 ns at the fast corner, run 34).
export BDM_ECO_RESET_HOLD = 0.08
export BDM_ECO_RESET_DELAY = sg13g2_dlygate4sd1_1
# The routed ECO layout is extracted and checked again (eco_limits.tcl): a
# cell that drives a pin within this reserve of its limit, in percent, is
# sized up, and one without a larger drive is buffered when over the limit,
# for at most BDM_ECO_LIMIT_ROUNDS rounds. The hold delay cells of run 47's
# ECO drove pins at up to 1.02 ns against 0.8 ns.
export BDM_ECO_LIMIT_RESERVE = 10
# Each round times the extracted layout at the slow corner with the
# coupling capacitance times BDM_ECO_COUPLING_FACTOR, as the coupling check
# does, and sizes cells up on the paths under BDM_ECO_COUPLING_ROUTED_MARGIN
# (ns), at most BDM_ECO_COUPLING_ROUTED_STEPS drive steps a round. eco.tcl's
# own figure of +0.061 ns read -0.115 ns on the routed layout of run 53.
export BDM_ECO_COUPLING_FACTOR = 2
export BDM_ECO_COUPLING_ROUTED_MARGIN = 0.05
export BDM_ECO_COUPLING_ROUTED_STEPS = 200
export BDM_ECO_LIMIT_ROUNDS  = 2

include $(BDM_FLOW)/common/back_end.mk

export NUM_CORES = 8
