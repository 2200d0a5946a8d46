# ============================================================================
# eco.mk    Engineering change of release 1.3 on release 1.2
# ============================================================================

# The frozen sources stay as released. The change is a set of patches that
# make applies to a copy under build/eco/src, with the test vectors and the
# design descriptions rewritten for that copy.
ECO_SRC := $(BUILD_DIR)/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases
	$(PYTHON) eco/eco_design.py designs/bdm_part.json build/eco/src $(ECO_SRC)/designs/bdm_part.json
	$(PYTHON) eco/eco_design.py designs/bdm_top.json build/eco/src $(ECO_SRC)/designs/bdm_top.json

# ----------------------------------------------------------------------------
# Base: release 1.2's databases
# ----------------------------------------------------------------------------

# The change starts from release 1.2's final layouts as make builds them at
# this commit, and their checksums must equal those recorded from a build
# of the release commit (eco/base.sha256), so that a change in any input of
# the base stops the change.
ECO_BASE_FILES := bdm_part/results/6_final.def bdm_part/results/6_final.v \
  bdm_top_eco/results/6_final.def bdm_top_eco/results/6_final.v

# ECO_BASE_LEVEL checks one level's files alone.
ECO_BASE_LEVEL ?=

.PHONY: eco-base-check eco-base-record
eco-base-check:
	cd $(BUILD_DIR) && grep "  $(ECO_BASE_LEVEL)" $(BDM_ROOT)/eco/base.sha256 | sha256sum --check --strict

eco-base-record:
	cd $(BUILD_DIR) && sha256sum $(ECO_BASE_FILES) > $(BDM_ROOT)/eco/base.sha256

# ----------------------------------------------------------------------------
# Metal change of each level
# ----------------------------------------------------------------------------

# Each level's change is the fill-step hook of a variant of its own under
# build/eco, whose 5_route.odb is the release's final layout. The stock
# final report and GDS steps follow.
ECO_DIR  ?= eco
eco_part  = $(BUILD_DIR)/$(ECO_DIR)/bdm_part
eco_top   = $(BUILD_DIR)/$(ECO_DIR)/bdm_top
eco_variant = $(call orfs_in,$(1),$(ECO_DIR)/$(1)) KEEP_VARS=1 \
  POST_DENSITY_FILL_TCL=$(BDM_ROOT)/eco/metal_eco.tcl \
  BDM_ECO_CHANGE=$(BDM_ROOT)/eco/$(1)_change.tcl BDM_ECO_TOP_LAYER=Metal5

.PHONY: eco-part eco-top
eco-part: ECO_BASE_LEVEL = bdm_part/
eco-part: eco-base-check
	rm -rf $(eco_part) && mkdir -p $(eco_part)/results
	cp $(BUILD_DIR)/bdm_part/results/6_final.odb $(eco_part)/results/5_route.odb
	cp $(BUILD_DIR)/bdm_part/results/6_final.sdc $(eco_part)/results/5_route.sdc
	$(call eco_variant,bdm_part) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call eco_variant,bdm_part) do-gds

eco-top: ECO_BASE_LEVEL = bdm_top_eco/
eco-top: eco-base-check
	for file in bdm_part.lef bdm_part_slow.lib bdm_part_typ.lib bdm_part_fast.lib 6_final.gds; do \
	  test $(eco_part)/results/$$file -nt $(eco_part)/results/6_final.odb \
	    || { echo "eco-top: run eco-part-views first ($$file)"; exit 1; }; done
	rm -rf $(eco_top) && mkdir -p $(eco_top)/results
	cp $(BUILD_DIR)/bdm_top_eco/results/6_final.odb $(eco_top)/results/5_route.odb
	cp $(BUILD_DIR)/bdm_top_eco/results/6_final.sdc $(eco_top)/results/5_route.sdc
	$(call eco_variant,bdm_top) BDM_PART_RESULTS=$(eco_part)/results do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call eco_variant,bdm_top) BDM_PART_RESULTS=$(eco_part)/results do-gds

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The changed layouts are proved against the patched RTL's netlist, made by
# each level's own synthesis settings from the copy under build/eco/src.
eco_part_files = $(addprefix $(ECO_SRC)/,$(shell python3 -c "import json; \
  print(' '.join(json.load(open('designs/bdm_part.json'))['files']))"))
eco_top_files = $(ECO_SRC)/rtl/bdm_pkg.sv \
  $(filter-out $(ECO_SRC)/rtl/bdm_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-synth
eco-synth: eco-src
	rm -rf $(BUILD_DIR)/eco/bdm_part_synth $(BUILD_DIR)/eco/bdm_top_synth
	$(call orfs_in,bdm_part,eco/bdm_part_synth) VERILOG_FILES="$(eco_part_files)" synth
	$(call orfs_in,bdm_top,eco/bdm_top_synth) VERILOG_FILES="$(eco_top_files)" synth

# Pilot amplitudes of noise-only bursts and of the bench's bursts, from
# which the acquisition threshold is chosen
.PHONY: eco-threshold
eco-threshold:
	$(PYTHON) eco/acq_threshold.py --seeds 100 --jobs 4 | tee $(BUILD_DIR)/eco/threshold.txt

# ----------------------------------------------------------------------------
# Views of the changed layouts
# ----------------------------------------------------------------------------

# The partition's views are written as part-abstract writes release 1.2's,
# one corner a session, with the same committed slews, from the changed
# layout. Its LEF must keep release 1.2's pins, which the top's layout
# joins.
eco-part-views: part_results = $(eco_part)/results
eco-part-views: orfs = $(call orfs_in,$(1),$(ECO_DIR)/$(1))
.PHONY: eco-part-views eco-top-views eco-lef-check
eco-part-views:
	sed '/^set_driving_cell/d' $(part_results)/6_final.sdc > $(part_results)/view_6_abstract.sdc
	ln -sf 6_final.odb $(part_results)/6_abstract.odb
	$(call part_view,slow,6_final_slow.spef)
	$(call part_view,fast,6_final_fast.spef)
	$(call part_view,typ,6_final.spef)
	$(MAKE) --no-print-directory eco-lef-check

eco_lef_pins = sed -n '/^  PIN /,/^  END /p' $(1) | grep -v '^\s*$$'
eco-lef-check:
	diff <($(call eco_lef_pins,$(BUILD_DIR)/bdm_part/results/bdm_part.lef)) \
	  <($(call eco_lef_pins,$(eco_part)/results/bdm_part.lef)) > $(BUILD_DIR)/eco/lef_pins.diff \
	  && echo "ECO_LEF PASS pins of bdm_part.lef equal release 1.2's" \
	  || { echo "ECO_LEF FAIL pins differ, see $(BUILD_DIR)/eco/lef_pins.diff"; exit 1; }

# The top's views come from its changed layout, with the changed
# partition's views inside
eco-top-views:
	$(MAKE) --no-print-directory top-abstract ECO_NAME=eco/bdm_top BDM_PART_RESULTS=$(eco_part)/results

# ----------------------------------------------------------------------------
# Own checks on the changed layouts
# ----------------------------------------------------------------------------

# The project's own checks read a build folder laid out as make's. This one
# holds links to the changed layouts and to their sign-off runs, so that
# each check runs unchanged with BUILD_DIR set to it.
ECO_VIEW := $(BUILD_DIR)/eco/view

.PHONY: eco-view
eco-view:
	rm -rf $(ECO_VIEW) && mkdir -p $(ECO_VIEW)/signoff
	ln -s ../bdm_part $(ECO_VIEW)/bdm_part
	ln -s ../bdm_top $(ECO_VIEW)/bdm_top
	ln -s ../bdm_top $(ECO_VIEW)/bdm_top_eco
	ln -s ../../../signoff/bdm_part_eco $(ECO_VIEW)/signoff/bdm_part
	ln -s ../../../signoff/bdm_top_eco $(ECO_VIEW)/signoff/bdm_top

# Base layers of each level's GDS equal release 1.2's: only the routing
# layers of the change may differ
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: eco-layers
eco-layers:
	$(PYTHON_EXE) eco/gds_layers.py $(BUILD_DIR)/bdm_part/results/6_final.gds \
	  $(eco_part)/results/6_final.gds --may-change $(ECO_LAYERS) | tee $(BUILD_DIR)/eco/layers_bdm_part.txt
	$(PYTHON_EXE) eco/gds_layers.py $(BUILD_DIR)/bdm_top_eco/results/6_final.gds \
	  $(eco_top)/results/6_final.gds --may-change $(ECO_LAYERS) | tee $(BUILD_DIR)/eco/layers_bdm_top.txt

# ----------------------------------------------------------------------------
# Hand-off of release 1.3
# ----------------------------------------------------------------------------

# make's hand-off of the changed layouts, with each level's spare table
# marking the spares in use, and the change's gates and rerouted nets
ECO_HANDOFF := $(ECO_VIEW)/handoff

.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff BUILD_DIR=$(ECO_VIEW)
	for level in bdm_part bdm_top; do \
	  BDM_ODB=$(ECO_VIEW)/$$level/results/6_final.odb BDM_SPARE_TABLE=$(ECO_HANDOFF)/$$level/$${level}_spares.csv \
	    openroad -exit -no_init -no_splash $(BDM_ROOT)/eco/spare_table.tcl || exit 1; done
	for level in bdm_part bdm_top; do \
	  cp $(BUILD_DIR)/eco/$$level/reports/eco_spares.tsv $(ECO_HANDOFF)/$$level/$${level}_eco_gates.tsv; \
	  cp $(BUILD_DIR)/eco/$$level/reports/eco_nets.txt $(ECO_HANDOFF)/$$level/$${level}_eco_nets.txt; done
	cd $(ECO_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(ECO_HANDOFF) && sha256sum --check --quiet SHA256SUMS

# ----------------------------------------------------------------------------
# Front-end checks of the change
# ----------------------------------------------------------------------------

# The patched model's own tests
.PHONY: eco-model-test eco-dry-part
eco-model-test: eco-src
	$(PYTHON) $(ECO_SRC)/model/test_model.py

# The partition's change script on its placed database, which CI builds:
# every register, pushed bit and spare must be found
eco-dry-part:
	mkdir -p $(BUILD_DIR)/eco/dry_part
	BDM_ECO_ODB=$(BUILD_DIR)/bdm_part/results/3_place.odb BDM_ECO_CHANGE=$(BDM_ROOT)/eco/bdm_part_change.tcl \
	  REPORTS_DIR=$(BUILD_DIR)/eco/dry_part RESULTS_DIR=$(BUILD_DIR)/eco/dry_part \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/eco/dry_run.tcl | tee $(BUILD_DIR)/eco/dry_part/dry.log
	grep -q "^METAL_ECO: dry run: stopped ahead of routing" $(BUILD_DIR)/eco/dry_part/dry.log
	test $$(grep -c "^part_" $(BUILD_DIR)/eco/dry_part/eco_spares.tsv) -eq 12

# Setup and hold slack through every net of each level's change, in both
# modes at both corners on its final layout and parasitics
ECO_PATHS_DIR ?= $(BUILD_DIR)/eco/paths
eco_paths = BDM_TIMING_MODE=$(3) BDM_TIMING_CORNER=$(4) BDM_TIMING_SDC=$(BDM_ROOT)/constraints/$(1).$(3).sdc \
  BDM_ECO_NETS=$(2)/reports/eco_nets.txt BDM_PART_RESULTS=$(eco_part)/results taskset -c $(FLOW_CPUS) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BDM_ROOT)/flow/$(1)/config.mk WORK_HOME=$(ECO_PATHS_DIR)/$(1) \
  RESULTS_DIR=$(2)/results LOG_DIR=$(ECO_PATHS_DIR)/$(1) REPORTS_DIR=$(ECO_PATHS_DIR)/$(1) \
  OBJECTS_DIR=$(ECO_PATHS_DIR)/$(1) RUN_SCRIPT=$(BDM_ROOT)/eco/changed_paths.tcl \
  RUN_LOG_NAME_STEM=eco_paths_$(3)_$(4) run

.PHONY: eco-paths
eco-paths:
	rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	for level in bdm_part bdm_top; do mkdir -p $(ECO_PATHS_DIR)/$$level; for mode in func shift; do for corner in slow fast; do \
	  $(call eco_paths,$${level},$(BUILD_DIR)/eco/$${level},$${mode},$${corner}) > /dev/null || exit 1; \
	  grep -h "^ECO_PATH" $(ECO_PATHS_DIR)/$$level/eco_paths_$${mode}_$$corner.log \
	    | sed "s/^/$$level /" | tee -a $(ECO_PATHS_DIR)/summary.txt; \
	done; done; done
	! grep -q " -[0-9.]*\( \|$$\)\| unconstrained" $(ECO_PATHS_DIR)/summary.txt
