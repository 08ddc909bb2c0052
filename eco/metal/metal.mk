# Release 1.3: the metal-only change of release 1.2 on its spare cells

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_CONFIG := signoff/harrisite_tap_metal_eco.toml

# Patched copies of the frozen RTL, testbench, model and internal bench. The frozen files stay as they are, so
# that make still rebuilds releases 1.0 to 1.2 from the same checkout.
METAL_PATCHES := $(wildcard eco/metal/*.patch)
METAL_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh) model/tap_model_pkg.sv tests/internal/internal_tb.sv
METAL_RTL := $(addprefix $(METAL_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

$(METAL_SRC)/patched: $(METAL_PATCHES) $(METAL_SOURCES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb model $(METAL_SRC)/
	cp -r tests/internal $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -s -N -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/patched

# Synthesis of the patched RTL and the equivalence proofs
include tools/metal.mk

# The patched bench and its failing cases
include eco/metal/bench.mk
