# prach floorplan

source [file dirname [info script]]/kit.tcl

read_verilog $::env(FLOW_NETLIST)
link_design prach
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# Sum the netlist's cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]

# Size the core at the starting utilization and aspect ratio
# Taps are about 0.4% of the core on this kit, so they are counted in the utilization. The utilization is 56%
# (release 1.0) unless FLOW_UTILIZATION gives another, as the derivative's flow does.
set utilization 0.56
if {[info exists ::env(FLOW_UTILIZATION)] && $::env(FLOW_UTILIZATION) ne ""} {
  set utilization $::env(FLOW_UTILIZATION)
}
set aspect 1.3
set tap_share 0.004
set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_height * $aspect}]

# Take the frozen outline where one is given
if {$::env(FLOW_CORE_SIZE) ne ""} {
  lassign $::env(FLOW_CORE_SIZE) core_width core_height
  puts "floorplan: frozen core of $core_width x $core_height um"
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Keep the core a whole number of rows inside the die
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "core: %.3f x %.3f um" $core_width $core_height]

# Find each macro by its instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected exactly one"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc place_at {inst x y orientation} {
  set x [snap $x 0.054]
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set halo 2.0

set fir_mem [find_macro *fir_mem*]
set cap_b0p0 [find_macro *cap_mem_b0p0*]
set cap_b0p1 [find_macro *cap_mem_b0p1*]
set cap_b1p0 [find_macro *cap_mem_b1p0*]
set cap_b1p1 [find_macro *cap_mem_b1p1*]
set prod_mem [find_macro *prod_mem*]
set pdp_mem0 [find_macro *pdp_mem0*]
set pdp_mem1 [find_macro *pdp_mem1*]

proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}
}

# Stop where the capture or profile macros cannot stack
# A south row for the profile pair and fir_mem would not help a lower core, because the capture columns need the same height.
set stack_height [expr {2 * [macro_height $cap_b0p0] + 2 * $halo}]
if {$core_height < $stack_height} {
  error [format "floorplan: core %.1f um high, two stacked capture macros need %.1f um" $core_height $stack_height]
}

# Place the columns from west to east along the data flow
# Column positions are shares of the core width, taken from a 236 um core.
set capture_west_x [expr {$core_left + 0.191 * $core_width}]
set capture_east_x [expr {$core_left + 0.670 * $core_width}]
set channel_middle [expr {$core_left + 0.500 * $core_width}]
set profile_x [expr {$core_left + 0.839 * $core_width}]

place_at $fir_mem $core_left $core_bottom MY
place_at $cap_b0p0 $capture_west_x $core_bottom MY
place_at $cap_b0p1 $capture_west_x [expr {$core_top - [macro_height $cap_b0p1]}] MY
place_at $prod_mem [expr {$channel_middle - [macro_width $prod_mem] / 2}] [expr {$core_top - [macro_height $prod_mem]}] R0
place_at $cap_b1p0 $capture_east_x $core_bottom R0
place_at $cap_b1p1 $capture_east_x [expr {$core_top - [macro_height $cap_b1p1]}] R0

# Stack the profile pair
place_at $pdp_mem0 $profile_x $core_bottom MY
place_at $pdp_mem1 $profile_x [expr {$core_top - [macro_height $pdp_mem1]}] MY

# Check that every macro lies in the core and clear of the others
set macros [list $fir_mem $cap_b0p0 $cap_b0p1 $cap_b1p0 $cap_b1p1 $prod_mem $pdp_mem0 $pdp_mem1]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Cut rows round the macros and insert taps
# Row pieces under 10 um wide, as in the gaps behind the macros, are dropped, since no useful logic fits there.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# Keep the global placer out of each macro's pin channel
# The blockage is soft, so the channel stays free for the pins' wires and is left to the hold and repair buffers.
set channel 6.0
foreach inst $macros {
  set box [$inst getBBox]
  set low_y [$box yMin]
  set high_y [$box yMax]
  set reach [expr {round(($halo + $channel) * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set low_x [$box xMax]
    set high_x [expr {[$box xMax] + $reach}]
  } else {
    set low_x [expr {[$box xMin] - $reach}]
    set high_x [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $low_x $low_y $high_x $high_y]
  $blockage setSoft
}

# Assign pins to the edges of their interfaces
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [ports_matching {smp_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {rpt_*}] -region right:*
# Hold the ring pins above the ring node's region where FLOW_RING_PIN_SPAN gives it, as shares of the core width
set ring_region top:*
if {[info exists ::env(FLOW_RING_PIN_SPAN)] && $::env(FLOW_RING_PIN_SPAN) ne ""} {
  lassign $::env(FLOW_RING_PIN_SPAN) low high
  set ring_region [format "top:%.2f-%.2f" [expr {$core_left + $low * $core_width}] [expr {$core_left + $high * $core_width}]]
}
set_io_pin_constraint -pin_names [ports_matching {ring_*}] -region $ring_region
set_io_pin_constraint -pin_names [ports_matching {core_rst_n scan_clk test_mode scan_en scan_in* scan_out*}] -region bottom:*

# Put core_clk below the middle of the transform channel
place_pin -pin_name core_clk -layer M5 -location [list [snap $channel_middle 0.048] 0] -pin_size {0.048 0.192}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.432

# Report the utilization with taps
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: utilization %.2f%%" [expr {100.0 * $used / ($core_width * $core_height)}]]

save_stage floorplan
write_def $::env(FLOW_DIR)/floorplan.def
