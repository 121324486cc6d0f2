# Clock arrivals at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
puts "check_clocks: $corner session on $::env(CLOCK_DATABASE)"

# Read the corner's cells
# The macros ship a typical view only, so it stands in at both corners.
if {$corner ni {SS FF}} {
  error "check_clocks: corner '$corner' is neither SS nor FF"
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Load the layout
set database $::env(CLOCK_DATABASE)
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_def $database
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Annotate the wires
if {$::env(CLOCK_SPEF) ne ""} {
  puts "check_clocks: parasitics from $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
  report_parasitic_annotation
} else {
  puts "check_clocks: parasitics estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Name the macros from the layout, because their Liberty does not mark them as macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# Write the rising-edge arrival at every core_clk register clock pin
set table [open $::env(CLOCK_ARRIVALS) w]
puts $table "pin\tkind\tearly_ps\tlate_ps\tdriver"
set count 0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $macros} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } else {
    set kind flop
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set driver_cell [get_cells -of_objects $driver]
    if {[get_property $driver_cell is_buffer] || [get_property $driver_cell is_inverter]} {
      set driver_kind tree
    } else {
      set driver_kind [get_property $driver_cell ref_name]
    }
  } else {
    set driver_kind port
  }
  puts $table "[get_full_name $pin]\t$kind\t$early\t$late\t$driver_kind"
  incr count
}
close $table
puts "check_clocks: $count core_clk clock pins written to $::env(CLOCK_ARRIVALS)"
