NETLIST_STAGE ?= final
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_LIBERTY := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBERTY := $(KIT_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SCAN_OUTPUTS := scan_out
EQUIV_LIBERTY := $(CELL_LIBERTY) $(MACRO_LIBERTY)

include tools/scan.mk tools/equiv.mk

.PHONY: netlist scan-shift equiv check-clock

# clock tree against the clocking plan: skew, insertion delay, the macros' lead, fanout and the
# spare leaves
CLOCK_STAGE ?= final

check-clock: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb scripts/check_clock.tcl
	@mkdir -p $(BUILD)/check-clock
	@CHECK_STAGE=$(CLOCK_STAGE) $(PNR) scripts/check_clock.tcl > $(BUILD)/check-clock/$(CLOCK_STAGE).log 2>&1; status=$$?; \
	grep -E "^(pass|FAIL) " $(BUILD)/check-clock/$(CLOCK_STAGE).log | awk '!seen[$$0]++' | grep -v "^pass macro lead"; \
	if [ $$status -eq 0 ] && grep -qx "CLOCK CHECK PASS $(CLOCK_STAGE)" $(BUILD)/check-clock/$(CLOCK_STAGE).log; \
	then echo "CLOCK CHECK PASS $(CLOCK_STAGE)"; \
	else tail -3 $(BUILD)/check-clock/$(CLOCK_STAGE).log; echo "CLOCK CHECK FAIL $(CLOCK_STAGE)"; exit 1; fi

# netlist of the last layout stage
netlist: $(BUILD)/$(NETLIST_STAGE)/$(DESIGN).v

$(BUILD)/place/$(DESIGN).v: $(BUILD)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb flow/netlist.tcl
	$(call logged,FLOW_STAGE=$* $(PNR) flow/netlist.tcl,$(@D)/netlist.log)

# scan shift through every chain
SCAN_DIR := $(BUILD)/scan-shift
SCAN_NETLIST ?= $(BUILD)/$(NETLIST_STAGE)/$(DESIGN).v
SCAN_FILES := $(SCAN_DIR)/cells.v tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(SCAN_NETLIST) scripts/scan_shift_tb.sv

# Cell models come from the Liberty functions. The clock gates have none there and take the
# latch model of the testbench.
$(SCAN_DIR)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v scripts/scan_chains.py scripts/scan_shift_tb.sv
	@start=$$(date +%s); \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --liberty $(CELL_LIBERTY) --top $(DESIGN) \
	  --out $(SCAN_DIR)/chains.txt --members $(SCAN_DIR)/members.txt \
	  || { echo "SCAN SHIFT FAIL: the chains of $(SCAN_NETLIST) do not trace"; exit 1; }; \
	$(call scan_shift_run,$(SCAN_FILES),$$(wc -l < $(SCAN_DIR)/chains.txt),$(SCAN_DIR)/chains.txt) \
	  > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E "^chain " $(SCAN_DIR)/shift.log; \
	if [ $$status -eq 0 ] && grep -qx "SCAN SHIFT PASS" $(SCAN_DIR)/shift.log; \
	then echo "SCAN SHIFT PASS $(SCAN_NETLIST) ($$(( $$(date +%s) - start )) s)"; \
	else grep -v "^chain " $(SCAN_DIR)/shift.log | tail -5; echo "SCAN SHIFT FAIL $(SCAN_NETLIST)"; exit 1; fi

# equivalence of the synthesized and the last netlist to the RTL
equiv: equiv-$(NETLIST_STAGE)

# hand-off views against the routed layout and each other: pins, directions, outline, each corner's own
# delays, timing arcs at the ports, the pin order, and the filled GDS's outline, pins and fill
.PHONY: check-views guard-check-views

LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

check-views: views scripts/check_views.py
	python3 scripts/check_views.py $(BUILD)/views --netlist $(FINAL).v --def $(FINAL).def --top $(DESIGN) \
	  --layer-map $(LAYER_MAP)

guard-check-views: guard-views scripts/check_views.py
	python3 scripts/check_views.py $(GUARD)/views --netlist $(GUARD_LAYOUT).v --def $(GUARD_LAYOUT).def --top $(DESIGN) \
	  --layer-map $(LAYER_MAP)
