# Project checks beyond sign-off

include tools/checks.mk

CHECK_FLOW ?= build/flow
CHECK_DIR ?= build/measure

# Latest stage of each input, or the last name when none exists
latest = $(or $(firstword $(wildcard $(foreach stage,$(1),$(CHECK_FLOW)/$(stage)))),$(CHECK_FLOW)/$(lastword $(1)))
CHECK_TREE_DB ?= $(call latest,final.odb eco.odb detail_route.odb global_route.odb post_tree.odb clock_tree.odb)
CHECK_LAYOUT_DEF ?= $(call latest,final.def placed.def)
CHECK_FLOORPLAN_DEF ?= $(CHECK_FLOW)/floorplan.def
CHECK_NETLIST ?= $(call latest,final.v placed.v)
CHECK_SCHEDULE ?= constraints/clock_offsets.rst
CHECK_UTILIZATION ?= 56

# Checks for make signoff to run after the sign-off command
PROJECT_CHECKS := check-clocks check-cells check-scan check-macro-pins check-loops
PROJECT_CHECK_FAILURES := check-clocks-fails check-clocks-annotation-fails check-cells-fails check-scan-fails check-macro-pins-fails check-loops-fails

.PHONY: checks checks-fail $(PROJECT_CHECKS) $(PROJECT_CHECK_FAILURES) macro-pin-windows macro-pin-windows-fails

checks: $(PROJECT_CHECKS)
checks-fail: $(PROJECT_CHECK_FAILURES)

# Expect exit 1 from a check and a given line in its log
# Exit 2 means that the check could not run, which is no proof that it catches the fault.
define expect_miss
status=0; $(1) > $(2) 2>&1 || status=$$?; \
if [ $$status -ne 1 ]; then cat $(2); echo "$(3): exit $$status where 1 was expected"; exit 1; fi; \
grep -qE '$(4)' $(2) || { cat $(2); echo "$(3): failed for another reason"; exit 1; }; \
grep -m 5 -E '$(4)' $(2); \
echo "$(3): caught"
endef

# Clock tree at SS and FF
check-clocks:
	CLOCK_TIMER='$(CLOCK_TIMER)' python3 scripts/check_clocks.py --database $(CHECK_TREE_DB) \
	  --schedule $(CHECK_SCHEDULE) --work $(CHECK_DIR)/clocks

# Ask for an offset over the limit, which no tree can meet
check-clocks-fails:
	@mkdir -p $(CHECK_DIR)/bad
	@printf '%s\n' '======  =======  =======  ======' 'Pins    SS (ps)  FF (ps)  Reason' \
	  '======  =======  =======  ======' '*_mem*  130      130      none' '======  =======  =======  ======' \
	  > $(CHECK_DIR)/bad/offsets.rst
	@$(call expect_miss,CLOCK_TIMER='$(CLOCK_TIMER)' python3 scripts/check_clocks.py --database $(CHECK_TREE_DB) \
	  --schedule $(CHECK_DIR)/bad/offsets.rst --work $(CHECK_DIR)/bad/clocks,$(CHECK_DIR)/bad/clocks.log,check_clocks,^FAIL SS: .*_mem.* offset)

# Drop the parasitics of the net into one SRAM clock pin
CHECK_SPEF ?= $(basename $(CHECK_TREE_DB)).spef
check-clocks-annotation-fails:
	@mkdir -p $(CHECK_DIR)/bad
	python3 scripts/drop_spef_net.py --spef $(CHECK_SPEF) --pin u_fir.u_fir_mem.u_macro/clk --out $(CHECK_DIR)/bad/clock_net_dropped.spef
	@$(call expect_miss,CLOCK_TIMER='$(CLOCK_TIMER)' python3 scripts/check_clocks.py --database $(CHECK_TREE_DB) \
	  --schedule $(CHECK_SCHEDULE) --spef $(CHECK_DIR)/bad/clock_net_dropped.spef --work $(CHECK_DIR)/bad/annotation,$(CHECK_DIR)/bad/annotation.log,check_clocks,^FAIL SS: clock net .* has no full parasitics)
	rm $(CHECK_DIR)/bad/clock_net_dropped.spef

# Hold buffers, SLVT share and starting utilization
check-cells:
	HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' python3 scripts/check_cells.py --floorplan $(CHECK_FLOORPLAN_DEF) \
	  --layout $(CHECK_LAYOUT_DEF) --utilization $(CHECK_UTILIZATION)

# Turn every LVT cell into its SLVT twin
check-cells-fails:
	@mkdir -p $(CHECK_DIR)/bad
	sed -E 's/^( *- \S+ \w+_ASAP7_75t_)L /\1SL /' $(CHECK_LAYOUT_DEF) > $(CHECK_DIR)/bad/all_slvt.def
	@$(call expect_miss,HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' python3 scripts/check_cells.py \
	  --floorplan $(CHECK_FLOORPLAN_DEF) --layout $(CHECK_DIR)/bad/all_slvt.def --utilization $(CHECK_UTILIZATION),$(CHECK_DIR)/bad/cells.log,check_cells,^FAIL SLVT share)

# Shift through all 16 chains
check-scan:
	SCAN_SIM='$(SCAN_SIM)' python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan

# Cut chain 7 from its scan input
# Before the tree the pin feeds the first scan input, after it the port buffer's input, so whichever reads the pin is tied low.
check-scan-fails:
	@mkdir -p $(CHECK_DIR)/bad
	@test "$$(grep -cE '\.(SI|A)\(scan_in\[7\]\)' $(CHECK_NETLIST))" -eq 1 || { echo "check_scan: scan_in[7] feeds no single cell input"; exit 1; }
	sed -E 's/\.(SI|A)\(scan_in\[7\]\)/.\1(1'"'"'b0)/' $(CHECK_NETLIST) > $(CHECK_DIR)/bad/cut_chain.v
	@$(call expect_miss,SCAN_SIM='$(SCAN_SIM)' python3 scripts/scan_shift.py --netlist $(CHECK_DIR)/bad/cut_chain.v \
	  --work $(CHECK_DIR)/bad/scan,$(CHECK_DIR)/bad/scan.log,scan_shift,^  ERROR chain 7 )

# M4 spacing markers of the sign-off deck at the macros' pins
CHECK_VIOLATIONS ?= build/signoff/prach/drc/violations.txt
MACRO_LEFS := $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
check-macro-pins:
	python3 scripts/check_macro_pins.py --violations $(CHECK_VIOLATIONS) --def $(CHECK_LAYOUT_DEF) \
	  $(addprefix --lef ,$(MACRO_LEFS))

# Add a marker in the middle of the core, away from every macro
check-macro-pins-fails:
	@mkdir -p $(CHECK_DIR)/bad
	cat $(CHECK_VIOLATIONS) > $(CHECK_DIR)/bad/violations.txt
	echo 'M4.S.2 140.0 100.0 140.0 100.024' >> $(CHECK_DIR)/bad/violations.txt
	@$(call expect_miss,python3 scripts/check_macro_pins.py --violations $(CHECK_DIR)/bad/violations.txt \
	  --def $(CHECK_LAYOUT_DEF) $(addprefix --lef ,$(MACRO_LEFS)),$(CHECK_DIR)/bad/macro_pins.log,check_macro_pins,^FAIL M4.S.2 marker at 140.000)

# Every connected pin beside a stripe end that a DRC window held whole carries an M4.S.2 marker
MACRO_PIN_DRC ?= build/signoff/prach/drc
macro-pin-windows:
	python3 scripts/macro_pin_windows.py --drc $(MACRO_PIN_DRC) --def $(CHECK_LAYOUT_DEF) $(addprefix --lef ,$(MACRO_LEFS))

# Drop the markers from copies of the windows' reports, which leaves every seen pin clean
macro-pin-windows-fails:
	@rm -rf $(CHECK_DIR)/bad/drc && mkdir -p $(CHECK_DIR)/bad/drc
	cp $(MACRO_PIN_DRC)/violations.txt $(CHECK_DIR)/bad/drc/
	for window in $(MACRO_PIN_DRC)/window*.gds; do ln -s $$(realpath $$window) $(CHECK_DIR)/bad/drc/; done
	for report in $(MACRO_PIN_DRC)/window*.lyrdb; do \
	  sed "s/<category>'\?M4\.S\.2'\?<\/category>/<category>'none'<\/category>/" $$report > $(CHECK_DIR)/bad/drc/$$(basename $$report); done
	@$(call expect_miss,python3 scripts/macro_pin_windows.py --drc $(CHECK_DIR)/bad/drc --def $(CHECK_LAYOUT_DEF) \
	  $(addprefix --lef ,$(MACRO_LEFS)),$(CHECK_DIR)/bad/macro_pin_windows.log,macro_pin_windows,^FAIL .* no M4.S.2 marker)

# One-cycle loops at SS and FF on sign-off's parasitics
LOOP_PARASITICS ?= build/signoff/prach/parasitics
check-loops:
	CLOCK_TIMER='$(CLOCK_TIMER)' python3 scripts/check_loops.py --database $(CHECK_TREE_DB) --sdc constraints/prach_func.sdc \
	  --parasitics $(LOOP_PARASITICS) --work $(CHECK_DIR)/loops

# Ask for more slack than a cycle holds
check-loops-fails:
	@mkdir -p $(CHECK_DIR)/bad
	@$(call expect_miss,CLOCK_TIMER='$(CLOCK_TIMER)' python3 scripts/check_loops.py --database $(CHECK_TREE_DB) \
	  --sdc constraints/prach_func.sdc --parasitics $(LOOP_PARASITICS) --margin 900 --work $(CHECK_DIR)/bad/loops,$(CHECK_DIR)/bad/loops.log,check_loops,^FAIL SS: profile_add setup)
