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

.PHONY: eco2-source eco2-synth early-eco2 equiv-eco2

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
