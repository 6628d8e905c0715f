# ARE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include tools/tools.mk
include tools/sim.mk
include tools/unit.mk
include flow/flow.mk
include tools/checks.mk

.PHONY: help test lint issue-path cell-count model-check fadd-check equiv-netlist-check signoff-ci signoff signoff-early

help:
	@echo "make test         what CI runs on every landing"
	@echo "make sim          every bench run in the simulator at 8 lanes"
	@echo "make sim-lanes4   every bench run at 4 lanes"
	@echo "make signoff      the whole level from a clean checkout to GDS, then the sign-off and own checks"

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

# Sign-off of the sources and the bench
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
signoff-ci:
	signoff run signoff/are.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

# Early sign-off of the placed design
signoff-early: ci-flow
	signoff run signoff/are.toml --early build/flow/ci/are.def --out build/signoff/early

test: tools-check lint model-check fadd-check equiv-netlist-check signoff-ci ci-flow ci-floorplan-check ci-equiv signoff-early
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
	@mkdir -p build/checks
	$(PYTHON) tests/cell_classes.py $(addprefix --lef ,$(CELL_COUNT_LEFS)) --synth $(SYNTH_NETLIST) \
	  $(foreach stage,3_place 4_cts 5_2_route 6_eco,--def $(RESULTS_DIR)/$(stage).def) --def $(FINAL_DIR)/are.def \
	  --max-hold-buffers $(HOLD_BUFFERS_MAX) > build/checks/cell_count.log 2>&1 \
	  || { tail -n 5 build/checks/cell_count.log; exit 1; }
	@grep '^cell_classes: PASS' build/checks/cell_count.log

# Whole level: layout, views, sign-off and the own checks
# The own checks run even when the sign-off fails. The target fails unless the verdict is SIGNOFF PASS and every
# own check passes, since SIGNOFF OPEN also exits 0.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=
signoff: layout handoff routed-equiv
	signoff run signoff/are.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/are; status=$$?; \
	  $(MAKE) -k -j 3 checks ci-floorplan-check four-state handoff-check issue-path cell-count \
	    VT_BEFORE_DEF=$(RESULTS_DIR)/6_eco.def || status=1; \
	  verdict=$$($(PYTHON) -c 'import json; print(json.load(open("build/signoff/are/report.json"))["verdict"])') \
	    || verdict=unread; \
	  echo "signoff: verdict SIGNOFF $$verdict, own checks $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != PASS ]; then echo "signoff: not signed off"; exit 1; fi
