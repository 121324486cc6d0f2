# prach detailed route

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_DIR)/global_route.odb
propagate_loaded
set reports $::env(FLOW_DIR)/reports

set_routing_layers -signal M2-M7 -clock M6-M7

# Route on the stored guides from M2 to M7
# Wires on M1 left jogs beside cell pins that made M1 wider than the V0 cut under it (V0.M1.AUX.3), so M1 carries only the cells' own shapes.
detailed_route -output_drc $reports/detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage detail_route
