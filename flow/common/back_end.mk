# ============================================================================
# back_end.mk    Settings shared by both levels, placement to final report
# ============================================================================

export MAKE_TRACKS = $(BDM_FLOW)/common/tracks.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster: type and count. Every flop of the kit has a reset pin, so a
# flop used without reset keeps its RESET_B on the high tie. Scan flops let
# a fix put a spare on a chain by metal.
export BDM_SPARE_MIX = sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 \
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 \
  sg13g2_buf_8 1 sg13g2_sdfrbp_1 1 sg13g2_sdfrbpq_1 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

export BDM_BRANCH_TRUNK = sg13g2_buf_16
export BDM_BRANCH_LEAF  = sg13g2_buf_8
# Sizes that a branch's balance may give its leaf and its trunk, for steps
# finer than a delay buffer
export BDM_BRANCH_LEAF_SIZES  = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export BDM_BRANCH_TRUNK_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2

export SKIP_CTS_REPAIR_TIMING = 1

# Routing moved a memory branch by up to 0.044 ns from its global-route
# estimate (run 39), so the balance on global routes retaps a branch
# outside half the tolerance that the routed layout is held to.
export BDM_MACRO_CLOCK_BALANCE = 0.03

# ORFS unsets SDC_FILE before the tree step, and the port budgets must be
# read again against the built tree.
export BDM_SDC_FILE := $(SDC_FILE)

export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN  = 0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The platform's fill list holds decap cells, which are left out here.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The kit's nominal extraction rules, as sign-off uses them. The platform
# sets its own rules unconditionally, hence the override.
override export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Capacitance scale of the slow and fast parasitics against nominal
export BDM_RC_SCALE = slow 1.12 fast 0.88

# Each mode is timed on its own SDC, one corner a session, as sign-off does.
export BDM_MODES       = func shift
export BDM_CONSTRAINTS = $(BDM_ROOT)/constraints

export POST_FINAL_REPORT_TCL = $(BDM_FLOW)/common/final_report.tcl
