# ARE synthesis and layout stages

include tools/tools.mk
include flow/settings.mk

FLOW_BUILD := build/flow
FLOW_RTL ?= rtl/are_pkg.sv $(filter-out rtl/are_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR = flow
export RESULTS_DIR = $(FLOW_BUILD)/results
export REPORTS_DIR = $(FLOW_BUILD)/reports
export LOGS_DIR = $(FLOW_BUILD)/logs
export FLOW_SDC = constraints/are_flow.sdc
export SYNTH_NETLIST = $(FLOW_BUILD)/synth/are.v
export FLOORPLAN_GEOMETRY = $(FLOW_BUILD)/floorplan/geometry.tcl
export FLOORPLAN_PINS = $(FLOW_BUILD)/floorplan/pins.tcl
export SCAN_CHAIN_FILE = $(FLOW_BUILD)/scan_chains.tsv
export FLOW_CORNERS = slow

FLOW_SDCS = constraints/are_flow.sdc constraints/are_func.sdc constraints/are_common.sdc constraints/are_shift.sdc

.PHONY: synth synth-lanes4 floorplan scan place ci-flow ci-equiv ci-floorplan-check cts global-route flow-picture

$(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_BUILD)/floorplan:
	@mkdir -p $@

# Synthesis at SS, 8 lanes for the layout and 4 lanes for the count
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW_RTL) $(FLOW_SDCS) tools/synth.tcl | $(FLOW_BUILD)/logs
	@echo "synth: $(FLOW_LANES) lanes"
	@rm -rf $(FLOW_BUILD)/synth/stages
	$(SYNTHESIZE) $(FLOW_BUILD)/synth $(FLOW_LANES) $(FLOW_SDC) $(FLOW_RTL) > $(LOGS_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst' $(FLOW_BUILD)/synth/results.txt

synth-lanes4: $(FLOW_BUILD)/synth_lanes4/are.v
$(FLOW_BUILD)/synth_lanes4/are.v: $(FLOW_RTL) $(FLOW_SDCS) tools/synth.tcl | $(FLOW_BUILD)/logs
	@echo "synth: 4 lanes, for the cell count only"
	$(SYNTHESIZE) $(FLOW_BUILD)/synth_lanes4 4 $(FLOW_SDC) $(FLOW_RTL) > $(LOGS_DIR)/synth_lanes4.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/synth_lanes4.log; exit 1; }
	@grep -h '^cells\|^registers\|^area' $(FLOW_BUILD)/synth_lanes4/results.txt

# Floorplan: outline, macros and pins from the netlist, then rows, taps and grid
$(FLOORPLAN_GEOMETRY): $(SYNTH_NETLIST) flow/floorplan.py flow/settings.mk | $(FLOW_BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --json $(FLOW_BUILD)/floorplan/floorplan.json --tcl $@

$(FLOORPLAN_PINS): $(FLOORPLAN_GEOMETRY) flow/pins.py
	python3 flow/pins.py --netlist $(SYNTH_NETLIST) --floorplan $(FLOW_BUILD)/floorplan/floorplan.json --tcl $@

floorplan: $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/1_floorplan.odb: $(FLOORPLAN_GEOMETRY) $(FLOORPLAN_PINS) flow/floorplan.tcl flow/pdn.tcl flow/load.tcl \
                                | $(FLOW_BUILD)/results $(FLOW_BUILD)/reports
	@echo "floorplan: die, macros, pins, taps and power grid"
	$(call run_layout,flow/floorplan.tcl,$(LOGS_DIR)/1_floorplan.log)

# Scan swap after the floorplan, stitching after global placement
scan: $(RESULTS_DIR)/2_scan.odb
$(RESULTS_DIR)/2_scan.odb: $(RESULTS_DIR)/1_floorplan.odb flow/scan_swap.tcl
	@echo "scan: flops to scan twins"
	$(call run_layout,flow/scan_swap.tcl,$(LOGS_DIR)/2_scan.log)
	@grep '^scan:' $(LOGS_DIR)/2_scan.log

$(RESULTS_DIR)/3_1_global_place.odb: $(RESULTS_DIR)/2_scan.odb flow/global_place.tcl $(FLOW_SDCS)
	@echo "place: global placement"
	$(call run_layout,flow/global_place.tcl,$(LOGS_DIR)/3_1_global_place.log)

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(RESULTS_DIR)/3_1_global_place.odb flow/scan_stitch.tcl
	@echo "scan: stitching by location"
	$(call run_layout,flow/scan_stitch.tcl,$(LOGS_DIR)/3_2_scan_stitch.log)
	@grep '^scan:' $(LOGS_DIR)/3_2_scan_stitch.log

place: $(RESULTS_DIR)/3_place.odb
$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_2_scan_stitch.odb flow/place.tcl
	@echo "place: repair and legalization"
	$(call run_layout,flow/place.tcl,$(LOGS_DIR)/3_place.log)
	@grep '^worst slack\|^tns' $(LOGS_DIR)/3_place.log

# Checks of CI on the stitched placement, in both modes, then the DEF for early sign-off and the netlist for equivalence
ci-flow: $(FLOW_BUILD)/ci/are.def
$(FLOW_BUILD)/ci/are.def: $(RESULTS_DIR)/3_place.odb flow/ci_checks.tcl $(FLOW_SDCS)
	@mkdir -p $(FLOW_BUILD)/ci
	@echo "ci: checks in mode shift"
	export CI_SDC=constraints/are_shift.sdc CI_MODE=shift; $(call run_layout,flow/ci_checks.tcl,$(LOGS_DIR)/ci_shift.log)
	$(call check_constraint_log,$(LOGS_DIR)/ci_shift.log)
	@echo "ci: checks in mode func, writing DEF and netlist"
	export CI_SDC=constraints/are_func.sdc CI_MODE=func CI_WRITE=$(FLOW_BUILD)/ci; \
	  $(call run_layout,flow/ci_checks.tcl,$(LOGS_DIR)/ci_func.log)
	$(call check_constraint_log,$(LOGS_DIR)/ci_func.log)
	@grep -h '^ci:' $(LOGS_DIR)/ci_shift.log $(LOGS_DIR)/ci_func.log

ci-equiv: $(FLOW_BUILD)/equiv/proved
$(FLOW_BUILD)/equiv/proved: $(FLOW_BUILD)/ci/are.def
	@rm -f $@
	$(call run_equiv,$(FLOW_BUILD)/equiv,$(FLOW_BUILD)/synth/stages,$(FLOW_BUILD)/ci/are_equiv.v)
	@touch $@

ci-floorplan-check: $(FLOW_BUILD)/ci/are.def
	python3 tests/check_floorplan.py --def $(FLOW_BUILD)/ci/are.def --floorplan $(FLOW_BUILD)/floorplan/floorplan.json \
	  --settings flow/settings.mk --chains $(SCAN_CHAIN_FILE)

# Clock tree with repair at both corners, then global routing; outside CI
cts: $(RESULTS_DIR)/4_cts.odb
$(RESULTS_DIR)/4_cts.odb: export FLOW_CORNERS = slow fast
$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb flow/cts.tcl
	@echo "cts: clock trees, setup and hold repair"
	$(call run_layout,flow/cts.tcl,$(LOGS_DIR)/4_cts.log)
	@grep '^cts:' $(LOGS_DIR)/4_cts.log

global-route: $(RESULTS_DIR)/5_1_global_route.odb
$(RESULTS_DIR)/5_1_global_route.odb: export FLOW_CORNERS = slow fast
$(RESULTS_DIR)/5_1_global_route.odb: $(RESULTS_DIR)/4_cts.odb flow/global_route.tcl
	@echo "route: global routing"
	$(call run_layout,flow/global_route.tcl,$(LOGS_DIR)/5_1_global_route.log)
	@grep '^route:' $(LOGS_DIR)/5_1_global_route.log

# Picture of the placed layout, drawn by OpenROAD from the DEF, without the supply nets
flow-picture: $(RESULTS_DIR)/3_place.odb
	PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$(FLOW_BUILD)/place.png PICTURE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(LOGS_DIR)/picture.log 2>&1 \
	  || { tail -5 $(LOGS_DIR)/picture.log; exit 1; }
	@echo "picture: $(FLOW_BUILD)/place.png"
