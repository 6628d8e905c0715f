# ARE synthesis and layout stages

include tools/tools.mk
include flow/settings.mk

# Speed grade: the 1.0625 GHz grade builds in build/flow, and the 1.1875 GHz grade (GRADE=fast) in build/fast/flow
# with its own settings on top of the common ones
GRADE ?= standard
export ARE_GRADE = $(GRADE)
# The dense outline (OUTLINE=dense) is the 1.0625 GHz grade in a shorter outline. It builds in build/dense/flow,
# or in DENSE_BUILD for a trial of the outline, with its own settings and feed points on top of the common ones.
OUTLINE ?= base
FLOW_SETTINGS = flow/settings.mk
ifeq ($(GRADE),fast)
include flow/settings_fast.mk
FLOW_SETTINGS += flow/settings_fast.mk
FAST_BUILD ?= build/fast
FLOW_BUILD := $(FAST_BUILD)/flow
else ifeq ($(GRADE),standard)
FLOW_BUILD := build/flow
else
$(error unknown speed grade $(GRADE))
endif
ifeq ($(OUTLINE),dense)
ifneq ($(GRADE),standard)
$(error the dense outline is laid out at the 1.0625 GHz grade only)
endif
include flow/settings_dense.mk
FLOW_SETTINGS += flow/settings_dense.mk
DENSE_BUILD ?= build/dense
FLOW_BUILD := $(DENSE_BUILD)/flow
POWER_SOURCES ?= signoff/are_dense.power.toml
else ifneq ($(OUTLINE),base)
$(error unknown outline $(OUTLINE))
endif
FLOW_RTL ?= rtl/are_pkg.sv $(filter-out rtl/are_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR = flow
export RESULTS_DIR = $(FLOW_BUILD)/results
export REPORTS_DIR = $(FLOW_BUILD)/reports
export LOGS_DIR = $(FLOW_BUILD)/logs
export FINAL_DIR = $(FLOW_BUILD)/final
export HANDOFF_DIR ?= build/handoff
export FLOW_SDC = constraints/are_flow.sdc
export SYNTH_NETLIST = $(FLOW_BUILD)/synth/are.v
export FLOORPLAN_GEOMETRY = $(FLOW_BUILD)/floorplan/geometry.tcl
export FLOORPLAN_PINS = $(FLOW_BUILD)/floorplan/pins.tcl
export SCAN_CHAIN_FILE = $(FLOW_BUILD)/scan_chains.tsv
export SCAN_CHAIN_FILE_CTS = $(FLOW_BUILD)/scan_chains_cts.tsv
export FLOW_CORNERS = slow

FLOW_SDCS = constraints/are_flow.sdc constraints/are_func.sdc constraints/are_common.sdc constraints/are_shift.sdc \
  constraints/are_grade.sdc
HANDOFF_VIEWS = func:slow func:typical func:fast shift:slow shift:fast
HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_netlist.tcl flow/handoff_vt.py tests/vt_mix.py \
  tests/vt_leakage.tcl
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
HANDOFF_LOGS = $(LOGS_DIR)/$(HANDOFF_NAME)
HANDOFF_LOG = $(HANDOFF_LOGS)/9_handoff.log
FLOW_STAMPS := $(FLOW_BUILD)/stamps
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: synth synth-lanes4 floorplan power-sources scan spares place ci-flow ci-equiv ci-floorplan-check cts global-route route \
        eco vt-recovery final layout timing handoff flow-picture flow-force

$(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_BUILD)/floorplan $(FLOW_STAMPS):
	@mkdir -p $@

# Stamp each stage's inputs by content
# A stamp is rewritten only when the content of a file or the value of a setting that its stage reads has changed, so
# a stage that depends on its stamp is redone after a real change and not after a touch or a fresh checkout.
flow-force:

define content_stamp
$(FLOW_STAMPS)/$(1).sha: $(2) flow-force | $(FLOW_STAMPS)
	@{ sha256sum $(2); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

stamp = $(FLOW_STAMPS)/$(1).sha
LAYOUT_COMMON = flow/load.tcl tools/layout_hooks.tcl

$(eval $(call content_stamp,synth,$(FLOW_RTL) $(FLOW_SDCS) tools/synth.tcl,FLOW_LANES ARE_GRADE SYNTH_VT))
$(eval $(call content_stamp,synth_lanes4,$(FLOW_RTL) $(FLOW_SDCS) tools/synth.tcl,))
$(eval $(call content_stamp,geometry,$(SYNTH_NETLIST) flow/floorplan.py flow/pins.py,\
  CORE_WIDTH CONTROL_WIDTH CORE_MARGIN BANK_CHANNEL BANK_GAP MACRO_MASTER SCAN_TWINS CONTROL_INSTANCES))
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(FLOORPLAN_GEOMETRY) $(FLOORPLAN_PINS) flow/floorplan.tcl flow/pdn.tcl \
  $(LAYOUT_COMMON) $(FLOW_SDCS),MACRO_MASTER MACRO_HALO BANK_INSTANCE SIDE_CHANNELS CONTROL_INSTANCES \
  PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_PITCH))
$(eval $(call content_stamp,scan,$(RESULTS_DIR)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON),SCAN_TWINS))
$(eval $(call content_stamp,spares,$(RESULTS_DIR)/2_scan.odb flow/spares.tcl $(LAYOUT_COMMON),\
  MACRO_HALO SPARE_CELLS SPARE_VT SPARE_TIE_CELL SPARE_TIE_PIN SPARE_TIE_FANOUT SPARE_PITCH SPARE_MIN_STRIP \
  SPARE_NARROW_LEVELS SPARE_WIDE_LEVELS))
$(eval $(call content_stamp,global_place,$(RESULTS_DIR)/2_1_spares.odb flow/global_place.tcl $(LAYOUT_COMMON) $(FLOW_SDCS),\
  PLACE_DENSITY DONT_USE_CELLS))
$(eval $(call content_stamp,scan_stitch,$(RESULTS_DIR)/3_1_global_place.odb flow/scan_stitch.tcl \
  flow/scan_enable_tree.tcl $(LAYOUT_COMMON),SCAN_CORE_CHAINS SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_LEAF_FANOUT \
  SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT))
$(eval $(call content_stamp,place,$(RESULTS_DIR)/3_2_scan_stitch.odb flow/place.tcl $(LAYOUT_COMMON),\
  DONT_USE_CELLS PORT_BUFFER))
$(eval $(call content_stamp,cts,$(RESULTS_DIR)/3_place.odb flow/cts.tcl flow/scan_reorder.tcl $(SCAN_CHAIN_FILE) \
  $(LAYOUT_COMMON),DONT_USE_CELLS SCAN_CORE_CHAINS HOLD_DELAY_CELLS CTS_TRUNK_BUFFER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_GATE_SINKS \
  SRAM_CLOCK_BUFFER SRAM_CLOCK_LEVELS CTS_SETUP_MARGIN HOLD_MARGIN FLOW_BUDGET_CORNER))
$(eval $(call content_stamp,global_route,$(RESULTS_DIR)/4_cts.odb flow/global_route.tcl $(LAYOUT_COMMON),\
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUSTMENTS FLOW_BUDGET_CORNER))
$(eval $(call content_stamp,route,$(RESULTS_DIR)/5_1_global_route.odb flow/route.tcl $(LAYOUT_COMMON),\
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS FLOW_BUDGET_CORNER))
$(eval $(call content_stamp,eco,$(RESULTS_DIR)/5_2_route.odb flow/eco.tcl $(LAYOUT_COMMON),\
  DONT_USE_CELLS HOLD_DELAY_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS \
  FLOW_BUDGET_CORNER))
$(eval $(call content_stamp,vt_recovery,$(RESULTS_DIR)/6_eco.odb flow/vt_recovery.tcl $(LAYOUT_COMMON),\
  VT_SLVT_MAX VT_RVT_MIN VT_SWAP_SLACK VT_SETUP_MARGIN VT_BATCH FILL_CELLS FLOW_BUDGET_CORNER))
$(eval $(call content_stamp,final,$(RESULTS_DIR)/7_vt.odb flow/final.tcl flow/gds.py flow/picture.tcl $(LAYOUT_COMMON),FLOW_BUDGET_CORNER))
$(eval $(call content_stamp,timing,$(FINAL_DIR)/are.odb flow/timing.tcl $(LAYOUT_COMMON) $(FLOW_SDCS),FLOW_BUDGET_CORNER))
HANDOFF_SOURCE ?= $(FINAL_DIR)
HANDOFF_NAME ?= handoff
$(eval $(call content_stamp,$(HANDOFF_NAME),$(HANDOFF_SOURCE)/are.odb $(HANDOFF_SOURCE)/are.gds $(RESULTS_DIR)/6_eco.odb \
  $(HANDOFF_SCRIPTS) $(LAYOUT_COMMON) $(FLOW_SDCS),HANDOFF_VIEWS))

# Synthesis at SS, 8 lanes for the layout and 4 lanes for the count
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(call stamp,synth) | $(FLOW_BUILD)/logs
	@echo "synth: $(FLOW_LANES) lanes"
	@rm -rf $(FLOW_BUILD)/synth/stages
	$(SYNTHESIZE) $(FLOW_BUILD)/synth $(FLOW_LANES) $(FLOW_SDC) $(FLOW_RTL) > $(LOGS_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst' $(FLOW_BUILD)/synth/results.txt

synth-lanes4: $(FLOW_BUILD)/synth_lanes4/are.v
$(FLOW_BUILD)/synth_lanes4/are.v: $(call stamp,synth_lanes4) | $(FLOW_BUILD)/logs
	@echo "synth: 4 lanes, for the cell count only"
	$(SYNTHESIZE) $(FLOW_BUILD)/synth_lanes4 4 $(FLOW_SDC) $(FLOW_RTL) > $(LOGS_DIR)/synth_lanes4.log 2>&1 \
	  || { tail -20 $(LOGS_DIR)/synth_lanes4.log; exit 1; }
	@grep -h '^cells\|^registers\|^area' $(FLOW_BUILD)/synth_lanes4/results.txt

# Floorplan: outline, macros and pins from the netlist, then rows, taps and grid
$(FLOORPLAN_GEOMETRY) $(FLOORPLAN_PINS) &: $(call stamp,geometry) | $(FLOW_BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(FLOW_LEFS) \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
	  --json $(FLOW_BUILD)/floorplan/floorplan.json --tcl $(FLOORPLAN_GEOMETRY)
	python3 flow/pins.py --netlist $(SYNTH_NETLIST) --floorplan $(FLOW_BUILD)/floorplan/floorplan.json --tcl $(FLOORPLAN_PINS)

floorplan: $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/1_floorplan.odb: $(call stamp,floorplan) | $(FLOW_BUILD)/results $(FLOW_BUILD)/reports
	@echo "floorplan: die, macros, pins, taps and power grid"
	$(call run_layout,flow/floorplan.tcl,$(LOGS_DIR)/1_floorplan.log)

# Feed points of the power check at both ends of every M9 strap, from the grid settings and the outline
POWER_SOURCES ?= signoff/are.power.toml
power-sources: $(FLOORPLAN_GEOMETRY)
	python3 flow/power_sources.py $(addprefix --settings ,$(FLOW_SETTINGS)) --pdn flow/pdn.tcl \
	  --floorplan $(FLOW_BUILD)/floorplan/floorplan.json --out $(POWER_SOURCES)

# Scan swap after the floorplan, stitching after global placement
scan: $(RESULTS_DIR)/2_scan.odb
$(RESULTS_DIR)/2_scan.odb: $(call stamp,scan)
	@echo "scan: flops to scan twins"
	$(call run_layout,flow/scan_swap.tcl,$(LOGS_DIR)/2_scan.log)
	@grep '^scan:' $(LOGS_DIR)/2_scan.log

# Spare cells after the macros, fixed before global placement
spares: $(RESULTS_DIR)/2_1_spares.odb
$(RESULTS_DIR)/2_1_spares.odb: $(call stamp,spares)
	@echo "spares: clusters of spare cells"
	$(call run_layout,flow/spares.tcl,$(LOGS_DIR)/2_1_spares.log)
	@grep '^spares:' $(LOGS_DIR)/2_1_spares.log

$(RESULTS_DIR)/3_1_global_place.odb: $(call stamp,global_place)
	@echo "place: global placement"
	$(call run_layout,flow/global_place.tcl,$(LOGS_DIR)/3_1_global_place.log)

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(call stamp,scan_stitch)
	@echo "scan: stitching by location"
	$(call run_layout,flow/scan_stitch.tcl,$(LOGS_DIR)/3_2_scan_stitch.log)
	@grep '^scan:' $(LOGS_DIR)/3_2_scan_stitch.log

place: $(RESULTS_DIR)/3_place.odb
$(RESULTS_DIR)/3_place.odb: $(call stamp,place)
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
	  $(addprefix --settings ,$(FLOW_SETTINGS)) --chains $(SCAN_CHAIN_FILE) --pdn flow/pdn.tcl --power-sources $(POWER_SOURCES)

# Clock trees and repair at both corners, then routing; outside CI
cts: $(RESULTS_DIR)/4_cts.odb
$(RESULTS_DIR)/4_cts.odb: export FLOW_CORNERS = slow fast
$(RESULTS_DIR)/4_cts.odb: $(call stamp,cts)
	@echo "cts: trunk, clock trees, setup and hold repair"
	$(call run_layout,flow/cts.tcl,$(LOGS_DIR)/4_cts.log)
	@grep '^cts:' $(LOGS_DIR)/4_cts.log

global-route: $(RESULTS_DIR)/5_1_global_route.odb
$(RESULTS_DIR)/5_1_global_route.odb: export FLOW_CORNERS = slow fast
$(RESULTS_DIR)/5_1_global_route.odb: $(call stamp,global_route)
	@echo "route: global routing"
	$(call run_layout,flow/global_route.tcl,$(LOGS_DIR)/5_1_global_route.log)
	@grep '^route:' $(LOGS_DIR)/5_1_global_route.log

route: $(RESULTS_DIR)/5_2_route.odb
$(RESULTS_DIR)/5_2_route.odb: export FLOW_CORNERS = slow fast
$(RESULTS_DIR)/5_2_route.odb: $(call stamp,route)
	@echo "route: antennas, detailed routing and fill"
	$(call run_layout,flow/route.tcl,$(LOGS_DIR)/5_2_route.log)
	@grep '^route:' $(LOGS_DIR)/5_2_route.log

# Timing ECO on the routed database, then the Vt recovery by swapping flavours in place
eco: $(RESULTS_DIR)/6_eco.odb
$(RESULTS_DIR)/6_eco.odb: export FLOW_CORNERS = slow fast
$(RESULTS_DIR)/6_eco.odb: $(call stamp,eco)
	@echo "eco: timing repair on the routed database"
	$(call run_layout,flow/eco.tcl,$(LOGS_DIR)/6_eco.log)
	@grep '^eco:' $(LOGS_DIR)/6_eco.log

vt-recovery: $(RESULTS_DIR)/7_vt.odb
$(RESULTS_DIR)/7_vt.odb: export FLOW_CORNERS = slow fast
$(RESULTS_DIR)/7_vt.odb: $(call stamp,vt_recovery)
	@echo "vt: flavours back to RVT where slack allows"
	$(call run_layout,flow/vt_recovery.tcl,$(LOGS_DIR)/7_vt.log)
	@grep '^vt:' $(LOGS_DIR)/7_vt.log

# Final database, DEF, netlist, GDS and picture
FINAL_FILES = $(addprefix $(FINAL_DIR)/are.,gds odb def v png)
final: $(FINAL_DIR)/are.gds
layout: $(FINAL_DIR)/are.gds $(REPORTS_DIR)/9_timing.done
$(FINAL_FILES): export FLOW_CORNERS = slow fast
$(FINAL_FILES) &: $(call stamp,final)
	@mkdir -p $(FINAL_DIR)
	@echo "final: database, DEF, netlist and timing"
	$(call run_layout,flow/final.tcl,$(LOGS_DIR)/8_final.log)
	@grep '^final:' $(LOGS_DIR)/8_final.log
	@echo "final: GDS merged from the DEF and the cell layouts"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/are.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(FLOW_LEFS) \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
	  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --black-box $(MACRO_MASTER) --out $(FINAL_DIR)/are.gds > $(LOGS_DIR)/8_gds.log 2>&1 || { tail -20 $(LOGS_DIR)/8_gds.log; exit 1; }
	@grep '^gds:' $(LOGS_DIR)/8_gds.log
	PICTURE_DEF=$(FINAL_DIR)/are.def PICTURE_PNG=$(FINAL_DIR)/are.png PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(LOGS_DIR)/8_picture.log 2>&1 \
	  || { tail -5 $(LOGS_DIR)/8_picture.log; exit 1; }
	@echo "final: picture $(FINAL_DIR)/are.png"

# Routed timing of each mode at both corners
timing: $(REPORTS_DIR)/9_timing.done
$(REPORTS_DIR)/9_timing.done: export FLOW_CORNERS = slow fast
$(REPORTS_DIR)/9_timing.done: $(call stamp,timing)
	@for mode in func shift; do \
	  export TIMING_MODE=$$mode; $(call run_layout,flow/timing.tcl,$(LOGS_DIR)/9_timing_$$mode.log); \
	  grep '^timing:' $(LOGS_DIR)/9_timing_$$mode.log; \
	done
	@touch $@

# Hand-off views from a final database, the one in HANDOFF_SOURCE
# Each timing model is written in a session of its own corner and mode, because with several corners loaded a
# model takes the slow corner's clock to output. The constraints of each mode are written once for each corner, in a
# session of that corner alone, once the port budgets have found their reference registers there as the block's own
# constraints do at that corner, so that they read without the sign-off installation. The slow corner's files keep
# the names are_func.sdc and are_shift.sdc; the others are are_MODE_tt.sdc and are_MODE_ff.sdc.
handoff: $(HANDOFF_DIR)/views.done
$(HANDOFF_DIR)/views.done: $(call stamp,$(HANDOFF_NAME))
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/vt
	@for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%%:*} corner=$${view#*:}; \
	  echo "handoff: parasitics and timing model of $$mode at the $$corner corner"; \
	  export FLOW_CORNERS=$$corner HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode FINAL_DIR=$(HANDOFF_SOURCE); \
	  $(call run_layout,flow/handoff.tcl,$(HANDOFF_LOGS)/9_handoff_$${mode}_$$corner.log); \
	done
	@for mode in func shift; do for corner in slow typical fast; do \
	  echo "handoff: constraints of $$mode at the $$corner corner, written and timed in sessions of that corner"; \
	  export FLOW_CORNERS=$$corner HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC_STEP=write \
	    FINAL_DIR=$(HANDOFF_SOURCE); \
	  $(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/9_handoff_write_sdc_$${mode}_$$corner.log); \
	  export HANDOFF_SDC_STEP=time; \
	  $(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/9_handoff_sdc_$${mode}_$$corner.log); \
	done; done
	@echo "handoff: netlist before the Vt recovery"
	@export FLOW_CORNERS=slow HANDOFF_BEFORE_VT=$(HANDOFF_DIR)/vt/before_vt.v; \
	  $(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_LOGS)/9_handoff_before_vt.log)
	@cp $(HANDOFF_SOURCE)/are.gds $(HANDOFF_DIR)/are.gds
	@echo "handoff: wrote $(HANDOFF_DIR)/are.gds, merged with fill, copied from $(HANDOFF_SOURCE)/are.gds" > $(HANDOFF_LOG)
	@echo "handoff: Vt mix of the routed netlist and leakage at TT and SS before and after the recovery"
	@$(PYTHON) tests/vt_mix.py $(HANDOFF_DIR)/are.v --before $(HANDOFF_DIR)/vt/before_vt.v --macro $(MACRO_MASTER) \
	  --liberty-tt $(call checks_liberty,TT) --liberty-ss $(call checks_liberty,SS) --timer '$(LEAKAGE_TIMER)' \
	  --work $(HANDOFF_DIR)/vt > $(HANDOFF_DIR)/vt/vt_mix.log 2>&1 || { tail -20 $(HANDOFF_DIR)/vt/vt_mix.log; exit 1; }
	@$(PYTHON) flow/handoff_vt.py --netlist $(HANDOFF_DIR)/are.v --vt-mix-log $(HANDOFF_DIR)/vt/vt_mix.log \
	  $(foreach mode,func shift,$(foreach corner,slow typical fast,--timing-log $(HANDOFF_LOGS)/9_handoff_sdc_$(mode)_$(corner).log)) $(addprefix --lef ,$(HANDOFF_LEFS)) \
	  --macro $(MACRO_MASTER) --out $(HANDOFF_DIR)/are_vt_mix.rpt >> $(HANDOFF_LOG) 2>&1 || { tail -20 $(HANDOFF_LOG); exit 1; }
	@grep -h '^handoff: wrote' $(foreach name,$(subst :,_,$(HANDOFF_VIEWS)) $(foreach mode,func shift,\
	  $(foreach corner,slow typical fast,write_sdc_$(mode)_$(corner))) before_vt,\
	  $(HANDOFF_LOGS)/9_handoff_$(name).log) $(HANDOFF_LOG)
	@touch $@

# Check the views: the abstract's pins against the layout's pin shapes, and the timing model in a wrapper against
# the block's own timing (netlist and parasitics), port group by port group, in setup (max) and hold (min) within
# 5 ps. Both modes are compared at SS and FF, the functional mode also at TT, each in a session that reads only that
# corner's Liberty files. Each comparison also reads the stand-alone constraints of its corner, which must give no
# warning.
# The timing model keeps rst_n as a setup check against clk with the clock tree in it, so the reset's bound of one
# core period, which leaves clock latency out, is shown but not compared.
handoff_check_timing = $(PYTHON) tests/handoff/check_timing.py --layout-tool '$(LAYOUT)' --mode $(1) --corner $(2) \
  --lef '$(HANDOFF_LEFS)' --abstract $(HANDOFF_DIR)/are.lef --liberty '$(call checks_liberty,$(3))' \
  --model $(HANDOFF_DIR)/are_$(2)$(if $(filter shift,$(1)),_shift).lib --spef $(HANDOFF_DIR)/are_$(2).spef \
  --netlist $(HANDOFF_DIR)/are.v --sdc $(HANDOFF_DIR)/are_$(1)$(if $(filter-out ss,$(2)),_$(2)).sdc \
  --reference-sdc constraints/are_$(1).sdc \
  --not-compared reset --work $(HANDOFF_DIR)/check

.PHONY: handoff-check
handoff-check: $(HANDOFF_DIR)/views.done
	$(KLAYOUT_PYTHON) tests/handoff/check_pins.py --lef $(HANDOFF_DIR)/are.lef --gds $(HANDOFF_DIR)/are.gds \
	  --core-margin $(CORE_MARGIN)
	@status=0; \
	  $(call handoff_check_timing,func,ss,SS) || status=1; \
	  $(call handoff_check_timing,shift,ss,SS) || status=1; \
	  $(call handoff_check_timing,func,tt,TT) || status=1; \
	  $(call handoff_check_timing,func,ff,FF) || status=1; \
	  $(call handoff_check_timing,shift,ff,FF) || status=1; \
	  exit $$status

# Hold paths of the final layout at one corner, split into their terms, for each group of pins that hold buffers
# serve; the sign-off run's parasitics are read when HOLD_SPEF names them, else the wires are extracted
HOLD_CORNER ?= fast
HOLD_SPEF ?=
HOLD_GROUPS = write_queues_SI shift u_issue.g_side*/SI tracker_SI shift u_tracker.*/SI adder_SI shift u_adder.*/SI \
  egress_SI shift u_egress.*/SI bank_SI shift u_bank*/SI ingress_D func u_ingress.*/D sram_wd_in func */wd_in* \
  sram_addr_in func */addr_in*
.PHONY: hold-paths
hold-paths: $(FINAL_DIR)/are.gds
	@for mode in func shift; do \
	  export FLOW_CORNERS=$(HOLD_CORNER) HOLD_MODE=$$mode HOLD_DB=$(FINAL_DIR)/are.odb HOLD_SPEF=$(HOLD_SPEF) \
	    HOLD_GROUPS='$(HOLD_GROUPS)'; \
	  $(call run_layout,flow/hold_paths.tcl,$(LOGS_DIR)/hold_paths_$${mode}_$(HOLD_CORNER).log); \
	  grep -h '^group:\|^mean:' $(LOGS_DIR)/hold_paths_$${mode}_$(HOLD_CORNER).log; \
	done

# Worst paths at SS by class, placed with ideal clocks, after the clock tree, and routed; PATHS_GRADE times a layout
# against another grade's clock
PATHS_GRADE ?= $(GRADE)
PATHS_COUNT ?= 70000
PATHS_STAGES ?= placed:$(RESULTS_DIR)/3_place.odb routed:$(FINAL_DIR)/are.odb
PATHS_DIR = $(REPORTS_DIR)/paths_$(PATHS_GRADE)
.PHONY: path-classes
path-classes:
	@mkdir -p $(PATHS_DIR)
	@for entry in $(PATHS_STAGES); do \
	  stage=$${entry%%:*}; \
	  export ARE_GRADE=$(PATHS_GRADE) FLOW_CORNERS=slow PATHS_MODE=func PATHS_STAGE=$$stage PATHS_DB=$${entry#*:} \
	    PATHS_COUNT=$(PATHS_COUNT) PATHS_REPORT=$(PATHS_DIR)/$$stage.rpt; \
	  $(call run_layout,flow/path_classes.tcl,$(LOGS_DIR)/paths_$(PATHS_GRADE)_$$stage.log); \
	  $(PYTHON) flow/path_classes.py $(PATHS_DIR)/$$stage.rpt --sram-read $(PATHS_DIR)/$$stage.rpt.sram_read \
	    --label "$(FLOW_BUILD) $$stage at grade $(PATHS_GRADE)" \
	    | tee $(PATHS_DIR)/$$stage.txt || exit 1; \
	done

# Worst port paths of the functional mode at SS in the layout tool's own session, with the corners of PORT_CORNERS
# loaded, to hold the flow's port budgets against the sign-off's
PORT_CORNERS ?= slow fast
PORT_PATHS_NAME = port_paths_$(subst $(space),_,$(PORT_CORNERS))
.PHONY: port-paths
port-paths: $(FINAL_DIR)/are.gds
	@export FLOW_CORNERS='$(PORT_CORNERS)' PORT_PATHS_REPORT=$(REPORTS_DIR)/$(PORT_PATHS_NAME).rpt; \
	  $(call run_layout,flow/port_paths.tcl,$(LOGS_DIR)/$(PORT_PATHS_NAME).log)
	@grep '^ports:' $(LOGS_DIR)/$(PORT_PATHS_NAME).log

# Routing demand of the global route by window, the fullest first, as route guides against the tracks that the
# layer adjustment leaves and the macros do not block
.PHONY: congestion-windows
congestion-windows: $(RESULTS_DIR)/5_1_global_route.odb
	@export CONGESTION_DB=$(RESULTS_DIR)/5_1_global_route.odb CONGESTION_REPORT=$(REPORTS_DIR)/5_1_congestion_windows.txt; \
	  $(call run_layout,flow/congestion_windows.tcl,$(LOGS_DIR)/5_1_congestion_windows.log)
	@grep '^congestion:' $(LOGS_DIR)/5_1_congestion_windows.log

# Picture of the placed layout, drawn by OpenROAD from the DEF, without the supply nets
flow-picture: $(RESULTS_DIR)/3_place.odb
	PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$(FLOW_BUILD)/place.png PICTURE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(LOGS_DIR)/picture.log 2>&1 \
	  || { tail -5 $(LOGS_DIR)/picture.log; exit 1; }
	@echo "picture: $(FLOW_BUILD)/place.png"

# Equivalence of the routed netlist with the RTL, outside CI
routed-equiv: $(FLOW_BUILD)/equiv_routed/proved
$(FLOW_BUILD)/equiv_routed/proved: $(FINAL_DIR)/are.gds
	@rm -f $@
	@mkdir -p $(FLOW_BUILD)/equiv_routed_netlist
	python3 flow/equiv_netlist.py $(addprefix --liberty ,$(EQUIV_LIBS)) $(FINAL_DIR)/are.v \
	  $(FLOW_BUILD)/equiv_routed_netlist/are.v
	$(call run_equiv,$(FLOW_BUILD)/equiv_routed,$(FLOW_BUILD)/synth/stages,$(FLOW_BUILD)/equiv_routed_netlist/are.v)
	@touch $@
