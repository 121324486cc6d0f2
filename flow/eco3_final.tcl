# Final outputs of the release 1.5 layout, from the spliced DEF

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_def $::env(FLOW_DIR)/eco3_spliced.def
source $platform/setRC.tcl
set reports $::env(FLOW_DIR)/reports

# Check that no cell moved and that the rows are still full
check_placement -verbose

# Connect the supply pins as the base layout does
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Check antennas and the routed rules on the whole layout
check_antennas -report_file $reports/final_antenna.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Write the routed database, its DEF and the netlist
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Extract the routed wires and report the timing of both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage final
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $reports/final_paths.rpt
puts "stage final written"
