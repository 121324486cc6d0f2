# Functional ECO 1 on the routed layout of release 1.0
# The frozen sources stay as they are; the change is a patch applied to a copy, and the layout starts from build/flow.

ECO ?= build/eco1
ECO_SOURCE := $(ECO)/source
ECO_FLOW := $(ECO)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_NETLIST := $(ECO)/synth/prach.v
ECO_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
ECO_ENV = FLOW_DIR=$(ECO_FLOW) ECO_BASE_DB=$(BUILD)/final.odb ECO_CHANGES=$(ECO)/changes.tsv

.PHONY: eco-source eco-synth eco-layout eco-gds equiv-eco early-eco own-checks-eco drc-seeds-eco

# Copy the sources and apply the patches
eco-source: $(ECO)/design.json
$(ECO)/design.json: $(RTL) $(wildcard sim/*.sv tb/*.sv tests/*.sv) design.json $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl sim tb tests design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@

# Synthesis of the changed RTL, with the frozen design's script
$(ECO_STAMPS)/synth.sha: $(ECO)/design.json $(SDC_FUNC) tools/synth.tcl FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_RTL) $(SDC_FUNC) tools/synth.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco synth.sha changed"; fi
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO)/synth
	@echo "synthesis of the changed RTL"
	@$(SYNTH) $(ECO)/synth $(SDC_FUNC) $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(ECO)/synth/synth.log
	@grep -E '^(cells|registers|area)' $(ECO)/synth/results.rpt

# The difference between the two synthesized netlists, as cells and connections for the routed design
$(ECO)/changes.tsv: $(ECO_NETLIST) $(FLOW_NETLIST) $(BUILD)/final.v $(BUILD)/final.def scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(FLOW_NETLIST) --new $(ECO_NETLIST) --routed $(BUILD)/final.v --def $(BUILD)/final.def \
	  $(addprefix --lib ,$(ECO_LIBS)) --out $@

# Layout stages on the routed database, each from the checkpoint of the one before
# The shift repair and fill stages of the frozen flow run unchanged on the ECO's folder.
define eco_stage
$(ECO_STAMPS)/$(1).sha: $(2) $(3) FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of eco $(1).sha changed"; fi
$(ECO_FLOW)/$(1).odb: $(ECO_STAMPS)/$(1).sha
	@mkdir -p $(ECO_FLOW)/reports
	@echo "eco stage $(1)"
	$(ECO_ENV) $(PNR) $(3) > $(ECO_FLOW)/$(1).log 2>&1 || { tail -30 $(ECO_FLOW)/$(1).log; exit 1; }
	$(LOG_CHECK) $(ECO_FLOW)/$(1).log
endef
$(eval $(call eco_stage,eco1_netlist,$(BUILD)/final.odb $(ECO)/changes.tsv $(KIT),flow/eco1_netlist.tcl))
$(eval $(call eco_stage,eco1_place,$(ECO_FLOW)/eco1_netlist.odb $(KIT),flow/eco1_place.tcl))
$(eval $(call eco_stage,detail_route,$(ECO_FLOW)/eco1_place.odb $(CORNERS) $(SDC_FUNC),flow/eco1_route.tcl))
$(eval $(call eco_stage,eco,$(ECO_FLOW)/detail_route.odb $(ECO)/changes.tsv $(CORNERS) $(SDC_FUNC),flow/eco1_repair.tcl))
$(eval $(call eco_stage,shift_eco,$(ECO_FLOW)/eco.odb $(CORNERS) $(SDC_SHIFT),flow/shift_eco.tcl))
$(eval $(call eco_stage,final,$(ECO_FLOW)/shift_eco.odb $(CORNERS) $(SDC_FUNC),flow/final.tcl))
$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb

eco-layout: $(ECO_FLOW)/final.odb
	@cat $(ECO_FLOW)/reports/eco1_netlist.rpt $(ECO_FLOW)/reports/eco1_place.rpt $(ECO_FLOW)/reports/final_summary.rpt

# GDS of the ECO layout
eco-gds: $(ECO_FLOW)/final.gds
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def scripts/merge_gds.py
	$(GDS_MERGE) --def $(ECO_FLOW)/final.def --lyt $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --top prach --allow-empty 'fakeram.*' --out $@ > $(ECO_FLOW)/gds.log 2>&1 \
	  || { cat $(ECO_FLOW)/gds.log; exit 1; }
	@cat $(ECO_FLOW)/gds.log

# Equivalence of the ECO layout's netlist with the changed RTL
equiv-eco: $(ECO_FLOW)/final.v $(ECO_NETLIST)
	@RTL_FILES="$(ECO_RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(ECO)/equiv $(ECO_FLOW)/final.v $(ECO)/synth scan

# Sign-off's early check on the synthesized netlist of the changed RTL
early-eco: $(ECO_NETLIST) $(ECO)/design.json
	$(call signoff_logged,signoff/prach_eco1.toml --early $(ECO_NETLIST),build/signoff/early_prach_eco1.log)

# The project's own checks on the ECO layout, with sign-off's parasitics and DRC of its level
# The checks' bad inputs are shown on the frozen layout by make own-checks; the scripts are the same.
own-checks-eco: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO)/design.json
	$(MAKE) -f mk/checks.mk checks macro-pin-windows CHECK_FLOW=$(ECO_FLOW) CHECK_DIR=$(ECO)/checks \
	  CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan.def LOOP_PARASITICS=build/signoff/prach_eco1/parasitics \
	  CHECK_VIOLATIONS=build/signoff/prach_eco1/drc/violations.txt MACRO_PIN_DRC=build/signoff/prach_eco1/drc
	$(MAKE) -f tools/sim.mk test-reset-x-eco

# The deck's further draws of windows on the ECO layout, and the macro pins that they hold
drc-seeds-eco: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.def $(ECO)/design.json
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/prach_eco1.toml --only drc --seed $$seed -j $(DRC_CORES) --out build/signoff/drc_eco_seed$$seed; \
	  $(MAKE) -f mk/checks.mk macro-pin-windows MACRO_PIN_DRC=build/signoff/drc_eco_seed$$seed/drc CHECK_LAYOUT_DEF=$(ECO_FLOW)/final.def; \
	done
