THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff

BUILD ?= build/flow
REVISION ?= base
BASE_BUILD ?= build/flow
NARROW_BUILD ?= build/narrow
# The resizer's utilization counts the macros. Its cap of 70% on the base leaves standard cells
# 46% of the free area; the narrowed core is 5.6% smaller and holds 48%, so its cap of 74% leaves
# them 51%, two points over the band as on the base.
export MAX_UTILIZATION := 70
ifeq ($(REVISION),narrow)
export UTILIZATION_BAND := 47.0 49.0
export MAX_UTILIZATION := 74
endif
RTL_DIR ?= rtl

export PROJECT_ROOT := $(CURDIR)
export BUILD_DIR := $(abspath $(BUILD))
export THREADS

RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
FUNC_SDC := constraints/gsic_func.sdc
COMMON_TCL := flow/setup.tcl

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(BUILD_DIR)/orfs RTL_DIR=$(abspath $(RTL_DIR)) SRAM_RUNTIME_DIR=$(BUILD_DIR)/sram \
       NUM_CORES=$(THREADS) YOSYS_FLAGS=
RUN_STAGE = $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/$(1).log flow/$(1).tcl

.PHONY: all synth floorplan scan pdn gpl stitch place cts route check-floorplan early clean FORCE
all: route

# Each database is remade when the content of its inputs changes. The stamp beside it
# holds their hash and is rewritten only when that hash differs.
define stamp
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(BUILD)/logs
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# GPL_TIMING_DRIVEN=0 places by wire length alone, for continuous integration (flow/gpl.tcl).
# The setting is an input of the placement stage, through the file gpl_mode.
GPL_TIMING_DRIVEN ?= 1
export GPL_TIMING_DRIVEN
$(BUILD)/gpl_mode: FORCE
	@mkdir -p $(BUILD)/logs
	@echo "timing driven $(GPL_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stamp,sram,flow/sram_views.sh))
$(BUILD)/sram/.done: $(BUILD)/sram.inputs
	flow/sram_views.sh $(BUILD)/sram
	touch $@

# The narrowed revision starts from the base's stitched netlist, outline and pins, without
# resynthesis, scan replacement or stitching. Its stages from the power grid on are the base's,
# with its own placement density (flow/narrow/gpl.tcl).
ifeq ($(REVISION),narrow)
export BASE_BUILD_DIR := $(abspath $(BASE_BUILD))
RUN_NARROW = $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/$(1).log flow/narrow/$(1).tcl

$(eval $(call stamp,1_synth.v,$(BASE_BUILD)/4_stitch.odb flow/narrow/netlist.tcl))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.v.inputs $(BUILD)/sram/.done
	$(call RUN_NARROW,netlist)
	cp $(BASE_BUILD)/1_synth_stat.txt $(BUILD)/1_synth_stat.txt
synth: $(BUILD)/1_synth.v

$(eval $(call stamp,2_floorplan.odb,$(BUILD)/1_synth.v $(BASE_BUILD)/2_floorplan.odb $(FUNC_SDC) $(COMMON_TCL) \
  flow/narrow/floorplan.tcl flow/tap.tcl))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.odb.inputs
	$(call RUN_NARROW,floorplan)
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_scan.odb: $(BUILD)/2_floorplan.odb
	cp $< $@
scan: $(BUILD)/2_scan.odb

$(eval $(call stamp,3_pdn.odb,$(BUILD)/2_scan.odb $(COMMON_TCL) flow/pdn.tcl))
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.odb.inputs
	$(call RUN_STAGE,pdn)
pdn: $(BUILD)/3_pdn.odb

$(eval $(call stamp,4_gpl.odb,$(BUILD)/3_pdn.odb $(FUNC_SDC) $(COMMON_TCL) flow/narrow/gpl.tcl flow/gpl.tcl \
  $(BUILD)/gpl_mode))
$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.odb.inputs
	$(call RUN_NARROW,gpl)
gpl: $(BUILD)/4_gpl.odb

$(BUILD)/4_stitch.odb: $(BUILD)/4_gpl.odb $(BASE_BUILD)/reports/scan_chains.txt
	mkdir -p $(BUILD)/reports
	cp $(BASE_BUILD)/reports/scan_chains.txt $(BUILD)/reports/scan_chains.txt
	cp $< $@
stitch: $(BUILD)/4_stitch.odb
else
# synthesis
# Yosys numbers the buffers of pass-through wires in an order that changes from run to run, and
# scripts/canonical_netlist.py numbers them by their output nets (review row L18).
$(eval $(call stamp,1_synth.v,$(RTL_FILES) $(FUNC_SDC) flow/config.mk flow/sram_views.sh \
  flow/constant_flops.tcl flow/constant_flops_map.v scripts/canonical_netlist.py))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.v.inputs $(BUILD)/sram/.done
	rm -rf $(BUILD)/orfs
	$(ORFS) do-yosys-canonicalize do-yosys > $(BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(BUILD)/logs/1_synth.log; exit 1)
	$(PYTHON) scripts/canonical_netlist.py $(BUILD)/orfs/results/sky130hd/gsic/base/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/sky130hd/gsic/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
synth: $(BUILD)/1_synth.v

# floorplan, macros, pins and taps
$(eval $(call stamp,2_floorplan.odb,$(BUILD)/1_synth.v $(FUNC_SDC) $(COMMON_TCL) flow/floorplan.tcl flow/tap.tcl))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.odb.inputs
	$(call RUN_STAGE,floorplan)
floorplan: $(BUILD)/2_floorplan.odb

# scan flop replacement
$(eval $(call stamp,2_scan.odb,$(BUILD)/2_floorplan.odb $(COMMON_TCL) flow/scan.tcl))
$(BUILD)/2_scan.odb: $(BUILD)/2_scan.odb.inputs
	$(call RUN_STAGE,scan)
scan: $(BUILD)/2_scan.odb

# power grid
$(eval $(call stamp,3_pdn.odb,$(BUILD)/2_scan.odb $(COMMON_TCL) flow/pdn.tcl))
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.odb.inputs
	$(call RUN_STAGE,pdn)
pdn: $(BUILD)/3_pdn.odb

# global placement and design repair
$(eval $(call stamp,4_gpl.odb,$(BUILD)/3_pdn.odb $(FUNC_SDC) $(COMMON_TCL) flow/gpl.tcl $(BUILD)/gpl_mode))
$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.odb.inputs
	$(call RUN_STAGE,gpl)
gpl: $(BUILD)/4_gpl.odb

# scan chains stitched by placement
$(eval $(call stamp,4_stitch.odb,$(BUILD)/4_gpl.odb $(FUNC_SDC) $(COMMON_TCL) flow/stitch.tcl))
$(BUILD)/4_stitch.odb: $(BUILD)/4_stitch.odb.inputs
	$(call RUN_STAGE,stitch)
stitch: $(BUILD)/4_stitch.odb

endif

# detailed placement, timing report and picture
$(eval $(call stamp,5_dpl.odb,$(BUILD)/4_stitch.odb $(FUNC_SDC) $(COMMON_TCL) flow/dpl.tcl))
$(BUILD)/5_dpl.odb: $(BUILD)/5_dpl.odb.inputs
	$(call RUN_STAGE,dpl)
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -log $(BUILD)/logs/picture_$*.log flow/picture.tcl
place: $(BUILD)/5_dpl.odb $(BUILD)/5_dpl.png

# clock trees, then timing repair at both corners
$(eval $(call stamp,6_cts.odb,$(BUILD)/5_dpl.odb $(FUNC_SDC) $(COMMON_TCL) flow/cts.tcl flow/clock_tree.tcl))
$(BUILD)/6_cts.odb: $(BUILD)/6_cts.odb.inputs
	$(call RUN_STAGE,cts)
$(eval $(call stamp,6_repair.odb,$(BUILD)/6_cts.odb $(FUNC_SDC) $(COMMON_TCL) flow/repair.tcl flow/sram_drivers.tcl))
$(BUILD)/6_repair.odb: $(BUILD)/6_repair.odb.inputs
	$(call RUN_STAGE,repair)
cts: $(BUILD)/6_repair.odb

# global route with antenna repair and the clock rounds, detailed route, ECO and fill
ifeq ($(REVISION),narrow)
GRT_FLOW := flow/narrow
GRT_NARROW := flow/narrow/grt.tcl flow/narrow/grt_repair.tcl flow/narrow/grt_clock.tcl flow/narrow/clock_layers.tcl
else
GRT_FLOW := flow
endif
$(eval $(call stamp,7_grt.odb,$(BUILD)/6_repair.odb $(FUNC_SDC) $(COMMON_TCL) flow/grt.tcl flow/grt_layers.tcl \
  flow/grt_repair.tcl flow/grt_clock.tcl flow/eco_clock.tcl flow/edit_procs.tcl $(GRT_NARROW)))
$(BUILD)/7_grt.odb: $(BUILD)/7_grt.odb.inputs
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/grt.log $(GRT_FLOW)/grt.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/grt_clock.log $(GRT_FLOW)/grt_clock.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/grt_repair.log $(GRT_FLOW)/grt_repair.tcl
$(eval $(call stamp,8_route.odb,$(BUILD)/7_grt.odb $(FUNC_SDC) $(COMMON_TCL) flow/drt.tcl flow/route_antennas.tcl flow/eco_retry.tcl))
$(BUILD)/8_route.odb: $(BUILD)/8_route.odb.inputs
	$(call RUN_STAGE,drt)
$(eval $(call stamp,8_eco.odb,$(BUILD)/8_route.odb $(FUNC_SDC) $(COMMON_TCL) flow/eco.tcl flow/eco_repair.tcl flow/eco_clock.tcl flow/edit_procs.tcl flow/sram_drivers.tcl flow/eco_route.tcl flow/eco_retry.tcl flow/timing_check.tcl flow/extract.tcl))
$(BUILD)/8_eco.odb: $(BUILD)/8_eco.odb.inputs
	$(call RUN_STAGE,eco)
$(eval $(call stamp,9_final.odb,$(BUILD)/8_eco.odb $(FUNC_SDC) $(COMMON_TCL) flow/final.tcl))
$(BUILD)/9_final.odb: $(BUILD)/9_final.odb.inputs
	$(call RUN_STAGE,final)
$(BUILD)/9_final.gds: $(BUILD)/9_final.odb flow/gds.sh
	flow/gds.sh $(BUILD)
	for corner in slow fast; do \
	  CHECK_STAGE=9_final CHECK_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(BUILD)/logs/timing_9_final_$$corner.log flow/timing_check.tcl || exit 1; \
	done
route: $(BUILD)/9_final.gds $(BUILD)/9_final.png

# checks of a placed database, the latest one by default
PLACED ?= $(lastword $(wildcard $(BUILD)/4_gpl.odb $(BUILD)/4_stitch.odb $(BUILD)/5_dpl.odb))
check-floorplan:
	PLACED_ODB=$(abspath $(PLACED)) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl

early:
	$(SIGNOFF) run signoff/gsic.toml --early $(PLACED)

clean:
	rm -rf $(BUILD)

# test cases of the top-level bench, from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# continuous integration: function checks beside the flow through scan stitching
ci:
	@mkdir -p build
	$(MAKE) ci-function > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$function; function_status=$$?; \
	cat build/ci_function.log; \
	test $$flow -eq 0 -a $$function_status -eq 0

ci-function:
	$(SIGNOFF) run signoff/gsic.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function

ci-flow:
	$(MAKE) test-sram-views
	$(MAKE) stitch THREADS=8 GPL_TIMING_DRIVEN=0
	$(MAKE) check-floorplan PLACED=$(BUILD)/4_stitch.odb
	$(MAKE) crossings
	$(SIGNOFF) run signoff/gsic.toml --early $(BUILD)/4_stitch.odb --out build/signoff/ci_early
	$(MAKE) floorplan BUILD=$(NARROW_BUILD) REVISION=narrow THREADS=8
	$(MAKE) compare-pins BASE_ODB=$(BUILD)/2_floorplan.odb NARROW_ODB=$(NARROW_BUILD)/2_floorplan.odb \
	  PINS_RST=build/pins_floorplan.rst

.PHONY: cases ci ci-function ci-flow test-sram-views

# the run-time SRAM views' own checks, on the kit's views and on bad copies of them
test-sram-views:
	tests/flow/sram_views_bad.sh build/sram_views_bad

# four-state check of the control outputs after reset, on the synthesized netlist by default
XPROP_NETLIST ?= $(BUILD)/1_synth.v
xprop: $(XPROP_NETLIST)
	NETLIST=$(abspath $(XPROP_NETLIST)) scripts/xprop.sh

# flops that the other clock reads and how the reset reaches them, on the synthesized netlist by default
CROSSINGS_NETLIST ?= $(BUILD)/1_synth.v
CROSSINGS_TABLE ?= $(BUILD)/reports/crossings.rst
crossings: $(CROSSINGS_NETLIST) $(BUILD)/sram/.done
	@mkdir -p $(BUILD)/logs $(dir $(CROSSINGS_TABLE))
	NETLIST=$(abspath $(CROSSINGS_NETLIST)) CROSSINGS_TABLE=$(abspath $(CROSSINGS_TABLE)) \
	  $(OPENROAD) -exit -no_init -threads 2 -log $(BUILD)/logs/crossings.log scripts/crossing_resets.tcl

.PHONY: crossings

# scan shift through every chain of a gate-level netlist
NETLIST ?= $(BUILD)/9_final.v
CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_SIM ?= build/scan_sim
scan-sim:
	$(PYTHON) scripts/scan_shift.py $(NETLIST) $(CHAINS) --work $(SCAN_SIM)

# the specification's targets on the routed database
ROUTED ?= $(BUILD)/9_final.odb
measure:
	@mkdir -p $(BUILD)/logs
	ROUTED_ODB=$(abspath $(ROUTED)) $(OPENROAD) -exit -no_init -threads 2 -log $(BUILD)/logs/measure_targets.log \
	  scripts/measure_targets.tcl

# routing demand of a global route by tile, from the guides in its database (a measurement)
GUIDE_ODB ?= $(BUILD)/7_grt.odb
guide-coverage:
	@mkdir -p $(BUILD)/logs
	GUIDE_ODB=$(abspath $(GUIDE_ODB)) $(OPENROAD) -exit -no_init -threads 2 -log $(BUILD)/logs/guide_coverage.log \
	  scripts/guide_coverage.tcl

.PHONY: guide-coverage

# pins of the narrowed revision against the base
BASE_ODB ?= build/flow/9_final.odb
NARROW_ODB ?= build/narrow/9_final.odb
PINS_RST ?= build/pins.rst
compare-pins:
	$(OPENROAD) -python -exit -no_init -threads 2 scripts/compare_pins.py $(BASE_ODB) $(NARROW_ODB) --rst $(PINS_RST)

.PHONY: compare-pins

# the narrowed revision, in its own build folder, from the base's stitched database
narrow:
	$(MAKE) route BUILD=$(NARROW_BUILD) REVISION=narrow

# own checks of a revision's final database and netlist, each run even when an earlier one fails
checks:
	status=0; \
	$(MAKE) check-floorplan PLACED=$(BUILD)/9_final.odb || status=1; \
	$(MAKE) crossings || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) xprop XPROP_NETLIST=$(BUILD)/9_final.v || status=1; \
	$(MAKE) scan-sim NETLIST=$(BUILD)/9_final.v SCAN_SIM=$(BUILD)/scan_sim || status=1; \
	exit $$status

# every result from a clean build folder: the base with its own checks, views and whole sign-off
# run, then the narrowed revision from the base's stitched database, the pin comparison, its
# views and its sign-off run. Each revision has the machine to itself.
SIGNOFF_THREADS ?= 12
signoff:
	rm -rf $(BASE_BUILD) $(NARROW_BUILD)
	status=0; \
	$(MAKE) route THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) views compare-views || status=1; \
	$(SIGNOFF) run signoff/gsic.toml -j $(SIGNOFF_THREADS) --out build/signoff/full || status=1; \
	$(MAKE) narrow THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) checks BUILD=$(NARROW_BUILD) REVISION=narrow || status=1; \
	$(MAKE) compare-pins || status=1; \
	$(MAKE) views compare-views BUILD=$(NARROW_BUILD) REVISION=narrow || status=1; \
	$(SIGNOFF) run signoff/gsic_narrow.toml -j $(SIGNOFF_THREADS) --out build/signoff/narrow || status=1; \
	exit $$status

# the README's layout picture, scaled down from the final stage's
picture: $(BUILD)/9_final.png
	convert $< -resize 640x -colors 64 runs/layout.png

.PHONY: xprop scan-sim measure signoff picture narrow checks

# views of the block for chip integration, from the final database by default. Like measure, they
# read the database as it stands and do not remake it. An unrouted database can stand in for a
# trial, without the GDS, through VIEW_STAGE and VIEW_PARASITICS=placement, which writes no SPEF.
VIEW_STAGE ?= 9_final
VIEW_PARASITICS ?= extract
VIEW_THREADS ?= 3
VIEW_CORNERS := slow typical fast
VIEWS := $(BUILD)/views
VIEW_RUN = VIEW_STAGE=$(VIEW_STAGE) VIEW_PARASITICS=$(VIEW_PARASITICS) $(2) \
  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(BUILD)/logs/$(1).log

views-folder:
	@test -f $(BUILD)/$(VIEW_STAGE).odb || { echo "views: no database $(BUILD)/$(VIEW_STAGE).odb"; exit 1; }
	@mkdir -p $(VIEWS) $(BUILD)/logs
views-gds: views-folder
	cp $(BUILD)/9_final.gds $(VIEWS)/gsic.gds
views-abstract: views-folder
	$(call VIEW_RUN,views_abstract) flow/abstract.tcl
views-constraints: views-folder
	for mode in func shift; do \
	  $(call VIEW_RUN,views_sdc_$$mode,VIEW_MODE=$$mode VIEW_CORNER=slow) flow/mode_sdc.tcl || exit 1; \
	done
views-timing: views-folder
	for corner in $(VIEW_CORNERS); do \
	  $(call VIEW_RUN,views_timing_$$corner,VIEW_CORNER=$$corner) flow/timing_model.tcl || exit 1; \
	done
views: views-gds views-abstract views-constraints views-timing

# each corner's timing view against the flat timing of the block at that corner, in one table
compare-views: views-folder
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call VIEW_RUN,compare_views_$$corner,VIEW_CORNER=$$corner) scripts/compare_views.tcl || status=1; \
	done; \
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/compare_$(corner).txt) > $(VIEWS)/compare.txt || status=1; \
	cat $(VIEWS)/compare.txt; \
	exit $$status

.PHONY: views-folder views-gds views-abstract views-constraints views-timing views compare-views
