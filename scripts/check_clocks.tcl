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
set measured [dict create]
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
  dict set measured [get_full_name $pin] 1
  incr count
}
close $table
puts "check_clocks: $count core_clk clock pins written to $::env(CLOCK_ARRIVALS)"

# List the drivers that the parasitics leave out
set annotation $::env(CLOCK_ANNOTATION)
report_parasitic_annotation -report_unannotated > $annotation
set drivers {}
set state ""
set report [open $annotation]
while {[gets $report line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set state none
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set state partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name $state
  }
}
close $report

# Describe each such driver and its net from the layout
# The clocks are the ones that the timer propagates through the driver, and a measured pin is one of the table above.
set block [ord::get_db_block]
set table [open $::env(CLOCK_DRIVERS) w]
puts $table "driver\tstate\tkind\tcell\tnet\tloads\twire\tsignal\tclocks\tmeasured\tfirst_measured"
foreach {name state} $drivers {
  set slash [string last / $name]
  if {$slash < 0} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "check_clocks: driver $name is no port of the layout"
    }
    set kind port
    set cell -
    set net [$term getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "check_clocks: driver $name is on no instance of the layout"
    }
    set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$term eq "NULL"} {
      error "check_clocks: driver $name is no pin of the layout"
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    set cell [[$inst getMaster] getName]
    set net [$term getNet]
  }

  set clocks {}
  foreach clock [get_property [sta::find_pin $name] clocks] {
    lappend clocks [get_full_name $clock]
  }
  set clocks [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "-"}]
  if {$net eq "NULL"} {
    puts $table "$name\t$state\t$kind\t$cell\t-\t0\tunrouted\t-\t$clocks\t0\t-"
    continue
  }

  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set wire [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}]
  set hits {}
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $measured $pin_name]} {
      lappend hits $pin_name
    }
  }
  set first [expr {[llength $hits] ? [lindex [lsort $hits] 0] : "-"}]
  puts $table "$name\t$state\t$kind\t$cell\t[$net getName]\t$loads\t$wire\t[$net getSigType]\t$clocks\t[llength $hits]\t$first"
}
close $table
puts "check_clocks: [expr {[llength $drivers] / 2}] drivers without full parasitics written to $::env(CLOCK_DRIVERS)"
