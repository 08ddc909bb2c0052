# Reset sweep of test=resets: its include, and its failing cases. Included after tb/tb.mk.

SWEEP_INCLUDES := tb/harrisite_tap_sweep.svh

$(TB_BINARY) $(TB_BUILD)/sim/bench.f: $(SWEEP_INCLUDES)

# Each case is a patch of a copy of rtl/ that test=resets must fail in the sweep itself. The
# first escapes every other run, the second is also caught by the AXI monitor and test=core_reset.
SWEEP_BAD := $(BUILD)/reset_sweep_bad
SWEEP_CASES := reset_sweep_copy reset_sweep_ready

$(SWEEP_BAD)/%/obj/$(TB_TOP): tests/cases/%.patch $(TB_FILES) $(TB_INCLUDES) $(SWEEP_INCLUDES) $(TB_RTL)
	@test -n "$(TB_RTL)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	rm -rf $(SWEEP_BAD)/$*
	mkdir -p $(SWEEP_BAD)/$*
	cp -r rtl $(SWEEP_BAD)/$*/rtl
	patch -s -p1 -d $(SWEEP_BAD)/$* < $<
	$(VERILATOR) $(TB_VERILATOR_FLAGS) -Itb -Mdir $(SWEEP_BAD)/$*/obj -o $(TB_TOP) \
	  $(TB_MODELS) $(patsubst rtl/%,$(SWEEP_BAD)/$*/rtl/%,$(TB_RTL)) $(TB_FILES) > $(SWEEP_BAD)/$*/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(SWEEP_BAD)/$*/build.log; exit 1; }

.PHONY: reset-sweep-bad
reset-sweep-bad: $(SWEEP_CASES:%=$(SWEEP_BAD)/%/obj/$(TB_TOP))
	@for case in $(SWEEP_CASES); do \
	  log=$(SWEEP_BAD)/$$case/resets.log; \
	  $(SWEEP_BAD)/$$case/obj/$(TB_TOP) +test=resets +fail_limit=1000 $(TB_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call tb_judge,$$log); then echo "reset-sweep-bad: test=resets passed $$case"; exit 1; fi; \
	  grep -q "^BENCH FAIL [0-9.]* ns: sweep " $$log \
	    || { grep -m 5 "BENCH FAIL" $$log; echo "reset-sweep-bad: $$case did not fail in the sweep"; exit 1; }; \
	  echo "reset-sweep-bad: $$case fails the sweep, as it must"; \
	  grep -m 1 "^BENCH FAIL [0-9.]* ns: sweep " $$log; \
	done
