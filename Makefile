# Harrisite-TAP build

BUILD := build
THREADS ?= 8

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include tb/sweep.mk
include tests/internal/internal.mk
include model/model.mk
include scripts/signoff.mk
include eco/eco.mk
include flow/handoff.mk

# Netlist of the placed design
$(PNR_DIR)/5_place.v: flow/write_netlist.tcl $(PNR_DIR)/5_place.odb
	NETLIST_DEF=$(PNR_DIR)/5_place.def NETLIST_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/5_place_netlist.log flow/write_netlist.tcl > /dev/null

# Sign-off
SIGNOFF_CONFIG := signoff/harrisite_tap.toml
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-early ci-checks
ci: ci-signoff ci-checks ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci
	signoff run $(ECO_CONFIG) --only lock --out $(BUILD)/signoff/ci_eco

# The flow through global placement, the equivalence of its netlist with the RTL, and the own checks
ci-checks: place check-floorplan check-floorplan-case test-cells reset-x reset-x-bad
	$(MAKE) equiv-scan SCAN_NETLIST=$(PNR_DIR)/5_place.v

ci-early: $(PNR_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def --out $(BUILD)/signoff/early

# Drain latency from commit to the first word on the port, and its failing case
.PHONY: drain-latency drain-latency-bad
drain-latency:
	sh tests/drain_latency/run.sh

drain-latency-bad:
	@if sh tests/drain_latency/run.sh tests/cases/drain_latency_late_port.args > $(BUILD)/drain_latency_bad.log 2>&1; then \
	  cat $(BUILD)/drain_latency_bad.log; echo "drain latency check passed a late port"; exit 1; fi
	@echo "drain latency check failed the late port, as it must"

# The project's own checks of the final layout and the design, beside sign-off
.PHONY: own-checks signoff
own-checks: test-cells reset-x reset-x-bad drain-latency drain-latency-bad scan-shift scan-shift-bad \
  eco-check-hold-buffers check-hold-buffers-case eco-check-topmetal2 check-topmetal2-case utilization utilization-bad \
  reset-sweep-bad bench-assert-bad bench-random bench-random-bad bench-sim-random internal-bench internal-bench-bad \
  handoff check-views check-views-case

# Every level from a clean checkout: the 1.0 layout and its whole sign-off as released, the ECO of release 1.1
# and its whole sign-off on the kit's libraries, one after the other, then the own checks of the ECO's layout.
# SIGNOFF_FLAGS=--record renews each configuration's rows of runs/signoff.csv from the same run.
SIGNOFF_FLAGS ?=

signoff: gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) eco
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco
	$(MAKE) own-checks

# The release bars on the released layout (1.1, the ECO's) and its views
.PHONY: release release-1.0
release: handoff
	signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff/release

# The release bars of 1.0, as it was released
release-1.0: gds
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release_1.0

# The whole sign-off with the kit's extra DRC rules, which run on one core for over an hour
SIGNOFF_EXTRA_CONFIG := $(BUILD)/signoff/harrisite_tap_extra.toml

.PHONY: signoff-extra
signoff-extra: gds
	@mkdir -p $(BUILD)/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = 10/' \
	  -e '1i name = "harrisite_tap"' $(SIGNOFF_CONFIG) > $(SIGNOFF_EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(SIGNOFF_EXTRA_CONFIG)
	signoff run $(SIGNOFF_EXTRA_CONFIG) --out $(BUILD)/signoff/extra
