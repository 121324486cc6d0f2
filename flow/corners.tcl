# ASAP7 views at the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}

# Read the technology, the three threshold flavours and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Read setup views at SS and hold views at FF
# The macros have a typical view only, which serves both corners under the SDC's 10% derate.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Bar weak cells and flip-flops without a scan twin, and keep flip-flops in LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# Free the RVT delay cells for hold repair
# Most hold repairs sit on scan links between flip-flops of different clock gates, and a delay cell does the work of two buffers in less area.
# HB4xp67 stays barred, because the router left corner-spacing markers at its input pin.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# Whether the constraints are read only once the clock tree's wires are timed
# Each port budget picks its reference register from the clock arrivals at the time the constraints are read. The
# derivative's flow sets FLOW_SDC_AFTER_PARASITICS, so that every stage after the tree reads them after the estimate,
# the extraction or the parasitics, as sign-off does. Unset (the release layouts), a stage reads them on loading.
proc sdc_after_parasitics {} {
  expr {[info exists ::env(FLOW_SDC_AFTER_PARASITICS)] && $::env(FLOW_SDC_AFTER_PARASITICS) eq "1"}
}

# Load a checkpoint with its constraints; after the tree, in a flow that reads them late, without
proc load_stage {odb_file} {
  read_db $odb_file
  if {![sdc_after_parasitics] || ![info exists ::clock_tree_built]} {
    read_sdc $::env(FLOW_SDC)
  }
  source $::platform/setRC.tcl
}

# Propagate the clocks where the constraints are read on loading
proc propagate_loaded {} {
  if {![sdc_after_parasitics]} {
    set_propagated_clock [all_clocks]
  }
}

# Read the constraints once the wires are timed, in a flow that reads them late
proc read_sdc_timed {sdc} {
  if {[sdc_after_parasitics]} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "constraints $sdc read after the parasitics"
  }
}

# Write a checkpoint and its DEF
proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
  write_def $::env(FLOW_DIR)/$name.def
  puts "stage $name written"
}
