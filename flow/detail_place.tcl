# prach repair and detailed placement

source [file dirname [info script]]/kit.tcl
# Start from the spare cells' stage where there is one
set input stitched
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) eq "1"} {
  set input spares
}
load_stage $::env(FLOW_DIR)/$input.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set_routing_layers -signal M2-M7

# Connect the supply pins of the scan gates
global_connect

# Repair slew, load and fan-out, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check the supply once more, after the new cells
check_power_grid -net VDD
check_power_grid -net VSS

# Fail on gaps in the constraints
set gaps [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}]
set text [string trim $text]
if {$text ne ""} {
  puts $text
  error "detailed placement: the constraints leave endpoints open"
}

# Report timing by unit
report_worst_slack -max -digits 1 > $reports/placed_wns.rpt
report_tns -digits 1 >> $reports/placed_wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/placed_paths.rpt
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 20 > $reports/placed_ports.rpt
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 20 >> $reports/placed_ports.rpt
set units {u_ingress u_nco_mixer u_cic u_fir u_capture u_processor u_detector u_report_queue u_ring_node u_config_sync}
set by_unit [open $reports/placed_units.rpt w]
foreach unit $units {
  set ends [get_pins -quiet -hierarchical $unit.*/D]
  if {[llength $ends] == 0} {
    puts $by_unit "$unit: no registers"
    continue
  }
  set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1]
  foreach path $paths {
    puts $by_unit [format "%-16s slack %8.1f ps  %s -> %s" $unit \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
close $by_unit

# Count the cells by kind and threshold flavour
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  regexp {_([A-Z]+)$} $master -> flavour
  dict incr counts $flavour
}
set summary [open $reports/placed_cells.rpt w]
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
puts "placed cells: $counts"

save_stage placed
write_def $::env(FLOW_DIR)/placed.def
write_verilog $::env(FLOW_DIR)/placed.v
