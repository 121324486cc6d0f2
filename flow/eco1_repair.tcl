# Local repair of the change on the routed wires

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_DIR)/detail_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set_routing_layers -signal M2-M7 -clock M6-M7

# Time the routed change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco1_repair_before

# Read the new cells and the nets whose pins changed
set file [open $::env(ECO_CHANGES) r]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] in {cell register}} {
    set is_new([string map [list "\[" "\\\[" "\]" "\\\]"] [lindex $fields 1]]) 1
  }
}
close $file
set file [open $::env(FLOW_DIR)/eco1_touched.txt r]
while {[gets $file name] >= 0} {
  set is_touched($name) 1
}
close $file

# Hold every cell of the released design, and every net that the change did not touch
# Repair may then size and buffer only the new cells and the changed nets, so the frozen paths keep their timing.
set held_insts {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists is_touched([$net getName])]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco repair: [llength $held_insts] cells and [llength $held_nets] nets held"

# Repair slew, setup and hold on the changed logic, and route what changed
# The new paths are repaired to 15 ps of setup and 5 ps of hold, near the 18.6 ps and 14.8 ps that the released
# design keeps on this extraction, because sign-off's extraction and derates differ by a few ps.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin 15 -skip_buffer_removal
repair_timing -hold -hold_margin 5

# Legalize the repair's cells with the released cells locked
set locked {}
foreach inst $held_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/eco1_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Route once more where markers are left, since an incremental route can stop after a few rounds
if {[file size $reports/eco1_repair_drc.rpt] > 0} {
  detailed_route -output_drc $reports/eco1_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Release the holds, so that later stages see a plain database
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $reports/eco_paths.rpt

# Hand the repaired change to the shift repair under its input's name
save_stage eco
