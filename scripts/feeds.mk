# Long feeds between the units of release 2.0: the estimate from its floorplan, and the placement beside it

FEEDS_PNR_DIR ?= $(BUILD)/compact/pnr
FEEDS_NETLIST ?= $(BUILD)/metal/synth/harrisite_tap.v
FEEDS_THREADS ?= 4
FEEDS_OPENROAD ?= openroad
FEEDS_ARGS = --netlist $(FEEDS_NETLIST) --sdc constraints/func.sdc --crossings signoff/harrisite_tap_metal_eco.toml \
  --rc flow/lowpower.tcl

# The comparison takes the global route once it exists, timed on its clock tree, and the placement before that
FEEDS_PLACED ?= $(firstword $(wildcard $(FEEDS_PNR_DIR)/7_grt.def) $(FEEDS_PNR_DIR)/5_place.def)
FEEDS_CLOCKS ?= $(if $(filter 5_place.def,$(notdir $(FEEDS_PLACED))),ideal,propagated)

FEEDS_CASE_DIR := $(BUILD)/compact/feeds_case

.PHONY: compact-feeds compact-feeds-placed compact-feeds-case
compact-feeds:
	python3 scripts/feeds.py --floorplan $(FEEDS_PNR_DIR)/1_floorplan.def $(FEEDS_ARGS) \
	  -o $(FEEDS_PNR_DIR)/reports/feeds.txt

compact-feeds-placed:
	python3 scripts/feeds.py --floorplan $(FEEDS_PNR_DIR)/1_floorplan.def $(FEEDS_ARGS) --placed $(FEEDS_PLACED) \
	  --sta --clocks $(FEEDS_CLOCKS) --openroad $(FEEDS_OPENROAD) --threads $(FEEDS_THREADS) \
	  -o $(FEEDS_PNR_DIR)/reports/feeds_placed.txt

# With the filter in no fence the read ports and the decisions have no place, and the estimate must say so.
# A placed DEF that is absent must fail the comparison too.
compact-feeds-case:
	mkdir -p $(FEEDS_CASE_DIR)
	sed -f tests/cases/feeds_filter_unfenced.sed $(FEEDS_PNR_DIR)/1_floorplan.def > $(FEEDS_CASE_DIR)/1_floorplan.def
	@status=0; python3 scripts/feeds.py --floorplan $(FEEDS_CASE_DIR)/1_floorplan.def $(FEEDS_ARGS) \
	  -o $(FEEDS_CASE_DIR)/feeds.txt > $(FEEDS_CASE_DIR)/feeds.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(FEEDS_CASE_DIR)/feeds.log; echo "FAIL: feeds.py gave $$status on the unfenced filter, not 1"; exit 1; fi; \
	grep -q "FAIL: read port 0: no sink of u_filter stands in a fence" $(FEEDS_CASE_DIR)/feeds.log \
	  || { cat $(FEEDS_CASE_DIR)/feeds.log; echo "FAIL: feeds.py did not name the unfenced filter"; exit 1; }
	@status=0; python3 scripts/feeds.py --floorplan $(FEEDS_PNR_DIR)/1_floorplan.def $(FEEDS_ARGS) \
	  --placed $(FEEDS_CASE_DIR)/absent.def -o $(FEEDS_CASE_DIR)/feeds_absent.txt > $(FEEDS_CASE_DIR)/feeds_absent.log 2>&1 \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(FEEDS_CASE_DIR)/feeds_absent.log; echo "FAIL: feeds.py gave $$status on an absent DEF, not 1"; exit 1; fi; \
	grep -q "FAIL: missing file $(FEEDS_CASE_DIR)/absent.def" $(FEEDS_CASE_DIR)/feeds_absent.log \
	  || { cat $(FEEDS_CASE_DIR)/feeds_absent.log; echo "FAIL: feeds.py did not name the absent DEF"; exit 1; }
	@echo "compact-feeds-case: the estimate refused the unfenced filter and the absent DEF, as it must"
