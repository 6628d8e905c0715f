# Tool command lines of synthesis, layout and equivalence

ifndef TOOLS_MK
TOOLS_MK := 1

FLOW_THREADS ?= 8

# Synthesis: script, output folder, lanes, constraints, sources
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one Tcl stage a call, logged, with the tool's hooks
export LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT = laypnr -exit -no_splash -threads $(FLOW_THREADS)
run_layout = mkdir -p $(dir $(2)); $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# Fail on constraints that name nothing: an unknown pin, instance, port, net or clock, or an exception left empty
check_constraint_log = ! grep -E 'STA-0(349|350|351|352|353|362|363|366|471)' $(1)

# Equivalence of the stitched netlist with the RTL, scan outputs removed on both sides and scan_en held at 0.
# Arguments: work folder, synthesis stages for hints, netlist, and the RTL when it is not the frozen one.
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the build folder's real path.
# An x of the reference must not take any value, so the job fails on any finding of an x, an undriven net or a
# case pragma, and the proof holds the netlist to every value that an x could hold.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
EQUIV_BUDGET_S ?= 1200

define run_equiv
	@echo "equiv: reference from the RTL"
	@rm -rf $(1)/in/stages $(1)/out && mkdir -p $(1)/in $(1)/out
	gatesyn ref --top are -D ARE_LANES=8 $(addprefix --lib ,$(EQUIV_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(or $(4),$(FLOW_RTL)) \
	  > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	@! grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt \
	  || { echo "equiv: FAIL the reference holds an unknown or a case pragma"; exit 1; }
	@cp -r $(2) $(1)/in/stages
	@cp $(3) $(1)/in/netlist.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: are" \
	  "verilog_design2_top: are" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, hclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, hresetn: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: out/report.json" \
	  "log_file: out/equiv.log" > $(1)/job.yaml
	@echo "equiv: proving the netlist against the RTL"
	cd $$(realpath $(1)) && eqcheck --config job.yaml > equiv.out 2>&1; status=$$?; tail -5 equiv.out; \
	  if [ $$status -ne 0 ]; then echo "equiv: not proved (exit $$status)"; exit 1; fi
	@echo "equiv: proved"
endef

comma := ,
empty :=
space := $(empty) $(empty)

endif
