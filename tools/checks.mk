# Own sign-off checks

CHECKS_DIR ?= build/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_MODELS := $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_RTL ?= rtl/are_pkg.sv $(filter-out rtl/are_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_SRAM_MODEL ?= tb/fakeram_256x128.sv

# Choose the layout: routed DEF, its stage, chain order, and the DEF before the Vt recovery (optional)
CHECKS_DEF ?= build/flow/final/are.def
CHECKS_STAGE ?= routed
CHECKS_CHAINS ?= build/flow/scan_chains_cts.tsv
VT_BEFORE_DEF ?=

# Name the simulator, timer and layout tool
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps -nospecify --top are_four_state_tb
SCAN_SIMULATOR = poppy sim --timescale 1ns/1ps -nospecify --threads 4 -f $(CHECKS_DIR)/cells.f {files} --top {top} {args}
LEAKAGE_TIMER = sta -no_splash -exit
CHECKS_LAYOUT_TOOL = openroad -no_splash -exit

CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef
checks_liberty = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib))) \
  $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib

.PHONY: checks four-state four-state-netlist scan-shift gate-bench vt-mix clock-report power-ir checks-force

# The gate-level bench and the power and IR drop check stood in for the sign-off command's gatesim, power and ir
# while those could not run. They still run on their own targets and are no longer part of the own checks.
checks: four-state four-state-netlist scan-shift vt-mix clock-report
	@echo "checks: four-state, scan shift, Vt mix and clock report passed"

$(CHECKS_DIR) $(CHECKS_DIR)/cells $(CHECKS_DIR)/four_state:
	@mkdir -p $@

# Copy the cell models for netlist runs
# The kit ships RVT models only, so the LVT and SLVT models are renamed copies. Each flop gets 10 ps of clock to
# output, because with zero delays a flop clocked a few deltas late by the clock tree or a clock gate would take its
# neighbour's new value.
$(CHECKS_DIR)/cells.f: | $(CHECKS_DIR)/cells
	@echo "checks: cell models with flop delay in $(CHECKS_DIR)/cells"
	@test -d $(CHECKS_CELL_MODELS) || { echo "checks: FAIL no cell models in $(CHECKS_CELL_MODELS)"; exit 1; }
	@rm -f $@.new
	@for model in $(CHECKS_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in R:RVT L:LVT SL:SLVT; do \
	    copy=$(CHECKS_DIR)/cells/$$(basename $${model/RVT/$${vt#*:}}); \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt%%:*}/g" \
	        -e 's/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf #0.01 (\1, \2);/' $$model > $$copy || exit 1; \
	    echo "-v $$(realpath $$copy)" >> $@.new; \
	  done; \
	done
	@test $$(grep -c . $@.new) -eq 15 || { echo "checks: FAIL expected 15 cell model files"; exit 1; }
	@echo "-v $(CHECKS_CELL_MODELS)/empty.v" >> $@.new
	@mv $@.new $@

# Write netlists from the layouts
# Fill, decap and tap cells have no simulation model and no logic, so the netlists leave them out.
checks_physical_masters = set masters {}; foreach lib [[ord::get_db] getLibs] { foreach m [$$lib getMasters] { \
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$$m getName]]} { lappend masters [$$m getName] } } }

# They are rewritten on every call, because the DEF under test is chosen by variable and an older file would not
# trigger a rebuild.
checks-force:

$(CHECKS_DIR)/layout.v: $(CHECKS_DEF) checks-force | $(CHECKS_DIR)
	@echo "checks: netlist of $(CHECKS_DEF)"
	@rm -f $@
	@printf '%s\n' $(foreach lef,$(CHECKS_LEFS),"read_lef $(lef)") "read_def $<" '$(checks_physical_masters)' 'write_verilog -remove_cells $$masters $@' \
	  | $(CHECKS_LAYOUT_TOOL) > $(CHECKS_DIR)/layout_netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/layout_netlist.log; exit 1; }
	@test -s $@ || { echo "checks: FAIL no netlist written from $<"; exit 1; }

$(CHECKS_DIR)/before_vt.v: $(VT_BEFORE_DEF) checks-force | $(CHECKS_DIR)
	@echo "checks: netlist of $(VT_BEFORE_DEF)"
	@rm -f $@
	@printf '%s\n' $(foreach lef,$(CHECKS_LEFS),"read_lef $(lef)") "read_def $<" '$(checks_physical_masters)' 'write_verilog -remove_cells $$masters $@' \
	  | $(CHECKS_LAYOUT_TOOL) > $(CHECKS_DIR)/before_vt_netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/before_vt_netlist.log; exit 1; }
	@test -s $@ || { echo "checks: FAIL no netlist written from $<"; exit 1; }

# Run the four-state reset bench on the RTL and on the routed netlist
define four_state_run
	@echo "four-state: $(1)"
	@$(FOUR_STATE_SIM) $(2) $(CHECKS_SRAM_MODEL) tests/four_state/are_four_state_tb.sv \
	  > $(CHECKS_DIR)/four_state/$(1).log 2>&1; status=$$?; \
	  grep '^four_state:' $(CHECKS_DIR)/four_state/$(1).log | head -40; \
	  last=$$(grep -v '^\s*$$' $(CHECKS_DIR)/four_state/$(1).log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "four_state: PASS" ]; then \
	    echo "four-state: $(1) FAILED (exit $$status), log in $(CHECKS_DIR)/four_state/$(1).log"; exit 1; fi
endef

four-state: | $(CHECKS_DIR)/four_state
	$(call four_state_run,rtl,--threads 2 $(CHECKS_RTL) -v $(CHECKS_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v)

four-state-netlist: $(CHECKS_DIR)/layout.v $(CHECKS_DIR)/cells.f | $(CHECKS_DIR)/four_state
	$(call four_state_run,netlist,--threads 4 $(CHECKS_DIR)/layout.v -f $(CHECKS_DIR)/cells.f)

# Shift through every chain of the routed netlist
scan-shift: $(CHECKS_DIR)/layout.v $(CHECKS_DIR)/cells.f
	$(PYTHON) tests/scan_shift/run_scan.py --netlist $(CHECKS_DIR)/layout.v --chains $(CHECKS_CHAINS) \
	  --sram-model $(CHECKS_SRAM_MODEL) --work $(CHECKS_DIR)/scan_shift --simulator '$(SCAN_SIMULATOR)'

# Run every bench test on the routed netlist with the kit's cell models, in four states from an unknown start, and
# the workload again from random start states of the netlist's registers and from all ones
GATE_BENCH_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads 4 -f $(CHECKS_DIR)/cells.f
GATE_BENCH_FILES = $(CHECKS_DIR)/layout.v rtl/are_pkg.sv tb/are_tb_if.sv tb/are_tb_pkg.sv $(CHECKS_SRAM_MODEL) tb/are_tb.sv
GATE_BENCH_RANDOM_SEEDS ?= 1 2 3
GATE_BENCH_RUNS = $(addprefix x-,$(SIM_RUNS)) $(addprefix random-,$(GATE_BENCH_RANDOM_SEEDS)) ones

define gate_bench_run
	@echo "gate-bench: $(1)"
	@$(GATE_BENCH_SIM) $(GATE_BENCH_FILES) --top are_tb $(2) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) \
	  > $(CHECKS_DIR)/gate_bench/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|workload:)' $(CHECKS_DIR)/gate_bench/$(1).log; \
	  last=$$(grep -v '^- ' $(CHECKS_DIR)/gate_bench/$(1).log | grep -v '^\s*$$' | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 5 -E 'Error|FAIL' $(CHECKS_DIR)/gate_bench/$(1).log; \
	    echo "gate-bench: $(1) FAILED (exit $$status), log in $(CHECKS_DIR)/gate_bench/$(1).log"; exit 1; fi
endef

$(CHECKS_DIR)/gate_bench:
	@mkdir -p $@

.PHONY: $(addprefix gate-bench-,$(GATE_BENCH_RUNS))
$(addprefix gate-bench-x-,$(SIM_RUNS)): gate-bench-x-%: $(CHECKS_DIR)/layout.v $(CHECKS_DIR)/cells.f | $(CHECKS_DIR)/gate_bench
	$(call gate_bench_run,x-$*,+test=$*)

$(addprefix gate-bench-random-,$(GATE_BENCH_RANDOM_SEEDS)): gate-bench-random-%: $(CHECKS_DIR)/layout.v $(CHECKS_DIR)/cells.f | $(CHECKS_DIR)/gate_bench
	$(call gate_bench_run,random-$*,+test=workload --two-state=random:$* --two-state-module are)

gate-bench-ones: $(CHECKS_DIR)/layout.v $(CHECKS_DIR)/cells.f | $(CHECKS_DIR)/gate_bench
	$(call gate_bench_run,ones,+test=workload --two-state=1 --two-state-module are)

gate-bench: $(addprefix gate-bench-,$(GATE_BENCH_RUNS))
	@echo "gate-bench: $(words $(GATE_BENCH_RUNS)) runs passed on $(CHECKS_DIR)/layout.v"

# Count the Vt mix of the routed netlist, and leakage at TT and SS before and after the Vt recovery
vt-mix: $(CHECKS_DIR)/layout.v $(if $(VT_BEFORE_DEF),$(CHECKS_DIR)/before_vt.v)
	@test $(words $(call checks_liberty,TT)) -eq 16 || { echo "vt-mix: FAIL missing typical Liberty files"; exit 1; }
	@test $(words $(call checks_liberty,SS)) -eq 16 || { echo "vt-mix: FAIL missing slow Liberty files"; exit 1; }
	$(PYTHON) tests/vt_mix.py $(CHECKS_DIR)/layout.v $(if $(VT_BEFORE_DEF),--before $(CHECKS_DIR)/before_vt.v) \
	  --macro fakeram_256x128 --liberty-tt $(call checks_liberty,TT) --liberty-ss $(call checks_liberty,SS) \
	  --timer '$(LEAKAGE_TIMER)' --work $(CHECKS_DIR)/vt

# Report utilization, insertion delay and skew at SS
clock-report: | $(CHECKS_DIR)
	@echo "clock-report: $(CHECKS_STAGE) layout $(CHECKS_DEF)"
	@test $(words $(call checks_liberty,SS)) -eq 16 || { echo "clock-report: FAIL missing slow Liberty files"; exit 1; }
	@CLOCK_REPORT_STAGE=$(CHECKS_STAGE) CLOCK_REPORT_DEF=$(CHECKS_DEF) CLOCK_REPORT_SDC=constraints/are_func.sdc \
	  CLOCK_REPORT_LEF="$(CHECKS_LEFS)" CLOCK_REPORT_LIBERTY="$(call checks_liberty,SS)" \
	  CLOCK_REPORT_RC=$(CHECKS_PLATFORM)/setRC.tcl CLOCK_REPORT_RCX=$(CHECKS_PLATFORM)/rcx_patterns.rules \
	  $(CHECKS_LAYOUT_TOOL) tests/clock_report.tcl > $(CHECKS_DIR)/clock_report.log 2>&1; status=$$?; \
	  grep '^clock_report:' $(CHECKS_DIR)/clock_report.log; \
	  if [ $$status -ne 0 ]; then grep -m 5 -E '^Error|ERROR' $(CHECKS_DIR)/clock_report.log; \
	    echo "clock-report: FAILED (exit $$status), log in $(CHECKS_DIR)/clock_report.log"; exit 1; fi

# Power and static IR drop of the routed layout, on the activity of the workload's sustained window
# The simulator runs the workload twice: once to the window's start, then again with activity dumped from there to
# the window's end. POWER_IR_SOURCES chooses the strap ends that feed the grid, and POWER_IR_LIMIT_PCT, when set,
# replaces the specification's limit, both for a test of the check itself.
POWER_IR_DIR = $(CHECKS_DIR)/power_ir
POWER_IR_SPEF ?= build/handoff/are_tt.spef
POWER_IR_SOURCES ?= south north
POWER_IR_LIMIT_PCT ?=
POWER_IR_SIM = $(GATE_BENCH_SIM) $(GATE_BENCH_FILES) tests/power_ir/are_power_window.sv --top are_tb --top are_power_window \
  +test=workload +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD)
POWER_IR_ACTIVITY = --activity {saif} --activity-scope are_tb.dut --activity-from {from_ps} +power_from_ps={from_ps}
POWER_IR_TOOL = openroad -no_splash -threads 4 -exit

.PHONY: power-ir
power-ir: $(CHECKS_DIR)/layout.v $(CHECKS_DIR)/cells.f
	@test $(words $(call checks_liberty,TT)) -eq 16 || { echo "power-ir: FAIL missing typical Liberty files"; exit 1; }
	$(PYTHON) tests/power_ir/run_power_ir.py --simulator '$(POWER_IR_SIM)' --activity-options '$(POWER_IR_ACTIVITY)' \
	  --layout-tool '$(POWER_IR_TOOL)' --work $(POWER_IR_DIR) --lef '$(CHECKS_LEFS)' --def $(CHECKS_DEF) \
	  --liberty '$(call checks_liberty,TT)' --sdc constraints/are_func.sdc --spef $(POWER_IR_SPEF) \
	  --rc $(CHECKS_PLATFORM)/setRC.tcl --rcx $(CHECKS_PLATFORM)/rcx_patterns.rules --macro fakeram_256x128 \
	  --limits signoff/are.limits.toml --sources '$(POWER_IR_SOURCES)' $(if $(POWER_IR_LIMIT_PCT),--limit-pct $(POWER_IR_LIMIT_PCT))
