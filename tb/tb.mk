# Testbench: the self-checking bench in Verilator and in the simulator, and the four-state reset check

-include tools/sim.mk

TB_BUILD := $(BUILD)/tb
TB_TOP := harrisite_tap_tb
TB_FILES := model/tap_model_pkg.sv tb/tap_scoreboard_pkg.sv tb/harrisite_tap_tb.sv
TB_INCLUDES := tb/harrisite_tap_tests.svh
TB_TESTS := workload short framing filter order enable rx_reset core_reset axi time resets
TB_SEED ?= 1
TB_PERIOD := +period_ns=8.695

TB_RTL := $(if $(RTL_FILES),$(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS := $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# --assert is given although Verilator 5 checks assertions by default, so that the bench does not rest on that
# default. With unique x-initial a run still starts from zeros unless it asks for +verilator+rand+reset.
VERILATOR ?= verilator
TB_VERILATOR_COMMON := --binary --timing --assert --x-initial unique --no-skip-identical -j 4 -Wno-fatal -Wno-lint \
  -Wno-style
TB_VERILATOR_FLAGS := $(TB_VERILATOR_COMMON) --top-module $(TB_TOP)
TB_BINARY := $(TB_BUILD)/verilator/$(TB_TOP)

.PHONY: bench bench-build bench-sim reset-x reset-x-bad bench-idle bench-random bench-sim-random bench-random-bad \
  bench-assert-bad

$(TB_BINARY): $(TB_FILES) $(TB_INCLUDES) $(TB_RTL)
	@test -n "$(TB_RTL)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) $(TB_VERILATOR_FLAGS) -Itb -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(TB_BUILD)/verilator/build.log; exit 1; }

bench-build: $(TB_BINARY)

# A run passes when it exits cleanly, its last line is BENCH PASS and nothing failed on the way.
# Verilator's own closing lines, which begin with "- ", are skipped. Verilator stops at the first
# failed assertion in the design and exits 1. The simulator goes on to BENCH PASS and reports the
# failed assertion through its exit status alone, so every caller checks the status too.
define tb_judge
grep -v "^- " $(1) | tail -n 1 | grep -qx "BENCH PASS" && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(1)
endef

# The runs are the bench entry of design.json, each with the core period added last.
TB_RUNS := $(TB_BUILD)/verilator/runs.txt

bench: $(TB_BINARY)
	@rm -f $(TB_BUILD)/verilator/failed
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(TB_RUNS)
	@test -s $(TB_RUNS) || { echo "design.json lists no bench runs"; exit 1; }
	@start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  t0=$$(date +%s.%N); \
	  $(TB_BINARY) $$args $(TB_PERIOD) > $(TB_BUILD)/verilator/$$name.log 2>&1 < /dev/null; \
	  status=$$?; \
	  t1=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && $(call tb_judge,$(TB_BUILD)/verilator/$$name.log); then verdict=pass; else verdict=FAIL; echo $$name >> $(TB_BUILD)/verilator/failed; fi; \
	  printf "%-22s %-5s %6.2f s\n" $$name $$verdict $$(echo "$$t1 - $$t0" | bc); \
	done < $(TB_RUNS); \
	end=$$(date +%s.%N); printf "all runs %6.2f s\n" $$(echo "$$end - $$start" | bc)
	@grep -h "^FIGURE" $(TB_BUILD)/verilator/test=workload.log || true
	@test ! -f $(TB_BUILD)/verilator/failed || { echo "failed: $$(cat $(TB_BUILD)/verilator/failed | tr '\n' ' ')"; exit 1; }

# the simulator, four-state, one run per test
$(TB_BUILD)/sim/bench.f: $(TB_FILES) $(TB_INCLUDES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/sim
	@printf "%s\n" +incdir+tb $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $@

bench-sim: $(TB_BUILD)/sim/bench.f
	@rm -f $(TB_BUILD)/sim/failed
	@for test in $(TB_TESTS); do \
	  $(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(TB_BUILD)/sim/bench.f $(SIM_TOP_FLAG) $(TB_TOP) $(SIM_SEED_FLAG) $(TB_SEED) \
	    +test=$$test +seed=$(TB_SEED) $(TB_PERIOD) > $(TB_BUILD)/sim/$$test.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call tb_judge,$(TB_BUILD)/sim/$$test.log); then echo "$$test pass"; \
	  else echo "$$test FAIL (exit $$status)"; echo $$test >> $(TB_BUILD)/sim/failed; fi; \
	done
	@test ! -f $(TB_BUILD)/sim/failed || { echo "failed: $$(cat $(TB_BUILD)/sim/failed | tr '\n' ' ')"; exit 1; }

# four-state reset check: no control output unknown after reset
$(TB_BUILD)/sim/reset_x.f: tb/reset_x_tb.sv $(TB_RTL)
	@mkdir -p $(TB_BUILD)/sim
	@printf "%s\n" $(TB_MODELS) $(TB_RTL) tb/reset_x_tb.sv > $@

reset-x: $(TB_BUILD)/sim/reset_x.f
	$(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(TB_BUILD)/sim/reset_x.f $(SIM_TOP_FLAG) reset_x_tb > $(TB_BUILD)/sim/reset_x.log 2>&1 \
	  || { tail -20 $(TB_BUILD)/sim/reset_x.log; exit 1; }
	@tail -n 1 $(TB_BUILD)/sim/reset_x.log | grep -qx "RESET X PASS" || { tail -20 $(TB_BUILD)/sim/reset_x.log; exit 1; }
	@echo "reset-x pass"

# the same check with core_rst_n never asserted must fail
reset-x-bad: $(TB_BUILD)/sim/reset_x.f
	@if $(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(TB_BUILD)/sim/reset_x.f -f tests/cases/reset_x_core_unreset.f $(SIM_TOP_FLAG) reset_x_tb \
	    > $(TB_BUILD)/sim/reset_x_bad.log 2>&1; then \
	  echo "reset-x-bad: the check passed a design whose core domain was never reset"; exit 1; \
	fi
	@grep -q "RESET X FAIL" $(TB_BUILD)/sim/reset_x_bad.log || { tail -20 $(TB_BUILD)/sim/reset_x_bad.log; exit 1; }
	@echo "reset-x-bad: failed as expected"

# the bench against a design that logs nothing must fail
bench-idle:
	@mkdir -p $(TB_BUILD)/idle
	@$(VERILATOR) $(TB_VERILATOR_FLAGS) -Itb -Mdir $(TB_BUILD)/idle -o $(TB_TOP) \
	  tests/cases/idle_harrisite_tap.sv $(TB_FILES) > $(TB_BUILD)/idle/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(TB_BUILD)/idle/build.log; exit 1; }
	@$(TB_BUILD)/idle/$(TB_TOP) +test=short $(TB_PERIOD) > $(TB_BUILD)/idle/short.log 2>&1; \
	if $(call tb_judge,$(TB_BUILD)/idle/short.log); then echo "bench-idle: the bench passed a design that logs nothing"; exit 1; fi
	@echo "bench-idle: failed as expected"

# Every run from all ones and from random starts of every flop, latch and memory, in Verilator and in the
# simulator. The RTL checks must stay quiet until the reset has reached them.
TB_START_SEEDS ?= 1 2 3
TB_RANDOM := $(TB_BUILD)/random

bench-random: $(TB_BINARY)
	@rm -rf $(TB_RANDOM)/verilator
	@mkdir -p $(TB_RANDOM)/verilator
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(TB_RANDOM)/runs.txt
	@for start in ones $(TB_START_SEEDS); do \
	  if [ $$start = ones ]; then init=+verilator+rand+reset+1; else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  passed=0; total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'),start=$$start; \
	    log=$(TB_RANDOM)/verilator/$$name.log; \
	    $(TB_BINARY) $$init $$args $(TB_PERIOD) > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    total=$$((total + 1)); \
	    if [ $$status -eq 0 ] && $(call tb_judge,$$log); then passed=$$((passed + 1)); \
	    else echo "$$name FAIL (exit $$status)"; echo $$name >> $(TB_RANDOM)/verilator/failed; fi; \
	  done < $(TB_RANDOM)/runs.txt; \
	  echo "Verilator, start $$start: $$passed of $$total runs pass"; \
	done
	@test ! -f $(TB_RANDOM)/verilator/failed || { echo "failed: $$(cat $(TB_RANDOM)/verilator/failed | tr '\n' ' ')"; exit 1; }

bench-sim-random: $(TB_BUILD)/sim/bench.f
	@rm -rf $(TB_RANDOM)/sim
	@mkdir -p $(TB_RANDOM)/sim
	@for start in ones $(TB_START_SEEDS); do \
	  if [ $$start = ones ]; then init="$(SIM_START_ONES)"; else init="$(SIM_START_RANDOM)$$start"; fi; \
	  passed=0; total=0; \
	  for test in $(TB_TESTS); do \
	    log=$(TB_RANDOM)/sim/test=$$test,start=$$start.log; \
	    $(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(TB_BUILD)/sim/bench.f $(SIM_TOP_FLAG) $(TB_TOP) $(SIM_SEED_FLAG) $(TB_SEED) \
	      $$init $(SIM_START_MODULE_FLAG) harrisite_tap +test=$$test +seed=$(TB_SEED) $(TB_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    total=$$((total + 1)); \
	    if [ $$status -eq 0 ] && $(call tb_judge,$$log); then passed=$$((passed + 1)); \
	    else echo "test=$$test,start=$$start FAIL (exit $$status)"; echo $$test,start=$$start >> $(TB_RANDOM)/sim/failed; fi; \
	  done; \
	  echo "simulator, start $$start: $$passed of $$total runs pass"; \
	done
	@test ! -f $(TB_RANDOM)/sim/failed || { echo "failed: $$(cat $(TB_RANDOM)/sim/failed | tr '\n' ' ')"; exit 1; }

# A copy of rtl/ under the folder, with a case of tests/cases applied: folder, case
define tb_patched_rtl
rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && patch -s -p1 -d $(1) < tests/cases/$(2).patch
endef

# The bench on a design whose timestamp queue keeps a wrong frame number, which only the assertion
# a_stamp_number sees, must fail by that assertion in Verilator and in the simulator.
TB_ASSERT_CASE := assert_stamp_number
TB_ASSERT_NAME := a_stamp_number
TB_ASSERT_DIR := $(TB_BUILD)/assert_bad
TB_ASSERT_FILES := $(TB_MODELS) $(addprefix $(TB_ASSERT_DIR)/,$(TB_RTL)) $(TB_FILES)

bench-assert-bad:
	@$(call tb_patched_rtl,$(TB_ASSERT_DIR),$(TB_ASSERT_CASE))
	@mkdir -p $(TB_ASSERT_DIR)/verilator
	@$(VERILATOR) $(TB_VERILATOR_FLAGS) -Itb -Mdir $(TB_ASSERT_DIR)/verilator -o $(TB_TOP) $(TB_ASSERT_FILES) \
	  > $(TB_ASSERT_DIR)/verilator/build.log 2>&1 || { grep -m 20 "%Error" $(TB_ASSERT_DIR)/verilator/build.log; exit 1; }
	@$(TB_ASSERT_DIR)/verilator/$(TB_TOP) +test=short $(TB_PERIOD) > $(TB_ASSERT_DIR)/verilator.log 2>&1 < /dev/null; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call tb_judge,$(TB_ASSERT_DIR)/verilator.log); then \
	  echo "bench-assert-bad: Verilator passed the planted violation"; exit 1; fi; \
	grep -q "$(TB_ASSERT_NAME)" $(TB_ASSERT_DIR)/verilator.log || { \
	  echo "bench-assert-bad: the Verilator run failed, but not by $(TB_ASSERT_NAME)"; tail -5 $(TB_ASSERT_DIR)/verilator.log; exit 1; }; \
	echo "bench-assert-bad: Verilator failed by $(TB_ASSERT_NAME) (exit $$status)"
	@printf "%s\n" +incdir+tb $(TB_ASSERT_FILES) > $(TB_ASSERT_DIR)/bench.f
	@$(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(TB_ASSERT_DIR)/bench.f $(SIM_TOP_FLAG) $(TB_TOP) $(SIM_SEED_FLAG) $(TB_SEED) \
	  +test=short +seed=$(TB_SEED) $(TB_PERIOD) > $(TB_ASSERT_DIR)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call tb_judge,$(TB_ASSERT_DIR)/sim.log); then \
	  echo "bench-assert-bad: the simulator passed the planted violation"; exit 1; fi; \
	grep -q "$(TB_ASSERT_NAME)" $(TB_ASSERT_DIR)/sim.log || { \
	  echo "bench-assert-bad: the simulator run failed, but not by $(TB_ASSERT_NAME)"; tail -5 $(TB_ASSERT_DIR)/sim.log; exit 1; }; \
	echo "bench-assert-bad: the simulator failed by $(TB_ASSERT_NAME) (exit $$status, last line: $$(tail -n 1 $(TB_ASSERT_DIR)/sim.log))"

# The random starts on a design whose FIFO and ingress checks act before the reset has reached them must fail
# by one of those checks: in Verilator from all ones, in the simulator from random start 3.
TB_EARLY_CASE := assert_before_reset
TB_EARLY_NAMES := -e a_write_full -e a_one_entry -e a_held_start
TB_EARLY_SEED := 3
TB_EARLY_DIR := $(TB_BUILD)/early_checks
TB_EARLY_FILES := $(TB_MODELS) $(addprefix $(TB_EARLY_DIR)/,$(TB_RTL)) $(TB_FILES)

bench-random-bad:
	@$(call tb_patched_rtl,$(TB_EARLY_DIR),$(TB_EARLY_CASE))
	@mkdir -p $(TB_EARLY_DIR)/verilator
	@$(VERILATOR) $(TB_VERILATOR_FLAGS) -Itb -Mdir $(TB_EARLY_DIR)/verilator -o $(TB_TOP) $(TB_EARLY_FILES) \
	  > $(TB_EARLY_DIR)/verilator/build.log 2>&1 || { grep -m 20 "%Error" $(TB_EARLY_DIR)/verilator/build.log; exit 1; }
	@$(TB_EARLY_DIR)/verilator/$(TB_TOP) +verilator+rand+reset+1 +test=short $(TB_PERIOD) > $(TB_EARLY_DIR)/verilator.log 2>&1 < /dev/null; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call tb_judge,$(TB_EARLY_DIR)/verilator.log); then \
	  echo "bench-random-bad: Verilator passed checks that act before the reset"; exit 1; fi; \
	grep -q $(TB_EARLY_NAMES) $(TB_EARLY_DIR)/verilator.log || { \
	  echo "bench-random-bad: the Verilator run failed, but not by an early check"; tail -5 $(TB_EARLY_DIR)/verilator.log; exit 1; }; \
	echo "bench-random-bad: Verilator failed from all ones (exit $$status): $$(grep -m 1 -o 'a_[a-z_]*:.*' $(TB_EARLY_DIR)/verilator.log)"
	@printf "%s\n" +incdir+tb $(TB_EARLY_FILES) > $(TB_EARLY_DIR)/bench.f
	@$(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(TB_EARLY_DIR)/bench.f $(SIM_TOP_FLAG) $(TB_TOP) $(SIM_SEED_FLAG) $(TB_SEED) \
	  $(SIM_START_RANDOM)$(TB_EARLY_SEED) $(SIM_START_MODULE_FLAG) harrisite_tap +test=short +seed=$(TB_SEED) $(TB_PERIOD) \
	  > $(TB_EARLY_DIR)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call tb_judge,$(TB_EARLY_DIR)/sim.log); then \
	  echo "bench-random-bad: the simulator passed checks that act before the reset"; exit 1; fi; \
	grep -q $(TB_EARLY_NAMES) $(TB_EARLY_DIR)/sim.log || { \
	  echo "bench-random-bad: the simulator run failed, but not by an early check"; tail -5 $(TB_EARLY_DIR)/sim.log; exit 1; }; \
	echo "bench-random-bad: the simulator failed from random start $(TB_EARLY_SEED) (exit $$status, last line: $$(tail -n 1 $(TB_EARLY_DIR)/sim.log))"
