# Harrisite-TAP build

BUILD := build
THREADS ?= 8

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/signoff.mk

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

# The flow through global placement, the equivalence of its netlist with the RTL, and the own checks
ci-checks: place check-floorplan check-floorplan-case test-cells reset-x reset-x-bad
	$(MAKE) eqcheck-scan SCAN_NETLIST=$(PNR_DIR)/5_place.v

ci-early: $(PNR_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def --out $(BUILD)/signoff/early
