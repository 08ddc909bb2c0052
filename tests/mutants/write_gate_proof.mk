# Own proof for sign-off's mutant 8 of release 2.1 (scan_en inverted at the SCE pin of ring writer 0's write gate),
# which sign-off's own set-aside proof leaves undecided at its CPU limit: the mutant changes no output of the writer
# and no pin of its SRAM, from a start of zeros and under any inputs, so it changes no output of the design. The
# proof is ABC's pdr on the miter of the side in write_gate_sides.sv with scan_en at 0 and at 1; its case is a
# writer whose gate misses an open condition.

WRITE_GATE_DIR := $(BUILD)/write_gate_proof
WRITE_GATE_FILES := tests/mutants/write_gate_models.sv $(SPEED_SRC)/rtl/tap_clock_gate.sv \
  $(SPEED_SRC)/rtl/tap_sram_512x64.sv
WRITE_GATE_SIDES := tests/mutants/write_gate_sides.sv
WRITE_GATE_SCRIPT := tests/mutants/write_gate_proof.ys
WRITE_GATE_CASE := tests/cases/write_gate_busy_without_fifo.sed
# CPU seconds for pdr; the proof took about two minutes (run mutant_probe_2)
WRITE_GATE_CPU := 900
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

# Every port of the writer must be connected by name in the side, or the miter would leave an output out
WRITE_GATE_PORTS := import re, sys; \
  ports = lambda text: set(re.findall(r"^ *(?:input|output) +logic +(?:\[[^]]*\] *)?(\w+)", text, re.M)); \
  writer = ports(open(sys.argv[1]).read().split(");")[0]); \
  side = open(sys.argv[2]).read(); \
  missing = [port for port in sorted(writer) if "." + port + "(" not in side]; \
  sys.exit("write gate proof: ERROR, ports of the writer not connected in the side: %s" % missing if missing else 0)

# One side of the miter: SCAN_EN, module name, writer file
write_gate_read = read_slang --ignore-assertions --ignore-timing -G SCAN_EN=$(1) --top writer0_side \
  $(WRITE_GATE_FILES) $(3) $(WRITE_GATE_SIDES); rename writer0_side writer0_$(2)

# Miter of one writer file and pdr on it: folder, writer file. Leaves the folder's verdict file: proved,
# counterexample or none.
define write_gate_prove
rm -rf $(1) && mkdir -p $(1) && \
python3 -c '$(WRITE_GATE_PORTS)' $(2) $(WRITE_GATE_SIDES) && \
$(YOSYS) -q -l $(1)/miter.log -p '$(call write_gate_read,0,gated,$(2)); $(call write_gate_read,1,open,$(2)); script $(WRITE_GATE_SCRIPT); write_aiger -zinit $(1)/miter.aig' \
  > /dev/null 2>&1 || { echo "write gate proof: ERROR, the miter of $(2) was not built"; tail -5 $(1)/miter.log; exit 1; }; \
start=$$(date +%s); \
TMPDIR=/tmp prlimit --cpu=$(WRITE_GATE_CPU) --core=0 $(YOSYS_ABC) \
  -c 'read_aiger $(1)/miter.aig; strash; scleanup; &get; &lcorr; &scl; &put; pdr' > $(1)/pdr.log 2>&1; \
status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(1)/seconds; \
if [ $$status -eq 0 ] && grep -q "^Property proved" $(1)/pdr.log && ! grep -q "was asserted in frame" $(1)/pdr.log; then \
  echo proved > $(1)/verdict; \
elif [ $$status -eq 0 ] && grep -q "was asserted in frame" $(1)/pdr.log && ! grep -q "^Property proved" $(1)/pdr.log; then \
  echo counterexample > $(1)/verdict; \
else echo none > $(1)/verdict; fi
endef

.PHONY: write-gate-proof write-gate-proof-case

write-gate-proof: $(SPEED_SRC)/patched
	@$(call write_gate_prove,$(WRITE_GATE_DIR)/rtl_2.1,$(SPEED_SRC)/rtl/tap_ring_writer.sv)
	@verdict=$$(cat $(WRITE_GATE_DIR)/rtl_2.1/verdict); \
	case $$verdict in \
	  proved) echo "write gate proof: mutant 8 changes no output of writer 0 ($$(cat $(WRITE_GATE_DIR)/rtl_2.1/seconds), $$(grep -m 1 '^Property proved' $(WRITE_GATE_DIR)/rtl_2.1/pdr.log))";; \
	  counterexample) echo "write gate proof: FAIL, mutant 8 shows at an output of writer 0: $$(grep -m 1 'was asserted' $(WRITE_GATE_DIR)/rtl_2.1/pdr.log)"; exit 1;; \
	  *) echo "write gate proof: FAIL, no verdict within $(WRITE_GATE_CPU) s of CPU"; tail -3 $(WRITE_GATE_DIR)/rtl_2.1/pdr.log; exit 1;; \
	esac

# The case must end in a counterexample: a proof, or no verdict, fails this target
write-gate-proof-case: $(SPEED_SRC)/patched
	@dir=$(WRITE_GATE_DIR)/case; rm -rf $$dir.src && mkdir -p $$dir.src && \
	sed -f $(WRITE_GATE_CASE) $(SPEED_SRC)/rtl/tap_ring_writer.sv > $$dir.src/tap_ring_writer.sv || exit 1; \
	changed=$$(diff $(SPEED_SRC)/rtl/tap_ring_writer.sv $$dir.src/tap_ring_writer.sv | grep -c '^<'); \
	test "$$changed" = 1 || { echo "write gate proof case: ERROR, the sed changed $$changed lines"; exit 1; }
	@$(call write_gate_prove,$(WRITE_GATE_DIR)/case,$(WRITE_GATE_DIR)/case.src/tap_ring_writer.sv)
	@verdict=$$(cat $(WRITE_GATE_DIR)/case/verdict); \
	case $$verdict in \
	  counterexample) echo "write gate proof case: failed as expected, $$(grep -m 1 'was asserted' $(WRITE_GATE_DIR)/case/pdr.log)";; \
	  proved) echo "write gate proof case: the proof passed a writer whose gate ignores a FIFO entry"; exit 1;; \
	  *) echo "write gate proof case: no verdict, which is no failure found"; tail -3 $(WRITE_GATE_DIR)/case/pdr.log; exit 1;; \
	esac
