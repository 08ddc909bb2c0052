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
include flow/lowpower.mk
include scripts/power.mk
include scripts/correlation.mk
include scripts/lowpower_checks.mk
include tests/gatesim/gatesim.mk
include eco/metal/metal.mk
include flow/compact.mk
include scripts/feeds.mk
include scripts/compact_reports.mk
include eco/speed/speed.mk
include tests/mutants/extra_bench.mk
include tests/mutants/mutant_proofs.mk
include flow/speed.mk
include scripts/speed_checks.mk
include scripts/current_density.mk
include scripts/port_reset.mk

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
	signoff run $(LP_CONFIG) --only lock --out $(BUILD)/signoff/ci_lowpower
	signoff run $(METAL_CONFIG) --only lock --out $(BUILD)/signoff/ci_metal
	signoff run $(COMPACT_CONFIG) --only lock --out $(BUILD)/signoff/ci_compact
	signoff run $(SPEED_CONFIG) --only lock --out $(BUILD)/signoff/ci_speed
	signoff run $(SPEED_AT_115_CONFIG) --only lock --out $(BUILD)/signoff/ci_speed_at_115

# The flow through global placement, the equivalence of its netlist with the RTL, release 1.2's synthesis and its
# equivalence, release 2.0's synthesis (1.3's resynthesis) and its equivalence, 2.1's synthesis at 125 MHz and its
# equivalence, the patched benches of 2.0 and of 2.1 at both periods with the failing cases of 2.1's response rule,
# the extra bench in both simulators, the proofs of the surviving mutants of 2.1's draw with their cases, the core
# reset's reach at the output flops of 2.1's RTL and netlist with their cases, and the own checks
ci-checks: place check-floorplan check-floorplan-case test-cells reset-x reset-x-bad lowpower-synth lowpower-equiv \
  metal-synth-equiv metal-bench speed-synth-equiv speed-bench speed-bench-response-case extra-bench extra-bench-case \
  extra-bench-race-case extra-bench-unmended extra-bench-sim extra-bench-sim-case mutant-proofs speed-port-reset \
  port-reset-case speed-port-reset-netlist port-reset-netlist-case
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

# The project's own checks of release 2.1 beside sign-off: the patched bench at both periods and its failing cases,
# the extra bench in both simulators and the proofs that the surviving mutants of the draw change no output, with
# their cases, the core reset's reach at the output flops of the RTL and of the synthesized netlist with its cases,
# the stamp error over the whole phase at both grades, the capture window and the load at 1PPS, the proofs of the
# synthesis and of the final netlist, the four-state reset run, the scan shift through every chain, the floorplan's
# densities, hold buffers, TopMetal2, utilization, the spare and clock-rule reports, insertion against 2.0's and final
# timing on corner extraction at both grades, current density on the supply grid of 2.1 and 2.0, and the views with
# their pins against 2.0's
.PHONY: own-checks own-checks-2.0 own-checks-1.3 own-checks-1.2 own-checks-1.1
.PHONY: signoff signoff-2.0 signoff-1.3 signoff-1.2 signoff-1.1
own-checks: test-cells speed-bench speed-bench-cases speed-bench-response-case extra-bench extra-bench-case \
  extra-bench-race-case extra-bench-unmended extra-bench-sim extra-bench-sim-case mutant-proofs speed-port-reset \
  port-reset-case speed-port-reset-netlist port-reset-netlist-case \
  speed-stamp-sweep speed-stamp-sweep-1.3 speed-capture-window \
  speed-capture-window-case speed-pps-load speed-pps-load-case speed-synth-equiv speed-equiv speed-reset-x \
  speed-scan-shift speed-check-floorplan speed-check-floorplan-case speed-check-hold-buffers check-hold-buffers-case \
  speed-check-topmetal2 check-topmetal2-case speed-utilization utilization-bad speed-hold-report speed-spare-report \
  speed-spare-report-case speed-clock-rules speed-clock-rules-case speed-clock-rules-removed-case speed-insertion \
  speed-insertion-bounds speed-insertion-bounds-case speed-final-timing speed-final-timing-115 final-corner-timing-case \
  speed-current-density-checks speed-views

# The views as a target of their own, so that make -k builds and checks them when another own check has failed
.PHONY: speed-views
speed-views:
	$(MAKE) HANDOFF_RELEASE=2.1 handoff check-views check-views-case check-lef-pins check-lef-pins-case check-pin-edges \
	  check-pin-edges-case

# The same of release 2.0
own-checks-2.0: test-cells metal-bench metal-bench-cases metal-bench-path-cases metal-synth-equiv metal-reset-x \
  compact-equiv compact-scan-shift compact-check-floorplan compact-check-floorplan-case compact-check-hold-buffers \
  check-hold-buffers-case compact-check-topmetal2 check-topmetal2-case compact-utilization utilization-bad \
  compact-hold-report compact-spare-report compact-spare-report-case compact-clock-rules compact-clock-rules-case \
  compact-insertion compact-final-timing final-corner-timing-case
	$(MAKE) HANDOFF_RELEASE=2.0 handoff check-views check-views-case check-pin-edges check-pin-edges-case

# The same of release 1.3: its proofs against 1.2's netlist, its layer comparison with 1.2, and its views
own-checks-1.3: test-cells metal-bench metal-bench-cases metal-bench-path-cases metal-synth-equiv metal-equiv-patch \
  metal-equiv-unpatched metal-reset-x metal-scan-shift metal-check-antennas metal-mask-list metal-mask-list-case \
  metal-final-timing metal-net-report release-1.2-gds release-1.2-gds-case
	$(MAKE) HANDOFF_RELEASE=1.3 handoff check-views check-views-case check-lef-pins check-lef-pins-case

# The same of release 1.2's layout
own-checks-1.2: test-cells reset-x reset-x-bad drain-latency drain-latency-bad \
  reset-sweep-bad bench-assert-bad bench-random bench-random-bad bench-sim-random internal-bench internal-bench-bad \
  check-hold-buffers-case check-topmetal2-case utilization-bad lowpower-checks lowpower-gatesim
	$(MAKE) HANDOFF_RELEASE=1.2 handoff check-views check-views-case check-lef-pins check-lef-pins-case

# The same on release 1.1's layout, the ECO's, with its views in a folder of their own
own-checks-1.1: test-cells reset-x reset-x-bad drain-latency drain-latency-bad scan-shift scan-shift-bad \
  eco-check-hold-buffers check-hold-buffers-case eco-check-topmetal2 check-topmetal2-case utilization utilization-bad \
  reset-sweep-bad bench-assert-bad bench-random bench-random-bad bench-sim-random internal-bench internal-bench-bad
	$(MAKE) HANDOFF_RELEASE=1.1 handoff check-views check-views-case

# Release 2.1 from a clean checkout: release 2.0's layout first, whose pins and outline 2.1 keeps, then 2.1's
# patched RTL and its synthesis at 125 MHz, its layout in 2.0's outline and its scripted ECO, the whole sign-off at
# 125 MHz and at 115 MHz, one after the other, the own checks and the views. SIGNOFF_FLAGS=--record renews each
# configuration's row of runs/signoff.csv from the same run.
SIGNOFF_FLAGS ?=

# Both sign-offs and the own checks run whatever the first gives, and the target fails if any of them failed.
signoff: metal-synth compact-final speed-synth speed-final
	@status=0; \
	signoff run $(SPEED_CONFIG) $(SIGNOFF_FLAGS) --out $(SPEED_SIGNOFF_RUN) || status=1; \
	signoff run $(SPEED_AT_115_CONFIG) $(SIGNOFF_FLAGS) --out $(SPEED_AT_115_SIGNOFF_RUN) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	test $$status -eq 0 || { echo "make signoff FAIL: a sign-off or an own check failed"; exit 1; }

# Release 2.0 as it was signed off: release 1.3's patched RTL and its synthesis, the layout on the compact outline and
# its scripted ECO, the whole sign-off, its own checks and its views
signoff-2.0: metal-synth compact-final
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_RUN)
	$(MAKE) own-checks-2.0

# Release 1.3 as it was signed off: the 1.0 final DEF, release 1.2's synthesis and layout, the patches, the
# resynthesis, the metal-only ECO on 1.2's routed layout, its whole sign-off, its own checks and its views
signoff-1.3: gds lowpower-gds metal-synth metal-gds
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/metal
	$(MAKE) own-checks-1.3

# Release 1.2 as it was signed off, its own checks and views, and its GDS against release 1.2's manifest
signoff-1.2: gds lowpower-gds
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lowpower
	$(MAKE) own-checks-1.2
	$(MAKE) release-1.2-gds

# Release 1.1 as it was signed off: the 1.0 layout and its whole sign-off as released, the ECO and its whole
# sign-off, one after the other, the own checks of the ECO's layout, and its GDS against release 1.1's manifest
signoff-1.1: gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) eco
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco
	$(MAKE) own-checks-1.1
	$(MAKE) release-1.1-gds

# The release bars on the released layout (2.1) and its views, and those of 2.0 and 1.3
.PHONY: release release-2.0 release-1.3 release-1.2 release-1.1 release-1.0
release: speed-final
	$(MAKE) HANDOFF_RELEASE=2.1 handoff
	signoff run $(SPEED_CONFIG) --release --out $(BUILD)/signoff/release_2.1

release-2.0: compact-final
	$(MAKE) HANDOFF_RELEASE=2.0 handoff
	signoff run $(COMPACT_CONFIG) --release --out $(BUILD)/signoff/release

release-1.3:
	$(MAKE) HANDOFF_RELEASE=1.3 handoff
	signoff run $(METAL_CONFIG) --release --out $(BUILD)/signoff/release_1.3

release-1.2: lowpower-gds
	$(MAKE) HANDOFF_RELEASE=1.2 handoff
	signoff run $(LP_CONFIG) --release --out $(BUILD)/signoff/release_1.2

# The release bars of 1.1 and of 1.0, as they were released
release-1.1: eco
	$(MAKE) HANDOFF_RELEASE=1.1 handoff
	signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff/release_1.1

release-1.0: gds
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release_1.0

# Release 1.3's GDS, rebuilt from the same checkout, against release 1.3's manifest (release_5)
RELEASE_1_3_MANIFEST := runs/release_5/manifest.txt

release_1_3_compare = $(call release_manifest_compare,$(RELEASE_1_3_MANIFEST),$(1),1.3)

.PHONY: release-1.3-gds release-1.3-gds-case
release-1.3-gds: gds lowpower-gds metal-synth metal-gds
	@$(call release_1_3_compare,$(METAL_DIR)/final.gds) || { echo "release-1.3-gds FAIL"; exit 1; }
	@echo "release-1.3-gds pass: the rebuilt GDS equals release 1.3's byte for byte"

# The same GDS with one byte of its library name changed must differ
release-1.3-gds-case: gds lowpower-gds metal-synth metal-gds
	@mkdir -p $(METAL_DIR)/release_1.3_case
	@cp $(METAL_DIR)/final.gds $(METAL_DIR)/release_1.3_case/final.gds
	@printf 'X' | dd of=$(METAL_DIR)/release_1.3_case/final.gds bs=1 seek=40 conv=notrunc status=none
	@if $(call release_1_3_compare,$(METAL_DIR)/release_1.3_case/final.gds); then \
	  echo "release-1.3-gds-case: a changed GDS passed"; exit 1; fi
	@echo "release-1.3-gds-case: a GDS with one byte changed failed, as it must"

# Release 2.0's GDS, rebuilt from the same checkout, against release 2.0's manifest (release_6)
RELEASE_2_0_MANIFEST := runs/release_6/manifest.txt

release_2_0_compare = $(call release_manifest_compare,$(RELEASE_2_0_MANIFEST),$(1),2.0)

.PHONY: release-2.0-gds release-2.0-gds-case
release-2.0-gds: metal-synth compact-final
	@$(call release_2_0_compare,$(COMPACT_DIR)/final.gds) || { echo "release-2.0-gds FAIL"; exit 1; }
	@echo "release-2.0-gds pass: the rebuilt GDS equals release 2.0's byte for byte"

# The same GDS with one byte of its library name changed must differ
release-2.0-gds-case: metal-synth compact-final
	@mkdir -p $(COMPACT_DIR)/release_2.0_case
	@cp $(COMPACT_DIR)/final.gds $(COMPACT_DIR)/release_2.0_case/final.gds
	@printf 'X' | dd of=$(COMPACT_DIR)/release_2.0_case/final.gds bs=1 seek=40 conv=notrunc status=none
	@if $(call release_2_0_compare,$(COMPACT_DIR)/release_2.0_case/final.gds); then \
	  echo "release-2.0-gds-case: a changed GDS passed"; exit 1; fi
	@echo "release-2.0-gds-case: a GDS with one byte changed failed, as it must"

# The whole sign-off with the kit's extra DRC rules, which run on one core for over an hour
SIGNOFF_EXTRA_CONFIG := $(BUILD)/signoff/harrisite_tap_extra.toml

.PHONY: signoff-extra
signoff-extra: gds
	@mkdir -p $(BUILD)/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = 10/' \
	  -e '1i name = "harrisite_tap"' $(SIGNOFF_CONFIG) > $(SIGNOFF_EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(SIGNOFF_EXTRA_CONFIG)
	signoff run $(SIGNOFF_EXTRA_CONFIG) --out $(BUILD)/signoff/extra
