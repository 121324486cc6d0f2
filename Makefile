# Sinhalite-PRACH build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
STAMPS := $(BUILD)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/prach_func.sdc
KIT := flow/kit.tcl

export FLOW_DIR := $(BUILD)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_NETLIST := $(BUILD)/synth/prach.v

# Core width and height in um once the outline is frozen; empty sizes it from the netlist
CORE_SIZE ?=
export FLOW_CORE_SIZE := $(CORE_SIZE)

.PHONY: all synth floorplan place picture equiv-synth equiv-placed early check-placed check-placed-fails \
	check-design-files ci-flow ci clean-flow FORCE

all: place picture

# Content stamps
# A stamp is rewritten only when the inputs' content changes, so a touched but equal file redoes nothing.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(STAMPS)/synth.sha: $(RTL) $(SDC_FUNC) tools/synth.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.sha: $(FLOW_NETLIST) $(STAMPS)/core_size flow/floorplan.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/core_size: FORCE
	@mkdir -p $(STAMPS)
	@echo '$(CORE_SIZE)' | cmp -s - $@ || echo '$(CORE_SIZE)' > $@
$(STAMPS)/scan.sha: $(BUILD)/floorplan.odb flow/scan_swap.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/grid.sha: $(BUILD)/scan.odb flow/grid.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/global.sha: $(BUILD)/grid.odb flow/global_place.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/stitched.sha: $(BUILD)/global.odb flow/scan_stitch.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/placed.sha: $(BUILD)/stitched.odb flow/detail_place.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)

# Check that design.json lists every RTL file
check-design-files:
	@listed=$$(printf '%s\n' $(RTL) | sort); present=$$(ls rtl/*.sv | sort); \
	if [ "$$listed" != "$$present" ]; then \
	  echo "design.json and rtl/ differ:"; diff <(echo "$$listed") <(echo "$$present") || true; exit 1; fi; \
	echo "design.json lists all $$(echo "$$present" | wc -l) RTL files"

# Synthesis at the slow corner
synth: $(FLOW_NETLIST)
$(FLOW_NETLIST): $(STAMPS)/synth.sha | check-design-files
	@mkdir -p $(BUILD)/synth
	@echo "synthesis of $(words $(RTL)) RTL files"
	@$(SYNTH) $(BUILD)/synth $(SDC_FUNC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(BUILD)/synth/synth.log
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(BUILD)/synth/results.rpt
	@python3 scripts/count_cells.py $(BUILD)/synth/cells.rpt | tee $(BUILD)/synth/count.txt

# Layout stages, each from the checkpoint of the one before
define layout_stage
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha
	@echo "layout stage $(1)"
	$(PNR) $(2) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
	$(LOG_CHECK) $(BUILD)/$(1).log
endef
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl))
$(eval $(call layout_stage,scan,flow/scan_swap.tcl))
$(eval $(call layout_stage,grid,flow/grid.tcl))
$(eval $(call layout_stage,global,flow/global_place.tcl))
$(eval $(call layout_stage,stitched,flow/scan_stitch.tcl))
$(eval $(call layout_stage,placed,flow/detail_place.tcl))
$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/placed.odb

floorplan: $(BUILD)/grid.odb
place: $(BUILD)/placed.odb
	@cat $(BUILD)/reports/placed_wns.rpt $(BUILD)/reports/placed_cells.rpt

# Picture of the placed layout
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	FLOW_DEF=$(BUILD)/placed.def FLOW_IMAGE=$(abspath $@) $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Equivalence of the synthesized and the placed, scan-stitched netlists with the RTL
equiv-synth: $(FLOW_NETLIST)
	@RTL_FILES="$(RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(BUILD)/equiv/synth $(FLOW_NETLIST) $(BUILD)/synth
equiv-placed: $(BUILD)/placed.v
	@RTL_FILES="$(RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(BUILD)/equiv/placed $(BUILD)/placed.v $(BUILD)/synth scan

# Sign-off's early check of constraints and taps on the placed design
early: $(BUILD)/placed.def
	$(SIGNOFF) run signoff/prach.toml --early $(BUILD)/placed.def

# The placed design against the floorplan and scan targets
check-placed: $(BUILD)/placed.def
	python3 scripts/check_placed.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/placed.def

# Show that the check catches a capture macro turned with its pins away from the engine
check-placed-fails: $(BUILD)/placed.def
	sed -E '/cap_mem_b0p0\.u_macro fakeram/ s/\) FN ;/) N ;/' $(BUILD)/placed.def > $(BUILD)/turned_macro.def
	if python3 scripts/check_placed.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/turned_macro.def > $(BUILD)/turned_macro.log; then \
	  echo "check_placed passed a turned macro"; exit 1; fi
	grep 'FAIL macro cap_mem_b0p0 is N' $(BUILD)/turned_macro.log
	@echo "check_placed caught the turned macro"

# Everything that CI runs on the flow
ci-flow: check-design-files synth place equiv-placed early check-placed check-placed-fails

# The whole CI run; add mutants to the sign-off checks once the testbench passes
SIGNOFF_CI_CHECKS ?= lock,design,bench
ci:
	$(SIGNOFF) run signoff/prach.toml --only $(SIGNOFF_CI_CHECKS)
	python3 model/test_model.py
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(BUILD)

FORCE:
