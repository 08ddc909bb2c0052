# Release 1.1: the timing ECO on the routed 1.0 database, timed on the kit's installed libraries

ECO_CONFIG := signoff/harrisite_tap_eco.toml
ECO_DIR := $(BUILD)/eco
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_REPORTS_DIR := $(ECO_DIR)/reports
ECO_BEFORE := $(BUILD)/signoff/before
ECO_CORNER_SLOW := slow_1p08V_125C
ECO_CORNER_FAST := fast_1p32V_m40C
ECO_PREFIX := eco_
ECO_COMMON := eco/settings.tcl eco/common.tcl flow/load.tcl flow/report.tcl flow/settings/floorplan.tcl tools/pnr.mk \
  $(SDC_FILE) $(DONT_USE_FILE)

# Before: the 1.0 layout, unchanged, timed by sign-off on the kit's libraries at three corners. Its parasitics are
# the ECO's starting point. The verdict is kept whatever it is; the run must leave its report and parasitics.
$(ECO_BEFORE)/report.json: $(ECO_CONFIG) signoff/harrisite_tap.limits.toml constraints/func.sdc constraints/shift.sdc \
  $(PNR_DIR)/final.gds $(PNR_DIR)/9_final.odb $(SYNTH_DIR)/harrisite_tap.v
	@mkdir -p $(BUILD)/signoff
	signoff run $(ECO_CONFIG) --only timing,electrical -D layout=$(PNR_DIR)/final --out $(ECO_BEFORE) \
	  > $(BUILD)/signoff/before.log 2>&1; echo "before-run exit $$?" >> $(BUILD)/signoff/before.log
	@tail -2 $(BUILD)/signoff/before.log
	@test -s $(ECO_BEFORE)/parasitics/$(ECO_CORNER_SLOW).spef && test -s $(ECO_BEFORE)/parasitics/$(ECO_CORNER_FAST).spef \
	  || { echo "the before-run left no parasitics"; exit 1; }
	@test -s $@ || { echo "the before-run left no report"; exit 1; }

# One stage of the ECO: its log, its run time, and the cell list of its DEF
define eco_stage
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS_DIR)
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_LOG_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) ECO_START=$(PNR_DIR)/9_final.odb \
	ECO_SPEF_SLOW=$(ECO_BEFORE)/parasitics/$(ECO_CORNER_SLOW).spef ECO_SPEF_FAST=$(ECO_BEFORE)/parasitics/$(ECO_CORNER_FAST).spef \
	ECO_REPAIR_TCL=$(PNR_ECO_HOOK) \
	  $(PNR) -log $(ECO_LOG_DIR)/$(1).log $(2) > /dev/null || { tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOG_DIR)/times.txt; \
	echo "eco $(1) done in $$(( $$(date +%s) - start )) s"
	tclsh scripts/check_cells.tcl $(ECO_DIR)/$(1).def > $(ECO_REPORTS_DIR)/$(1)_cells.txt || { cat $(ECO_REPORTS_DIR)/$(1)_cells.txt; exit 1; }
endef

$(ECO_DIR)/1_setup.odb: eco/setup.tcl $(PNR_ECO_HOOK) $(PNR_DIR)/9_final.odb $(ECO_BEFORE)/report.json $(ECO_COMMON)
	$(call eco_stage,1_setup,eco/setup.tcl)

$(ECO_DIR)/2_hold.odb: eco/hold.tcl $(PNR_ECO_HOOK) $(ECO_DIR)/1_setup.odb $(ECO_COMMON)
	$(call eco_stage,2_hold,eco/hold.tcl)

$(ECO_DIR)/3_route.odb: eco/route.tcl flow/settings/route.tcl $(ECO_DIR)/2_hold.odb $(ECO_COMMON)
	$(call eco_stage,3_route,eco/route.tcl)

$(ECO_DIR)/4_final.odb: eco/finish.tcl flow/settings/finish.tcl $(ECO_DIR)/3_route.odb $(ECO_COMMON)
	$(call eco_stage,4_final,eco/finish.tcl)

$(ECO_DIR)/final.gds: flow/stream.py $(ECO_DIR)/4_final.odb
	$(PYTHON_EXE) flow/stream.py $(ECO_DIR)/final.def $(KIT) $@ > $(ECO_LOG_DIR)/stream.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/stream.log; exit 1; }

$(ECO_REPORTS_DIR)/4_final.png: flow/picture.tcl $(ECO_DIR)/4_final.odb
	PICTURE_DEF=$(ECO_DIR)/4_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(ECO_LOG_DIR)/picture.log flow/picture.tcl > /dev/null

.PHONY: eco eco-before
eco-before: $(ECO_BEFORE)/report.json
eco: $(ECO_DIR)/final.gds $(ECO_REPORTS_DIR)/4_final.png $(ECO_DIR)/frozen.toml

# The ten worst endpoints per class at slow, on the kit's library, before and after the ECO
ECO_PATHS_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(ECO_CORNER_SLOW).lib $(KIT)/sg13g2_sram/lib/$(SRAM)_$(ECO_CORNER_SLOW).lib

.PHONY: eco-paths-before eco-paths-after
eco-paths-before: $(ECO_BEFORE)/report.json
	$(MAKE) timing-paths PATHS_RUN=$(ECO_BEFORE) PATHS_DEF=$(PNR_DIR)/final.def PATHS_LIBS="$(ECO_PATHS_LIBS)" \
	  PATHS_DIR=$(ECO_REPORTS_DIR)/paths_before

eco-paths-after:
	$(MAKE) timing-paths PATHS_RUN=$(BUILD)/signoff/eco PATHS_DEF=$(ECO_DIR)/final.def PATHS_LIBS="$(ECO_PATHS_LIBS)" \
	  PATHS_DIR=$(ECO_REPORTS_DIR)/paths_after

# The [frozen] table of the ECO's configuration, from the ECO's list of changes; sign-off compares it with the
# committed copy (signoff/harrisite_tap_eco_frozen.toml), which `make eco-frozen-table` renews
$(ECO_DIR)/frozen.toml: eco/frozen_table.py $(ECO_DIR)/4_final.odb
	python3 eco/frozen_table.py $(ECO_REPORTS_DIR)/4_final_changes.txt $@

.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_DIR)/frozen.toml
	cp $< signoff/harrisite_tap_eco_frozen.toml

# Own checks of the ECO's layout: hold buffers within 8% of the standard-cell area, counting those that the ECO
# added (eco_hold*), and nothing on the chip's TopMetal2
.PHONY: eco-check-hold-buffers eco-check-topmetal2
eco-check-hold-buffers: $(ECO_DIR)/4_final.odb
	tclsh scripts/hold_buffers.tcl $(ECO_DIR)/final.def $(SC_LEF) $(ADDITIONAL_LEFS) -prefix hold -prefix $(ECO_PREFIX)hold \
	  $(foreach stage,6_cts 7_grt 8_route 8_shift,-log $(LOG_DIR)/$(stage).log) $(foreach stage,1_setup 2_hold,-log $(ECO_LOG_DIR)/$(stage).log) \
	  > $(ECO_REPORTS_DIR)/hold_buffers.txt; status=$$?; cat $(ECO_REPORTS_DIR)/hold_buffers.txt; exit $$status

eco-check-topmetal2: $(ECO_DIR)/final.gds
	tclsh scripts/check_topmetal2.tcl $(ECO_DIR)/final.def $(ECO_DIR)/final.gds


# Release 1.1's GDS, rebuilt, against release 1.1's manifest
# The stream writes the time of writing into the GDS library and structure headers. The copy takes release 1.1's
# time in those headers, so that every other byte is compared.
RELEASE_1_1_GDS_TIME := 2026-12-26T07:17:43
RELEASE_1_1_MANIFEST := runs/release_2/manifest.txt
RELEASE_1_1_DIR := $(BUILD)/release_1.1

define release_gds_compare
mkdir -p $(RELEASE_1_1_DIR) && cp $(ECO_DIR)/final.gds $(RELEASE_1_1_DIR)/$(2).gds \
  && python3 scripts/gds_stamp.py $(RELEASE_1_1_DIR)/$(2).gds $(1) \
  && released=$$(awk '$$1 == "harrisite_tap.gds" {print $$3}' $(RELEASE_1_1_MANIFEST)) \
  && rebuilt=$$(sha256sum $(RELEASE_1_1_DIR)/$(2).gds | cut -d' ' -f1) \
  && echo "release 1.1 GDS: manifest $$released, rebuilt $$rebuilt" \
  && test -n "$$released" && test "$$released" = "$$rebuilt"
endef

.PHONY: release-1.1-gds release-1.1-gds-case
release-1.1-gds: $(ECO_DIR)/final.gds
	@$(call release_gds_compare,$(RELEASE_1_1_GDS_TIME),harrisite_tap) || { echo "release-1.1-gds FAIL"; exit 1; }
	@echo "release-1.1-gds pass: the rebuilt GDS equals release 1.1's byte for byte"

# Stamped with another time, the same GDS must differ
release-1.1-gds-case: $(ECO_DIR)/final.gds
	@if $(call release_gds_compare,2026-12-26T07:17:44,case); then \
	  echo "release-1.1-gds-case: a GDS of another time passed"; exit 1; fi
	@echo "release-1.1-gds-case: a GDS of another time failed, as it must"
