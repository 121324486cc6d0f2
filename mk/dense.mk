# Derivative prach_dense, release 1.2: the function of release 1.1.1 at 64% starting utilization
# The derivative is a new layout from the ECO's netlist, that is the synthesis of the patched source with the script
# and constraints of release 1.0, through the same flow scripts in a build folder of its own. Each target below runs
# this Makefile again with the derivative's settings; every setting left out keeps release 1.0's value.

DENSE ?= build/dense
# Core width and height in um, frozen from the floorplan script's sizing at 64% (runs/30_dense_floorplan.rst)
DENSE_CORE_SIZE ?=
DENSE_UTILIZATION := 0.64
# Spare cells in the base layers, release 1.3; empty builds release 1.2
DENSE_SPARES ?= 1
DENSE_MAKE = $(MAKE) --no-print-directory BUILD=$(DENSE) FLOW_NETLIST=$(ECO_NETLIST) CORE_SIZE='$(DENSE_CORE_SIZE)' \
  FLOW_UTILIZATION=$(DENSE_UTILIZATION) FLOW_SDC_AFTER_PARASITICS=1 FLOW_PAD_STEP=30 FLOW_SHIFT_SLEW_REPAIR=1 FLOW_SPARES=$(DENSE_SPARES) \
  $(if $(DENSE_SPARES),FLOW_PORT_PAD_CELL=HB1xp67_ASAP7_75t_R FLOW_PORT_PAD_STEP=20) \
  FLOW_RING_PIN_SPAN='0.57 0.65' FLOW_RING_REGION='0.55 0.82 0.66 1.0' ECO=$(ECO)

.PHONY: dense-place dense-route dense-layout dense-gds equiv-dense early-dense-placed \
  check-placed-dense check-placed-dense-fails check-placed-spares-fails own-checks-dense drc-seeds-dense dense-congestion dense-pictures dense-spares-picture dense-handoff

# Through detailed placement, with the placed picture
dense-place: $(ECO_NETLIST)
	$(DENSE_MAKE) place picture

# Through the clock tree and global route
dense-route: $(ECO_NETLIST)
	$(DENSE_MAKE) $(DENSE)/global_route.odb
	@cat $(DENSE)/reports/global_route_summary.rpt

# Through fill, with the routed picture
dense-layout: $(ECO_NETLIST)
	$(DENSE_MAKE) final

dense-gds: $(ECO_NETLIST)
	$(DENSE_MAKE) gds

# Equivalence of the derivative's routed netlist with the patched RTL
equiv-dense: $(ECO_NETLIST)
	$(DENSE_MAKE) $(DENSE)/final.v
	@RTL_FILES="$(ECO_RTL)" LIBERTY="$(SYNTH_REF_LIBS)" $(EQUIV) $(DENSE)/equiv $(DENSE)/final.v $(ECO)/synth scan

# Sign-off's early check on the derivative's placed DEF
early-dense-placed: $(ECO_NETLIST) $(ECO)/design.json
	$(DENSE_MAKE) $(DENSE)/placed.def
	$(call signoff_logged,signoff/prach_dense.toml --early $(DENSE)/placed.def,build/signoff/early_prach_dense.log)

# The placed derivative against its own floorplan targets
check-placed-dense: $(ECO_NETLIST)
	$(DENSE_MAKE) $(DENSE)/placed.def
	python3 scripts/check_placed.py --floorplan $(DENSE)/floorplan.def --placed $(DENSE)/placed.def --targets dense \
	  $(if $(DENSE_SPARES),--spares)

# Show that the derivative's check catches a placement at release 1.0's utilization
check-placed-dense-fails: $(ECO_NETLIST) $(BUILD)/placed.def
	$(DENSE_MAKE) $(DENSE)/placed.def
	if python3 scripts/check_placed.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/placed.def --targets dense \
	  > $(DENSE)/wrong_outline.log; then echo "check_placed passed release 1.0's placement against the derivative's targets"; exit 1; fi
	grep 'FAIL utilization' $(DENSE)/wrong_outline.log
	@echo "check_placed caught the outline of release 1.0"

# Show that the derivative's check catches a placement without its spare cells
check-placed-spares-fails: $(ECO_NETLIST)
	$(DENSE_MAKE) $(DENSE)/placed.def
	grep -v '^ *- spare_' $(DENSE)/placed.def > $(DENSE)/no_spares.def
	if python3 scripts/check_placed.py --floorplan $(DENSE)/floorplan.def --placed $(DENSE)/no_spares.def --targets dense --spares \
	  > $(DENSE)/no_spares.log; then echo "check_placed passed a placement without spare cells"; exit 1; fi
	grep 'FAIL the layout has no spare cells' $(DENSE)/no_spares.log
	@echo "check_placed caught the placement without spare cells"

# The project's own checks on the derivative's layout, with the parasitics and DRC of its sign-off run
own-checks-dense: $(ECO_NETLIST) $(ECO)/design.json
	$(DENSE_MAKE) $(DENSE)/final.odb $(DENSE)/final.def $(DENSE)/final.v
	$(MAKE) -f mk/checks.mk checks macro-pin-windows CHECK_FLOW=$(DENSE) CHECK_DIR=$(DENSE)/checks \
	  CHECK_FLOORPLAN_DEF=$(DENSE)/floorplan.def CHECK_UTILIZATION=64 CHECK_SCHEDULE=constraints/clock_offsets_dense.rst \
	  LOOP_PARASITICS=build/signoff/prach_dense/parasitics \
	  CHECK_VIOLATIONS=build/signoff/prach_dense/drc/violations.txt MACRO_PIN_DRC=build/signoff/prach_dense/drc

# The deck's further draws of windows on the derivative's layout, and the macro pins that they hold
drc-seeds-dense: $(ECO_NETLIST) $(ECO)/design.json
	$(DENSE_MAKE) $(DENSE)/final.gds $(DENSE)/final.def
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/prach_dense.toml --only drc --seed $$seed -j $(DRC_CORES) --out build/signoff/drc_dense_seed$$seed; \
	  $(MAKE) -f mk/checks.mk macro-pin-windows MACRO_PIN_DRC=build/signoff/drc_dense_seed$$seed/drc CHECK_LAYOUT_DEF=$(DENSE)/final.def; \
	done

# Congestion map of the derivative's global route, from its routing guides
dense-congestion: $(ECO_NETLIST)
	$(DENSE_MAKE) $(DENSE)/global_route.odb
	FLOW_DB=$(DENSE)/global_route.odb FLOW_GUIDES=$(DENSE)/global_route.guide $(PNR) flow/congestion_map.tcl > $(DENSE)/congestion.log 2>&1 \
	  || { tail -20 $(DENSE)/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(DENSE)/global_route.guide $(DENSE)/global_route.def -o $(DENSE)/congestion.png

# Pictures of the derivative for the documents, reduced from the placed and routed layouts and the congestion map
dense-pictures: dense-congestion
	$(DENSE_MAKE) $(DENSE)/placed.png $(DENSE)/final.png
	convert $(DENSE)/placed.png -resize 640x -colors 64 doc/images/prach_dense_placed.png
	convert $(DENSE)/final.png -resize 640x -colors 64 doc/images/prach_dense_routed.png
	convert $(DENSE)/congestion.png -resize 640x -colors 64 doc/images/prach_dense_congestion.png
	$(MAKE) --no-print-directory dense-spares-picture

# The placed derivative with its spare-cell islands framed
dense-spares-picture: $(ECO_NETLIST)
	$(DENSE_MAKE) $(DENSE)/placed.def
	FLOW_DEF=$(DENSE)/placed.def FLOW_IMAGE=$(abspath $(DENSE)/placed_die.png) FLOW_PICTURE_DIE=1 $(PICTURE) flow/picture.tcl \
	  > $(DENSE)/placed_die.log 2>&1 || { tail -20 $(DENSE)/placed_die.log; exit 1; }
	python3 scripts/mark_spares.py --def $(DENSE)/placed.def --image $(DENSE)/placed_die.png --out $(DENSE)/placed_spares.png
	convert $(DENSE)/placed_spares.png -resize 640x -colors 64 doc/images/prach_dense_spares.png

# Hand-off views of the derivative and their check against flat timing
DENSE_HANDOFF ?= build/handoff_dense
dense-handoff: $(ECO_NETLIST)
	$(DENSE_MAKE) $(addprefix $(DENSE)/final.,odb def v gds spef)
	$(MAKE) handoff view-check HANDOFF_LAYOUT=$(DENSE) HANDOFF=$(DENSE_HANDOFF) VIEW_WORK=build/views_dense \
	  HANDOFF_SCHEDULE=constraints/clock_offsets_dense.rst
