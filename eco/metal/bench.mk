# Release 1.3 bench: the patched bench and internal bench on the patched RTL, and the RTL cases it must fail

METAL_DESIGN := eco/metal/design.json
METAL_BENCH_DIR := $(METAL_DIR)/bench
METAL_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)
METAL_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
METAL_BENCH_INCLUDES := $(addprefix -I,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["inc"]))' 2>/dev/null))
METAL_CASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
METAL_BENCH_BINARY := $(METAL_BENCH_DIR)/verilator/$(TB_TOP)
METAL_BENCH_RUNS := $(METAL_BENCH_DIR)/runs.txt

# A run that hangs is stopped after this many seconds and counts as failed.
METAL_RUN_LIMIT ?= 600

# Each case is release 1.2's RTL from rtl/, alone or with its patch of tests/cases applied.
METAL_CASES := rtl_1.2 id_only fcs_only rx_error_only truncated_only bypass_only sram_only

# Failure lines of the expected kind: the filter rule of a damaged frame, or the ID
METAL_RULE_FAIL := filter rule [0-9]* on a damaged frame
METAL_ID_FAIL := register 00[0-3] .*reads 48540001, expected 48540002

.PHONY: metal-bench metal-bench-build metal-bench-runs metal-internal-bench metal-bench-cases metal-bench-path-cases

# Every run of the design description against one binary: binary, log folder. Each run's name and verdict go to
# the folder's verdicts file, and its time to the screen.
define metal_bench_runs
rm -f $(2)/verdicts; \
start=$$(date +%s.%N); \
while read -r args; do \
  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
  t0=$$(date +%s.%N); \
  timeout $(METAL_RUN_LIMIT) $(1) $$args $(TB_PERIOD) > $(2)/$$name.log 2>&1 < /dev/null; \
  status=$$?; \
  t1=$$(date +%s.%N); \
  if [ $$status -eq 0 ] && $(call tb_judge,$(2)/$$name.log); then verdict=pass; else verdict=FAIL; fi; \
  echo "$$name $$verdict $$status" >> $(2)/verdicts; \
  printf "  %-22s %-5s %6.2f s\n" $$name $$verdict $$(echo "$$t1 - $$t0" | bc); \
done < $(METAL_BENCH_RUNS); \
end=$$(date +%s.%N); printf "  all runs %6.2f s\n" $$(echo "$$end - $$start" | bc)
endef

$(METAL_BENCH_RUNS): $(METAL_DESIGN)
	@mkdir -p $(METAL_BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"]))' > $@
	@test -s $@ || { echo "$(METAL_DESIGN) lists no bench runs"; rm -f $@; exit 1; }

$(METAL_BENCH_BINARY): $(METAL_SRC)/patched $(METAL_DESIGN)
	@test -n "$(METAL_BENCH_RTL)" || { echo "no RTL files: $(METAL_DESIGN) is missing or lists none"; exit 1; }
	@test -n "$(METAL_BENCH_FILES)" || { echo "no bench files: $(METAL_DESIGN) lists none"; exit 1; }
	@mkdir -p $(METAL_BENCH_DIR)/verilator
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(METAL_BENCH_INCLUDES) -Mdir $(METAL_BENCH_DIR)/verilator -o $(TB_TOP) \
	  $(TB_MODELS) $(METAL_BENCH_RTL) $(METAL_BENCH_FILES) > $(METAL_BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(METAL_BENCH_DIR)/verilator/build.log; exit 1; }

metal-bench-build: $(METAL_BENCH_BINARY)

metal-bench-runs: $(METAL_BENCH_BINARY) $(METAL_BENCH_RUNS)
	@echo "bench, patched RTL:"
	@$(call metal_bench_runs,$(METAL_BENCH_BINARY),$(METAL_BENCH_DIR)/verilator)
	@grep "damaged frames with a matching rule" $(METAL_BENCH_DIR)/verilator/*.log \
	  | sed 's#^.*/\([^/]*\)\.log:note [0-9.]* ns: #  \1: #' || true
	@! grep -q " FAIL " $(METAL_BENCH_DIR)/verilator/verdicts || { \
	  echo "failed: $$(grep " FAIL " $(METAL_BENCH_DIR)/verilator/verdicts | cut -d ' ' -f 1 | tr '\n' ' ')"; exit 1; }

# The patched internal bench, run as internal.mk runs it, with its own copy in place of tests/internal
metal-internal-bench: INTERNAL_BENCH := $(METAL_SRC)/tests/internal/internal_tb.sv
metal-internal-bench: $(METAL_SRC)/patched $(METAL_DESIGN)
	@rm -f $(METAL_BENCH_DIR)/internal/failed
	@$(call internal_run,$(METAL_BENCH_DIR)/internal,$(METAL_BENCH_RTL))
	@for simulator in verilator sim; do \
	  if $(call internal_passed,$(METAL_BENCH_DIR)/internal,$$simulator); then echo "internal bench, $$simulator: pass"; \
	  else echo "internal bench, $$simulator: FAIL"; grep -m 10 "FAIL\|%Error\|ERROR" $(METAL_BENCH_DIR)/internal/$$simulator.log; \
	    touch $(METAL_BENCH_DIR)/internal/failed; fi; \
	done
	@test ! -f $(METAL_BENCH_DIR)/internal/failed

metal-bench: metal-bench-runs metal-internal-bench

# Each case must fail the bench by a check of the expected kind, release 1.2's RTL by both kinds. A build error, a
# crash or a time-out of any run is an error of this target, and so is a case that fails by other checks only.
metal-bench-cases: $(METAL_SRC)/patched $(METAL_BENCH_RUNS)
	@test -n "$(METAL_CASE_RTL)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	@rm -rf $(METAL_BENCH_DIR)/cases
	@mkdir -p $(METAL_BENCH_DIR)/cases
	@for case in $(METAL_CASES); do \
	  dir=$(METAL_BENCH_DIR)/cases/$$case; \
	  mkdir -p $$dir/verilator && cp -r rtl $$dir/ || exit 1; \
	  if [ $$case != rtl_1.2 ] && ! patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/metal_$$case.patch; then \
	    echo "$$case: ERROR, tests/cases/metal_$$case.patch does not apply"; echo $$case >> $(METAL_BENCH_DIR)/cases/errors; \
	    continue; \
	  fi; \
	  if ! $(VERILATOR) $(TB_VERILATOR_FLAGS) $(METAL_BENCH_INCLUDES) -Mdir $$dir/verilator -o $(TB_TOP) \
	      $(TB_MODELS) $(addprefix $$dir/,$(METAL_CASE_RTL)) $(METAL_BENCH_FILES) > $$dir/verilator/build.log 2>&1; then \
	    echo "$$case: ERROR, build failed"; grep -m 5 "%Error" $$dir/verilator/build.log; \
	    echo $$case >> $(METAL_BENCH_DIR)/cases/errors; continue; \
	  fi; \
	  echo "case $$case:"; \
	  $(call metal_bench_runs,$$dir/verilator/$(TB_TOP),$$dir); \
	  crashed=""; failed=""; \
	  while read -r name verdict status; do \
	    [ $$verdict = pass ] && continue; \
	    if grep -q "^BENCH FAIL watchdog" $$dir/$$name.log || ! grep -q "^BENCH FAIL [0-9]* failures in test" $$dir/$$name.log; \
	    then crashed="$$crashed $$name"; else failed="$$failed $$name"; fi; \
	  done < $$dir/verdicts; \
	  if [ -n "$$crashed" ]; then \
	    echo "$$case: ERROR, runs that crashed or timed out:$$crashed"; echo $$case >> $(METAL_BENCH_DIR)/cases/errors; \
	    continue; \
	  fi; \
	  if [ -z "$$failed" ]; then \
	    echo "$$case: MISSED, every run passed"; echo $$case >> $(METAL_BENCH_DIR)/cases/missed; continue; \
	  fi; \
	  logs=$$(for name in $$failed; do echo $$dir/$$name.log; done); \
	  kinds=rule; [ $$case = rtl_1.2 ] && kinds="id rule"; \
	  seen=""; \
	  for kind in $$kinds; do \
	    if [ $$kind = id ]; then pattern="$(METAL_ID_FAIL)"; else pattern="$(METAL_RULE_FAIL)"; fi; \
	    line=$$(grep -h -m 1 "$$pattern" $$logs | head -n 1 | cut -c 1-190); \
	    if [ -z "$$line" ]; then \
	      echo "$$case: ERROR, runs failed:$$failed, but none by the $$kind check"; echo $$case >> $(METAL_BENCH_DIR)/cases/errors; \
	      seen=""; break; \
	    fi; \
	    seen="$$seen | $$line"; \
	  done; \
	  [ -n "$$seen" ] && echo "$$case: caught, failed runs:$$failed$$seen"; \
	done; true
	@test ! -f $(METAL_BENCH_DIR)/cases/errors || { echo "errors: $$(sort -u $(METAL_BENCH_DIR)/cases/errors | tr '\n' ' ')"; exit 1; }
	@test ! -f $(METAL_BENCH_DIR)/cases/missed || { echo "passed by the bench: $$(tr '\n' ' ' < $(METAL_BENCH_DIR)/cases/missed)"; exit 1; }
	@echo "metal-bench-cases: every case failed the bench by its expected check"

# The path counts must fail the bench when the stimulus leaves a path out: the damaged frames without the held
# drain, and without the frames that go straight into the head register. Each case is a patch of the patched
# bench, run in the filter test on the patched RTL.
METAL_PATH_CASES := no_hold no_bypass
METAL_PATH_RUN := +test=filter

metal-bench-path-cases: $(METAL_SRC)/patched
	@test -n "$(METAL_BENCH_RTL)" || { echo "no RTL files: $(METAL_DESIGN) is missing or lists none"; exit 1; }
	@rm -rf $(METAL_BENCH_DIR)/path_cases
	@mkdir -p $(METAL_BENCH_DIR)/path_cases
	@for case in $(METAL_PATH_CASES); do \
	  dir=$(METAL_BENCH_DIR)/path_cases/$$case; \
	  mkdir -p $$dir/verilator && cp -r $(METAL_SRC)/tb $(METAL_SRC)/model $$dir/ || exit 1; \
	  if ! patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/metal_bench_$$case.patch; then \
	    echo "$$case: ERROR, tests/cases/metal_bench_$$case.patch does not apply"; touch $(METAL_BENCH_DIR)/path_cases/errors; \
	    continue; \
	  fi; \
	  if ! $(VERILATOR) $(TB_VERILATOR_FLAGS) -I$$dir/tb -Mdir $$dir/verilator -o $(TB_TOP) $(TB_MODELS) \
	      $(METAL_BENCH_RTL) $(patsubst $(METAL_SRC)/%,$$dir/%,$(METAL_BENCH_FILES)) > $$dir/verilator/build.log 2>&1; then \
	    echo "$$case: ERROR, build failed"; grep -m 5 "%Error" $$dir/verilator/build.log; \
	    touch $(METAL_BENCH_DIR)/path_cases/errors; continue; \
	  fi; \
	  timeout $(METAL_RUN_LIMIT) $$dir/verilator/$(TB_TOP) $(METAL_PATH_RUN) $(TB_PERIOD) > $$dir/run.log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call tb_judge,$$dir/run.log); then \
	    echo "$$case: MISSED, the bench passed"; touch $(METAL_BENCH_DIR)/path_cases/missed; \
	  elif ! grep -q "^BENCH FAIL [0-9]* failures in test" $$dir/run.log; then \
	    echo "$$case: ERROR, the run crashed or timed out (exit $$status)"; touch $(METAL_BENCH_DIR)/path_cases/errors; \
	  elif ! grep -q "bench: filter: no .* frame with a matching rule" $$dir/run.log; then \
	    echo "$$case: ERROR, the run failed, but not by a path count"; touch $(METAL_BENCH_DIR)/path_cases/errors; \
	  else \
	    echo "$$case: caught, $$(grep -c "bench: filter: no .* frame with a matching rule" $$dir/run.log) path counts at zero, first: $$(grep -m 1 "bench: filter: no" $$dir/run.log)"; \
	  fi; \
	done; true
	@test ! -f $(METAL_BENCH_DIR)/path_cases/errors
	@test ! -f $(METAL_BENCH_DIR)/path_cases/missed
