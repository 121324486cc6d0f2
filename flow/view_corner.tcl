# One corner's cell and macro timing

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)

# Read one corner alone
# With several corners loaded, a fast view takes the slow corner's clock-to-output, which hides hold misses
# at the top level.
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
