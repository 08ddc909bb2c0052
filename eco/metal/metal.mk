# Release 1.3: the metal-only change of release 1.2 on its spare cells

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_CONFIG := signoff/harrisite_tap_metal_eco.toml

# Patched copies of the frozen RTL, testbench, model and internal bench. The frozen files stay as they are, so
# that make still rebuilds releases 1.0 to 1.2 from the same checkout.
METAL_PATCHES := $(wildcard eco/metal/*.patch)
METAL_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh) model/tap_model_pkg.sv tests/internal/internal_tb.sv
METAL_RTL := $(addprefix $(METAL_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

$(METAL_SRC)/patched: $(METAL_PATCHES) $(METAL_SOURCES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb model $(METAL_SRC)/
	cp -r tests/internal $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -s -N -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/patched

# Synthesis of the patched RTL and the equivalence proofs
include tools/metal.mk

# Netlist and wire stages on release 1.2's routed layout
METAL_ECO := $(METAL_DIR)/eco
METAL_START := $(LP_PNR_DIR)/final.def
METAL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
METAL_GDS_TIME := 2026-12-27T12:00:00
METAL_ENV = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)"

define metal_stage
	@mkdir -p $(METAL_ECO)
	@start=$$(date +%s); \
	$(2) $(PNR) -log $(METAL_ECO)/$(1).log $(3) > /dev/null || { tail -20 $(METAL_ECO)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(METAL_ECO)/times.txt; \
	echo "metal $(1) done in $$(( $$(date +%s) - start )) s"
endef

# The plan: points of change, spare cells by type and distance, the patch as pin moves
$(METAL_ECO)/patch.tsv: eco/metal/plan.py eco/metal/wires.py $(METAL_START)
	@mkdir -p $(METAL_ECO)
	python3 eco/metal/plan.py --def $(METAL_START) --liberty $(METAL_LIBERTY) --lef $(TECH_LEF) $(SC_LEF) \
	  --patch $@.part --report $(METAL_ECO)/plan.txt && mv $@.part $@

# The patch on 1.2's netlist, wires untouched, with the cell list held
$(METAL_ECO)/1_patch.def: eco/metal/patch.tcl $(METAL_ECO)/patch.tsv $(METAL_START)
	$(call metal_stage,1_patch,METAL_START=$(METAL_START) METAL_PATCH=$(METAL_ECO)/patch.tsv \
	  METAL_OUT=$(METAL_ECO)/1_patch $(METAL_ENV),eco/metal/patch.tcl)
	tclsh scripts/check_cells.tcl $@ > $(METAL_ECO)/1_patch_cells.txt || { cat $(METAL_ECO)/1_patch_cells.txt; exit 1; }

# Branches of the moved pins cut back, and where each joined net meets its new pins
$(METAL_ECO)/2_prune.def: eco/metal/wires.py $(METAL_ECO)/1_patch.def
	python3 eco/metal/wires.py prune --def-in $(METAL_ECO)/1_patch.def --def-out $@.part --pins $(METAL_ECO)/1_patch_pins.tsv \
	  --lef $(TECH_LEF) $(SC_LEF) --report $(METAL_ECO)/2_prune.txt --bridges $(METAL_ECO)/2_bridges.tsv && mv $@.part $@

$(METAL_ECO)/2_taps.tsv: eco/metal/wires.py $(METAL_ECO)/2_prune.def
	python3 eco/metal/wires.py taps --def-in $(METAL_ECO)/2_prune.def --patch $(METAL_ECO)/patch.tsv --lef $(TECH_LEF) \
	  --pins $(METAL_ECO)/1_patch_pins.tsv --taps $@.part --report $(METAL_ECO)/2_taps.txt && mv $@.part $@

# Every new path at slow must reach the goal before the branches go into the DEF. The check routes the new wiring in
# its own session as route.tcl does, and extracts the layout at sign-off's corner factors. On global routes the worst
# path read 0.25 ns better than the extraction, even with the old wires extracted (runs/metal_1.rst).
metal_rc_factor = $(shell echo $(HANDOFF_RC_SCALE) | tr ' ' '\n' | sed -n '/^$(1)$$/{n;p;}')
METAL_GRT_ENV = METAL_PRUNED=$(METAL_ECO)/2_prune.def METAL_PATCH=$(METAL_ECO)/patch.tsv \
  METAL_BRIDGES=$(METAL_ECO)/2_bridges.tsv METAL_RC_RULES=$(HANDOFF_RC_RULES) \
  METAL_RC_SCALE="slow $(call metal_rc_factor,slow_1p08V_125C) fast $(call metal_rc_factor,fast_1p32V_m40C)" \
  $(METAL_ENV) SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)"

$(METAL_ECO)/grt_check.txt: eco/metal/grt_check.tcl eco/metal/settings.tcl $(METAL_ECO)/2_prune.def $(METAL_ECO)/2_taps.tsv \
  constraints/func.sdc
	$(call metal_stage,grt_check,$(METAL_GRT_ENV) METAL_TAPS=$(METAL_ECO)/2_taps.tsv METAL_WORK=$(METAL_ECO)/grt_check \
	  METAL_OUT=$@.part,eco/metal/grt_check.tcl)
	@tail -1 $@.part
	@grep -q "^grt_check: .* 0 under the goal$$" $@.part || { echo "a new path misses the goal"; exit 1; }
	mv $@.part $@

# The check's worst path against the corner extraction of the final DEF (metal-final-timing), which must read the
# same path within METAL_GRT_TOLERANCE
METAL_GRT_TOLERANCE := 0.05
METAL_FINAL_TIMING := $(METAL_DIR)/reports/final_corner_timing.txt

.PHONY: metal-grt-check metal-grt-check-case
metal-grt-check: $(METAL_ECO)/grt_check.txt
	@test -s $(METAL_FINAL_TIMING) || $(MAKE) --no-print-directory metal-final-timing
	@check=$$(grep -m1 "^spare_" $<); \
	extracted=$$(awk '$$1 == "func" && $$2 == "slow_1p08V_125C" && $$3 == "setup"' $(METAL_FINAL_TIMING)); \
	test -n "$$check" && test -n "$$extracted" || { echo "metal-grt-check FAIL: no worst path in $< or $(METAL_FINAL_TIMING)"; exit 1; }; \
	check_path=$$(echo "$$check" | awk '{print $$6, $$7, $$8}'); \
	extracted_path=$$(echo "$$extracted" | awk '{print $$(NF-2), $$(NF-1), $$NF}'); \
	check_slack=$$(echo "$$check" | awk '{print $$3}'); extracted_slack=$$(echo "$$extracted" | awk '{print $$4}'); \
	echo "check $$check_slack ns, extraction $$extracted_slack ns: $$check_path"; \
	test "$$check_path" = "$$extracted_path" || { echo "metal-grt-check FAIL: the extraction's worst path is $$extracted_path"; exit 1; }; \
	awk -v a=$$check_slack -v b=$$extracted_slack -v t=$(METAL_GRT_TOLERANCE) 'BEGIN {d = a - b; exit !(d <= t && -d <= t)}' \
	  || { echo "metal-grt-check FAIL: the check and the extraction differ by more than $(METAL_GRT_TOLERANCE) ns"; exit 1; }
	@echo "metal-grt-check pass: the check reads the extraction's worst path within $(METAL_GRT_TOLERANCE) ns"

# Stream 5's flag net taken at the far end of its old wire (tests/cases/grt_check_far_tap.tsv): the check must find
# the path through its spare cell under the goal, and finish
METAL_GRT_CASE := $(METAL_ECO)/grt_check_case
METAL_GRT_CASE_TAPS := tests/cases/grt_check_far_tap.tsv

metal-grt-check-case: eco/metal/grt_check.tcl $(METAL_GRT_CASE_TAPS) $(METAL_ECO)/2_prune.def $(METAL_ECO)/2_taps.tsv
	@mkdir -p $(METAL_GRT_CASE)
	@awk -F '\t' 'FNR == NR { if ($$0 !~ /^#/ && NF) { row[$$2 FS $$8] = $$0; left[$$2 FS $$8] = 1 }; next } \
	  ($$2 FS $$8) in row { print row[$$2 FS $$8]; delete left[$$2 FS $$8]; next } { print } \
	  END { for (key in left) { print "no tap to replace: " key > "/dev/stderr"; exit 1 } }' \
	  $(METAL_GRT_CASE_TAPS) $(METAL_ECO)/2_taps.tsv > $(METAL_GRT_CASE)/2_taps.tsv
	@rm -f $(METAL_GRT_CASE)/grt_check.txt
	@$(METAL_GRT_ENV) METAL_TAPS=$(METAL_GRT_CASE)/2_taps.tsv METAL_WORK=$(METAL_GRT_CASE)/work \
	  METAL_OUT=$(METAL_GRT_CASE)/grt_check.txt $(PNR) -log $(METAL_GRT_CASE)/grt_check.log eco/metal/grt_check.tcl > /dev/null \
	  || { tail -5 $(METAL_GRT_CASE)/grt_check.log; echo "metal-grt-check-case: the check did not finish"; exit 1; }
	@tail -1 $(METAL_GRT_CASE)/grt_check.txt
	@if grep -q "^grt_check: .* 0 under the goal$$" $(METAL_GRT_CASE)/grt_check.txt; then \
	  echo "metal-grt-check-case: the far tap met the goal"; exit 1; fi
	@worst=$$(tail -1 $(METAL_GRT_CASE)/grt_check.txt | sed -n 's/.* worst setup \([-0-9.]*\) ns,.*/\1/p'); \
	row=$$(grep "^spare_middle_11_nand2_2 " $(METAL_GRT_CASE)/grt_check.txt); \
	test -n "$$worst" && test "$$(echo "$$row" | awk '{print $$3}')" = "$$worst" && echo "$$row" | grep -q "> gen_stream\[5\]\.u_writer\." \
	  || { echo "$$row"; echo "metal-grt-check-case: the worst path does not run through the far tap's spare cell"; exit 1; }
	@echo "metal-grt-check-case: the far tap's path through spare_middle_11_nand2_2 misses the goal, as it must"

# The branches, routed with every other net held, and spliced into the DEF
$(METAL_ECO)/3_route.def: eco/metal/route.tcl eco/metal/settings.tcl $(METAL_ECO)/2_taps.tsv $(METAL_ECO)/grt_check.txt
	$(call metal_stage,3_route,METAL_PRUNED=$(METAL_ECO)/2_prune.def METAL_PATCH=$(METAL_ECO)/patch.tsv \
	  METAL_TAPS=$(METAL_ECO)/2_taps.tsv METAL_BRIDGES=$(METAL_ECO)/2_bridges.tsv METAL_OUT=$(METAL_ECO)/3_route $(METAL_ENV),eco/metal/route.tcl)

# The splice leaves a notch where a branch meets its own net's wire beside a wider via pad: each is filled
$(METAL_DIR)/final.def: eco/metal/wires.py eco/metal/notches.py $(METAL_ECO)/3_route.def
	python3 eco/metal/wires.py splice --def-in $(METAL_ECO)/2_prune.def --def-out $(METAL_ECO)/4_splice.def.part \
	  --routed $(METAL_ECO)/3_route.def --nets $(METAL_ECO)/3_route_nets.tsv && mv $(METAL_ECO)/4_splice.def.part $(METAL_ECO)/4_splice.def
	$(PYTHON_EXE) eco/metal/notches.py --def-in $(METAL_ECO)/4_splice.def --routed $(METAL_ECO)/3_route.def \
	  --nets $(METAL_ECO)/3_route_nets.tsv --kit $(KIT) --lef $(TECH_LEF) $(SC_LEF) --def-out $@.part \
	  --report $(METAL_ECO)/4_notches.txt > $(METAL_ECO)/4_notches.log 2>&1 || { tail -5 $(METAL_ECO)/4_notches.log; exit 1; }
	@tail -1 $(METAL_ECO)/4_notches.log
	mv $@.part $@
	tclsh scripts/check_cells.tcl $@ > $(METAL_ECO)/final_cells.txt || { cat $(METAL_ECO)/final_cells.txt; exit 1; }

# Antennas and wiring of the final DEF, and its netlist without fill
$(METAL_ECO)/final_check.txt: eco/metal/final_check.tcl $(METAL_DIR)/final.def
	$(call metal_stage,final_check,METAL_DEF=$(METAL_DIR)/final.def METAL_OUT=$(METAL_ECO)/final_check \
	  METAL_NETLIST=$(METAL_DIR)/final.v $(METAL_ENV),eco/metal/final_check.tcl)
	mv $(METAL_ECO)/final_check.part $@
	@cat $@

$(METAL_DIR)/final.v $(METAL_DIR)/final.odb: $(METAL_ECO)/final_check.txt

# No GDS is written until the router's antenna check of the final DEF is clean
$(METAL_DIR)/final.gds: flow/stream.py $(METAL_ECO)/final_check.txt
	@grep -q "^antenna violations: 0$$" $(METAL_ECO)/final_check.txt \
	  || { grep "^antenna" $(METAL_ECO)/final_check.txt; echo "the final DEF breaks an antenna rule: no GDS"; exit 1; }
	$(PYTHON_EXE) flow/stream.py $(METAL_DIR)/final.def $(KIT) $@ > $(METAL_ECO)/stream.log 2>&1 || { tail -20 $(METAL_ECO)/stream.log; exit 1; }
	python3 scripts/gds_stamp.py $@ $(METAL_GDS_TIME)

# The router's antenna check on the final DEF, which the change must pass with no violation
.PHONY: metal-check-antennas
metal-check-antennas: $(METAL_ECO)/final_check.txt
	@grep -q "^antenna violations: 0$$" $< || { grep "^antenna" $<; echo "metal-check-antennas FAIL"; exit 1; }
	@echo "metal-check-antennas pass: no antenna violation on the final DEF"

.PHONY: metal-plan metal-patch metal-route metal-gds
metal-plan: $(METAL_ECO)/patch.tsv
metal-patch: $(METAL_ECO)/1_patch.def
metal-route: $(METAL_DIR)/final.def
metal-gds: $(METAL_DIR)/final.gds

# The patched bench and its failing cases
include eco/metal/bench.mk

# Release 1.2's GDS, rebuilt from the same checkout, against release 1.2's manifest; the 1.2 flow stamps a fixed time
RELEASE_1_2_MANIFEST := runs/release_3/manifest.txt

# A GDS against a release manifest's checksum: manifest, GDS, release
define release_manifest_compare
released=$$(awk '$$1 == "harrisite_tap.gds" {print $$3}' $(1)); \
rebuilt=$$(sha256sum $(2) | cut -d' ' -f1); \
echo "release $(3) GDS: manifest $$released, rebuilt $$rebuilt"; \
test -n "$$released" && test "$$released" = "$$rebuilt"
endef
release_1_2_compare = $(call release_manifest_compare,$(RELEASE_1_2_MANIFEST),$(1),1.2)

.PHONY: release-1.2-gds release-1.2-gds-case
release-1.2-gds: $(LP_PNR_DIR)/final.gds
	@$(call release_1_2_compare,$<) || { echo "release-1.2-gds FAIL"; exit 1; }
	@echo "release-1.2-gds pass: the rebuilt GDS equals release 1.2's byte for byte"

# Stamped with another time, the same GDS must differ
release-1.2-gds-case: $(LP_PNR_DIR)/final.gds
	@mkdir -p $(METAL_DIR)/release_1.2_case
	@cp $< $(METAL_DIR)/release_1.2_case/final.gds
	@python3 scripts/gds_stamp.py $(METAL_DIR)/release_1.2_case/final.gds 2026-12-26T12:00:01 > /dev/null
	@if $(call release_1_2_compare,$(METAL_DIR)/release_1.2_case/final.gds); then \
	  echo "release-1.2-gds-case: a GDS of another time passed"; exit 1; fi
	@echo "release-1.2-gds-case: a GDS of another time failed, as it must"

# Own checks of release 1.3
.PHONY: metal-reset-x metal-scan-shift metal-mask-list metal-final-timing
metal-reset-x: $(METAL_SRC)/patched
	$(MAKE) --no-print-directory reset-x reset-x-bad RTL_FILES="$(METAL_RTL)" TB_BUILD=$(METAL_DIR)/tb

metal-scan-shift: $(METAL_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_SHIFT_NETLIST=$(METAL_DIR)/final.v \
	  SCAN_SHIFT_CHAINS=$(LP_PNR_DIR)/chains.txt OWN_DIR=$(METAL_DIR)/own

# Each GDS layer of 1.3 against 1.2's, with shape counts, and the number of masks that change
# Any other layer that differs fails; 1.2 against 1.0, whose cells are placed anew, must fail so
METAL_LAYERS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing
METAL_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

metal-mask-list: scripts/mask_list.py $(METAL_DIR)/final.gds $(LP_PNR_DIR)/final.gds
	$(PYTHON_EXE) scripts/mask_list.py $(LP_PNR_DIR)/final.gds $(METAL_DIR)/final.gds $(METAL_LYP) \
	  $(METAL_DIR)/mask_list.txt $(METAL_LAYERS)
	@cat $(METAL_DIR)/mask_list.txt

.PHONY: metal-mask-list-case
metal-mask-list-case: scripts/mask_list.py $(PNR_DIR)/final.gds $(LP_PNR_DIR)/final.gds
	@if $(PYTHON_EXE) scripts/mask_list.py $(PNR_DIR)/final.gds $(LP_PNR_DIR)/final.gds $(METAL_LYP) \
	  $(METAL_DIR)/mask_list_case.txt $(METAL_LAYERS) > $(METAL_DIR)/mask_list_case.log 2>&1; then \
	  echo "metal-mask-list-case: 1.2 against 1.0 passed"; exit 1; fi
	@grep -q "layers outside the change differ: .*Activ.drawing" $(METAL_DIR)/mask_list_case.log \
	  || { cat $(METAL_DIR)/mask_list_case.log; echo "metal-mask-list-case: failed for another reason"; exit 1; }
	@echo "metal-mask-list-case: 1.2 against 1.0 failed on the base layers, as it must"

# Timing of the final DEF on corner extraction at sign-off's factors, beside sign-off's figures where it has run
metal-final-timing: $(METAL_DIR)/final.def
	$(MAKE) --no-print-directory final-corner-timing FINAL_TIMING_DEF=$(METAL_DIR)/final.def FINAL_TIMING_DIR=$(METAL_DIR)/reports \
	  $(if $(wildcard $(BUILD)/signoff/metal/report.json),FINAL_TIMING_SIGNOFF=$(BUILD)/signoff/metal/report.json)

# The README's picture: release 1.3 with the spare cells that it uses and its new nets marked
$(METAL_DIR)/reports/final.png: eco/metal/picture.tcl $(METAL_DIR)/final.def $(METAL_ECO)/patch.tsv
	@mkdir -p $(METAL_DIR)/reports
	PICTURE_DEF=$(METAL_DIR)/final.def PICTURE_PATCH=$(METAL_ECO)/patch.tsv PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(METAL_DIR)/reports/picture.log eco/metal/picture.tcl > /dev/null

.PHONY: metal-picture
metal-picture: $(METAL_DIR)/reports/final.png
	cp $< doc/images/layout.png

# Each new net's length, load, wire delay and worst setup at slow, on the corner extraction of metal-final-timing
.PHONY: metal-net-report
metal-net-report: eco/metal/net_report.tcl $(METAL_DIR)/final.def
	@test -s $(METAL_DIR)/reports/final_corner_spef/slow_1p08V_125C.spef || $(MAKE) --no-print-directory metal-final-timing
	NET_REPORT_DEF=$(METAL_DIR)/final.def NET_REPORT_SPEF=$(METAL_DIR)/reports/final_corner_spef/slow_1p08V_125C.spef \
	  NET_REPORT_OUT=$(METAL_DIR)/reports/new_nets.txt SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	  $(OPENROAD) -log $(METAL_DIR)/reports/new_nets.log eco/metal/net_report.tcl > /dev/null \
	  || { tail -5 $(METAL_DIR)/reports/new_nets.log; exit 1; }
	@tail -n +2 $(METAL_DIR)/reports/new_nets.txt | sort -k5 -n | head -5
