# prach port timing, flat or through the timing model

source [file dirname [info script]]/view_corner.tcl
source [file dirname [info script]]/port_slacks.tcl
set handoff $::env(VIEW_DIR)
set kind $::env(VIEW_CHECK_KIND)
set mode $::env(VIEW_MODE)

# Read the technology and cell abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Link the routed netlist, or the wrapper around the block's model
# The wrapper has the block's port names, so the same stand-alone constraints serve both.
if {$kind eq "flat"} {
  foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $handoff/prach.v
  link_design prach
} elseif {$kind eq "model"} {
  read_lef $handoff/prach.lef
  read_liberty $::env(VIEW_MODEL)
  read_verilog $::env(VIEW_WRAPPER)
  link_design prach_wrapper
} else {
  error "view check: kind '$kind' is neither flat nor model"
}

# Apply the hand-off constraints of this mode
read_sdc $handoff/prach_${mode}_$corner.sdc
if {$kind eq "flat"} {
  read_spef $handoff/prach.spef
  report_parasitic_annotation
}

# Record the worst slack of each interface
# The shift groups follow the tester ports of the shift constraints, with the resets and scan ports apart.
if {$mode eq "func"} {
  set interfaces [list \
    samples [get_ports {smp_i[*] smp_q[*] smp_stream[*] smp_valid smp_occasion}] \
    rpt_ready [get_ports rpt_ready] \
    reports [get_ports {rpt_data[*] rpt_valid}] \
    ring_in [get_ports {ring_in_data[*] ring_in_frame}] \
    ring_out [get_ports {ring_out_data[*] ring_out_frame}]]
} elseif {$mode eq "shift"} {
  set interfaces [list \
    scan_in [get_ports {scan_in[*]}] \
    resets [get_ports {core_rst_n ring_rst_n}] \
    tester_in [get_ports {smp_i[*] smp_q[*] smp_stream[*] smp_valid smp_occasion rpt_ready ring_in_data[*] ring_in_frame}] \
    scan_out [get_ports {scan_out[*]}] \
    tester_out [get_ports {rpt_data[*] rpt_valid ring_out_data[*] ring_out_frame}]]
} else {
  error "view check: mode '$mode' is neither func nor shift"
}
write_port_slacks $::env(VIEW_CHECK_SLACKS) $interfaces

# Record the drive at each input port
if {[info exists ::env(VIEW_PORT_ARRIVALS)]} {
  write_port_arrivals $::env(VIEW_PORT_ARRIVALS) [all_inputs -no_clocks]
}
