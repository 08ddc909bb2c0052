# Release 2.1: the patched RTL synthesized with release 1.2's settings at 125 MHz, and its equivalence proofs

SPEED_SYNTH_DIR := $(SPEED_DIR)/synth
SPEED_NETLIST := $(SPEED_SYNTH_DIR)/harrisite_tap.v
SPEED_SYNTH_SDC := constraints/lowpower_synth_125mhz.sdc

$(SPEED_SYNTH_DIR)/gated.v: tools/synth_lowpower.tcl $(LP_UNGATED) $(SPEED_SRC)/patched $(SPEED_SYNTH_SDC) $(LP_SYNTH_SDC) \
  constraints/functional.sdc $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(SPEED_SYNTH_DIR)
	$(SYNTH) tools/synth_lowpower.tcl harrisite_tap $(SPEED_SYNTH_DIR)/raw $(SPEED_SYNTH_SDC) $(CELLS_DIR)/dont_use.txt \
	  $(SYNTH_THREADS) $(LP_UNGATED) $(LP_MAX_BITS) $(SPEED_RTL) > $(SPEED_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SPEED_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "SEQ-01[12]|FLOW-04[0-2]" $(SPEED_SYNTH_DIR)/synth.log || true
	cp $(SPEED_SYNTH_DIR)/raw/harrisite_tap.v $@

$(SPEED_NETLIST): flow/gate_open.tcl $(SPEED_SYNTH_DIR)/gated.v
	GATE_OPEN_INPUT=$(SPEED_SYNTH_DIR)/gated.v GATE_OPEN_OUTPUT=$@ DESIGN_NAME=harrisite_tap \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR) -log $(SPEED_SYNTH_DIR)/gate_open.log flow/gate_open.tcl > /dev/null || { tail -20 $(SPEED_SYNTH_DIR)/gate_open.log; exit 1; }
	@grep "Clock gates:" $(SPEED_SYNTH_DIR)/gate_open.log
	tclsh scripts/check_cells.tcl -approved $(CELLS_DIR)/approved.txt $@ > $(SPEED_SYNTH_DIR)/check_cells.txt \
	  || { cat $(SPEED_SYNTH_DIR)/check_cells.txt; exit 1; }

# Reference of the patched RTL without the scan outputs, for netlists whose chains are stitched
$(SPEED_SYNTH_DIR)/harrisite_tap.reference_noscan.v: $(SPEED_SRC)/patched
	@mkdir -p $(SPEED_SYNTH_DIR)
	$(SYNTH) ref --top harrisite_tap $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --ignore-assertions -o $@ $(SPEED_RTL)

.PHONY: speed-synth speed-synth-equiv speed-equiv-layout
speed-synth: $(SPEED_NETLIST)

# The synthesized netlist against the patched RTL
SPEED_EQCHECK_DIR = $(realpath $(BUILD))/speed/eqcheck_synth

speed-synth-equiv: $(SPEED_NETLIST)
	tclsh tools/eqcheck.tcl -dir $(SPEED_DIR)/eqcheck_synth -netlist $(SPEED_NETLIST) \
	  -reference $(SPEED_SYNTH_DIR)/raw/harrisite_tap.reference.v -stages $(SPEED_SYNTH_DIR)/raw/hints \
	  -hold-scan-enable -clock-gates -race-hold -wall $(EQCHECK_WALL)
	cd $(SPEED_EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(SPEED_EQCHECK_DIR)/run.log

# A layout netlist with its chains against the patched RTL: make speed-equiv-layout SPEED_EQUIV_NETLIST=NET.v
# SPEED_EQUIV_NAME=NAME. Only exit code 0 passes.
SPEED_EQUIV_NETLIST ?=
SPEED_EQUIV_NAME ?= layout

speed-equiv-layout: $(SPEED_SYNTH_DIR)/harrisite_tap.reference_noscan.v
	@test -s "$(SPEED_EQUIV_NETLIST)" || { echo "no netlist: SPEED_EQUIV_NETLIST=$(SPEED_EQUIV_NETLIST)"; exit 1; }
	tclsh tools/eqcheck.tcl -dir $(SPEED_DIR)/eqcheck_$(SPEED_EQUIV_NAME) -netlist $(SPEED_EQUIV_NETLIST) \
	  -reference $< -scan -hold-scan-enable -clock-gates -race-hold -wall $(EQCHECK_WALL)
	cd $(realpath $(BUILD))/speed/eqcheck_$(SPEED_EQUIV_NAME) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@tail -1 $(realpath $(BUILD))/speed/eqcheck_$(SPEED_EQUIV_NAME)/run.log
include tools/write_gate.mk
