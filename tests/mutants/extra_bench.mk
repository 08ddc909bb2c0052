# Extra bench of release 2.1: the patched bench with further tests, its runs, and its failing case

EXTRA_TB_DIR := $(SPEED_SRC)/extra_tb
EXTRA_BENCH_DIR := $(BUILD)/extra_bench
EXTRA_TESTS := tests/mutants/harrisite_tap_extra_tests.svh
EXTRA_TESTS_NAME := $(notdir $(EXTRA_TESTS))
EXTRA_BENCH_TB := $(EXTRA_TB_DIR)/$(TB_TOP).sv
EXTRA_BENCH_FILES := $(SPEED_SRC)/model/tap_model_pkg.sv $(SPEED_SRC)/tb/tap_scoreboard_pkg.sv $(EXTRA_BENCH_TB)
EXTRA_BENCH_INCLUDES := -I$(EXTRA_TB_DIR) -I$(SPEED_SRC)/tb
EXTRA_BENCH_BINARY := $(EXTRA_BENCH_DIR)/rtl_2.1/verilator/$(TB_TOP)
EXTRA_BENCH_RUNS := $(EXTRA_BENCH_DIR)/runs.txt
EXTRA_BENCH_PERIOD := +period_ns=8
EXTRA_NEW_TESTS := read_after_core_reset rx_reset_at_decision settings_replaced core_reset_at_ports settings_race
EXTRA_OLD_RUNS := +period_ns=8.695 +test=short,+period_ns=8.695 +test=order

# Starts from random flop values, on the good RTL only
EXTRA_RANDOM_STARTS := +verilator+seed+1 +verilator+rand+reset+1,+verilator+seed+2 +verilator+rand+reset+2,+verilator+seed+7 +verilator+rand+reset+2
EXTRA_MUTANT_START := +verilator+seed+1 +verilator+rand+reset+1

# The main bench with the extra tests included after the sweep and dispatched in place of run_test
$(EXTRA_BENCH_TB): $(SPEED_SRC)/patched $(EXTRA_TESTS)
	@mkdir -p $(EXTRA_TB_DIR)
	@sed -e '/^ *`include "harrisite_tap_sweep.svh"$$/a\    `include "$(EXTRA_TESTS_NAME)"' \
	  -e 's/^\( *\)bench\.run_test();$$/\1bench.run_extra_test();/' $(SPEED_SRC)/tb/$(TB_TOP).sv > $@.tmp
	@test "$$(grep -c '^ *`include "$(EXTRA_TESTS_NAME)"$$' $@.tmp)" = 1 \
	  || { echo "$(EXTRA_BENCH_TB): the include of $(EXTRA_TESTS_NAME) is not there exactly once"; rm -f $@.tmp; exit 1; }
	@test "$$(grep -c '^ *bench\.run_extra_test();$$' $@.tmp)" = 1 \
	  || { echo "$(EXTRA_BENCH_TB): bench.run_test() is not replaced exactly once"; rm -f $@.tmp; exit 1; }
	@test "$$(grep -c 'run_test();' $@.tmp)" = 0 \
	  || { echo "$(EXTRA_BENCH_TB): a call of run_test() is left in the module"; rm -f $@.tmp; exit 1; }
	@cp $(EXTRA_TESTS) $(EXTRA_TB_DIR)/$(EXTRA_TESTS_NAME)
	@mv $@.tmp $@

$(EXTRA_BENCH_RUNS): tests/mutants/extra_bench.mk
	@mkdir -p $(EXTRA_BENCH_DIR)
	@{ for test in $(EXTRA_NEW_TESTS); do echo "+test=$$test"; echo "+period_ns=8.695 +test=$$test"; done; \
	  echo "$(EXTRA_OLD_RUNS)" | tr ',' '\n'; } > $@

# The extra bench on a set of RTL files into a folder: folder, RTL files
define extra_bench_build
test -n "$(2)" || { echo "no RTL files for $(1)"; exit 1; }; \
mkdir -p $(1)/verilator && \
$(VERILATOR) $(TB_VERILATOR_FLAGS) $(EXTRA_BENCH_INCLUDES) -Mdir $(1)/verilator -o $(TB_TOP) \
  $(TB_MODELS) $(2) $(EXTRA_BENCH_FILES) > $(1)/verilator/build.log 2>&1 \
  || { grep -m 20 "%Error" $(1)/verilator/build.log; exit 1; }
endef

$(EXTRA_BENCH_BINARY): $(SPEED_SRC)/patched $(SPEED_DESIGN) $(EXTRA_BENCH_TB)
	@$(call extra_bench_build,$(EXTRA_BENCH_DIR)/rtl_2.1,$(SPEED_BENCH_RTL))

.PHONY: extra-bench extra-bench-build extra-bench-random extra-bench-mutants extra-bench-case

extra-bench-build: $(EXTRA_BENCH_BINARY)

extra-bench: METAL_BENCH_RUNS = $(EXTRA_BENCH_RUNS)
extra-bench: TB_PERIOD = $(EXTRA_BENCH_PERIOD)
extra-bench: $(EXTRA_BENCH_BINARY) $(EXTRA_BENCH_RUNS)
	@mkdir -p $(EXTRA_BENCH_DIR)/rtl_2.1/runs
	@echo "extra bench, patched RTL, $(EXTRA_BENCH_PERIOD) last:"
	@$(call metal_bench_runs,$(EXTRA_BENCH_BINARY),$(EXTRA_BENCH_DIR)/rtl_2.1/runs)
	@! grep -q " FAIL " $(EXTRA_BENCH_DIR)/rtl_2.1/runs/verdicts || { \
	  echo "failed: $$(grep " FAIL " $(EXTRA_BENCH_DIR)/rtl_2.1/runs/verdicts | cut -d ' ' -f 1 | tr '\n' ' ')"; exit 1; }

# The new tests from random flop values at both periods
extra-bench-random: $(EXTRA_BENCH_BINARY)
	@dir=$(EXTRA_BENCH_DIR)/rtl_2.1/random; rm -rf $$dir && mkdir -p $$dir; failed=""; \
	echo "$(EXTRA_RANDOM_STARTS)" | tr ',' '\n' > $$dir/starts.txt; \
	while read -r start; do \
	  for test in $(EXTRA_NEW_TESTS); do for period in 8.695 8; do \
	    name=$$(echo "$$start +period_ns=$$period +test=$$test" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    timeout $(METAL_RUN_LIMIT) $(EXTRA_BENCH_BINARY) $$start +period_ns=$$period +test=$$test \
	      > $$dir/$$name.log 2>&1 < /dev/null; \
	    if [ $$? -eq 0 ] && $(call tb_judge,$$dir/$$name.log); then echo "  $$name pass"; \
	    else echo "  $$name FAIL"; failed="$$failed $$name"; fi; \
	  done; done; \
	done < $$dir/starts.txt; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# Faults by sed on a copy of the patched RTL: file and sed expression of each. The sed must change exactly one line.
# read_done_kept leaves the read done toggle as it was through a core reset. The numbered ones are the sign-off
# survivors, made here for one stream each as sign-off draws them. A fault that one line can't make for one stream
# alone is a patch of tests/cases instead, which must apply whole.
EXTRA_MUTANTS := 20 25 27 94
EXTRA_MUTANT_FILE_read_done_kept := tap_regs.sv
EXTRA_MUTANT_SED_read_done_kept := /^ *bus_read_done <= 1.b0;$$/d
EXTRA_MUTANT_FILE_20 := tap_regs.sv
EXTRA_MUTANT_SED_20 := /^ *read_taken <= 1.b0;$$/d
EXTRA_MUTANT_FILE_25 := tap_ring_writer.sv
EXTRA_MUTANT_SED_25 := s/^\( *request_dead <= request & ~filt_dec_valid & \)(request_dead | hold);$$/\1((STREAM == 1) ? 1\x27b0 : (request_dead | hold));/
EXTRA_MUTANT_FILE_27 := tap_ring_writer.sv
EXTRA_MUTANT_SED_27 := s/^\( *request_dead <= \)request & ~filt_dec_valid & (request_dead | hold);$$/\1((STREAM == 5) ? 1\x27b0 : (request \& ~filt_dec_valid)) \& (request_dead | hold);/
EXTRA_MUTANT_PATCH_94 := tests/cases/mutant_94_staged_offset.patch

# Waiting stages that keep the enable, or the offset, of a copy that a newer copy replaces while it waits
EXTRA_MUTANT_FILE_enable_kept := tap_settings_cdc.sv
EXTRA_MUTANT_SED_enable_kept := s/^\( *staged_enable_q <= \)held_enable_q;$$/\1waiting_q ? staged_enable_q : held_enable_q;/
EXTRA_MUTANT_FILE_offset_kept := tap_settings_cdc.sv
EXTRA_MUTANT_SED_offset_kept := s/^\( *staged_offset_q <= \)held_offset_q;$$/\1waiting_q ? staged_offset_q : held_offset_q;/

# A faulty copy of the RTL and its binary: fault name
define extra_mutant_build
dir=$(EXTRA_BENCH_DIR)/mutant_$(1); rm -rf $$dir && mkdir -p $$dir && cp -r $(SPEED_SRC)/rtl $$dir/ \
  || { echo "mutant $(1): ERROR, the copy failed"; exit 1; }; \
$(if $(EXTRA_MUTANT_PATCH_$(1)),$(call extra_mutant_patch,$(1)),$(call extra_mutant_sed,$(1))); \
$(call extra_bench_build,$$dir,$(patsubst $(SPEED_SRC)/%,$$dir/%,$(SPEED_BENCH_RTL)))
endef

# The fault's edit in the copy, one changed line: fault name
define extra_mutant_sed
sed -e '$(EXTRA_MUTANT_SED_$(1))' $(SPEED_SRC)/rtl/$(EXTRA_MUTANT_FILE_$(1)) > $$dir/rtl/$(EXTRA_MUTANT_FILE_$(1)) \
  || { echo "mutant $(1): ERROR, the sed failed"; exit 1; }; \
changed=$$(diff $(SPEED_SRC)/rtl/$(EXTRA_MUTANT_FILE_$(1)) $$dir/rtl/$(EXTRA_MUTANT_FILE_$(1)) | grep -c '^<'); \
test "$$changed" = 1 || { echo "mutant $(1): ERROR, the sed changed $$changed lines"; exit 1; }
endef

# The fault's patch on the copy, with no rejects: fault name
define extra_mutant_patch
patch -s -p1 -d $$dir --no-backup-if-mismatch < $(EXTRA_MUTANT_PATCH_$(1)) \
  || { echo "mutant $(1): ERROR, $(EXTRA_MUTANT_PATCH_$(1)) does not apply"; exit 1; }; \
! find $$dir/rtl -name '*.rej' -o -name '*.orig' | grep -q . \
  || { echo "mutant $(1): ERROR, $(EXTRA_MUTANT_PATCH_$(1)) left rejects"; exit 1; }
endef

# The new tests on a faulty copy and on the good RTL, from the start that sign-off gives its runs: fault name
define extra_mutant_runs
dir=$(EXTRA_BENCH_DIR)/mutant_$(1); caught=""; \
for test in $(EXTRA_NEW_TESTS); do for period in 8 8.695; do \
  for side in mutant good; do \
    if [ $$side = mutant ]; then binary=$$dir/verilator/$(TB_TOP); else binary=$(EXTRA_BENCH_BINARY); fi; \
    log=$$dir/$$side.$$test.$$period.log; \
    timeout $(METAL_RUN_LIMIT) $$binary $(EXTRA_MUTANT_START) +period_ns=$$period +test=$$test > $$log 2>&1 < /dev/null; \
    if [ $$? -eq 0 ] && $(call tb_judge,$$log); then verdict=pass; else verdict=FAIL; fi; \
    echo "  mutant $(1), $$side RTL, +test=$$test +period_ns=$$period: $$verdict"; \
    if [ $$side = mutant ] && [ $$verdict = FAIL ]; then caught="$$caught $$test@$$period"; fi; \
  done; \
done; done; \
echo "$$caught" > $$dir/caught
endef

extra-bench-mutants: $(EXTRA_BENCH_BINARY) $(SPEED_SRC)/patched $(SPEED_DESIGN) $(EXTRA_BENCH_TB) \
  $(foreach n,$(EXTRA_MUTANTS),$(EXTRA_MUTANT_PATCH_$(n)))
	@$(foreach n,$(EXTRA_MUTANTS),$(call extra_mutant_build,$(n)); $(call extra_mutant_runs,$(n)); )

# Release 2.1's RTL with EXTRA_CASE applied must fail the new read test by one of its checks after a reset. Sign-off's
# survivor 20, read_taken left out of the reset, is not the default: the flop clears at the first core_clk edge in
# reset, so the ports never see it. The run starts from zeros, since read_done_kept with its flop at one from the
# start already hangs the start-up.
EXTRA_CASE ?= read_done_kept
EXTRA_CASE_TEST := read_after_core_reset
EXTRA_CASE_FAIL := ^BENCH FAIL [0-9.]* ns: .*after .*reset

extra-bench-case: $(EXTRA_BENCH_BINARY) $(SPEED_SRC)/patched $(SPEED_DESIGN) $(EXTRA_BENCH_TB)
	@$(call extra_mutant_build,$(EXTRA_CASE))
	@dir=$(EXTRA_BENCH_DIR)/mutant_$(EXTRA_CASE); log=$$dir/case.log; \
	timeout $(METAL_RUN_LIMIT) $$dir/verilator/$(TB_TOP) +test=$(EXTRA_CASE_TEST) $(EXTRA_BENCH_PERIOD) \
	  > $$log 2>&1 < /dev/null; \
	if [ $$? -eq 0 ] && $(call tb_judge,$$log); then \
	  echo "case $(EXTRA_CASE): MISSED, +test=$(EXTRA_CASE_TEST) passed on the faulty copy"; exit 1; fi; \
	grep -q "$(EXTRA_CASE_FAIL)" $$log || { echo "case $(EXTRA_CASE): ERROR, the run failed otherwise"; \
	  grep -m 3 "^BENCH FAIL\|%Error" $$log; tail -n 3 $$log; exit 1; }; \
	echo "case $(EXTRA_CASE): caught, $$(grep -m 1 "$(EXTRA_CASE_FAIL)" $$log | cut -c 1-150)"

# The settings race on a faulty copy must fail by its own check of the copies that the stream could hold. With
# enable_kept the next frame is logged at the newer FILTER_OFFSET under an enable that only an older copy had, and with
# offset_kept the stream goes on with an offset that the newest copy replaced.
EXTRA_RACE_CASE ?= enable_kept
EXTRA_RACE_FAIL_enable_kept := with the enable of another copy
EXTRA_RACE_FAIL_offset_kept := a FILTER_OFFSET that no copy it could hold carried

.PHONY: extra-bench-race-case

extra-bench-race-case: $(EXTRA_BENCH_BINARY) $(SPEED_SRC)/patched $(SPEED_DESIGN) $(EXTRA_BENCH_TB)
	@test -n "$(EXTRA_RACE_FAIL_$(EXTRA_RACE_CASE))" || { echo "race case $(EXTRA_RACE_CASE): ERROR, no failure line given"; exit 1; }
	@$(call extra_mutant_build,$(EXTRA_RACE_CASE))
	@dir=$(EXTRA_BENCH_DIR)/mutant_$(EXTRA_RACE_CASE); log=$$dir/race_case.log; \
	pattern="^BENCH FAIL [0-9.]* ns: settings race, .*$(EXTRA_RACE_FAIL_$(EXTRA_RACE_CASE))"; \
	timeout $(METAL_RUN_LIMIT) $$dir/verilator/$(TB_TOP) +test=settings_race $(EXTRA_BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	if [ $$? -eq 0 ] && $(call tb_judge,$$log); then \
	  echo "race case $(EXTRA_RACE_CASE): MISSED, +test=settings_race passed on the faulty copy"; exit 1; fi; \
	grep -q "$$pattern" $$log || { echo "race case $(EXTRA_RACE_CASE): ERROR, the run failed otherwise"; \
	  grep -m 3 "^BENCH FAIL\|%Error" $$log; tail -n 3 $$log; exit 1; }; \
	echo "race case $(EXTRA_RACE_CASE): caught, $$(grep -m 1 "$$pattern" $$log | cut -c 1-200)"

# Release 2.1's RTL without its mends, in a copy with the mends reversed, the last applied first. Each test of the
# mend must fail there by its own check at both periods, and every failure line of the run must come from that test.
# A run that passes, fails by another check, crashes or times out is an error of this target.
EXTRA_MEND := eco/speed/mend_response.patch eco/speed/mend.patch
EXTRA_MEND_TESTS := settings_replaced core_reset_at_ports settings_race
EXTRA_UNMENDED_DIR := $(EXTRA_BENCH_DIR)/unmended
EXTRA_OWN_settings_replaced := settings replaced
EXTRA_CAUGHT_settings_replaced := settings replaced, CONTROL, .*: the 138-byte frame of stream 2 after the long frame was not logged
EXTRA_OWN_core_reset_at_ports := core reset at ports
EXTRA_CAUGHT_core_reset_at_ports := core reset at ports: s_axi_[a-z]*ready changed from 1 to 0 at .* after the axi_clk edge before it
EXTRA_OWN_settings_race := settings race
EXTRA_CAUGHT_settings_race := settings race, .*, stream 1 disabled in the waiting copy: .* with the enable of another copy

# One run on the unmended copy: test, period
define extra_unmended_run
name=test=$(1),period_ns=$(2); log=$(EXTRA_UNMENDED_DIR)/$$name.log; \
timeout $(METAL_RUN_LIMIT) $(EXTRA_UNMENDED_DIR)/verilator/$(TB_TOP) +test=$(1) +period_ns=$(2) > $$log 2>&1 < /dev/null; \
status=$$?; \
if [ $$status -eq 0 ] && $(call tb_judge,$$log); then \
  echo "  $$name: MISSED, the test passed without the mend"; errors="$$errors $$name"; \
elif grep -q "^BENCH FAIL watchdog" $$log || ! grep -q "^BENCH FAIL [0-9]* failures in test $(1)$$" $$log; then \
  echo "  $$name: ERROR, the run crashed or timed out (exit $$status)"; tail -n 3 $$log; errors="$$errors $$name"; \
elif grep "^BENCH FAIL [0-9.]* ns: " $$log | grep -v -q "^BENCH FAIL [0-9.]* ns: $(EXTRA_OWN_$(1))"; then \
  echo "  $$name: ERROR, the run failed by other checks than those of the test"; \
  grep "^BENCH FAIL [0-9.]* ns: " $$log | grep -v -m 3 "^BENCH FAIL [0-9.]* ns: $(EXTRA_OWN_$(1))"; errors="$$errors $$name"; \
elif ! grep -q "^BENCH FAIL [0-9.]* ns: $(EXTRA_CAUGHT_$(1))" $$log; then \
  echo "  $$name: ERROR, the run failed, but not by the check of the fault"; grep -m 3 "^BENCH FAIL" $$log; \
  errors="$$errors $$name"; \
else \
  echo "  $$name: caught, $$(grep -c "^BENCH FAIL [0-9.]* ns: " $$log) failure lines, first of the fault: \
$$(grep -m 1 "^BENCH FAIL [0-9.]* ns: $(EXTRA_CAUGHT_$(1))" $$log | cut -c 1-170)"; \
fi
endef

.PHONY: extra-bench-unmended

extra-bench-unmended: $(SPEED_SRC)/patched $(SPEED_DESIGN) $(EXTRA_BENCH_TB) $(EXTRA_MEND)
	@rm -rf $(EXTRA_UNMENDED_DIR) && mkdir -p $(EXTRA_UNMENDED_DIR) && cp -r $(SPEED_SRC)/rtl $(EXTRA_UNMENDED_DIR)/
	@for mend in $(EXTRA_MEND); do \
	  patch -R -s -p1 -d $(EXTRA_UNMENDED_DIR) --no-backup-if-mismatch < $$mend \
	    || { echo "unmended: ERROR, $$mend does not reverse on $(SPEED_SRC)/rtl"; exit 1; }; \
	done
	@$(call extra_bench_build,$(EXTRA_UNMENDED_DIR),$(patsubst $(SPEED_SRC)/%,$(EXTRA_UNMENDED_DIR)/%,$(SPEED_BENCH_RTL)))
	@echo "extra bench, 2.1's RTL without the mend:"; errors=""; \
	$(foreach test,$(EXTRA_MEND_TESTS),$(foreach period,8 8.695,$(call extra_unmended_run,$(test),$(period)); )) \
	test -z "$$errors" || { echo "unmended: ERROR in$$errors"; exit 1; }

# The new tests in the simulator as well, four-state from its start, at both periods, and the case there: the
# simulator reports a failed assertion through its exit status alone, so a run passes only with status 0.
EXTRA_SIM_DIR := $(EXTRA_BENCH_DIR)/rtl_2.1/sim
EXTRA_SIM_INCLUDES := $(patsubst -I%,+incdir+%,$(EXTRA_BENCH_INCLUDES))

# The simulator's file list: list file, RTL files
define extra_sim_list
printf "%s\n" $(EXTRA_SIM_INCLUDES) $(TB_MODELS) $(2) $(EXTRA_BENCH_FILES) > $(1)
endef

# One run in the simulator: list file, log, plusargs. Leaves the exit status in the log's .status file.
define extra_sim_run
timeout $(METAL_RUN_LIMIT) $(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(1) $(SIM_TOP_FLAG) $(TB_TOP) $(SIM_SEED_FLAG) 1 \
  $(3) > $(2) 2>&1; echo $$? > $(2).status
endef

# The case starts the design from zeros, as its Verilator run does: four-state, the flop that the case leaves out of
# the reset is unknown from the start, and the bench's check of unknown AXI outputs fails it before the read test.
EXTRA_SIM_CASE_START := $(SIM_START_ZEROS) $(SIM_START_MODULE_FLAG) harrisite_tap

.PHONY: extra-bench-sim extra-bench-sim-case

extra-bench-sim: $(SPEED_SRC)/patched $(SPEED_DESIGN) $(EXTRA_BENCH_TB)
	@test -n "$(SPEED_BENCH_RTL)" || { echo "no RTL files: $(SPEED_DESIGN) is missing or lists none"; exit 1; }
	@rm -rf $(EXTRA_SIM_DIR) && mkdir -p $(EXTRA_SIM_DIR)
	@$(call extra_sim_list,$(EXTRA_SIM_DIR)/bench.f,$(SPEED_BENCH_RTL))
	@echo "extra bench in the simulator, patched RTL:"; failed=""; \
	for test in $(EXTRA_NEW_TESTS); do for period in 8 8.695; do \
	  name=test=$$test,period_ns=$$period; log=$(EXTRA_SIM_DIR)/$$name.log; \
	  $(call extra_sim_run,$(EXTRA_SIM_DIR)/bench.f,$$log,+test=$$test +period_ns=$$period); \
	  if [ "$$(cat $$log.status)" = 0 ] && $(call tb_judge,$$log); then echo "  $$name pass"; \
	  else echo "  $$name FAIL (exit $$(cat $$log.status))"; failed="$$failed $$name"; fi; \
	done; done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

extra-bench-sim-case: $(SPEED_SRC)/patched $(SPEED_DESIGN) $(EXTRA_BENCH_TB)
	@dir=$(EXTRA_BENCH_DIR)/sim_case_$(EXTRA_CASE); rm -rf $$dir && mkdir -p $$dir && cp -r $(SPEED_SRC)/rtl $$dir/ \
	  && sed -e '$(EXTRA_MUTANT_SED_$(EXTRA_CASE))' $(SPEED_SRC)/rtl/$(EXTRA_MUTANT_FILE_$(EXTRA_CASE)) \
	    > $$dir/rtl/$(EXTRA_MUTANT_FILE_$(EXTRA_CASE)) || { echo "case $(EXTRA_CASE): ERROR, the copy failed"; exit 1; }; \
	changed=$$(diff $(SPEED_SRC)/rtl/$(EXTRA_MUTANT_FILE_$(EXTRA_CASE)) $$dir/rtl/$(EXTRA_MUTANT_FILE_$(EXTRA_CASE)) | grep -c '^<'); \
	test "$$changed" = 1 || { echo "case $(EXTRA_CASE): ERROR, the sed changed $$changed lines"; exit 1; }; \
	$(call extra_sim_list,$$dir/bench.f,$(patsubst $(SPEED_SRC)/%,$$dir/%,$(SPEED_BENCH_RTL))); \
	log=$$dir/case.log; \
	$(call extra_sim_run,$$dir/bench.f,$$log,$(EXTRA_SIM_CASE_START) +test=$(EXTRA_CASE_TEST) $(EXTRA_BENCH_PERIOD)); \
	if [ "$$(cat $$log.status)" = 0 ] && $(call tb_judge,$$log); then \
	  echo "case $(EXTRA_CASE) in the simulator: MISSED, +test=$(EXTRA_CASE_TEST) passed on the faulty copy"; exit 1; fi; \
	grep -q "$(EXTRA_CASE_FAIL)" $$log || { echo "case $(EXTRA_CASE) in the simulator: ERROR, the run failed otherwise"; \
	  grep -m 3 "^BENCH FAIL\|rror" $$log; tail -n 3 $$log; exit 1; }; \
	echo "case $(EXTRA_CASE) in the simulator: caught, $$(grep -m 1 "$(EXTRA_CASE_FAIL)" $$log | cut -c 1-150)"
