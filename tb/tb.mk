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

VERILATOR ?= verilator
TB_VERILATOR_FLAGS := --binary --timing --no-skip-identical -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP)
TB_BINARY := $(TB_BUILD)/verilator/$(TB_TOP)

.PHONY: bench bench-build bench-sim reset-x reset-x-bad bench-idle

$(TB_BINARY): $(TB_FILES) $(TB_INCLUDES) $(TB_RTL)
	@test -n "$(TB_RTL)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) $(TB_VERILATOR_FLAGS) -Itb -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(TB_BUILD)/verilator/build.log; exit 1; }

bench-build: $(TB_BINARY)

# A run passes when it exits cleanly, its last line is BENCH PASS and nothing failed on the way.
# Verilator's own closing lines, which begin with "- ", are skipped. The simulator reports a
# failed assertion in the design through its exit status.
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
