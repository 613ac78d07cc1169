# four-state runs of the testbench, one per vector run
FOUR_STATE_DIR := $(BUILD)/bench-4state

sim-4state:
	@mkdir -p $(FOUR_STATE_DIR); pass=0; fail=0; \
	for run in $(RUNS); do \
	  if $(SIM) sim --timescale 1ns/1ps $(RTL) -f tb/files.f --top yarraman_eq_tb --seed 1 \
	       +test=$$run +period_ns=6.51 > $(FOUR_STATE_DIR)/$$run.log 2>&1 \
	     && grep -qx "BENCH PASS" $(FOUR_STATE_DIR)/$$run.log; \
	  then pass=$$((pass+1)); echo "pass $$run"; \
	  else fail=$$((fail+1)); echo "FAIL $$run"; tail -5 $(FOUR_STATE_DIR)/$$run.log; fi; \
	done; \
	echo "four-state: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]
