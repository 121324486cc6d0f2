# prach synthesis with gatesyn

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, LVT first, then the macros
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read the wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar weak cells, scan cells and flip-flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep every flip-flop in LVT
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL}

# Count an SLVT cell as half again its area, so that SLVT stays on the late paths
set_layout_estimate -figures {leak_price 0.5}

# Keep every register and macro of the source, registers in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top prach {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# Write the netlist and its reports
write_netlist $out_dir/prach.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv

# Write the reference for the equivalence check
write_reference -all_boxes -findings $out_dir/reference.findings $out_dir/reference.v
