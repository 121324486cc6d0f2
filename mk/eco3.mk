# Functional ECO 3 on the routed layout of release 1.4: each reset synchronizer takes the assertion of its reset
# at a clock edge as well as the release
# The change is metal-only and uses no spare cell: each synchronizer's flip-flops keep their cells, their
# asynchronous reset pins go to the tie net of their set pins, and the first stage's data pin goes to the reset
# pin's net. The patch goes on top of release 1.4's copy, and the layout stages start from the routed layout that
# make eco2-layout builds.

ECO3 ?= build/eco3
ECO3_SOURCE := $(ECO3)/source
ECO3_FLOW := $(ECO3)/flow
ECO3_STAMPS := $(ECO3_FLOW)/stamps
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO3_RTL = $(addprefix $(ECO3_SOURCE)/,$(RTL))
ECO3_NETLIST := $(ECO3)/synth/prach.v

.PHONY: eco3-source eco3-synth early-eco3 equiv-eco3 eco3-layout eco3-gds eco3-picture eco3-handoff own-checks-eco3

# Copy the sources and apply the patches of releases 1.1 and 1.4, then this change's
eco3-source: $(ECO3)/design.json
$(ECO3)/design.json: $(RTL) $(wildcard sim/*.sv tb/*.sv tests/*.sv) design.json $(ECO3_PATCHES) scripts/eco_design.py
	rm -rf $(ECO3_SOURCE)
	mkdir -p $(ECO3_SOURCE)
	cp -r rtl sim tb tests design.json $(ECO3_SOURCE)/
	for patch in $(ECO3_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO3_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch; \
	done
	python3 scripts/eco_design.py $(ECO3_SOURCE)/design.json $(ECO3_SOURCE) > $@

# Synthesis of the changed RTL with the frozen script: the reference of the equivalence check
$(ECO3_STAMPS)/synth.sha: $(ECO3)/design.json $(SDC_FUNC) tools/synth.tcl FORCE
	@mkdir -p $(ECO3_STAMPS)
	@sha256sum $(ECO3_RTL) $(SDC_FUNC) tools/synth.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco3 synth.sha changed"; fi
eco3-synth: $(ECO3_NETLIST)
$(ECO3_NETLIST): $(ECO3_STAMPS)/synth.sha
	@mkdir -p $(ECO3)/synth
	@echo "synthesis of the changed RTL"
	@$(SYNTH) $(ECO3)/synth $(SDC_FUNC) $(ECO3_RTL) > $(ECO3)/synth/synth.log 2>&1 || { tail -20 $(ECO3)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(ECO3)/synth/synth.log
	@grep -E '^(cells|registers|area)' $(ECO3)/synth/results.rpt

# Sign-off's early check on the synthesized netlist of the changed RTL
early-eco3: $(ECO3_NETLIST) $(ECO3)/design.json
	$(call signoff_logged,signoff/prach_dense_eco3.toml --early $(ECO3_NETLIST),build/signoff/early_prach_dense_eco3.log)

# Equivalence of the ECO layout's netlist with the changed RTL, in two steps
# A direct run of the routed netlist against the RTL ends with no answer, its search for a register relation out
# of budget. The synthesized netlist of the changed RTL is proved against the RTL first, and the routed netlist
# against that netlist; each step claims that every behaviour of its candidate is one of its golden, so the two
# together claim it of the routed netlist against the RTL. The reset is held for 6 ticks: the synchronizer takes
# the pins at the first two, and the 4 after them are the 4 ticks of reset of the runs of earlier releases.
ECO3_EQUIV_NETLIST ?= $(ECO3_FLOW)/final.v
ECO3_EQUIV_ENV = RTL_FILES="$(ECO3_RTL)" LIBERTY="$(SYNTH_REF_LIBS)" EQUIV_RESET_CYCLES=6
equiv-eco3: $(ECO3_NETLIST)
	@$(ECO3_EQUIV_ENV) $(EQUIV) $(ECO3)/equiv_synth $(ECO3_NETLIST) $(ECO3)/synth
	@$(ECO3_EQUIV_ENV) EQUIV_GOLDEN=$(ECO3_NETLIST) $(EQUIV) $(ECO3)/equiv $(ECO3_EQUIV_NETLIST) $(ECO3)/synth scan

# The second step on a copy whose ring synchronizer samples the tie-high net again, as in release 1.4
.PHONY: equiv-eco3-fails
equiv-eco3-fails: $(ECO3_NETLIST)
	@mkdir -p $(ECO3)/equiv_bad
	sed '/u_ring_reset_sync\.stages\[0\]/,/;/ s/\.D(net6088)/.D(net6053)/' $(ECO3_EQUIV_NETLIST) > $(ECO3)/equiv_bad/prach.v
	@test "$$(cmp -l $(ECO3_EQUIV_NETLIST) $(ECO3)/equiv_bad/prach.v | wc -l)" -gt 0 || { echo "equiv-eco3-fails: the copy is unchanged"; exit 1; }
	@status=0; $(ECO3_EQUIV_ENV) EQUIV_GOLDEN=$(ECO3_NETLIST) $(EQUIV) $(ECO3)/equiv_bad/work $(ECO3)/equiv_bad/prach.v \
	  $(ECO3)/synth scan > $(ECO3)/equiv_bad/run.log 2>&1 || status=$$?; \
	tail -3 $(ECO3)/equiv_bad/run.log | cut -c1-300; \
	if [ $$status -eq 0 ] || [ "$$(cat $(ECO3)/equiv_bad/work/status 2>/dev/null)" != 1 ]; then \
	  echo "equiv-eco3-fails: the changed synchronizer was not found unequal"; exit 1; fi; \
	echo "equiv-eco3-fails: caught"

# Layout stages on the routed layout of release 1.4, each from the output of the one before
# Each stage is redone when its inputs' content changes. The stages are those of release 1.4 (mk/eco2.mk) with the
# change table of this release; the wire edits take the new nets' prefix, and this change makes no new net.
ECO3_TABLE := eco/eco3_pins.tsv
ECO3_ENV = FLOW_DIR=$(ECO3_FLOW) ECO3_BASE_DB=$(ECO2_FLOW)/final.odb ECO3_TABLE=$(ECO3_TABLE) FLOW_SDC=$(SDC_FUNC)
ECO3_WIRES = python3 scripts/eco2_wires.py --prefix eco3_

define eco3_stamp
	@mkdir -p $(ECO3_STAMPS) $(ECO3_FLOW)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco3 $(@F) changed"; fi
endef

$(ECO3_STAMPS)/netlist.sha: $(ECO2_FLOW)/final.odb $(ECO3_TABLE) flow/eco3_netlist.tcl FORCE
	$(eco3_stamp)
$(ECO3_FLOW)/eco3_netlist.def: $(ECO3_STAMPS)/netlist.sha
	@echo "eco3 stage netlist"
	$(ECO3_ENV) $(PNR) flow/eco3_netlist.tcl > $(ECO3_FLOW)/eco3_netlist.log 2>&1 || { tail -20 $(ECO3_FLOW)/eco3_netlist.log; exit 1; }
	$(LOG_CHECK) $(ECO3_FLOW)/eco3_netlist.log

$(ECO3_STAMPS)/cut.sha: $(ECO3_FLOW)/eco3_netlist.def $(ECO3_TABLE) scripts/eco2_wires.py FORCE
	$(eco3_stamp)
$(ECO3_FLOW)/eco3_cut.def: $(ECO3_STAMPS)/cut.sha
	@echo "eco3 stage cut"
	$(ECO3_WIRES) cut --def $(ECO3_FLOW)/eco3_netlist.def --table $(ECO3_TABLE) $(addprefix --lef ,$(ECO2_LEFS)) --out $@ \
	  | tee $(ECO3_FLOW)/reports/eco3_cut.rpt

$(ECO3_STAMPS)/route.sha: $(ECO3_FLOW)/eco3_cut.def $(ECO3_TABLE) flow/eco3_route.tcl FORCE
	$(eco3_stamp)
$(ECO3_FLOW)/eco3_route.def: $(ECO3_STAMPS)/route.sha
	@echo "eco3 stage route"
	$(ECO3_ENV) $(PNR) flow/eco3_route.tcl > $(ECO3_FLOW)/eco3_route.log 2>&1 || { tail -30 $(ECO3_FLOW)/eco3_route.log; exit 1; }
	$(LOG_CHECK) $(ECO3_FLOW)/eco3_route.log

$(ECO3_STAMPS)/splice.sha: $(ECO3_FLOW)/eco3_cut.def $(ECO3_FLOW)/eco3_route.def scripts/eco2_wires.py FORCE
	$(eco3_stamp)
$(ECO3_FLOW)/eco3_spliced.def: $(ECO3_STAMPS)/splice.sha
	@echo "eco3 stage splice"
	$(ECO3_WIRES) splice --def $(ECO3_FLOW)/eco3_cut.def --routed $(ECO3_FLOW)/eco3_route.def --taps $(ECO3_FLOW)/eco3_taps.tsv --out $@ \
	  | tee $(ECO3_FLOW)/reports/eco3_splice.rpt

$(ECO3_STAMPS)/final.sha: $(ECO3_FLOW)/eco3_spliced.def flow/eco3_final.tcl $(CORNERS) $(SDC_FUNC) FORCE
	$(eco3_stamp)
$(ECO3_FLOW)/final.odb: $(ECO3_STAMPS)/final.sha
	@echo "eco3 stage final"
	$(ECO3_ENV) $(PNR) flow/eco3_final.tcl > $(ECO3_FLOW)/final.log 2>&1 || { tail -30 $(ECO3_FLOW)/final.log; exit 1; }
	$(LOG_CHECK) $(ECO3_FLOW)/final.log
$(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.v $(ECO3_FLOW)/final.spef: $(ECO3_FLOW)/final.odb

# The nets and layers that the change rerouted, against the routed layout of release 1.4
$(ECO3_FLOW)/reports/masks.rpt: $(ECO3_FLOW)/final.def $(ECO2_FLOW)/final.def scripts/eco2_wires.py
	$(ECO3_WIRES) masks --before $(ECO2_FLOW)/final.def --after $(ECO3_FLOW)/final.def $(addprefix --lef ,$(ECO2_LEFS)) > $@
	@tail -3 $@

# The synthesized netlist of the changed RTL is the reference of the ECO's equivalence check, and the patched copy
# holds the bench that sign-off runs, so the layout target builds both
eco3-layout: $(ECO3_NETLIST) $(ECO3)/design.json $(ECO3_FLOW)/final.odb $(ECO3_FLOW)/reports/masks.rpt
	@cat $(ECO3_FLOW)/reports/final_summary.rpt

# GDS of the ECO layout
eco3-gds: $(ECO3_FLOW)/final.gds
$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/final.odb $(ECO3_FLOW)/final.def scripts/merge_gds.py
	$(GDS_MERGE) --def $(ECO3_FLOW)/final.def --lyt $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --top prach --allow-empty 'fakeram.*' --out $@ > $(ECO3_FLOW)/gds.log 2>&1 \
	  || { cat $(ECO3_FLOW)/gds.log; exit 1; }
	@cat $(ECO3_FLOW)/gds.log

# Hand-off views of the ECO layout and their check against flat timing
ECO3_HANDOFF ?= build/handoff_dense_eco3
eco3-handoff: $(addprefix $(ECO3_FLOW)/final.,odb def v gds spef)
	$(MAKE) handoff view-check HANDOFF_LAYOUT=$(ECO3_FLOW) HANDOFF=$(ECO3_HANDOFF) VIEW_WORK=build/views_dense_eco3 \
	  HANDOFF_SCHEDULE=constraints/clock_offsets_dense.rst

# The project's own checks on the ECO layout, with the parasitics and DRC of its sign-off run; the spares of
# release 1.4 are still in use and are checked against its table
ECO3_CHECKS ?= $(ECO3)/checks
own-checks-eco3: $(ECO3_FLOW)/final.odb $(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.v
	$(MAKE) -f mk/checks.mk checks used-spare-checks macro-pin-windows CHECK_FLOW=$(ECO3_FLOW) CHECK_DIR=$(ECO3_CHECKS) \
	  CHECK_USED_SPARES=$(ECO2_SPARES) CHECK_FLOORPLAN_DEF=$(DENSE)/floorplan.def CHECK_UTILIZATION=64 \
	  CHECK_SCHEDULE=constraints/clock_offsets_dense.rst LOOP_PARASITICS=build/signoff/prach_dense_eco3/parasitics \
	  CHECK_VIOLATIONS=build/signoff/prach_dense_eco3/drc/violations.txt MACRO_PIN_DRC=build/signoff/prach_dense_eco3/drc
	$(MAKE) -f tools/sim.mk test-reset-x-eco ECO_TREE=$(ECO3_SOURCE) SIM_BUILD=build/extras/eco3

# Two more draws of the sign-off DRC windows, with the macro pin checks on each
.PHONY: drc-seeds-eco3
drc-seeds-eco3: $(ECO3_FLOW)/final.gds $(ECO3_FLOW)/final.def $(ECO3)/design.json
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/prach_dense_eco3.toml --only drc --seed $$seed -j $(DRC_CORES) --out build/signoff/drc_dense_eco3_seed$$seed; \
	  $(MAKE) -f mk/checks.mk check-macro-pins macro-pin-windows CHECK_VIOLATIONS=build/signoff/drc_dense_eco3_seed$$seed/drc/violations.txt \
	    MACRO_PIN_DRC=build/signoff/drc_dense_eco3_seed$$seed/drc CHECK_LAYOUT_DEF=$(ECO3_FLOW)/final.def || exit 1; \
	done

# The ECO's abstract against release 1.4's, pin by pin
.PHONY: eco3-abstract-check
eco3-abstract-check:
	python3 scripts/compare_abstracts.py $(ECO2_HANDOFF)/prach.lef $(ECO3_HANDOFF)/prach.lef
