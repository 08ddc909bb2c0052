# Correlation of the router's timing with sign-off's, on one layout and sign-off's own parasitics of it
# CORR_DEF is the layout and CORR_RUN the sign-off run that timed it, whose parasitics the router reads and whose
# sta.tsv files give sign-off's slack; the defaults are release 1.1's, the ECO's final DEF and its whole sign-off.
# CORR_ORDER sdc-first reads the constraints before the parasitics, as the flow's stages do, and spef-first
# after them, as sign-off does. CORR_REFERENCE=1 hands the constraints sign-off's own reference registers of the
# port budgets (port_reference), for constraints that take them.
CORR_DEF ?= $(BUILD)/eco/final.def
CORR_RUN ?= $(BUILD)/signoff/eco
CORR_OUT ?= $(BUILD)/corr/eco
CORR_ORDER ?= sdc-first
CORR_MODES ?= func shift
CORR_LIMIT ?= 0.020
CORR_THREADS ?= 4
CORR_STRICT ?= 0
CORR_REFERENCE ?= 0
CORR_CORNER_SLOW := slow_1p08V_125C
CORR_CORNER_FAST := fast_1p32V_m40C

# Constraints that the router reads in each mode, and sign-off's mode that they are set against
# flow is the layout stages' own file, which leaves the test controls free where sign-off's func holds them at 0.
CORR_SDC_func ?= constraints/func.sdc
CORR_SDC_shift ?= constraints/shift.sdc
CORR_SDC_flow ?= $(SDC_FILE)
CORR_SIGNOFF_func := func
CORR_SIGNOFF_shift := shift
CORR_SIGNOFF_flow := func

CORR_PNR = $(firstword $(PNR)) -exit -no_splash -threads $(CORR_THREADS)

# Sign-off's sta.tsv of a run, a mode and a corner
corr_tsv = $(1)/timing/$(CORR_SIGNOFF_$(2))/$(3)/sta.tsv

# The router's session of one mode: mode, sign-off run, output folder
corr_router = rm -f $(3)/router_$(1).raw; \
  CORR_DEF=$(CORR_DEF) CORR_SDC=$(CORR_SDC_$(1)) CORR_ORDER=$(CORR_ORDER) \
  CORR_REFERENCE=$(if $(filter 1,$(CORR_REFERENCE)),$(call corr_tsv,$(2),$(1),$(CORR_CORNER_SLOW))) \
  CORR_SPEF_SLOW=$(2)/parasitics/$(CORR_CORNER_SLOW).spef CORR_SPEF_FAST=$(2)/parasitics/$(CORR_CORNER_FAST).spef \
  CORR_RAW=$(3)/router_$(1).raw $(CORR_PNR) -log $(3)/router_$(1).log scripts/correlation.tcl > /dev/null \
  || { grep -m3 -i "error" $(3)/router_$(1).log; echo "correlation ERROR: the router's timing of $(1) did not finish"; exit 1; }

# The table: router reports, then sign-off's sta.tsv at slow and at fast, for each mode
corr_table = python3 scripts/correlation.py --def $(CORR_DEF) --run $(CORR_RUN) --limit $(CORR_LIMIT) \
  $(foreach mode,$(CORR_MODES),--mode $(mode) $(CORR_OUT)/router_$(mode).raw \
    $(call corr_tsv,$(CORR_RUN),$(mode),$(CORR_CORNER_SLOW)) $(call corr_tsv,$(CORR_RUN),$(mode),$(CORR_CORNER_FAST))) \
  $(if $(filter 1,$(CORR_STRICT)),--strict)

.PHONY: correlation correlation-bad
correlation:
	@mkdir -p $(CORR_OUT)
	@$(foreach mode,$(CORR_MODES),start=$$(date +%s); $(call corr_router,$(mode),$(CORR_RUN),$(CORR_OUT)); \
	  echo "correlation: the router timed $(mode) in $$(( $$(date +%s) - start )) s";)
	@$(corr_table) --out $(CORR_OUT)/correlation.txt

# Each bad case must fail, and for its own reason: a run without parasitics, sign-off's fast corner without its
# hold section, and a router report with a line that cannot be read
CORR_BAD_DIR := $(BUILD)/corr/bad
CORR_BAD_CASES := tests/cases/corr_sta_no_hold.tsv tests/cases/corr_router_garbled.raw

correlation-bad: correlation $(CORR_BAD_CASES)
	@mkdir -p $(CORR_BAD_DIR)/run
	@ln -sf $(abspath $(CORR_RUN))/report.json $(CORR_BAD_DIR)/run/report.json
	@if ( $(call corr_router,func,$(CORR_BAD_DIR)/run,$(CORR_BAD_DIR)) ) > $(CORR_BAD_DIR)/no_parasitics.log 2>&1; then \
	  echo "correlation-bad: a run without parasitics passed"; exit 1; fi
	@grep -q "cannot read $(CORR_BAD_DIR)/run/parasitics/" $(CORR_BAD_DIR)/no_parasitics.log \
	  || { cat $(CORR_BAD_DIR)/no_parasitics.log; echo "correlation-bad: a run without parasitics failed for another reason"; exit 1; }
	@echo "correlation-bad: a run without parasitics failed, as it must"
	@if python3 scripts/correlation.py --def $(CORR_DEF) --run $(CORR_RUN) --out $(CORR_BAD_DIR)/no_hold.txt \
	  --mode func $(CORR_OUT)/router_func.raw $(call corr_tsv,$(CORR_RUN),func,$(CORR_CORNER_SLOW)) tests/cases/corr_sta_no_hold.tsv \
	  > $(CORR_BAD_DIR)/no_hold.log 2>&1; then echo "correlation-bad: sign-off's timing without hold passed"; exit 1; fi
	@grep -q "no hold slack lines" $(CORR_BAD_DIR)/no_hold.log \
	  || { cat $(CORR_BAD_DIR)/no_hold.log; echo "correlation-bad: sign-off's timing without hold failed for another reason"; exit 1; }
	@echo "correlation-bad: sign-off's timing without hold failed, as it must"
	@if python3 scripts/correlation.py --def $(CORR_DEF) --run $(CORR_RUN) --out $(CORR_BAD_DIR)/garbled.txt \
	  --mode func tests/cases/corr_router_garbled.raw $(call corr_tsv,$(CORR_RUN),func,$(CORR_CORNER_SLOW)) \
	  $(call corr_tsv,$(CORR_RUN),func,$(CORR_CORNER_FAST)) > $(CORR_BAD_DIR)/garbled.log 2>&1; then \
	  echo "correlation-bad: a router report with a garbled line passed"; exit 1; fi
	@grep -q "corr_router_garbled.raw:[0-9]*: cannot parse" $(CORR_BAD_DIR)/garbled.log \
	  || { cat $(CORR_BAD_DIR)/garbled.log; echo "correlation-bad: the garbled report failed for another reason"; exit 1; }
	@echo "correlation-bad: a router report with a garbled line failed, as it must"
