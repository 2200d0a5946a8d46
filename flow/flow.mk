# ============================================================================
# flow.mk    Synthesis, floorplan and placement of both levels
# ============================================================================

BDM_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(BDM_ROOT)/build

# Each OpenROAD run is pinned to four cores. Two runs may share the machine
# when the second is given its own set (FLOW_CPUS=4-7).
FLOW_CPUS ?= 0-3

# ORFS for one level, with every output under build/LEVEL
orfs = BDM_PART_RESULTS=$(BUILD_DIR)/bdm_part/results taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BDM_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  RESULTS_DIR=$(BUILD_DIR)/$(1)/results \
  LOG_DIR=$(BUILD_DIR)/$(1)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects \
  NUM_CORES=4

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

.PHONY: part-synth part-floorplan part-place part-abstract part-check
part-synth:
	$(call orfs,bdm_part) synth

part-floorplan:
	$(call orfs,bdm_part) floorplan

part-place:
	$(call orfs,bdm_part) place

# Timing views are written one corner a session, because with both corners
# loaded the fast view takes the slow clock-to-output.
part-abstract: part-place
	$(call orfs,bdm_part) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call orfs,bdm_part) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast

part-check: part-place
	BDM_LEVEL=bdm_part BDM_ODB=$(BUILD_DIR)/bdm_part/results/3_place.odb \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-check top-ir
# The synth step of ORFS ends by loading the netlist with every LEF, the
# partition abstract included.
top-synth: part-abstract
	$(call orfs,bdm_top) synth

top-floorplan: part-abstract
	$(call orfs,bdm_top) floorplan

top-place: part-abstract
	$(call orfs,bdm_top) place

top-check: top-place
	BDM_LEVEL=bdm_top BDM_ODB=$(BUILD_DIR)/bdm_top/results/3_place.odb \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/scripts/check_floorplan.tcl

top-ir: top-floorplan
	openroad -python -exit -no_splash $(BDM_ROOT)/scripts/ir_estimate.py \
	  $(BUILD_DIR)/bdm_top/results/2_floorplan.odb $(BUILD_DIR)/bdm_part/results/bdm_part.lef

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place flow-clean
synth: part-synth top-synth
floorplan: part-floorplan top-floorplan
place: part-place top-place

flow-clean:
	rm -rf $(BUILD_DIR)/bdm_part $(BUILD_DIR)/bdm_top
