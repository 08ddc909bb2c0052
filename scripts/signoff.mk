# Own layout checks: scan shift and utilization

OWN_DIR := $(BUILD)/own_checks
OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_LEFS := $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
OWN_OPENROAD := openroad -exit -no_splash -threads 4

# Scan shift
# The released layout is the ECO's (release 1.1); its scan chains are those of the 1.0 layout, which the ECO keeps
SCAN_SHIFT_NETLIST ?= $(BUILD)/eco/final.v
SCAN_SHIFT_PLACE_NETLIST := $(OWN_DIR)/5_place.v
SCAN_SHIFT_CHAINS ?= $(BUILD)/pnr/chains.txt
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_TIMEOUT := 600
SCAN_SHIFT_BENCH := tests/scan/scan_shift_tb.sv
SCAN_SHIFT_MODELS := $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SHIFT_CASES := tests/cases/scan_chain_crossed.txt tests/cases/scan_chain_cut.txt
SCAN_SHIFT_INPUTS := scripts/scan_shift.py $(SCAN_SHIFT_BENCH) $(SCAN_SHIFT_CHAINS)

# The placed stage has no netlist of its own
$(SCAN_SHIFT_PLACE_NETLIST): $(BUILD)/pnr/5_place.def scripts/scan_shift.tcl
	@mkdir -p $(OWN_DIR)
	SCAN_DEF=$< SCAN_VERILOG=$@ SCAN_LEFS="$(OWN_LEFS)" \
	  $(OWN_OPENROAD) -log $(OWN_DIR)/5_place_verilog.log scripts/scan_shift.tcl > /dev/null \
	  || { tail -5 $(OWN_DIR)/5_place_verilog.log; rm -f $@; exit 1; }

# One run of the bench: netlist, run name, then the arguments file and log
define scan_shift_sim
timeout $(SCAN_SHIFT_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(1) $(SIM_TOP_FLAG) scan_shift_tb \
  $(SIM_SEED_FLAG) $(SCAN_SHIFT_SEED) > $(2) 2>&1
endef

# The thread count must be pinned, and the simulator's own flag for it belongs in tools/sim.mk
define scan_shift_threads
@test -n "$(SIM_THREADS_FLAG)" || { echo "scan-shift FAIL: SIM_THREADS_FLAG is not set (tools/sim.mk)"; exit 1; }
endef

define scan_shift
$(scan_shift_threads)
@mkdir -p $(OWN_DIR)/scan_shift
python3 scripts/scan_shift.py --chains $(SCAN_SHIFT_CHAINS) --netlist $(1) --bench $(SCAN_SHIFT_BENCH) \
  --models $(SCAN_SHIFT_MODELS) --seed $(SCAN_SHIFT_SEED) --out $(OWN_DIR)/scan_shift/$(2).f
@log=$(OWN_DIR)/scan_shift/$(2).log; start=$$(date +%s); status=0; \
$(call scan_shift_sim,$(OWN_DIR)/scan_shift/$(2).f,$$log) || status=$$?; \
echo "scan shift of $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
grep -E "^chain [0-9]+ " $$log || true; \
if [ $$status -ne 0 ] || grep -q "SCAN SHIFT FAIL" $$log || ! grep -qx "SCAN SHIFT PASS" $$log; then \
  tail -20 $$log; echo "scan-shift FAIL"; exit 1; \
fi
@echo "scan-shift pass"
endef

# Each bad case must fail exactly the chains that its expect line names
define scan_shift_bad
$(scan_shift_threads)
@mkdir -p $(OWN_DIR)/scan_shift
@for case in $(SCAN_SHIFT_CASES); do \
  name=$(2)_$$(basename $$case .txt); \
  python3 scripts/scan_shift.py --chains $(SCAN_SHIFT_CHAINS) --netlist $(1) --bench $(SCAN_SHIFT_BENCH) \
    --models $(SCAN_SHIFT_MODELS) --seed $(SCAN_SHIFT_SEED) --case $$case --edited $(OWN_DIR)/scan_shift/$$name.v \
    --out $(OWN_DIR)/scan_shift/$$name.f || exit 1; \
  log=$(OWN_DIR)/scan_shift/$$name.log; \
  if $(call scan_shift_sim,$(OWN_DIR)/scan_shift/$$name.f,$$log); then \
    echo "scan-shift-bad: $$case passed, so the check missed a broken chain"; exit 1; \
  fi; \
  grep -q "SCAN SHIFT FAIL" $$log || { tail -20 $$log; echo "scan-shift-bad: $$case did not end in the check's verdict"; exit 1; }; \
  failed=$$(sed -n 's/^chain \([0-9]*\) .* FAIL$$/\1/p' $$log | tr '\n' ' ' | sed 's/ $$//'); \
  expected=$$(sed -n 's/^expect //p' $$case); \
  if [ -z "$$expected" ] || [ "$$failed" != "$$expected" ]; then \
    echo "scan-shift-bad: $$case failed chains '$$failed', expected '$$expected'"; exit 1; \
  fi; \
  echo "scan-shift-bad: $$case failed chains $$failed, as expected"; \
done
endef

.PHONY: scan-shift scan-shift-bad scan-shift-place scan-shift-place-bad
scan-shift: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_INPUTS)
	$(call scan_shift,$(SCAN_SHIFT_NETLIST),final)

scan-shift-bad: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_INPUTS) $(SCAN_SHIFT_CASES)
	$(call scan_shift_bad,$(SCAN_SHIFT_NETLIST),final)

scan-shift-place: $(SCAN_SHIFT_PLACE_NETLIST) $(SCAN_SHIFT_INPUTS)
	$(call scan_shift,$(SCAN_SHIFT_PLACE_NETLIST),place)

scan-shift-place-bad: $(SCAN_SHIFT_PLACE_NETLIST) $(SCAN_SHIFT_INPUTS) $(SCAN_SHIFT_CASES)
	$(call scan_shift_bad,$(SCAN_SHIFT_PLACE_NETLIST),place)

# Utilization of the ECO's final layout, else of the 1.0 layout, else of the latest stage
UTILIZATION_DEF ?= $(firstword $(wildcard $(BUILD)/eco/final.def $(BUILD)/pnr/final.def) $(lastword $(sort $(wildcard $(BUILD)/pnr/[0-9]_*.def))))

# One reading: DEF and log, with the figures printed
define utilization_run
UTILIZATION_DEF=$(1) UTILIZATION_LEFS="$(OWN_LEFS)" $(OWN_OPENROAD) -log $(2) scripts/utilization.tcl > /dev/null; \
status=$$?; grep -E "^(def |core |cells |taps |macros |fill |decap |start_pct |utilization_pct |utilization FAIL:)" $(2); \
grep -Eq "^utilization_pct [0-9.]+$$" $(2) && [ $$status -eq 0 ]
endef

.PHONY: utilization utilization-bad
utilization: scripts/utilization.tcl
	@mkdir -p $(OWN_DIR)
	@test -n "$(UTILIZATION_DEF)" || { echo "utilization FAIL: no layout in $(BUILD)/pnr"; exit 1; }
	@$(call utilization_run,$(UTILIZATION_DEF),$(OWN_DIR)/utilization.log) || { echo "utilization FAIL"; exit 1; }

utilization-bad: scripts/utilization.tcl tests/cases/utilization_no_rows.def
	@mkdir -p $(OWN_DIR)
	@if $(call utilization_run,tests/cases/utilization_no_rows.def,$(OWN_DIR)/utilization_bad.log); then \
	  echo "utilization-bad: a DEF without rows passed"; exit 1; \
	fi
	@grep -q "has no rows" $(OWN_DIR)/utilization_bad.log || { echo "utilization-bad: failed for another reason"; exit 1; }
	@echo "utilization-bad: a DEF without rows failed, as expected"

# Worst setup endpoints by clock and class at the slow corner, on sign-off's own parasitics and Liberty, with
# sign-off's slack of each endpoint beside the report's
# PATHS_RUN, PATHS_DEF, PATHS_LIBS and PATHS_DIR choose the run, the layout, the library and the report folder;
# the defaults are those of the 1.0 sign-off, which read the platform's copy of the Liberty.
PATHS_RUN ?= $(BUILD)/signoff/full
PATHS_DEF ?= $(PNR_DIR)/final.def
PATHS_DIR ?= $(REPORTS_DIR)
PATHS_CORNER := slow_1p08V_125C
PATHS_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(PATHS_CORNER).lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(PATHS_CORNER).lib

.PHONY: timing-paths
timing-paths:
	@mkdir -p $(PATHS_DIR)
	for mode in func shift; do \
	  PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_RUN)/parasitics/$(PATHS_CORNER).spef PATHS_SDC=constraints/$$mode.sdc \
	  PATHS_LIBS="$(PATHS_LIBS)" PATHS_OUT=$(PATHS_DIR)/paths_$${mode}.raw \
	    $(OPENROAD) -log $(PATHS_DIR)/paths_$$mode.log scripts/timing_paths.tcl > /dev/null || exit 1; \
	  python3 scripts/join_slack.py $(PATHS_DIR)/paths_$${mode}.raw $(PATHS_RUN)/timing/$$mode/$(PATHS_CORNER)/sta.tsv \
	    > $(PATHS_DIR)/paths_$$mode.txt || exit 1; \
	done
	cat $(PATHS_DIR)/paths_func.txt $(PATHS_DIR)/paths_shift.txt

# Hold buffers of the final layout by endpoint class and by the stage that inserted them
HOLD_STAGE_DEFS := $(foreach stage,6_cts 7_grt 8_route 8_shift 9_final,$(stage):$(PNR_DIR)/$(stage).def)

.PHONY: hold-classes
hold-classes: $(PNR_DIR)/9_final.odb
	@mkdir -p $(REPORTS_DIR)
	HOLD_DEF=$(PNR_DIR)/final.def HOLD_STAGES="$(HOLD_STAGE_DEFS)" HOLD_OUT=$(REPORTS_DIR)/hold_classes.txt \
	  $(OWN_OPENROAD) -log $(LOG_DIR)/hold_classes.log scripts/hold_classes.tcl > /dev/null || { tail -5 $(LOG_DIR)/hold_classes.log; exit 1; }
	cat $(REPORTS_DIR)/hold_classes.txt

# Pin map of the final layout for the integration notes (committed as doc/images/pin_map.svg)
.PHONY: pin-map
pin-map: $(PNR_DIR)/9_final.odb
	python3 scripts/pin_map.py $(PNR_DIR)/final.def doc/images/pin_map.svg
