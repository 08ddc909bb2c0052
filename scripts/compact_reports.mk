# Own reports of release 2.0's layout: the spare flip-flops and the rule of the clock trunks

COMPACT_REPORTS_DIR := $(BUILD)/compact/reports
COMPACT_REPORTS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
COMPACT_REPORTS_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
COMPACT_REPORTS_TECH_LEF := $(COMPACT_REPORTS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
COMPACT_REPORTS_LEFS := $(COMPACT_REPORTS_TECH_LEF) $(COMPACT_REPORTS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(COMPACT_REPORTS_KIT)/sg13g2_sram/lef/$(COMPACT_REPORTS_SRAM).lef
COMPACT_REPORTS_SLOW_LIBS := $(COMPACT_REPORTS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(COMPACT_REPORTS_KIT)/sg13g2_sram/lib/$(COMPACT_REPORTS_SRAM)_slow_1p08V_125C.lib
COMPACT_REPORTS_OPENROAD := openroad -exit -no_splash -threads 4

# Spare flip-flops and groups, on sign-off's slow SPEF once it exists and else on the placement estimate
SPARE_REPORT_DEF ?= $(BUILD)/compact/final.def
SPARE_REPORT_CHAINS ?= $(BUILD)/compact/pnr/chains.txt
SPARE_REPORT_SPEF ?= $(wildcard $(BUILD)/signoff/compact/parasitics/slow_1p08V_125C.spef)
SPARE_REPORT_SDC ?= constraints/func.sdc
SPARE_REPORT_OUT ?= $(COMPACT_REPORTS_DIR)/spare_report.txt

# One run: chain list, report
define spare_report
SPARE_DEF=$(SPARE_REPORT_DEF) SPARE_CHAINS=$(1) SPARE_SPEF=$(SPARE_REPORT_SPEF) SPARE_SDC=$(SPARE_REPORT_SDC) \
  SPARE_LEFS="$(COMPACT_REPORTS_LEFS)" SPARE_LIBS="$(COMPACT_REPORTS_SLOW_LIBS)" SPARE_OUT=$(2) \
  $(COMPACT_REPORTS_OPENROAD) -log $(2:.txt=.log) scripts/spare_report.tcl > /dev/null
endef

.PHONY: compact-spare-report compact-spare-report-case
compact-spare-report:
	@rm -f $(SPARE_REPORT_OUT)
	@mkdir -p $(dir $(SPARE_REPORT_OUT))
	@$(call spare_report,$(SPARE_REPORT_CHAINS),$(SPARE_REPORT_OUT)); \
	  status=$$?; test -f $(SPARE_REPORT_OUT) && cat $(SPARE_REPORT_OUT) || tail -5 $(SPARE_REPORT_OUT:.txt=.log); \
	  exit $$status

# The report must fail on the chain list without one spare flip-flop's line, on that flip-flop and on the length of
# its chain alone
SPARE_CASE ?= tests/cases/spare_chain_missing.sed
SPARE_CASE_FLOP ?= spare_west_0_sdfrbp_1
SPARE_CASE_CHAINS := $(COMPACT_REPORTS_DIR)/spare_chain_missing.txt
SPARE_CASE_OUT := $(COMPACT_REPORTS_DIR)/spare_chain_missing_report.txt

compact-spare-report-case:
	@mkdir -p $(COMPACT_REPORTS_DIR)
	@rm -f $(SPARE_CASE_CHAINS) $(SPARE_CASE_OUT)
	sed -f $(SPARE_CASE) $(SPARE_REPORT_CHAINS) > $(SPARE_CASE_CHAINS)
	@test $$(wc -l < $(SPARE_CASE_CHAINS)) -eq $$(( $$(wc -l < $(SPARE_REPORT_CHAINS)) - 1 )) || \
	  { echo "spare report case: $(SPARE_CASE) did not take exactly one line out of $(SPARE_REPORT_CHAINS)"; exit 1; }
	@if $(call spare_report,$(SPARE_CASE_CHAINS),$(SPARE_CASE_OUT)); then \
	  cat $(SPARE_CASE_OUT); echo "spare report passed a spare flip-flop missing from the chain list"; exit 1; fi
	@grep -q "^spare-report FAIL $(SPARE_CASE_FLOP): on no chain of " $(SPARE_CASE_OUT) || \
	  { cat $(SPARE_CASE_OUT) 2>/dev/null || tail -5 $(SPARE_CASE_OUT:.txt=.log); \
	    echo "spare report failed the case, but not on the missing flip-flop"; exit 1; }
	@if grep "^spare-report FAIL " $(SPARE_CASE_OUT) | grep -v \
	    -e "FAIL $(SPARE_CASE_FLOP): on no chain of " -e "FAIL chain [0-9]*: the chain list gives "; then \
	  echo "spare report failed the case on more than the missing flip-flop"; exit 1; fi
	@grep "^spare-report FAIL" $(SPARE_CASE_OUT)
	@echo "spare report failed the bad case, as it must"

# Nets that take the trunks' rule, against the trunk nets that the route rules stage lists
CLOCK_RULES_DEF ?= $(BUILD)/compact/final.def
CLOCK_RULES_NAME ?= clock_trunk
CLOCK_RULES_EXPECT ?= $(BUILD)/compact/pnr/reports/6_route_rules.txt
CLOCK_RULES_OUT ?= $(COMPACT_REPORTS_DIR)/clock_rules.txt
# Expected nets that a later stage took out, where a release's ECO writes them (none in 2.0)
CLOCK_RULES_REMOVED ?=

define clock_rules_report
python3 scripts/clock_rules_report.py $(1) $(CLOCK_RULES_NAME) --lef $(COMPACT_REPORTS_TECH_LEF) \
  --expect $(CLOCK_RULES_EXPECT) $(if $(CLOCK_RULES_REMOVED),--removed $(CLOCK_RULES_REMOVED)) --out $(2)
endef

.PHONY: compact-clock-rules compact-clock-rules-case
compact-clock-rules:
	@rm -f $(CLOCK_RULES_OUT)
	@mkdir -p $(dir $(CLOCK_RULES_OUT))
	@$(call clock_rules_report,$(CLOCK_RULES_DEF),$(CLOCK_RULES_OUT))

# The report must fail on the routed DEF with the rule taken off the net of the core_clk port, naming that net alone
CLOCK_RULES_CASE := tests/cases/clock_rules_unruled.sed
CLOCK_RULES_CASE_DEF := $(COMPACT_REPORTS_DIR)/clock_rules_unruled.def
CLOCK_RULES_CASE_OUT := $(COMPACT_REPORTS_DIR)/clock_rules_unruled.txt

compact-clock-rules-case:
	@mkdir -p $(COMPACT_REPORTS_DIR)
	@rm -f $(CLOCK_RULES_CASE_DEF) $(CLOCK_RULES_CASE_OUT)
	sed -f $(CLOCK_RULES_CASE) $(CLOCK_RULES_DEF) > $(CLOCK_RULES_CASE_DEF)
	@test $$(grep -c "+ NONDEFAULTRULE $(CLOCK_RULES_NAME)\b" $(CLOCK_RULES_CASE_DEF)) -eq \
	  $$(( $$(grep -c "+ NONDEFAULTRULE $(CLOCK_RULES_NAME)\b" $(CLOCK_RULES_DEF)) - 1 )) || \
	  { rm -f $(CLOCK_RULES_CASE_DEF); echo "clock rules case: $(CLOCK_RULES_CASE) did not take the rule off one net"; exit 1; }
	@if $(call clock_rules_report,$(CLOCK_RULES_CASE_DEF),$(CLOCK_RULES_CASE_OUT)) > /dev/null; then \
	  rm -f $(CLOCK_RULES_CASE_DEF); tail -3 $(CLOCK_RULES_CASE_OUT); \
	  echo "clock rules report passed a trunk net without the rule"; exit 1; fi
	@rm -f $(CLOCK_RULES_CASE_DEF)
	@grep -q "^clock-rules FAIL net core_clk: does not take $(CLOCK_RULES_NAME) (rule none)$$" $(CLOCK_RULES_CASE_OUT) || \
	  { tail -5 $(CLOCK_RULES_CASE_OUT) 2>/dev/null; echo "clock rules report failed the case, but not on core_clk"; exit 1; }
	@if grep "^clock-rules FAIL " $(CLOCK_RULES_CASE_OUT) | grep -v "FAIL net core_clk: does not take "; then \
	  echo "clock rules report failed the case on more than core_clk"; exit 1; fi
	@grep "^clock-rules FAIL" $(CLOCK_RULES_CASE_OUT)
	@echo "clock rules report failed the bad case, as it must"
