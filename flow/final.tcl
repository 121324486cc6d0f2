# prach fill and final outputs

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_DIR)/shift_eco.odb
propagate_loaded
set reports $::env(FLOW_DIR)/reports

# Fill every gap in the rows
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect the supply pins of the new cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Check antennas and the routed rules once more
check_antennas -report_file $reports/final_antenna.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Write the routed database, its DEF and the netlist
# They are written ahead of the extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Extract the routed wires, write them for the clock check and the top level, and report the timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
read_sdc_timed $::env(FLOW_SDC)
report_stage final
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $reports/final_paths.rpt
puts "stage final written"
