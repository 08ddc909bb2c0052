# Release 1.2: the clock-gated netlist laid out anew on the floorplan of 1.0 and 1.1

LP_PNR_DIR := $(LP_DIR)/pnr
LP_CONFIG := signoff/harrisite_tap_lowpower.toml
LP_GRT_INPUT ?= 6_spares

# The pins of the 1.0 layout, which 1.1 kept
LP_PINS_DEF := $(BUILD)/pnr/final.def

# The time that release 1.2's GDS headers carry
LP_GDS_TIME := 2026-12-26T12:00:00
LP_FLOW = $(MAKE) --no-print-directory LOWPOWER=1 PNR_DIR=$(LP_PNR_DIR) NETLIST=$(LP_NETLIST) \
  FLOW_OVERRIDES=flow/lowpower.tcl GRT_INPUT=$(LP_GRT_INPUT) PNR_PLACE_HOOK=tools/pnr_place_lowpower.tcl PNR_CTS_HOOK=tools/pnr_cts_lowpower.tcl \
  POST_TREE_TCL=flow/lowpower_tree.tcl FLOOR_PINS_DEF=$(LP_PINS_DEF) GDS_TIME=$(LP_GDS_TIME)

# Stages that release 1.2 adds after the clock tree: scan chains stitched anew by clock gate, and spare cells
ifeq ($(LOWPOWER),1)
$(PNR_DIR)/6_restitch.odb: flow/scan_restitch.tcl flow/settings/restitch.tcl flow/settings/scan.tcl $(PNR_DIR)/6_cts.odb \
  $(FLOW_COMMON)
	$(call pnr_stage,6_restitch,flow/scan_restitch.tcl)

$(PNR_DIR)/6_spares.odb: flow/spares.tcl flow/settings/spares.tcl $(PNR_DIR)/6_restitch.odb $(FLOW_COMMON)
	$(call pnr_stage,6_spares,flow/spares.tcl)

$(PNR_DIR)/1_floorplan.odb: flow/pins_from_def.tcl $(LP_PINS_DEF)
$(PNR_DIR)/5_place.odb: flow/lowpower_place.tcl
$(PNR_DIR)/6_cts.odb: flow/lowpower_cts.tcl flow/lowpower_tree.tcl
endif

.PHONY: lowpower-place lowpower-cts lowpower-grt lowpower-route lowpower-gds
lowpower-place: $(LP_NETLIST) $(PNR_DIR)/9_final.odb
	$(LP_FLOW) $(LP_PNR_DIR)/5_place.odb $(LP_PNR_DIR)/reports/5_place.png

lowpower-cts: $(LP_NETLIST) $(PNR_DIR)/9_final.odb
	$(LP_FLOW) $(LP_PNR_DIR)/6_cts.odb $(LP_PNR_DIR)/reports/6_cts.png

lowpower-grt: $(LP_NETLIST) $(PNR_DIR)/9_final.odb
	$(LP_FLOW) $(LP_PNR_DIR)/7_grt.odb $(LP_PNR_DIR)/reports/7_grt.png

lowpower-route: $(LP_NETLIST) $(PNR_DIR)/9_final.odb
	$(LP_FLOW) $(LP_PNR_DIR)/8_shift.odb

lowpower-gds: $(LP_NETLIST) $(PNR_DIR)/9_final.odb
	$(LP_FLOW) $(LP_PNR_DIR)/final.gds $(LP_PNR_DIR)/reports/9_final.png

# Own checks of release 1.2's layout
LP_OWN_DIR := $(BUILD)/own_checks_lowpower
LP_STAGE_LOGS := $(foreach stage,6_cts 6_restitch 7_grt 8_route 8_shift,-log $(LP_PNR_DIR)/logs/$(stage).log)

.PHONY: lowpower-checks lowpower-check-hold-buffers lowpower-check-topmetal2 lowpower-utilization lowpower-scan-shift
lowpower-check-hold-buffers:
	@mkdir -p $(LP_OWN_DIR)
	tclsh scripts/hold_buffers.tcl $(LP_PNR_DIR)/final.def $(SC_LEF) $(ADDITIONAL_LEFS) $(LP_STAGE_LOGS) \
	  > $(LP_OWN_DIR)/hold_buffers.txt; status=$$?; cat $(LP_OWN_DIR)/hold_buffers.txt; exit $$status

lowpower-check-topmetal2:
	tclsh scripts/check_topmetal2.tcl $(LP_PNR_DIR)/final.def $(LP_PNR_DIR)/final.gds

lowpower-utilization:
	$(MAKE) --no-print-directory utilization UTILIZATION_DEF=$(LP_PNR_DIR)/final.def OWN_DIR=$(LP_OWN_DIR)

# Shift through every chain of the final netlist, and the broken chains that must fail
lowpower-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_SHIFT_NETLIST=$(LP_PNR_DIR)/final.v \
	  SCAN_SHIFT_CHAINS=$(LP_PNR_DIR)/chains.txt OWN_DIR=$(LP_OWN_DIR)

# Slew and fanout behind every clock gate once the tree is built and on the final layout with sign-off's parasitics,
# the hold buffers by endpoint class and stage, and the insertion of each clock at three corners on sign-off's
# parasitics, against sign-off's own figures
LP_SIGNOFF_RUN := $(BUILD)/signoff/lowpower

.PHONY: lowpower-gate-outputs lowpower-gate-outputs-final lowpower-hold-report lowpower-insertion
lowpower-gate-outputs:
	$(MAKE) --no-print-directory check-gate-outputs GATE_DEF=$(LP_PNR_DIR)/6_cts.def GATE_OUT=$(LP_OWN_DIR)/gate_outputs.txt

lowpower-gate-outputs-final:
	$(MAKE) --no-print-directory check-gate-outputs GATE_DEF=$(LP_PNR_DIR)/final.def \
	  GATE_SPEF=$(LP_SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef GATE_SLOW_SPEF=$(LP_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  GATE_OUT=$(LP_OWN_DIR)/gate_outputs_final.txt

lowpower-hold-report:
	$(MAKE) --no-print-directory hold-report HOLD_REPORT_DEF=$(LP_PNR_DIR)/final.def HOLD_REPORT_OUT=$(LP_OWN_DIR)/hold_report.txt

lowpower-insertion:
	$(MAKE) --no-print-directory clock-insertion INSERTION_DEF=$(LP_PNR_DIR)/final.def \
	  INSERTION_SPEF_DIR=$(LP_SIGNOFF_RUN)/parasitics INSERTION_SIGNOFF=$(LP_SIGNOFF_RUN)/report.json \
	  INSERTION_OUT=$(LP_OWN_DIR)/clock_insertion.txt

# Release 1.1's mean arrival at all registers of each clock, slow, typical and fast, in ns (signoff_3), which the
# chip balances to: 1.2 must stay within 50 ps at every corner, and its gated registers within 50 ps of the
# ungated ones at fast
LP_INSERTION_REFERENCE := core_clk=1.750,1.119,0.757 rx_clk=2.034,1.303,0.879 axi_clk=1.518,0.971,0.670

.PHONY: lowpower-insertion-bounds lowpower-insertion-bounds-case
lowpower-insertion-bounds: scripts/insertion_bounds.py
	python3 scripts/insertion_bounds.py $(LP_SIGNOFF_RUN)/report.json $(LP_OWN_DIR)/clock_insertion.txt \
	  $(addprefix --reference ,$(LP_INSERTION_REFERENCE))

lowpower-insertion-bounds-case: scripts/insertion_bounds.py tests/cases/insertion_reference_shifted.txt
	@if python3 scripts/insertion_bounds.py $(LP_SIGNOFF_RUN)/report.json $(LP_OWN_DIR)/clock_insertion.txt \
	  $$(grep -v '^#' tests/cases/insertion_reference_shifted.txt | sed 's/^/--reference /') > $(LP_OWN_DIR)/insertion_case.log; then \
	  echo "lowpower-insertion-bounds-case: a core_clk 0.1 ns off passed"; exit 1; fi
	@grep -q "^FAIL core_clk at slow" $(LP_OWN_DIR)/insertion_case.log \
	  || { cat $(LP_OWN_DIR)/insertion_case.log; echo "lowpower-insertion-bounds-case: failed for another reason"; exit 1; }
	@echo "lowpower-insertion-bounds-case: a core_clk 0.1 ns off failed, as it must"

lowpower-checks: lowpower-check-hold-buffers lowpower-check-topmetal2 lowpower-utilization lowpower-scan-shift \
  lowpower-gate-outputs lowpower-gate-outputs-final check-gate-outputs-case lowpower-hold-report lowpower-insertion \
  lowpower-insertion-bounds lowpower-insertion-bounds-case lowpower-final-report final-corner-timing-case

# Insertion of each clock on the routed layout before sign-off: the hand-off extraction, which reads the DEF as
# sign-off does, and the insertion table on it
LP_EARLY_SPEF_DIR := $(LP_DIR)/insertion_spef

.PHONY: lowpower-insertion-early
lowpower-insertion-early:
	@mkdir -p $(LP_EARLY_SPEF_DIR)
	HANDOFF_DEF=$(LP_PNR_DIR)/final.def HANDOFF_DIR=$(LP_EARLY_SPEF_DIR) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_RC_SCALE="$(HANDOFF_RC_SCALE)" $(OPENROAD) -log $(LP_EARLY_SPEF_DIR)/spef.log flow/handoff_spef.tcl > /dev/null
	for corner in $(HANDOFF_CORNERS); do ln -sf harrisite_tap_$$corner.spef $(LP_EARLY_SPEF_DIR)/$$corner.spef; done
	$(MAKE) --no-print-directory clock-insertion INSERTION_DEF=$(LP_PNR_DIR)/final.def INSERTION_SPEF_DIR=$(LP_EARLY_SPEF_DIR) \
	  INSERTION_OUT=$(LP_DIR)/insertion_early.txt

# Final timing on the parasitics of sign-off's corners
# The final stage times the router's own extraction, at nominal RC in both corners, where sign-off extracts each
# corner with its own capacitance and the technology LEF's via resistance. This report reads a final DEF on one
# SPEF per corner: those of FINAL_TIMING_SPEF_DIR (CORNER.spef), or else the flow's own extraction of the DEF
# (flow/handoff_spef.tcl) at sign-off's corner factors. FINAL_TIMING_SIGNOFF, a sign-off run's report.json, adds
# that run's figures beside.
FINAL_TIMING_DEF ?= $(LP_PNR_DIR)/final.def
FINAL_TIMING_DIR ?= $(LP_PNR_DIR)/reports
FINAL_TIMING_SPEF_DIR ?=
FINAL_TIMING_SIGNOFF ?=
FINAL_TIMING_EXTRACT_DIR ?= $(FINAL_TIMING_DIR)/final_corner_spef
FINAL_TIMING_OUT = $(FINAL_TIMING_DIR)/final_corner_timing.txt
FINAL_TIMING_MODES := func shift
FINAL_TIMING_SDC_func := constraints/func.sdc
FINAL_TIMING_SDC_shift := constraints/shift.sdc
FINAL_TIMING_OPENROAD := $(firstword $(OPENROAD)) -exit -no_splash -threads 4
FINAL_TIMING_TIMEOUT := 3600
FINAL_TIMING_EXTRACTED := $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_TIMING_EXTRACT_DIR)/$(corner).spef)
final_timing_spefs = $(if $(FINAL_TIMING_SPEF_DIR),$(FINAL_TIMING_SPEF_DIR),$(FINAL_TIMING_EXTRACT_DIR))
final_timing_raw = $(FINAL_TIMING_DIR)/final_corner_timing_$(1)_$(2).tsv
final_timing_log = $(FINAL_TIMING_DIR)/final_corner_timing_$(1)_$(2).log
final_timing_err = $(FINAL_TIMING_DIR)/final_corner_timing_$(1)_$(2).err
final_timing_raws = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(FINAL_TIMING_MODES),$(call final_timing_raw,$(mode),$(corner))))
final_timing_logs = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(FINAL_TIMING_MODES),$(call final_timing_log,$(mode),$(corner))))

# One extraction for each corner, at HANDOFF_RC_SCALE's factor
# A second adjust_rc in one session scales the extracted values, not the adjusted ones, so an extraction that
# writes three corners in turn leaves the fast one at 0.88 / 1.12 of nominal. Each corner is extracted afresh.
$(FINAL_TIMING_EXTRACTED): $(FINAL_TIMING_EXTRACT_DIR)/%.spef: flow/handoff_spef.tcl $(FINAL_TIMING_DEF)
	@mkdir -p $(FINAL_TIMING_EXTRACT_DIR)
	@factor=$$(echo $(HANDOFF_RC_SCALE) | tr ' ' '\n' | sed -n '/^$*$$/{n;p;}'); \
	test -n "$$factor" || { echo "final-corner-timing FAIL: HANDOFF_RC_SCALE has no factor for $*"; exit 1; }; \
	start=$$(date +%s); \
	HANDOFF_DEF=$(FINAL_TIMING_DEF) HANDOFF_DIR=$(FINAL_TIMING_EXTRACT_DIR) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_RC_SCALE="$* $$factor" timeout $(FINAL_TIMING_TIMEOUT) $(OPENROAD) \
	  -log $(FINAL_TIMING_EXTRACT_DIR)/$*.log flow/handoff_spef.tcl > /dev/null \
	  || { tail -5 $(FINAL_TIMING_EXTRACT_DIR)/$*.log; echo "final-corner-timing FAIL: the extraction at $* did not finish"; exit 1; }; \
	mv -f $(FINAL_TIMING_EXTRACT_DIR)/harrisite_tap_$*.spef $@ || exit 1; \
	echo "final-corner-timing: extracted $(FINAL_TIMING_DEF) at $* (capacitance x $$factor) in $$(( $$(date +%s) - start )) s"

# One session of a mode at a corner in the background: mode, corner
define final_timing_session
FINAL_TIMING_DEF=$(FINAL_TIMING_DEF) FINAL_TIMING_MODE=$(1) FINAL_TIMING_CORNER=$(2) FINAL_TIMING_SDC=$(FINAL_TIMING_SDC_$(1)) \
  FINAL_TIMING_LIBS="$(call handoff_libs,$(2))" FINAL_TIMING_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
  FINAL_TIMING_SPEF=$(final_timing_spefs)/$(2).spef FINAL_TIMING_RAW=$(call final_timing_raw,$(1),$(2)) \
  timeout $(FINAL_TIMING_TIMEOUT) $(FINAL_TIMING_OPENROAD) -log $(call final_timing_log,$(1),$(2)) \
  scripts/final_corner_timing.tcl > /dev/null 2> $(call final_timing_err,$(1),$(2)) & pids="$$pids $$!";
endef

# Each corner's modes side by side, one corner after another until one fails
define final_timing_corner
if [ $$status -eq 0 ]; then pids=""; $(foreach mode,$(FINAL_TIMING_MODES),$(call final_timing_session,$(mode),$(1))) \
  for pid in $$pids; do wait $$pid || status=1; done; fi;
endef

.PHONY: final-corner-timing final-corner-timing-case lowpower-final-report
final-corner-timing: scripts/final_corner_timing.tcl $(if $(FINAL_TIMING_SPEF_DIR),,$(FINAL_TIMING_EXTRACTED))
	@rm -f $(FINAL_TIMING_OUT) $(final_timing_raws)
	@mkdir -p $(FINAL_TIMING_DIR)
	@echo "final-corner-timing: $(FINAL_TIMING_DEF) on $(final_timing_spefs)"
	@start=$$(date +%s); status=0; $(foreach corner,$(HANDOFF_CORNERS),$(call final_timing_corner,$(corner))) \
	test $$status -eq 0 || { grep -h "FAIL\|Error\|ERROR" $(final_timing_logs) $(final_timing_logs:.log=.err); \
	  echo "final-corner-timing FAIL: a session failed or timed out"; exit 1; }; \
	echo "final-corner-timing: timed $(FINAL_TIMING_MODES) at $(words $(HANDOFF_CORNERS)) corners in $$(( $$(date +%s) - start )) s"
	@tclsh scripts/final_corner_timing.tcl $(FINAL_TIMING_OUT) $(final_timing_raws) \
	  $(if $(FINAL_TIMING_SIGNOFF),-signoff $(FINAL_TIMING_SIGNOFF))
	@grep -q "^final-corner-timing READ: " $(FINAL_TIMING_OUT) \
	  || { echo "final-corner-timing FAIL: $(FINAL_TIMING_OUT) has no closing line"; exit 1; }

# The report must fail on a session's rows with a garbled line, and on an empty one
FINAL_TIMING_CASES := tests/cases/final_corner_timing_garbled.tsv tests/cases/final_corner_timing_empty.tsv

final-corner-timing-case: scripts/final_corner_timing.tcl $(FINAL_TIMING_CASES)
	@mkdir -p $(LP_OWN_DIR)
	@if tclsh scripts/final_corner_timing.tcl $(LP_OWN_DIR)/final_corner_timing_case.txt \
	  tests/cases/final_corner_timing_garbled.tsv > $(LP_OWN_DIR)/final_corner_timing_case.log 2>&1; then \
	  echo "final-corner-timing-case: a garbled row passed"; exit 1; fi
	@grep -q "final_corner_timing_garbled.tsv:[0-9]*: cannot parse" $(LP_OWN_DIR)/final_corner_timing_case.log \
	  || { cat $(LP_OWN_DIR)/final_corner_timing_case.log; echo "final-corner-timing-case: the garbled rows failed for another reason"; exit 1; }
	@echo "final-corner-timing-case: a garbled row failed, as it must"
	@if tclsh scripts/final_corner_timing.tcl $(LP_OWN_DIR)/final_corner_timing_case.txt \
	  tests/cases/final_corner_timing_empty.tsv > $(LP_OWN_DIR)/final_corner_timing_case.log 2>&1; then \
	  echo "final-corner-timing-case: an empty report passed"; exit 1; fi
	@grep -q "final_corner_timing_empty.tsv, or it is empty" $(LP_OWN_DIR)/final_corner_timing_case.log \
	  || { cat $(LP_OWN_DIR)/final_corner_timing_case.log; echo "final-corner-timing-case: the empty report failed for another reason"; exit 1; }
	@echo "final-corner-timing-case: an empty report failed, as it must"

# Release 1.2's final layout on sign-off's own parasitics and beside its figures, where its run is newer than the
# DEF, and otherwise on the flow's extraction
lowpower-final-report:
	@spefs=$(LP_SIGNOFF_RUN)/parasitics; report=$(LP_SIGNOFF_RUN)/report.json; \
	for file in $(foreach corner,$(HANDOFF_CORNERS),$(LP_SIGNOFF_RUN)/parasitics/$(corner).spef); do \
	  test $$file -nt $(LP_PNR_DIR)/final.def || spefs=""; done; \
	test $$report -nt $(LP_PNR_DIR)/final.def || report=""; \
	$(MAKE) --no-print-directory final-corner-timing FINAL_TIMING_DEF=$(LP_PNR_DIR)/final.def \
	  FINAL_TIMING_DIR=$(LP_PNR_DIR)/reports FINAL_TIMING_SPEF_DIR=$$spefs FINAL_TIMING_SIGNOFF=$$report

# The bench from random starts on the synthesized and the final netlist, whose inferred gates open in reset, and
# on the synthesizer's own netlist, whose gates stay shut in reset, which must fail
.PHONY: lowpower-gatesim
lowpower-gatesim:
	$(MAKE) --no-print-directory gatesim-random GATESIM_NETLIST=$(LP_NETLIST)
	$(MAKE) --no-print-directory gatesim-random GATESIM_NETLIST=$(LP_PNR_DIR)/final.v
	$(MAKE) --no-print-directory gatesim-random-bad

# The README's picture: release 1.2's final layout, 480 pixels wide
.PHONY: readme-picture
readme-picture: $(LP_PNR_DIR)/reports/9_final.png
	convert $< -resize 480x -colors 256 doc/images/layout.png
