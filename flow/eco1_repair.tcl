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
  set is_held([$net getName]) 1
}
puts "eco repair: [llength $held_insts] cells and [llength $held_nets] nets held"

# Repair slew, setup and hold on the changed logic, and route what changed
# The test pins are freed for the slew repair, as in the frozen flow, because the function mode holds scan_en at 0
# and the timer then sees no slew on the scan enable nets that took the new registers.
# The new paths are repaired to 15 ps of setup and 5 ps of hold, near the 18.6 ps and 14.8 ps that the released
# design keeps on this extraction, because sign-off's extraction and derates differ by a few ps.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {test_mode scan_en}]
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

# Check slew, capacitance and fanout on the nets that the change and its repair touched, in both modes
# Each mode's constants hide some nets from the timer, so the test pins are set as in the function mode, then as in
# scan shift. The report gives the worst slew on those nets and every violation that lies on one of them.
set checked_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists is_held([$net getName])]} {
    lappend checked_nets [$net getName]
    set is_checked([$net getName]) 1
  }
}
set file [open $reports/eco1_electrical.rpt w]
puts $file "nets checked [llength $checked_nets]"
foreach {mode level} {func 0 shift 1} {
  set_case_analysis $level [get_ports {test_mode scan_en}]
  set worst 0.0
  set worst_pin none
  foreach name $checked_nets {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set over 0
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 4 || [string first / [lindex $words 0]] < 0} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $words 0]]]
    if {$net ne "" && [info exists is_checked([get_full_name $net])]} {
      puts $file "$mode violation: [join $words { }]"
      incr over
    }
  }
  puts $file [format "%s: worst slew %.1f ps at %s, %d violations" $mode $worst $worst_pin $over]
  puts [format "eco repair: %s mode, worst slew on the changed nets %.1f ps at %s, %d violations" $mode $worst $worst_pin $over]
}
close $file
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Hand the repaired change to the shift repair under its input's name
save_stage eco
