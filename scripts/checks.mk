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

# clock arrivals at each corner, for the integration notes, one session a corner
REPORT_CORNERS := slow typical fast
REPORT_CLOCKS := $(BUILD)/report-clocks

.PHONY: report-clocks clock-table guard-report-clocks

report-clocks: views
	@$(MAKE) --no-print-directory clock-table

# The table reads the views' SPEF files, which its own rule does not build, so that a revision's
# make does not reach into the base revision's flow.
clock-table: $(REPORT_CLOCKS)/clocks.rst
	@cat $<

$(REPORT_CLOCKS)/%.rows: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb scripts/report_clocks.tcl $(FLOW_COMMON)
	$(call logged,REPORT_CORNER=$* REPORT_DATABASE=$< REPORT_SPEF=$(BUILD)/views/$(DESIGN)_$*.spef REPORT_ROWS=$@ $(PNR) scripts/report_clocks.tcl,$(@D)/$*.log)

guard-report-clocks: guard-views
	$(GUARD_MAKE) CLOCK_STAGE=layout clock-table

# Every corner's file opens with the table's border and head, which is taken once.
$(REPORT_CLOCKS)/clocks.rst: $(foreach corner,$(REPORT_CORNERS),$(REPORT_CLOCKS)/$(corner).rows)
	@{ head -3 $<; for rows in $^; do tail -n +4 $$rows; done; head -1 $<; } > $@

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
# delays, the port paths of every model against the routed netlist with its corner's parasitics, the pin
# order, and the filled GDS's outline, pins and fill
# rst_n and reg_rst_n are bounded without the clock latency, which a model can't hold, so their paths
# are reported but not compared.
.PHONY: check-views guard-check-views check-views-revisions hangover-check-views check-views-hangover

LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
VIEW_CHECK_OPTIONS := --top $(DESIGN) --layer-map $(LAYER_MAP) --timer "$(PNR)" --jobs 6 --asynchronous rst_n reg_rst_n

check-views: views scripts/check_views.py scripts/port_timing.tcl
	python3 scripts/check_views.py $(BUILD)/views --netlist $(FINAL).v --def $(FINAL).def \
	  --work $(BUILD)/check-views $(VIEW_CHECK_OPTIONS)

guard-check-views: guard-views scripts/check_views.py scripts/port_timing.tcl
	python3 scripts/check_views.py $(GUARD)/views --netlist $(GUARD_LAYOUT).v --def $(GUARD_LAYOUT).def \
	  --work $(GUARD)/check-views $(VIEW_CHECK_OPTIONS)
	@$(MAKE) --no-print-directory check-views-revisions

hangover-check-views: hangover-views scripts/check_views.py scripts/port_timing.tcl
	python3 scripts/check_views.py $(HANGOVER)/views --netlist $(HANGOVER_LAYOUT).v --def $(HANGOVER_LAYOUT).def \
	  --work $(HANGOVER)/check-views $(VIEW_CHECK_OPTIONS)
	@$(MAKE) --no-print-directory check-views-hangover

# The guard revision keeps the base revision's abstract and pin order.
check-views-revisions: views guard-views
	@status=0; for view in $(DESIGN).lef $(DESIGN).pins.csv; do \
	  if cmp -s $(BUILD)/views/$$view $(GUARD)/views/$$view; then echo "pass revisions $$view equal"; \
	  else echo "FAIL revisions $$view differs between $(BUILD)/views and $(GUARD)/views"; status=1; fi; done; \
	if [ $$status -eq 0 ]; then echo "VIEWS REVISIONS PASS"; else echo "VIEWS REVISIONS FAIL"; exit 1; fi

# The hangover revision keeps them too.
check-views-hangover: views hangover-views
	@status=0; for view in $(DESIGN).lef $(DESIGN).pins.csv; do \
	  if cmp -s $(BUILD)/views/$$view $(HANGOVER)/views/$$view; then echo "pass revisions $$view equal"; \
	  else echo "FAIL revisions $$view differs between $(BUILD)/views and $(HANGOVER)/views"; status=1; fi; done; \
	if [ $$status -eq 0 ]; then echo "VIEWS REVISIONS PASS"; else echo "VIEWS REVISIONS FAIL"; exit 1; fi

# endpoints that each exception of the constraints covers on the last netlist, in each mode
EXCEPTION_NETLIST ?= $(BUILD)/$(NETLIST_STAGE)/$(DESIGN).v
EXCEPTION_DIR := $(BUILD)/report-exceptions

.PHONY: report-exceptions

report-exceptions: $(EXCEPTION_NETLIST) scripts/report_exceptions.tcl $(SDC_FILES)
	@mkdir -p $(EXCEPTION_DIR)
	@for mode in func shift; do \
	  REPORT_MODE=$$mode REPORT_NETLIST=$(EXCEPTION_NETLIST) REPORT_FOLDER=$(EXCEPTION_DIR) \
	    $(PNR) scripts/report_exceptions.tcl > $(EXCEPTION_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(EXCEPTION_DIR)/$$mode.log; echo "REPORT EXCEPTIONS FAIL $$mode"; exit 1; }; \
	done
	@awk -F'\t' 'FILENAME != file { file = FILENAME; mode++ } \
	  !($$1 in line) { order[++count] = $$1; line[$$1] = $$4 } \
	  { ends[$$1, mode] = $$3; sum[$$2, mode] += $$3 } \
	  END { \
	    printf "%-28s %7s %7s %7s  %s\n", "exception", "func", "shift", "total", "constraint"; \
	    for (i = 1; i <= count; i++) { name = order[i]; \
	      printf "%-28s %7d %7d %7d  %s\n", name, ends[name, 1], ends[name, 2], ends[name, 1] + ends[name, 2], line[name] } \
	    printf "%-28s %7d %7d %7d\n", "path exceptions", sum["path", 1], sum["path", 2], sum["path", 1] + sum["path", 2]; \
	    printf "%-28s %7d %7d %7d\n", "case analysis", sum["case", 1], sum["case", 2], sum["case", 1] + sum["case", 2] }' \
	  $(EXCEPTION_DIR)/func.tsv $(EXCEPTION_DIR)/shift.tsv | tee $(EXCEPTION_DIR)/summary.rpt
	@echo "endpoints by group in $(EXCEPTION_DIR)/func.rpt and shift.rpt"

# nets across each channel mouth by class, against the mouth's horizontal tracks
.PHONY: mouth-demand
mouth-demand: $(BUILD)/cts/$(DESIGN).odb
	python3 scripts/mouth_demand.py $(BUILD)/cts/$(DESIGN).def --settings flow/settings.tcl

# metal density of each revision's filled layout, by the kit's density rules
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

define density_run
	@rm -rf $(2) && mkdir -p $(2)
	-@python3 $(DENSITY_DECK) --path=$(abspath $(1)) --topcell=$(DESIGN) --run_dir=$(abspath $(2)) \
	  --density_only --density_thr=$(THREADS) > $(2)/deck.log 2>&1
	python3 scripts/density_report.py $(2)
endef

.PHONY: density guard-density hangover-density

density: $(FILLED)
	$(call density_run,$(FILLED),$(BUILD)/density)

guard-density: $(GUARD_FILLED)
	$(call density_run,$(GUARD_FILLED),$(GUARD)/density)

hangover-density: $(HANGOVER_FILLED)
	$(call density_run,$(HANGOVER_FILLED),$(HANGOVER)/density)

# timing of each revision's filled layout: the fill from the filled GDS is put into a copy of
# the routed DEF, extracted as grounded metal and timed at every corner and mode, each in a
# session of its own; run with make -j 6
FILL_TIMER := openroad -exit -no_splash

# name, routed DEF, filled layout, folder
define fill_timing
$(4)/inputs.md5: flow/fill_def.py flow/fill_timing.tcl $(FLOW_COMMON) $(2) $(3) FORCE
	$$(stamp)

$(4)/$(DESIGN).def: $(4)/inputs.md5
	$$(call logged,$(STREAM) flow/fill_def.py -rd gds_file=$(3) -rd def_file=$(2) -rd filled_file=$$@,$(4)/fill_def.log)

$(4)/layout.odb $(4)/slow.spef $(4)/typical.spef $(4)/fast.spef &: $(4)/$(DESIGN).def
	$$(call logged,FLOW_FILL_STEP=extract FLOW_FILL_FOLDER=$(4) FLOW_FILL_DEF=$$< FLOW_FILL_SHAPES=1 $(FILL_TIMER) -threads $(THREADS) flow/fill_timing.tcl,$(4)/extract.log)

$(4)/%.slack: $(4)/layout.odb $(4)/slow.spef
	$$(call logged,FLOW_FILL_STEP=$$* FLOW_FILL_FOLDER=$(4) FLOW_FILL_KEEPAWAY_SLACK=$(FILL_KEEPAWAY_SLACK) $(FILL_TIMER) -threads 1 flow/fill_timing.tcl,$(4)/$$*.log)

$(1): $(foreach step,$(FILL_TIMING_STEPS),$(4)/$(step).slack)
	python3 scripts/fill_timing_table.py $(4) $(5) | tee $(4)/table.txt; test $$$${PIPESTATUS[0]} -eq 0
endef

.PHONY: fill-timing guard-fill-timing hangover-fill-timing

$(eval $(call fill_timing,fill-trial-timing,$(FINAL).def,$(BUILD)/fill/trial/$(DESIGN).gds,$(BUILD)/fill/trial-timing,base))
$(eval $(call fill_timing,guard-fill-trial-timing,$(GUARD_LAYOUT).def,$(GUARD)/fill/trial/$(DESIGN).gds,$(GUARD)/fill/trial-timing,guard))
$(eval $(call fill_timing,fill-timing,$(FINAL).def,$(FILLED),$(BUILD)/fill-timing,base))
$(eval $(call fill_timing,guard-fill-timing,$(GUARD_LAYOUT).def,$(GUARD_FILLED),$(GUARD)/fill-timing,guard))
$(eval $(call fill_timing,hangover-fill-trial-timing,$(HANGOVER_LAYOUT).def,$(HANGOVER)/fill/trial/$(DESIGN).gds,$(HANGOVER)/fill/trial-timing,hangover))
$(eval $(call fill_timing,hangover-fill-timing,$(HANGOVER_LAYOUT).def,$(HANGOVER_FILLED),$(HANGOVER)/fill-timing,hangover))
