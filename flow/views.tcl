# prach hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Read one corner's cells and the macros
# Each corner is written in a session of its own. With several corners loaded, a fast view takes the slow
# corner's clock-to-output, which hides hold misses at the top level.
if {$corner ni {SS TT FF}} {
  error "views: corner '$corner' is none of SS, TT and FF"
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}

# Time the routed layout on its extracted wires
# The constraints come without their driving cell, since a view that counts the clock port's driver into
# every arc reads hold better at the top than flat timing does.
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_DIR)/final.spef
report_parasitic_annotation

# Write the Liberty view, and the abstract and netlist once
write_timing_model -library_name prach_$corner -cell_name prach $views/prach_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/prach.lef
  write_verilog $views/prach.v
}
puts "views: $corner written to $views"
