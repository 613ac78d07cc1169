SHELL := bash
.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

RUNS := workload rates modulation notch registers protocol reset_main reset_reg notch_track notch_track_far notch_standing store_race
# The guard revision replaces the register run by its own and adds the guard run. A run
# named FOLDER/NAME reads tests/cases/FOLDER/NAME.vec.
GUARD_RUNS := workload rates modulation notch protocol reset_main reset_reg notch_track notch_track_far notch_standing store_race guard/registers guard/guard
# The hangover revision reads like the guard revision, so only the guard run is replaced, by the
# mixed hangover run and one run for each event that a hangover meets.
HANGOVER_CASES := hangover pairs write last pending abandoned zero reset_reg reset_main
HANGOVER_RUNS := $(filter-out guard/guard,$(GUARD_RUNS)) $(addprefix hangover/,$(HANGOVER_CASES))
run_args = $$(echo $(1) | sed -E 's|^(.*)/([^/]*)$$|+cases=tests/cases/\1 +test=\2|; t; s|^|+test=|')
BENCH_DIR := $(BUILD)/bench
BENCH_FILES := $(RTL) $(shell grep -v '^-' tb/files.f | sed 's|$${PDK_ROOT}|$(PDK_ROOT)|') tb/yarraman_eq_tb.sv
SIGNOFF := signoff run signoff/$(DESIGN).toml
GUARD_SIGNOFF := signoff run signoff/$(DESIGN)_guard.toml
HANGOVER_SIGNOFF := signoff run signoff/$(DESIGN)_hangover.toml
LAYOUT_CHECKS := constrained,sdc,exceptions,macros,grid,placement,routing,slack

.PHONY: ci test model cases cases-check gating-proof bench bench-4state bench-fails guard-bench guard-bench-4state hangover-bench \
  hangover-bench-4state hangover-bench-guard netlist-4state feed-points signoff-ci \
  early signoff-layout signoff-guard-layout signoff-hangover-layout signoff

# reference model and its vectors
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r --exclude=README.rst tests/cases $(BUILD)/cases

# The clock gates of release 2.0 replaced load conditions of release 1.3 (commit 8d31656). The
# proof holds every register and output of the changed units of release 2.0 (commit c619ae5) equal
# to that release's RTL. It runs on release 2.0's RTL, since the notch and store repairs after it
# change the function of eq_ffe and eq_coef_store.
GATED_RTL := $(BUILD)/gating-proof/release-2.0

gating-proof:
	rm -rf $(GATED_RTL) && mkdir -p $(GATED_RTL)
	git archive c619ae5 rtl | tar -x -C $(GATED_RTL)
	scripts/gating_proof.sh 8d31656 $(BUILD)/gating-proof $(GATED_RTL)/rtl

# testbench in the two-state simulator, as sign-off runs it
$(BENCH_DIR)/inputs.md5: $(RTL) tb/yarraman_eq_tb.sv tb/files.f tb/models/sg13g2_slgcp_1.v FORCE
	$(stamp)

$(BENCH_DIR)/obj/sim: $(BENCH_DIR)/inputs.md5
	verilator --binary --timing -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top-module yarraman_eq_tb \
	  --Mdir $(BENCH_DIR)/obj -o sim $(RTL) -f tb/files.f > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; false; }

bench: $(BENCH_DIR)/obj/sim
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	  log=$(BENCH_DIR)/$${run//\//_}.log; \
	  $(BENCH_DIR)/obj/sim +verilator+quiet $(call run_args,$$run) +period_ns=6.51 > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
	  then pass=$$((pass+1)); echo "pass $$run"; \
	  else fail=$$((fail+1)); echo "FAIL $$run"; tail -5 $$log; fi; \
	done; \
	grep FIGURE $(BENCH_DIR)/workload.log || true; \
	echo "bench: $$pass passed, $$fail failed"; [ $$fail -eq 0 ]

bench-4state:
	$(MAKE) --no-print-directory -f tools/tools.mk -f tools/sim.mk sim-4state RTL="$(RTL)" RUNS="$(RUNS)" BUILD=$(BUILD)

# Runs that must fail on this RTL. A run counts only when it fails on a compared value, so a
# missing vector file or a watchdog fails the target.
bench-fails: $(BENCH_DIR)/obj/sim
	@failed=0; passed=0; \
	for run in $(RUNS); do \
	  log=$(BENCH_DIR)/$${run//\//_}.log; \
	  $(BENCH_DIR)/obj/sim +verilator+quiet $(call run_args,$$run) +period_ns=6.51 > $$log 2>&1; \
	  first=$$(grep -m1 '^MISMATCH' $$log); \
	  if grep -q "BENCH FAIL" $$log && [ -n "$$first" ]; \
	  then failed=$$((failed+1)); echo "fails as it must $$run: $$first"; \
	  else passed=$$((passed+1)); echo "NOT FAILED $$run"; tail -3 $$log; fi; \
	done; \
	echo "bench-fails: $$failed failed as they must, $$passed did not"; [ $$passed -eq 0 ] && [ $$failed -gt 0 ]

# the guard revision's bench runs on its patched RTL
guard-bench: guard-rtl
	$(GUARD_MAKE) RUNS="$(GUARD_RUNS)" bench

guard-bench-4state: guard-rtl
	$(GUARD_MAKE) RUNS="$(GUARD_RUNS)" bench-4state

# the hangover revision's bench on its RTL, and its own runs on the guard revision's RTL, where each must fail
hangover-bench: hangover-rtl
	$(HANGOVER_MAKE) RUNS="$(HANGOVER_RUNS)" bench

hangover-bench-4state: hangover-rtl
	$(HANGOVER_MAKE) RUNS="$(HANGOVER_RUNS)" bench-4state

# in a bench folder of its own, so that it never rebuilds the simulator that guard-bench is running
hangover-bench-guard: guard-rtl
	$(GUARD_MAKE) BENCH_DIR=$(GUARD)/bench-hangover RUNS="$(filter hangover/%,$(HANGOVER_RUNS))" bench-fails

# a short four-state run of the last netlist from an unknown start: no control output may be
# unknown after reset
netlist-4state: $(BUILD)/$(NETLIST_STAGE)/$(DESIGN).v
	$(MAKE) --no-print-directory -f tools/tools.mk -f tools/sim.mk netlist-4state BUILD=$(BUILD) \
	  NETLIST_STAGE=$(NETLIST_STAGE) DESIGN=$(DESIGN)

# feed points of the static IR-drop run, from the routed grid
feed-points: $(BUILD)/final/$(DESIGN).def
	python3 scripts/feed_points.py $< --out signoff/$(DESIGN).power.toml

# sign-off command: the groups that CI runs, the placed layout's constraints, and the routed
# layout's timing and structure. The goals need the bench's figures, the layout's area and the
# workload power, so they are judged with the layout groups and the power group.
signoff-ci:
	$(SIGNOFF) --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff-ci

early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff-early

signoff-layout: final
	$(SIGNOFF) --only $(LAYOUT_CHECKS),bench,power,goals -j 4 --out $(BUILD)/signoff-layout

# the same groups on the guard revision, and what the ECO left of the frozen layout
signoff-guard-layout: guard guard-synth
	$(GUARD_SIGNOFF) --only $(LAYOUT_CHECKS),frozen,bench,power,goals -j 4 --out $(BUILD)/signoff-guard-layout

signoff-hangover-layout: hangover hangover-synth
	$(HANGOVER_SIGNOFF) --only $(LAYOUT_CHECKS),frozen,bench,power,goals -j 4 --out $(BUILD)/signoff-hangover-layout

# the whole block from a clean checkout, the project's own checks, then every sign-off check
# (RECORD=--record writes the runs' figures into runs/signoff.csv, RELEASE=--release adds the
# release bars; sign-off refuses the two in one run, so a release records first and then
# runs the release bars on the same build)
signoff: gds fill-timing check-views check-floorplan check-clock scan-shift equiv gating-proof bench-4state netlist-4state \
  guard-gds guard-fill-timing guard-check-views guard-checks guard-bench guard-bench-4state \
  hangover-gds hangover-fill-timing hangover-check-views hangover-checks hangover-bench hangover-bench-4state \
  hangover-bench-guard hangover-wires density guard-density hangover-density
	$(SIGNOFF) $(RECORD) $(RELEASE)
	$(GUARD_SIGNOFF) $(RECORD) $(RELEASE)
	$(HANGOVER_SIGNOFF) $(RECORD) $(RELEASE)

ci: model cases-check bench signoff-ci final early check-floorplan check-clock scan-shift netlist-4state equiv signoff-layout \
  check-views guard-bench guard-checks signoff-guard-layout guard-check-views hangover-bench hangover-bench-guard \
  hangover-checks signoff-hangover-layout

test: ci
