EQUIV_DIR := $(BUILD)/equiv
# Two proofs may run side by side under make -j4 (base and guard revision), so each takes 3 threads.
EQUIV_THREADS := 3
# The steps budget is three times what either revision's proof takes. The wall budget only guards
# against a stalled run, and an undecided answer fails at once, since a second start would take the
# same path.
EQUIV_STEPS := 2000000000
EQUIV_BUDGET := 600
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
	  -e 's|@STEPS@|$(EQUIV_STEPS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.job > $(EQUIV_DIR)/$*/job.yaml
	@cd $$(realpath $(EQUIV_DIR)/$*) && start=$$(date +%s) && \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -h "Verdict:" run.log | sed 's/.*Verdict: //'; \
	  steps=$$(python3 -c "import json; print(json.load(open('report.json'))['resources'].get('steps') or '?')" 2>/dev/null); \
	  if [ $$status -eq 0 ]; then echo "EQUIV PASS $* ($$seconds s, $$steps steps)"; \
	  else tail -5 run.log; echo "EQUIV FAIL $*: exit $$status after $$seconds s, $$steps steps"; false; fi
