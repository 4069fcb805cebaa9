CHECKS_DIR ?= build/checks
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad -no_init -no_splash -exit

SCAN_NETLIST ?= build/spgemm/final.v
SCAN_CHAINS ?= build/spgemm/scan_chains_tree.txt
XCHECK_NETLIST ?= build/spgemm/synth.v
VT_DESIGN ?= build/spgemm/final.odb
CTS_ODB ?= build/spgemm/4_cts.odb
CTS_SPEF ?=
BASE_ODB ?= build/spgemm/final.odb
BASE_SPEF ?=
ECO_ODB ?= build/spgemm/eco/final.odb
ECO_SPEF ?=

# openroad prints the liberty warnings first, so only the check's own lines are shown
define show_check
status=$$?; if grep -q '^$(1):' $(2); then sed -n '/^$(1):/,$$p' $(2); else tail -20 $(2); fi; exit $$status
endef

.PHONY: scan-shift xcheck vt-mix clock-report eco-limits

scan-shift:
	$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan

xcheck:
	$(CHECKS_PYTHON) scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST) --out $(CHECKS_DIR)/xcheck

vt-mix:
	@mkdir -p $(CHECKS_DIR)
	@$(if $(filter %.odb,$(VT_DESIGN)),ODB,NETLIST)=$(VT_DESIGN) \
	  $(CHECKS_OPENROAD) scripts/vt_mix.tcl > $(CHECKS_DIR)/vt_mix.log 2>&1; $(call show_check,vt_mix,$(CHECKS_DIR)/vt_mix.log)

clock-report:
	@mkdir -p $(CHECKS_DIR)
	@ODB=$(CTS_ODB) SPEF=$(CTS_SPEF) \
	  $(CHECKS_OPENROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report.log 2>&1; $(call show_check,clock_report,$(CHECKS_DIR)/clock_report.log)

eco-limits:
	@mkdir -p $(CHECKS_DIR)
	@BASE_ODB=$(BASE_ODB) ODB=$(ECO_ODB) BASE_SPEF=$(BASE_SPEF) SPEF=$(ECO_SPEF) OUT=$(CHECKS_DIR)/eco \
	  $(CHECKS_OPENROAD) scripts/eco_limits.tcl > $(CHECKS_DIR)/eco_limits.log 2>&1; $(call show_check,eco_limits,$(CHECKS_DIR)/eco_limits.log)
