# Release 1.3: the patched RTL synthesized with release 1.2's settings, and the equivalence proofs of the ECO

METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/harrisite_tap.v

$(METAL_SYNTH_DIR)/gated.v: tools/synth_lowpower.tcl $(LP_UNGATED) $(METAL_SRC)/patched $(LP_SYNTH_SDC) \
  constraints/functional.sdc $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(METAL_SYNTH_DIR)
	$(SYNTH) tools/synth_lowpower.tcl harrisite_tap $(METAL_SYNTH_DIR)/raw $(LP_SYNTH_SDC) $(CELLS_DIR)/dont_use.txt \
	  $(SYNTH_THREADS) $(LP_UNGATED) $(LP_MAX_BITS) $(METAL_RTL) > $(METAL_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "SEQ-01[12]|FLOW-04[0-2]" $(METAL_SYNTH_DIR)/synth.log || true
	cp $(METAL_SYNTH_DIR)/raw/harrisite_tap.v $@

$(METAL_NETLIST): flow/gate_open.tcl $(METAL_SYNTH_DIR)/gated.v
	GATE_OPEN_INPUT=$(METAL_SYNTH_DIR)/gated.v GATE_OPEN_OUTPUT=$@ DESIGN_NAME=harrisite_tap \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR) -log $(METAL_SYNTH_DIR)/gate_open.log flow/gate_open.tcl > /dev/null || { tail -20 $(METAL_SYNTH_DIR)/gate_open.log; exit 1; }
	@grep "Clock gates:" $(METAL_SYNTH_DIR)/gate_open.log
	tclsh scripts/check_cells.tcl -approved $(CELLS_DIR)/approved.txt $@ > $(METAL_SYNTH_DIR)/check_cells.txt \
	  || { cat $(METAL_SYNTH_DIR)/check_cells.txt; exit 1; }

# Reference of the patched RTL without the scan outputs, for netlists whose chains are stitched
$(METAL_SYNTH_DIR)/harrisite_tap.reference_noscan.v: $(METAL_SRC)/patched
	@mkdir -p $(METAL_SYNTH_DIR)
	$(SYNTH) ref --top harrisite_tap $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --ignore-assertions -o $@ $(METAL_RTL)

.PHONY: metal-synth metal-synth-equiv
metal-synth: $(METAL_NETLIST)

# The resynthesized netlist against the patched RTL, as release 1.2's synthesis is proved
METAL_EQCHECK_DIR = $(realpath $(BUILD))/metal/eqcheck_synth

metal-synth-equiv: $(METAL_NETLIST)
	tclsh tools/eqcheck.tcl -dir $(METAL_DIR)/eqcheck_synth -netlist $(METAL_NETLIST) \
	  -reference $(METAL_SYNTH_DIR)/raw/harrisite_tap.reference.v -stages $(METAL_SYNTH_DIR)/raw/hints \
	  -hold-scan-enable -clock-gates -race-hold -wall $(EQCHECK_WALL)
	cd $(METAL_EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(METAL_EQCHECK_DIR)/run.log

# A layout netlist with its chains against the patched RTL: make metal-equiv-layout METAL_EQUIV_NETLIST=NET.v
# METAL_EQUIV_NAME=NAME. Only exit code 0 passes.
METAL_EQUIV_NETLIST ?=
METAL_EQUIV_NAME ?= layout

.PHONY: metal-equiv-layout
metal-equiv-layout: $(METAL_SYNTH_DIR)/harrisite_tap.reference_noscan.v
	@test -s "$(METAL_EQUIV_NETLIST)" || { echo "no netlist: METAL_EQUIV_NETLIST=$(METAL_EQUIV_NETLIST)"; exit 1; }
	tclsh tools/eqcheck.tcl -dir $(METAL_DIR)/eqcheck_$(METAL_EQUIV_NAME) -netlist $(METAL_EQUIV_NETLIST) \
	  -reference $< -scan -hold-scan-enable -clock-gates -race-hold -wall $(EQCHECK_WALL)
	cd $(realpath $(BUILD))/metal/eqcheck_$(METAL_EQUIV_NAME) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@tail -1 $(realpath $(BUILD))/metal/eqcheck_$(METAL_EQUIV_NAME)/run.log

# The patched netlist against the patched RTL before any routing, and 1.2's netlist, which must fail there
.PHONY: metal-equiv-patch metal-equiv-unpatched
metal-equiv-patch: $(METAL_DIR)/eco/1_patch.def
	$(MAKE) --no-print-directory metal-equiv-layout METAL_EQUIV_NETLIST=$(METAL_DIR)/eco/1_patch.v METAL_EQUIV_NAME=patch

metal-equiv-unpatched:
	@if $(MAKE) --no-print-directory metal-equiv-layout METAL_EQUIV_NETLIST=$(LP_PNR_DIR)/final.v METAL_EQUIV_NAME=unpatched \
	  > $(METAL_DIR)/equiv_unpatched.log 2>&1; then \
	  echo "metal-equiv-unpatched: 1.2's netlist passed against the patched RTL"; exit 1; fi
	@grep -q "NOT-EQUIVALENT" $(realpath $(BUILD))/metal/eqcheck_unpatched/run.log \
	  || { tail -5 $(METAL_DIR)/equiv_unpatched.log; echo "metal-equiv-unpatched: the proof did not run to a verdict"; exit 1; }
	@echo "metal-equiv-unpatched: 1.2's netlist is not equal to the patched RTL, as it must be"

