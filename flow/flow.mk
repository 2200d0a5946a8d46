# ============================================================================
# flow.mk    Flow of both levels, synthesis to GDS
# ============================================================================

BDM_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(BDM_ROOT)/build

# Each OpenROAD run is pinned to FLOW_THREADS cores. Two runs may share the
# machine when the second is given its own set (FLOW_CPUS=4-7).
FLOW_CPUS ?= 0-3
FLOW_THREADS ?= 4

# Placed partition as the top reads it. Another build's results may be
# named here, so that the top runs without rebuilding the partition.
BDM_PART_RESULTS ?= $(BUILD_DIR)/bdm_part/results

# ORFS for one level with the settings of flow/LEVEL and every output under
# build/FOLDER (orfs_in), or under build/LEVEL (orfs)
orfs_in = BDM_PART_RESULTS=$(BDM_PART_RESULTS) taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BDM_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(2) \
  RESULTS_DIR=$(BUILD_DIR)/$(2)/results \
  LOG_DIR=$(BUILD_DIR)/$(2)/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(2)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(2)/objects \
  NUM_CORES=$(FLOW_THREADS)
orfs = $(call orfs_in,$(1),$(1))

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route \
  part-final part-gds part-abstract part-check
part-synth:
	$(call orfs,bdm_part) synth

part-floorplan:
	$(call orfs,bdm_part) floorplan

part-place:
	$(call orfs,bdm_part) place

part-cts: part-place
	$(call orfs,bdm_part) cts

# Global route stops on overflow by itself. Detailed routing is most of the
# run, so it starts only when setup at global route is within
# PART_GRT_WNS_FLOOR of being met.
PART_GRT_WNS_FLOOR ?= -0.10

part-grt: part-cts
	$(call orfs,bdm_part) grt

grt_floor = python3 -c 'import json, sys; wns = json.load(open(sys.argv[1]))["globalroute__timing__setup__ws"]; \
  print(f"Global route setup WNS {wns:.3f} ns, floor {sys.argv[2]} ns"); sys.exit(wns < float(sys.argv[2]))' \
  $(BUILD_DIR)/$(1)/logs/5_1_grt.json $(2)

part-route: part-grt
	$(call grt_floor,bdm_part,$(PART_GRT_WNS_FLOOR))
	$(call orfs,bdm_part) route

part-final: part-route
	$(call orfs,bdm_part) finish

part-gds: part-final
	$(call orfs,bdm_part) gds

# Views are written one corner a session, because with both corners loaded
# the fast view takes the slow clock-to-output. They are written from a copy
# of the SDC without set_driving_cell, which write_timing_model would count
# into every arc. The top may start from the placed partition with
# PART_ABSTRACT_SOURCE=3_place.
PART_ABSTRACT_SOURCE ?= 6_final
PART_ABSTRACT_SIZE   ?= 1599.2 1248.5

part_results  = $(BUILD_DIR)/bdm_part/results
part_abstract = $(firstword $(subst _, ,$(PART_ABSTRACT_SOURCE)))_abstract

# write_timing_model gives each input check as one figure, timed at one
# input slew. Each corner's view is therefore written once for each data
# slew of PART_VIEW_DATA_SLEWS, and the checks are joined into tables over
# the input slew (scripts/view_tables.py), whose last slew becomes each
# input's max_transition. The clock pin takes the slew that the top's leaf
# buffer delivers at that corner (specification, section 6), so no view
# depends on a measured top. With points at 0.40 and 1.00 ns only, a scan
# input at 0.56 ns read 0.008 ns less setup through the view than flat
# beyond the clock pin's own difference (run 53), and 174 partition inputs
# of the top lie above 0.40 ns.
PART_VIEW_DATA_SLEWS  ?= 0.03 0.15 0.25 0.40 0.60 1.00
# Each output takes its driver's capacitance limit in pF, the kit's default.
PART_VIEW_OUTPUT_CAPACITANCE ?= 0.3
PART_VIEW_CLOCK_SLEW_slow ?= 0.150
PART_VIEW_CLOCK_SLEW_typ  ?= 0.094
PART_VIEW_CLOCK_SLEW_fast ?= 0.059

# write_timing_model moves every derate aside while it times the block, so
# each view's setup and hold checks are timed again with the SDC's derates
# and without them (scripts/view_derate.tcl), and the difference is added
# to the view (scripts/view_derate.py). Clock-to-output stays as written,
# since the timing that reads a view derates it as a cell delay.
view_derate = BDM_ROOT=$(BDM_ROOT) FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(1) \
  VIEW_DERATE_TSV=$(2)/view_derate_$(1).tsv VIEW_DERATE_ODB=$(2)/$(3).odb \
  VIEW_DERATE_SDC=$(2)/$(3).sdc VIEW_DERATE_SPEF=$(2)/$(3).spef VIEW_DERATE_LIBS="$(5)" \
  taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
  $(BDM_ROOT)/scripts/view_derate.tcl > $(2)/view_derate_$(1).log 2>&1 || \
  { tail -n 5 $(2)/view_derate_$(1).log; exit 1; }; grep "^VIEW_DERATE" $(2)/view_derate_$(1).log; \
  python3 $(BDM_ROOT)/scripts/view_derate.py $(2)/$(4)_$(1).lib $(2)/view_derate_$(1).tsv

# One view of CORNER with the data inputs at SLEW: part_view_slew,CORNER,SLEW
define part_view_slew
	cp $(part_results)/view_$(part_abstract).sdc $(part_results)/$(part_abstract).sdc
	echo "set_input_transition $(2) [all_inputs]" >> $(part_results)/$(part_abstract).sdc
	echo "set_input_transition $(PART_VIEW_CLOCK_SLEW_$(1)) [get_ports clk]" >> $(part_results)/$(part_abstract).sdc
	$(call orfs,bdm_part) do-generate_abstract ABSTRACT_SOURCE=$(part_abstract) CORNERS=$(1)
	$(call view_derate,$(1),$(part_results),$(part_abstract),bdm_part)
	mv $(part_results)/bdm_part_$(1).lib $(part_results)/bdm_part_$(1)_slew_$(2).lib

endef

define part_view
	ln -sf $(2) $(part_results)/$(part_abstract).spef
	$(foreach slew,$(PART_VIEW_DATA_SLEWS),$(call part_view_slew,$(1),$(slew)))
	python3 $(BDM_ROOT)/scripts/view_tables.py $(part_results)/bdm_part_$(1).lib \
	  --output-capacitance $(PART_VIEW_OUTPUT_CAPACITANCE) \
	  $(foreach slew,$(PART_VIEW_DATA_SLEWS),$(slew)=$(part_results)/bdm_part_$(1)_slew_$(slew).lib)
endef

# The SDC copy is named outside the flow's stage pattern (6_*.sdc), which
# the abstract session searches for its own file.
part-abstract: $(if $(filter 3_place,$(PART_ABSTRACT_SOURCE)),part-place,part-final)
	sed '/^set_driving_cell/d' $(part_results)/$(PART_ABSTRACT_SOURCE).sdc > $(part_results)/view_$(part_abstract).sdc
	ln -sf $(PART_ABSTRACT_SOURCE).odb $(part_results)/$(part_abstract).odb
	$(call part_view,slow,6_final_slow.spef)
	$(call part_view,fast,6_final_fast.spef)
	$(call part_view,typ,6_final.spef)

part-check: part-place
	BDM_LEVEL=bdm_part BDM_ODB=$(BUILD_DIR)/bdm_part/results/3_place.odb \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final \
  top-gds top-check top-ir
# The synth step of ORFS ends by loading the netlist with every LEF, the
# partition abstract included. An abstract that exists is taken as it is,
# so run part-abstract after the partition changes.
part_lef = $(BDM_PART_RESULTS)/bdm_part.lef

$(BUILD_DIR)/bdm_part/results/bdm_part.lef:
	$(MAKE) --no-print-directory part-abstract

top-synth: $(part_lef)
	$(call orfs,bdm_top) synth

top-floorplan: $(part_lef)
	$(call orfs,bdm_top) floorplan

top-place: $(part_lef)
	$(call orfs,bdm_top) place

top-cts: top-place
	$(call orfs,bdm_top) cts

TOP_GRT_WNS_FLOOR ?= -0.10

top-grt: top-cts
	$(call orfs,bdm_top) grt

top-route: top-grt
	$(call grt_floor,bdm_top,$(TOP_GRT_WNS_FLOOR))
	$(call orfs,bdm_top) route

top-final: top-route
	$(call orfs,bdm_top) finish

top-gds: top-final
	$(call orfs,bdm_top) gds

# Closure ECO on the routed top (flow/bdm_top/eco.tcl), as a variant of its
# own under build/bdm_top_eco: it starts from the main build's 6_final.odb
# and parasitics, and ends in the stock final report and GDS steps. Its
# results are the top's sign-off files. BDM_ECO_DRY=1 stops the ECO before
# detailed routing and reports timing on global-route estimates.
ECO_NAME    ?= bdm_top_eco
top_eco      = $(BUILD_DIR)/$(ECO_NAME)
BDM_ECO_DRY ?= 0
eco_flat = $(top_eco)/flat
eco_flow = $(call orfs_in,bdm_top,$(ECO_NAME)) KEEP_VARS=1 \
  POST_DENSITY_FILL_TCL=$(BDM_ROOT)/flow/bdm_top/eco.tcl \
  BDM_ECO_BASE=$(BUILD_DIR)/bdm_top/results BDM_ECO_DRY=$(BDM_ECO_DRY) \
  BDM_ECO_FLAT_HOLD=$(eco_flat)/hold_pins.tsv

# Flat hold slack of the partition inputs on the main build, both netlists
# and both levels' parasitics joined, for the ECO's hold repair. Each mode
# runs in a session of its own, the two side by side.
ECO_FLAT_HOLD_LIMIT ?= 0.20
eco_flat_mode = BDM_ROOT=$(BDM_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) \
  FLAT_PART_DIR=$(BUILD_DIR)/bdm_part FLAT_TOP_DIR=$(BUILD_DIR)/bdm_top \
  FLAT_PART_NETLIST=$(BUILD_DIR)/bdm_part/results/6_final.v \
  FLAT_TOP_NETLIST=$(BUILD_DIR)/bdm_top/results/6_final.v \
  FLAT_SPEF_DIR=$(eco_flat)/spef FLAT_REPORT=$(eco_flat)/$(1).rpt \
  FLAT_HOLD_PINS=$(eco_flat)/$(1).tsv FLAT_HOLD_LIMIT=$(ECO_FLAT_HOLD_LIMIT) \
  taskset -c $(FLOW_CPUS) sta -no_init -no_splash -exit $(BDM_ROOT)/scripts/flat_timing.tcl \
  > $(eco_flat)/$(1).log 2>&1

.PHONY: top-eco
top-eco: top-gds
	rm -rf $(top_eco)
	mkdir -p $(top_eco)/results $(eco_flat)/spef
	python3 $(BDM_ROOT)/scripts/flat_spef.py $(BUILD_DIR)/bdm_top/results/6_final_slow.spef \
	  $(BUILD_DIR)/bdm_part/results/6_final_slow.spef $(eco_flat)/spef/slow_1p08V_125C.spef \
	  u_part0 u_part1 u_part2 u_part3
	python3 $(BDM_ROOT)/scripts/flat_spef.py $(BUILD_DIR)/bdm_top/results/6_final_fast.spef \
	  $(BUILD_DIR)/bdm_part/results/6_final_fast.spef $(eco_flat)/spef/fast_1p32V_m40C.spef \
	  u_part0 u_part1 u_part2 u_part3
	($(call eco_flat_mode,func)) & ($(call eco_flat_mode,shift)); wait $$!; \
	  wait; grep -h "^FLAT_HOLD_PINS" $(eco_flat)/func.log $(eco_flat)/shift.log
	grep -q "^FLAT_HOLD_PINS func" $(eco_flat)/func.log
	grep -q "^FLAT_HOLD_PINS shift" $(eco_flat)/shift.log
	cat $(eco_flat)/func.tsv $(eco_flat)/shift.tsv > $(eco_flat)/hold_pins.tsv
	cp $(BUILD_DIR)/bdm_top/results/6_final.odb $(top_eco)/results/5_route.odb
	cp $(BUILD_DIR)/bdm_top/results/6_final.sdc $(top_eco)/results/5_route.sdc
	$(eco_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(eco_flow) do-gds

# Top views from the closure ECO's layout, in functional mode, written as the
# partition's are: one corner a session, from the final SDC without
# set_driving_cell, with the derates added to their checks. The typical
# session is given the partition's typical view, which the top's settings
# leave to synthesis otherwise. The abstract's obstructions are clipped to
# the outline, because the grid's edge shapes and the TopMetal2 keep-out
# reach a few microns past the die.
top_results  = $(top_eco)/results
TOP_ABSTRACT_SIZE ?= 3518.4 2817.0

define top_view
	ln -sf $(2) $(top_results)/6_abstract.spef
	$(call orfs_in,bdm_top,$(ECO_NAME)) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=$(1) $(3)
	$(call view_derate,$(1),$(top_results),6_abstract,bdm_top,$(BDM_PART_RESULTS)/bdm_part_$(1).lib)
endef

.PHONY: top-abstract
top-abstract: $(top_results)/6_final.odb $(top_results)/6_final.sdc
	sed '/^set_driving_cell/d' $(top_results)/6_final.sdc > $(top_results)/6_abstract.sdc
	sed '1,/^source /d' $(BDM_ROOT)/constraints/bdm_top.func.sdc >> $(top_results)/6_abstract.sdc
	grep -q "^set_case_analysis 0 \[get_ports scan_en\]" $(top_results)/6_abstract.sdc
	ln -sf 6_final.odb $(top_results)/6_abstract.odb
	$(call top_view,slow,6_final_slow.spef)
	$(call top_view,fast,6_final_fast.spef)
	$(call top_view,typ,6_final.spef,TYP_LIB_FILES="$(call top_libs,typ_1p20V_25C,typ_1p20V_25C,typ)")
	python3 $(BDM_ROOT)/scripts/abstract_check.py $(top_results)/bdm_top.lef \
	  --clip --size $(TOP_ABSTRACT_SIZE) --supply-layer TopMetal2 --supply-pins 10 \
	  --ports $(top_results)/6_final.v --libs $(foreach corner,slow typ fast,$(top_results)/bdm_top_$(corner).lib)

top-check: top-place
	BDM_LEVEL=bdm_top BDM_ODB=$(BUILD_DIR)/bdm_top/results/3_place.odb \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/scripts/check_floorplan.tcl

top-ir: top-floorplan
	openroad -python -exit -no_splash $(BDM_ROOT)/scripts/ir_estimate.py \
	  $(BUILD_DIR)/bdm_top/results/2_floorplan.odb $(part_lef)

# Interface registers against their pins, and setup by path class, with
# ideal clocks in functional mode at each corner
platform_dir = $(FLOW_HOME)/platforms/ihp-sg13g2
sram_dir     = /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
top_libs     = $(platform_dir)/lib/sg13g2_stdcell_$(1).lib \
  $(sram_dir)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib \
  $(sram_dir)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(2).lib \
  $(BDM_PART_RESULTS)/bdm_part_$(3).lib

define top_report
	BDM_ODB=$(BUILD_DIR)/bdm_top/results/3_place.odb \
	  BDM_SDC=$(BDM_ROOT)/constraints/bdm_top.func.sdc \
	  BDM_PLATFORM_DIR=$(platform_dir) BDM_CORNER=$(1) BDM_LIBS="$(2)" \
	  openroad -exit -no_init -no_splash $(BDM_ROOT)/flow/bdm_top/place_report.tcl
endef

.PHONY: top-report top-picture route-pictures
top-report: top-place
	$(call top_report,slow,$(call top_libs,slow_1p08V_125C,slow_1p08V_125C,slow))
	$(call top_report,fast,$(call top_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast))

top-picture: top-place
	echo "read_db $(BUILD_DIR)/bdm_top/results/3_place.odb; write_def $(BUILD_DIR)/bdm_top/results/3_place.def" > $(BUILD_DIR)/bdm_top/write_def.tcl
	openroad -exit -no_init -no_splash $(BUILD_DIR)/bdm_top/write_def.tcl
	python3 $(BDM_ROOT)/scripts/layout_png.py $(BUILD_DIR)/bdm_top/results/3_place.def \
	  $(BUILD_DIR)/bdm_top/reports/3_place.png $(platform_dir)/lef/sg13g2_stdcell.lef \
	  $(sram_dir)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  $(sram_dir)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(part_lef)

# Routed layouts as the flow's final report draws them, scaled for runs/
route-pictures:
	convert $(BUILD_DIR)/bdm_part/reports/final_routing.webp.png -resize 600x -colors 48 PNG8:$(BDM_ROOT)/runs/bdm_part_route.png
	convert $(BUILD_DIR)/bdm_top_eco/reports/final_routing.webp.png -resize 600x -colors 48 PNG8:$(BDM_ROOT)/runs/bdm_top_route.png

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place flow-clean
synth: part-synth top-synth
floorplan: part-floorplan top-floorplan
place: part-place top-place

flow-clean:
	rm -rf $(BUILD_DIR)/bdm_part $(BUILD_DIR)/bdm_top
