# prach hold repair in scan shift

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_DIR)/post_tree.odb
if {![sdc_after_parasitics]} {
  read_sdc $::env(FLOW_SHIFT_SDC)
}
source $platform/setRC.tcl
propagate_loaded
set reports $::env(FLOW_DIR)/reports

set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement
read_sdc_timed $::env(FLOW_SHIFT_SDC)

# Repair hold where scan_clk reaches both trees
# In shift mode one clock drives the core and ring trees, so the crossings, the reset pins and the ring outputs get hold checks that the functional mode does not have.
report_stage shift_hold_before
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage shift_hold
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 > $reports/shift_hold_paths.rpt

save_stage shift_hold
