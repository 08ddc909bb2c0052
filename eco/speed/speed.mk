# Release 2.1: release 2.0 at 125 MHz, in 2.0's outline and pins

SPEED_DIR := $(BUILD)/speed
SPEED_SRC := $(SPEED_DIR)/src
SPEED_CONFIG := signoff/harrisite_tap_125mhz.toml
SPEED_AT_115_CONFIG := signoff/harrisite_tap_125mhz_at_115.toml
SPEED_DESIGN := eco/speed/design.json

# Release 1.3's patched copies with the patches of 2.1: the timestamp offset and the ID, and the ID that the model
# and the internal bench expect
SPEED_PATCHES := $(wildcard eco/speed/*.patch)
SPEED_RTL := $(addprefix $(SPEED_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

$(SPEED_SRC)/patched: $(SPEED_PATCHES) $(METAL_SRC)/patched
	rm -rf $(SPEED_SRC)
	mkdir -p $(SPEED_DIR)
	cp -r $(METAL_SRC) $(SPEED_SRC)
	rm -f $(SPEED_SRC)/patched
	for patch in $(SPEED_PATCHES); do \
	  patch -p1 -s -N -d $(SPEED_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: speed-sources
speed-sources: $(SPEED_SRC)/patched

# Synthesis at the new periods and its equivalence proofs
include tools/speed.mk

include eco/speed/bench.mk
