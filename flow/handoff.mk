# Hand-off views of the final layout on the kit's installed libraries: release 2.1 by default, or release 2.0, 1.3,
# 1.2 or 1.1 with HANDOFF_RELEASE, each in a folder of its own

HANDOFF_RELEASE ?= 2.1
ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_ODB := $(BUILD)/compact/4_final.odb
HANDOFF_DEF := $(BUILD)/compact/final.def
HANDOFF_LAYOUT_GDS := $(BUILD)/compact/final.gds
else ifeq ($(HANDOFF_RELEASE),2.1)
# The ECO's final layout. Until it exists, a routed trial can stand in through the three HANDOFF_2_1_ paths, and
# its views are then for development only.
HANDOFF_2_1_ODB ?= $(BUILD)/speed/4_final.odb
HANDOFF_2_1_DEF ?= $(BUILD)/speed/final.def
HANDOFF_2_1_LAYOUT_GDS ?= $(BUILD)/speed/final.gds
HANDOFF_DIR := $(BUILD)/handoff_2.1
HANDOFF_WORK := $(BUILD)/handoff_2.1_work
HANDOFF_ODB := $(HANDOFF_2_1_ODB)
HANDOFF_DEF := $(HANDOFF_2_1_DEF)
HANDOFF_LAYOUT_GDS := $(HANDOFF_2_1_LAYOUT_GDS)
# The func mode is 125 MHz. The same layout is also signed off at 115 MHz, so its func constraints go with it
# as one more SDC, with no Liberty of their own.
HANDOFF_SDC_MODES := func func_115mhz shift
HANDOFF_SDC_SOURCE_func := constraints/func_125mhz.sdc
HANDOFF_SDC_SOURCE_func_115mhz := constraints/func_125mhz_at_115.sdc
HANDOFF_SDC_SOURCE_shift := constraints/shift.sdc
HANDOFF_STAND_IN := $(foreach name,HANDOFF_2_1_ODB HANDOFF_2_1_DEF HANDOFF_2_1_LAYOUT_GDS,\
  $(if $(filter file,$(origin $(name))),,$(name)=$($(name))))
# The timing models take the router's hook of the views (tools/), so that they time gates as sign-off does
HANDOFF_LIBERTY_HOOK := $(PNR_VIEWS_HOOK)
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_DIR := $(BUILD)/handoff_1.1
HANDOFF_WORK := $(BUILD)/handoff_1.1_work
HANDOFF_ODB := $(ECO_DIR)/4_final.odb
HANDOFF_DEF := $(ECO_DIR)/final.def
HANDOFF_LAYOUT_GDS := $(ECO_DIR)/final.gds
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_DIR := $(BUILD)/handoff_1.2
HANDOFF_WORK := $(BUILD)/handoff_1.2_work
HANDOFF_ODB := $(BUILD)/lowpower/pnr/9_final.odb
HANDOFF_DEF := $(BUILD)/lowpower/pnr/final.def
HANDOFF_LAYOUT_GDS := $(BUILD)/lowpower/pnr/final.gds
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_DIR := $(BUILD)/handoff_1.3
HANDOFF_WORK := $(BUILD)/handoff_1.3_work
HANDOFF_ODB := $(BUILD)/metal/final.odb
HANDOFF_DEF := $(BUILD)/metal/final.def
HANDOFF_LAYOUT_GDS := $(BUILD)/metal/final.gds
else
$(error HANDOFF_RELEASE is 2.0, 2.1, 1.3, 1.2 or 1.1, not $(HANDOFF_RELEASE))
endif
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_SDC_MODES ?= $(HANDOFF_MODES)
HANDOFF_RC_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
HANDOFF_RC_SCALE := typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88
STA := sta -no_splash -exit -threads 8

# The SRAM's fast view is characterized at -55 C
handoff_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
handoff_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT)/sg13g2_sram/lib/$(SRAM)_$(call handoff_sram_corner,$(1)).lib

HANDOFF_GDS := $(HANDOFF_DIR)/harrisite_tap.gds
HANDOFF_NETLIST := $(HANDOFF_DIR)/harrisite_tap.v
HANDOFF_PG_NETLIST := $(HANDOFF_DIR)/harrisite_tap_pg.v
HANDOFF_LEF := $(HANDOFF_DIR)/harrisite_tap.lef
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/harrisite_tap_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/harrisite_tap_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/harrisite_tap_$(mode).sdc)
HANDOFF_CELLS := $(HANDOFF_DIR)/approved_cells.txt $(HANDOFF_DIR)/dont_use_cells.txt
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_LEF) $(HANDOFF_SPEFS) \
  $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_CELLS)

# One step: its command line is kept for the command list, under the name of each file that it writes
define handoff_step
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/commands
	@start=$$(date +%s); \
	$(2) || { tail -20 $(HANDOFF_WORK)/logs/$(3).log 2>/dev/null; exit 1; }; \
	echo "handoff $(3) done in $$(( $$(date +%s) - start )) s"
	@$(foreach file,$(1),echo '$(strip $(2))' > $(HANDOFF_WORK)/commands/$(notdir $(file));)
endef

$(HANDOFF_GDS): $(HANDOFF_LAYOUT_GDS)
	$(call handoff_step,$@,cp $< $@,gds)

$(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) &: flow/handoff_netlist.tcl flow/settings/finish.tcl $(HANDOFF_ODB)
	$(call handoff_step,$(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST),HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_PG_NETLIST=$(HANDOFF_PG_NETLIST) \
	  $(PNR) -log $(HANDOFF_WORK)/logs/netlist.log flow/handoff_netlist.tcl > /dev/null,netlist)

$(HANDOFF_LEF): flow/handoff_lef.tcl $(HANDOFF_ODB)
	$(call handoff_step,$@,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ \
	  $(PNR) -log $(HANDOFF_WORK)/logs/lef.log flow/handoff_lef.tcl > /dev/null,lef)

# The extraction that sign-off runs reads the DEF. The router's own read about 6% more capacitance on the
# median net of this layout, so the open tool extracts the views.
$(HANDOFF_SPEFS) &: flow/handoff_spef.tcl $(HANDOFF_ODB)
	$(call handoff_step,$(HANDOFF_SPEFS),HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_RC_SCALE="$(HANDOFF_RC_SCALE)" \
	  $(OPENROAD) -log $(HANDOFF_WORK)/logs/spef.log flow/handoff_spef.tcl > /dev/null,spef)

# Each mode's constraints as written, with the driving cell no longer bound to the slow library, so that the file
# reads at any corner; the timing model's copy has no driving cell at all
ifeq ($(HANDOFF_RELEASE),2.1)
# Release 2.1 names its SDC after mode and grade, so each file has a rule of its own
define handoff_sdc_rule
$(HANDOFF_DIR)/harrisite_tap_$(1).sdc: $(HANDOFF_SDC_SOURCE_$(1)) flow/handoff_sdc.tcl $(HANDOFF_ODB) $(HANDOFF_SPEFS) \
  constraints/func.sdc constraints/functional.sdc
	$$(call handoff_step,$$@,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner))") \
	  HANDOFF_MODE_SDC=$(HANDOFF_SDC_SOURCE_$(1)) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_written.sdc \
	  $(PNR) -log $(HANDOFF_WORK)/logs/sdc_$(1).log flow/handoff_sdc.tcl > /dev/null \
	  && sed -e "s/^set_driving_cell -library [^ ]* /set_driving_cell /" $(HANDOFF_WORK)/$(1)_written.sdc > $$@ \
	  && grep -v "^set_driving_cell " $$@ > $(HANDOFF_WORK)/$(1)_model.sdc,sdc_$(1))
endef
$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_sdc_rule,$(mode))))
else
$(HANDOFF_DIR)/harrisite_tap_%.sdc: constraints/%.sdc flow/handoff_sdc.tcl $(HANDOFF_ODB) $(HANDOFF_SPEFS) \
  constraints/functional.sdc
	$(call handoff_step,$@,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner))") \
	  HANDOFF_MODE_SDC=$< HANDOFF_SDC=$(HANDOFF_WORK)/$*_written.sdc \
	  $(PNR) -log $(HANDOFF_WORK)/logs/sdc_$*.log flow/handoff_sdc.tcl > /dev/null \
	  && sed -e "s/^set_driving_cell -library [^ ]* /set_driving_cell /" $(HANDOFF_WORK)/$*_written.sdc > $@ \
	  && grep -v "^set_driving_cell " $@ > $(HANDOFF_WORK)/$*_model.sdc,sdc_$*)
endif

$(HANDOFF_WORK)/%_model.sdc: $(HANDOFF_DIR)/harrisite_tap_%.sdc
	@test -f $@

# One session a mode and corner, one after another
define handoff_liberty_rule
$(HANDOFF_DIR)/harrisite_tap_$(1)_%.lib: flow/handoff_liberty.tcl $(HANDOFF_ODB) $(HANDOFF_WORK)/$(1)_model.sdc \
  $(HANDOFF_DIR)/harrisite_tap_%.spef $(HANDOFF_LIBERTY_HOOK)
	$$(call handoff_step,$$@,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* \
	  HANDOFF_LIBERTY_HOOK=$(HANDOFF_LIBERTY_HOOK) \
	  HANDOFF_LIBS="$$(call handoff_libs,$$*)" HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(1)_model.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/harrisite_tap_$$*.spef HANDOFF_LIB=$$@ \
	  $(PNR) -log $(HANDOFF_WORK)/logs/liberty_$(1)_$$*.log flow/handoff_liberty.tcl > /dev/null,liberty_$(1)_$$*)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_liberty_rule,$(mode))))

$(HANDOFF_DIR)/approved_cells.txt: $(CELLS_DIR)/approved.txt
	$(call handoff_step,$@,cp $< $@,cells)

$(HANDOFF_DIR)/dont_use_cells.txt: $(CELLS_DIR)/dont_use.txt
	$(call handoff_step,$@,cp $< $@,cells)

# The manifest gives each view's size and checksum, and the command lines stay in the work folder. A run record
# copies the manifest into runs/ and the command lines, which name the tools, into tools/handoff_commands/. Views of
# a stand-in layout say so, with its paths on the manifest's command line.
HANDOFF_COMMAND_LIST := $(HANDOFF_WORK)/command_lines.txt

$(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_COMMAND_LIST) &: flow/handoff_manifest.py $(HANDOFF_FILES)
	python3 flow/handoff_manifest.py --dir $(HANDOFF_DIR) --commands $(HANDOFF_WORK)/commands \
	  --commit "$$(git describe --always --dirty)" \
	  --command "$(strip make handoff HANDOFF_RELEASE=$(HANDOFF_RELEASE) $(HANDOFF_STAND_IN))" \
	  --manifest $(HANDOFF_DIR)/MANIFEST.txt --command-list $(HANDOFF_COMMAND_LIST) $(notdir $(HANDOFF_FILES))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_COMMAND_LIST)

# Own check of the views: the abstract against the final DEF and netlists, each Liberty against the block's own
# timing at its corner, and each written SDC read back without the sign-off helper, at every corner
VIEWS_DIR := $(HANDOFF_WORK)/check
VIEWS_TOLERANCE_PS := 10
VIEWS_LEF_CASES := tests/cases/views_pin_edge.txt tests/cases/views_pin_missing.txt
VIEWS_LIBERTY_CASE := tests/cases/views_setup_off.txt
VIEWS_SDC_CASE := tests/cases/views_sdc_helper.sdc
VIEWS_CASE_CORNER := slow_1p08V_125C

# The block's own port timing at one corner, in one mode
define views_figures_rule
$(VIEWS_DIR)/$(1)_%.tsv: scripts/check_views_sta.tcl $(HANDOFF_NETLIST) $(HANDOFF_DIR)/harrisite_tap_%.spef \
  $(HANDOFF_WORK)/$(1)_model.sdc
	@mkdir -p $(VIEWS_DIR)
	VIEWS_LIBS="$$(call handoff_libs,$$*)" VIEWS_NETLIST=$(HANDOFF_NETLIST) VIEWS_SDC=$(HANDOFF_WORK)/$(1)_model.sdc \
	  VIEWS_SPEF=$(HANDOFF_DIR)/harrisite_tap_$$*.spef VIEWS_OUT=$$@.part \
	  $(STA) scripts/check_views_sta.tcl > $(VIEWS_DIR)/$(1)_$$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1)_$$*.log; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call views_figures_rule,$(mode))))

# One read-back session: SDC, corner, log
define views_readback
VIEWS_LIBS="$(call handoff_libs,$(2))" VIEWS_NETLIST=$(HANDOFF_NETLIST) VIEWS_SDC=$(1) VIEWS_AGAIN=$(3).sdc \
  $(STA) scripts/check_views_sdc.tcl > $(3) 2>&1
endef

.PHONY: check-views check-views-lef check-views-liberty check-views-sdc check-views-case
check-views: check-views-lef check-views-liberty check-views-sdc

check-views-lef: scripts/check_views.py $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST)
	python3 scripts/check_views.py lef --lef $(HANDOFF_LEF) --def $(HANDOFF_DEF) \
	  --netlist $(HANDOFF_NETLIST) --pg-netlist $(HANDOFF_PG_NETLIST)

# Each mode's models against the block's own timing in that mode
check-views-liberty: scripts/check_views.py $(HANDOFF_LIBS) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(mode)_$(corner).tsv))
	$(foreach mode,$(HANDOFF_MODES),echo "mode $(mode):" && \
	  python3 scripts/check_views.py liberty --sdc $(HANDOFF_WORK)/$(mode)_model.sdc --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--view $(corner) $(HANDOFF_DIR)/harrisite_tap_$(mode)_$(corner).lib \
	    $(VIEWS_DIR)/$(mode)_$(corner).tsv) &&) true

check-views-sdc: scripts/check_views.py scripts/check_views_sdc.tcl $(HANDOFF_SDCS) $(HANDOFF_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call views_readback,$(HANDOFF_DIR)/harrisite_tap_$(mode).sdc,$(corner),$(VIEWS_DIR)/readback_$(mode)_$(corner).log) || true;))
	python3 scripts/check_views.py sdc $(foreach mode,$(HANDOFF_SDC_MODES),--mode $(mode) $(HANDOFF_DIR)/harrisite_tap_$(mode).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/readback_$(mode)_$(corner).log))

# Each bad view must fail for the reason that its case names
check-views-case: scripts/check_views.py scripts/check_views_sdc.tcl $(VIEWS_LEF_CASES) $(VIEWS_LIBERTY_CASE) \
  $(VIEWS_SDC_CASE) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/$(mode)_$(VIEWS_CASE_CORNER).tsv)
	@mkdir -p $(VIEWS_DIR)/cases
	@for case in $(VIEWS_LEF_CASES); do \
	  name=$(VIEWS_DIR)/cases/$$(basename $$case .txt); \
	  python3 scripts/check_views.py edit $$case $(HANDOFF_LEF) $$name.lef > /dev/null || exit 1; \
	  if python3 scripts/check_views.py lef --lef $$name.lef --def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) \
	    --pg-netlist $(HANDOFF_PG_NETLIST) > $$name.log; then \
	    echo "check-views-case: $$case passed"; exit 1; fi; \
	  grep -qF "$$(sed -n 's/^expect //p' $$case)" $$name.log \
	    || { cat $$name.log; echo "check-views-case: $$case failed for another reason"; exit 1; }; \
	  grep "^FAIL" $$name.log; echo "check-views-case: $$case failed, as it must"; \
	done
	@for mode in $(HANDOFF_MODES); do \
	name=$(VIEWS_DIR)/cases/$$(basename $(VIEWS_LIBERTY_CASE) .txt)_$$mode; \
	python3 scripts/check_views.py edit $(VIEWS_LIBERTY_CASE) $(HANDOFF_DIR)/harrisite_tap_$${mode}_$(VIEWS_CASE_CORNER).lib \
	  $$name.lib > /dev/null || exit 1; \
	if python3 scripts/check_views.py liberty --sdc $(HANDOFF_WORK)/$${mode}_model.sdc --tolerance-ps $(VIEWS_TOLERANCE_PS) \
	  --view $(VIEWS_CASE_CORNER) $$name.lib $(VIEWS_DIR)/$${mode}_$(VIEWS_CASE_CORNER).tsv > $$name.log; then \
	  echo "check-views-case: $(VIEWS_LIBERTY_CASE) passed in $$mode"; exit 1; fi; \
	grep -qF "$$(sed -n 's/^expect //p' $(VIEWS_LIBERTY_CASE))" $$name.log \
	  || { cat $$name.log; echo "check-views-case: $(VIEWS_LIBERTY_CASE) failed for another reason in $$mode"; exit 1; }; \
	grep "^FAIL" $$name.log; echo "check-views-case: $(VIEWS_LIBERTY_CASE) failed in $$mode, as it must"; \
	done
	@name=$(VIEWS_DIR)/cases/$$(basename $(VIEWS_SDC_CASE) .sdc); \
	$(call views_readback,$(VIEWS_SDC_CASE),$(VIEWS_CASE_CORNER),$$name.readback.log); \
	if python3 scripts/check_views.py sdc --mode case $(VIEWS_SDC_CASE) $$name.readback.log > $$name.log; then \
	  echo "check-views-case: $(VIEWS_SDC_CASE) passed"; exit 1; fi; \
	grep -qF "$$(sed -n 's/^# expect //p' $(VIEWS_SDC_CASE))" $$name.log \
	  || { cat $$name.log; echo "check-views-case: $(VIEWS_SDC_CASE) failed for another reason"; exit 1; }; \
	grep "^FAIL" $$name.log; echo "check-views-case: $(VIEWS_SDC_CASE) failed, as it must"

# The abstract's pins against those of the release before: 2.1's against 2.0's, 1.3's against 1.2's, and 1.2's
# against the 1.0 layout, which 1.1 kept. A drop-in must not move a pin. Release 2.0 places its pins anew, so
# check-pin-edges checks them.
.PHONY: check-lef-pins check-lef-pins-case
ifeq ($(HANDOFF_RELEASE),2.0)
check-lef-pins check-lef-pins-case:
	@echo "$@: release 2.0 has pins of its own and no earlier abstract to keep; make check-pin-edges checks them"
	@exit 1
else
ifeq ($(HANDOFF_RELEASE),2.1)
# Release 2.0's abstract is only built here when it is missing, so that a run of 2.1 never rewrites 2.0's views.
# Its checksum must still be the one in release 2.0's manifest.
LEF_PINS_REFERENCE := $(BUILD)/handoff/harrisite_tap.lef
LEF_PINS_MANIFEST ?= runs/release_6/manifest.txt

$(LEF_PINS_REFERENCE):
	$(MAKE) --no-print-directory HANDOFF_RELEASE=2.0 $@

.PHONY: check-lef-pins-reference
check-lef-pins check-lef-pins-case: check-lef-pins-reference
check-lef-pins-reference: $(LEF_PINS_REFERENCE) $(LEF_PINS_MANIFEST)
	@released=$$(awk '$$1 == "harrisite_tap.lef" { print $$3 }' $(LEF_PINS_MANIFEST)); \
	test -n "$$released" || { echo "$@: $(LEF_PINS_MANIFEST) lists no harrisite_tap.lef"; exit 1; }; \
	echo "$$released  $(LEF_PINS_REFERENCE)" | sha256sum --check --status \
	  || { echo "$@: $(LEF_PINS_REFERENCE) is not the abstract of $(LEF_PINS_MANIFEST)"; exit 1; }; \
	echo "$@: $(LEF_PINS_REFERENCE) is the abstract of $(LEF_PINS_MANIFEST)"
else
ifeq ($(HANDOFF_RELEASE),1.3)
LEF_PINS_ODB := $(BUILD)/lowpower/pnr/9_final.odb
LEF_PINS_REFERENCE := $(BUILD)/handoff_reference_1.2/harrisite_tap.lef
else
LEF_PINS_ODB := $(PNR_DIR)/9_final.odb
LEF_PINS_REFERENCE := $(BUILD)/handoff_reference/harrisite_tap.lef
endif

$(LEF_PINS_REFERENCE): flow/handoff_lef.tcl $(LEF_PINS_ODB)
	@mkdir -p $(dir $@)
	HANDOFF_ODB=$(LEF_PINS_ODB) HANDOFF_LEF=$@ $(PNR) -log $(dir $@)lef.log flow/handoff_lef.tcl > /dev/null \
	  || { tail -20 $(dir $@)lef.log; exit 1; }
endif

check-lef-pins: scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(HANDOFF_LEF)
	python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(HANDOFF_LEF)

check-lef-pins-case: scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(HANDOFF_LEF) tests/cases/lef_pins_shifted.txt
	@if python3 scripts/compare_lef_pins.py $(LEF_PINS_REFERENCE) $(HANDOFF_LEF) --case tests/cases/lef_pins_shifted.txt \
	  > $(HANDOFF_WORK)/lef_pins_case.log; then echo "check-lef-pins-case: a moved pin passed"; exit 1; fi
	@grep -q "^FAIL pin drain_ready differs" $(HANDOFF_WORK)/lef_pins_case.log \
	  || { cat $(HANDOFF_WORK)/lef_pins_case.log; echo "check-lef-pins-case: failed for another reason"; exit 1; }
	@echo "check-lef-pins-case: the moved pin drain_ready failed, as it must"
endif

# Pin table of the integration notes, written from release 2.0's abstract. pin-table is run by hand once the
# layout is final, and the check reads the committed table, which a new abstract must not rewrite on its own.
PIN_TABLE ?= doc/pin_table.txt

.PHONY: pin-table
pin-table: scripts/pin_table.py $(HANDOFF_LEF)
	@test "$(PIN_TABLE)" != doc/pin_table.txt || test "$(HANDOFF_RELEASE)" = 2.0 \
	  || { echo "pin-table: doc/pin_table.txt holds release 2.0's pins; give $(HANDOFF_RELEASE)'s a PIN_TABLE"; exit 1; }
	python3 scripts/pin_table.py $(HANDOFF_LEF) > $(PIN_TABLE).part
	mv $(PIN_TABLE).part $(PIN_TABLE)

# Every pin of the abstract on the edge that the floorplan settings plan for it, every pin in the table, every
# row of the table in the abstract, and every port of the hand-off netlist a pin. Release 2.0's flow reads its
# own settings over those of 1.2 and 1.0, and the check reads them in the same order. Release 2.1 keeps 2.0's pins,
# so it is checked on the same settings and the committed table.
ifneq ($(filter 2.0 2.1,$(HANDOFF_RELEASE)),)
PIN_EDGE_SETTINGS ?= flow/settings/floorplan.tcl flow/lowpower.tcl flow/settings/compact.tcl
else
PIN_EDGE_SETTINGS ?= flow/settings/floorplan.tcl
endif
PIN_EDGE_DIR := $(HANDOFF_WORK)/pin_edges
PIN_EDGE_LEF_CASE := tests/cases/pin_edge_moved.txt
PIN_EDGE_TABLE_CASE := tests/cases/pin_table_shifted.txt

pin_edge_check = python3 scripts/check_pin_edges.py --lef $(1) --table $(2) --settings $(PIN_EDGE_SETTINGS) \
  --netlist $(HANDOFF_NETLIST)

.PHONY: check-pin-edges check-pin-edges-case
check-pin-edges: scripts/check_pin_edges.py scripts/pin_table.py $(PIN_EDGE_SETTINGS) $(HANDOFF_LEF) $(HANDOFF_NETLIST)
	$(call pin_edge_check,$(HANDOFF_LEF),$(PIN_TABLE))

# Both cases start from a table written from the abstract itself, so that they do not depend on the committed one
check-pin-edges-case: scripts/check_pin_edges.py scripts/pin_table.py scripts/check_views.py $(PIN_EDGE_SETTINGS) \
  $(PIN_EDGE_LEF_CASE) $(PIN_EDGE_TABLE_CASE) $(HANDOFF_LEF) $(HANDOFF_NETLIST)
	@mkdir -p $(PIN_EDGE_DIR)
	@python3 scripts/pin_table.py $(HANDOFF_LEF) > $(PIN_EDGE_DIR)/pin_table.txt
	@python3 scripts/check_views.py edit $(PIN_EDGE_LEF_CASE) $(HANDOFF_LEF) $(PIN_EDGE_DIR)/pin_edge_moved.lef > /dev/null
	@python3 scripts/pin_table.py $(HANDOFF_LEF) --case $(PIN_EDGE_TABLE_CASE) > $(PIN_EDGE_DIR)/pin_table_shifted.txt
	@for run in "$(PIN_EDGE_LEF_CASE) $(PIN_EDGE_DIR)/pin_edge_moved.lef $(PIN_EDGE_DIR)/pin_table.txt" \
	  "$(PIN_EDGE_TABLE_CASE) $(HANDOFF_LEF) $(PIN_EDGE_DIR)/pin_table_shifted.txt"; do \
	  set -- $$run; log=$(PIN_EDGE_DIR)/$$(basename $$1 .txt).log; expect=$$(sed -n 's/^expect //p' $$1); \
	  test -n "$$expect" || { echo "check-pin-edges-case: $$1 has no expect line"; exit 1; }; \
	  if $(call pin_edge_check,$$2,$$3) > $$log; then echo "check-pin-edges-case: $$1 passed"; exit 1; fi; \
	  grep -qF "$$expect" $$log || { cat $$log; echo "check-pin-edges-case: $$1 failed for another reason"; exit 1; }; \
	  grep -F "$$expect" $$log; echo "check-pin-edges-case: $$1 failed, as it must"; \
	done
