# Release 2.1: the 125 MHz netlist laid out anew in release 2.0's outline and pins

SPEED_PNR_DIR := $(SPEED_DIR)/pnr
SPEED_GDS_TIME := 2026-12-28T12:00:00

# Release 2.0's stages and ECO with 2.1's netlist, constraints and settings: make SPEED_FLOW_DIR=DIR
# SPEED_OVERRIDES=FILE runs a trial elsewhere
SPEED_FLOW_DIR ?= $(SPEED_DIR)
SPEED_OVERRIDES ?= flow/speed.tcl
SPEED_TREE_TCL ?= flow/speed_tree.tcl
SPEED_PINS_DEF := $(BUILD)/compact/final.def
SPEED_FLOW = $(MAKE) --no-print-directory COMPACT=1 SPEED=1 FLOOR_PINS_DEF=$(SPEED_PINS_DEF) COMPACT_DIR=$(SPEED_FLOW_DIR) COMPACT_CONFIG=$(SPEED_CONFIG) \
  COMPACT_BEFORE=$(SPEED_FLOW_DIR)/signoff_before COMPACT_GDS_TIME=$(SPEED_GDS_TIME) PNR_DIR=$(SPEED_FLOW_DIR)/pnr \
  NETLIST=$(SPEED_NETLIST) SDC_FILE=constraints/harrisite_tap_125mhz.sdc FLOW_OVERRIDES=$(SPEED_OVERRIDES) \
  GRT_INPUT=6_route_rules PNR_PLACE_HOOK=tools/pnr_place_compact.tcl PNR_CTS_HOOK=tools/pnr_cts_lowpower.tcl \
  POST_TREE_TCL=$(SPEED_TREE_TCL) GDS_TIME=$(SPEED_GDS_TIME)

# Pins and pin order from 2.0's final layout, which make builds first
ifeq ($(SPEED),1)
$(PNR_DIR)/1_floorplan.odb: $(SPEED_PINS_DEF) flow/pins_from_def.tcl flow/settings/compact.tcl flow/settings/speed.tcl
$(PNR_DIR)/6_cts.odb: $(POST_TREE_TCL) flow/tree_bands.tcl flow/trunk_split.tcl flow/areas.tcl
$(COMPACT_BEFORE)/report.json: signoff/harrisite_tap_125mhz.limits.toml constraints/func_125mhz.sdc
$(COMPACT_DIR)/1_setup.odb: flow/settings/speed_eco.tcl
# Hold in scan shift after the ECO's hold stage, since stage 1 moves the trees' arrivals at their ports
$(COMPACT_DIR)/2_shift.odb: eco/hold.tcl flow/settings/route.tcl flow/settings/speed_eco.tcl $(PNR_ECO_HOOK) \
  $(COMPACT_DIR)/2_hold.odb $(ECO_COMMON) $(FLOW_COMMON)
	$(call compact_eco_stage,2_shift,eco/hold.tcl)
$(COMPACT_DIR)/2_shift.odb: private export ECO_HOLD_MODE := shift
$(COMPACT_DIR)/3_route.odb: $(COMPACT_DIR)/2_shift.odb
$(COMPACT_DIR)/3_route.odb: private export ECO_ROUTE_INPUT := 2_shift
endif

# Release 2.1's layout and its ECO: build/speed/final.def, .gds, .v and 4_final.odb
.PHONY: speed-place speed-grt speed-final
speed-place: $(SPEED_NETLIST) compact-final
	$(SPEED_FLOW) $(SPEED_PNR_DIR)/5_place.odb $(SPEED_PNR_DIR)/reports/5_place.png

speed-grt: $(SPEED_NETLIST) compact-final
	$(SPEED_FLOW) $(SPEED_PNR_DIR)/7_grt.odb $(SPEED_PNR_DIR)/reports/7_grt.png

speed-final: $(SPEED_NETLIST) compact-final
	$(SPEED_FLOW) $(SPEED_DIR)/final.gds $(SPEED_DIR)/reports/final.png

# The before figure: 2.1's netlist and constraints on 2.0's floorplan and settings, to global route
SPEED_BEFORE_DIR := $(SPEED_DIR)/before

.PHONY: speed-before
speed-before: SPEED_FLOW_DIR := $(SPEED_BEFORE_DIR)
speed-before: SPEED_OVERRIDES := flow/compact.tcl
speed-before: SPEED_TREE_TCL := flow/lowpower_tree.tcl
speed-before: $(SPEED_NETLIST)
	$(SPEED_FLOW) \
	  $(SPEED_BEFORE_DIR)/pnr/7_grt.odb $(SPEED_BEFORE_DIR)/pnr/reports/5_place.png $(SPEED_BEFORE_DIR)/pnr/reports/7_grt.png

# Setup endpoints at slow by class: on the global route after repair, under the acceptance bar of a trial, and on
# the same global route before repair, under zero
SPEED_CLASSES_BAR := 0.40
speed_classes = DESIGN_NAME=harrisite_tap SDC_FILE=constraints/harrisite_tap_125mhz.sdc DONT_USE_FILE=$(DONT_USE_FILE) \
  FLOW_OVERRIDES=$(2) CLASSES_STAGE=$(1)/$(3).odb CLASSES_BAR=$(4) CLASSES_GLOBAL_ROUTE=$(5) \
  CLASSES_SPEF=$(7) CLASSES_OUT=$(1)/reports/$(6) $(PNR) -log $(1)/logs/$(6:.txt=.log) flow/timing_classes.tcl > /dev/null

.PHONY: speed-classes
speed-classes:
	$(call speed_classes,$(SPEED_FLOW_DIR)/pnr,$(SPEED_OVERRIDES),7_grt,$(SPEED_CLASSES_BAR),0,7_grt_classes.txt)
	$(call speed_classes,$(SPEED_FLOW_DIR)/pnr,$(SPEED_OVERRIDES),6_route_rules,0.0,1,7_grt_classes_before_repair.txt)
	@cat $(SPEED_FLOW_DIR)/pnr/reports/7_grt_classes.txt $(SPEED_FLOW_DIR)/pnr/reports/7_grt_classes_before_repair.txt

SPEED_CORNER_SPEF = $(SPEED_FLOW_DIR)/pnr/reports/final_corner_spef/slow_1p08V_125C.spef

# A trial through detailed routing to the final stage, timed on the corner extraction at sign-off's factors
.PHONY: speed-trial-final speed-trial-timing
speed-trial-final: $(SPEED_NETLIST)
	$(SPEED_FLOW) $(SPEED_FLOW_DIR)/pnr/9_final.odb $(SPEED_FLOW_DIR)/pnr/reports/9_final.png

speed-trial-timing:
	$(MAKE) --no-print-directory final-corner-timing FINAL_TIMING_DEF=$(SPEED_FLOW_DIR)/pnr/final.def \
	  FINAL_TIMING_DIR=$(SPEED_FLOW_DIR)/pnr/reports FINAL_TIMING_SDC_func=constraints/func_125mhz.sdc
	$(call speed_classes,$(SPEED_FLOW_DIR)/pnr,$(SPEED_OVERRIDES),9_final,$(SPEED_CLASSES_BAR),0,9_final_classes.txt,$(SPEED_CORNER_SPEF))
	@cat $(SPEED_FLOW_DIR)/pnr/reports/9_final_classes.txt
	$(MAKE) --no-print-directory clock-insertion INSERTION_DEF=$(SPEED_FLOW_DIR)/pnr/final.def \
	  INSERTION_SPEF_DIR=$(SPEED_FLOW_DIR)/pnr/reports/final_corner_spef INSERTION_SDC=constraints/func_125mhz.sdc \
	  INSERTION_OUT=$(SPEED_FLOW_DIR)/pnr/reports/clock_insertion.txt
	@grep -E "^(core_clk|rx_clk|axi_clk) +all " $(SPEED_FLOW_DIR)/pnr/reports/clock_insertion.txt

# The kit's extra DRC rules on release 2.1's GDS, since every mask is new: the drc check alone, from a copy of the
# configuration with the extra rules on, which it writes into the build folder
SPEED_EXTRA_CONFIG := $(BUILD)/signoff/harrisite_tap_125mhz_extra.toml

.PHONY: speed-signoff-extra
speed-signoff-extra:
	@mkdir -p $(BUILD)/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = 10/' $(SPEED_CONFIG) \
	  > $(SPEED_EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(SPEED_EXTRA_CONFIG)
	signoff run $(SPEED_EXTRA_CONFIG) --only drc --out $(BUILD)/signoff/speed_extra

# The README's picture: release 2.1's final layout, 480 pixels wide
.PHONY: speed-readme-picture
speed-readme-picture: $(SPEED_DIR)/reports/final.png
	convert $< -resize 480x -colors 256 doc/images/layout.png
