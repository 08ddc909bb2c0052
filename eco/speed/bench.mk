# Release 2.1 bench: the patched bench and internal bench at both grades, the stamp error over the phase of the
# two clocks, the load at 1PPS and the capture window of the start-of-frame synchronizers, each with its cases

SPEED_AT_115_DESIGN := eco/speed/design_at_115.json
SPEED_BENCH_DIR := $(SPEED_DIR)/bench
SPEED_STAMP_DIR := $(SPEED_DIR)/stamp
SPEED_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPEED_DESIGN)"))["files"]))' 2>/dev/null)
SPEED_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPEED_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
SPEED_BENCH_INCLUDES := $(addprefix -I,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPEED_DESIGN)"))["bench"]["inc"]))' 2>/dev/null))
SPEED_BENCH_BINARY := $(SPEED_BENCH_DIR)/verilator/$(TB_TOP)
SPEED_BENCH_RUNS := $(SPEED_BENCH_DIR)/runs.txt

# The core period of each grade is the first clock of its design description
speed_core_period = $(shell python3 -c 'import json; c = json.load(open("$(1)"))["clocks"][0]; assert c["port"] == "core_clk"; print(c["period_ns"])' 2>/dev/null)
SPEED_PERIOD_125 := $(call speed_core_period,$(SPEED_DESIGN))
SPEED_PERIOD_115 := $(call speed_core_period,$(SPEED_AT_115_DESIGN))

.PHONY: speed-bench speed-bench-build speed-bench-runs-125 speed-bench-runs-115 speed-internal-bench speed-bench-cases

# Both descriptions must ask for the same runs of the same files, since one binary serves both grades
$(SPEED_BENCH_RUNS): $(SPEED_DESIGN) $(SPEED_AT_115_DESIGN)
	@mkdir -p $(SPEED_BENCH_DIR)
	@python3 -c 'import json, sys; a, b = (json.load(open(f)) for f in sys.argv[1:]); \
	  sys.exit(0 if a["files"] == b["files"] and a["bench"] == b["bench"] else "$(SPEED_DESIGN) and $(SPEED_AT_115_DESIGN) differ in their files or bench")' \
	  $(SPEED_DESIGN) $(SPEED_AT_115_DESIGN)
	@python3 -c 'import json; print("\n".join(json.load(open("$(SPEED_DESIGN)"))["bench"]["plusargs"]))' > $@
	@test -s $@ || { echo "$(SPEED_DESIGN) lists no bench runs"; rm -f $@; exit 1; }

$(SPEED_BENCH_BINARY): $(SPEED_SRC)/patched $(SPEED_DESIGN)
	@test -n "$(SPEED_BENCH_RTL)" || { echo "no RTL files: $(SPEED_DESIGN) is missing or lists none"; exit 1; }
	@test -n "$(SPEED_BENCH_FILES)" || { echo "no bench files: $(SPEED_DESIGN) lists none"; exit 1; }
	@mkdir -p $(SPEED_BENCH_DIR)/verilator
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(SPEED_BENCH_INCLUDES) -Mdir $(SPEED_BENCH_DIR)/verilator -o $(TB_TOP) \
	  $(TB_MODELS) $(SPEED_BENCH_RTL) $(SPEED_BENCH_FILES) > $(SPEED_BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(SPEED_BENCH_DIR)/verilator/build.log; exit 1; }

speed-bench-build: $(SPEED_BENCH_BINARY)

# Every run at one grade's core period into a folder of its own: grade
# metal_bench_runs reads its runs from METAL_BENCH_RUNS and adds TB_PERIOD, so both are set for these targets.
define speed_bench_grade
@test -n "$(SPEED_PERIOD_$(1))" || { echo "no core_clk period in the design description of the $(1) MHz grade"; exit 1; }
@mkdir -p $(SPEED_BENCH_DIR)/verilator/$(1)mhz
@echo "bench, patched RTL, core_clk $(SPEED_PERIOD_$(1)) ns:"
@$(call metal_bench_runs,$(SPEED_BENCH_BINARY),$(SPEED_BENCH_DIR)/verilator/$(1)mhz)
@grep -h "^summary: .* stamps checked" $(SPEED_BENCH_DIR)/verilator/$(1)mhz/test=workload.log \
  | sed 's/^summary: .*stamps checked (\([^)]*\)).*/  stamps of test=workload: \1/' || true
@! grep -q " FAIL " $(SPEED_BENCH_DIR)/verilator/$(1)mhz/verdicts || { \
  echo "failed: $$(grep " FAIL " $(SPEED_BENCH_DIR)/verilator/$(1)mhz/verdicts | cut -d ' ' -f 1 | tr '\n' ' ')"; exit 1; }
endef

speed-bench-runs-125 speed-bench-runs-115 speed-bench-cases: METAL_BENCH_RUNS = $(SPEED_BENCH_RUNS)
speed-bench-runs-125 speed-bench-cases: TB_PERIOD = +period_ns=$(SPEED_PERIOD_125)
speed-bench-runs-115: TB_PERIOD = +period_ns=$(SPEED_PERIOD_115)

speed-bench-runs-125: $(SPEED_BENCH_BINARY) $(SPEED_BENCH_RUNS)
	$(call speed_bench_grade,125)

speed-bench-runs-115: $(SPEED_BENCH_BINARY) $(SPEED_BENCH_RUNS)
	$(call speed_bench_grade,115)

# The patched internal bench, run as internal.mk runs it, with its own copy in place of tests/internal
speed-internal-bench: INTERNAL_BENCH := $(SPEED_SRC)/tests/internal/internal_tb.sv
speed-internal-bench: $(SPEED_SRC)/patched $(SPEED_DESIGN)
	@test -n "$(SPEED_BENCH_RTL)" || { echo "no RTL files: $(SPEED_DESIGN) is missing or lists none"; exit 1; }
	@rm -f $(SPEED_BENCH_DIR)/internal/failed
	@$(call internal_run,$(SPEED_BENCH_DIR)/internal,$(SPEED_BENCH_RTL))
	@for simulator in verilator sim; do \
	  if $(call internal_passed,$(SPEED_BENCH_DIR)/internal,$$simulator); then echo "internal bench, $$simulator: pass"; \
	  else echo "internal bench, $$simulator: FAIL"; grep -m 10 "FAIL\|%Error\|ERROR" $(SPEED_BENCH_DIR)/internal/$$simulator.log; \
	    touch $(SPEED_BENCH_DIR)/internal/failed; fi; \
	done
	@test ! -f $(SPEED_BENCH_DIR)/internal/failed

speed-bench: speed-bench-runs-125 speed-bench-runs-115 speed-internal-bench

# Release 1.3's patched RTL, ID 0x48540002, under 2.1's bench at 125 MHz must fail, and every failure line of
# every failed run must be the ID check. A build error, a crash or a time-out of any run is an error of this target.
SPEED_CASE_DIR := $(SPEED_BENCH_DIR)/cases/rtl_1.3
SPEED_ID_FAIL := register 00[0-3] .*reads 48540002, expected 48540003

speed-bench-cases: $(METAL_SRC)/patched $(SPEED_SRC)/patched $(SPEED_BENCH_RUNS)
	@test -n "$(METAL_BENCH_RTL)" || { echo "no RTL files: $(METAL_DESIGN) is missing or lists none"; exit 1; }
	@rm -rf $(SPEED_CASE_DIR)
	@mkdir -p $(SPEED_CASE_DIR)/verilator
	@$(VERILATOR) $(TB_VERILATOR_FLAGS) $(SPEED_BENCH_INCLUDES) -Mdir $(SPEED_CASE_DIR)/verilator -o $(TB_TOP) \
	  $(TB_MODELS) $(METAL_BENCH_RTL) $(SPEED_BENCH_FILES) > $(SPEED_CASE_DIR)/verilator/build.log 2>&1 \
	  || { echo "rtl_1.3: ERROR, build failed"; grep -m 5 "%Error" $(SPEED_CASE_DIR)/verilator/build.log; exit 1; }
	@echo "case rtl_1.3, core_clk $(SPEED_PERIOD_125) ns:"
	@$(call metal_bench_runs,$(SPEED_CASE_DIR)/verilator/$(TB_TOP),$(SPEED_CASE_DIR))
	@crashed=""; failed=""; other=""; \
	while read -r name verdict status; do \
	  [ $$verdict = pass ] && continue; \
	  log=$(SPEED_CASE_DIR)/$$name.log; \
	  if grep -q "^BENCH FAIL watchdog" $$log || ! grep -q "^BENCH FAIL [0-9]* failures in test" $$log; then \
	    crashed="$$crashed $$name"; continue; fi; \
	  failed="$$failed $$name"; \
	  grep "^BENCH FAIL [0-9.]* ns: " $$log | grep -v -q "$(SPEED_ID_FAIL)" && other="$$other $$name"; \
	done < $(SPEED_CASE_DIR)/verdicts; \
	if [ -n "$$crashed" ]; then echo "rtl_1.3: ERROR, runs that crashed or timed out:$$crashed"; exit 1; fi; \
	if [ -z "$$failed" ]; then echo "rtl_1.3: MISSED, every run passed"; exit 1; fi; \
	if [ -n "$$other" ]; then \
	  echo "rtl_1.3: ERROR, runs that failed by other checks than the ID:$$other"; \
	  for name in $$other; do grep -h -m 2 "^BENCH FAIL [0-9.]* ns: " $(SPEED_CASE_DIR)/$$name.log | grep -v "$(SPEED_ID_FAIL)"; done; \
	  exit 1; fi; \
	echo "rtl_1.3: caught by the ID check alone, failed runs:$$failed | $$(grep -h -m 1 "$(SPEED_ID_FAIL)" \
	  $$(for name in $$failed; do echo $(SPEED_CASE_DIR)/$$name.log; done) | head -n 1 | cut -c 1-150)"

# 2.1's RTL with a fault in the responses around a core reset must fail the core reset phases and the reset sweep at
# both grades by the response rule alone: speed_response_late by the check from the fourth axi_clk edge on, and
# speed_response_torn by the check of whole data at the first edges. The late case also takes the register bank's
# error flags out of the reset, because those flags alone make every response loaded after the first core_clk edge
# of a reset SLVERR. A build error, a crash or a time-out is an error of this target.
SPEED_RESPONSE_CASES := speed_response_late speed_response_torn
SPEED_RESPONSE_DIR := $(SPEED_BENCH_DIR)/cases
SPEED_RESPONSE_TESTS := core_reset resets
SPEED_RESPONSE_FAIL_speed_response_late := after core_rst_n fell answered .*, expected SLVERR.* from edge 4 on$$
SPEED_RESPONSE_FAIL_speed_response_torn := after core_rst_n fell answered 00 with .*, expected SLVERR with 0 or OKAY with .*$$

# One case: its name. Names of failed cases and runs are added to errors.
define speed_response_case
dir=$(SPEED_RESPONSE_DIR)/$(1); pattern="$(SPEED_RESPONSE_FAIL_$(1))"; \
rm -rf $$dir && mkdir -p $$dir/verilator && cp -r $(SPEED_SRC)/rtl $$dir/ \
  && patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/$(1).patch \
  && ! find $$dir/rtl -name '*.rej' -o -name '*.orig' | grep -q . \
  || { echo "$(1): ERROR, the patch does not apply whole"; exit 1; }; \
$(VERILATOR) $(TB_VERILATOR_FLAGS) $(SPEED_BENCH_INCLUDES) -Mdir $$dir/verilator -o $(TB_TOP) \
  $(TB_MODELS) $(patsubst $(SPEED_SRC)/%,$$dir/%,$(SPEED_BENCH_RTL)) $(SPEED_BENCH_FILES) > $$dir/verilator/build.log 2>&1 \
  || { echo "$(1): ERROR, build failed"; grep -m 5 "%Error" $$dir/verilator/build.log; exit 1; }; \
echo "case $(1):"; \
for period in $(SPEED_PERIOD_125) $(SPEED_PERIOD_115); do \
  for test in $(SPEED_RESPONSE_TESTS); do \
    name=test=$$test,period_ns=$$period; log=$$dir/$$name.log; \
    timeout $(METAL_RUN_LIMIT) $$dir/verilator/$(TB_TOP) +test=$$test +period_ns=$$period > $$log 2>&1 < /dev/null; \
    status=$$?; \
    if [ $$status -eq 0 ] && $(call tb_judge,$$log); then \
      echo "  $$name: MISSED, the run passed"; errors="$$errors $(1):$$name"; \
    elif grep -q "^BENCH FAIL watchdog" $$log || ! grep -q "^BENCH FAIL [0-9]* failures in test $$test$$" $$log; then \
      echo "  $$name: ERROR, the run crashed or timed out (exit $$status)"; tail -n 3 $$log; errors="$$errors $(1):$$name"; \
    elif grep "^BENCH FAIL [0-9.]* ns: " $$log | grep -v -q "$$pattern"; then \
      echo "  $$name: ERROR, the run failed by other checks than the response rule's"; \
      grep "^BENCH FAIL [0-9.]* ns: " $$log | grep -v -m 3 "$$pattern"; errors="$$errors $(1):$$name"; \
    else \
      echo "  $$name: caught, $$(grep -c "^BENCH FAIL [0-9.]* ns: " $$log) failure lines, first: \
$$(grep -m 1 "$$pattern" $$log | cut -c 1-200)"; \
    fi; \
  done; \
done
endef

.PHONY: speed-bench-response-case

speed-bench-response-case: $(SPEED_SRC)/patched $(SPEED_DESIGN) $(foreach case,$(SPEED_RESPONSE_CASES),tests/cases/$(case).patch)
	@test -n "$(SPEED_BENCH_RTL)" || { echo "no RTL files: $(SPEED_DESIGN) is missing or lists none"; exit 1; }
	@test -n "$(SPEED_PERIOD_125)" -a -n "$(SPEED_PERIOD_115)" || { echo "no core_clk periods in the design descriptions"; exit 1; }
	@errors=""; \
	$(foreach case,$(SPEED_RESPONSE_CASES),$(call speed_response_case,$(case)); ) \
	test -z "$$errors" || { echo "response cases: ERROR in$$errors"; exit 1; }

# Stamp error over the phase between rx_clk and core_clk
# The own bench drives the block through its ports at a core period a few ps off each grade's, so that the phase
# of the two clocks moves by more than one core cycle over the frames, with the increment written as the driver
# writes it. It runs on 2.1's RTL and on release 1.3's, whose 12 ns offset must miss the 9 ns at 125 MHz. A skew
# delays rx_clk at the block against its pin edges and stands for the late edge of the first synchronizer
# stage's capture window: 0 is the RTL as it is, and 1.0 ns is near the 1.15 to 1.48 ns that release 2.0's layout
# gives at slow (speed-capture-window).
SPEED_STAMP_BENCH := tests/stamp/stamp_tb.sv
SPEED_STAMP_MODEL := $(SPEED_SRC)/model/tap_model_pkg.sv
SPEED_STAMP_FLAGS := $(TB_VERILATOR_COMMON) --top-module stamp_tb
SPEED_SWEEP_STEP := 0.003
SPEED_SWEEP_SKEWS := 0 1.0
SPEED_GRADES := 125 115
SPEED_INCREMENT_125 := +incr_ns=8 +incr_frac=0
SPEED_INCREMENT_115 := +incr_ns=8 +incr_frac=B21642C8
speed_sweep_period = $(shell awk 'BEGIN { printf "%.3f", $(SPEED_PERIOD_$(1)) + $(SPEED_SWEEP_STEP) }')

# The own bench on a set of RTL files into a folder: folder, RTL files
define speed_stamp_build
test -n "$(2)" || { echo "no RTL files for $(1)"; exit 1; }; \
mkdir -p $(1)/verilator && \
$(VERILATOR) $(SPEED_STAMP_FLAGS) -Mdir $(1)/verilator -o stamp_tb $(TB_MODELS) $(2) $(SPEED_STAMP_MODEL) \
  $(SPEED_STAMP_BENCH) > $(1)/verilator/build.log 2>&1 || { grep -m 20 "%Error" $(1)/verilator/build.log; exit 1; }
endef

# One run of the own bench: binary, log folder, log name, plusargs. Its verdict goes to the folder's verdicts file.
define speed_stamp_run
mkdir -p $(2); \
timeout $(METAL_RUN_LIMIT) $(1) $(4) > $(2)/$(3).log 2>&1 < /dev/null; \
status=$$?; \
if [ $$status -eq 0 ] && $(call tb_judge,$(2)/$(3).log); then verdict=pass; else verdict=FAIL; fi; \
echo "$(3) $$verdict $$status" >> $(2)/verdicts; \
printf "  %-20s %-5s %s\n" $(3) $$verdict "$$(grep -h "^summary: " $(2)/$(3).log | sed 's/^summary: //')"
endef

# Every grade at every skew: binary, log folder
define speed_sweep_runs
rm -f $(2)/verdicts; \
$(foreach grade,$(SPEED_GRADES),$(foreach skew,$(SPEED_SWEEP_SKEWS),\
  $(call speed_stamp_run,$(1),$(2),sweep_$(grade)_skew_$(skew),+test=sweep +period_ns=$(call speed_sweep_period,$(grade)) \
    $(SPEED_INCREMENT_$(grade)) +skew_ns=$(skew)); ))
endef

SPEED_STAMP_BINARY := $(SPEED_STAMP_DIR)/rtl_2.1/verilator/stamp_tb
SPEED_STAMP_BINARY_1.3 := $(SPEED_STAMP_DIR)/rtl_1.3/verilator/stamp_tb

$(SPEED_STAMP_BINARY): $(SPEED_SRC)/patched $(SPEED_STAMP_BENCH)
	@$(call speed_stamp_build,$(SPEED_STAMP_DIR)/rtl_2.1,$(SPEED_BENCH_RTL))

$(SPEED_STAMP_BINARY_1.3): $(METAL_SRC)/patched $(SPEED_SRC)/patched $(SPEED_STAMP_BENCH)
	@$(call speed_stamp_build,$(SPEED_STAMP_DIR)/rtl_1.3,$(METAL_BENCH_RTL))

.PHONY: speed-stamp-sweep speed-stamp-sweep-1.3 speed-pps-load speed-pps-load-case

speed-stamp-sweep: $(SPEED_STAMP_BINARY)
	@test -n "$(SPEED_PERIOD_125)" -a -n "$(SPEED_PERIOD_115)" || { echo "no core_clk periods in the design descriptions"; exit 1; }
	@echo "stamp sweep, 2.1's RTL:"
	@$(call speed_sweep_runs,$(SPEED_STAMP_BINARY),$(SPEED_STAMP_DIR)/sweep)
	@! grep -q " FAIL " $(SPEED_STAMP_DIR)/sweep/verdicts || { \
	  grep -h "^BENCH FAIL" $(SPEED_STAMP_DIR)/sweep/*.log | head -n 10; \
	  echo "failed: $$(grep " FAIL " $(SPEED_STAMP_DIR)/sweep/verdicts | cut -d ' ' -f 1 | tr '\n' ' ')"; exit 1; }

# Release 1.3's RTL must leave the 9 ns at 125 MHz by the stamp check alone, with the start taken a cycle late:
# 3 x 8 - 12 = +12 ns. Its runs at 115 MHz are shown beside.
SPEED_MISS_125 := +12.000

speed-stamp-sweep-1.3: $(SPEED_STAMP_BINARY_1.3)
	@test -n "$(SPEED_PERIOD_125)" -a -n "$(SPEED_PERIOD_115)" || { echo "no core_clk periods in the design descriptions"; exit 1; }
	@echo "stamp sweep, release 1.3's RTL:"
	@$(call speed_sweep_runs,$(SPEED_STAMP_BINARY_1.3),$(SPEED_STAMP_DIR)/sweep_1.3)
	@dir=$(SPEED_STAMP_DIR)/sweep_1.3; failed=""; \
	while read -r name verdict status; do \
	  [ $$verdict = pass ] && continue; \
	  log=$$dir/$$name.log; \
	  if ! grep -q "^BENCH FAIL [0-9]* failures in test" $$log || grep "^BENCH FAIL [a-z]*: " $$log | grep -v -q "^BENCH FAIL stamp: "; then \
	    echo "rtl_1.3: ERROR, $$name failed by other checks than the stamp, or did not finish"; \
	    grep -h -m 3 "^BENCH FAIL\|%Error" $$log; exit 1; fi; \
	  case $$name in sweep_125_*) failed="$$failed $$name";; \
	    *) echo "rtl_1.3: ERROR, $$name fails at 115 MHz"; exit 1;; esac; \
	done < $$dir/verdicts; \
	test -n "$$failed" || { echo "rtl_1.3: MISSED, every run at 125 MHz kept the stamps within 9 ns"; exit 1; }; \
	for name in $$failed; do \
	  grep -q "^summary: .* to $(SPEED_MISS_125) ns" $$dir/$$name.log \
	    || { echo "rtl_1.3: ERROR, $$name misses by another figure than $(SPEED_MISS_125) ns"; exit 1; }; \
	done; \
	echo "rtl_1.3: caught, the stamp check alone fails$$failed | $$(grep -h -m 1 "^BENCH FAIL stamp: " \
	  $$(for name in $$failed; do echo $$dir/$$name.log; done) | head -n 1)"

# Load at 1PPS, checked against the pin edge
# After the load, the local time less the increments counted since the core edge before the pin edge must be the
# loaded value plus the lead: 26 - 3 x 8 = +2 ns at 125 MHz, and 26 - 3 x 8.695652174 = -0.087 ns at 115 MHz with
# the reset increment. The case plants a 24 ns latency, which must fail by the load check alone.
SPEED_PPS_125 := +period_ns=$(SPEED_PERIOD_125) $(SPEED_INCREMENT_125) +lead_ns=2.0
SPEED_PPS_115 := +period_ns=$(SPEED_PERIOD_115) $(SPEED_INCREMENT_115) +lead_ns=-0.0869565
SPEED_PPS_CASE := speed_pps_latency

speed-pps-load: $(SPEED_STAMP_BINARY)
	@test -n "$(SPEED_PERIOD_125)" -a -n "$(SPEED_PERIOD_115)" || { echo "no core_clk periods in the design descriptions"; exit 1; }
	@echo "load at 1PPS, 2.1's RTL:"
	@rm -f $(SPEED_STAMP_DIR)/pps/verdicts; \
	$(foreach grade,$(SPEED_GRADES),$(call speed_stamp_run,$(SPEED_STAMP_BINARY),$(SPEED_STAMP_DIR)/pps,pps_$(grade),+test=pps $(SPEED_PPS_$(grade))); )
	@! grep -q " FAIL " $(SPEED_STAMP_DIR)/pps/verdicts || { grep -h "^BENCH FAIL" $(SPEED_STAMP_DIR)/pps/*.log | head -n 10; exit 1; }

speed-pps-load-case: $(SPEED_SRC)/patched $(SPEED_STAMP_BENCH) tests/cases/$(SPEED_PPS_CASE).patch
	@dir=$(SPEED_STAMP_DIR)/pps_case; \
	rm -rf $$dir && mkdir -p $$dir && cp -r $(SPEED_SRC)/rtl $$dir/ \
	  && patch -s -p1 -d $$dir --no-backup-if-mismatch < tests/cases/$(SPEED_PPS_CASE).patch \
	  || { echo "$(SPEED_PPS_CASE): ERROR, the patch does not apply"; exit 1; }
	@$(call speed_stamp_build,$(SPEED_STAMP_DIR)/pps_case,$(patsubst $(SPEED_SRC)/%,$(SPEED_STAMP_DIR)/pps_case/%,$(SPEED_BENCH_RTL)))
	@rm -f $(SPEED_STAMP_DIR)/pps_case/verdicts; \
	$(call speed_stamp_run,$(SPEED_STAMP_DIR)/pps_case/verilator/stamp_tb,$(SPEED_STAMP_DIR)/pps_case,pps_125,+test=pps $(SPEED_PPS_125))
	@log=$(SPEED_STAMP_DIR)/pps_case/pps_125.log; \
	if grep -q " pass " $(SPEED_STAMP_DIR)/pps_case/verdicts; then echo "$(SPEED_PPS_CASE): MISSED, the load check passed"; exit 1; fi; \
	if ! grep -q "^BENCH FAIL [0-9]* failures in test pps" $$log || grep "^BENCH FAIL [a-z]*: " $$log | grep -v -q "^BENCH FAIL pps: "; then \
	  echo "$(SPEED_PPS_CASE): ERROR, the run failed by other checks, or did not finish"; grep -h -m 3 "^BENCH FAIL\|%Error" $$log; exit 1; fi; \
	echo "$(SPEED_PPS_CASE): caught, $$(grep -m 1 "^BENCH FAIL pps: " $$log)"

# Capture window of stage1 of every stream's u_frame_sync on a final layout, at slow and at fast, one session per
# corner, and the stamp error that it allows at each grade with the offset of 2.1's RTL. The window does not depend
# on the period, and the 125 MHz constraints give both clocks one, which the script needs. Release 2.1's layout by
# default; release 2.0's is read with SPEED_CAPTURE_DEF=build/compact/final.def and
# SPEED_CAPTURE_SPEF_DIR=build/signoff/release/parasitics.
SPEED_CAPTURE_DEF ?= $(SPEED_DIR)/final.def
SPEED_CAPTURE_SPEF_DIR ?= $(BUILD)/signoff/speed/parasitics
SPEED_CAPTURE_DIR ?= $(SPEED_STAMP_DIR)/window
SPEED_CAPTURE_SDC := constraints/func_125mhz.sdc
SPEED_CAPTURE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SPEED_CAPTURE_TIMEOUT := 1800
SPEED_CAPTURE_OPENROAD := $(firstword $(OPENROAD)) -exit -no_splash -threads 4
SPEED_CAPTURE_GRADES = 125 $(SPEED_PERIOD_125) 8.0 115 $(SPEED_PERIOD_115) 8.695652174
speed_stamp_offset = $(shell sed -n 's/^ *parameter int STAMP_OFFSET_NS = \([0-9]*\)$$/\1/p' $(1) 2>/dev/null)

# One corner's session: output folder, corner, DEF, SPEF folder
define speed_capture_session
CAPTURE_DEF=$(3) CAPTURE_CORNER=$(2) CAPTURE_SDC=$(SPEED_CAPTURE_SDC) CAPTURE_LIBS="$(call handoff_libs,$(2))" \
  CAPTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" CAPTURE_SPEF=$(4)/$(2).spef CAPTURE_RAW=$(1)/$(2).tsv \
  timeout $(SPEED_CAPTURE_TIMEOUT) $(SPEED_CAPTURE_OPENROAD) -log $(1)/$(2).log scripts/capture_window.tcl \
  > /dev/null 2> $(1)/$(2).err
endef

.PHONY: speed-capture-window speed-capture-window-case

speed-capture-window: scripts/capture_window.tcl $(SPEED_SRC)/patched
	@offset=$(call speed_stamp_offset,$(SPEED_SRC)/rtl/tap_time.sv); \
	test -n "$$offset" || { echo "capture-window FAIL: no STAMP_OFFSET_NS in $(SPEED_SRC)/rtl/tap_time.sv"; exit 1; }
	@rm -rf $(SPEED_CAPTURE_DIR) && mkdir -p $(SPEED_CAPTURE_DIR)
	@echo "capture-window: $(SPEED_CAPTURE_DEF) on $(SPEED_CAPTURE_SPEF_DIR)"
	@start=$$(date +%s); \
	$(foreach corner,$(SPEED_CAPTURE_CORNERS),\
	  $(call speed_capture_session,$(SPEED_CAPTURE_DIR),$(corner),$(SPEED_CAPTURE_DEF),$(SPEED_CAPTURE_SPEF_DIR)) \
	    || { grep -h "FAIL\|ERROR" $(SPEED_CAPTURE_DIR)/$(corner).log $(SPEED_CAPTURE_DIR)/$(corner).err; \
	      echo "capture-window FAIL: the session at $(corner) failed or timed out"; exit 1; };) \
	echo "capture-window: $(words $(SPEED_CAPTURE_CORNERS)) corners in $$(( $$(date +%s) - start )) s"
	@tclsh scripts/capture_window.tcl $(SPEED_CAPTURE_DIR)/capture_window.txt \
	  $(call speed_stamp_offset,$(SPEED_SRC)/rtl/tap_time.sv) "$(SPEED_CAPTURE_GRADES)" \
	  $(foreach corner,$(SPEED_CAPTURE_CORNERS),$(SPEED_CAPTURE_DIR)/$(corner).tsv)

# A missing SPEF must stop a session, and so must a layout where one stream's first stage is gone: the DEF with
# stage1_q[1] of stream 5 renamed, read at slow on its parasitics.
SPEED_CAPTURE_CASE_DEF ?= $(SPEED_CAPTURE_DEF)
SPEED_CAPTURE_CASE_SPEF_DIR ?= $(SPEED_CAPTURE_SPEF_DIR)

speed-capture-window-case: scripts/capture_window.tcl tests/cases/capture_window_renamed.sed
	@dir=$(SPEED_STAMP_DIR)/window_cases; rm -rf $$dir && mkdir -p $$dir/no_spef $$dir/renamed; \
	if $(call speed_capture_session,$$dir/no_spef,slow_1p08V_125C,$(SPEED_CAPTURE_CASE_DEF),$$dir/no_spef); then \
	  echo "no_spef: MISSED, the session passed without a SPEF"; exit 1; fi; \
	found=$$(grep -h "capture-window FAIL" $$dir/no_spef/slow_1p08V_125C.log $$dir/no_spef/slow_1p08V_125C.err); \
	echo "$$found" | grep -q "capture-window FAIL: cannot read $$dir/no_spef/slow_1p08V_125C.spef" \
	  || { echo "no_spef: ERROR, the session failed otherwise"; tail -n 5 $$dir/no_spef/slow_1p08V_125C.log; exit 1; }; \
	echo "no_spef: caught, $$found"; \
	sed -f tests/cases/capture_window_renamed.sed $(SPEED_CAPTURE_CASE_DEF) > $$dir/renamed/final.def || exit 1; \
	if $(call speed_capture_session,$$dir/renamed,slow_1p08V_125C,$$dir/renamed/final.def,$(SPEED_CAPTURE_CASE_SPEF_DIR)); then \
	  echo "renamed: MISSED, the session passed without stream 5's stage1_q[1]"; exit 1; fi; \
	found=$$(grep -h "capture-window FAIL" $$dir/renamed/slow_1p08V_125C.log $$dir/renamed/slow_1p08V_125C.err); \
	echo "$$found" | grep -q "capture-window FAIL: 0 instances match gen_stream\[5\].u_ingress.u_frame_sync.stage1_q\[1\]" \
	  || { echo "renamed: ERROR, the session failed otherwise"; tail -n 5 $$dir/renamed/slow_1p08V_125C.log; exit 1; }; \
	echo "renamed: caught, $$found"; \
	rm -f $$dir/renamed/final.def
