# Current density on the supply grid: a final DEF and the segment currents of a sign-off run's IR check

CURRENT_DENSITY_DIR := $(BUILD)/em
CURRENT_DENSITY_DEF ?= $(BUILD)/speed/final.def
CURRENT_DENSITY_IR ?= $(BUILD)/signoff/speed/ir

# Channel mouths: the soft blockage at each channel end and the margin into the channel without supply vias
CURRENT_DENSITY_MOUTH ?= $(shell sed -n 's/^set floorplan(mouth) //p' flow/settings/floorplan.tcl)
CURRENT_DENSITY_MARGIN ?= $(shell sed -n 's/^set pdn(mouth_margin) //p' flow/settings/compact.tcl)

current_density = python3 scripts/current_density.py --def $(1) --ir $(2) --tech-lef $(TECH_LEF) \
  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --mouth $(CURRENT_DENSITY_MOUTH) --mouth-margin $(CURRENT_DENSITY_MARGIN) \
  --report $(3)

.PHONY: compact-current-density speed-current-density current-density-case
compact-current-density:
	$(call current_density,$(BUILD)/compact/final.def,$(BUILD)/signoff/release/ir,$(CURRENT_DENSITY_DIR)/compact.txt)

speed-current-density:
	$(call current_density,$(CURRENT_DENSITY_DEF),$(CURRENT_DENSITY_IR),$(CURRENT_DENSITY_DIR)/speed.txt)

# Cases on 2.0's layout and release run (or another layout and run: CURRENT_DENSITY_CASE_DEF, CURRENT_DENSITY_RUN), each with its exit status and message. Twelve times the currents
# overload the rails across the channel mouths, and a segment on no drawn shape or a CSV of no segment stops the
# check.
CURRENT_DENSITY_CASES := $(CURRENT_DENSITY_DIR)/case
CURRENT_DENSITY_RUN ?= $(abspath $(BUILD)/signoff/release)
CURRENT_DENSITY_CASE_DEF ?= $(BUILD)/compact/final.def
CURRENT_DENSITY_SCALE := awk -f tests/cases/current_density_scaled.awk
CURRENT_DENSITY_EXPECT_scaled := 1 FAIL Metal1 rails, across channel mouths:
CURRENT_DENSITY_EXPECT_off_grid := 2 ERROR: segment on no drawn shape: VDD Metal1 (5.000, 5.000)-(6.000, 5.000)
CURRENT_DENSITY_EXPECT_empty := 2 VDD.current.csv: no segment

# A case's run: the release run's logs and report, and VDD and VSS currents made by the given commands
current_density_case_run = rm -rf $(CURRENT_DENSITY_CASES)/$(1) && mkdir -p $(CURRENT_DENSITY_CASES)/$(1)/ir && \
  ln -s $(CURRENT_DENSITY_RUN)/report.json $(CURRENT_DENSITY_CASES)/$(1)/ && \
  ln -s $(CURRENT_DENSITY_RUN)/ir/VDD.log $(CURRENT_DENSITY_RUN)/ir/VSS.log $(CURRENT_DENSITY_CASES)/$(1)/ir/ && \
  $(2) $(CURRENT_DENSITY_RUN)/ir/VDD.current.csv > $(CURRENT_DENSITY_CASES)/$(1)/ir/VDD.current.csv && \
  $(3) $(CURRENT_DENSITY_RUN)/ir/VSS.current.csv > $(CURRENT_DENSITY_CASES)/$(1)/ir/VSS.current.csv

# The check on a case, which must end with the expected status and print the expected line
current_density_expect = expect='$(CURRENT_DENSITY_EXPECT_$(1))'; log=$(CURRENT_DENSITY_CASES)/$(1).log; \
  status=0; $(call current_density,$(CURRENT_DENSITY_CASE_DEF),$(CURRENT_DENSITY_CASES)/$(1)/ir,$${log%.log}.txt) \
    > $$log 2>&1 || status=$$?; \
  if [ $$status -ne $${expect%% *} ]; then tail -5 $$log; \
    echo "FAIL: the current density check gave $$status on the $(1) case, not $${expect%% *}"; exit 1; fi; \
  grep -qF -- "$${expect\#* }" $$log || { tail -5 $$log; echo "FAIL: the $(1) case did not print: $${expect\#* }"; \
    exit 1; }; \
  echo "current-density-case: $(1) gave $$status with: $$(grep -m1 -F -- "$${expect\#* }" $$log)"

current-density-case:
	@$(call current_density_case_run,scaled,$(CURRENT_DENSITY_SCALE),$(CURRENT_DENSITY_SCALE))
	@$(call current_density_expect,scaled)
	@$(call current_density_case_run,off_grid,cat - tests/cases/current_density_off_grid.csv <,cat)
	@$(call current_density_expect,off_grid)
	@$(call current_density_case_run,empty,head -1,head -1)
	@$(call current_density_expect,empty)
