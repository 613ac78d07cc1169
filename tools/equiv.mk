EQUIV_DIR := $(BUILD)/equiv
# The checker's search runs on several threads, and the same proof has taken from 41 s to over
# 1,200 s. A proof left undecided within the budget is started once more from scratch, and a
# second undecided answer fails.
EQUIV_BUDGET := 600
# On 4 threads the proofs took 41 to over 1,000 s, and on 8 threads 72 to 114 s in four runs.
EQUIV_THREADS := 8
EQUIV_LIBERTY_LIST = $(shell printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//')

# Proves the netlist of stage % against the RTL, with scan held off. The checker refuses a path
# through a symbolic link and inputs in its working folder, so each job runs in the real path of
# its folder, with its inputs in in/.
equiv-%: $(BUILD)/%/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v tools/equiv.job scripts/remove_output.py
	@rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/in
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/$*/in/stages
	@python3 scripts/remove_output.py $< $(EQUIV_DIR)/$*/in/net.v --top $(DESIGN) $(SCAN_OUTPUTS:%=--port %)
	@$(SYNTH) ref --top $(DESIGN) $(EQUIV_LIBERTY:%=--lib %) $(SCAN_OUTPUTS:%=--remove-port %) \
	  --findings $(EQUIV_DIR)/$*/in/findings.txt -o $(EQUIV_DIR)/$*/in/ref.v $(RTL) \
	  > $(EQUIV_DIR)/$*/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/ref.log; echo "EQUIV FAIL $*: no reference"; false; }
	@sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.job > $(EQUIV_DIR)/$*/job.yaml
	@cd $$(realpath $(EQUIV_DIR)/$*) && start=$$(date +%s) && \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -eq 2 ]; then \
	    grep -h "Verdict:" run.log | sed 's/.*Verdict: /first attempt: /'; mv run.log run.first.log; \
	    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  fi; seconds=$$(( $$(date +%s) - start )); \
	  grep -h "Verdict:" run.log | sed 's/.*Verdict: //'; \
	  if [ $$status -eq 0 ]; then echo "EQUIV PASS $* ($$seconds s)"; \
	  else tail -5 run.log; echo "EQUIV FAIL $*: exit $$status after $$seconds s"; false; fi
