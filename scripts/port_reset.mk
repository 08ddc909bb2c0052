# Reach of the core reset at the output flops

YOSYS ?= yosys
PORT_RESET_DIR := $(BUILD)/port_reset
PORT_RESET_SCRIPT := scripts/port_reset.py
PORT_RESET_BLACKBOXES := tests/cases/port_reset_blackboxes.sv
PORT_RESET_MEND := eco/speed/mend_response.patch
PORT_RESET_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

port_reset_design = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' $(1) top)
port_reset_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PORT_RESET_TOP := $(call port_reset_design,eco/speed/design.json)
PORT_RESET_UNMENDED := $(PORT_RESET_DIR)/unmended
PORT_RESET_SPEED_FILES := $(call port_reset_files,eco/speed/design.json)
PORT_RESET_SPEED_RTL := $(patsubst build/speed/src/%,$(SPEED_SRC)/%,$(PORT_RESET_SPEED_FILES))
PORT_RESET_UNMENDED_RTL := $(patsubst build/speed/src/%,$(PORT_RESET_UNMENDED)/%,$(PORT_RESET_SPEED_FILES))
PORT_RESET_METAL_RTL := $(patsubst build/metal/src/%,$(METAL_SRC)/%,$(call port_reset_files,eco/metal/design.json))
PORT_RESET_OUTPUTS := drain_data drain_valid drain_first drain_last s_axi_awready s_axi_wready s_axi_bresp \
  s_axi_bvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid
PORT_RESET_ARGS := --top $(PORT_RESET_TOP) --reset core_rst_n --allowed axi_rst_n --outputs $(PORT_RESET_OUTPUTS) \
  --constant scan_out --boundary RM_IHPSG13_1P_512x64_c2_bm_bist:A_CLK,A_BIST_CLK sg13g2_slgcp_1:CLK

# Flat RTL as JSON: $(1) the sources, $(2) the JSON. Undriven bits, such as the words past the end of a mapped
# memory, become x, so that the check can refuse any net left without a driver.
define port_reset_read_rtl
	TMPDIR=/tmp $(YOSYS) -q -l $(2:.json=.log) -p "read_slang --ignore-assertions --ignore-timing \
	  $(PORT_RESET_BLACKBOXES) $(1); hierarchy -check -top $(PORT_RESET_TOP); proc; flatten; memory_collect; \
	  memory_map; setundef -undriven -undef; opt_clean; write_json $(2)" > /dev/null \
	  || { tail -n 5 $(2:.json=.log); exit 1; }
endef

# Flat gate netlist as JSON, each library cell as its function. The library gives the clock gates no function, so
# they keep the blackboxes, and hierarchy -check refuses any other cell that it leaves out for the same reason.
define port_reset_read_netlist
	TMPDIR=/tmp $(YOSYS) -q -l $(2:.json=.log) -p "read_slang --ignore-timing $(PORT_RESET_BLACKBOXES); \
	  read_liberty -nooverwrite -ignore_miss_func $(PORT_RESET_LIBERTY); read_verilog $(1); \
	  hierarchy -check -top $(PORT_RESET_TOP); flatten; opt_clean; write_json $(2)" > /dev/null \
	  || { tail -n 5 $(2:.json=.log); exit 1; }
endef

# Release 2.1's RTL, whose report stays in build/port_reset/speed.txt
.PHONY: speed-port-reset port-reset-case speed-port-reset-netlist port-reset-netlist-case
speed-port-reset: $(PORT_RESET_SCRIPT) $(PORT_RESET_BLACKBOXES) $(SPEED_SRC)/patched
	@mkdir -p $(PORT_RESET_DIR)
	@$(call port_reset_read_rtl,$(PORT_RESET_SPEED_RTL),$(PORT_RESET_DIR)/speed.json)
	@python3 $(PORT_RESET_SCRIPT) $(PORT_RESET_DIR)/speed.json $(PORT_RESET_ARGS) --label "2.1 RTL" \
	  > $(PORT_RESET_DIR)/speed.txt; status=$$?; grep -v "^PASS" $(PORT_RESET_DIR)/speed.txt; exit $$status

# The check must fail with exit 1 on every bit of s_axi_bresp, s_axi_rresp and s_axi_rdata, each line naming the
# port flop and the intact flag behind it: $(1) the report, $(2) the name of the case
define port_reset_expect_fault
	status=$$?; \
	test $$status -eq 1 || { tail -n 3 $(1); echo "port-reset-case $(2): exit $$status, not a failure"; exit 1; }; \
	for entry in s_axi_bresp:1:write_intact s_axi_rresp:1:read_intact s_axi_rdata:31:read_intact; do \
	  port=$${entry%%:*}; flag=$${entry##*:}; top=$${entry#*:}; top=$${top%%:*}; \
	  for index in $$(seq 0 $$top); do \
	    grep -q "^FAIL  $$port\[$$index\]  u_axi\.$$port\[$$index\]  .*u_axi\.$$flag" $(1) \
	      || { echo "port-reset-case $(2): no failure of u_axi.$$port[$$index] through u_axi.$$flag"; exit 1; }; \
	  done; \
	done; \
	echo "port-reset-case $(2): $$(tail -n 1 $(1))"; \
	echo "port-reset-case $(2): failing ports$$(grep "^FAIL" $(1) | awk '{ sub(/\[.*/, "", $$2); print $$2 }' \
	  | uniq -c | awk '{ printf " %s (%s)", $$2, $$1 }')"; \
	grep -m 1 "^FAIL  s_axi_bresp\[0\]" $(1); grep -m 1 "^FAIL  s_axi_rdata\[0\]" $(1)
endef

# Expected failures: 2.1's RTL with the response mend reversed on a copy, and release 2.0's RTL. A netlist with an
# unknown cell type or without one of the ports, and a cut JSON file, must end in an error.
port-reset-case: $(PORT_RESET_SCRIPT) $(PORT_RESET_BLACKBOXES) $(PORT_RESET_MEND) $(SPEED_SRC)/patched \
  $(METAL_SRC)/patched tests/cases/port_reset_unknown_cell.sed tests/cases/port_reset_missing_port.sed
	@rm -rf $(PORT_RESET_UNMENDED) && mkdir -p $(PORT_RESET_UNMENDED) && cp -r $(SPEED_SRC)/rtl $(PORT_RESET_UNMENDED)/
	@patch -R -s -p1 -d $(PORT_RESET_UNMENDED) --no-backup-if-mismatch < $(PORT_RESET_MEND) \
	  || { echo "port-reset-case: $(PORT_RESET_MEND) does not reverse on $(SPEED_SRC)/rtl"; exit 1; }
	@$(call port_reset_read_rtl,$(PORT_RESET_UNMENDED_RTL),$(PORT_RESET_DIR)/unmended.json)
	@python3 $(PORT_RESET_SCRIPT) $(PORT_RESET_DIR)/unmended.json $(PORT_RESET_ARGS) --label "2.1 RTL unmended" \
	  > $(PORT_RESET_DIR)/unmended.txt; $(call port_reset_expect_fault,$(PORT_RESET_DIR)/unmended.txt,unmended)
	@$(call port_reset_read_rtl,$(PORT_RESET_METAL_RTL),$(PORT_RESET_DIR)/metal.json)
	@python3 $(PORT_RESET_SCRIPT) $(PORT_RESET_DIR)/metal.json $(PORT_RESET_ARGS) --label "2.0 RTL" \
	  > $(PORT_RESET_DIR)/metal.txt; $(call port_reset_expect_fault,$(PORT_RESET_DIR)/metal.txt,2.0)
	@sed -f tests/cases/port_reset_unknown_cell.sed $(PORT_RESET_DIR)/unmended.json > $(PORT_RESET_DIR)/unknown_cell.json
	@sed -f tests/cases/port_reset_missing_port.sed $(PORT_RESET_DIR)/unmended.json > $(PORT_RESET_DIR)/missing_port.json
	@head -c 100000 $(PORT_RESET_DIR)/unmended.json > $(PORT_RESET_DIR)/cut.json
	@for entry in unknown_cell:"unknown cell type" missing_port:"port s_axi_rresp missing" cut:"unparsed JSON"; do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  python3 $(PORT_RESET_SCRIPT) $(PORT_RESET_DIR)/$$name.json $(PORT_RESET_ARGS) > $(PORT_RESET_DIR)/$$name.txt; \
	  status=$$?; \
	  test $$status -eq 2 && grep -q "^port_reset: ERROR .*$$message" $(PORT_RESET_DIR)/$$name.txt \
	    || { cat $(PORT_RESET_DIR)/$$name.txt; echo "port-reset-case $$name: exit $$status, not the error"; exit 1; }; \
	  echo "port-reset-case $$name: $$(cat $(PORT_RESET_DIR)/$$name.txt)"; \
	done

# Release 2.1's synthesized netlist, and the same netlist with the reset pin of s_axi_bresp[0]'s flop on core_rst_n
speed-port-reset-netlist: $(PORT_RESET_SCRIPT) $(PORT_RESET_BLACKBOXES) $(SPEED_NETLIST)
	@mkdir -p $(PORT_RESET_DIR)
	@$(call port_reset_read_netlist,$(SPEED_NETLIST),$(PORT_RESET_DIR)/netlist.json)
	@python3 $(PORT_RESET_SCRIPT) $(PORT_RESET_DIR)/netlist.json $(PORT_RESET_ARGS) --kind netlist \
	  --label "2.1 netlist" > $(PORT_RESET_DIR)/netlist.txt; status=$$?; grep -v "^PASS" $(PORT_RESET_DIR)/netlist.txt; \
	  exit $$status

port-reset-netlist-case: $(PORT_RESET_SCRIPT) $(PORT_RESET_BLACKBOXES) $(SPEED_NETLIST) \
  tests/cases/port_reset_netlist_core_reset.sed
	@mkdir -p $(PORT_RESET_DIR)
	@sed -f tests/cases/port_reset_netlist_core_reset.sed $(SPEED_NETLIST) > $(PORT_RESET_DIR)/netlist_core_reset.v
	@cmp -s $(SPEED_NETLIST) $(PORT_RESET_DIR)/netlist_core_reset.v \
	  && { echo "port-reset-netlist-case: the flop of s_axi_bresp[0] was not found"; exit 1; } || true
	@$(call port_reset_read_netlist,$(PORT_RESET_DIR)/netlist_core_reset.v,$(PORT_RESET_DIR)/netlist_core_reset.json)
	@report=$(PORT_RESET_DIR)/netlist_core_reset.txt; \
	python3 $(PORT_RESET_SCRIPT) $(PORT_RESET_DIR)/netlist_core_reset.json $(PORT_RESET_ARGS) --kind netlist \
	  --label "2.1 netlist, core reset on s_axi_bresp[0]" > $$report; status=$$?; \
	test $$status -eq 1 && grep -q "^FAIL  s_axi_bresp\[0\]  u_axi\.s_axi_bresp\[0\].*in S: .*core_rst_n$$" $$report \
	  && test $$(grep -c "^FAIL" $$report) -eq 1 \
	  || { grep -v "^PASS" $$report; \
	       echo "port-reset-netlist-case: exit $$status, not the one failure of s_axi_bresp[0]"; exit 1; }; \
	grep -v "^PASS" $$report
