# Simulator commands of the ring pair and reset tests

SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_BUILD := build/extras
SIM_FAULTS := $(SIM_BUILD)/faults

.PHONY: test-root-unit test-ring-pair test-reset-x test-reset-x-eco test-faults-own sim-fault-ring-verilator sim-fault-ring-poppy sim-fault-reset sim-fault-root bench-run test-reset-skew test-reset-skew-fails test-ring-reset-cut test-ring-reset-cut-fails

# List the sources of a tree, package first
define sim_sources
mkdir -p $(2)
{ echo $(1)/rtl/prach_pkg.sv; ls $(1)/rtl/*.sv | grep -v '/prach_pkg\.sv$$'; ls $(1)/sim/*.sv; } > $(2)/files.f
endef

# Run the ring pair in Verilator, then in Poppy
define ring_pair_verilator
@echo "ring pair: Verilator build in $(2)"
verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module ring_pair_tb \
  --Mdir $(2)/verilator -f $(2)/files.f $(1)/tests/ring_pair_tb.sv > $(2)/verilator_build.log 2>&1 \
  || { tail -20 $(2)/verilator_build.log; exit 1; }
$(2)/verilator/Vring_pair_tb > $(2)/verilator.log 2>&1 || { cat $(2)/verilator.log; exit 1; }
cat $(2)/verilator.log
grep -q '^RING PAIR PASS' $(2)/verilator.log
endef

define ring_pair_poppy
@echo "ring pair: Poppy, seed $(SIM_SEED)"
poppy sim -f $(2)/files.f $(1)/tests/ring_pair_tb.sv --top ring_pair_tb --timescale 1ns/1ps \
  --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(2)/poppy.log 2>&1 || { cat $(2)/poppy.log; exit 1; }
cat $(2)/poppy.log
grep -q '^RING PAIR PASS' $(2)/poppy.log
endef

# Run the reset test in four states from unknown
define reset_x_poppy
@echo "reset x: Poppy four-state, seed $(SIM_SEED)"
poppy sim -f $(2)/files.f $(1)/tests/reset_x_tb.sv --top reset_x_tb --timescale 1ns/1ps \
  --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(2)/poppy.log 2>&1 || { cat $(2)/poppy.log; exit 1; }
cat $(2)/poppy.log
grep -q '^RESET X PASS' $(2)/poppy.log
endef

# Run the root parameter unit against the root spectrum, in Verilator and in Poppy
define root_unit
@mkdir -p $(2)
@echo "root unit: Verilator build in $(2)"
verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module prach_correlator_root_tb \
  --Mdir $(2)/verilator $(1)/rtl/prach_pkg.sv $(1)/rtl/prach_correlator_root.sv tb/prach_correlator_root_tb.sv \
  > $(2)/verilator_build.log 2>&1 || { tail -20 $(2)/verilator_build.log; exit 1; }
$(2)/verilator/Vprach_correlator_root_tb > $(2)/verilator.log 2>&1 || { tail -20 $(2)/verilator.log; exit 1; }
tail -3 $(2)/verilator.log
grep -q '^ROOT UNIT PASS' $(2)/verilator.log
@echo "root unit: Poppy, seed $(SIM_SEED)"
poppy sim $(1)/rtl/prach_pkg.sv $(1)/rtl/prach_correlator_root.sv tb/prach_correlator_root_tb.sv --top prach_correlator_root_tb \
  --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(2)/poppy.log 2>&1 \
  || { tail -20 $(2)/poppy.log; exit 1; }
tail -3 $(2)/poppy.log
grep -q '^ROOT UNIT PASS' $(2)/poppy.log
endef

test-root-unit:
	$(call root_unit,.,$(SIM_BUILD)/root_unit)

test-ring-pair:
	$(call sim_sources,.,$(SIM_BUILD)/ring_pair)
	$(call ring_pair_verilator,.,$(SIM_BUILD)/ring_pair)
	$(call ring_pair_poppy,.,$(SIM_BUILD)/ring_pair)

test-reset-x:
	$(call sim_sources,.,$(SIM_BUILD)/reset_x)
	$(call reset_x_poppy,.,$(SIM_BUILD)/reset_x)

# The same test on the patched copy of the ECO
ECO_TREE ?= build/eco1/source
test-reset-x-eco:
	test -d $(ECO_TREE)/rtl
	$(call sim_sources,$(ECO_TREE),$(SIM_BUILD)/reset_x_eco)
	$(call reset_x_poppy,$(ECO_TREE),$(SIM_BUILD)/reset_x_eco)

# Copy the tree and apply one deliberate bug
define faulty_tree
@echo "fault $(1): patching a copy in $(SIM_FAULTS)/$(1)"
rm -rf $(SIM_FAULTS)/$(1)
mkdir -p $(SIM_FAULTS)/$(1)/tree
cp -r rtl sim tests $(SIM_FAULTS)/$(1)/tree/
patch -d $(SIM_FAULTS)/$(1)/tree -p1 --quiet --no-backup-if-mismatch < tests/faults/$(1).patch
$(call sim_sources,$(SIM_FAULTS)/$(1)/tree,$(SIM_FAULTS)/$(1))
endef

# Expect a run to fail on its own check, not on a build error
define expect_failure
if $(MAKE) --no-print-directory -f tools/sim.mk $(2) > $(SIM_FAULTS)/$(1)/run.log 2>&1; then \
  cat $(SIM_FAULTS)/$(1)/run.log; echo "fault $(1): the test passed"; exit 1; fi
grep '$(3)' $(SIM_FAULTS)/$(1)/run.log || { tail -30 $(SIM_FAULTS)/$(1)/run.log; echo "fault $(1): no test failure seen"; exit 1; }
grep -m 4 -E '$(4)' $(SIM_FAULTS)/$(1)/run.log || { echo "fault $(1): failed for another reason"; exit 1; }
@echo "fault $(1): caught"
endef

sim-fault-ring-verilator:
	$(call ring_pair_verilator,$(SIM_FAULTS)/ring_any_hop_count/tree,$(SIM_FAULTS)/ring_any_hop_count)
sim-fault-ring-poppy:
	$(call ring_pair_poppy,$(SIM_FAULTS)/ring_any_hop_count/tree,$(SIM_FAULTS)/ring_any_hop_count)
sim-fault-root:
	$(call root_unit,$(SIM_FAULTS)/root_scale_inverted/tree,$(SIM_FAULTS)/root_scale_inverted)
sim-fault-reset:
	$(call reset_x_poppy,$(SIM_FAULTS)/report_valid_no_reset/tree,$(SIM_FAULTS)/report_valid_no_reset)

test-faults-own:
	$(call faulty_tree,ring_any_hop_count)
	$(call expect_failure,ring_any_hop_count,sim-fault-ring-verilator,^RING PAIR FAIL,^ERROR.*link: frame)
	$(call expect_failure,ring_any_hop_count,sim-fault-ring-poppy,^RING PAIR FAIL,^ERROR.*link: frame)
	$(call faulty_tree,report_valid_no_reset)
	$(call expect_failure,report_valid_no_reset,sim-fault-reset,^RESET X FAIL,ns: rpt_valid is)
	$(call faulty_tree,root_scale_inverted)
	$(call expect_failure,root_scale_inverted,sim-fault-root,root unit test failed,(ERROR|Error|error))

# Build the top-level testbench of a tree in Verilator, as the sign-off bench does, and run it once for each run
# of BENCH_PLUSARGS (runs separated by ';') from the project's root, where it reads tests/cases. Every run is
# made, each into run_N.log, and run.log holds them all in turn. The target passes when every run's last verdict
# is BENCH PASS; a run without a verdict fails it.
BENCH_TREE ?= build/eco2/source
BENCH_DIR ?= $(SIM_BUILD)/bench
BENCH_PLUSARGS ?= +test=end_mask +seed=13;+test=end_mask_reset +seed=14
BENCH_PERIOD_NS ?= 0.8138
bench-run:
	test -d $(BENCH_TREE)/rtl
	$(call sim_sources,$(BENCH_TREE),$(BENCH_DIR))
	@echo "bench: Verilator build of $(BENCH_TREE) in $(BENCH_DIR)"
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module prach_tb \
	  --Mdir $(BENCH_DIR)/verilator -f $(BENCH_DIR)/files.f $(BENCH_TREE)/tb/prach_tb.sv > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator_build.log; exit 1; }
	@rm -f $(BENCH_DIR)/run.log $(BENCH_DIR)/run_*.log
	@echo '$(BENCH_PLUSARGS)' | tr ';' '\n' | sed '/^ *$$/d' > $(BENCH_DIR)/runs.txt
	@runs=0; status=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); log=$(BENCH_DIR)/run_$$runs.log; \
	  echo "bench: run $$runs: $$args"; \
	  if $(BENCH_DIR)/verilator/Vprach_tb $$args +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; then code=0; \
	  else code=$$?; fi; \
	  grep -m 4 '^ERROR' $$log || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ]; then echo "bench: run $$runs: BENCH PASS"; \
	  elif [ "$$verdict" = "BENCH PASS" ]; then echo "bench: run $$runs: BENCH PASS but exit code $$code"; status=1; \
	  elif [ -n "$$verdict" ]; then echo "bench: run $$runs: $$verdict"; status=1; \
	  else tail -20 $$log; echo "bench: run $$runs: no verdict"; status=1; fi; \
	  cat $$log >> $(BENCH_DIR)/run.log; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$runs -eq 0 ]; then echo "bench: no run given"; exit 1; fi; \
	exit $$status

# Run the reset skew test in Poppy on a copy of a tree whose ring node sees its reset late on some registers. The
# run is shown as it goes, and the target passes on the test's own pass line alone.
SKEW_TREE ?= build/eco3/source
SKEW_DIR ?= $(SIM_BUILD)/reset_skew
test-reset-skew:
	test -d $(SKEW_TREE)/rtl
	@echo "reset skew: patching a copy of $(SKEW_TREE) in $(SKEW_DIR)"
	rm -rf $(SKEW_DIR)
	mkdir -p $(SKEW_DIR)/tree
	cp -r $(SKEW_TREE)/rtl $(SKEW_TREE)/sim $(SKEW_DIR)/tree/
	patch -d $(SKEW_DIR)/tree -p1 --quiet --no-backup-if-mismatch < tests/skew/ring_node_late_reset.patch
	$(call sim_sources,$(SKEW_DIR)/tree,$(SKEW_DIR))
	@echo "reset skew: Poppy, seed $(SIM_SEED)"
	{ poppy sim -f $(SKEW_DIR)/files.f tests/reset_skew_tb.sv --top reset_skew_tb --timescale 1ns/1ps \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) 2>&1; echo $$? > $(SKEW_DIR)/status; } \
	  | tee $(SKEW_DIR)/poppy.log
	grep -q '^RESET SKEW PASS' $(SKEW_DIR)/poppy.log
	test "$$(cat $(SKEW_DIR)/status)" = 0

# The same test on release 1.4, whose reset synchronizers assert at once, must fail on both cases for its own reason
SKEW_OLD_TREE ?= build/eco2/source
SKEW_OLD_DIR := $(SIM_BUILD)/reset_skew_old
test-reset-skew-fails:
	test -d $(SKEW_OLD_TREE)/rtl
	mkdir -p $(SKEW_OLD_DIR)
	@echo "reset skew: expecting a failure on $(SKEW_OLD_TREE)"
	if $(MAKE) --no-print-directory -f tools/sim.mk test-reset-skew SKEW_TREE=$(SKEW_OLD_TREE) SKEW_DIR=$(SKEW_OLD_DIR)/run \
	  SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) > $(SKEW_OLD_DIR)/run.log 2>&1; then \
	  cat $(SKEW_OLD_DIR)/run.log; echo "reset skew: the test passed on $(SKEW_OLD_TREE)"; exit 1; fi
	grep '^RESET SKEW FAIL' $(SKEW_OLD_DIR)/run.log || { tail -30 $(SKEW_OLD_DIR)/run.log; echo "reset skew: no test failure seen"; exit 1; }
	grep -m 4 '^ERROR.*configuration: the strobe took a torn set' $(SKEW_OLD_DIR)/run.log \
	  || { echo "reset skew: case 1 did not fail on a torn set"; exit 1; }
	grep -m 4 -E '^ERROR.*ring output: byte [0-9]+ of the frame is' $(SKEW_OLD_DIR)/run.log \
	  || { echo "reset skew: case 2 did not fail on a forwarded byte"; exit 1; }
	@echo "reset skew: caught on $(SKEW_OLD_TREE), both cases"

# Run the ring cut test in Poppy on a tree's ring node and reset synchronizer, shown as it goes
CUT_TREE ?= build/eco3/source
CUT_DIR ?= $(SIM_BUILD)/ring_reset_cut
test-ring-reset-cut:
	test -d $(CUT_TREE)/rtl
	$(call sim_sources,$(CUT_TREE),$(CUT_DIR))
	@echo "ring cut: Poppy on $(CUT_TREE), seed $(SIM_SEED)"
	{ poppy sim -f $(CUT_DIR)/files.f tests/ring_reset_cut_tb.sv --top ring_reset_cut_tb --timescale 1ns/1ps \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) 2>&1; echo $$? > $(CUT_DIR)/status; } \
	  | tee $(CUT_DIR)/poppy.log
	grep -q '^RING CUT PASS' $(CUT_DIR)/poppy.log
	test "$$(cat $(CUT_DIR)/status)" = 0

# The same test on release 1.4, whose node takes the reset at the first edge, must fail on the bytes forwarded
CUT_OLD_TREE ?= build/eco2/source
CUT_OLD_DIR := $(SIM_BUILD)/ring_reset_cut_old
test-ring-reset-cut-fails:
	test -d $(CUT_OLD_TREE)/rtl
	mkdir -p $(CUT_OLD_DIR)
	@echo "ring cut: expecting a failure on $(CUT_OLD_TREE)"
	if $(MAKE) --no-print-directory -f tools/sim.mk test-ring-reset-cut CUT_TREE=$(CUT_OLD_TREE) CUT_DIR=$(CUT_OLD_DIR)/run \
	  SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) > $(CUT_OLD_DIR)/run.log 2>&1; then \
	  cat $(CUT_OLD_DIR)/run.log; echo "ring cut: the test passed on $(CUT_OLD_TREE)"; exit 1; fi
	grep '^RING CUT FAIL' $(CUT_OLD_DIR)/run.log || { tail -30 $(CUT_OLD_DIR)/run.log; echo "ring cut: no test failure seen"; exit 1; }
	grep -m 4 -E '^ERROR .*: pin low at byte [0-9]+: [0-9]+ bytes forwarded, expected' $(CUT_OLD_DIR)/run.log \
	  || { echo "ring cut: no cut frame of the wrong length"; exit 1; }
	@echo "ring cut: caught on $(CUT_OLD_TREE)"
