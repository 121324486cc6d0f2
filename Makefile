# Sinhalite-PRACH build

include tools/tools.mk
include tools/checks.mk

SHELL := /bin/bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
STAMPS := $(BUILD)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/prach_func.sdc
SDC_SHIFT := constraints/prach_shift.sdc
KIT := flow/kit.tcl
CORNERS := flow/corners.tcl flow/reports.tcl

export FLOW_DIR := $(BUILD)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_SHIFT_SDC := $(SDC_SHIFT)
export FLOW_NETLIST := $(BUILD)/synth/prach.v

# Core width and height in um, frozen at RTL freeze (run 14); empty sizes it from the netlist
CORE_SIZE ?= 259.308 199.530
export FLOW_CORE_SIZE := $(CORE_SIZE)
# Starting utilization for a core sized from the netlist; empty keeps the floorplan script's 56% of release 1.0
FLOW_UTILIZATION ?=
export FLOW_UTILIZATION
FLOORPLAN_SETTINGS := $(CORE_SIZE)$(if $(FLOW_UTILIZATION), utilization $(FLOW_UTILIZATION))$(if $(FLOW_RING_PIN_SPAN), ring pins $(FLOW_RING_PIN_SPAN))
# A derivative's settings of the later stages, held by a stamp of their own; empty for the release layouts
FLOW_SETTINGS := $(strip $(foreach name,FLOW_RING_REGION FLOW_SDC_AFTER_PARASITICS FLOW_PAD_STEP FLOW_SHIFT_SLEW_REPAIR FLOW_SPARES FLOW_PORT_PAD_CELL FLOW_PORT_PAD_STEP,$(if $($(name)),$(name)=$($(name)))))
SETTINGS_STAMP := $(if $(FLOW_SETTINGS),$(STAMPS)/settings)

.PHONY: all readme-picture synth floorplan place picture equiv-synth equiv-placed equiv-final early check-placed check-placed-fails \
	handoff check-design-files ci ci-tests test-signoff-function test-model test-root-unit test-ring-pair test-reset-x \
	test-faults-own test-reset-skew test-reset-skew-fails test-ring-reset-cut test-ring-reset-cut-fails test-placed-cells test-placed-scan drc-seeds clean-flow clock-tree route final gds own-checks signoff FORCE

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
	@echo '$(FLOORPLAN_SETTINGS)' | cmp -s - $@ || echo '$(FLOORPLAN_SETTINGS)' > $@
$(STAMPS)/settings: FORCE
	@mkdir -p $(STAMPS)
	@echo '$(FLOW_SETTINGS)' | cmp -s - $@ || echo '$(FLOW_SETTINGS)' > $@
$(STAMPS)/scan.sha: $(BUILD)/floorplan.odb flow/scan_swap.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/grid.sha: $(BUILD)/scan.odb flow/grid.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/global.sha: $(BUILD)/grid.odb flow/global_place.tcl $(KIT) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/stitched.sha: $(BUILD)/global.odb flow/scan_stitch.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
# Spare cells go in between stitching and detailed placement where FLOW_SPARES is 1
FLOW_SPARES ?=
export FLOW_SPARES
PLACE_INPUT := $(if $(filter 1,$(FLOW_SPARES)),spares,stitched)
$(STAMPS)/spares.sha: $(BUILD)/stitched.odb flow/spares.tcl $(KIT) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/placed.sha: $(BUILD)/$(PLACE_INPUT).odb flow/detail_place.tcl $(KIT) $(SDC_FUNC) FORCE
	$(stamp)
$(STAMPS)/clock_tree.sha: $(BUILD)/placed.odb flow/clock_tree.tcl flow/clock_balance.tcl $(CORNERS) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/post_tree.sha: $(BUILD)/clock_tree.odb flow/post_tree.tcl $(CORNERS) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/shift_hold.sha: $(BUILD)/post_tree.odb flow/shift_hold.tcl $(CORNERS) $(SDC_SHIFT) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/global_route.sha: $(BUILD)/shift_hold.odb flow/global_route.tcl $(CORNERS) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/detail_route.sha: $(BUILD)/global_route.odb flow/detail_route.tcl $(CORNERS) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/eco.sha: $(BUILD)/detail_route.odb flow/eco.tcl flow/clock_balance.tcl $(CORNERS) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/shift_eco.sha: $(BUILD)/eco.odb flow/shift_eco.tcl $(CORNERS) $(SDC_SHIFT) $(SETTINGS_STAMP) FORCE
	$(stamp)
$(STAMPS)/final.sha: $(BUILD)/shift_eco.odb flow/final.tcl $(CORNERS) $(SDC_FUNC) $(SETTINGS_STAMP) FORCE
	$(stamp)

# Check that design.json lists every RTL file
check-design-files:
	@listed=$$(printf '%s\n' $(RTL) | sort); present=$$(ls rtl/*.sv | sort); \
	if [ "$$listed" != "$$present" ]; then \
	  echo "design.json and rtl/ differ:"; diff <(echo "$$listed") <(echo "$$present") || true; exit 1; fi; \
	echo "design.json lists all $$(echo "$$present" | wc -l) RTL files"

# Synthesis at the slow corner
synth: $(FLOW_NETLIST)
# The derivative's flow takes the ECO's netlist, which mk/eco.mk builds
ifeq ($(FLOW_NETLIST),$(BUILD)/synth/prach.v)
$(FLOW_NETLIST): $(STAMPS)/synth.sha | check-design-files
	@mkdir -p $(BUILD)/synth
	@echo "synthesis of $(words $(RTL)) RTL files"
	@$(SYNTH) $(BUILD)/synth $(SDC_FUNC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(BUILD)/synth/synth.log
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(BUILD)/synth/results.rpt
	@python3 scripts/count_cells.py $(BUILD)/synth/cells.rpt | tee $(BUILD)/synth/count.txt
endif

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
$(eval $(call layout_stage,spares,flow/spares.tcl))
$(eval $(call layout_stage,placed,flow/detail_place.tcl))
$(eval $(call layout_stage,clock_tree,flow/clock_tree.tcl))
$(eval $(call layout_stage,post_tree,flow/post_tree.tcl))
$(eval $(call layout_stage,shift_hold,flow/shift_hold.tcl))
$(eval $(call layout_stage,global_route,flow/global_route.tcl))
$(eval $(call layout_stage,detail_route,flow/detail_route.tcl))
$(eval $(call layout_stage,eco,flow/eco.tcl))
$(eval $(call layout_stage,shift_eco,flow/shift_eco.tcl))
$(eval $(call layout_stage,final,flow/final.tcl))
$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/placed.odb
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

floorplan: $(BUILD)/grid.odb
place: $(BUILD)/placed.odb
	@cat $(BUILD)/reports/placed_wns.rpt $(BUILD)/reports/placed_cells.rpt

clock-tree: $(BUILD)/shift_hold.odb
	@cat $(BUILD)/reports/clock_tree_groups.rpt $(BUILD)/reports/post_tree_summary.rpt $(BUILD)/reports/shift_hold_summary.rpt
route: $(BUILD)/shift_eco.odb
	@cat $(BUILD)/reports/global_route_summary.rpt $(BUILD)/reports/eco_summary.rpt $(BUILD)/reports/shift_eco_summary.rpt
final: $(BUILD)/final.odb $(BUILD)/final.png
	@cat $(BUILD)/reports/final_summary.rpt

# GDS with the kit's cell layouts; the macros have none and stay as their LEF pins
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(ASAP7)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/final.def scripts/merge_gds.py
	$(GDS_MERGE) --def $(BUILD)/final.def --lyt $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --top prach --allow-empty 'fakeram.*' --out $@ > $(BUILD)/gds.log 2>&1 || { cat $(BUILD)/gds.log; exit 1; }
	@cat $(BUILD)/gds.log

# Functional ECO of release 1.1
include mk/eco.mk

# Derivative at 64% starting utilization, release 1.2
include mk/dense.mk
include mk/eco2.mk
include mk/eco3.mk

# Hand-off views for the top level
# Each view has a rule of its own, and the manifest, written last, fails when a view is missing or empty.
# HANDOFF_LAYOUT is the folder of the routed layout (final.odb, .def, .v, .gds and .spef) that they come from.
HANDOFF_LAYOUT ?= $(ECO_FLOW)
HANDOFF ?= build/handoff
VIEW_WORK ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
# Scan shift is modelled at the corners of its setup and hold only
VIEW_SHIFT_CORNERS := SS FF
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),prach_$(corner).lib) $(foreach corner,$(VIEW_SHIFT_CORNERS),prach_shift_$(corner).lib)
HANDOFF_VIEWS := prach.gds prach.odb prach.def prach.lef prach.v prach.spef clock_offsets.rst $(VIEW_MODELS) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),prach_$(mode)_$(corner).sdc))
VIEW_TCL := flow/view_corner.tcl flow/port_slacks.tcl
VIEW_CHECK_INPUTS := $(addprefix $(HANDOFF)/,prach.v prach.spef prach.lef) $(VIEW_WORK)/wrapper.v flow/view_check.tcl $(VIEW_TCL)

.PHONY: handoff-fails view-check view-check-fails view-sdc-fails
handoff: $(HANDOFF)/MANIFEST.tsv
	@column -t -s $$'\t' $<

# Record the layout and hand-off folders
# Every view depends on this file, which changes when either folder does, so that no view of another layout
# is kept because it is newer.
VIEW_FOLDERS := $(abspath $(HANDOFF_LAYOUT)) $(abspath $(HANDOFF))
$(VIEW_WORK)/folders: FORCE
	@mkdir -p $(VIEW_WORK)
	@echo '$(VIEW_FOLDERS)' | cmp -s - $@ || { echo '$(VIEW_FOLDERS)' > $@; echo "views from $(HANDOFF_LAYOUT) into $(HANDOFF)"; }

$(HANDOFF)/MANIFEST.tsv: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --out $@ $(HANDOFF_VIEWS)

# Copies of the routed layout and the offset schedule
# A layout outside the flow's folder is not built here, so a missing file of it stops the hand-off.
$(BUILD)/final.spef: $(BUILD)/final.odb
$(filter-out $(BUILD)/% $(ECO_FLOW)/% $(ECO2_FLOW)/% $(ECO3_FLOW)/%,$(addprefix $(HANDOFF_LAYOUT)/final.,odb def v gds spef)):
	@echo "views: $@ is missing, so $(HANDOFF_LAYOUT) holds no routed layout"; exit 1
$(HANDOFF)/prach.%: $(HANDOFF_LAYOUT)/final.% $(VIEW_WORK)/folders
	@mkdir -p $(HANDOFF)
	cp $< $@
HANDOFF_SCHEDULE ?= constraints/clock_offsets.rst
$(HANDOFF)/clock_offsets.rst: $(HANDOFF_SCHEDULE) $(VIEW_WORK)/folders
	@mkdir -p $(HANDOFF)
	cp $< $@

# Abstract with the supply pins on M9
$(HANDOFF)/prach.lef: $(HANDOFF_LAYOUT)/final.odb $(VIEW_WORK)/folders flow/view_abstract.tcl
	@mkdir -p $(HANDOFF) $(VIEW_WORK)
	@echo "abstract of the routed layout"
	VIEW_LAYOUT=$(HANDOFF_LAYOUT) VIEW_LEF=$@ $(PNR) flow/view_abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	@test -s $@

# Timing models of both modes, one session a mode and corner, from constraints without driving cells
$(VIEW_WORK)/views_%.sdc: constraints/prach_%.sdc
	@mkdir -p $(VIEW_WORK)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@
# Through the model as written, the top times each input's driver into the pin's whole capacitance, which reads
# hold better than flat timing where a pin lies far from its first cell. The hold tables get that excess back
# for the budget's driving cell, measured through the written model and flat with the same stand-alone constraints.
define view_model
$(VIEW_WORK)/raw/$(3): $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef $(VIEW_WORK)/folders $(VIEW_WORK)/views_$(1).sdc \
  flow/views.tcl $(VIEW_TCL)
	@mkdir -p $(VIEW_WORK)/raw
	@echo "timing model of the $(1) mode at $(2)"
	VIEW_LAYOUT=$(HANDOFF_LAYOUT) VIEW_CORNER=$(2) VIEW_SDC=$(VIEW_WORK)/views_$(1).sdc VIEW_LIB=$$@ $(PNR) flow/views.tcl \
	  > $(VIEW_WORK)/model_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_WORK)/model_$(1)_$(2).log; exit 1; }
	$(LOG_CHECK) $(VIEW_WORK)/model_$(1)_$(2).log
	@test -s $$@
$(VIEW_WORK)/arrivals_raw_$(1)_$(2).tsv: $(VIEW_WORK)/raw/$(3) $(VIEW_CHECK_INPUTS) $(HANDOFF)/prach_$(1)_$(2).sdc
	@echo "input drive through the written model of the $(1) mode at $(2)"
	VIEW_CHECK_KIND=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(HANDOFF) VIEW_MODEL=$(VIEW_WORK)/raw/$(3) \
	  VIEW_WRAPPER=$(VIEW_WORK)/wrapper.v VIEW_CHECK_SLACKS=$(VIEW_WORK)/check_raw_$(1)_$(2).tsv VIEW_PORT_ARRIVALS=$$@ \
	  $(PNR) flow/view_check.tcl > $(VIEW_WORK)/check_raw_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_WORK)/check_raw_$(1)_$(2).log; exit 1; }
	$(LOG_CHECK) $(VIEW_WORK)/check_raw_$(1)_$(2).log
$(HANDOFF)/$(3): $(VIEW_WORK)/raw/$(3) $(VIEW_WORK)/arrivals_raw_$(1)_$(2).tsv $(VIEW_WORK)/arrivals_flat_$(1)_$(2).tsv \
  scripts/view_hold_drive.py
	@mkdir -p $(HANDOFF)
	python3 scripts/view_hold_drive.py --model $(VIEW_WORK)/raw/$(3) --through-model $(VIEW_WORK)/arrivals_raw_$(1)_$(2).tsv \
	  --flat $(VIEW_WORK)/arrivals_flat_$(1)_$(2).tsv --out $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,func,$(corner),prach_$(corner).lib)))
$(foreach corner,$(VIEW_SHIFT_CORNERS),$(eval $(call view_model,shift,$(corner),prach_shift_$(corner).lib)))

# Stand-alone constraints, each mode at each corner, read back in a session of their own
# The stem is MODE_CORNER. The read-back must give the slacks that the project's constraints give.
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
$(HANDOFF)/prach_%.sdc: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef $(VIEW_WORK)/folders $(SDC_FUNC) $(SDC_SHIFT) \
  flow/view_sdc.tcl flow/view_sdc_check.tcl $(VIEW_TCL) scripts/compare_slacks.py
	@mkdir -p $(HANDOFF) $(VIEW_WORK)
	@echo "stand-alone constraints of the $(call view_mode,$*) mode at $(call view_corner,$*)"
	VIEW_LAYOUT=$(HANDOFF_LAYOUT) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_PROJECT_SDC=constraints/prach_$(call view_mode,$*).sdc \
	  VIEW_SDC_OUT=$@ VIEW_SLACKS=$(VIEW_WORK)/sdc_$*_project.tsv VIEW_SLACKS_CRPR=$(VIEW_WORK)/sdc_$*_project_crpr.tsv \
	  $(PNR) flow/view_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }
	$(LOG_CHECK) $(VIEW_WORK)/sdc_$*.log
	@if grep -v '^#' $@ | grep -n -E 'source|signoff|reference_pin|at_mean_arrival'; then echo "$@ still needs the sign-off command"; exit 1; fi
	VIEW_LAYOUT=$(HANDOFF_LAYOUT) VIEW_CORNER=$(call view_corner,$*) VIEW_SDC_OUT=$@ VIEW_SLACKS_BACK=$(VIEW_WORK)/sdc_$*_back.tsv \
	  $(PNR) flow/view_sdc_check.tcl > $(VIEW_WORK)/sdc_$*_back.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$*_back.log; exit 1; }
	$(LOG_CHECK) $(VIEW_WORK)/sdc_$*_back.log
	python3 scripts/compare_slacks.py --label "$(call view_mode,$*) $(call view_corner,$*)" --project $(VIEW_WORK)/sdc_$*_project.tsv \
	  --project-crpr $(VIEW_WORK)/sdc_$*_project_crpr.tsv --back $(VIEW_WORK)/sdc_$*_back.tsv

# Show that the manifest fails on a missing view and on an empty model of each mode
handoff-fails: $(HANDOFF)/MANIFEST.tsv
	rm -rf $(VIEW_WORK)/bad_handoff
	mkdir -p $(VIEW_WORK)/bad_handoff
	ln -s $(abspath $(addprefix $(HANDOFF)/,$(filter-out prach.lef prach_FF.lib prach_shift_FF.lib,$(HANDOFF_VIEWS)))) $(VIEW_WORK)/bad_handoff/
	touch $(VIEW_WORK)/bad_handoff/prach_FF.lib $(VIEW_WORK)/bad_handoff/prach_shift_FF.lib
	if python3 scripts/handoff_manifest.py --dir $(VIEW_WORK)/bad_handoff --out $(VIEW_WORK)/bad_handoff/MANIFEST.tsv \
	  $(HANDOFF_VIEWS) > $(VIEW_WORK)/bad_handoff.log; then echo "handoff_manifest passed a missing and an empty view"; exit 1; fi
	grep 'FAIL prach.lef is missing' $(VIEW_WORK)/bad_handoff.log
	grep 'FAIL prach_FF.lib is empty' $(VIEW_WORK)/bad_handoff.log
	grep 'FAIL prach_shift_FF.lib is empty' $(VIEW_WORK)/bad_handoff.log
	@echo "handoff_manifest caught the missing view and the empty models"

# Show that the read-back of the stand-alone constraints catches a misread port budget
# rpt_ready's late input delay at SS is made 20 ps larger, which must cost its setup slack the same.
view-sdc-fails: $(HANDOFF)/prach_func_SS.sdc flow/view_sdc_check.tcl $(VIEW_TCL) scripts/compare_slacks.py
	@mkdir -p $(VIEW_WORK)/bad_sdc
	awk '/^set_input_delay .* -max .*get_ports \{rpt_ready\}/ { $$2 = sprintf("%.3f", $$2 + 20); found = 1 } { print } \
	  END { exit !found }' $(HANDOFF)/prach_func_SS.sdc > $(VIEW_WORK)/bad_sdc/prach_func_SS.sdc
	VIEW_LAYOUT=$(HANDOFF_LAYOUT) VIEW_CORNER=SS VIEW_SDC_OUT=$(VIEW_WORK)/bad_sdc/prach_func_SS.sdc VIEW_SLACKS_BACK=$(VIEW_WORK)/bad_sdc/back.tsv \
	  $(PNR) flow/view_sdc_check.tcl > $(VIEW_WORK)/bad_sdc/back.log 2>&1 || { tail -20 $(VIEW_WORK)/bad_sdc/back.log; exit 1; }
	if python3 scripts/compare_slacks.py --label "func SS, misread budget" --project $(VIEW_WORK)/sdc_func_SS_project.tsv \
	  --project-crpr $(VIEW_WORK)/sdc_func_SS_project_crpr.tsv --back $(VIEW_WORK)/bad_sdc/back.tsv > $(VIEW_WORK)/bad_sdc/compare.log; then \
	  cat $(VIEW_WORK)/bad_sdc/compare.log; echo "compare_slacks passed a misread port budget"; exit 1; fi
	grep 'FAIL rpt_ready setup' $(VIEW_WORK)/bad_sdc/compare.log
	@echo "compare_slacks caught the misread port budget"

# Port timing through each timing model against flat timing of the routed netlist in the same mode
# A check is MODE_CORNER, and each is timed flat and through its model with the same stand-alone constraints.
VIEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),func_$(corner)) $(foreach corner,$(VIEW_SHIFT_CORNERS),shift_$(corner))
view_model_file = $(HANDOFF)/prach_$(if $(filter shift,$(1)),shift_)$(2).lib
$(VIEW_WORK)/wrapper.v: $(HANDOFF)/prach.v scripts/view_wrapper.py
	@mkdir -p $(VIEW_WORK)
	python3 scripts/view_wrapper.py --netlist $< --out $@

define view_check
$(VIEW_WORK)/check_$(1)_$(2)_$(3).tsv: $(VIEW_CHECK_INPUTS) $(HANDOFF)/prach_$(2)_$(3).sdc $(if $(filter model,$(1)),$(call view_model_file,$(2),$(3)))
	@echo "$(1) timing of the $(2) mode at $(3)"
	VIEW_CHECK_KIND=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DIR=$(HANDOFF) VIEW_MODEL=$(call view_model_file,$(2),$(3)) \
	  VIEW_WRAPPER=$(VIEW_WORK)/wrapper.v VIEW_CHECK_SLACKS=$$@ VIEW_PORT_ARRIVALS=$(VIEW_WORK)/arrivals_$(1)_$(2)_$(3).tsv \
	  $(PNR) flow/view_check.tcl > $(VIEW_WORK)/check_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(VIEW_WORK)/check_$(1)_$(2)_$(3).log; exit 1; }
	$(LOG_CHECK) $(VIEW_WORK)/check_$(1)_$(2)_$(3).log
$(VIEW_WORK)/arrivals_$(1)_$(2)_$(3).tsv: $(VIEW_WORK)/check_$(1)_$(2)_$(3).tsv
endef
$(foreach check,$(VIEW_CHECKS),$(foreach kind,flat model,\
  $(eval $(call view_check,$(kind),$(call view_mode,$(check)),$(call view_corner,$(check))))))

view-check: $(foreach check,$(VIEW_CHECKS),$(VIEW_WORK)/check_flat_$(check).tsv $(VIEW_WORK)/check_model_$(check).tsv) scripts/view_compare.py
	python3 scripts/view_compare.py \
	  $(foreach check,$(VIEW_CHECKS),--check $(subst _, ,$(check)) $(VIEW_WORK)/check_flat_$(check).tsv $(VIEW_WORK)/check_model_$(check).tsv) \
	  --out $(VIEW_WORK)/view_check.rst

# Show that the comparison catches an optimistic model of each mode
# The FF function model stands in for SS, and the SS shift model comes with its delay and constraint tables cut by a fifth.
view-check-fails: $(VIEW_WORK)/check_flat_func_SS.tsv $(VIEW_WORK)/check_flat_shift_SS.tsv $(HANDOFF)/prach_FF.lib \
  $(HANDOFF)/prach_shift_SS.lib $(HANDOFF)/prach_shift_SS.sdc $(VIEW_CHECK_INPUTS) scripts/view_compare.py scripts/scale_liberty.py
	VIEW_CHECK_KIND=model VIEW_MODE=func VIEW_CORNER=SS VIEW_DIR=$(HANDOFF) VIEW_MODEL=$(HANDOFF)/prach_FF.lib VIEW_WRAPPER=$(VIEW_WORK)/wrapper.v \
	  VIEW_CHECK_SLACKS=$(VIEW_WORK)/wrong_corner.tsv $(PNR) flow/view_check.tcl > $(VIEW_WORK)/wrong_corner.log 2>&1 || { tail -20 $(VIEW_WORK)/wrong_corner.log; exit 1; }
	if python3 scripts/view_compare.py --check func SS $(VIEW_WORK)/check_flat_func_SS.tsv $(VIEW_WORK)/wrong_corner.tsv > $(VIEW_WORK)/wrong_corner_compare.log; then \
	  echo "view_compare passed the FF model at SS"; exit 1; fi
	grep 'FAIL' $(VIEW_WORK)/wrong_corner_compare.log
	@echo "view_compare caught the FF model at SS"
	python3 scripts/scale_liberty.py --factor 0.8 $(HANDOFF)/prach_shift_SS.lib $(VIEW_WORK)/damaged_shift_SS.lib
	VIEW_CHECK_KIND=model VIEW_MODE=shift VIEW_CORNER=SS VIEW_DIR=$(HANDOFF) VIEW_MODEL=$(VIEW_WORK)/damaged_shift_SS.lib VIEW_WRAPPER=$(VIEW_WORK)/wrapper.v \
	  VIEW_CHECK_SLACKS=$(VIEW_WORK)/damaged_shift.tsv $(PNR) flow/view_check.tcl > $(VIEW_WORK)/damaged_shift.log 2>&1 || { tail -20 $(VIEW_WORK)/damaged_shift.log; exit 1; }
	if python3 scripts/view_compare.py --check shift SS $(VIEW_WORK)/check_flat_shift_SS.tsv $(VIEW_WORK)/damaged_shift.tsv > $(VIEW_WORK)/damaged_shift_compare.log; then \
	  echo "view_compare passed the damaged shift model"; exit 1; fi
	grep 'FAIL' $(VIEW_WORK)/damaged_shift_compare.log
	@echo "view_compare caught the damaged shift model"

# Picture of the routed layout
$(BUILD)/final.png: $(BUILD)/final.odb $(BUILD)/final.def flow/picture.tcl
	FLOW_DEF=$(BUILD)/final.def FLOW_IMAGE=$(abspath $@) $(PICTURE) flow/picture.tcl > $(BUILD)/final_picture.log 2>&1

# README picture, reduced from the routed layout's
readme-picture: doc/images/prach_routed.png
doc/images/prach_routed.png: $(BUILD)/final.png
	convert $< -resize 640x -colors 64 $@

# Picture of the placed layout
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	FLOW_DEF=$(BUILD)/placed.def FLOW_IMAGE=$(abspath $@) $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Equivalence of the synthesized and the placed, scan-stitched netlists with the RTL
equiv-synth: $(FLOW_NETLIST)
	@RTL_FILES="$(RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(BUILD)/equiv/synth $(FLOW_NETLIST) $(BUILD)/synth
equiv-placed: $(BUILD)/placed.v
	@RTL_FILES="$(RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(BUILD)/equiv/placed $(BUILD)/placed.v $(BUILD)/synth scan
equiv-final: $(BUILD)/final.v
	@RTL_FILES="$(RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(BUILD)/equiv/final $(BUILD)/final.v $(BUILD)/synth scan

# Run the sign-off command into a log, print its report, and print its verdict in short
# The verdict line of a partial run counts its passed checks in the form of a test runner's closing line.
define signoff_logged
@mkdir -p $(dir $(2))
@status=0; $(SIGNOFF) run $(1) > $(2) 2>&1 || status=$$?; \
grep -v '^SIGNOFF ' $(2); \
verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(2) | tail -1); \
echo "sign-off verdict: $${verdict:-missing}, log $(2)"; \
exit $$status
endef

# Sign-off's early check of constraints and taps on the placed design
early: $(BUILD)/placed.def
	$(call signoff_logged,signoff/prach.toml --early $(BUILD)/placed.def,build/signoff/early_prach.log)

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

# The tests that CI runs, one make target each, in three lanes side by side
# Sign-off's function checks, the model's self-test, the simulation tests with their deliberate bugs, the flow
# through placement with equivalence and the early check, the placed design's own checks, the derivative's flow
# through placement with its placement check and the early check on its placed DEF, the early check on the
# synthesized netlist of release 1.5's change, the reset skew and ring cut tests on release 1.5 and on 1.4, and
# release 1.4's runs of the end report's mask on release 1.3 and on its 7 hand mutants.
# The lanes share no build folder, and the patched copies that two of them read are made before they start.
CI_LANE_FUNCTION := test-signoff-function
CI_LANE_FLOW := test-model test-root-unit test-ring-pair test-reset-x test-faults-own \
  check-design-files synth place equiv-placed early check-placed check-placed-fails test-placed-cells test-placed-scan \
  test-eco2-old-fails test-eco2-mutants
CI_LANE_ECO := early-eco dense-place check-placed-dense check-placed-dense-fails check-placed-spares-fails \
  early-dense-placed early-eco3 test-reset-skew test-reset-skew-fails test-ring-reset-cut test-ring-reset-cut-fails \
  gatesim-times-fails
CI_TESTS := $(CI_LANE_FUNCTION) $(CI_LANE_FLOW) $(CI_LANE_ECO)
CI_LOGS := build/ci

# Run one lane's tests in turn, each into its own log with its exit status and time
define ci_lane
for test in $(1); do \
  start=$$(date +%s); status=0; \
  $(MAKE) --no-print-directory $$test > $(CI_LOGS)/$$test.log 2>&1 || status=$$?; \
  seconds=$$(($$(date +%s) - start)); \
  echo "$$status $$seconds" > $(CI_LOGS)/$$test.status; \
  echo "ci: $$test finished, exit $$status, $$seconds s"; \
done
endef

# Print every test's log in the order of CI_TESTS, and the count last
ci: tools-present
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory $(ECO)/design.json $(ECO2)/design.json $(ECO3)/design.json > $(CI_LOGS)/sources.log 2>&1 \
	  || { cat $(CI_LOGS)/sources.log; echo "ci: the patched copies were not made"; exit 1; }
	@echo "ci: $(words $(CI_TESTS)) tests in three lanes of $(words $(CI_LANE_FUNCTION)), $(words $(CI_LANE_FLOW)) and $(words $(CI_LANE_ECO))"
	@( $(call ci_lane,$(CI_LANE_FUNCTION)) ) & function=$$!; \
	( $(call ci_lane,$(CI_LANE_FLOW)) ) & flow=$$!; \
	( $(call ci_lane,$(CI_LANE_ECO)) ) & eco=$$!; \
	wait $$function; wait $$flow; wait $$eco; \
	passed=0; failed=0; \
	for test in $(CI_TESTS); do \
	  echo "ci: test $$test"; \
	  cat $(CI_LOGS)/$$test.log 2>/dev/null || echo "ci: no log of $$test"; \
	  status=missing; seconds=0; \
	  if [ -f $(CI_LOGS)/$$test.status ]; then read status seconds < $(CI_LOGS)/$$test.status; fi; \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$test passed in $$seconds s"; \
	  else failed=$$((failed + 1)); echo "ci: $$test FAILED (exit $$status) in $$seconds s"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
ci-tests:
	@echo $(CI_TESTS)

# Sign-off's function checks on three levels side by side, each into its own folder, with their reports in turn
# The mutants run at the newest level alone, which holds every release's RTL change and the newest bench, and take
# most of the cores; make signoff runs them at every level. Of the two changes of the derivative, the later one
# runs, since its patched copy holds release 1.4's patches too. The verdict line of a partial run is printed in
# short, since its count of passed checks reads like the closing line of a test runner.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage
SIGNOFF_CI_NEWEST_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_CORES ?= 2
SIGNOFF_CI_NEWEST_CORES ?= 9
test-signoff-function: $(ECO)/design.json $(ECO3)/design.json
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/prach.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CI_CORES) \
	  --out build/signoff/prach_function > build/signoff/ci_prach.log 2>&1 & base=$$!; \
	$(SIGNOFF) run signoff/prach_eco1.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CI_CORES) \
	  --out build/signoff/prach_eco1_function > build/signoff/ci_prach_eco1.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run signoff/prach_dense_eco3.toml --only $(SIGNOFF_CI_NEWEST_CHECKS) -j $(SIGNOFF_CI_NEWEST_CORES) \
	  --out build/signoff/prach_dense_eco3_function > build/signoff/ci_prach_dense_eco3.log 2>&1 & eco3=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	wait $$eco3 || status=1; \
	for level in prach prach_eco1 prach_dense_eco3; do \
	  checks=$(SIGNOFF_CI_CHECKS); \
	  if [ $$level = prach_dense_eco3 ]; then checks=$(SIGNOFF_CI_NEWEST_CHECKS); fi; \
	  grep -v '^SIGNOFF ' build/signoff/ci_$$level.log; \
	  verdict=$$(grep -o '^SIGNOFF [A-Z]*' build/signoff/ci_$$level.log | tail -1); \
	  echo "$$level: verdict $${verdict:-missing} on $$checks alone, log build/signoff/ci_$$level.log"; \
	done; \
	exit $$status
test-model:
	python3 model/test_model.py
test-root-unit test-ring-pair test-reset-x test-faults-own:
	$(MAKE) -f tools/sim.mk $@
test-reset-skew: $(ECO3)/design.json
	$(MAKE) -f tools/sim.mk $@
test-reset-skew-fails: $(ECO2)/design.json
	$(MAKE) -f tools/sim.mk $@
test-ring-reset-cut: $(ECO3)/design.json
	$(MAKE) -f tools/sim.mk $@
test-ring-reset-cut-fails: $(ECO2)/design.json
	$(MAKE) -f tools/sim.mk $@
test-placed-cells: $(BUILD)/placed.def
	$(MAKE) -f mk/checks.mk check-cells check-cells-fails CHECK_LAYOUT_DEF=$(BUILD)/placed.def
test-placed-scan: $(BUILD)/placed.v
	$(MAKE) -f mk/checks.mk check-scan check-scan-fails CHECK_NETLIST=$(BUILD)/placed.v

clean-flow:
	rm -rf $(BUILD) $(ECO) $(DENSE) $(ECO2) $(ECO3)

# The project's own checks of what sign-off does not measure, on the final layout, each also on a bad input
own-checks: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v
	$(MAKE) -f mk/checks.mk checks checks-fail macro-pin-windows macro-pin-windows-fails CHECK_TREE_DB=$(BUILD)/final.odb \
	  CHECK_LAYOUT_DEF=$(BUILD)/final.def \
	  CHECK_NETLIST=$(BUILD)/final.v CHECK_DIR=$(BUILD)/checks
	$(MAKE) -f tools/sim.mk test-reset-x

# The deck's DRC on other draws of windows, and the macro pins that they hold
DRC_SEEDS ?= 2 3
DRC_CORES ?= 4
drc-seeds: $(BUILD)/final.gds $(BUILD)/final.def
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/prach.toml --only drc --seed $$seed -j $(DRC_CORES) --out build/signoff/drc_seed$$seed; \
	  $(MAKE) -f mk/checks.mk macro-pin-windows MACRO_PIN_DRC=build/signoff/drc_seed$$seed/drc CHECK_LAYOUT_DEF=$(BUILD)/final.def; \
	done

# Rebuild from synthesis to GDS, then run the whole sign-off and the own checks
# The own checks run whatever the verdict, and the target fails when either fails. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
# All five levels are built first, then signed off one after the other with SIGNOFF_CORES each. Side by side they
# ran out of the machine's 47 GB: each run's own process holds 8 to 9.5 GB and each timing session up to 3.4 GB, and
# the system stopped two of three runs at five cores each, and one of two at seven cores each.
# SIGNOFF_ECO_FLAGS, SIGNOFF_DENSE_FLAGS, SIGNOFF_ECO2_FLAGS and SIGNOFF_ECO3_FLAGS go to one level alone.
SIGNOFF_FLAGS ?=
SIGNOFF_ECO_FLAGS ?=
SIGNOFF_DENSE_FLAGS ?=
SIGNOFF_ECO2_FLAGS ?=
SIGNOFF_ECO3_FLAGS ?=
SIGNOFF_CORES ?= 14
SIGNOFF_LEVELS := prach prach_eco1 prach_dense prach_dense_eco2 prach_dense_eco3

# Gate-level run times of a whole sign-off, from the logs that it leaves in build/signoff/LEVEL/gatesim: cycles, wall
# and processor seconds of every run on both netlists. It fails when a run took over GATESIM_LIMIT_S or gave no
# verdict; the sign-off command stops a run after 20 minutes.
GATESIM_LIMIT_S ?= 900
.PHONY: gatesim-times gatesim-times-fails
gatesim-times:
	python3 scripts/gatesim_times.py --limit-s $(GATESIM_LIMIT_S) $(addprefix build/signoff/,$(SIGNOFF_LEVELS))

# A level whose final netlist left one run without a time, as a run stopped at the time-out leaves it
GATESIM_BAD := build/gatesim_bad/level
gatesim-times-fails:
	rm -rf $(GATESIM_BAD)
	mkdir -p $(GATESIM_BAD)/gatesim/synth $(GATESIM_BAD)/gatesim/final
	for netlist in synth final; do for start in seed1 seed2 seed3 ones; do \
	  log=$(GATESIM_BAD)/gatesim/$$netlist/run.test=workload.$$start.log; \
	  printf 'BENCH PASS\nSIGNOFF clock core_clk 0.814000 1000\n- walltime 10.0 s; speed 1 us/s\n- cpu 10.0 s on 1 threads\n' > $$log; \
	  echo "bench" > $$log.cmd; done; done
	python3 scripts/gatesim_times.py --limit-s $(GATESIM_LIMIT_S) $(GATESIM_BAD)
	: > $(GATESIM_BAD)/gatesim/final/run.test=workload.seed2.log
	@if python3 scripts/gatesim_times.py --limit-s $(GATESIM_LIMIT_S) $(GATESIM_BAD); then \
	  echo "gatesim-times passed a run without a verdict"; exit 1; fi
	@echo "gatesim-times failed the run without a verdict, as it must"
signoff:
	$(MAKE) clean-flow
	$(MAKE) gds final
	$(MAKE) eco-layout eco-gds
	$(MAKE) dense-layout dense-gds
	$(MAKE) eco2-layout eco2-gds
	$(MAKE) eco3-layout eco3-gds
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/prach_dense.toml $(SIGNOFF_FLAGS) $(SIGNOFF_DENSE_FLAGS) -j $(SIGNOFF_CORES) > build/signoff/prach_dense.log 2>&1 || status=$$?; \
	$(SIGNOFF) run signoff/prach_dense_eco3.toml $(SIGNOFF_FLAGS) $(SIGNOFF_ECO3_FLAGS) -j $(SIGNOFF_CORES) > build/signoff/prach_dense_eco3.log 2>&1 || status=$$?; \
	$(SIGNOFF) run signoff/prach_dense_eco2.toml $(SIGNOFF_FLAGS) $(SIGNOFF_ECO2_FLAGS) -j $(SIGNOFF_CORES) > build/signoff/prach_dense_eco2.log 2>&1 || status=$$?; \
	$(SIGNOFF) run signoff/prach.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) > build/signoff/prach.log 2>&1 || status=$$?; \
	$(SIGNOFF) run signoff/prach_eco1.toml $(SIGNOFF_FLAGS) $(SIGNOFF_ECO_FLAGS) -j $(SIGNOFF_CORES) > build/signoff/prach_eco1.log 2>&1 || status=$$?; \
	for level in $(SIGNOFF_LEVELS); do cat build/signoff/$$level.log; done; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) own-checks-dense || status=1; \
	$(MAKE) own-checks-eco2 || status=1; \
	$(MAKE) own-checks-eco3 || status=1; \
	exit $$status

FORCE:
