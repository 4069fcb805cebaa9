SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
LANES ?= 7
THREADS := 8

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(CURDIR)/build/spgemm
export SDC_FILE := $(CURDIR)/constraints/spgemm.sdc
export RTL_FILES := $(sort $(wildcard $(CURDIR)/rtl/*.v))
export LANES
export TMPDIR := /tmp

BUILD := build/spgemm
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
OPENROAD := openroad -no_init -exit -threads $(THREADS)
# detailed routing runs alone, on 14 of the 15 cores
ROUTE_THREADS := 14
OPENROAD_ROUTE := openroad -no_init -exit -threads $(ROUTE_THREADS)
YOSYS := yosys

SETUP := flow/setup.tcl
VIEWS := $(BUILD)/views/spgemm.lef $(BUILD)/views/spgemm_ss.lib $(BUILD)/views/spgemm_ff.lib
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
SDC := constraints/spgemm.sdc
# timing of the final route, each mode and corner in a session of its own
ROUTE_CHECKS := $(foreach mode,func shift,$(foreach corner,ss ff,$(REPORTS)/route_check_$(mode)_$(corner).txt))

# Each stage depends on a digest of its sources, which is rewritten only when their content
# changes, so that a fresh checkout over a kept build folder redoes only the stages whose sources
# changed. Stages follow each other by date.
DIGESTS := $(BUILD)/digests
digest = $(DIGESTS)/$(1).sha256
SOURCES_synth := $(patsubst $(CURDIR)/%,%,$(RTL_FILES)) flow/synth.tcl
SOURCES_floorplan := $(SETUP) $(FLOORPLAN_SCRIPTS)
SOURCES_global_place := $(SDC) $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl
SOURCES_place := $(SDC) $(SETUP) flow/place.tcl flow/image.tcl
SOURCES_cts := $(SDC) $(SETUP) flow/cts.tcl flow/clock_gates.tcl flow/clock_repeat.tcl flow/clock_lvt.tcl flow/clock_mux_leg.tcl
SOURCES_route := $(SDC) $(SETUP) flow/route.tcl
SOURCES_route_repair := $(SDC) $(SETUP) flow/repair.tcl
SOURCES_routed_repair := $(SDC) $(SETUP) flow/repair.tcl flow/clock_lvt.tcl flow/v1_spacing.tcl
SOURCES_detail_route := $(SETUP) flow/detail_route.tcl flow/image.tcl
SOURCES_extract := $(SETUP) flow/extract.tcl
SOURCES_route_check := $(SDC) $(SETUP) flow/route_check.tcl
SOURCES_finish := $(SETUP) flow/finish.tcl flow/clock_lvt.tcl flow/image.tcl

.PHONY: FORCE
FORCE:
$(DIGESTS)/%.sha256: FORCE | $(DIGESTS)
	@sha256sum $(SOURCES_$*) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth floorplan place cts route route-repair final gds views ci-place check-floorplan clean-flow

synth: $(BUILD)/synth.v $(BUILD)/synth_cells.txt
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_detail.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
route-repair: $(BUILD)/5_4_shift.odb $(ROUTE_CHECKS)
final: $(BUILD)/final.odb $(BUILD)/final.gds
gds: $(BUILD)/final.gds
views: $(VIEWS)

$(BUILD) $(LOGS) $(REPORTS) $(DIGESTS):
	mkdir -p $@

# synthesis: the flat netlist, and a hierarchical copy for the cell count by unit
$(BUILD)/synth.v: $(call digest,synth) | $(LOGS)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null

$(BUILD)/synth_cells.txt: $(call digest,synth) | $(LOGS)
	SYNTH_HIERARCHICAL=1 $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth_cells.log > /dev/null

# floorplan: scan flops, outline, macros, pins, taps and grid
$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(call digest,floorplan) | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# global placement and scan chains
$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(call digest,global_place) | $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log

# repair, legal placement and the placement reports
$(BUILD)/3_detail.odb: $(BUILD)/3_place.odb $(call digest,place) | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	IMAGE_DB=$(BUILD_DIR)/3_detail.odb IMAGE_FILE=$(BUILD_DIR)/reports/place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/image.tcl > $(LOGS)/place_image.log 2>&1

# clock tree, with timing repair at SS and FF
$(BUILD)/4_cts.odb: $(BUILD)/3_detail.odb $(call digest,cts) | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# last repair and global routing
$(BUILD)/5_1_global_route.odb: $(BUILD)/4_cts.odb $(call digest,route) | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# repair on global-route parasitics, with incremental global routing of every changed net
$(BUILD)/5_2_repair.odb: $(BUILD)/5_1_global_route.odb $(call digest,route_repair) | $(LOGS) $(REPORTS)
	REPAIR_DB=5_1_global_route.odb REPAIR_OUT=5_2_repair.odb $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/gr_repair.log

# hold repair in shift mode, where the APB registers are on clk, one corner a session
$(BUILD)/5_2_shift_ss.odb: $(BUILD)/5_2_repair.odb $(call digest,route_repair) | $(LOGS) $(REPORTS)
	REPAIR_DB=5_2_repair.odb REPAIR_OUT=5_2_shift_ss.odb REPAIR_MODE=shift REPAIR_CORNER=ss \
	  $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/gr_shift_ss.log

$(BUILD)/5_2_shift.odb: $(BUILD)/5_2_shift_ss.odb $(call digest,route_repair) | $(LOGS) $(REPORTS)
	REPAIR_DB=5_2_shift_ss.odb REPAIR_OUT=5_2_shift.odb REPAIR_MODE=shift REPAIR_CORNER=ff \
	  $(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/gr_shift_ff.log

# detailed routing and the routed picture
$(BUILD)/5_route.odb: $(BUILD)/5_2_shift.odb $(call digest,detail_route) | $(LOGS) $(REPORTS)
	$(OPENROAD_ROUTE) flow/detail_route.tcl 2>&1 | tee $(LOGS)/detail_route.log
	IMAGE_DB=$(BUILD_DIR)/5_route.odb IMAGE_FILE=$(BUILD_DIR)/reports/route.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/image.tcl > $(LOGS)/route_image.log 2>&1

# Repair on the extracted parasitics of the routed database: functional repair first, with a
# detailed route of every signal wire, then shift-mode hold at SS and at FF, each routed
# incrementally where it changed a net, then extraction and timing of both modes to confirm.
# The final database comes from the last round.
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb $(call digest,extract) | $(LOGS)
	EXTRACT_DB=5_route.odb EXTRACT_SPEF=5_route.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_route.log

$(BUILD)/5_3_repair.odb: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(call digest,routed_repair) | $(LOGS) $(REPORTS)
	REPAIR_DB=5_route.odb REPAIR_SPEF=5_route.spef REPAIR_OUT=5_3_repair.odb \
	  $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(LOGS)/route_repair.log

$(BUILD)/5_3_repair.spef: $(BUILD)/5_3_repair.odb $(call digest,extract) | $(LOGS)
	EXTRACT_DB=5_3_repair.odb EXTRACT_SPEF=5_3_repair.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_repair.log

$(BUILD)/5_4_shift_ss.odb: $(BUILD)/5_3_repair.odb $(BUILD)/5_3_repair.spef $(call digest,routed_repair) | $(LOGS) $(REPORTS)
	REPAIR_DB=5_3_repair.odb REPAIR_SPEF=5_3_repair.spef REPAIR_OUT=5_4_shift_ss.odb REPAIR_MODE=shift REPAIR_CORNER=ss \
	  $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(LOGS)/route_shift_ss.log

$(BUILD)/5_4_shift_ss.spef: $(BUILD)/5_4_shift_ss.odb $(call digest,extract) | $(LOGS)
	EXTRACT_DB=5_4_shift_ss.odb EXTRACT_SPEF=5_4_shift_ss.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_shift_ss.log

$(BUILD)/5_4_shift.odb: $(BUILD)/5_4_shift_ss.odb $(BUILD)/5_4_shift_ss.spef $(call digest,routed_repair) | $(LOGS) $(REPORTS)
	REPAIR_DB=5_4_shift_ss.odb REPAIR_SPEF=5_4_shift_ss.spef REPAIR_OUT=5_4_shift.odb REPAIR_MODE=shift REPAIR_CORNER=ff \
	  $(OPENROAD_ROUTE) flow/repair.tcl 2>&1 | tee $(LOGS)/route_shift_ff.log

$(BUILD)/5_4_shift.spef: $(BUILD)/5_4_shift.odb $(call digest,extract) | $(LOGS)
	EXTRACT_DB=5_4_shift.odb EXTRACT_SPEF=5_4_shift.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_shift.log

$(ROUTE_CHECKS) &: $(BUILD)/5_4_shift.spef $(call digest,route_check) | $(LOGS)
	for mode in func shift; do for corner in ss ff; do \
	  CHECK_DB=5_4_shift.odb CHECK_SPEF=5_4_shift.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_OUT=route_check_$${mode}_$$corner.txt $(OPENROAD) flow/route_check.tcl 2>&1 \
	    | tee $(LOGS)/route_check_$${mode}_$$corner.log || exit 1; \
	done; done

# fill, final database, DEF and netlist
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/5_4_shift.odb $(ROUTE_CHECKS) $(call digest,finish) | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log
	IMAGE_DB=$(BUILD_DIR)/final.odb IMAGE_FILE=$(BUILD_DIR)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/image.tcl > $(LOGS)/final_image.log 2>&1

# parasitics of the final layout, for the own clock report
$(BUILD)/final.spef: $(BUILD)/final.odb $(call digest,extract) | $(LOGS)
	EXTRACT_DB=final.odb EXTRACT_SPEF=final.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract_final.log

# GDS with the platform's layer map, cells kept as instances. The .lyt names its LEFs relative
# to the DEF's folder, so it is generated beside final.def.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.def | $(LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=spgemm -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

# CI: through global placement, then constraints, macros and supplies
ci-place: $(BUILD)/3_place.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_DB=$(BUILD_DIR)/3_place.odb $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check_$$mode.log || exit 1; \
	done

FLOORPLAN_DB ?= $(BUILD)/3_place.odb

check-floorplan: $(FLOORPLAN_DB)
	CHECK_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(BUILD)

-include mk/verify.mk
include mk/checks.mk
-include model/model.mk
-include mk/eco.mk
-include mk/views.mk
