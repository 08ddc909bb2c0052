# Own checks of release 2.1's layout, mostly release 2.0's checks pointed at 2.1's files

SPEED_OWN_DIR := $(SPEED_DIR)/own
SPEED_SIGNOFF_RUN := $(BUILD)/signoff/speed
SPEED_AT_115_SIGNOFF_RUN := $(BUILD)/signoff/speed_at_115
SPEED_STAGE_LOGS := $(foreach stage,$(COMPACT_STAGES),$(SPEED_PNR_DIR)/logs/$(stage).log)
SPEED_ECO_LOGS := $(foreach stage,1_setup 2_hold 2_shift,$(SPEED_DIR)/logs/$(stage).log)

# Equivalence of the final netlist with its chains against the patched RTL, the shift through every chain and
# the four-state reset run of the patched RTL
.PHONY: speed-equiv speed-scan-shift speed-reset-x
speed-equiv:
	$(MAKE) --no-print-directory speed-equiv-layout SPEED_EQUIV_NETLIST=$(SPEED_DIR)/final.v SPEED_EQUIV_NAME=final

speed-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_SHIFT_NETLIST=$(SPEED_DIR)/final.v \
	  SCAN_SHIFT_CHAINS=$(SPEED_PNR_DIR)/chains.txt OWN_DIR=$(SPEED_OWN_DIR)

speed-reset-x: $(SPEED_SRC)/patched
	$(MAKE) --no-print-directory reset-x reset-x-bad RTL_FILES="$(SPEED_RTL)" TB_BUILD=$(SPEED_DIR)/tb

# Placed density of every band and channel: after placement against 68% in the ingress bands and 63% in the
# channels and the north band, and on the final layout against 72%, with the floorplan's other items. A limit
# under the placed density must fail.
SPEED_CHECK_SETTINGS := flow/settings/compact.tcl flow/settings/speed.tcl
speed_check_floorplan = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(SPEED_PNR_DIR)/2_scan_swap.def \
  CHECK_OVERRIDES="$(SPEED_CHECK_SETTINGS) $(4)" CHECK_ITEMS="$(2)" $(OWN_OPENROAD) -log $(3) scripts/check_floorplan.tcl

.PHONY: speed-check-floorplan speed-check-floorplan-case
speed-check-floorplan: scripts/check_floorplan.tcl
	@mkdir -p $(SPEED_OWN_DIR)
	$(call speed_check_floorplan,$(SPEED_PNR_DIR)/5_place.def,utilization keepouts pins macros bands layers,$(SPEED_OWN_DIR)/floorplan_place.log,flow/settings/speed_placement_limits.tcl) > /dev/null
	@grep -E "^(utilization|keepouts|pins|macros|bands|layers) " $(SPEED_OWN_DIR)/floorplan_place.log
	$(call speed_check_floorplan,$(SPEED_DIR)/final.def,bands pins layers,$(SPEED_OWN_DIR)/floorplan_final.log,) > /dev/null
	@grep -E "^(pins|bands|layers) " $(SPEED_OWN_DIR)/floorplan_final.log

speed-check-floorplan-case: scripts/check_floorplan.tcl tests/cases/density_limit_under.tcl
	@mkdir -p $(SPEED_OWN_DIR)
	@if $(call speed_check_floorplan,$(SPEED_PNR_DIR)/5_place.def,bands,$(SPEED_OWN_DIR)/floorplan_case.log,flow/settings/speed_placement_limits.tcl tests/cases/density_limit_under.tcl) \
	  > /dev/null; then echo "speed-check-floorplan-case: a band over its limit passed"; exit 1; fi
	@grep -q '^bands .*FAIL west ' $(SPEED_OWN_DIR)/floorplan_case.log \
	  || { grep "^bands" $(SPEED_OWN_DIR)/floorplan_case.log; echo "speed-check-floorplan-case: failed for another reason"; exit 1; }
	@grep '^bands .*FAIL' $(SPEED_OWN_DIR)/floorplan_case.log
	@echo "speed-check-floorplan-case: the west band over a limit under its density failed, as it must"

# Hold buffers within 8% of the standard-cell area, nothing on TopMetal2, utilization, and hold buffers by endpoint
# class and stage
.PHONY: speed-check-hold-buffers speed-check-topmetal2 speed-utilization speed-hold-report
speed-check-hold-buffers:
	@mkdir -p $(SPEED_OWN_DIR)
	tclsh scripts/hold_buffers.tcl $(SPEED_DIR)/final.def $(SC_LEF) $(ADDITIONAL_LEFS) \
	  -prefix hold -prefix eco_hold $(foreach log,$(SPEED_STAGE_LOGS) $(SPEED_ECO_LOGS),-log $(log)) \
	  > $(SPEED_OWN_DIR)/hold_buffers.txt; status=$$?; cat $(SPEED_OWN_DIR)/hold_buffers.txt; exit $$status

speed-check-topmetal2:
	tclsh scripts/check_topmetal2.tcl $(SPEED_DIR)/final.def $(SPEED_DIR)/final.gds

speed-utilization:
	$(MAKE) --no-print-directory utilization UTILIZATION_DEF=$(SPEED_DIR)/final.def OWN_DIR=$(SPEED_OWN_DIR)

speed-hold-report:
	$(MAKE) --no-print-directory hold-report HOLD_REPORT_DEF=$(SPEED_DIR)/final.def \
	  HOLD_REPORT_STAGES="$(COMPACT_STAGES)" HOLD_REPORT_LOGS="$(SPEED_STAGE_LOGS) $(SPEED_ECO_LOGS)" \
	  HOLD_REPORT_PREFIXES="hold eco_hold" HOLD_REPORT_OUT=$(SPEED_OWN_DIR)/hold_report.txt

# Spare groups and the trunks' rule
SPEED_REPORT_VARS = SPARE_REPORT_DEF=$(SPEED_DIR)/final.def SPARE_REPORT_CHAINS=$(SPEED_PNR_DIR)/chains.txt \
  SPARE_REPORT_SPEF=$(wildcard $(SPEED_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef) \
  SPARE_REPORT_SDC=constraints/func_125mhz.sdc SPARE_REPORT_OUT=$(SPEED_OWN_DIR)/spare_report.txt \
  CLOCK_RULES_DEF=$(SPEED_DIR)/final.def CLOCK_RULES_EXPECT=$(SPEED_PNR_DIR)/reports/6_route_rules.txt \
  CLOCK_RULES_OUT=$(SPEED_OWN_DIR)/clock_rules.txt COMPACT_REPORTS_DIR=$(SPEED_OWN_DIR) \
  CLOCK_RULES_REMOVED=$(SPEED_DIR)/reports/1_setup_removed_clock_nets.txt \
  SPARE_CASE=tests/cases/spare_chain_missing_middle.sed SPARE_CASE_FLOP=spare_middle_2_sdfrbp_1

.PHONY: speed-spare-report speed-spare-report-case speed-clock-rules speed-clock-rules-case
speed-spare-report speed-spare-report-case speed-clock-rules speed-clock-rules-case:
	$(MAKE) --no-print-directory $(subst speed-,compact-,$@) $(SPEED_REPORT_VARS)

# A net listed as taken out by the ECO while the DEF still holds it must fail the report: core_clk's port net
.PHONY: speed-clock-rules-removed-case
speed-clock-rules-removed-case: scripts/clock_rules_report.py tests/cases/clock_rules_removed_present.txt
	@mkdir -p $(SPEED_OWN_DIR)
	@if python3 scripts/clock_rules_report.py $(SPEED_DIR)/final.def clock_trunk --lef $(COMPACT_REPORTS_TECH_LEF) \
	  --expect $(SPEED_PNR_DIR)/reports/6_route_rules.txt --removed tests/cases/clock_rules_removed_present.txt \
	  --out $(SPEED_OWN_DIR)/clock_rules_removed_case.txt > /dev/null; then \
	  echo "speed-clock-rules-removed-case: a net listed as taken out but still routed passed"; exit 1; fi
	@grep -q "^clock-rules FAIL net core_clk: listed as taken out, but still in the DEF$$" \
	  $(SPEED_OWN_DIR)/clock_rules_removed_case.txt || { tail -3 $(SPEED_OWN_DIR)/clock_rules_removed_case.txt; \
	  echo "speed-clock-rules-removed-case: failed for another reason"; exit 1; }
	@echo "speed-clock-rules-removed-case: core_clk listed as taken out failed, as it must"

# Insertion of each clock at three corners on sign-off's parasitics, and each clock's mean within 50 ps of release
# 2.0's at every corner (signoff_7), since the port budgets count from it; the same with 2.0's core_clk 0.1 ns
# earlier must fail
SPEED_INSERTION_REFERENCE := core_clk=1.807,1.169,0.800 rx_clk=1.528,1.003,0.697 axi_clk=1.744,1.091,0.743

.PHONY: speed-insertion speed-insertion-bounds speed-insertion-bounds-case
speed-insertion:
	$(MAKE) --no-print-directory clock-insertion INSERTION_DEF=$(SPEED_DIR)/final.def \
	  INSERTION_SPEF_DIR=$(SPEED_SIGNOFF_RUN)/parasitics INSERTION_SIGNOFF=$(SPEED_SIGNOFF_RUN)/report.json \
	  INSERTION_SDC=constraints/func_125mhz.sdc INSERTION_OUT=$(SPEED_OWN_DIR)/clock_insertion.txt

speed-insertion-bounds: scripts/insertion_bounds.py
	python3 scripts/insertion_bounds.py $(SPEED_SIGNOFF_RUN)/report.json $(SPEED_OWN_DIR)/clock_insertion.txt \
	  $(addprefix --reference ,$(SPEED_INSERTION_REFERENCE))

speed-insertion-bounds-case: scripts/insertion_bounds.py tests/cases/insertion_reference_2.0_shifted.txt
	@if python3 scripts/insertion_bounds.py $(SPEED_SIGNOFF_RUN)/report.json $(SPEED_OWN_DIR)/clock_insertion.txt \
	  $$(grep -v '^#' tests/cases/insertion_reference_2.0_shifted.txt | sed 's/^/--reference /') \
	  > $(SPEED_OWN_DIR)/insertion_case.log; then \
	  echo "speed-insertion-bounds-case: a core_clk 0.1 ns off passed"; exit 1; fi
	@grep -q "^FAIL core_clk at slow" $(SPEED_OWN_DIR)/insertion_case.log \
	  || { cat $(SPEED_OWN_DIR)/insertion_case.log; echo "speed-insertion-bounds-case: failed for another reason"; exit 1; }
	@echo "speed-insertion-bounds-case: a core_clk 0.1 ns off failed, as it must"

# The final timing on the corner extraction against sign-off's, at each grade
.PHONY: speed-final-timing speed-final-timing-115
speed-final-timing:
	$(MAKE) --no-print-directory final-corner-timing FINAL_TIMING_DEF=$(SPEED_DIR)/final.def \
	  FINAL_TIMING_DIR=$(SPEED_DIR)/reports FINAL_TIMING_SDC_func=constraints/func_125mhz.sdc \
	  $(if $(wildcard $(SPEED_SIGNOFF_RUN)/report.json),FINAL_TIMING_SIGNOFF=$(SPEED_SIGNOFF_RUN)/report.json)

speed-final-timing-115:
	$(MAKE) --no-print-directory final-corner-timing FINAL_TIMING_DEF=$(SPEED_DIR)/final.def \
	  FINAL_TIMING_DIR=$(SPEED_DIR)/reports_115 FINAL_TIMING_SPEF_DIR=$(SPEED_DIR)/reports/final_corner_spef \
	  FINAL_TIMING_SDC_func=constraints/func_125mhz_at_115.sdc \
	  $(if $(wildcard $(SPEED_AT_115_SIGNOFF_RUN)/report.json),FINAL_TIMING_SIGNOFF=$(SPEED_AT_115_SIGNOFF_RUN)/report.json)

# Current density on the supply grid of 2.1, and its cases on 2.1's layout and sign-off run. Release 2.0's check
# (compact-current-density) reads 2.0's release run, which this build does not make.
.PHONY: speed-current-density-checks
speed-current-density-checks:
	$(MAKE) --no-print-directory speed-current-density CURRENT_DENSITY_DEF=$(SPEED_DIR)/final.def \
	  CURRENT_DENSITY_IR=$(SPEED_SIGNOFF_RUN)/ir
	$(MAKE) --no-print-directory current-density-case CURRENT_DENSITY_CASE_DEF=$(SPEED_DIR)/final.def \
	  CURRENT_DENSITY_RUN=$(abspath $(SPEED_SIGNOFF_RUN))
