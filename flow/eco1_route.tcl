# Incremental detailed routing of the change

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_DIR)/eco1_place.odb
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

set_routing_layers -signal M2-M7 -clock M6-M7

# Route the changed nets on their new guides, from M2 to M7 as the rest of the design
detailed_route -output_drc $reports/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Time the routed change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco1_route
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $reports/eco1_route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $reports/eco1_route_paths.rpt

# Hand the routed change to the routed repair stages under their input's name
save_stage detail_route
