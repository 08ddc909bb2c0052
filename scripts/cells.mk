# Approved cell list and the check of netlists and layouts against it

CELLS_DIR := $(BUILD)/cells
CELLS_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt &: scripts/cell_list.tcl $(CELLS_LIBERTY)
	tclsh scripts/cell_list.tcl $(CELLS_LIBERTY) $(CELLS_DIR)

.PHONY: cells check-cells test-cells
cells: $(CELLS_DIR)/approved.txt

# make check-cells CHECK_FILE=build/pnr/5_place.def (a netlist or a DEF)
CHECK_FILE ?= $(BUILD)/synth/harrisite_tap.v
check-cells: $(CELLS_DIR)/approved.txt
	tclsh scripts/check_cells.tcl -approved $(CELLS_DIR)/approved.txt $(CHECK_FILE)

# The list bars each family that the restriction names and keeps the clock gates, and the check refuses a netlist
# with a 4:1 mux and the smallest buffer.
CELLS_BARRED := ebufn_[0-9]+ einvn_[0-9]+ dlhq_1 dlhr_1 dlhrq_1 dllr_1 dllrq_1 mux4_1 dlygate[0-9a-z]+_1 a221oi_1 buf_1
test-cells: $(CELLS_DIR)/approved.txt
	@for family in $(CELLS_BARRED); do \
	  grep -Eq "^sg13g2_$$family[[:space:]]" $(CELLS_DIR)/dont_use.txt || { echo "FAIL: no sg13g2_$$family in dont_use.txt"; exit 1; }; \
	  ! grep -Eq "^sg13g2_$$family[[:space:]]" $(CELLS_DIR)/approved.txt || { echo "FAIL: sg13g2_$$family is approved"; exit 1; }; \
	done
	@grep -q "^sg13g2_slgcp_1	clock_gate" $(CELLS_DIR)/approved.txt && grep -q "^sg13g2_lgcp_1	clock_gate" $(CELLS_DIR)/approved.txt \
	  || { echo "FAIL: a clock gate is missing from approved.txt"; exit 1; }
	@status=0; tclsh scripts/check_cells.tcl -approved $(CELLS_DIR)/approved.txt tests/cases/bad_cells.v \
	  > $(CELLS_DIR)/bad_cells.txt || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(CELLS_DIR)/bad_cells.txt; echo "FAIL: check_cells gave $$status on bad_cells.v, not 1"; exit 1; fi; \
	grep -q "u_choose (sg13g2_mux4_1)" $(CELLS_DIR)/bad_cells.txt && grep -q "u_buffer (sg13g2_buf_1)" $(CELLS_DIR)/bad_cells.txt \
	  || { cat $(CELLS_DIR)/bad_cells.txt; echo "FAIL: check_cells did not name both barred instances"; exit 1; }
	@echo "test-cells: 2 passed, 0 failed"
