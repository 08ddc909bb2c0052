# Layout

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

export DESIGN_NAME NETLIST SDC_FILE DONT_USE_FILE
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
export PRE_CTS_TCL := $(PNR_CTS_HOOK)
export POST_ROUTE_TCL := $(PNR_ROUTE_HOOK)

OPENROAD := openroad -exit -no_splash -threads 8

FLOW_OVERRIDES ?=
POST_TREE_TCL ?=
FLOOR_PINS_DEF ?=
export FLOW_OVERRIDES POST_TREE_TCL FLOOR_PINS_DEF

FLOW_COMMON := flow/load.tcl tools/pnr.mk $(SDC_FILE) $(DONT_USE_FILE) $(FLOW_OVERRIDES)

# One stage: its log, and its run time in times.txt
define pnr_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@start=$$(date +%s); \
	$(3) $(PNR) -log $(LOG_DIR)/$(1).log $(2) > /dev/null || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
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

$(PNR_DIR)/6_cts.odb: flow/cts.tcl flow/settings/cts.tcl flow/report.tcl $(PNR_DIR)/5_place.odb $(PNR_CTS_HOOK) $(FLOW_COMMON)
	$(call pnr_stage,6_cts,flow/cts.tcl)

# Global route starts from the clock tree, or from the last stage that a release adds after it
GRT_INPUT ?= 6_cts

$(PNR_DIR)/7_grt.odb: flow/route_global.tcl flow/settings/route.tcl flow/report.tcl $(PNR_DIR)/$(GRT_INPUT).odb $(FLOW_COMMON)
	$(call pnr_stage,7_grt,flow/route_global.tcl,STAGE_INPUT=$(PNR_DIR)/$(GRT_INPUT).odb)

$(PNR_DIR)/8_route.odb: flow/route_detail.tcl flow/settings/route.tcl flow/report.tcl $(PNR_DIR)/7_grt.odb $(PNR_ROUTE_HOOK) $(FLOW_COMMON)
	$(call pnr_stage,8_route,flow/route_detail.tcl)

$(PNR_DIR)/8_shift.odb: flow/route_shift.tcl flow/settings/route.tcl flow/report.tcl $(PNR_DIR)/8_route.odb $(FLOW_COMMON)
	$(call pnr_stage,8_shift,flow/route_shift.tcl)

$(PNR_DIR)/9_final.odb: flow/finish.tcl flow/settings/finish.tcl flow/report.tcl $(PNR_DIR)/8_shift.odb $(FLOW_COMMON)
	$(call pnr_stage,9_final,flow/finish.tcl)

# GDS_TIME, where a release sets it, takes the place of the time of writing in the GDS headers, so that the GDS
# rebuilds byte for byte
GDS_TIME ?=

$(PNR_DIR)/final.gds: flow/stream.py $(PNR_DIR)/9_final.odb
	$(PYTHON_EXE) flow/stream.py $(PNR_DIR)/final.def $(KIT) $@ > $(LOG_DIR)/stream.log 2>&1 || { tail -20 $(LOG_DIR)/stream.log; exit 1; }
	$(if $(GDS_TIME),python3 scripts/gds_stamp.py $@ $(GDS_TIME))

$(PNR_DIR)/reports/%.png: flow/picture.tcl $(PNR_DIR)/%.odb
	@mkdir -p $(REPORTS_DIR)
	PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(LOG_DIR)/picture_$*.log flow/picture.tcl > /dev/null

# Hold buffers within 8% of the standard-cell area, and nothing on the chip's TopMetal2
check-hold-buffers: $(PNR_DIR)/9_final.odb
	tclsh scripts/hold_buffers.tcl $(PNR_DIR)/final.def $(SC_LEF) $(ADDITIONAL_LEFS) \
	  $(foreach stage,6_cts 7_grt 8_route 8_shift,-log $(LOG_DIR)/$(stage).log) > $(REPORTS_DIR)/hold_buffers.txt; \
	  status=$$?; cat $(REPORTS_DIR)/hold_buffers.txt; exit $$status

check-topmetal2: $(PNR_DIR)/final.gds
	tclsh scripts/check_topmetal2.tcl $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

# Each check must fail its bad case
check-hold-buffers-case:
	@if tclsh scripts/hold_buffers.tcl tests/cases/hold_buffers_heavy.def $(SC_LEF) > /dev/null; then \
	  echo "hold buffer check passed a bad case"; exit 1; fi
	@echo "hold buffer check failed the bad case, as it must"

check-topmetal2-case:
	@if tclsh scripts/check_topmetal2.tcl tests/cases/topmetal2_wire.def > /dev/null; then \
	  echo "TopMetal2 check passed a DEF with a TopMetal2 wire"; exit 1; fi
	@if tclsh scripts/check_topmetal2.tcl tests/cases/topmetal2_shape.gds > /dev/null; then \
	  echo "TopMetal2 check passed a GDS with a TopMetal2 shape"; exit 1; fi
	@echo "TopMetal2 check failed both bad cases, as it must"

.PHONY: floorplan pdn place cts route final gds check-floorplan check-floorplan-case
.PHONY: check-hold-buffers check-hold-buffers-case check-topmetal2 check-topmetal2-case
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/5_place.odb $(PNR_DIR)/reports/5_place.png
cts: $(PNR_DIR)/6_cts.odb
route: $(PNR_DIR)/8_shift.odb
final: $(PNR_DIR)/9_final.odb
gds: $(PNR_DIR)/final.gds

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
