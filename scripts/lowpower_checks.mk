# Own checks for the clock gating of release 1.2, run on any layout by its variables

LOWPOWER_CHECKS_DIR := $(BUILD)/lp_checks
LOWPOWER_CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LOWPOWER_CHECKS_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
LOWPOWER_CHECKS_LEFS := $(addprefix $(LOWPOWER_CHECKS_KIT)/,sg13g2_stdcell/lef/sg13g2_tech.lef \
  sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_sram/lef/$(LOWPOWER_CHECKS_SRAM).lef)
LOWPOWER_CHECKS_TYP_LIBS := $(addprefix $(LOWPOWER_CHECKS_KIT)/,sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  sg13g2_sram/lib/$(LOWPOWER_CHECKS_SRAM)_typ_1p20V_25C.lib)
LOWPOWER_CHECKS_SLOW_LIBS := $(addprefix $(LOWPOWER_CHECKS_KIT)/,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  sg13g2_sram/lib/$(LOWPOWER_CHECKS_SRAM)_slow_1p08V_125C.lib)
LOWPOWER_CHECKS_OPENROAD := openroad -exit -no_splash -threads 4

# Clock gate outputs: fanout, and clock slew at typical and at slow behind every gate
# GATE_SPEF (typical) and GATE_SLOW_SPEF are given together, or neither for the placement estimate.
GATE_DEF ?= $(BUILD)/lowpower/pnr/6_cts.def
GATE_SPEF ?=
GATE_SLOW_SPEF ?=
GATE_SDC ?= constraints/func.sdc
GATE_OUT ?= $(LOWPOWER_CHECKS_DIR)/gate_outputs.txt

# One run of the gate check: DEF, SDC, typical SPEF and slow SPEF or nothing, report
define gate_outputs
GATE_DEF=$(1) GATE_SDC=$(2) GATE_SPEF=$(3) GATE_SLOW_SPEF=$(5) GATE_OUT=$(4) GATE_LIBS="$(LOWPOWER_CHECKS_TYP_LIBS)" \
  GATE_SLOW_LIBS="$(LOWPOWER_CHECKS_SLOW_LIBS)" GATE_LEFS="$(LOWPOWER_CHECKS_LEFS)" \
  $(LOWPOWER_CHECKS_OPENROAD) -log $(4:.txt=.log) scripts/check_gate_outputs.tcl > /dev/null
endef

.PHONY: check-gate-outputs check-gate-outputs-case
check-gate-outputs:
	@rm -f $(GATE_OUT)
	@mkdir -p $(dir $(GATE_OUT))
	$(call gate_outputs,$(GATE_DEF),$(GATE_SDC),$(GATE_SPEF),$(GATE_OUT),$(GATE_SLOW_SPEF)); \
	  status=$$?; test -f $(GATE_OUT) && cat $(GATE_OUT) || tail -5 $(GATE_OUT:.txt=.log); exit $$status

# The check must fail on one gate that drives twelve flip-flops far apart with no buffer tree, and on a gate whose
# buffer meets the limit at typical but not on its slow parasitics
GATE_CASE_OUT := $(LOWPOWER_CHECKS_DIR)/gate_outputs_case.txt
GATE_SLOW_CASE := tests/cases/gate_outputs_slow
GATE_SLOW_CASE_OUT := $(LOWPOWER_CHECKS_DIR)/gate_outputs_slow_case.txt

check-gate-outputs-case:
	@mkdir -p $(LOWPOWER_CHECKS_DIR)
	@rm -f $(GATE_CASE_OUT) $(GATE_SLOW_CASE_OUT)
	@if $(call gate_outputs,tests/cases/gate_outputs_fanout.def,tests/cases/gate_outputs_fanout.sdc,,$(GATE_CASE_OUT)); then \
	  cat $(GATE_CASE_OUT); echo "gate output check passed a gate with twelve loads and no tree"; exit 1; fi
	@grep -q "GCLK net .* has 12 loads and no buffer tree" $(GATE_CASE_OUT) || \
	  { cat $(GATE_CASE_OUT) 2>/dev/null || tail -5 $(GATE_CASE_OUT:.txt=.log); \
	    echo "gate output check failed the case, but not on its fanout"; exit 1; }
	@grep "^violation" $(GATE_CASE_OUT)
	@echo "gate output check failed the bad case, as it must"
	@if $(call gate_outputs,$(GATE_SLOW_CASE).def,$(GATE_SLOW_CASE).sdc,$(GATE_SLOW_CASE)_typ.spef,$(GATE_SLOW_CASE_OUT),$(GATE_SLOW_CASE)_slow.spef); then \
	  cat $(GATE_SLOW_CASE_OUT); echo "gate output check passed a clock slew over the limit at slow"; exit 1; fi
	@grep -q "^violation .*: clock slew .* at slow_1p08V_125C (limit 225)" $(GATE_SLOW_CASE_OUT) || \
	  { cat $(GATE_SLOW_CASE_OUT) 2>/dev/null || tail -5 $(GATE_SLOW_CASE_OUT:.txt=.log); \
	    echo "gate output check failed the slow case, but not on its slew at slow"; exit 1; }
	@if grep "^violation" $(GATE_SLOW_CASE_OUT) | grep -v " at slow_1p08V_125C (limit 225)$$"; then \
	  echo "gate output check failed the slow case on more than its slew at slow"; exit 1; fi
	@grep "^worst slew" $(GATE_SLOW_CASE_OUT)
	@echo "gate output check failed the slow case at slow alone, as it must"

# Hold buffers by endpoint class and stage
# Each log names a stage whose DEF lies one folder up from it. The stages are those of release 1.2; the 1.0 flow
# has neither 6_restitch nor 6_spares, and the ECO's logs follow those of the flow that it starts from.
HOLD_REPORT_DEF ?= $(BUILD)/lowpower/pnr/final.def
HOLD_REPORT_STAGES ?= 5_place 6_cts 6_restitch 6_spares 7_grt 8_route 8_shift
HOLD_REPORT_LOGS ?= $(foreach stage,$(HOLD_REPORT_STAGES),$(dir $(HOLD_REPORT_DEF))logs/$(stage).log)
HOLD_REPORT_PREFIXES ?= hold
HOLD_REPORT_OUT ?= $(LOWPOWER_CHECKS_DIR)/hold_report.txt

.PHONY: hold-report
hold-report:
	@rm -f $(HOLD_REPORT_OUT)
	@mkdir -p $(dir $(HOLD_REPORT_OUT))
	HOLD_REPORT_DEF=$(HOLD_REPORT_DEF) HOLD_REPORT_LOGS="$(HOLD_REPORT_LOGS)" \
	  HOLD_REPORT_PREFIXES="$(HOLD_REPORT_PREFIXES)" HOLD_REPORT_OUT=$(HOLD_REPORT_OUT) \
	  HOLD_REPORT_LEFS="$(LOWPOWER_CHECKS_LEFS)" HOLD_REPORT_LIBS="$(LOWPOWER_CHECKS_TYP_LIBS)" \
	  $(LOWPOWER_CHECKS_OPENROAD) -log $(HOLD_REPORT_OUT:.txt=.log) scripts/hold_report.tcl > /dev/null; \
	  status=$$?; test -f $(HOLD_REPORT_OUT) && cat $(HOLD_REPORT_OUT) || tail -5 $(HOLD_REPORT_OUT:.txt=.log); \
	  exit $$status

# Clock insertion at the registers at ports, at all registers, and gated against ungated, at three corners
# The corners run side by side, one session and one thread each. With INSERTION_SIGNOFF (a sign-off run's
# report.json) the means are compared with that run's.
INSERTION_DEF ?= $(BUILD)/lowpower/pnr/final.def
INSERTION_SPEF_DIR ?=
INSERTION_SDC ?= constraints/func.sdc
INSERTION_OUT ?= $(LOWPOWER_CHECKS_DIR)/clock_insertion.txt
INSERTION_SIGNOFF ?=
INSERTION_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
insertion_libs = $(LOWPOWER_CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(LOWPOWER_CHECKS_KIT)/sg13g2_sram/lib/$(LOWPOWER_CHECKS_SRAM)_$(subst m40C,m55C,$(1)).lib
insertion_raw = $(INSERTION_OUT:.txt=_$(1).tsv)
insertion_log = $(INSERTION_OUT:.txt=_$(1).log)
insertion_err = $(INSERTION_OUT:.txt=_$(1).err)

# One corner's session in the background
define insertion_session
INSERTION_DEF=$(INSERTION_DEF) INSERTION_CORNER=$(1) INSERTION_LIBS="$(call insertion_libs,$(1))" \
  INSERTION_LEFS="$(LOWPOWER_CHECKS_LEFS)" INSERTION_SDC=$(INSERTION_SDC) \
  INSERTION_SPEF=$(if $(INSERTION_SPEF_DIR),$(INSERTION_SPEF_DIR)/$(1).spef) INSERTION_RAW=$(call insertion_raw,$(1)) \
  openroad -exit -no_splash -threads 1 -log $(call insertion_log,$(1)) scripts/clock_insertion.tcl \
  > /dev/null 2> $(call insertion_err,$(1)) & pids="$$pids $$!";
endef

.PHONY: clock-insertion
clock-insertion:
	@rm -f $(INSERTION_OUT) $(foreach corner,$(INSERTION_CORNERS),$(call insertion_raw,$(corner)))
	@mkdir -p $(dir $(INSERTION_OUT))
	@pids=""; $(foreach corner,$(INSERTION_CORNERS),$(call insertion_session,$(corner))) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { grep -h "FAIL\|Error\|ERROR" \
	  $(foreach corner,$(INSERTION_CORNERS),$(call insertion_log,$(corner)) $(call insertion_err,$(corner))); \
	  echo "clock-insertion FAIL: a corner's session failed"; exit 1; }
	tclsh scripts/clock_insertion.tcl $(INSERTION_OUT) \
	  $(foreach corner,$(INSERTION_CORNERS),$(call insertion_raw,$(corner))) $(if $(INSERTION_SIGNOFF),-signoff $(INSERTION_SIGNOFF))
