# Own bench inside the design: clock gates of idle streams and state during each reset, in Verilator and in
# the simulator. It reaches into dut, so it stays outside design.json.

INTERNAL_BUILD := $(BUILD)/internal
INTERNAL_TOP := internal_tb
INTERNAL_BENCH := tests/internal/internal_tb.sv

# Verilator 5.046 splits the forked procedures of this bench across files and loses a join counter, so it is
# built without splitting functions.
INTERNAL_VERILATOR_FLAGS := $(TB_VERILATOR_COMMON) --output-split-cfuncs 0 --top-module $(INTERNAL_TOP)

# The five mutants that the sign-off draw leaves alive, each planted in a copy of rtl/
INTERNAL_CASES := mutant_08_write_gate mutant_20_read_taken mutant_25_request_dead mutant_27_request_dead \
  mutant_28_request_dead

# Build and run in one folder: folder, RTL files. Each simulator's log lands in the folder.
define internal_run
mkdir -p $(1)/verilator && \
$(VERILATOR) $(INTERNAL_VERILATOR_FLAGS) -Mdir $(1)/verilator -o $(INTERNAL_TOP) $(TB_MODELS) $(2) $(INTERNAL_BENCH) \
  > $(1)/verilator/build.log 2>&1 || { grep -m 20 "%Error" $(1)/verilator/build.log; exit 1; }; \
$(1)/verilator/$(INTERNAL_TOP) > $(1)/verilator.log 2>&1 < /dev/null; \
echo $$? > $(1)/verilator.status; \
printf "%s\n" $(TB_MODELS) $(2) $(INTERNAL_BENCH) > $(1)/bench.f; \
$(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(1)/bench.f $(SIM_TOP_FLAG) $(INTERNAL_TOP) > $(1)/sim.log 2>&1; \
echo $$? > $(1)/sim.status
endef

# Pass: both simulators exit 0 and the bench judges itself as the main bench does
define internal_passed
[ "$$(cat $(1)/$(2).status)" = 0 ] && $(call tb_judge,$(1)/$(2).log)
endef

.PHONY: internal-bench internal-bench-bad

internal-bench:
	@$(call internal_run,$(INTERNAL_BUILD)/rtl,$(TB_RTL))
	@for simulator in verilator sim; do \
	  if $(call internal_passed,$(INTERNAL_BUILD)/rtl,$$simulator); then echo "internal-bench, $$simulator: pass"; \
	  else echo "internal-bench, $$simulator: FAIL"; grep -m 10 "FAIL\|%Error\|ERROR" $(INTERNAL_BUILD)/rtl/$$simulator.log; \
	    touch $(INTERNAL_BUILD)/rtl/failed; fi; \
	done
	@grep -h "^FIGURE" $(INTERNAL_BUILD)/rtl/verilator.log
	@test ! -f $(INTERNAL_BUILD)/rtl/failed || { rm -f $(INTERNAL_BUILD)/rtl/failed; exit 1; }

# Each mutant must fail a check of the bench in both simulators
internal-bench-bad:
	@rm -f $(INTERNAL_BUILD)/missed
	@for case in $(INTERNAL_CASES); do \
	  dir=$(INTERNAL_BUILD)/$$case; \
	  $(call tb_patched_rtl,$$dir,$$case) || exit 1; \
	  $(call internal_run,$$dir,$(addprefix $$dir/,$(TB_RTL))); \
	  for simulator in verilator sim; do \
	    check=$$(grep -m 1 "^BENCH FAIL [0-9.]* ns" $$dir/$$simulator.log | cut -c 1-160); \
	    if $(call internal_passed,$$dir,$$simulator); then \
	      echo "$$case, $$simulator: the internal bench passed the mutant"; echo $$case >> $(INTERNAL_BUILD)/missed; \
	    elif [ -z "$$check" ]; then \
	      echo "$$case, $$simulator: the run failed, but no check of the bench named the fault"; \
	      echo $$case >> $(INTERNAL_BUILD)/missed; \
	    else \
	      echo "$$case, $$simulator: caught, $$check"; \
	    fi; \
	  done; \
	done
	@test ! -f $(INTERNAL_BUILD)/missed || { echo "missed: $$(sort -u $(INTERNAL_BUILD)/missed | tr '\n' ' ')"; exit 1; }
