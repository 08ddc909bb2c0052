# Own proofs for survivors of sign-off's mutant draw of release 2.1 that no test can catch, since they change no
# output: ABC's pdr on a Yosys miter of the RTL's unit and the mutated one, from a start of zeros under any inputs.
# - mutant 8, scan_en inverted at the SCE pin of ring writer 0's write gate, which sign-off's own set-aside proof
#   leaves undecided at its CPU limit (make write-gate-proof): writer 0 with scan_en at 0 against 1;
# - mutant 28, writer 4's request_dead never reset (make mutant-proof-28): the writer against the one of
#   tests/cases/mutant_28_unreset.patch; both writer proofs leave core_clk and the reset free (writer_miter.ys);
# - mutant 20, read_taken of the register unit never reset (make mutant-proof-20): tap_regs against the one of
#   tests/cases/mutant_20_unreset.patch, on a model whose resets hold over at least one clock edge (regs_miter.ys).
# - mutants 25 and 27, writers 1 and 5's request_dead with one input stuck at 0 (make mutant-proof-25,
#   mutant-proof-27): the writer against the one of tests/cases/mutant_25_writer.patch or mutant_27_writer.patch,
#   in the environment that the design gives it: the filter's decision at the latest on the twelfth clock edge after
#   the request, which make filter-latency-proof proves of the filter (filter_latency.sv), and a hold of at least
#   sixteen edges, which the interface page's reset rules give (a reset of at least 200 ns through the two-flop
#   synchronizer of the hold: 21 edges or more at 8.695 ns).
# - mutant 105, writer 4's in_frame stuck at 1 where word_write takes a further word of a frame (make
#   mutant-proof-105): the writer against the one of tests/cases/mutant_105_writer.patch, with its FIFO head in the
#   frame order of the ingress, which writer_side.sv states with what it rests on; the filter and the hold are left
#   free.
# - mutant 100, writer 0's write_now stuck at 1 where it opens the SRAM (make mutant-proof-100): the writer against
#   the one of tests/cases/mutant_100_writer.patch. The mutant reads the SRAM in every cycle without a write, so the
#   SRAM stays in both sides as a model with its own output register, and core_clk runs (writer_read_miter.ys). pdr
#   gave no verdict in 900 s, so an induction over six steps relates the two sides first, and pdr is left what the
#   induction cannot close (mutant_prove_induction).
# Each kind of proof has a case that must end in a counterexample; mutant 25's case leaves the hold free, and
# mutant 105's are a writer that writes the words of a frame it discards, in the same frame order, and the mutant
# with the FIFO tags free, and mutant 100's a writer that skips the read of header word 1.
DEC_WITHIN := 12
HOLD_AT_LEAST := 16
# The largest decision bound that the filter must miss
FILTER_CASE_WITHIN := 10

MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs
WRITER_PROOF_FILES := tests/mutants/writer_models.sv $(SPEED_SRC)/rtl/tap_clock_gate.sv \
  $(SPEED_SRC)/rtl/tap_sram_512x64.sv
WRITER_SIDE := tests/mutants/writer_side.sv
WRITE_GATE_CASE := tests/cases/write_gate_busy_without_fifo.sed
# CPU seconds for pdr; the writer proofs took up to about two minutes (run mutant_probe_2)
MUTANT_PROOF_CPU := 900
# The register unit's parameter in the design, read when a recipe runs, after the patched copy is made
REGS_RULES = $(shell sed -n 's/^ *localparam int RULES = \([0-9]*\);.*/\1/p' $(SPEED_SRC)/rtl/harrisite_tap.sv 2>/dev/null)
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

# Every port of the writer must be connected by name in the side, or the miter would leave an output out
WRITER_PORTS := import re, sys; \
  ports = lambda text: set(re.findall(r"^ *(?:input|output) +logic +(?:\[[^]]*\] *)?(\w+)", text, re.M)); \
  writer = ports(open(sys.argv[1]).read().split(");")[0]); \
  side = open(sys.argv[2]).read(); \
  missing = [port for port in sorted(writer) if "." + port + "(" not in side]; \
  sys.exit("mutant proof: ERROR, ports of the writer not connected in the side: %s" % missing if missing else 0)

# One writer side: module name, writer file, SCAN_EN, STREAM, the environment's DEC_WITHIN, HOLD_AT_LEAST and
# FRAME_ORDER (0, 0 and 0 leave its inputs free), and further options of the reader
writer_side_read = read_slang --ignore-assertions --ignore-timing -G SCAN_EN=$(3) -G STREAM=$(4) \
  -G DEC_WITHIN=$(or $(5),0) -G HOLD_AT_LEAST=$(or $(6),0) -G FRAME_ORDER=$(or $(7),0) $(8) --top writer0_side \
  $(WRITER_PROOF_FILES) $(2) $(WRITER_SIDE); \
  rename writer0_side writer0_$(1)

# One register unit: module name, file
regs_read = read_slang --ignore-assertions --ignore-timing -G RULES=$(REGS_RULES) --top tap_regs $(2); \
  rename tap_regs regs_$(1)

# Miter and pdr: folder, Yosys commands that read both sides, miter script. Leaves the folder's verdict file
# (proved, counterexample or none) and the prover's line that gives it in summary.
define mutant_prove
rm -rf $(1) && mkdir -p $(1) && \
$(YOSYS) -q -l $(1)/miter.log -p '$(2); script $(3); write_aiger -zinit $(1)/miter.aig' > /dev/null 2>&1 \
  || { echo "mutant proof: ERROR, the miter of $(1) was not built"; tail -5 $(1)/miter.log; exit 1; }; \
start=$$(date +%s); \
TMPDIR=/tmp prlimit --cpu=$(MUTANT_PROOF_CPU) --core=0 $(YOSYS_ABC) \
  -c 'read_aiger $(1)/miter.aig; strash; scleanup; &get; &lcorr; &scl; &put; pdr' > $(1)/pdr.log 2>&1; \
status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(1)/seconds; \
if [ $$status -eq 0 ] && grep -q "^Property proved" $(1)/pdr.log && ! grep -q "was asserted in frame" $(1)/pdr.log; then \
  echo proved > $(1)/verdict; \
elif [ $$status -eq 0 ] && grep -q "was asserted in frame" $(1)/pdr.log && ! grep -q "^Property proved" $(1)/pdr.log; then \
  echo counterexample > $(1)/verdict; \
else echo none > $(1)/verdict; fi; \
grep -m 1 -e "^Property proved" -e "was asserted in frame" $(1)/pdr.log > $(1)/summary || true
endef

# Miter, signal correspondence by induction over SCORR_FRAMES steps, then pdr on what the correspondence leaves:
# folder, Yosys commands that read both sides, miter script. A miter whose output the correspondence ties to a
# constant is decided by a SAT check of that output. Leaves the same files as mutant_prove.
SCORR_FRAMES := 6
define mutant_prove_induction
rm -rf $(1) && mkdir -p $(1) && \
$(YOSYS) -q -l $(1)/miter.log -p '$(2); script $(3); write_aiger -zinit $(1)/miter.aig' > /dev/null 2>&1 \
  || { echo "mutant proof: ERROR, the miter of $(1) was not built"; tail -5 $(1)/miter.log; exit 1; }; \
start=$$(date +%s); \
TMPDIR=/tmp prlimit --cpu=$(MUTANT_PROOF_CPU) --core=0 $(YOSYS_ABC) \
  -c 'read_aiger $(1)/miter.aig; strash; scleanup; scorr -F $(SCORR_FRAMES); print_stats; write_aiger $(1)/reduced.aig' \
  > $(1)/scorr.log 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -Eq "lat = +0 +and = +0 " $(1)/scorr.log; then \
  TMPDIR=/tmp prlimit --cpu=$(MUTANT_PROOF_CPU) --core=0 $(YOSYS_ABC) -c 'read_aiger $(1)/reduced.aig; iprove' \
    > $(1)/pdr.log 2>&1; \
  status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(1)/seconds; \
  if [ $$status -eq 0 ] && grep -q "^UNSATISFIABLE" $(1)/pdr.log; then \
    echo proved > $(1)/verdict; \
    echo "output tied to 0 by induction over $(SCORR_FRAMES) steps, $$(grep -m 1 '^UNSATISFIABLE' $(1)/pdr.log)" > $(1)/summary; \
  elif [ $$status -eq 0 ] && grep -q "^SATISFIABLE" $(1)/pdr.log; then \
    echo counterexample > $(1)/verdict; echo "output tied to 1 by induction" > $(1)/summary; \
  else echo none > $(1)/verdict; echo "no SAT answer" > $(1)/summary; fi; \
elif [ $$status -eq 0 ] && grep -Eq "lat = +[1-9]" $(1)/scorr.log; then \
  TMPDIR=/tmp prlimit --cpu=$(MUTANT_PROOF_CPU) --core=0 $(YOSYS_ABC) -c 'read_aiger $(1)/reduced.aig; pdr' \
    > $(1)/pdr.log 2>&1; \
  status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(1)/seconds; \
  if [ $$status -eq 0 ] && grep -q "^Property proved" $(1)/pdr.log && ! grep -q "was asserted in frame" $(1)/pdr.log; then \
    echo proved > $(1)/verdict; \
  elif [ $$status -eq 0 ] && grep -q "was asserted in frame" $(1)/pdr.log && ! grep -q "^Property proved" $(1)/pdr.log; then \
    echo counterexample > $(1)/verdict; \
  else echo none > $(1)/verdict; fi; \
  grep -m 1 -e "^Property proved" -e "was asserted in frame" $(1)/pdr.log > $(1)/summary || true; \
else cp $(1)/scorr.log $(1)/pdr.log; echo none > $(1)/verdict; echo "no result of the correspondence" > $(1)/summary; fi
endef

# The verdict that a proof must reach: folder, name, message. A proof passes on proved alone.
define mutant_expect_proof
verdict=$$(cat $(1)/verdict); \
case $$verdict in \
  proved) echo "$(2): $(3) ($$(cat $(1)/seconds), $$(cat $(1)/summary))";; \
  counterexample) echo "$(2): FAIL, the mutant shows at an output: $$(cat $(1)/summary)"; exit 1;; \
  *) echo "$(2): FAIL, no verdict within $(MUTANT_PROOF_CPU) s of CPU"; tail -3 $(1)/pdr.log; exit 1;; \
esac
endef

# The verdict that a case must reach: folder, name. A case passes on a counterexample alone.
define mutant_expect_counterexample
verdict=$$(cat $(1)/verdict); \
case $$verdict in \
  counterexample) echo "$(2): failed as expected, $$(cat $(1)/summary)";; \
  proved) echo "$(2): the proof passed a unit that differs at an output"; exit 1;; \
  *) echo "$(2): no verdict, which is no failure found"; tail -3 $(1)/pdr.log; exit 1;; \
esac
endef

# A copy of the patched RTL with a patch of tests/cases applied: folder, patch
define mutant_copy
rm -rf $(1) && mkdir -p $(1) && cp -r $(SPEED_SRC)/rtl $(1)/ && patch -s -p1 -d $(1) < $(2) \
  || { echo "mutant proof: ERROR, $(2) does not apply"; exit 1; }
endef

.PHONY: mutant-proofs write-gate-proof write-gate-proof-case mutant-proof-28 mutant-proof-20 mutant-proof-20-case \
  mutant-proof-25 mutant-proof-25-case mutant-proof-27 filter-latency-proof filter-latency-proof-case \
  mutant-proof-105 mutant-proof-105-case mutant-proof-100 mutant-proof-100-case
mutant-proofs: write-gate-proof write-gate-proof-case mutant-proof-28 mutant-proof-20 mutant-proof-20-case \
  filter-latency-proof filter-latency-proof-case mutant-proof-25 mutant-proof-25-case mutant-proof-27 \
  mutant-proof-105 mutant-proof-105-case mutant-proof-100 mutant-proof-100-case

write-gate-proof: $(SPEED_SRC)/patched
	@python3 -c '$(WRITER_PORTS)' $(SPEED_SRC)/rtl/tap_ring_writer.sv $(WRITER_SIDE)
	@$(call mutant_prove,$(MUTANT_PROOF_DIR)/m8,$(call writer_side_read,gated,$(SPEED_SRC)/rtl/tap_ring_writer.sv,0,0); \
	  $(call writer_side_read,open,$(SPEED_SRC)/rtl/tap_ring_writer.sv,1,0),tests/mutants/writer_miter.ys)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/m8,write gate proof,mutant 8 changes no output of writer 0)

# The case is a writer whose gate does not open for a FIFO entry alone, so that the test enable shows
write-gate-proof-case: $(SPEED_SRC)/patched
	@dir=$(MUTANT_PROOF_DIR)/m8_case.src; rm -rf $$dir && mkdir -p $$dir && \
	sed -f $(WRITE_GATE_CASE) $(SPEED_SRC)/rtl/tap_ring_writer.sv > $$dir/tap_ring_writer.sv || exit 1; \
	changed=$$(diff $(SPEED_SRC)/rtl/tap_ring_writer.sv $$dir/tap_ring_writer.sv | grep -c '^<'); \
	test "$$changed" = 1 || { echo "write gate proof case: ERROR, the sed changed $$changed lines"; exit 1; }
	@$(call mutant_prove,$(MUTANT_PROOF_DIR)/m8_case,$(call writer_side_read,gated,$(MUTANT_PROOF_DIR)/m8_case.src/tap_ring_writer.sv,0,0); \
	  $(call writer_side_read,open,$(MUTANT_PROOF_DIR)/m8_case.src/tap_ring_writer.sv,1,0),tests/mutants/writer_miter.ys)
	@$(call mutant_expect_counterexample,$(MUTANT_PROOF_DIR)/m8_case,write gate proof case)

mutant-proof-28: $(SPEED_SRC)/patched
	@$(call writer_env_prove,28,tests/cases/mutant_28_unreset.patch,4,0,0,m28)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/m28,mutant proof 28,request_dead without its reset changes no output of writer 4)

mutant-proof-20: $(SPEED_SRC)/patched
	@test -n "$(REGS_RULES)" || { echo "mutant proof 20: ERROR, no RULES in $(SPEED_SRC)/rtl/harrisite_tap.sv"; exit 1; }
	@$(call mutant_copy,$(MUTANT_PROOF_DIR)/m20.src,tests/cases/mutant_20_unreset.patch)
	@$(call mutant_prove,$(MUTANT_PROOF_DIR)/m20,$(call regs_read,gold,$(SPEED_SRC)/rtl/tap_regs.sv); \
	  $(call regs_read,mut,$(MUTANT_PROOF_DIR)/m20.src/rtl/tap_regs.sv),tests/mutants/regs_miter.ys)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/m20,mutant proof 20,read_taken without its reset changes no output of the register unit)

# The case is read_taken kept through a reset (the reset line deleted, the register holding while in reset), which
# the register unit's outputs do show after the reset
mutant-proof-20-case: $(SPEED_SRC)/patched
	@test -n "$(REGS_RULES)" || { echo "mutant proof 20 case: ERROR, no RULES in $(SPEED_SRC)/rtl/harrisite_tap.sv"; exit 1; }
	@$(call mutant_copy,$(MUTANT_PROOF_DIR)/m20_case.src,tests/cases/mutant_20_read_taken.patch)
	@$(call mutant_prove,$(MUTANT_PROOF_DIR)/m20_case,$(call regs_read,gold,$(SPEED_SRC)/rtl/tap_regs.sv); \
	  $(call regs_read,mut,$(MUTANT_PROOF_DIR)/m20_case.src/rtl/tap_regs.sv),tests/mutants/regs_miter.ys)
	@$(call mutant_expect_counterexample,$(MUTANT_PROOF_DIR)/m20_case,mutant proof 20 case)

# The filter's decision latency with all eight streams asking: model, DEC_WITHIN
filter_latency_read = read_slang --ignore-assertions --ignore-timing -G RULES=$(REGS_RULES) -G DEC_WITHIN=$(1) \
  --top filter_latency $(SPEED_SRC)/rtl/tap_filter.sv tests/mutants/filter_latency.sv

filter-latency-proof: $(SPEED_SRC)/patched
	@test -n "$(REGS_RULES)" || { echo "filter latency proof: ERROR, no RULES in $(SPEED_SRC)/rtl/harrisite_tap.sv"; exit 1; }
	@$(call mutant_prove,$(MUTANT_PROOF_DIR)/filter,$(call filter_latency_read,$(DEC_WITHIN)),tests/mutants/filter_miter.ys)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/filter,filter latency proof,every decision within $(DEC_WITHIN) clock edges of its request)

# One bound below the tight one must fail
filter-latency-proof-case: $(SPEED_SRC)/patched
	@test -n "$(REGS_RULES)" || { echo "filter latency proof case: ERROR, no RULES in $(SPEED_SRC)/rtl/harrisite_tap.sv"; exit 1; }
	@$(call mutant_prove,$(MUTANT_PROOF_DIR)/filter_case,$(call filter_latency_read,$(FILTER_CASE_WITHIN)),tests/mutants/filter_miter.ys)
	@$(call mutant_expect_counterexample,$(MUTANT_PROOF_DIR)/filter_case,filter latency proof case ($(FILTER_CASE_WITHIN) edges))

# A writer mutant against the RTL's writer: number, patch, STREAM, DEC_WITHIN, HOLD_AT_LEAST (0 and 0 leave the
# inputs free), folder name, FRAME_ORDER (0 or none leaves the FIFO tags free)
define writer_env_prove
python3 -c '$(WRITER_PORTS)' $(SPEED_SRC)/rtl/tap_ring_writer.sv $(WRITER_SIDE) && \
$(call mutant_copy,$(MUTANT_PROOF_DIR)/$(6).src,$(2)) && \
$(call mutant_prove,$(MUTANT_PROOF_DIR)/$(6),$(call writer_side_read,gated,$(SPEED_SRC)/rtl/tap_ring_writer.sv,0,$(3),$(4),$(5),$(7)); \
  $(call writer_side_read,open,$(MUTANT_PROOF_DIR)/$(6).src/rtl/tap_ring_writer.sv,0,$(3),$(4),$(5),$(7)),tests/mutants/writer_miter.ys)
endef

mutant-proof-25: $(SPEED_SRC)/patched
	@$(call writer_env_prove,25,tests/cases/mutant_25_writer.patch,1,$(DEC_WITHIN),$(HOLD_AT_LEAST),m25)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/m25,mutant proof 25,writer 1's request_dead held at 0 changes no output in the design's environment)

# With the hold left free, a decision can come after the hold has ended, and mutant 25 shows
mutant-proof-25-case: $(SPEED_SRC)/patched
	@$(call writer_env_prove,25,tests/cases/mutant_25_writer.patch,1,$(DEC_WITHIN),0,m25_case)
	@$(call mutant_expect_counterexample,$(MUTANT_PROOF_DIR)/m25_case,mutant proof 25 case (hold free))

mutant-proof-27: $(SPEED_SRC)/patched
	@$(call writer_env_prove,27,tests/cases/mutant_27_writer.patch,5,$(DEC_WITHIN),$(HOLD_AT_LEAST),m27)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/m27,mutant proof 27,writer 5's request_dead held at 0 changes no output in the design's environment)

mutant-proof-105: $(SPEED_SRC)/patched
	@$(call writer_env_prove,105,tests/cases/mutant_105_writer.patch,4,0,0,m105,1)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/m105,mutant proof 105,writer 4's in_frame stuck at 1 in word_write changes no output when its FIFO head keeps the frame order)

# Ignoring discard in the same term writes the further words of a frame that found no room, which the frame order
# lets through. With the FIFO tags free, the mutant itself shows at the writer's SRAM pins.
mutant-proof-105-case: $(SPEED_SRC)/patched
	@$(call writer_env_prove,105,tests/cases/mutant_105_discard.patch,4,0,0,m105_case,1)
	@$(call mutant_expect_counterexample,$(MUTANT_PROOF_DIR)/m105_case,mutant proof 105 case (discard ignored))
	@$(call writer_env_prove,105,tests/cases/mutant_105_writer.patch,4,0,0,m105_free,0)
	@$(call mutant_expect_counterexample,$(MUTANT_PROOF_DIR)/m105_free,mutant proof 105 case (FIFO tags free))

# A writer against the RTL's writer 0 with the SRAM model kept in both sides: patch, folder name
define writer_read_prove
python3 -c '$(WRITER_PORTS)' $(SPEED_SRC)/rtl/tap_ring_writer.sv $(WRITER_SIDE) && \
$(call mutant_copy,$(MUTANT_PROOF_DIR)/$(2).src,$(1)) && \
$(call mutant_prove_induction,$(MUTANT_PROOF_DIR)/$(2),$(call writer_side_read,gated,$(SPEED_SRC)/rtl/tap_ring_writer.sv,0,0,0,0,0,-D SRAM_READS); \
  $(call writer_side_read,open,$(MUTANT_PROOF_DIR)/$(2).src/rtl/tap_ring_writer.sv,0,0,0,0,0,-D SRAM_READS),tests/mutants/writer_read_miter.ys)
endef

mutant-proof-100: $(SPEED_SRC)/patched
	@$(call writer_read_prove,tests/cases/mutant_100_writer.patch,m100)
	@$(call mutant_expect_proof,$(MUTANT_PROOF_DIR)/m100,mutant proof 100,writer 0's SRAM enabled in every cycle changes no output but the enable pin)

mutant-proof-100-case: $(SPEED_SRC)/patched
	@$(call writer_read_prove,tests/cases/mutant_100_header_second.patch,m100_case)
	@$(call mutant_expect_counterexample,$(MUTANT_PROOF_DIR)/m100_case,mutant proof 100 case (no read of header word 1))
