ECO := $(BUILD)/eco
ECO_LOGS := $(ECO)/logs
ECO_REPORTS := $(ECO)/reports
ECO_DIGESTS := $(ECO)/digests
ECO_SDC := $(ECO)/spgemm_eco.sdc
# 6 threads beside the base's sign-off run on 8 cores
ECO_THREADS ?= 6
ECO_OPENROAD := openroad -no_init -exit -threads $(ECO_THREADS)
ECO_SIGNOFF_CORES ?= 8
ECO_CHECKS := build/checks/spgemm_eco
SOURCES_eco := $(SDC) eco/spgemm_eco.sdc.patch $(SETUP) flow/eco.tcl flow/v1_spacing.tcl flow/image.tcl

.PHONY: eco eco-signoff eco-checks eco-interface

eco: $(ECO)/final.odb $(ECO)/final.gds

# The own checks' sub-make names the ECO's log folder as LOGS, which the Makefile then makes.
$(ECO) $(ECO_REPORTS) $(ECO_DIGESTS) $(filter-out $(LOGS),$(ECO_LOGS)):
	mkdir -p $@

# The ECO keeps digests of its own, so that it writes nothing into the base's build folder.
$(ECO_DIGESTS)/%.sha256: FORCE | $(ECO_DIGESTS)
	@sha256sum $(SOURCES_$*) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Written through standard output: patch refuses an output path that passes a symbolic link.
# Like a digest, it is replaced only when its content changes, so that a new checkout does not
# route the ECO again.
$(ECO_SDC): $(SDC) eco/spgemm_eco.sdc.patch | $(ECO)
	patch -s -o - $(SDC) eco/spgemm_eco.sdc.patch > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The start is a copy of the base's final database, renewed only when that changes. It is
# compared rather than made a prerequisite, so that make never runs a base stage from here.
$(ECO)/start.odb: FORCE | $(ECO)
	@test -f $(BUILD)/final.odb || { echo "$(BUILD)/final.odb is missing: the base is not finished"; exit 1; }
	@cmp -s $(BUILD)/final.odb $@ || cp $(BUILD)/final.odb $@

# pin move, repair with the clock tree frozen, incremental routing, fill, and the picture
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/start.odb $(ECO_SDC) $(ECO_DIGESTS)/eco.sha256 | $(ECO_LOGS)
	ECO_DIR=$(BUILD_DIR)/eco SDC_FILE=$(abspath $(ECO_SDC)) $(ECO_OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log
	IMAGE_DB=$(BUILD_DIR)/eco/final.odb IMAGE_FILE=$(BUILD_DIR)/eco/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(ECO_OPENROAD) flow/image.tcl > $(ECO_LOGS)/final_image.log 2>&1

# GDS as for the base, with the .lyt beside the ECO's DEF
$(ECO)/final.gds: $(ECO)/final.def | $(ECO_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(ECO)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=spgemm -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/gds.log

# parasitics of the start and of the ECO, for the clock report and the ECO limits
$(ECO)/start.spef: $(ECO)/start.odb $(ECO_DIGESTS)/extract.sha256 | $(ECO_LOGS)
	EXTRACT_DB=eco/start.odb EXTRACT_SPEF=eco/start.spef $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_start.log

$(ECO)/final.spef: $(ECO)/final.odb $(ECO_DIGESTS)/extract.sha256 | $(ECO_LOGS)
	EXTRACT_DB=eco/final.odb EXTRACT_SPEF=eco/final.spef $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_final.log

# The sign-off run stands on a line of its own, as in the base's target, and its status is kept
# so that the own checks run after a failed verdict too.
eco-signoff: eco $(ECO)/start.spef $(ECO)/final.spef
	signoff run signoff/spgemm_eco.toml --record -j $(ECO_SIGNOFF_CORES) --out build/signoff/spgemm_eco; \
	  echo $$? > $(ECO)/signoff_status
	$(MAKE) -k eco-checks; echo $$? > $(ECO)/checks_status
	exit $$(( $$(cat $(ECO)/signoff_status) || $$(cat $(ECO)/checks_status) ))

# slack of the C and R paths on the start and on the ECO, extracted, under the ECO's budgets
eco-interface: $(ECO)/start.spef $(ECO)/final.spef $(ECO_SDC)
	@mkdir -p $(ECO_CHECKS)
	@for side in start final; do for corner in ss ff; do \
	  INTERFACE_DB=$(ECO)/$$side.odb INTERFACE_SPEF=$(ECO)/$$side.spef INTERFACE_CORNER=$$corner \
	    INTERFACE_OUT=$(ECO_CHECKS)/interface_$${side}_$$corner.txt SDC_FILE=$(abspath $(ECO_SDC)) \
	    $(CHECKS_OPENROAD) flow/eco_interface.tcl > $(ECO_CHECKS)/interface_$${side}_$$corner.log 2>&1 & \
	done; done; wait
	@cd $(ECO_CHECKS) && head -n 100 interface_start_ss.txt interface_start_ff.txt interface_final_ss.txt interface_final_ff.txt

# the own checks on the ECO, with the checks' own variables; logs stay out of the base's folder
eco-checks: eco $(ECO)/start.spef $(ECO)/final.spef
	$(MAKE) -k CHECKS_DIR=$(ECO_CHECKS) LOGS=$(ECO_LOGS) THREADS=$(ECO_THREADS) \
	  SCAN_NETLIST=$(ECO)/final.v XCHECK_NETLIST=$(ECO)/final.v VT_DESIGN=$(ECO)/final.odb \
	  CTS_ODB=$(ECO)/final.odb CTS_SPEF=$(ECO)/final.spef FLOORPLAN_DB=$(ECO)/final.odb PIN_MAP=eco JUDGE_UTILIZATION=0 \
	  BASE_ODB=$(ECO)/start.odb BASE_SPEF=$(ECO)/start.spef ECO_ODB=$(ECO)/final.odb ECO_SPEF=$(ECO)/final.spef \
	  scan-shift xcheck vt-mix clock-report check-floorplan eco-limits eco-interface
