# Release 1.2: synthesis with register clock gating and its equivalence with the RTL

LP_DIR := $(BUILD)/lowpower
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH_SDC := constraints/lowpower_synth.sdc
LP_UNGATED := tools/lowpower_ungated.txt
LP_MAX_BITS := 8
LP_NETLIST := $(LP_SYNTH_DIR)/harrisite_tap.v

# Synthesis with the inferred gates as the synthesizer leaves them
$(LP_SYNTH_DIR)/gated.v: tools/synth_lowpower.tcl $(LP_UNGATED) $(RTL_FILES) $(LP_SYNTH_SDC) constraints/functional.sdc \
  $(CELLS_DIR)/dont_use.txt
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	@mkdir -p $(LP_SYNTH_DIR)
	$(SYNTH) tools/synth_lowpower.tcl harrisite_tap $(LP_SYNTH_DIR)/raw $(LP_SYNTH_SDC) $(CELLS_DIR)/dont_use.txt \
	  $(SYNTH_THREADS) $(LP_UNGATED) $(LP_MAX_BITS) $(RTL_FILES) > $(LP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "SEQ-01[12]|FLOW-04[0-2]" $(LP_SYNTH_DIR)/synth.log || true
	cp $(LP_SYNTH_DIR)/raw/harrisite_tap.v $@

# The gates' test enable, opened by scan_en and by their registers' reset
$(LP_NETLIST): flow/gate_open.tcl $(LP_SYNTH_DIR)/gated.v
	GATE_OPEN_INPUT=$(LP_SYNTH_DIR)/gated.v GATE_OPEN_OUTPUT=$@ DESIGN_NAME=harrisite_tap \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR) -log $(LP_SYNTH_DIR)/gate_open.log flow/gate_open.tcl > /dev/null || { tail -20 $(LP_SYNTH_DIR)/gate_open.log; exit 1; }
	@grep "Clock gates:" $(LP_SYNTH_DIR)/gate_open.log
	tclsh scripts/check_cells.tcl -approved $(CELLS_DIR)/approved.txt $@ > $(LP_SYNTH_DIR)/check_cells.txt \
	  || { cat $(LP_SYNTH_DIR)/check_cells.txt; exit 1; }

# Gates, gated registers, removed multiplexers, cells and area by unit, beside release 1.1's synthesis
$(LP_SYNTH_DIR)/gating.txt: tools/gating_report.py $(LP_SYNTH_DIR)/gated.v $(SYNTH_DIR)/harrisite_tap.v
	python3 tools/gating_report.py $(SYNTH_DIR)/units.txt $(LP_SYNTH_DIR)/raw/units.txt $(LP_SYNTH_DIR)/raw/registers.tsv \
	  $(LP_SYNTH_DIR)/synth.log > $@.part && mv $@.part $@

.PHONY: lowpower-synth lowpower-equiv
lowpower-synth: $(LP_NETLIST) $(LP_SYNTH_DIR)/gating.txt

# Equivalence of the gated netlist with the RTL, with scan_en held low: in shift the inferred gates open, and the
# registers behind them then load their data input rather than hold
LP_EQCHECK_DIR = $(realpath $(BUILD))/lowpower/eqcheck

lowpower-equiv: $(LP_NETLIST)
	tclsh tools/eqcheck.tcl -dir $(LP_DIR)/eqcheck -netlist $(LP_NETLIST) -reference $(LP_SYNTH_DIR)/raw/harrisite_tap.reference.v \
	  -stages $(LP_SYNTH_DIR)/raw/hints -hold-scan-enable -clock-gates -race-hold -wall $(EQCHECK_WALL)
	cd $(LP_EQCHECK_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(LP_EQCHECK_DIR)/run.log
