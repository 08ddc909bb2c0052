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

# Slew and fanout behind every clock gate once the tree is built, the hold buffers by endpoint class and stage, and
# the insertion of each clock at three corners on sign-off's parasitics, against sign-off's own figures
LP_SIGNOFF_RUN := $(BUILD)/signoff/lowpower

.PHONY: lowpower-gate-outputs lowpower-hold-report lowpower-insertion
lowpower-gate-outputs:
	$(MAKE) --no-print-directory check-gate-outputs GATE_DEF=$(LP_PNR_DIR)/6_cts.def GATE_OUT=$(LP_OWN_DIR)/gate_outputs.txt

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
  lowpower-gate-outputs check-gate-outputs-case lowpower-hold-report lowpower-insertion lowpower-insertion-bounds \
  lowpower-insertion-bounds-case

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
