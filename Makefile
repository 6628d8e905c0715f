# ARE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# The hand-off views are those of the metal-only ECO's layout, and make handoff-base writes the base's
HANDOFF_SOURCE ?= build/eco/flow/final
HANDOFF_NAME ?= handoff

include tools/tools.mk
include tools/sim.mk
include tools/unit.mk
include flow/flow.mk
include tools/checks.mk
include eco/eco.mk
include flow/metal_eco.mk

.PHONY: help test ci-flows ci-dense lint issue-path cell-count cell-count-eco model-check fadd-check \
        equiv-netlist-check signoff-ci signoff signoff-early spare-cells spare-cells-eco spare-cells-ci \
        spare-cells-selftest floorplan-check handoff-base handoff-check-base eco-routed-equiv own-checks-base own-checks-eco

help:
	@echo "make test         what CI runs on every landing"
	@echo "make sim          every bench run in the simulator at 8 lanes"
	@echo "make sim-lanes4   every bench run at 4 lanes"
	@echo "make signoff      every level from a clean checkout to GDS (the base, its metal-only ECO, the 1.1875 GHz"
	@echo "                  grade and the dense outline), then their sign-offs and the own checks on each layout"
	@echo "make layout-fast  the 1.1875 GHz grade's layout in build/fast/flow"
	@echo "make layout-dense the dense outline's layout in build/dense/flow"
	@echo "make metal-eco    the metal-only ECO on the routed base (build/eco/flow/final)"

# Reference model self-test
model-check:
	@echo "model: FP32 add self-test"
	$(PYTHON) tests/model/test_fp32.py
	$(PYTHON) tests/model/test_are_model.py

# Folding of the clock gate copies for the equivalence check of the routed netlist, on good and damaged netlists
equiv-netlist-check:
	$(PYTHON) tests/equiv_netlist/test_equiv_netlist.py $(EQUIV_LIBS)

# Lint of the RTL, and of damaged copies that must fail it
lint:
	$(PYTHON) tests/lint/lint.py --work build/lint --self-test --cells tb/fakeram_256x128.sv --cells $(SIM_CELLS) $(SIM_RTL)

# FP32 lane against the model
fadd-check:
	@echo "fadd: lane against the reference model"
	$(RUN_FADD_CHECK)

# Sign-off of the sources and the bench, of the base and of the ECO's patched copies
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_ECO_CHECKS ?= lock,design,bench
# The 1.1875 GHz grade and the dense outline have the base's sources and bench, so CI runs their lock and design
# checks here, which take seconds, and their early sign-offs, and leaves the bench, coverage and mutants to the
# base's run
SIGNOFF_CI_FAST_CHECKS ?= lock,design
SIGNOFF_CI_DENSE_CHECKS ?= lock,design
signoff-ci: eco-design
	signoff run signoff/are.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci
	signoff run signoff/are_eco.toml --only $(SIGNOFF_CI_ECO_CHECKS) --out build/signoff/ci_eco
	signoff run signoff/are_fast.toml --only $(SIGNOFF_CI_FAST_CHECKS) --out build/signoff/ci_fast
	signoff run signoff/are_dense.toml --only $(SIGNOFF_CI_DENSE_CHECKS) --out build/signoff/ci_dense

# Early sign-off of the placed design
signoff-early: ci-flow
	signoff run signoff/are.toml --early build/flow/ci/are.def --out build/signoff/early

# The three layouts through placement side by side, on a share of the cores each
CI_FLOW_THREADS ?= 4
ci-flows:
	@mkdir -p build/ci_logs
	status=0; \
	  $(MAKE) --no-print-directory ci-flow FLOW_THREADS=$(CI_FLOW_THREADS) > build/ci_logs/base.log 2>&1 & base=$$!; \
	  $(MAKE) --no-print-directory ci-flow GRADE=fast FLOW_THREADS=$(CI_FLOW_THREADS) > build/ci_logs/fast.log 2>&1 \
	    & fast=$$!; \
	  $(MAKE) --no-print-directory ci-flow OUTLINE=dense FLOW_THREADS=$(CI_FLOW_THREADS) > build/ci_logs/dense.log 2>&1 \
	    & dense=$$!; \
	  wait $$base || status=1; wait $$fast || status=1; wait $$dense || status=1; \
	  cat build/ci_logs/base.log build/ci_logs/fast.log build/ci_logs/dense.log; exit $$status

# Floorplan, spare cell and early checks of the dense outline's placed design
ci-dense: ci-flows dense-floorplan-ci
	$(MAKE) --no-print-directory ci-floorplan-check spare-cells-ci $(DENSE)
	$(MAKE) --no-print-directory signoff-early-dense

test: tools-check lint model-check fadd-check equiv-netlist-check spare-cells-selftest signoff-ci ci-flows \
  ci-floorplan-check spare-cells-ci ci-equiv signoff-early signoff-early-fast ci-dense
	@echo "test: all CI steps passed"

# Worst path from the candidate flags to the issue register, on the sign-off run's layout, wires and constraints
ISSUE_PATH_RUN ?= build/signoff/are
issue-path:
	@echo "issue_path: timing the issue path of $(ISSUE_PATH_RUN) at SS"
	@SIGNOFF_OUT=$(ISSUE_PATH_RUN) openroad -no_init -no_splash -exit -threads 4 tests/issue_path/issue_path.tcl \
	  > $(ISSUE_PATH_RUN)/issue_path.log 2>&1; status=$$?; grep '^issue_path:' $(ISSUE_PATH_RUN)/issue_path.log; \
	  grep -q '^issue_path: worst slack' $(ISSUE_PATH_RUN)/issue_path.log && [ $$status -eq 0 ] \
	  && ! grep -q '^issue_path: FAIL' $(ISSUE_PATH_RUN)/issue_path.log

# Cells of the routed layout by class, each hold buffer traced to its pins, and the hold buffers held to their
# release 1.1 target
HOLD_BUFFERS_MAX ?= 2500
CELL_COUNT_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
cell-count: $(FINAL_DIR)/are.gds
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cell_classes.py $(addprefix --lef ,$(CELL_COUNT_LEFS)) --synth $(SYNTH_NETLIST) \
	  $(foreach stage,3_place 4_cts 5_2_route 6_eco,--def $(RESULTS_DIR)/$(stage).def) --def $(FINAL_DIR)/are.def \
	  --max-hold-buffers $(HOLD_BUFFERS_MAX) > $(CHECKS_DIR)/cell_count.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/cell_count.log; exit 1; }
	@grep '^cell_classes: PASS' $(CHECKS_DIR)/cell_count.log

# Cells of the ECO's layout by class, with the base's stages before it
cell-count-eco: $(METAL_ECO_FINAL)/are.gds
	@mkdir -p build/checks
	$(PYTHON) tests/cell_classes.py $(addprefix --lef ,$(CELL_COUNT_LEFS)) --synth $(SYNTH_NETLIST) \
	  --def $(FINAL_DIR)/are.def --def $(METAL_ECO_FINAL)/are.def \
	  --max-hold-buffers $(HOLD_BUFFERS_MAX) > build/checks/cell_count_eco.log 2>&1 \
	  || { tail -n 5 build/checks/cell_count_eco.log; exit 1; }
	@grep '^cell_classes: PASS' build/checks/cell_count_eco.log

# Spare cells: the share of the placed cells, the largest distance to a cluster, the ties, and every spare as the
# spare stage placed it; after the ECO, the used spares and the rest as in the base
SPARE_CELLS_CHECK = $(PYTHON) tests/spare_cells.py $(addprefix --lef ,$(CELL_COUNT_LEFS)) \
  $(addprefix --settings ,$(FLOW_SETTINGS))
spare_cells_run = $(SPARE_CELLS_CHECK) $(1) > $(2) 2>&1; status=$$?; grep -E '^spare_cells: (PASS|FAIL)|largest|share|used' $(2); \
  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q '^spare_cells: PASS'

spare-cells: $(FINAL_DIR)/are.gds
	@mkdir -p $(CHECKS_DIR)
	@echo "spare-cells: placed layout"
	@$(call spare_cells_run,$(RESULTS_DIR)/3_place.def --reference $(RESULTS_DIR)/2_1_spares.def --reference-nets,\
	  $(CHECKS_DIR)/spare_cells_placed.log)
	@echo "spare-cells: routed layout"
	@$(call spare_cells_run,$(FINAL_DIR)/are.def --reference $(RESULTS_DIR)/2_1_spares.def --reference-nets,\
	  $(CHECKS_DIR)/spare_cells_routed.log)

spare-cells-eco: $(METAL_ECO_FINAL)/are.gds
	@mkdir -p build/checks
	@echo "spare-cells: ECO layout against the routed base"
	@$(call spare_cells_run,$(METAL_ECO_FINAL)/are.def --state eco --reference $(FINAL_DIR)/are.def --reference-nets,\
	  build/checks/spare_cells_eco.log)

spare-cells-ci: $(FLOW_BUILD)/ci/are.def
	@mkdir -p $(CHECKS_DIR)
	@$(call spare_cells_run,$(FLOW_BUILD)/ci/are.def --reference $(RESULTS_DIR)/2_1_spares.def --reference-nets,\
	  $(CHECKS_DIR)/spare_cells_ci.log)

# The spare check on damaged layouts, each of which must fail
spare-cells-selftest:
	$(PYTHON) tests/spare_cells_selftest.py

# Floorplan and scan targets on a routed layout, the chains as reordered along the clock tree
FLOORPLAN_CHECK_DEF ?= $(FINAL_DIR)/are.def
floorplan-check: $(FLOORPLAN_CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 tests/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --floorplan $(FLOW_BUILD)/floorplan/floorplan.json \
	  $(addprefix --settings ,$(FLOW_SETTINGS)) --chains $(SCAN_CHAIN_FILE_CTS) --pdn flow/pdn.tcl --power-sources $(POWER_SOURCES) \
	  > $(CHECKS_DIR)/floorplan_routed.log 2>&1; status=$$?; grep -v '^ok' $(CHECKS_DIR)/floorplan_routed.log; exit $$status

# Hand-off views of the base layout, and their check
HANDOFF_BASE = HANDOFF_SOURCE=$(FINAL_DIR) HANDOFF_DIR=build/handoff_base HANDOFF_NAME=handoff_base
handoff-base:
	$(MAKE) --no-print-directory handoff $(HANDOFF_BASE)

handoff-check-base: handoff-base
	$(MAKE) --no-print-directory handoff-check $(HANDOFF_BASE)

# Equivalence of the ECO's routed netlist with the patched RTL
eco-routed-equiv: $(METAL_ECO_BUILD)/equiv_routed/proved
$(METAL_ECO_BUILD)/equiv_routed/proved: $(METAL_ECO_FINAL)/are.gds $(ECO_RTL) $(ECO_NETLIST)
	@rm -f $@
	@mkdir -p $(METAL_ECO_BUILD)/equiv_routed_netlist
	python3 flow/equiv_netlist.py $(addprefix --liberty ,$(EQUIV_LIBS)) $(METAL_ECO_FINAL)/are.v \
	  $(METAL_ECO_BUILD)/equiv_routed_netlist/are.v
	$(call run_equiv,$(METAL_ECO_BUILD)/equiv_routed,$(ECO_BUILD)/synth/stages,$(METAL_ECO_BUILD)/equiv_routed_netlist/are.v,$(ECO_RTL))
	@touch $@

# Own checks of each layout
# The base's: the four-state and scan shift runs, Vt mix, clock report, floorplan checks of the placed and routed
# layout, hand-off check, issue path, cell count and spare cells. The ECO's: the same on its layout and its patched
# RTL, with the hand-off views that make handoff writes.
BASE_OWN_CHECKS = checks ci-floorplan-check floorplan-check handoff-check-base issue-path cell-count spare-cells
ECO_OWN_CHECKS = checks floorplan-check handoff-check issue-path cell-count-eco spare-cells-eco
ECO_CHECKS = CHECKS_DEF=$(METAL_ECO_FINAL)/are.def CHECKS_DIR=build/checks_eco CHECKS_RTL="$(ECO_RTL)" \
  FLOORPLAN_CHECK_DEF=$(METAL_ECO_FINAL)/are.def ISSUE_PATH_RUN=build/signoff/are_eco
own-checks-base:
	$(MAKE) -k -j 3 $(BASE_OWN_CHECKS) VT_BEFORE_DEF=$(RESULTS_DIR)/6_eco.def

# The ECO's bench: every run on the patched RTL, the revision run on the frozen RTL, where it must fail, and on the
# synthesized netlist of the patched RTL
ECO_BENCH_CHECKS = eco-sim eco-sim-base-revision eco-gate-revision
own-checks-eco:
	status=0; \
	  $(MAKE) -k -j 3 $(ECO_OWN_CHECKS) VT_BEFORE_DEF=$(RESULTS_DIR)/6_eco.def $(ECO_CHECKS) || status=1; \
	  $(MAKE) -k $(ECO_BENCH_CHECKS) || status=1; \
	  exit $$status

# The 1.1875 GHz speed grade
# It builds in build/fast from the same scripts with GRADE=fast, and its checks and views have folders of their own.
FAST = GRADE=fast
FAST_BUILD = build/fast
FAST_HANDOFF = HANDOFF_SOURCE=$(FAST_BUILD)/flow/final HANDOFF_DIR=$(FAST_BUILD)/handoff HANDOFF_NAME=handoff_fast
FAST_CHECKS = CHECKS_DEF=$(FAST_BUILD)/flow/final/are.def CHECKS_DIR=$(FAST_BUILD)/checks \
  CHECKS_CHAINS=$(FAST_BUILD)/flow/scan_chains_cts.tsv ISSUE_PATH_RUN=build/signoff/are_fast \
  VT_BEFORE_DEF=$(FAST_BUILD)/flow/results/6_eco.def $(FAST_HANDOFF)
FAST_OWN_CHECKS = checks ci-floorplan-check floorplan-check handoff-check issue-path cell-count spare-cells \
  grade-floorplan-check
.PHONY: layout-fast handoff-fast handoff-check-fast routed-equiv-fast ci-flow-fast signoff-early-fast own-checks-fast \
  grade-floorplan-check

layout-fast:
	$(MAKE) --no-print-directory layout $(FAST)

handoff-fast:
	$(MAKE) --no-print-directory handoff $(FAST) $(FAST_HANDOFF)

handoff-check-fast:
	$(MAKE) --no-print-directory handoff-check $(FAST) $(FAST_HANDOFF)

routed-equiv-fast:
	$(MAKE) --no-print-directory routed-equiv $(FAST)

ci-flow-fast:
	$(MAKE) --no-print-directory ci-flow $(FAST)

# Early sign-off of the grade's placed design
signoff-early-fast: ci-flow-fast
	signoff run signoff/are_fast.toml --early $(FAST_BUILD)/flow/ci/are.def --out build/signoff/early_fast

# The grade's outline, macros, spare cells and pins against the base's, placed and routed
grade-floorplan-check: $(FINAL_DIR)/are.gds
	python3 tests/grade_floorplan/compare_floorplans.py --base build/flow/results/3_place.def \
	  --grade $(FAST_BUILD)/flow/results/3_place.def
	python3 tests/grade_floorplan/compare_floorplans.py --base build/flow/final/are.def \
	  --grade $(FAST_BUILD)/flow/final/are.def

own-checks-fast:
	$(MAKE) -k -j 3 $(FAST_OWN_CHECKS) $(FAST) $(FAST_CHECKS)

# The dense outline
# It builds in build/dense from the same scripts with OUTLINE=dense, at the 1.0625 GHz grade, and its checks and views
# have folders of their own.
DENSE = OUTLINE=dense
DENSE_DIR = build/dense
DENSE_HANDOFF = HANDOFF_SOURCE=$(DENSE_DIR)/flow/final HANDOFF_DIR=$(DENSE_DIR)/handoff HANDOFF_NAME=handoff_dense
DENSE_CHECKS = CHECKS_DEF=$(DENSE_DIR)/flow/final/are.def CHECKS_DIR=$(DENSE_DIR)/checks \
  CHECKS_CHAINS=$(DENSE_DIR)/flow/scan_chains_cts.tsv ISSUE_PATH_RUN=build/signoff/are_dense \
  VT_BEFORE_DEF=$(DENSE_DIR)/flow/results/6_eco.def $(DENSE_HANDOFF)
DENSE_OWN_CHECKS = checks ci-floorplan-check floorplan-check handoff-check issue-path cell-count spare-cells \
  dense-floorplan-check
.PHONY: layout-dense handoff-dense handoff-check-dense routed-equiv-dense ci-flow-dense signoff-early-dense \
  own-checks-dense power-sources-dense dense-floorplan-check dense-floorplan-ci

layout-dense:
	$(MAKE) --no-print-directory layout $(DENSE)

power-sources-dense:
	$(MAKE) --no-print-directory power-sources $(DENSE)

handoff-dense:
	$(MAKE) --no-print-directory handoff $(DENSE) $(DENSE_HANDOFF)

handoff-check-dense:
	$(MAKE) --no-print-directory handoff-check $(DENSE) $(DENSE_HANDOFF)

routed-equiv-dense:
	$(MAKE) --no-print-directory routed-equiv $(DENSE)

ci-flow-dense:
	$(MAKE) --no-print-directory ci-flow $(DENSE)

# Early sign-off of the dense outline's placed design
signoff-early-dense: ci-flow-dense
	signoff run signoff/are_dense.toml --early $(DENSE_DIR)/flow/ci/are.def --out build/signoff/early_dense

# The dense outline's pin sides, pin order, macro orientations and bank order against the base's, placed and routed,
# and on CI's placed designs with damaged copies that must fail
dense-floorplan-check: $(FINAL_DIR)/are.gds
	python3 tests/dense_floorplan/compare_order.py --base build/flow/results/3_place.def \
	  --dense $(DENSE_DIR)/flow/results/3_place.def
	python3 tests/dense_floorplan/compare_order.py --base build/flow/final/are.def --dense $(DENSE_DIR)/flow/final/are.def

dense-floorplan-ci: ci-flows
	python3 tests/dense_floorplan/compare_order.py --base build/flow/ci/are.def --dense $(DENSE_DIR)/flow/ci/are.def
	python3 tests/dense_floorplan/selftest.py build/flow/ci/are.def $(DENSE_DIR)/flow/ci/are.def

own-checks-dense:
	$(MAKE) -k -j 3 $(DENSE_OWN_CHECKS) $(DENSE) $(DENSE_CHECKS)

# Every level: the base with its spare cells and the 1.1875 GHz grade side by side, then the metal-only ECO on the
# base and the dense outline side by side with the own checks of the base, then the own checks of the other three.
# The target fails unless every verdict is SIGNOFF PASS and every own check passes, since SIGNOFF OPEN also exits 0.
# The own checks run even when a sign-off fails.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS = are are_fast are_eco are_dense
signoff: layout handoff-base routed-equiv metal-eco handoff eco-routed-equiv eco-design eco-synth layout-fast \
  handoff-fast routed-equiv-fast layout-dense handoff-dense routed-equiv-dense
	@mkdir -p build/signoff
	status=0; \
	  signoff run signoff/are_fast.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/are_fast \
	    > build/signoff/are_fast.log 2>&1 & fast_signoff=$$!; \
	  signoff run signoff/are.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/are || status=1; \
	  wait $$fast_signoff || status=1; \
	  cat build/signoff/are_fast.log; \
	  $(MAKE) --no-print-directory own-checks-base > build/signoff/own_checks_are.log 2>&1 & base_checks=$$!; \
	  signoff run signoff/are_dense.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/are_dense \
	    > build/signoff/are_dense.log 2>&1 & dense_signoff=$$!; \
	  signoff run signoff/are_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/are_eco || status=1; \
	  wait $$dense_signoff || status=1; \
	  cat build/signoff/are_dense.log; \
	  wait $$base_checks || { status=1; echo "signoff: own checks of the base failed"; }; \
	  cat build/signoff/own_checks_are.log; \
	  $(MAKE) --no-print-directory own-checks-fast > build/signoff/own_checks_are_fast.log 2>&1 & fast_checks=$$!; \
	  $(MAKE) --no-print-directory own-checks-dense > build/signoff/own_checks_are_dense.log 2>&1 & dense_checks=$$!; \
	  $(MAKE) --no-print-directory own-checks-eco || { status=1; echo "signoff: own checks of the ECO failed"; }; \
	  wait $$fast_checks || { status=1; echo "signoff: own checks of the 1.1875 GHz grade failed"; }; \
	  wait $$dense_checks || { status=1; echo "signoff: own checks of the dense outline failed"; }; \
	  cat build/signoff/own_checks_are_fast.log build/signoff/own_checks_are_dense.log; \
	  for name in $(SIGNOFF_LEVELS); do \
	    verdict=$$($(PYTHON) -c "import json; print(json.load(open('build/signoff/$$name/report.json'))['verdict'])") \
	      || verdict=unread; \
	    echo "signoff: $$name verdict SIGNOFF $$verdict"; [ "$$verdict" = PASS ] || status=1; \
	  done; \
	  echo "signoff: own checks $$([ $$status -eq 0 ] && echo passed || echo failed or a verdict is not PASS)"; \
	  if [ $$status -ne 0 ]; then echo "signoff: not signed off"; exit 1; fi
