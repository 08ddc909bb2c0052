# Release 2.1: the equivalence checker on sign-off's mutant 8 (scan_en inverted at the SCE pin of ring writer 0's
# write gate). Golden: the reference of writer 0 with scan_en at 0; candidate: the synthesized writer with it at 1
# (tests/mutants/writer_side.sv). Both runs of this job ended without an answer (exit 2, mutant_probe_2), so
# the proof of make write-gate-proof runs in Yosys and ABC; this target stays to repeat the attempt and is in no
# list of checks. Only exit code 0 passes.

WRITE_GATE_EQUIV_DIR = $(realpath $(BUILD))/mutant_proofs/equiv_8
WRITE_GATE_EQUIV_RTL = $(SPEED_SRC)/rtl/tap_clock_gate.sv $(SPEED_SRC)/rtl/tap_sram_512x64.sv \
  $(SPEED_SRC)/rtl/tap_ring_writer.sv tests/mutants/writer_side.sv
WRITE_GATE_EQUIV_WALL := 900

.PHONY: write-gate-equiv
write-gate-equiv: $(SPEED_SRC)/patched
	@mkdir -p $(BUILD)/mutant_proofs/equiv_8
	rm -rf $(WRITE_GATE_EQUIV_DIR)/in && mkdir -p $(WRITE_GATE_EQUIV_DIR)/in
	$(SYNTH) ref --top writer0_side -G SCAN_EN=0 $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions \
	  -o $(WRITE_GATE_EQUIV_DIR)/in/gated.ref.v $(WRITE_GATE_EQUIV_RTL) > $(WRITE_GATE_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(WRITE_GATE_EQUIV_DIR)/ref.log; exit 1; }
	$(SYNTH) --top writer0_side -G SCAN_EN=1 $(addprefix --lib ,$(SYNTH_LIBS)) --threads 4 --same-polarity --ignore-assertions \
	  -o $(WRITE_GATE_EQUIV_DIR)/in/open.v $(WRITE_GATE_EQUIV_RTL) > $(WRITE_GATE_EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -5 $(WRITE_GATE_EQUIV_DIR)/synth.log; exit 1; }
	@printf '%s\n' "input_paths:" \
	  "  - ['in/gated.ref.v', 'in/gated.ref.v.boxes']" \
	  "  - ['in/open.v', 'in/gated.ref.v.boxes']" \
	  "verilog_design1_top: 'writer0_side'" \
	  "verilog_design2_top: 'writer0_side'" \
	  "liberty_files: [$(foreach lib,$(SYNTH_LIBS),'$(lib)',)]" \
	  "golden_x: free" "coarse_cells: true" "clock: ['core_clk']" "registers: free" \
	  "mode: reset" "reset: {core_reset_n: 0}" "reset_cycles: 2" "clock_gates: as_enables" \
	  "threads: 4" "budget_wall_s: $(WRITE_GATE_EQUIV_WALL)" "report_json: report.json" "log_file: eqcheck.log" \
	  | sed -e "s/,\]$$/]/" > $(WRITE_GATE_EQUIV_DIR)/job.yaml
	cd $(WRITE_GATE_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { grep -m 1 "Verdict:" run.log | cut -c 1-300; exit 1; }
	@grep -m 1 "Verdict:" $(WRITE_GATE_EQUIV_DIR)/run.log
