# Layout through placement

ifndef PNR
include tools/pnr.mk
endif

DESIGN_NAME := harrisite_tap
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

PNR_DIR ?= $(BUILD)/pnr
NETLIST ?= $(BUILD)/synth/$(DESIGN_NAME).v
SDC_FILE ?= constraints/$(DESIGN_NAME).sdc
DONT_USE_FILE ?= $(BUILD)/cells/dont_use.txt
FLOORPLAN_CELL_AREA ?=

export DESIGN_NAME NETLIST SDC_FILE DONT_USE_FILE FLOORPLAN_CELL_AREA
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export SLOW_LIB_FILES := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export RESULTS_DIR := $(PNR_DIR)
export LOG_DIR := $(PNR_DIR)/logs
export REPORTS_DIR := $(PNR_DIR)/reports
export POST_PLACE_TCL := $(PNR_PLACE_HOOK)

OPENROAD := openroad -exit -no_splash -threads 8

FLOW_COMMON := flow/load.tcl tools/pnr.mk $(SDC_FILE) $(DONT_USE_FILE)

# One stage: its log, and its run time in times.txt
define pnr_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@start=$$(date +%s); \
	$(PNR) -log $(LOG_DIR)/$(1).log $(2) > /dev/null || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt; \
	echo "$(1) done in $$(( $$(date +%s) - start )) s"
	tclsh scripts/check_cells.tcl $(PNR_DIR)/$(1).def > $(REPORTS_DIR)/$(1)_cells.txt || { cat $(REPORTS_DIR)/$(1)_cells.txt; exit 1; }
endef

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/settings/floorplan.tcl $(NETLIST) $(FLOW_COMMON)
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_scan_swap.odb: flow/scan_swap.tcl flow/settings/scan.tcl $(PNR_DIR)/1_floorplan.odb $(FLOW_COMMON)
	$(call pnr_stage,2_scan_swap,flow/scan_swap.tcl)

$(PNR_DIR)/3_pdn.odb: flow/pdn.tcl flow/settings/pdn.tcl $(PNR_DIR)/2_scan_swap.odb $(FLOW_COMMON)
	$(call pnr_stage,3_pdn,flow/pdn.tcl)

$(PNR_DIR)/4_scan_stitch.odb: flow/scan_stitch.tcl flow/settings/scan.tcl $(PNR_DIR)/3_pdn.odb $(FLOW_COMMON)
	$(call pnr_stage,4_scan_stitch,flow/scan_stitch.tcl)

$(PNR_DIR)/5_place.odb: flow/place.tcl flow/settings/place.tcl $(PNR_DIR)/4_scan_stitch.odb $(PNR_PLACE_HOOK) $(FLOW_COMMON)
	$(call pnr_stage,5_place,flow/place.tcl)

$(PNR_DIR)/reports/5_place.png: flow/picture.tcl $(PNR_DIR)/5_place.odb
	@mkdir -p $(REPORTS_DIR)
	PICTURE_DEF=$(PNR_DIR)/5_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LOG_DIR)/picture.log flow/picture.tcl > /dev/null

.PHONY: floorplan pdn place check-floorplan check-floorplan-case
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/5_place.odb $(PNR_DIR)/reports/5_place.png

check-floorplan: $(PNR_DIR)/5_place.odb
	CHECK_DEF=$(PNR_DIR)/5_place.def CHECK_FLOORPLAN_DEF=$(PNR_DIR)/2_scan_swap.def CHECK_CHAINS=$(PNR_DIR)/chains.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a floorplan with a turned SRAM and a pin on the wrong edge
check-floorplan-case:
	@mkdir -p $(LOG_DIR)
	@if CHECK_DEF=tests/cases/floorplan_rotated_macro.def CHECK_ITEMS="macros keepouts pins layers" \
	  $(OPENROAD) -log $(LOG_DIR)/check_floorplan_case.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q 'macros .*FAIL stream 1 SRAM is R0, not MX' $(LOG_DIR)/check_floorplan_case.log
	@grep -q 'pins .*FAIL.*rx_data\[0\] (north' $(LOG_DIR)/check_floorplan_case.log
	@echo "floorplan check failed the bad floorplan, as it must"
