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
include eco/eco.mk

# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

.PHONY: cases cases-check
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed vectors must equal a fresh run of their generator. The
# SPEF join's small case (tests/cases/flat_spef) is written by hand, and the
# antenna case (tests/cases/antenna_strict) has a generator of its own.
cases-check:
	rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD_DIR)/cases
	diff -r -q -x flat_spef -x antenna_strict tests/cases $(BUILD_DIR)/cases

.PHONY: model-test
model-test:
	$(PYTHON) model/test_model.py

# Pilot amplitudes of noise-only bursts and of the bench's bursts, from
# which the acquisition threshold is chosen
.PHONY: threshold
threshold:
	mkdir -p $(BUILD_DIR)
	$(PYTHON) model/acq_threshold.py --seeds 100 --jobs 4 | tee $(BUILD_DIR)/threshold.txt

# Every tracked reStructuredText file must parse without a warning
.PHONY: rst-check
rst-check:
	$(PYTHON) scripts/rst_check.py

# ----------------------------------------------------------------------------
# Project's own tests
# ----------------------------------------------------------------------------

# Decided proofs of mutants and branches that no legal input reaches. Every
# folder of tests/formal must hold a run.sh that ends in PROOF PASS.
FORMAL_WORK ?= $(BUILD_DIR)/formal

.PHONY: proofs
proofs:
	rm -rf $(FORMAL_WORK) && mkdir -p $(FORMAL_WORK)
	status=0; for folder in tests/formal/*/; do \
	  topic=$$(basename $$folder); \
	  WORK=$(FORMAL_WORK)/$$topic bash $$folder/run.sh $(FORMAL_WORK)/$$topic > $(FORMAL_WORK)/$$topic.log 2>&1 || status=1; \
	  grep -q "^PROOF PASS $$topic$$" $(FORMAL_WORK)/$$topic.log || { status=1; echo "PROOF FAIL $$topic"; }; \
	  grep "^PROOF" $(FORMAL_WORK)/$$topic.log; \
	done; exit $$status

.PHONY: loop-latency
loop-latency:
	bash tests/loop_latency/run.sh $(BUILD_DIR)/loop_latency

# Soft output through the longest so_ready stall at each spreading factor
.PHONY: so-stall
so-stall:
	bash tests/so_stall/run.sh $(BUILD_DIR)/so_stall

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

LEVELS := bdm_part bdm_top

.PHONY: lock check early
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

POWER_SOURCES ?= signoff/bdm_part.power.toml

.PHONY: part-power-sources part-power-sources-check
part-power-sources:
	TOP_ODB=$(BUILD_DIR)/bdm_top/results/2_floorplan.odb OUT=$(POWER_SOURCES) \
	PART_ODB=$(BUILD_DIR)/bdm_part/results/6_final.odb \
	  openroad -exit -no_init -no_splash scripts/part_power_sources.tcl

# The committed feed points must be those of the current top floorplan.
part-power-sources-check:
	$(MAKE) --no-print-directory part-power-sources POWER_SOURCES=$(BUILD_DIR)/bdm_part.power.toml
	diff -q signoff/bdm_part.power.toml $(BUILD_DIR)/bdm_part.power.toml

# ----------------------------------------------------------------------------
# Current density of each grid, from a full sign-off run's currents
# ----------------------------------------------------------------------------

PART_IR_DIR ?= $(SIGNOFF_OUT)/bdm_part/ir
TOP_IR_DIR  ?= $(SIGNOFF_OUT)/bdm_top/ir
tech_lef    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Each report is kept under CURRENT_DENSITY_DIR for the hand-off.
CURRENT_DENSITY_DIR ?= $(BUILD_DIR)/current_density

.PHONY: part-current-density top-current-density
part-current-density:
	mkdir -p $(CURRENT_DENSITY_DIR)
	openroad -python -exit -no_splash scripts/current_density.py \
	  $(BUILD_DIR)/bdm_part/results/6_final.odb $(PART_IR_DIR) $(tech_lef) \
	  --sources signoff/bdm_part.power.toml | tee $(CURRENT_DENSITY_DIR)/bdm_part.rpt

top-current-density:
	mkdir -p $(CURRENT_DENSITY_DIR)
	openroad -python -exit -no_splash scripts/current_density.py \
	  $(BUILD_DIR)/bdm_top_eco/results/6_final.odb $(TOP_IR_DIR) $(tech_lef) \
	  | tee $(CURRENT_DENSITY_DIR)/bdm_top.rpt

# ----------------------------------------------------------------------------
# Flat timing across the partition boundary
# ----------------------------------------------------------------------------

FLAT_PART_DIR ?= $(SIGNOFF_OUT)/bdm_part
FLAT_TOP_DIR  ?= $(SIGNOFF_OUT)/bdm_top
FLAT_WORK     ?= $(BUILD_DIR)/flat_timing

# The SPEF join on a small case, with two bad inputs that must fail
.PHONY: flat-spef-test
flat-spef-test:
	$(PYTHON) tests/flat_spef/run.py

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)/spef
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(PYTHON) scripts/flat_spef.py $(FLAT_TOP_DIR)/parasitics/$$corner.spef \
	    $(FLAT_PART_DIR)/parasitics/$$corner.spef $(FLAT_WORK)/spef/$$corner.spef \
	    u_part0 u_part1 u_part2 u_part3 || exit 1; done
	status=0; for mode in func shift; do for corner in slow fast; do \
	  BDM_ROOT=$(BDM_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PART_DIR=$(FLAT_PART_DIR) \
	    FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SPEF_DIR=$(FLAT_WORK)/spef FLAT_REPORT=$(FLAT_WORK)/$$mode.$$corner.rpt \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl | tee $(FLAT_WORK)/$$mode.$$corner.log; \
	  grep -q "^FLAT_TIMING PASS $$mode$$" $(FLAT_WORK)/$$mode.$$corner.log || status=1; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Coupling capacitance, counted twice for setup and not at all for hold
# ----------------------------------------------------------------------------

# Each level and mode at nominal coupling (against the sign-off figures),
# setup at the slow corner with coupling doubled and hold at the fast corner
# without it. COUPLING_BUILD names the build to read, which is only read.
COUPLING_BUILD ?= $(BUILD_DIR)
COUPLING_WORK  ?= $(BUILD_DIR)/coupling
COUPLING_CPUS  ?= $(FLOW_CPUS)
COUPLING_TEST_WORK ?= $(BUILD_DIR)/coupling_check_test
coupling_runs  := slow:1 fast:1 slow:2 fast:0

coupling_session = BDM_ROOT=$(BDM_ROOT) FLOW_HOME=$(FLOW_HOME) COUPLING_BUILD=$(COUPLING_BUILD) \
  COUPLING_LEVEL=$(1) COUPLING_MODE=$(2) COUPLING_CORNER=$(3) COUPLING_FACTOR=$(4) \
  COUPLING_WORK=$(COUPLING_WORK)/sessions \
  taskset -c $(COUPLING_CPUS) openroad -exit -no_init -no_splash -threads 1 $(BDM_ROOT)/scripts/coupling_check.tcl

.PHONY: coupling-check coupling-check-test
coupling-check:
	rm -rf $(COUPLING_WORK) && mkdir -p $(COUPLING_WORK)/sessions
	status=0; for level in $(LEVELS); do for mode in func shift; do for run in $(coupling_runs); do \
	  corner=$${run%:*}; factor=$${run#*:}; log=$(COUPLING_WORK)/sessions/$$level.$$mode.$$corner.x$$factor.log; \
	  $(call coupling_session,$$level,$$mode,$$corner,$$factor) > $$log 2>&1 || status=1; \
	  grep -q "^COUPLING_CHECK PASS $$level.$$mode.$$corner.x$$factor$$" $$log || status=1; \
	  grep -h "^COUPLING_CHECK\|^COUPLING_RESULT\|^COUPLING signoff" $$log | tee -a $(COUPLING_WORK)/summary.txt; \
	  cat $(COUPLING_WORK)/sessions/$$level.$$mode.$$corner.x$$factor.rpt >> $(COUPLING_WORK)/$$level.rpt 2>/dev/null || status=1; \
	done; done; done; \
	if [ $$status -eq 0 ]; then echo "COUPLING_CHECK PASS" | tee -a $(COUPLING_WORK)/summary.txt; \
	else echo "COUPLING_CHECK FAIL" | tee -a $(COUPLING_WORK)/summary.txt; fi; exit $$status

# The check on bad copies of its inputs, each of which must fail, and on
# one good case
coupling-check-test:
	$(PYTHON) tests/coupling_check/run.py --build $(COUPLING_BUILD) --work $(COUPLING_TEST_WORK) \
	  --cpus $(COUPLING_CPUS)

# ----------------------------------------------------------------------------
# Partition views against flat timing
# ----------------------------------------------------------------------------

# The views of VIEW_LIB_DIR in the top's final layout, against both levels'
# gates, in functional mode. VIEW_SPEF_DIR names joined parasitics already
# written (flat-timing's), otherwise they are joined here.
VIEW_PART_DIR ?= $(SIGNOFF_OUT)/bdm_part
VIEW_TOP_DIR  ?= $(SIGNOFF_OUT)/bdm_top
VIEW_LIB_DIR  ?= $(BUILD_DIR)/bdm_part/results
VIEW_WORK     ?= $(BUILD_DIR)/view_accuracy
VIEW_SPEF_DIR ?=
VIEW_OCV      ?= 1
view_spef      = $(or $(VIEW_SPEF_DIR),$(VIEW_WORK)/spef)

view_session = BDM_ROOT=$(BDM_ROOT) FLOW_HOME=$(FLOW_HOME) VIEW_STEP=$(1) VIEW_CORNER=$(2) \
  VIEW_WORK=$(VIEW_WORK)/sessions VIEW_LIB_DIR=$(VIEW_LIB_DIR) FLAT_PART_DIR=$(VIEW_PART_DIR) \
  FLAT_TOP_DIR=$(VIEW_TOP_DIR) FLAT_SPEF_DIR=$(view_spef) VIEW_OCV=$(VIEW_OCV) \
  taskset -c $(FLOW_CPUS) sta -no_init -no_splash -exit $(BDM_ROOT)/scripts/view_accuracy.tcl

.PHONY: view-accuracy
view-accuracy:
	rm -rf $(VIEW_WORK)/sessions $(VIEW_WORK)/summary.txt $(VIEW_WORK)/accuracy.tsv
	mkdir -p $(VIEW_WORK)/sessions
	if [ -z "$(VIEW_SPEF_DIR)" ]; then mkdir -p $(VIEW_WORK)/spef; \
	  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    $(PYTHON) scripts/flat_spef.py $(VIEW_TOP_DIR)/parasitics/$$corner.spef \
	      $(VIEW_PART_DIR)/parasitics/$$corner.spef $(VIEW_WORK)/spef/$$corner.spef \
	      u_part0 u_part1 u_part2 u_part3 || exit 1; done; fi
	pids=""; for corner in slow typ fast; do for step in view flat; do \
	  $(call view_session,$$step,$$corner) > $(VIEW_WORK)/sessions/$$step.$$corner.log 2>&1 & \
	  pids="$$pids $$!"; done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^VIEW_ACCURACY" $(VIEW_WORK)/sessions/*.log; \
	[ $$status -eq 0 ] || { echo "VIEW_ACCURACY FAIL"; exit 1; }
	status=0; $(call view_session,compare,) | tee $(VIEW_WORK)/summary.txt || status=1; \
	[ ! -f $(VIEW_WORK)/sessions/accuracy.tsv ] || cp $(VIEW_WORK)/sessions/accuracy.tsv $(VIEW_WORK)/accuracy.tsv; \
	grep -q "^VIEW_ACCURACY PASS" $(VIEW_WORK)/summary.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "VIEW_ACCURACY PASS"; else echo "VIEW_ACCURACY FAIL"; fi; exit $$status

# ----------------------------------------------------------------------------
# Top views against gate-level timing
# ----------------------------------------------------------------------------

# The top's views of TOP_VIEW_LIB_DIR against the top's sign-off netlist and
# parasitics with the partitions as gates, at every corner the views are
# written for. TOP_VIEW_SPEF_DIR names joined parasitics of all three corners
# already written, otherwise they are joined here.
TOP_VIEW_LIB_DIR  ?= $(BUILD_DIR)/bdm_top_eco/results
TOP_VIEW_WORK     ?= $(BUILD_DIR)/top_view_accuracy
TOP_VIEW_SPEF_DIR ?=
TOP_VIEW_OCV      ?= 1
top_view_spef      = $(or $(TOP_VIEW_SPEF_DIR),$(TOP_VIEW_WORK)/spef)
top_view_corners  := slow typ fast

top_view_session = BDM_ROOT=$(BDM_ROOT) FLOW_HOME=$(FLOW_HOME) TOP_VIEW_STEP=$(1) TOP_VIEW_CORNER=$(2) \
  TOP_VIEW_CORNERS="$(top_view_corners)" TOP_VIEW_WORK=$(TOP_VIEW_WORK)/sessions \
  TOP_VIEW_LIB_DIR=$(TOP_VIEW_LIB_DIR) TOP_VIEW_OCV=$(TOP_VIEW_OCV) FLAT_PART_DIR=$(VIEW_PART_DIR) \
  FLAT_TOP_DIR=$(VIEW_TOP_DIR) FLAT_SPEF_DIR=$(top_view_spef) \
  taskset -c $(FLOW_CPUS) sta -no_init -no_splash -exit $(BDM_ROOT)/scripts/top_view_accuracy.tcl

.PHONY: top-view-accuracy
top-view-accuracy:
	rm -rf $(TOP_VIEW_WORK)/sessions $(TOP_VIEW_WORK)/summary.txt $(TOP_VIEW_WORK)/accuracy.tsv
	mkdir -p $(TOP_VIEW_WORK)/sessions
	if [ -z "$(TOP_VIEW_SPEF_DIR)" ]; then mkdir -p $(TOP_VIEW_WORK)/spef; \
	  pids=""; for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    taskset -c $(FLOW_CPUS) $(PYTHON) scripts/flat_spef.py $(VIEW_TOP_DIR)/parasitics/$$corner.spef \
	      $(VIEW_PART_DIR)/parasitics/$$corner.spef $(TOP_VIEW_WORK)/spef/$$corner.spef \
	      u_part0 u_part1 u_part2 u_part3 & pids="$$pids $$!"; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status; fi
	pids=""; for corner in $(top_view_corners); do \
	  ( $(call top_view_session,gate,$$corner) > $(TOP_VIEW_WORK)/sessions/gate.$$corner.log 2>&1 && \
	    $(call top_view_session,view,$$corner) > $(TOP_VIEW_WORK)/sessions/view.$$corner.log 2>&1 ) & \
	  pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^TOP_VIEW_ACCURACY" $(TOP_VIEW_WORK)/sessions/*.log; \
	[ $$status -eq 0 ] || { echo "TOP_VIEW_ACCURACY FAIL"; exit 1; }
	status=0; $(call top_view_session,compare,) | tee $(TOP_VIEW_WORK)/summary.txt || status=1; \
	[ ! -f $(TOP_VIEW_WORK)/sessions/accuracy.tsv ] || cp $(TOP_VIEW_WORK)/sessions/accuracy.tsv $(TOP_VIEW_WORK)/accuracy.tsv; \
	grep -q "^TOP_VIEW_ACCURACY PASS" $(TOP_VIEW_WORK)/summary.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "TOP_VIEW_ACCURACY PASS"; else echo "TOP_VIEW_ACCURACY FAIL"; fi; exit $$status

# ----------------------------------------------------------------------------
# Memory BIST runs on the flat gate-level design, started and read over the
# ring in two of them
# ----------------------------------------------------------------------------

.PHONY: bist-gate
bist-gate:
	$(PYTHON) tests/bist_gate/run.py --work $(BUILD_DIR)/bist_gate

# Stuck-cell BIST over the ring, with the March order checked at every
# macro's BIST port, on the RTL and on copies with the three mbist mutants
# that the bench cannot see, each of which must be caught
.PHONY: bist-rtl
bist-rtl:
	$(PYTHON) tests/bist_rtl/run.py --work $(BUILD_DIR)/bist_rtl

# Sample words sent to a partition during its BIST run must be ignored, on
# the RTL and, to show that the bench sees it, not on a copy without the
# busy hold
.PHONY: bist-hold
bist-hold:
	bash tests/bist_hold/run.sh $(BUILD_DIR)/bist_hold

# ----------------------------------------------------------------------------
# Designed clock latencies against the final layouts
# ----------------------------------------------------------------------------

# Regions, partition pairs and memory branches of each level on its final
# database and extracted parasitics, at the slow and fast corners, judged
# at the slow corner
CLOCK_REPORT_DIR ?= $(BUILD_DIR)/clock_report
clock_report = BDM_REPORT_ODB=$(2)/6_final.odb BDM_REPORT_PARASITICS='$(2)/6_final_{corner}.spef' \
  BDM_PART_RESULTS=$(BUILD_DIR)/bdm_part/results taskset -c $(FLOW_CPUS) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BDM_ROOT)/flow/$(1)/config.mk WORK_HOME=$(CLOCK_REPORT_DIR)/$(1) \
  RESULTS_DIR=$(2) LOG_DIR=$(CLOCK_REPORT_DIR)/$(1) REPORTS_DIR=$(CLOCK_REPORT_DIR)/$(1) \
  OBJECTS_DIR=$(CLOCK_REPORT_DIR)/$(1) RUN_SCRIPT=$(BDM_ROOT)/flow/common/clock_report.tcl \
  RUN_LOG_NAME_STEM=clock_report run

.PHONY: clock-report
clock-report:
	rm -rf $(CLOCK_REPORT_DIR)
	status=0; \
	$(call clock_report,bdm_part,$(BUILD_DIR)/bdm_part/results) || status=1; \
	$(call clock_report,bdm_top,$(BUILD_DIR)/bdm_top_eco/results) || status=1; \
	for level in $(LEVELS); do \
	  grep -q "^CLOCK_REPORT PASS $$level:" $(CLOCK_REPORT_DIR)/$$level/clock_report.log 2>/dev/null || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "CLOCK_REPORT PASS"; else echo "CLOCK_REPORT FAIL"; fi; exit $$status

# ----------------------------------------------------------------------------
# Pin orders and supply grids of both levels
# ----------------------------------------------------------------------------

part_out        := $(BUILD_DIR)/bdm_part/results
# The top's sign-off layout is the closure ECO's (top-eco in flow/flow.mk)
top_out         := $(BUILD_DIR)/bdm_top_eco/results
INTEGRATION_DIR ?= $(BUILD_DIR)/integration

define integration_view
	mkdir -p $(INTEGRATION_DIR)
	BDM_ODB=$(2) $(3)=$(INTEGRATION_DIR)/$(4) \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/scripts/$(1)
endef

.PHONY: part-pin-order top-pin-order part-grid top-grid pin-orders grids
part-pin-order:
	$(call integration_view,pin_order.tcl,$(part_out)/6_final.odb,BDM_PIN_ORDER,bdm_part_pins.csv)

top-pin-order:
	$(call integration_view,pin_order.tcl,$(top_out)/6_final.odb,BDM_PIN_ORDER,bdm_top_pins.csv)

part-grid:
	$(call integration_view,grid_description.tcl,$(part_out)/6_final.odb,BDM_GRID,bdm_part_grid.txt)

top-grid:
	$(call integration_view,grid_description.tcl,$(top_out)/6_final.odb,BDM_GRID,bdm_top_grid.txt)

pin-orders: part-pin-order top-pin-order
grids: part-grid top-grid

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

# The abstracts and Liberty views come from part-abstract and top-abstract,
# the IR results from the sign-off runs and the current density reports
# from part-current-density and top-current-density. None of them is
# rebuilt here, and a missing file stops the target.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
supply_nets := VDD VSS
ir_files     = $(foreach net,$(supply_nets),$(1)/$(net).log $(1)/$(net).voltage.csv $(1)/$(net).current.csv)

# One constraint file a mode and corner, each read on its own
handoff_sdcs = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(1).$(mode).$(corner).sdc))

# Every file the hand-off must hold, by level
handoff_views = $(1).gds $(1).lef $(1).v $(call handoff_sdcs,$(1)) \
  $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(1)_pins.csv $(1)_grid.txt $(1)_spares.csv $(call ir_files,ir) ir/current_density.rpt
handoff_files = $(addprefix bdm_part/,$(call handoff_views,bdm_part)) \
  $(addprefix bdm_top/,$(call handoff_views,bdm_top))

define handoff_level
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	for corner in slow typ fast; do \
	  cp $(2)/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib; done
	BDM_ODB=$(2)/6_final.odb BDM_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/scripts/handoff_netlist.tcl
	cp $(addprefix $(HANDOFF_SDC_DIR)/,$(call handoff_sdcs,$(1))) $(HANDOFF_DIR)/$(1)/
	for corner in slow fast; do \
	  cp $(2)/6_final_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; done
	cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_typ.spef
	cp $(INTEGRATION_DIR)/$(1)_pins.csv $(INTEGRATION_DIR)/$(1)_grid.txt $(HANDOFF_DIR)/$(1)/
	BDM_ODB=$(2)/6_final.odb BDM_SPARE_TABLE=$(HANDOFF_DIR)/$(1)/$(1)_spares.csv \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/scripts/spare_table.tcl
	cp $(call ir_files,$(3)) $(HANDOFF_DIR)/$(1)/ir/
	grep -q "^CURRENT_DENSITY PASS" $(CURRENT_DENSITY_DIR)/$(1).rpt
	cp $(CURRENT_DENSITY_DIR)/$(1).rpt $(HANDOFF_DIR)/$(1)/ir/current_density.rpt
endef

# The project's constraints of each level, mode and corner in one file,
# siblings inlined and each port budget's reference register written as
# the sign-off run chose it at that corner
HANDOFF_SDC_DIR ?= $(BUILD_DIR)/handoff_sdc

.PHONY: handoff-sdc
handoff-sdc:
	rm -rf $(HANDOFF_SDC_DIR) && mkdir -p $(HANDOFF_SDC_DIR)
	$(PYTHON) scripts/handoff_sdc.py constraints $(SIGNOFF_OUT)/bdm_part $(part_out)/6_final.odb \
	  $(HANDOFF_SDC_DIR) bdm_part
	$(PYTHON) scripts/handoff_sdc.py constraints $(SIGNOFF_OUT)/bdm_top $(top_out)/6_final.odb \
	  $(HANDOFF_SDC_DIR) bdm_top

.PHONY: handoff
handoff: pin-orders grids handoff-sdc
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/bdm_part/ir $(HANDOFF_DIR)/bdm_top/ir
	$(call handoff_level,bdm_part,$(part_out),$(PART_IR_DIR))
	$(call handoff_level,bdm_top,$(top_out),$(TOP_IR_DIR))
	cd $(HANDOFF_DIR) && for file in $(handoff_files); do \
	  test -s $$file || { echo "missing from the hand-off: $$file"; exit 1; }; done
	$(PYTHON) scripts/abstract_check.py $(HANDOFF_DIR)/bdm_part/bdm_part.lef \
	  --size $(PART_ABSTRACT_SIZE) --supply-layer TopMetal1 --ports $(HANDOFF_DIR)/bdm_part/bdm_part.v \
	  --libs $(foreach corner,slow typ fast,$(HANDOFF_DIR)/bdm_part/bdm_part_$(corner).lib)
	$(PYTHON) scripts/abstract_check.py $(HANDOFF_DIR)/bdm_top/bdm_top.lef \
	  --size $(TOP_ABSTRACT_SIZE) --supply-layer TopMetal2 --supply-pins 10 --ports $(HANDOFF_DIR)/bdm_top/bdm_top.v \
	  --libs $(foreach corner,slow typ fast,$(HANDOFF_DIR)/bdm_top/bdm_top_$(corner).lib)
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF_DIR) && sha256sum --check --quiet SHA256SUMS
	cd $(HANDOFF_DIR) && find . -type f -printf "%12s  %p\n" | sort -k2

# Each level, mode and corner of the hand-off timed in a session of its own
# from the hand-off files alone, against the sign-off figures
HANDOFF_CHECK_WORK ?= $(BUILD_DIR)/handoff_check
HANDOFF_CPUS       ?= $(FLOW_CPUS)

.PHONY: handoff-check handoff-check-test
handoff-check:
	rm -rf $(HANDOFF_CHECK_WORK) && mkdir -p $(HANDOFF_CHECK_WORK)
	$(PYTHON) scripts/handoff_check.py $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) --work $(HANDOFF_CHECK_WORK) \
	  --cpus $(HANDOFF_CPUS) --flow-home $(FLOW_HOME) | tee $(HANDOFF_CHECK_WORK)/summary.txt

# The check on the hand-off and on bad copies of it, each of which must fail
handoff-check-test:
	$(PYTHON) tests/handoff_check/run.py $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) \
	  --work $(BUILD_DIR)/handoff_check_test --cpus $(HANDOFF_CPUS)

# ----------------------------------------------------------------------------
# Antenna ratios under a stricter copy of the kit's deck
# ----------------------------------------------------------------------------

# Both levels side by side, the partition on the first CPU of ANTENNA_CPUS
# and the top on the second. The top's markers inside the partition are
# mapped with the partition's database. Release 1.3's layouts are those of
# build/eco/bdm_part/results and build/eco/bdm_top/results at its commit.
# ANTENNA_FLAGS=--report-only reads the kept reports again without running
# the deck.
ANTENNA_PART_GDS ?= $(BUILD_DIR)/bdm_part/results/6_final.gds
ANTENNA_TOP_GDS  ?= $(BUILD_DIR)/bdm_top_eco/results/6_final.gds
ANTENNA_PART_ODB ?= $(dir $(ANTENNA_PART_GDS))6_final.odb
ANTENNA_TOP_ODB  ?= $(dir $(ANTENNA_TOP_GDS))6_final.odb
ANTENNA_CPUS     ?= $(FLOW_CPUS)
ANTENNA_TIMEOUT  ?= 3600
ANTENNA_WORK     ?= $(BUILD_DIR)/antenna_strict
ANTENNA_FLAGS    ?=

antenna_level = taskset -c $(2) $(PYTHON) $(BDM_ROOT)/scripts/antenna_strict.py $(1) \
  --work $(ANTENNA_WORK) --timeout $(ANTENNA_TIMEOUT) $(ANTENNA_FLAGS)

.PHONY: antenna-strict antenna-strict-test
antenna-strict:
	mkdir -p $(ANTENNA_WORK)
	cpus="$(ANTENNA_CPUS)"; part_cpu=$${cpus%%,*}; top_cpu=$${cpus#*,}; top_cpu=$${top_cpu%%,*}; \
	$(call antenna_level,bdm_part,$$part_cpu) --gds $(ANTENNA_PART_GDS) --odb $(ANTENNA_PART_ODB) \
	  > $(ANTENNA_WORK)/bdm_part.log 2>&1 & part=$$!; \
	$(call antenna_level,bdm_top,$$top_cpu) --gds $(ANTENNA_TOP_GDS) --odb $(ANTENNA_TOP_ODB) \
	  --sub bdm_part=$(ANTENNA_PART_ODB) > $(ANTENNA_WORK)/bdm_top.log 2>&1 & top=$$!; \
	status=0; wait $$part || status=1; wait $$top || status=1; \
	cat $(ANTENNA_WORK)/bdm_part.log $(ANTENNA_WORK)/bdm_top.log; \
	for level in bdm_part bdm_top; do \
	  grep -q "^ANTENNA_STRICT PASS $$level " $(ANTENNA_WORK)/$$level.log || status=1; done; \
	exit $$status

# A small layout with one gate above the allowance and one inside the
# listed band must fail, and so must missing inputs, a stopped or timed-out
# run and a broken report
antenna-strict-test:
	$(PYTHON) tests/antenna_strict/run.py --work $(BUILD_DIR)/antenna_strict_test

# ----------------------------------------------------------------------------
# Complete build and sign-off of both levels, from a clean checkout
# ----------------------------------------------------------------------------

# Both levels from RTL to GDS, the closure ECO, both sign-off runs and the
# own checks (scripts/signoff.sh)
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Main figures of a tree that make signoff has built, renewed in
# runs/signoff.csv by a run of their own. The top's run reads the
# partition's sign-off report for its power. The renewed file is committed,
# and the release runs of the next clean build compare with it.
RECORD_CHECKS := placement,routing,slack,power,size,constrained,exceptions

.PHONY: signoff-record
signoff-record:
	test -f $(SIGNOFF_OUT)/bdm_part/report.json
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record --only $(RECORD_CHECKS) \
	    --out $(SIGNOFF_OUT)/record_$$level || exit 1; \
	done
