# ARE metal-only ECO of release 1.3

METAL_ECO_BUILD := build/eco/flow
METAL_ECO_STAMPS := $(METAL_ECO_BUILD)/stamps
METAL_ECO_LOGS := $(METAL_ECO_BUILD)/logs
METAL_ECO_REPORTS := $(METAL_ECO_BUILD)/reports
METAL_ECO_FINAL := $(METAL_ECO_BUILD)/final
METAL_ECO_BASE := $(METAL_ECO_BUILD)/base/are.odb
METAL_ECO_PATCH := eco/revision.tcl
METAL_ECO_FILES := $(addprefix $(METAL_ECO_FINAL)/are.,odb def v gds png) $(METAL_ECO_REPORTS)/spare_assignment.rpt

.PHONY: metal-eco

$(METAL_ECO_STAMPS):
	@mkdir -p $@

# Stamp the ECO's inputs by content, in its own folder
$(eval $(subst $(FLOW_STAMPS),$(METAL_ECO_STAMPS),$(call content_stamp,metal_eco,$(FINAL_DIR)/are.odb \
  $(METAL_ECO_PATCH) flow/metal_eco.tcl flow/metal_eco_timing.tcl flow/gds.py flow/picture.tcl $(LAYOUT_COMMON) \
  $(FLOW_SDCS),MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUSTMENTS)))

# Patch a copy of the routed base on its spare cells, then time the crossing into the read data before and after
# Every output is written from the copy, so the base's own folder is only read.
metal-eco: $(METAL_ECO_FILES)
$(METAL_ECO_FILES): override FLOW_THREADS = 8
$(METAL_ECO_FILES) &: $(METAL_ECO_STAMPS)/metal_eco.sha
	@mkdir -p $(dir $(METAL_ECO_BASE)) $(METAL_ECO_FINAL) $(METAL_ECO_REPORTS) $(METAL_ECO_LOGS)
	cp $(FINAL_DIR)/are.odb $(METAL_ECO_BASE)
	@echo "eco: REVISION on spare cells of $(METAL_ECO_BASE), metal only"
	export METAL_ECO_BASE=$(METAL_ECO_BASE) METAL_ECO_PATCH=$(METAL_ECO_PATCH) METAL_ECO_DIR=$(METAL_ECO_BUILD) \
	  METAL_ECO_LOG=$(METAL_ECO_LOGS)/metal_eco.log; \
	  $(call run_layout,flow/metal_eco.tcl,$(METAL_ECO_LOGS)/metal_eco.log)
	@grep '^eco:' $(METAL_ECO_LOGS)/metal_eco.log
	@for mode in func shift; do for state in before:$(METAL_ECO_BASE) after:$(METAL_ECO_FINAL)/are.odb; do \
	  label=$${state%%:*}; \
	  export TIMING_MODE=$$mode METAL_ECO_TIMING_LABEL=$$label METAL_ECO_TIMING_DB=$${state#*:} \
	    METAL_ECO_TIMING_REPORT=$(METAL_ECO_REPORTS)/crossing_$${mode}_$$label.rpt; \
	  $(call run_layout,flow/metal_eco_timing.tcl,$(METAL_ECO_LOGS)/timing_$${mode}_$$label.log); \
	done; done
	@grep -h '^eco:' $(foreach mode,func shift,$(foreach label,before after,\
	  $(METAL_ECO_LOGS)/timing_$(mode)_$(label).log)) | tee $(METAL_ECO_REPORTS)/crossing.rpt
	@echo "eco: GDS merged from the DEF and the cell layouts"
	$(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_ECO_FINAL)/are.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(FLOW_LEFS) \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
	  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --black-box $(MACRO_MASTER) --out $(METAL_ECO_FINAL)/are.gds > $(METAL_ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(METAL_ECO_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(METAL_ECO_LOGS)/gds.log
	PICTURE_DEF=$(METAL_ECO_FINAL)/are.def PICTURE_PNG=$(METAL_ECO_FINAL)/are.png PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(METAL_ECO_LOGS)/picture.log 2>&1 \
	  || { tail -5 $(METAL_ECO_LOGS)/picture.log; exit 1; }
	@echo "eco: picture $(METAL_ECO_FINAL)/are.png"
