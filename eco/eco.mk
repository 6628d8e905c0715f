# Release 1.3 ECO: REVISION register

# Include this file after flow/flow.mk and tools/checks.mk, whose variables and macros it reads as it is parsed.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/revision_rtl.patch eco/revision_tb.patch
ECO_MAKEFILE := $(firstword $(MAKEFILE_LIST))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(FLOW_RTL))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(SIM_BENCH))
ECO_SIM_RTL := $(addprefix $(ECO_SRC)/,$(SIM_RTL))
ECO_SIM_RUNS ?= $(SIM_RUNS) revision
ECO_NETLIST := $(ECO_BUILD)/synth/are.v

.PHONY: eco-sources eco-design eco-sim eco-sim-base-revision eco-synth eco-gate-revision

$(ECO_STAMPS) $(ECO_BUILD)/logs:
	@mkdir -p $@

# Stamp the inputs of each ECO stage by content, as flow/flow.mk does for the layout stages
define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) flow-force | $(ECO_STAMPS)
	@{ sha256sum $(2); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: eco $(1) inputs changed"; fi
endef

$(eval $(call eco_stamp,sources,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),))
$(eval $(call eco_stamp,design,design.json eco/eco_design.py eco/eco.mk,))
$(eval $(call eco_stamp,synth,$(ECO_RTL) $(FLOW_SDCS) tools/synth.tcl,FLOW_LANES))

# Copy the frozen sources and patch the copies
# A hunk that needs fuzz or lands at an offset fails, because either means that the frozen files are no longer the
# ones that the patch was written against.
eco-sources: $(ECO_RTL) $(ECO_BENCH)
$(ECO_RTL) $(ECO_BENCH) &: $(ECO_STAMPS)/sources.sha
	@echo "eco: copying rtl and tb to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch_file"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch_file > $(ECO_BUILD)/patch.log 2>&1; status=$$?; cat $(ECO_BUILD)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -E 'offset|fuzz|FAILED|Reversed' $(ECO_BUILD)/patch.log; then \
	    echo "eco: FAIL $$patch_file does not apply cleanly"; rm -rf $(ECO_SRC); exit 1; fi; \
	done

# Write the sign-off design description of the ECO
# It is generated from design.json, so that the ECO follows the frozen design's sources, bench and settings.
# The sign-off allows a bench twelve runs, which the frozen design already has, so the patched ahb run reads and
# writes REVISION and the words above it there, and the revision run runs in make eco-sim alone.
eco-design: $(ECO_BUILD)/design.json
$(ECO_BUILD)/design.json: $(ECO_STAMPS)/design.sha $(ECO_RTL) $(ECO_BENCH)
	$(PYTHON) eco/eco_design.py --design design.json --source $(ECO_SRC) --folder rtl --folder tb \
	  --out $@

# Run every bench run on the patched RTL
eco-sim: $(ECO_RTL) $(ECO_BENCH)
	@echo "eco: bench runs on the patched RTL: $(ECO_SIM_RUNS)"
	@$(MAKE) -f $(ECO_MAKEFILE) --no-print-directory sim SIM_DIR=$(ECO_BUILD)/tb SIM_RTL="$(ECO_SIM_RTL)" \
	  SIM_BENCH="$(ECO_BENCH)" SIM_RUNS="$(ECO_SIM_RUNS)" SIM_JOBS=$(SIM_JOBS)

# Run the revision run on the frozen RTL, where 0x24 reads 0, and require it to fail on REVISION
# A failure to build or a crash does not count, only the bench's own verdict on the REVISION value.
ECO_BASE_LOG := $(ECO_BUILD)/base/tb/lanes8/revision.log
eco-sim-base-revision: $(ECO_BENCH)
	@echo "eco: revision run on the frozen RTL, which must fail"
	@rm -f $(ECO_BASE_LOG)
	@if $(MAKE) -f $(ECO_MAKEFILE) --no-print-directory sim-revision SIM_DIR=$(ECO_BUILD)/base/tb \
	    SIM_BENCH="$(ECO_BENCH)" SIM_RUNS=revision SIM_JOBS=$(SIM_JOBS); then \
	  echo "eco: FAIL the revision run passed on the frozen RTL"; exit 1; fi
	@test -f $(ECO_BASE_LOG) || { echo "eco: FAIL the revision run did not run on the frozen RTL"; exit 1; }
	@grep -q '^BENCH FAIL: .*REVISION.*register 24 reads 00000000, expected 00000103' $(ECO_BASE_LOG) \
	  || { echo "eco: FAIL the revision run on the frozen RTL failed without reporting REVISION"; exit 1; }
	@echo "eco: the revision run fails on the frozen RTL as it must"

# Synthesize the patched RTL as the frozen design's synthesis does
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha | $(ECO_BUILD)/logs
	@echo "eco: synthesis of the patched RTL at $(FLOW_LANES) lanes"
	@rm -rf $(ECO_BUILD)/synth/stages
	$(SYNTHESIZE) $(ECO_BUILD)/synth $(FLOW_LANES) $(FLOW_SDC) $(ECO_RTL) > $(ECO_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area\|^worst' $(ECO_BUILD)/synth/results.txt

# Run the revision run on the synthesized netlist of the patched RTL with the kit's cell models
eco-gate-revision: CHECKS_DIR = $(ECO_BUILD)/checks
eco-gate-revision: GATE_BENCH_FILES = $(ECO_NETLIST) $(ECO_SRC)/rtl/are_pkg.sv $(ECO_SRC)/tb/are_tb_if.sv \
  $(ECO_SRC)/tb/are_tb_pkg.sv $(ECO_SRC)/tb/fakeram_256x128.sv $(ECO_SRC)/tb/are_tb.sv
eco-gate-revision: $(ECO_NETLIST) $(ECO_BENCH)
	@$(MAKE) -f $(ECO_MAKEFILE) --no-print-directory $(CHECKS_DIR)/cells.f CHECKS_DIR=$(CHECKS_DIR)
	@mkdir -p $(CHECKS_DIR)/gate_bench
	$(call gate_bench_run,revision,+test=revision)
	@echo "eco: revision run passed on $(ECO_NETLIST)"
