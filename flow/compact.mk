# Release 2.0: release 1.3's netlist laid out anew on the chip's 2,460 x 1,540 um slot

COMPACT_DIR := $(BUILD)/compact
COMPACT_PNR_DIR := $(COMPACT_DIR)/pnr
COMPACT_CONFIG := signoff/harrisite_tap_compact.toml
COMPACT_BEFORE := $(BUILD)/signoff/compact_before

# The time that release 2.0's GDS headers carry
COMPACT_GDS_TIME := 2026-12-27T12:00:00
COMPACT_FLOW = $(MAKE) --no-print-directory COMPACT=1 PNR_DIR=$(COMPACT_PNR_DIR) NETLIST=$(METAL_NETLIST) \
  FLOW_OVERRIDES=flow/compact.tcl GRT_INPUT=6_route_rules PNR_PLACE_HOOK=tools/pnr_place_compact.tcl \
  PNR_CTS_HOOK=tools/pnr_cts_lowpower.tcl POST_TREE_TCL=flow/lowpower_tree.tcl GDS_TIME=$(COMPACT_GDS_TIME)

# Stages that release 2.0 adds: spare flip-flops after placement, the chains stitched anew after the tree, the
# spare groups' logic cells beside their flip-flops, and the rules for routing: the clock trunks' rule and no
# supply vias in the channel mouths
ifeq ($(COMPACT),1)
$(PNR_DIR)/1_floorplan.odb: flow/settings/compact.tcl flow/lowpower.tcl flow/settings/spares.tcl
$(PNR_DIR)/5_place.odb: flow/spare_flops.tcl flow/areas.tcl flow/lowpower_place.tcl flow/settings/spares.tcl flow/settings/scan.tcl
$(PNR_DIR)/6_cts.odb: flow/lowpower_cts.tcl flow/lowpower_tree.tcl

$(PNR_DIR)/6_restitch.odb: flow/scan_restitch.tcl flow/settings/restitch.tcl flow/settings/scan.tcl $(PNR_DIR)/6_cts.odb \
  $(FLOW_COMMON)
	$(call pnr_stage,6_restitch,flow/scan_restitch.tcl)

$(PNR_DIR)/6_spares.odb: flow/spare_groups.tcl flow/settings/spares.tcl $(PNR_DIR)/6_restitch.odb $(FLOW_COMMON)
	$(call pnr_stage,6_spares,flow/spare_groups.tcl)

$(PNR_DIR)/6_route_rules.odb: flow/route_rules.tcl flow/areas.tcl $(PNR_DIR)/6_spares.odb $(FLOW_COMMON)
	$(call pnr_stage,6_route_rules,flow/route_rules.tcl)

# The last violations, mended by release 1.1's ECO stages on the routed database, timed on sign-off's parasitics of
# the routed layout: setup by sizing, hold by buffers, the routes of the nets that changed, fill and the final views
$(COMPACT_BEFORE)/report.json: $(COMPACT_CONFIG) signoff/harrisite_tap_compact.limits.toml constraints/func.sdc \
  constraints/shift.sdc $(PNR_DIR)/final.gds $(PNR_DIR)/9_final.odb
	@mkdir -p $(BUILD)/signoff
	signoff run $(COMPACT_CONFIG) --only timing,electrical -D layout=$(PNR_DIR)/final --out $(COMPACT_BEFORE) \
	  > $(COMPACT_BEFORE).log 2>&1; echo "before-run exit $$?" >> $(COMPACT_BEFORE).log
	@tail -2 $(COMPACT_BEFORE).log
	@test -s $(COMPACT_BEFORE)/parasitics/$(ECO_CORNER_SLOW).spef && test -s $(COMPACT_BEFORE)/parasitics/$(ECO_CORNER_FAST).spef \
	  || { echo "the before-run left no parasitics"; exit 1; }

define compact_eco_stage
	@mkdir -p $(COMPACT_DIR)/logs $(COMPACT_DIR)/reports
	@start=$$(date +%s); \
	RESULTS_DIR=$(COMPACT_DIR) LOG_DIR=$(COMPACT_DIR)/logs REPORTS_DIR=$(COMPACT_DIR)/reports ECO_START=$(PNR_DIR)/9_final.odb \
	ECO_SPEF_SLOW=$(COMPACT_BEFORE)/parasitics/$(ECO_CORNER_SLOW).spef ECO_SPEF_FAST=$(COMPACT_BEFORE)/parasitics/$(ECO_CORNER_FAST).spef \
	ECO_REPAIR_TCL=$(PNR_ECO_HOOK) \
	  $(PNR) -log $(COMPACT_DIR)/logs/$(1).log $(2) > /dev/null || { tail -20 $(COMPACT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(COMPACT_DIR)/logs/times.txt; \
	echo "compact eco $(1) done in $$(( $$(date +%s) - start )) s"
	tclsh scripts/check_cells.tcl $(COMPACT_DIR)/$(1).def > $(COMPACT_DIR)/reports/$(1)_cells.txt \
	  || { cat $(COMPACT_DIR)/reports/$(1)_cells.txt; exit 1; }
endef

$(COMPACT_DIR)/1_setup.odb: eco/setup.tcl $(PNR_ECO_HOOK) $(COMPACT_BEFORE)/report.json $(ECO_COMMON) $(FLOW_COMMON)
	$(call compact_eco_stage,1_setup,eco/setup.tcl)

$(COMPACT_DIR)/2_hold.odb: eco/hold.tcl $(PNR_ECO_HOOK) $(COMPACT_DIR)/1_setup.odb $(ECO_COMMON) $(FLOW_COMMON)
	$(call compact_eco_stage,2_hold,eco/hold.tcl)

$(COMPACT_DIR)/3_route.odb: eco/route.tcl flow/settings/route.tcl $(COMPACT_DIR)/2_hold.odb $(ECO_COMMON) $(FLOW_COMMON)
	$(call compact_eco_stage,3_route,eco/route.tcl)

$(COMPACT_DIR)/4_final.odb: eco/finish.tcl flow/settings/finish.tcl $(COMPACT_DIR)/3_route.odb $(ECO_COMMON) $(FLOW_COMMON)
	$(call compact_eco_stage,4_final,eco/finish.tcl)

$(COMPACT_DIR)/final.gds: flow/stream.py $(COMPACT_DIR)/4_final.odb
	$(PYTHON_EXE) flow/stream.py $(COMPACT_DIR)/final.def $(KIT) $@ > $(COMPACT_DIR)/logs/stream.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/logs/stream.log; exit 1; }
	python3 scripts/gds_stamp.py $@ $(COMPACT_GDS_TIME)

$(COMPACT_DIR)/reports/final.png: flow/picture.tcl $(COMPACT_DIR)/4_final.odb
	PICTURE_DEF=$(COMPACT_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(COMPACT_DIR)/logs/picture.log flow/picture.tcl > /dev/null
endif

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-gds compact-final
compact-floorplan: $(METAL_NETLIST)
	$(COMPACT_FLOW) $(COMPACT_PNR_DIR)/1_floorplan.odb

compact-place: $(METAL_NETLIST)
	$(COMPACT_FLOW) $(COMPACT_PNR_DIR)/5_place.odb $(COMPACT_PNR_DIR)/reports/5_place.png

compact-cts: $(METAL_NETLIST)
	$(COMPACT_FLOW) $(COMPACT_PNR_DIR)/6_route_rules.odb $(COMPACT_PNR_DIR)/reports/6_cts.png

compact-grt: $(METAL_NETLIST)
	$(COMPACT_FLOW) $(COMPACT_PNR_DIR)/7_grt.odb $(COMPACT_PNR_DIR)/reports/7_grt.png

compact-route: $(METAL_NETLIST)
	$(COMPACT_FLOW) $(COMPACT_PNR_DIR)/8_shift.odb

compact-gds: $(METAL_NETLIST)
	$(COMPACT_FLOW) $(COMPACT_PNR_DIR)/final.gds $(COMPACT_PNR_DIR)/reports/9_final.png

compact-final: $(METAL_NETLIST)
	$(COMPACT_FLOW) $(COMPACT_DIR)/final.gds $(COMPACT_DIR)/reports/final.png

# Own checks of release 2.0's layout
COMPACT_OWN_DIR := $(COMPACT_DIR)/own
COMPACT_SIGNOFF_RUN := $(BUILD)/signoff/compact
COMPACT_STAGES := 5_place 6_cts 6_restitch 6_spares 6_route_rules 7_grt 8_route 8_shift 9_final
COMPACT_STAGE_LOGS := $(foreach stage,$(COMPACT_STAGES),$(COMPACT_PNR_DIR)/logs/$(stage).log)
COMPACT_ECO_LOGS := $(foreach stage,1_setup 2_hold,$(COMPACT_DIR)/logs/$(stage).log)

# Placed density of every band and channel after placement and on the final layout, against 72%, with the
# floorplan's other items; and a floorplan with a turned SRAM and a pin on the wrong edge, which must fail
compact_check_floorplan = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(COMPACT_PNR_DIR)/2_scan_swap.def \
  CHECK_OVERRIDES=flow/settings/compact.tcl CHECK_ITEMS="$(2)" $(OWN_OPENROAD) -log $(3) scripts/check_floorplan.tcl

.PHONY: compact-check-floorplan compact-check-floorplan-case
compact-check-floorplan: scripts/check_floorplan.tcl
	@mkdir -p $(COMPACT_OWN_DIR)
	$(call compact_check_floorplan,$(COMPACT_PNR_DIR)/5_place.def,utilization keepouts pins macros bands layers,$(COMPACT_OWN_DIR)/floorplan_place.log) > /dev/null
	@grep -E "^(utilization|keepouts|pins|macros|bands|layers) " $(COMPACT_OWN_DIR)/floorplan_place.log
	$(call compact_check_floorplan,$(COMPACT_DIR)/final.def,bands pins layers,$(COMPACT_OWN_DIR)/floorplan_final.log) > /dev/null
	@grep -E "^(pins|bands|layers) " $(COMPACT_OWN_DIR)/floorplan_final.log

compact-check-floorplan-case: scripts/check_floorplan.tcl
	@mkdir -p $(COMPACT_OWN_DIR)
	@if $(call compact_check_floorplan,tests/cases/floorplan_rotated_macro.def,macros pins,$(COMPACT_OWN_DIR)/floorplan_case.log) \
	  > /dev/null; then echo "compact-check-floorplan-case: a bad floorplan passed"; exit 1; fi
	@grep -q 'macros .*FAIL stream 1 SRAM is R0, not MX' $(COMPACT_OWN_DIR)/floorplan_case.log
	@echo "compact-check-floorplan-case: the bad floorplan failed, as it must"

# Equivalence of the final netlist with its chains against the patched RTL, and the shift through every chain
.PHONY: compact-equiv compact-scan-shift
compact-equiv:
	$(MAKE) --no-print-directory metal-equiv-layout METAL_EQUIV_NETLIST=$(COMPACT_DIR)/final.v METAL_EQUIV_NAME=compact

compact-scan-shift:
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_SHIFT_NETLIST=$(COMPACT_DIR)/final.v \
	  SCAN_SHIFT_CHAINS=$(COMPACT_PNR_DIR)/chains.txt OWN_DIR=$(COMPACT_OWN_DIR)

# Hold buffers within 8% of the standard-cell area, nothing on TopMetal2, utilization, and hold buffers by endpoint
# class and stage
.PHONY: compact-check-hold-buffers compact-check-topmetal2 compact-utilization compact-hold-report
compact-check-hold-buffers:
	@mkdir -p $(COMPACT_OWN_DIR)
	tclsh scripts/hold_buffers.tcl $(COMPACT_DIR)/final.def $(SC_LEF) $(ADDITIONAL_LEFS) \
	  -prefix hold -prefix eco_hold $(foreach log,$(COMPACT_STAGE_LOGS) $(COMPACT_ECO_LOGS),-log $(log)) \
	  > $(COMPACT_OWN_DIR)/hold_buffers.txt; status=$$?; cat $(COMPACT_OWN_DIR)/hold_buffers.txt; exit $$status

compact-check-topmetal2:
	tclsh scripts/check_topmetal2.tcl $(COMPACT_DIR)/final.def $(COMPACT_DIR)/final.gds

compact-utilization:
	$(MAKE) --no-print-directory utilization UTILIZATION_DEF=$(COMPACT_DIR)/final.def OWN_DIR=$(COMPACT_OWN_DIR)

compact-hold-report:
	$(MAKE) --no-print-directory hold-report HOLD_REPORT_DEF=$(COMPACT_DIR)/final.def \
	  HOLD_REPORT_STAGES="$(COMPACT_STAGES)" HOLD_REPORT_LOGS="$(COMPACT_STAGE_LOGS) $(COMPACT_ECO_LOGS)" \
	  HOLD_REPORT_PREFIXES="hold eco_hold" HOLD_REPORT_OUT=$(COMPACT_OWN_DIR)/hold_report.txt

# Insertion of each clock at three corners on sign-off's parasitics, beside sign-off's figures, and the final
# timing on the corner extraction against sign-off's, class by class
.PHONY: compact-insertion compact-final-timing
compact-insertion:
	$(MAKE) --no-print-directory clock-insertion INSERTION_DEF=$(COMPACT_DIR)/final.def \
	  INSERTION_SPEF_DIR=$(COMPACT_SIGNOFF_RUN)/parasitics INSERTION_SIGNOFF=$(COMPACT_SIGNOFF_RUN)/report.json \
	  INSERTION_OUT=$(COMPACT_OWN_DIR)/clock_insertion.txt

compact-final-timing:
	$(MAKE) --no-print-directory final-corner-timing FINAL_TIMING_DEF=$(COMPACT_DIR)/final.def \
	  FINAL_TIMING_DIR=$(COMPACT_DIR)/reports \
	  $(if $(wildcard $(COMPACT_SIGNOFF_RUN)/report.json),FINAL_TIMING_SIGNOFF=$(COMPACT_SIGNOFF_RUN)/report.json)

# The kit's extra DRC rules on release 2.0's GDS, since every mask is new: the drc check alone, from a copy of the
# configuration with the extra rules on, which it writes into the build folder. The extra rules run on one core
# each, for hours on this die.
COMPACT_EXTRA_CONFIG := $(BUILD)/signoff/harrisite_tap_compact_extra.toml

.PHONY: compact-signoff-extra
compact-signoff-extra:
	@mkdir -p $(BUILD)/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = 10/' $(COMPACT_CONFIG) \
	  > $(COMPACT_EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(COMPACT_EXTRA_CONFIG)
	signoff run $(COMPACT_EXTRA_CONFIG) --only drc --out $(BUILD)/signoff/compact_extra

# The README's picture: release 2.0's final layout, 480 pixels wide
.PHONY: compact-readme-picture
compact-readme-picture: $(COMPACT_DIR)/reports/final.png
	convert $< -resize 480x -colors 256 doc/images/layout.png
