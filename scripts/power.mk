# Workload power of a layout at typical by group, unit and register enable, beside its sign-off run
# POWER_RUN is the sign-off run, POWER_DEF its layout and POWER_REGISTERS the register record of its netlist.
# Release 1.2: POWER_RUN=build/signoff/lowpower POWER_DEF=build/lowpower/pnr/final.def
#   POWER_REGISTERS=build/lowpower/synth/raw/registers.tsv POWER_OUT=build/power/after

POWER_RUN ?= $(BUILD)/signoff/eco
POWER_DEF ?= $(BUILD)/eco/final.def
POWER_OUT ?= $(BUILD)/power/before
POWER_REGISTERS ?= $(BUILD)/synth/registers.tsv
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_LABEL ?= $(POWER_DEF)
POWER_SPEF = $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_SDC = $(POWER_RUN)/power/ports.sdc
POWER_SIGNOFF = $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/power/clocks.log
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LEFS := $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(POWER_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
POWER_LIBS := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# The router has no sta::set_power_pin_activity, which sign-off's activity file calls on every pin, so OpenROAD
# stands in for it here (run record lowpower_before_1).
POWER_TOOL ?= openroad -exit -no_splash -threads 4
POWER_OWN_SETTERS ?= 0

# Shell steps, each with the activity file and the output folder: the inputs, the tool's run and the breakdown
define power_inputs
for file in $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) $(1) $(POWER_REGISTERS) $(POWER_SIGNOFF) $(POWER_LEFS) \
  $(POWER_LIBS) design.json; do \
  test -r $$file || { echo "power-breakdown FAIL: cannot read $$file"; exit 1; }; \
done; \
mkdir -p $(2)
endef

define power_tool
start=$$(date +%s); \
POWER_DEF=$(POWER_DEF) POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" POWER_SPEF=$(POWER_SPEF) \
  POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(1) POWER_OUT=$(2) POWER_OWN_SETTERS=$(POWER_OWN_SETTERS) \
  $(POWER_TOOL) -log $(2)/power.log scripts/power_breakdown.tcl > $(2)/power.out 2>&1; status=$$?; \
grep -E "^(step|activity set by|power FAIL)" $(2)/power.out; \
echo "power tool: exit $$status in $$(( $$(date +%s) - start )) s"; \
if [ $$status -ne 0 ] || ! grep -qx "power DONE" $(2)/power.out; then \
  tail -5 $(2)/power.out; echo "power-breakdown FAIL: the tool's run did not finish"; exit 1; \
fi
endef

define power_helper
python3 scripts/power_breakdown.py check-report $(2)/report_power.txt || exit 1; \
start=$$(date +%s); \
python3 scripts/power_breakdown.py breakdown --tool-out $(2) --run $(POWER_RUN) --activity $(1) \
  --registers $(POWER_REGISTERS) --design design.json --liberty $(POWER_LIBS) --label "$(POWER_LABEL)" \
  --out $(2) || exit 1; \
echo "power helper: $$(( $$(date +%s) - start )) s"
endef

define power_chain
$(call power_inputs,$(1),$(2)); \
python3 scripts/power_breakdown.py check-activity $(1) || exit 1; \
$(call power_tool,$(1),$(2)); \
$(call power_helper,$(1),$(2))
endef

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: scripts/power_breakdown.tcl scripts/power_breakdown.py
	@$(call power_chain,$(POWER_ACTIVITY),$(POWER_OUT))
	@sed -n '/^groups/,/^  leakage/p' $(POWER_OUT)/breakdown.txt
	@echo "power-breakdown: $(POWER_OUT)/breakdown.txt and $(POWER_OUT)/flops.txt"

# Each case must fail, and for its own reason. The activity file without its loop goes to the tool unchecked,
# so that the count of pins without an activity of their own has to stop it.
POWER_BAD_DIR := $(BUILD)/power/bad
POWER_BAD_CUT := tests/cases/power_activity_cut.tcl
POWER_BAD_NO_LOOP := tests/cases/power_activity_no_loop.tcl
POWER_BAD_NO_TOTAL := tests/cases/power_report_no_total.txt
POWER_BAD_REPORT_CUT := tests/cases/power_report_cut.txt

# Command, case name, the words that its failure must print
define power_expect_failure
if ( $(1) ) > $(POWER_BAD_DIR)/$(2).log 2>&1; then \
  cat $(POWER_BAD_DIR)/$(2).log; echo "power-breakdown-bad: the case $(2) passed"; exit 1; fi; \
grep -q "$(3)" $(POWER_BAD_DIR)/$(2).log || { cat $(POWER_BAD_DIR)/$(2).log; \
  echo "power-breakdown-bad: the case $(2) failed, but not with '$(3)'"; exit 1; }; \
echo "power-breakdown-bad: the case $(2) failed with '$(3)', as it must"
endef

power-breakdown-bad: scripts/power_breakdown.tcl scripts/power_breakdown.py $(POWER_BAD_CUT) $(POWER_BAD_NO_LOOP) \
  $(POWER_BAD_NO_TOTAL) $(POWER_BAD_REPORT_CUT)
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@$(call power_expect_failure,$(call power_chain,$(POWER_BAD_CUT),$(POWER_BAD_DIR)/cut),activity_cut,line not understood)
	@$(call power_expect_failure,$(call power_chain,$(POWER_BAD_DIR)/missing.tcl,$(POWER_BAD_DIR)/missing),activity_missing,cannot read $(POWER_BAD_DIR)/missing.tcl)
	@$(call power_expect_failure,python3 scripts/power_breakdown.py check-report $(POWER_BAD_NO_TOTAL),report_no_total,no Total line)
	@$(call power_expect_failure,python3 scripts/power_breakdown.py check-report $(POWER_BAD_REPORT_CUT),report_cut,line not understood)
	@$(call power_expect_failure,$(call power_inputs,$(POWER_BAD_NO_LOOP),$(POWER_BAD_DIR)/no_loop); \
	  $(call power_tool,$(POWER_BAD_NO_LOOP),$(POWER_BAD_DIR)/no_loop); \
	  $(call power_helper,$(POWER_BAD_NO_LOOP),$(POWER_BAD_DIR)/no_loop),activity_no_loop,have no activity of their own)
