# Functional ECO 2 on the routed derivative of release 1.3: the occasion's antenna mask in its end report
# The change is metal-only. The patch goes on top of release 1.1's copy, and the layout stages start from the
# routed derivative that make dense-layout builds.

ECO2 ?= build/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_FLOW := $(ECO2)/flow
ECO2_STAMPS := $(ECO2_FLOW)/stamps
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_RTL = $(addprefix $(ECO2_SOURCE)/,$(RTL))
ECO2_NETLIST := $(ECO2)/synth/prach.v

.PHONY: eco2-source eco2-synth early-eco2 equiv-eco2 eco2-layout eco2-gds eco2-picture eco2-handoff test-eco2-mutants test-eco2-old-fails

# Copy the sources and apply release 1.1's patches, then this change's
eco2-source: $(ECO2)/design.json
$(ECO2)/design.json: $(RTL) $(wildcard sim/*.sv tb/*.sv tests/*.sv) design.json $(ECO2_PATCHES) scripts/eco_design.py
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl sim tb tests design.json $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO2_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch; \
	done
	python3 scripts/eco_design.py $(ECO2_SOURCE)/design.json $(ECO2_SOURCE) > $@

# Synthesis of the changed RTL with the frozen script: the reference of the equivalence check
$(ECO2_STAMPS)/synth.sha: $(ECO2)/design.json $(SDC_FUNC) tools/synth.tcl FORCE
	@mkdir -p $(ECO2_STAMPS)
	@sha256sum $(ECO2_RTL) $(SDC_FUNC) tools/synth.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco2 synth.sha changed"; fi
eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): $(ECO2_STAMPS)/synth.sha
	@mkdir -p $(ECO2)/synth
	@echo "synthesis of the changed RTL"
	@$(SYNTH) $(ECO2)/synth $(SDC_FUNC) $(ECO2_RTL) > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	$(LOG_CHECK) $(ECO2)/synth/synth.log
	@grep -E '^(cells|registers|area)' $(ECO2)/synth/results.rpt

# Sign-off's early check on the synthesized netlist of the changed RTL
early-eco2: $(ECO2_NETLIST) $(ECO2)/design.json
	$(call signoff_logged,signoff/prach_dense_eco2.toml --early $(ECO2_NETLIST),build/signoff/early_prach_dense_eco2.log)

# Equivalence of the ECO layout's netlist with the changed RTL
ECO2_EQUIV_NETLIST ?= $(ECO2_FLOW)/final.v
equiv-eco2: $(ECO2_NETLIST)
	@RTL_FILES="$(ECO2_RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(ECO2)/equiv $(ECO2_EQUIV_NETLIST) $(ECO2)/synth scan

# Layout stages on the routed derivative, each from the output of the one before
# Each stage is redone when its inputs' content changes. The routed base is the derivative that make dense-layout
# builds in DENSE.
ECO2_SPARES := eco/eco2_spares.tsv
ECO2_ENV = FLOW_DIR=$(ECO2_FLOW) ECO2_BASE_DB=$(DENSE)/final.odb ECO2_SPARES=$(ECO2_SPARES) FLOW_SDC=$(SDC_FUNC)
ECO2_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO2_WIRES = python3 scripts/eco2_wires.py

define eco2_stamp
	@mkdir -p $(ECO2_STAMPS) $(ECO2_FLOW)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco2 $(@F) changed"; fi
endef

$(ECO2_STAMPS)/netlist.sha: $(DENSE)/final.odb $(ECO2_SPARES) flow/eco2_netlist.tcl FORCE
	$(eco2_stamp)
$(ECO2_FLOW)/eco2_netlist.def: $(ECO2_STAMPS)/netlist.sha
	@echo "eco2 stage netlist"
	$(ECO2_ENV) $(PNR) flow/eco2_netlist.tcl > $(ECO2_FLOW)/eco2_netlist.log 2>&1 || { tail -20 $(ECO2_FLOW)/eco2_netlist.log; exit 1; }
	$(LOG_CHECK) $(ECO2_FLOW)/eco2_netlist.log

$(ECO2_STAMPS)/cut.sha: $(ECO2_FLOW)/eco2_netlist.def $(ECO2_SPARES) scripts/eco2_wires.py FORCE
	$(eco2_stamp)
$(ECO2_FLOW)/eco2_cut.def: $(ECO2_STAMPS)/cut.sha
	@echo "eco2 stage cut"
	$(ECO2_WIRES) cut --def $(ECO2_FLOW)/eco2_netlist.def --table $(ECO2_SPARES) $(addprefix --lef ,$(ECO2_LEFS)) --out $@ \
	  | tee $(ECO2_FLOW)/reports/eco2_cut.rpt

$(ECO2_STAMPS)/route.sha: $(ECO2_FLOW)/eco2_cut.def $(ECO2_SPARES) flow/eco2_route.tcl FORCE
	$(eco2_stamp)
$(ECO2_FLOW)/eco2_route.def: $(ECO2_STAMPS)/route.sha
	@echo "eco2 stage route"
	$(ECO2_ENV) $(PNR) flow/eco2_route.tcl > $(ECO2_FLOW)/eco2_route.log 2>&1 || { tail -30 $(ECO2_FLOW)/eco2_route.log; exit 1; }
	$(LOG_CHECK) $(ECO2_FLOW)/eco2_route.log

$(ECO2_STAMPS)/splice.sha: $(ECO2_FLOW)/eco2_cut.def $(ECO2_FLOW)/eco2_route.def scripts/eco2_wires.py FORCE
	$(eco2_stamp)
$(ECO2_FLOW)/eco2_spliced.def: $(ECO2_STAMPS)/splice.sha
	@echo "eco2 stage splice"
	$(ECO2_WIRES) splice --def $(ECO2_FLOW)/eco2_cut.def --routed $(ECO2_FLOW)/eco2_route.def --taps $(ECO2_FLOW)/eco2_taps.tsv --out $@ \
	  | tee $(ECO2_FLOW)/reports/eco2_splice.rpt

$(ECO2_STAMPS)/final.sha: $(ECO2_FLOW)/eco2_spliced.def flow/eco2_final.tcl $(CORNERS) $(SDC_FUNC) FORCE
	$(eco2_stamp)
$(ECO2_FLOW)/final.odb: $(ECO2_STAMPS)/final.sha
	@echo "eco2 stage final"
	$(ECO2_ENV) $(PNR) flow/eco2_final.tcl > $(ECO2_FLOW)/final.log 2>&1 || { tail -30 $(ECO2_FLOW)/final.log; exit 1; }
	$(LOG_CHECK) $(ECO2_FLOW)/final.log
$(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.spef: $(ECO2_FLOW)/final.odb

# The nets and layers that the change rerouted, against the routed base
$(ECO2_FLOW)/reports/masks.rpt: $(ECO2_FLOW)/final.def $(DENSE)/final.def scripts/eco2_wires.py
	$(ECO2_WIRES) masks --before $(DENSE)/final.def --after $(ECO2_FLOW)/final.def $(addprefix --lef ,$(ECO2_LEFS)) > $@
	@tail -3 $@

# The synthesized netlist of the changed RTL is the reference of the ECO's equivalence check, and the patched copy
# holds the bench that sign-off runs, so the layout target builds both
eco2-layout: $(ECO2_NETLIST) $(ECO2)/design.json $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/reports/masks.rpt
	@cat $(ECO2_FLOW)/reports/final_summary.rpt

# GDS of the ECO layout
eco2-gds: $(ECO2_FLOW)/final.gds
$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def scripts/merge_gds.py
	$(GDS_MERGE) --def $(ECO2_FLOW)/final.def --lyt $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --top prach --allow-empty 'fakeram.*' --out $@ > $(ECO2_FLOW)/gds.log 2>&1 \
	  || { cat $(ECO2_FLOW)/gds.log; exit 1; }
	@cat $(ECO2_FLOW)/gds.log

# The routed ECO layout with its used spares framed and the new nets' wires drawn
eco2-picture: $(ECO2_FLOW)/final.def
	FLOW_DEF=$(ECO2_FLOW)/final.def FLOW_IMAGE=$(abspath $(ECO2_FLOW)/final_die.png) FLOW_PICTURE_DIE=1 $(PICTURE) flow/picture.tcl \
	  > $(ECO2_FLOW)/final_die.log 2>&1 || { tail -20 $(ECO2_FLOW)/final_die.log; exit 1; }
	python3 scripts/mark_eco2.py --def $(ECO2_FLOW)/final.def --table $(ECO2_SPARES) --image $(ECO2_FLOW)/final_die.png \
	  --out $(ECO2_FLOW)/final_marked.png --zoom 120,80,247,180 --zoom-out $(ECO2_FLOW)/final_zoom.png
	convert $(ECO2_FLOW)/final_marked.png -resize 640x -colors 64 doc/images/prach_dense_eco2.png
	convert $(ECO2_FLOW)/final_zoom.png -resize 640x -colors 64 doc/images/prach_dense_eco2_path.png

# Hand-off views of the ECO layout and their check against flat timing
ECO2_HANDOFF ?= build/handoff_dense_eco2
eco2-handoff: $(addprefix $(ECO2_FLOW)/final.,odb def v gds spef)
	$(MAKE) handoff view-check HANDOFF_LAYOUT=$(ECO2_FLOW) HANDOFF=$(ECO2_HANDOFF) VIEW_WORK=build/views_dense_eco2 \
	  HANDOFF_SCHEDULE=constraints/clock_offsets_dense.rst

# The project's own checks on the ECO layout, with the parasitics and DRC of its sign-off run, and the checks that
# read its table of used spares, each also on a bad input
ECO2_CHECKS ?= $(ECO2)/checks
.PHONY: own-checks-eco2
own-checks-eco2: $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v
	$(MAKE) -f mk/checks.mk checks used-spare-checks macro-pin-windows CHECK_FLOW=$(ECO2_FLOW) CHECK_DIR=$(ECO2_CHECKS) \
	  CHECK_USED_SPARES=$(ECO2_SPARES) CHECK_FLOORPLAN_DEF=$(DENSE)/floorplan.def CHECK_UTILIZATION=64 \
	  CHECK_SCHEDULE=constraints/clock_offsets_dense.rst LOOP_PARASITICS=build/signoff/prach_dense_eco2/parasitics \
	  CHECK_VIOLATIONS=build/signoff/prach_dense_eco2/drc/violations.txt MACRO_PIN_DRC=build/signoff/prach_dense_eco2/drc
	$(MAKE) -f tools/sim.mk test-reset-x-eco ECO_TREE=$(ECO2_SOURCE) SIM_BUILD=build/extras/eco2

# The ECO's abstract against release 1.3's, pin by pin
# The ECO database is read back from its DEF, which lists the supply nets first, so the abstract writer puts their
# pins first; the check takes the pins in any order and fails on any other difference.
.PHONY: eco2-abstract-check eco2-abstract-check-fails
eco2-abstract-check:
	python3 scripts/compare_abstracts.py $(DENSE_HANDOFF)/prach.lef $(ECO2_HANDOFF)/prach.lef

# Move the end of one VDD strap by 39 nm
eco2-abstract-check-fails:
	@mkdir -p $(ECO2)/bad
	sed '0,/^\( *RECT  [0-9.]* [0-9.]* [0-9.]*\) \([0-9.]*\) ;/s//\1 188.700 ;/' $(ECO2_HANDOFF)/prach.lef > $(ECO2)/bad/moved_strap.lef
	@if python3 scripts/compare_abstracts.py $(DENSE_HANDOFF)/prach.lef $(ECO2)/bad/moved_strap.lef > $(ECO2)/bad/moved_strap.log; then \
	  cat $(ECO2)/bad/moved_strap.log; echo "compare_abstracts passed a moved strap"; exit 1; fi
	grep 'FAIL pin' $(ECO2)/bad/moved_strap.log
	@echo "compare_abstracts caught the moved strap"

# Hand mutants of the end report's mask, each on a fresh copy of the changed sources, against the two runs of the
# end report's mask (end_mask and end_mask_reset). The unchanged copy must pass first. A mutant is caught when a
# run ends in BENCH FAIL, and a build error or runs without a verdict count as not caught.
ECO2_MUTANTS := $(sort $(wildcard tests/faults/eco2_*.patch))
ECO2_MUTANT_DIR ?= build/eco2_mutants
ECO2_MUTANT_RUN ?= +test=end_mask +seed=13;+test=end_mask_reset +seed=14
ECO2_MUTANT_JOBS ?= 7
ECO2_MUTANT_THREADS ?= 2
ECO2_VERDICTS := $(patsubst tests/faults/%.patch,$(ECO2_MUTANT_DIR)/%/verdict,$(ECO2_MUTANTS))

$(ECO2_MUTANT_DIR)/%/verdict: tests/faults/%.patch $(ECO2)/design.json FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/tree
	@cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/sim $(ECO2_SOURCE)/tb $(@D)/tree/
	@echo "mutant $*: patching a copy in $(@D)"
	@if ! patch -d $(@D)/tree -p1 --quiet --no-backup-if-mismatch < $< > $(@D)/patch.log 2>&1; then \
	  echo "no verdict: the patch does not apply" > $@; \
	elif $(MAKE) --no-print-directory -f tools/sim.mk bench-run BENCH_TREE=$(@D)/tree BENCH_DIR=$(@D) \
	  BENCH_PLUSARGS='$(ECO2_MUTANT_RUN)' SIM_THREADS=$(ECO2_MUTANT_THREADS) > $(@D)/make.log 2>&1; then \
	  echo "SURVIVED" > $@; \
	elif grep -q '^BENCH FAIL' $(@D)/run.log 2>/dev/null; then \
	  echo "caught, $$(for log in $(@D)/run_*.log; do echo "$$(basename $$log .log): $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep . || echo 'no verdict')"; done | paste -sd ';' -), first $$(grep -m 1 '^ERROR' $(@D)/run.log)" > $@; \
	else \
	  echo "no verdict: see $(@D)/make.log" > $@; \
	fi
	@echo "mutant $*: $$(cat $@)"

test-eco2-mutants: $(ECO2)/design.json
	@test -n "$(ECO2_MUTANTS)" || { echo "eco2 mutants: none in tests/faults"; exit 1; }
	@echo "eco2 mutants: the unchanged copy with $(ECO2_MUTANT_RUN)"
	$(MAKE) --no-print-directory -f tools/sim.mk bench-run BENCH_TREE=$(ECO2_SOURCE) BENCH_DIR=$(ECO2_MUTANT_DIR)/unchanged \
	  BENCH_PLUSARGS='$(ECO2_MUTANT_RUN)'
	$(MAKE) --no-print-directory -j $(ECO2_MUTANT_JOBS) $(ECO2_VERDICTS)
	@caught=0; missed=0; \
	for verdict in $(ECO2_VERDICTS); do \
	  name=$$(basename $$(dirname $$verdict)); \
	  echo "$$name: $$(cat $$verdict)"; \
	  if grep -q '^caught' $$verdict; then caught=$$((caught + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	echo "eco2 mutants: $$caught caught, $$missed not caught"; \
	test $$missed -eq 0

# The same runs on release 1.1's copy with this change's tests but not its RTL (release 1.3's function), where the
# end reports carry no mask, so each of them must fail
ECO2_OLD := $(ECO2_MUTANT_DIR)/release_1_3
test-eco2-old-fails: $(ECO)/design.json
	rm -rf $(ECO2_OLD)
	mkdir -p $(ECO2_OLD)/tree
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/sim $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $(ECO2_OLD)/tree/
	patch -d $(ECO2_OLD)/tree -p1 --quiet --no-backup-if-mismatch < eco/eco2_tests.patch
	if $(MAKE) --no-print-directory -f tools/sim.mk bench-run BENCH_TREE=$(ECO2_OLD)/tree BENCH_DIR=$(ECO2_OLD) \
	  BENCH_PLUSARGS='$(ECO2_MUTANT_RUN)'; then echo "release 1.3: the runs passed"; exit 1; fi
	@for log in $(ECO2_OLD)/run_*.log; do \
	  grep -q '^BENCH FAIL' $$log || { echo "release 1.3: $$log ends without BENCH FAIL"; exit 1; }; \
	  echo "release 1.3: $$(basename $$log .log): $$(grep '^BENCH FAIL' $$log | tail -1)"; \
	done
	@echo "release 1.3: every run fails, as it must"
