# Gate-level runs of the bench on the low-power netlists, from all ones and from random starts of the design

GATESIM_BUILD := $(BUILD)/gatesim
GATESIM_NETLIST ?= $(LP_SYNTH_DIR)/harrisite_tap.v
GATESIM_BAD_NETLIST := $(LP_SYNTH_DIR)/gated.v
GATESIM_TESTS ?= short filter enable time
GATESIM_STARTS ?= ones 1 2 3
GATESIM_TIMEOUT := 600

# Flop models
# Each of the kit's flop models is evaluated at time 0, so a clear held low from the start empties it by its
# level. A register whose clock gate stays shut through reset is then cleared all the same, which sign-off's
# netlist runs do not do, and the shut gate goes unseen. These cells therefore take the models of
# tests/gatesim/flops.v, which follow the Liberty function. GATESIM_FLOPS=kit runs the kit's models alone.
GATESIM_FLOPS ?= liberty
GATESIM_EDGE_CELLS := sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
GATESIM_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATESIM_CELLS := $(GATESIM_BUILD)/cells/sg13g2_stdcell_other.v
GATESIM_FLOP_MODELS := tests/gatesim/flops.v

ifeq ($(GATESIM_FLOPS),kit)
GATESIM_MODELS := $(TB_MODELS)
GATESIM_NEEDS :=
GATESIM_SUFFIX := _kit
else
GATESIM_MODELS := $(filter-out $(GATESIM_KIT_CELLS),$(TB_MODELS)) $(GATESIM_CELLS) $(GATESIM_FLOP_MODELS)
GATESIM_NEEDS := $(GATESIM_CELLS) $(GATESIM_FLOP_MODELS)
GATESIM_SUFFIX :=
endif

# The kit's cell models without the flops that flops.v replaces
$(GATESIM_CELLS): $(GATESIM_KIT_CELLS) tests/gatesim/gatesim.mk
	@mkdir -p $(dir $@)
	@awk -v names="$(GATESIM_EDGE_CELLS)" 'BEGIN { split(names, list, " "); for (i in list) edge[list[i]] = 1 } \
	  /^module / { skip = ($$2 in edge) } !skip { print } /^endmodule/ { skip = 0 }' $< > $@.part
	@for cell in $(GATESIM_EDGE_CELLS); do \
	  grep -q "^module $$cell " $< || { echo "gatesim: the kit has no model of $$cell"; rm -f $@.part; exit 1; }; \
	  ! grep -q "^module $$cell " $@.part || { echo "gatesim: $$cell was not taken out"; rm -f $@.part; exit 1; }; \
	done
	@mv $@.part $@

# Every start and test on one netlist: netlist, run folder. A run is pass, FAIL (a check of the bench
# failed and the bench ended itself), TIMEOUT or BROKEN (no verdict of the bench: compile error, crash).
# The runs take a copy of the netlist, since the flow may write a new one while they go.
define gatesim_runs
@test -n "$(SIM_THREADS_FLAG)" || { echo "gatesim FAIL: SIM_THREADS_FLAG is not set (tools/sim.mk)"; exit 1; }
@test -n "$(SIM_START_ONES)" -a -n "$(SIM_START_RANDOM)" -a -n "$(SIM_START_MODULE_FLAG)" \
  || { echo "gatesim FAIL: the start flags of tools/sim.mk are not set"; exit 1; }
@case "$(GATESIM_FLOPS)" in liberty|kit) ;; *) echo "gatesim FAIL: GATESIM_FLOPS is liberty or kit"; exit 1;; esac
@test -f $(1) || { echo "gatesim FAIL: no netlist $(1)"; exit 1; }
@rm -rf $(2) && mkdir -p $(2)
@cp $(1) $(2)/netlist.v
@grep -oE "^[[:space:]]*sg13g2_(s?df|dl[hl])[a-z0-9_]*[[:space:]]" $(2)/netlist.v | sed 's/[[:space:]]//g' | sort -u \
  > $(2)/flop_cells.txt
@test -s $(2)/flop_cells.txt || { echo "gatesim FAIL: no flops found in $(1)"; exit 1; }
@test "$(GATESIM_FLOPS)" = kit || ! grep -vxF $(foreach cell,$(GATESIM_EDGE_CELLS),-e $(cell)) $(2)/flop_cells.txt \
  || { echo "gatesim FAIL: flops.v has no model of the cells above"; exit 1; }
@printf "%s\n" +incdir+tb $(GATESIM_MODELS) $(2)/netlist.v $(TB_FILES) > $(2)/bench.f
@echo "netlist $(1) (md5 $$(md5sum < $(2)/netlist.v | cut -c 1-12), copied to $(2)), $(GATESIM_FLOPS) flop models"
@begin=$$(date +%s); \
for start in $(GATESIM_STARTS); do \
  if [ $$start = ones ]; then init="$(SIM_START_ONES)"; else init="$(SIM_START_RANDOM)$$start"; fi; \
  for test in $(GATESIM_TESTS); do \
    name=test=$$test,start=$$start; \
    log=$(2)/$$name.log; \
    t0=$$(date +%s); \
    timeout -k 30 $(GATESIM_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_THREADS_FLAG) -f $(2)/bench.f $(SIM_TOP_FLAG) $(TB_TOP) \
      $(SIM_SEED_FLAG) $(TB_SEED) $$init $(SIM_START_MODULE_FLAG) harrisite_tap +test=$$test +seed=$(TB_SEED) \
      $(TB_PERIOD) > $$log 2>&1 < /dev/null; \
    status=$$?; \
    seconds=$$(( $$(date +%s) - t0 )); \
    if [ $$status -eq 0 ] && $(call tb_judge,$$log); then \
      verdict=pass; reason=""; \
    elif [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
      verdict=TIMEOUT; reason="no verdict after $(GATESIM_TIMEOUT) s"; \
    elif [ $$status -le 1 ] && grep -q "^BENCH FAIL [0-9.]* ns: " $$log \
        && grep -q -e "^BENCH FAIL [0-9]* failures in test " -e "^BENCH FAIL watchdog" $$log; then \
      verdict=FAIL; \
      reason="$$(grep "^BENCH FAIL" $$log | tail -n 1 | cut -c 12-60), first: $$(grep -m 1 "^BENCH FAIL [0-9.]* ns: " $$log | cut -c 12-170)"; \
    else \
      verdict=BROKEN; reason="exit $$status, last line: $$(tail -n 1 $$log | cut -c 1-120)"; \
    fi; \
    printf "%-24s %-7s %4d s  %s\n" "$$name" $$verdict $$seconds "$$reason" | tee -a $(2)/runs.txt; \
  done; \
done; \
echo "all runs $$(( $$(date +%s) - begin )) s"
endef

# Each start and test once in the folder's record: folder. Two calls on one netlist at a time share
# the folder, and then neither can be judged.
GATESIM_RUN_COUNT = $(words $(foreach start,$(GATESIM_STARTS),$(GATESIM_TESTS)))

define gatesim_recorded
@test -s $(1)/runs.txt || { echo "gatesim FAIL: no runs recorded"; exit 1; }
@test $$(wc -l < $(1)/runs.txt) -eq $(GATESIM_RUN_COUNT) \
  || { echo "gatesim FAIL: $(1)/runs.txt holds $$(wc -l < $(1)/runs.txt) runs, not $(GATESIM_RUN_COUNT); another call shared the folder"; exit 1; }
endef

# Every run must pass
define gatesim_passed
$(call gatesim_recorded,$(1))
@awk '$$2 != "pass" { bad++ } END { exit bad > 0 }' $(1)/runs.txt \
  || { echo "gatesim-random FAIL: $$(awk '$$2 != "pass" { printf "%s %s; ", $$1, $$2 }' $(1)/runs.txt)"; exit 1; }
@echo "gatesim-random pass: $$(wc -l < $(1)/runs.txt) runs on $(2)"
endef

.PHONY: gatesim-random gatesim-random-bad gatesim-random-place

GATESIM_DIR := $(GATESIM_BUILD)/$(basename $(notdir $(GATESIM_NETLIST)))$(GATESIM_SUFFIX)

gatesim-random: $(GATESIM_NEEDS)
	$(call gatesim_runs,$(GATESIM_NETLIST),$(GATESIM_DIR))
	$(call gatesim_passed,$(GATESIM_DIR),$(GATESIM_NETLIST))

# The raw netlist, whose clock gates stay shut in reset, must fail a check of the bench in some run, and no
# run may end without the bench's verdict
GATESIM_BAD_DIR := $(GATESIM_BUILD)/$(basename $(notdir $(GATESIM_BAD_NETLIST)))$(GATESIM_SUFFIX)

gatesim-random-bad: $(GATESIM_NEEDS)
	$(call gatesim_runs,$(GATESIM_BAD_NETLIST),$(GATESIM_BAD_DIR))
	$(call gatesim_recorded,$(GATESIM_BAD_DIR))
	@! awk '$$2 == "TIMEOUT" || $$2 == "BROKEN"' $(GATESIM_BAD_DIR)/runs.txt | grep . \
	  || { echo "gatesim-random-bad FAIL: the runs above ended without a verdict of the bench"; exit 1; }
	@awk '$$2 == "FAIL"' $(GATESIM_BAD_DIR)/runs.txt | grep -q . \
	  || { echo "gatesim-random-bad FAIL: every run passed on $(GATESIM_BAD_NETLIST), gates shut in reset"; exit 1; }
	@echo "gatesim-random-bad: failed as expected in $$(awk '$$2 == "FAIL"' $(GATESIM_BAD_DIR)/runs.txt | wc -l) of $$(wc -l < $(GATESIM_BAD_DIR)/runs.txt) runs"

# The placed layout, written as a netlist the way the scan shift check does. The layout is no prerequisite,
# so that this target never reruns the flow.
GATESIM_PLACE_DEF := $(LP_PNR_DIR)/5_place.def
GATESIM_PLACE_NETLIST := $(GATESIM_BUILD)/5_place.v

gatesim-random-place: $(GATESIM_NEEDS)
	@test -f $(GATESIM_PLACE_DEF) || { echo "gatesim FAIL: no layout $(GATESIM_PLACE_DEF)"; exit 1; }
	@mkdir -p $(GATESIM_BUILD)
	@if [ ! $(GATESIM_PLACE_NETLIST) -nt $(GATESIM_PLACE_DEF) ]; then \
	  SCAN_DEF=$(GATESIM_PLACE_DEF) SCAN_VERILOG=$(GATESIM_PLACE_NETLIST) SCAN_LEFS="$(OWN_LEFS)" \
	    $(OWN_OPENROAD) -log $(GATESIM_BUILD)/5_place_verilog.log scripts/scan_shift.tcl > /dev/null \
	    || { tail -5 $(GATESIM_BUILD)/5_place_verilog.log; rm -f $(GATESIM_PLACE_NETLIST); exit 1; }; \
	fi
	$(call gatesim_runs,$(GATESIM_PLACE_NETLIST),$(GATESIM_BUILD)/5_place$(GATESIM_SUFFIX))
	$(call gatesim_passed,$(GATESIM_BUILD)/5_place$(GATESIM_SUFFIX),$(GATESIM_PLACE_NETLIST))
