# prach routed repair

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_DIR)/detail_route.odb
propagate_loaded
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set_routing_layers -signal M2-M7 -clock M6-M7

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc_timed $::env(FLOW_SDC)
report_stage eco_before

# Measure the macro offset, the ring tree and the slack on the routed wires
# The placement estimate prices the long trunk nets low, so the macro offset and the ring tree are set again here on extracted wires.
# Here the branch takes SLVT BUFx3 pads of about 15 ps each on routed wires, a finer step than the tree's, so that the
# eight macros land inside the 15 ps window.
set pad_step 15.0
set groups [balance_groups]
set sram_pads [sram_pads $groups slow]
set ring_pads [ring_pads $groups slow]
set worst {}
foreach {corner check} {slow max fast min slow min} {
  lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $check]]
}
set slew_misses [sta::max_slew_violation_count]

# Pad the macro branch and the ring tree, repair where needed, and route the nets that changed
if {$sram_pads > 0 || $ring_pads > 0 || $slew_misses > 0 || [tcl::mathfunc::min {*}$worst] < 0} {
  global_route -start_incremental
  if {$sram_pads > 0} {
    unset_dont_touch clock_sram_tap
    pad_pin clock_sram_tap/A $sram_pads BUFx3_ASAP7_75t_SL
    set_dont_touch clock_sram_tap
    puts "eco: $sram_pads pads ahead of the macro branch"
  }
  if {$ring_pads > 0} {
    pad_ring $ring_pads
    puts "eco: $ring_pads pads ahead of the ring tree"
  }
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  repair_timing -hold -hold_margin 0

  # Repair slew on the routed wires, the test nets included
  # The estimate before routing priced some nets 45% under their extracted slew, such as a size-1 inverter that setup
  # repair left driving eight loads over 36 um.
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  # Route once more where markers are left, since an incremental route can stop after a few rounds
  if {[file size $reports/eco_drc.rpt] > 0} {
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set groups [balance_groups]
  sram_pads $groups slow
  ring_pads $groups slow
} else {
  puts "eco: routed timing met at both corners ($worst ps) and both offsets hold, nothing to repair"
}

report_stage eco
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 >> $reports/eco_paths.rpt

save_stage eco
