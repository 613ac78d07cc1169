SHELL := bash

# four-state runs of the testbench, one per vector run
FOUR_STATE_DIR := $(BUILD)/bench-4state

sim-4state:
	@mkdir -p $(FOUR_STATE_DIR); pass=0; fail=0; \
	for run in $(RUNS); do \
	  log=$(FOUR_STATE_DIR)/$${run//\//_}.log; \
	  args=$$(echo $$run | sed -E 's|^(.*)/([^/]*)$$|+cases=tests/cases/\1 +test=\2|; t; s|^|+test=|'); \
	  if $(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) $(RTL) -f tb/files.f \
	       --top yarraman_eq_tb --seed 1 \
	       $$args +period_ns=6.51 > $$log 2>&1 \
	     && grep -qx "BENCH PASS" $$log; \
	  then pass=$$((pass+1)); echo "pass $$run"; \
	  else fail=$$((fail+1)); echo "FAIL $$run"; tail -5 $$log; fi; \
	done; \
	echo "four-state: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# four-state run of a layout netlist from an all-unknown start, with the kit's cell models and no timing
XSIM_NETLIST ?= $(BUILD)/$(NETLIST_STAGE)/$(DESIGN).v
XSIM_RUN ?= reset_reg
XSIM_DIR := $(BUILD)/netlist-4state
XSIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: netlist-4state

# The kit's cells are read as a library, so that the latch model of the clock gate in tb/files.f
# takes the place of the kit's.
netlist-4state:
	@mkdir -p $(XSIM_DIR); start=$$(date +%s); log=$(XSIM_DIR)/$(XSIM_RUN).log; \
	if [ -f "$(XSIM_NETLIST)" ]; then \
	  timeout 600 $(SIM) sim --timescale 1ns/1ps --threads 2 -nospecify \
	    -v $(XSIM_CELLS)/sg13g2_udp.v -v $(XSIM_CELLS)/sg13g2_stdcell.v $(XSIM_NETLIST) -f tb/files.f \
	    scripts/netlist_4state_tb.sv --top netlist_4state_tb --seed 1 +test=$(XSIM_RUN) +period_ns=6.51 \
	    > $$log 2>&1; status=$$?; \
	  [ $$status -ne 124 ] || echo "timed out after 600 s" >> $$log; \
	else echo "no netlist at $(XSIM_NETLIST)" > $$log; status=1; fi; \
	grep -E "^(UNKNOWN CONTROL|F = |test )" $$log; \
	echo "$(XSIM_RUN): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	  && grep -q "^CONTROL CHECK PASS" $$log; \
	then echo "NETLIST FOUR-STATE PASS $(XSIM_NETLIST)"; \
	else tail -4 $$log; echo "NETLIST FOUR-STATE FAIL $(XSIM_NETLIST)"; exit 1; fi
