# Team tools: synthesis, simulation, equivalence and place and route

SYNTH := gatesyn
EQUIV := eqcheck
include tools/sim.mk
include tools/pnr.mk

# Hook of the timing ECO: the router options that keep the logic and the clock tree
PNR_ECO_HOOK := tools/eco_repair.tcl

# Cell list and its check, which the synthesis rule needs
include scripts/cells.mk

# RTL sources, as design.json lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS := 8
SYNTH_SDC := constraints/harrisite_tap.sdc

$(SYNTH_DIR)/harrisite_tap.v: tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) constraints/functional.sdc $(CELLS_DIR)/dont_use.txt
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl harrisite_tap $(SYNTH_DIR) $(SYNTH_SDC) $(CELLS_DIR)/dont_use.txt $(SYNTH_THREADS) \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	tclsh scripts/check_cells.tcl -approved $(CELLS_DIR)/approved.txt $@ > $(SYNTH_DIR)/check_cells.txt \
	  || { cat $(SYNTH_DIR)/check_cells.txt; exit 1; }

# Reference without the scan outputs, for a netlist whose chains are stitched
$(SYNTH_DIR)/harrisite_tap.reference_noscan.v: $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) ref --top harrisite_tap $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --ignore-assertions -o $@ $(RTL_FILES)

.PHONY: synth eqcheck eqcheck-scan
synth: $(SYNTH_DIR)/harrisite_tap.v

# Equivalence of the synthesized netlist with the RTL
# eqcheck runs in the real path of its folder, since build/ is a link. Only its exit code 0 passes.
EQCHECK_DIR = $(realpath $(BUILD))/synth/eqcheck
EQCHECK_WALL := 1800

eqcheck: $(SYNTH_DIR)/harrisite_tap.v
	tclsh tools/eqcheck.tcl -dir $(BUILD)/synth/eqcheck -netlist $< -reference $(SYNTH_DIR)/harrisite_tap.reference.v \
	  -stages $(SYNTH_DIR)/stages -wall $(EQCHECK_WALL)
	cd $(EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(EQCHECK_DIR)/run.log

# The same for a netlist with scan: make eqcheck-scan SCAN_NETLIST=build/pnr/NAME.v
SCAN_NETLIST ?= $(BUILD)/pnr/4_scan_stitch.v
EQCHECK_SCAN_DIR = $(realpath $(BUILD))/synth/eqcheck_scan

eqcheck-scan: $(SCAN_NETLIST) $(SYNTH_DIR)/harrisite_tap.reference_noscan.v
	tclsh tools/eqcheck.tcl -dir $(BUILD)/synth/eqcheck_scan -netlist $(SCAN_NETLIST) \
	  -reference $(SYNTH_DIR)/harrisite_tap.reference_noscan.v -scan -wall $(EQCHECK_WALL)
	cd $(EQCHECK_SCAN_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(EQCHECK_SCAN_DIR)/run.log

# Neutral names for the equivalence targets
.PHONY: equiv equiv-scan
equiv: eqcheck
equiv-scan: eqcheck-scan

# Release 1.2: synthesis with register clock gating
include tools/lowpower.mk
