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
# Table of the spare cells that a change in metal uses; empty for a layout without one
CHECK_USED_SPARES ?=
used_spares = $(if $(CHECK_USED_SPARES),--used-spares $(CHECK_USED_SPARES))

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

# Expect exit 2 from a check that cannot read its input, and a given line in its log
define expect_stop
status=0; $(1) > $(2) 2>&1 || status=$$?; \
if [ $$status -ne 2 ]; then cat $(2); echo "$(3): exit $$status where 2 was expected"; exit 1; fi; \
grep -qE '$(4)' $(2) || { cat $(2); echo "$(3): stopped for another reason"; exit 1; }; \
grep -m 5 -E '$(4)' $(2); \
echo "$(3): stopped as expected"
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
	  --layout $(CHECK_LAYOUT_DEF) --utilization $(CHECK_UTILIZATION) $(used_spares)

# Turn every LVT cell into its SLVT twin
check-cells-fails:
	@mkdir -p $(CHECK_DIR)/bad
	sed -E 's/^( *- \S+ \w+_ASAP7_75t_)L /\1SL /' $(CHECK_LAYOUT_DEF) > $(CHECK_DIR)/bad/all_slvt.def
	@$(call expect_miss,HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' python3 scripts/check_cells.py \
	  --floorplan $(CHECK_FLOORPLAN_DEF) --layout $(CHECK_DIR)/bad/all_slvt.def --utilization $(CHECK_UTILIZATION),$(CHECK_DIR)/bad/cells.log,check_cells,^FAIL SLVT share)

# Shift through all 16 chains
check-scan:
	SCAN_SIM='$(SCAN_SIM)' python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan $(used_spares)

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

# Checks of the spare cells that a change in metal uses, each also on a bad input
USED_SPARE_CHECKS := check-spares check-cells-used-spares used-spares-missing-fails used-spares-table-fails \
  check-spares-tie-fails check-spares-net-fails check-scan-used-flop-fails
# Only the derivative carries spares, so its floorplan targets are the default here
CHECK_PLACED_TARGETS ?= dense
.PHONY: used-spare-checks $(USED_SPARE_CHECKS) used-spares-table
used-spare-checks: $(USED_SPARE_CHECKS)

# Stop when no table is named
used-spares-table:
	@test -n "$(CHECK_USED_SPARES)" || { echo "CHECK_USED_SPARES names no table of used spares"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bad

# Spares of the routed layout against their plan and the table
# The chains are left to the scan check, because the trace of the placement check stops at the buffered ports.
check-spares: used-spares-table
	python3 scripts/check_placed.py --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_LAYOUT_DEF) \
	  --targets $(CHECK_PLACED_TARGETS) --no-chains --spares $(used_spares)

# Count the cells without and with the table, which must move exactly its used spares into the shares
check-cells-used-spares: used-spares-table
	HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' python3 scripts/check_cells.py --floorplan $(CHECK_FLOORPLAN_DEF) \
	  --layout $(CHECK_LAYOUT_DEF) --utilization $(CHECK_UTILIZATION) > $(CHECK_DIR)/bad/cells_without_table.log
	HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' python3 scripts/check_cells.py --floorplan $(CHECK_FLOORPLAN_DEF) \
	  --layout $(CHECK_LAYOUT_DEF) --utilization $(CHECK_UTILIZATION) $(used_spares) > $(CHECK_DIR)/bad/cells_with_table.log
	@without=$$(grep -oE '^  [0-9]+ standard cells' $(CHECK_DIR)/bad/cells_without_table.log | grep -oE '[0-9]+'); \
	with=$$(grep -oE '^  [0-9]+ standard cells' $(CHECK_DIR)/bad/cells_with_table.log | grep -oE '[0-9]+'); \
	used=$$(grep -oE '^check_cells: [0-9]+ used spares' $(CHECK_DIR)/bad/cells_with_table.log | grep -oE '[0-9]+'); \
	echo "check_cells: $${without:-none} cells without the table, $${with:-none} with its $${used:-none} used spares"; \
	test -n "$$without" && test -n "$$with" && test -n "$$used" && test "$$used" -gt 0 && test $$((with - without)) -eq "$$used" \
	  || { echo "check_cells: the table did not move its used spares into the shares"; exit 1; }

# Name a spare that no layout of the derivative has
used-spares-missing-fails: used-spares-table
	cp $(CHECK_USED_SPARES) $(CHECK_DIR)/bad/missing_spare.tsv
	printf 'spare_200_buf2_14\tA\tspare_200_tie_net_9\teco2_missing\n' >> $(CHECK_DIR)/bad/missing_spare.tsv
	@$(call expect_miss,HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' python3 scripts/check_cells.py --floorplan $(CHECK_FLOORPLAN_DEF) \
	  --layout $(CHECK_LAYOUT_DEF) --utilization $(CHECK_UTILIZATION) --used-spares $(CHECK_DIR)/bad/missing_spare.tsv,$(CHECK_DIR)/bad/missing_spare.log,check_cells,^FAIL .*spare_200_buf2_14 is not in the layout)

# Drop the last field of the table's last row, then name a table that does not exist
used-spares-table-fails: used-spares-table
	sed '$$ s/\t[^\t]*$$//' $(CHECK_USED_SPARES) > $(CHECK_DIR)/bad/short_row.tsv
	@$(call expect_stop,SCAN_SIM='$(SCAN_SIM)' python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/bad/scan_short_row \
	  --used-spares $(CHECK_DIR)/bad/short_row.tsv,$(CHECK_DIR)/bad/short_row.log,scan_shift,^FAIL scan_shift cannot run: .* has 3 fields)
	@$(call expect_stop,HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' python3 scripts/check_cells.py --floorplan $(CHECK_FLOORPLAN_DEF) \
	  --layout $(CHECK_LAYOUT_DEF) --utilization $(CHECK_UTILIZATION) --used-spares $(CHECK_DIR)/bad/no_table.tsv,$(CHECK_DIR)/bad/no_table.log,check_cells,^FAIL check_cells cannot run: cannot read)

# Put the first used spare's input of the table back on its tie net
tied_row = $(if $(CHECK_USED_SPARES),$(shell awk -F'\t' '$$1 ~ /^spare_/ && $$3 ~ /_tie_net_/ {print $$1, $$2, $$3; exit}' $(CHECK_USED_SPARES)))
tied_spare = $(word 1,$(tied_row))
tied_pin = $(word 2,$(tied_row))
tied_net = $(word 3,$(tied_row))
check-spares-tie-fails: used-spares-table
	@test -n "$(tied_net)" || { echo "check_placed: the table moves no spare input off a tie net"; exit 1; }
	sed -e '/^NETS /,/^END NETS/ s/ ( $(tied_spare) $(tied_pin) )//' -e 's/^\(    - $(tied_net)\) /\1 ( $(tied_spare) $(tied_pin) ) /' \
	  $(CHECK_LAYOUT_DEF) > $(CHECK_DIR)/bad/tied_input.def
	@$(call expect_miss,python3 scripts/check_placed.py --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_DIR)/bad/tied_input.def \
	  --targets $(CHECK_PLACED_TARGETS) --no-chains --spares $(used_spares),$(CHECK_DIR)/bad/tied_input.log,check_placed,^FAIL used spare $(tied_spare) input $(tied_pin) is still on the tie net $(tied_net))
	rm $(CHECK_DIR)/bad/tied_input.def

# Give the first used spare's row a new net that the layout does not use there
check-spares-net-fails: used-spares-table
	awk -F'\t' -v OFS='\t' '!done && $$1 ~ /^spare_/ {$$4 = "eco2_misnamed"; done = 1} 1' $(CHECK_USED_SPARES) > $(CHECK_DIR)/bad/misnamed.tsv
	@$(call expect_miss,python3 scripts/check_placed.py --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_LAYOUT_DEF) \
	  --targets $(CHECK_PLACED_TARGETS) --no-chains --spares --used-spares $(CHECK_DIR)/bad/misnamed.tsv,$(CHECK_DIR)/bad/misnamed.log,check_placed,^FAIL spare_.* the table gives eco2_misnamed)

# List a spare flip-flop as used while it stays out of the chains
CHECK_SPARE_FLOP ?= spare_061_flop_1
check-scan-used-flop-fails: used-spares-table
	cp $(CHECK_USED_SPARES) $(CHECK_DIR)/bad/unchained_flop.tsv
	printf '$(CHECK_SPARE_FLOP)\tD\t-\teco2_unchained\n' >> $(CHECK_DIR)/bad/unchained_flop.tsv
	@$(call expect_miss,SCAN_SIM='$(SCAN_SIM)' python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/bad/scan_flop \
	  --used-spares $(CHECK_DIR)/bad/unchained_flop.tsv,$(CHECK_DIR)/bad/unchained_flop.log,scan_shift,^FAIL used spare flip-flop $(CHECK_SPARE_FLOP) is in no chain)
