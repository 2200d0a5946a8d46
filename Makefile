# ============================================================================
# Makefile    Build, test and sign-off of Bowral-BDM
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BDM_ROOT     := $(abspath .)
BUILD_DIR    := $(BDM_ROOT)/build
PYTHON       ?= python3
SIGNOFF_OUT  := $(BUILD_DIR)/signoff
export TMPDIR := /tmp

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/scan.mk

# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

.PHONY: cases cases-check
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed vectors must equal a fresh run of their generator.
cases-check:
	rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD_DIR)/cases
	diff -r -q tests/cases $(BUILD_DIR)/cases

.PHONY: model-test
model-test:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Project's own tests
# ----------------------------------------------------------------------------

.PHONY: loop-latency
loop-latency:
	bash tests/loop_latency/run.sh $(BUILD_DIR)/loop_latency

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

LEVELS := bdm_part bdm_top

.PHONY: lock check early signoff
lock:
	signoff lock

# Front-end checks of both levels, each into its own folder
check:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/$$level.check; \
	done

early: part-place top-synth
	signoff run signoff/bdm_part.toml --early $(BUILD_DIR)/bdm_part/results/3_place.odb \
	  --out $(SIGNOFF_OUT)/bdm_part.early
	signoff run signoff/bdm_top.toml --early $(BUILD_DIR)/bdm_top/results/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/bdm_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci all
ci:
	bash scripts/ci.sh

all: cases-check check place early part-check

# ----------------------------------------------------------------------------
# Descriptor table pins driven without asynchronous reset
# ----------------------------------------------------------------------------

.PHONY: macro-drivers
macro-drivers:
	$(PYTHON) scripts/check_macro_drivers.py --work $(BUILD_DIR)/macro_drivers

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

.PHONY: reset-x
reset-x:
	bash tests/reset_x/run.sh $(BUILD_DIR)/reset_x

# ----------------------------------------------------------------------------
# Partition feed points for its own IR analysis, from the top floorplan
# ----------------------------------------------------------------------------

.PHONY: part-power-sources
part-power-sources:
	TOP_ODB=$(BUILD_DIR)/bdm_top/results/2_floorplan.odb \
	PART_ODB=$(BUILD_DIR)/bdm_part/results/6_final.odb \
	OUT=signoff/bdm_part.power.toml \
	  openroad -exit -no_init -no_splash scripts/part_power_sources.tcl

# ----------------------------------------------------------------------------
# Current density of the partition grid, from a full sign-off run's currents
# ----------------------------------------------------------------------------

PART_IR_DIR ?= $(SIGNOFF_OUT)/bdm_part/ir

.PHONY: part-current-density
part-current-density:
	openroad -python -exit -no_splash scripts/current_density.py \
	  $(BUILD_DIR)/bdm_part/results/6_final.odb $(PART_IR_DIR) \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
