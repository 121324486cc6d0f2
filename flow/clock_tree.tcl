# prach clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage $::env(FLOW_DIR)/placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M6-M7

# Find a clock multiplexer by the port that feeds it
proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $found] == 1 && [string match port_* [[lindex $found 0] getName]]} {
    set net [[[lindex $found 0] findITerm Y] getNet]
    set found [lsort -unique [lmap iterm [lsearch -all -inline -not [$net getITerms] [[lindex $found 0] findITerm Y]] {$iterm getInst}]]
  }
  if {[llength $found] != 1} {
    error "clock tree: $port feeds [llength $found] cells, expected its multiplexer alone"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock tree: [$inst getName] drives no net"
}

proc make_buffer {name master_name x y input_net output_net} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffer every port that switches
# The buffer is named, because the smallest free buffer is now a delay cell.
# Port buffering leaves out clocks and the ports that the functional constraints hold constant, so those get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set held_ports [concat {core_clk ring_clk scan_clk test_mode scan_en} [lmap port [get_ports {scan_in[*] scan_out[*]}] {get_full_name $port}]]
foreach port $held_ports {
  set net [[$block findBTerm $port] getNet]
  set cell [expr {[string match *_clk $port] ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_L"}]
  set name [regsub -all {[][]} $port _]
  insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_$name -net_name ${name}_buffered
}

set core_mux [clock_mux core_clk]
set ring_mux [clock_mux ring_clk]
set core_clock [output_net $core_mux]
set ring_clock [output_net $ring_mux]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Redraw the core_clk pin inside the die at the M5 width
# The floorplan's pin is 48 nm wide, off the M5 tracks and centred on the die edge, which the router flags.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_x [expr {0.012 + round(($pin_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $pin_x 0.042] -pin_size {0.024 0.084}

# Bring the core multiplexer to its pin at the south edge
$core_mux setLocation [expr {round($pin_x * $dbu)}] [expr {round(($core_bottom + 0.27) * $dbu)}]

# Take the multiplexer to SLVT, since every clock edge passes it
$core_mux swapMaster [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$core_mux getMaster] getName] _ASAP7_75t_SL]]

# Name the cell of a grid over the core that holds an instance
proc region {inst columns rows} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$inst getLocation] x y
  set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) * $columns / [$core dx])))}]
  set row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) * $rows / [$core dy])))}]
  return ${column}_$row
}

# Sort a clock's sinks into macros, clock gates and flip-flops, each of the last two by region
proc sort_sinks {net} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups sram $iterm
    } elseif {[string match ICG* $master] && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $::large_gate} {
      dict lappend groups gates_trunk $iterm
    } elseif {[string match ICG* $master]} {
      dict lappend groups gates_[region $inst {*}$::gate_grid] $iterm
    } else {
      dict lappend groups flops_[region $inst {*}$::flop_grid] $iterm
    }
  }
  return $groups
}

# Move sinks onto a new net driven by a tap at their centre
proc make_tap {name master_name driver_net pins {place {}}} {
  global block dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap_x [expr {$sum_x / [llength $pins] / $dbu}]
  set tap_y [expr {$sum_y / [llength $pins] / $dbu}]
  if {$place ne ""} {
    lassign $place tap_x tap_y
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  make_buffer ${name}_tap $master_name $tap_x $tap_y $driver_net $net
  puts [format "clock tree: %s tap at %.1f %.1f with %d sinks" $name $tap_x $tap_y [llength $pins]]
  return $net
}

# Give the clock gates the strong SLVT cell, and hang the large ones straight on the trunk
# A gate with several hundred flip-flops has the deepest subtree, so its gate must see the clock first.
# The other gates get a tap for each cell of a 4 by 4 grid, which keeps their unbuffered nets short.
set large_gate 200
set gate_grid {4 4}
set flop_grid {2 2}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}

# Move each clock gate to the middle of its flip-flops
# Synthesis placed some gates by their enable logic, tens of microns from what they clock, which lengthens their subtrees.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {round($sum_x / [llength $loads])}]
  set centre_y [expr {round($sum_y / [llength $loads])}]
  if {hypot($centre_x - $x, $centre_y - $y) > 10 * $dbu} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
puts "clock tree: $moved clock gates moved to their flip-flops"

set core_groups [sort_sinks $core_clock]
set ring_groups [sort_sinks $ring_clock]
if {[llength [dict get $core_groups sram]] != 8} {
  error "clock tree: expected the eight macro clock pins on [$core_clock getName]"
}

# Drive the roots from one large buffer beside the multiplexer
# The multiplexer is a small complex gate. With the roots on its output it took 67 ps at SS and passed on an 82 ps slew.
set root_net [odb::dbNet_create $block clock_roots]
$root_net setSigType CLOCK
make_buffer clock_driver BUFx24_ASAP7_75t_SL [expr {$pin_x + 2.0}] [expr {$core_bottom + 0.27}] $core_clock $root_net
set trunk_nets [list [$core_clock getName] clock_roots]

# Build two trunks for each quadrant from the middle of the core, one to its flip-flop tap and one to its clock gates
# The driver's wire takes the clock to the roots, which stand in a row at the centre, and each root's trunk is a single
# wire to its quadrant. One trunk from the pin shared by the four flip-flop taps carried 68 fF of wire, and its far tap
# saw the clock 74 ps after the root with a 225 ps slew.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set offset -8.0
foreach quadrant {0_0 1_0 0_1 1_1} {
  foreach kind {flop gate} {
    set net [odb::dbNet_create $block clock_${kind}_trunk_$quadrant]
    $net setSigType CLOCK
    make_buffer clock_${kind}_root_$quadrant BUFx24_ASAP7_75t_SL [expr {$centre_x + $offset}] $centre_y $root_net $net
    dict set trunks $kind $quadrant $net
    lappend trunk_nets [$net getName]
    set offset [expr {$offset + 2.0}]
  }
}

# Give the flip-flops of each region a tap, and the clock gates taps of their own
# The gates sit one tree level above their flip-flops, so that the gated subtrees can be padded up to the others.
set tree_nets {}
foreach iterm [dict get $core_groups gates_trunk] {
  set quadrant [region [$iterm getInst] 2 2]
  $iterm disconnect
  $iterm connect [dict get $trunks gate $quadrant]
}
dict for {group pins} $core_groups {
  if {$group in {sram gates_trunk}} {
    continue
  }
  if {[string match flops_* $group]} {
    set net [make_tap clock_$group BUFx16f_ASAP7_75t_SL [dict get $trunks flop [string range $group 6 end]] $pins]
    lappend tree_nets [$net getName]
  } else {
    lassign [split [string range $group 6 end] _] column row
    set quadrant [expr {$column / 2}]_[expr {$row / 2}]
    set net [make_tap clock_$group BUFx12f_ASAP7_75t_SL [dict get $trunks gate $quadrant] $pins]
    lappend trunk_nets [$net getName]
  }
}

# Give each gate trunk a hub at the middle of its loads
# The gate taps and large gates of a quadrant spread over 100 um, and a trunk that reached them all from the pin carried
# 62 fF, so the first pad ahead of its latest gate took 118 ps at SS. The hub keeps that spread on a short net of its own.
foreach quadrant {0_0 1_0 0_1 1_1} {
  set trunk [dict get $trunks gate $quadrant]
  set loads [lsearch -all -inline -not -exact [$trunk getITerms] [[$block findInst clock_gate_root_$quadrant] findITerm Y]]
  set hub [make_tap clock_gate_hub_$quadrant BUFx24_ASAP7_75t_SL $trunk $loads]
  lappend trunk_nets [$hub getName]
}

# Hang the macros on their own branch ahead of the trunk
# The branch leaves at the multiplexer, so that the macros see the clock before the flip-flops and the offset is made by padding.
set sram_net [make_tap clock_sram BUFx16f_ASAP7_75t_L $core_clock [dict get $core_groups sram] \
  [list [expr {$pin_x - 2.0}] [expr {$core_bottom + 0.27}]]]
lappend tree_nets clock_sram

# Split the ring clock the same way, its large gates staying on the multiplexer output
dict for {group pins} $ring_groups {
  if {$group eq "gates_trunk"} {
    continue
  }
  set net [make_tap ring_clock_$group BUFx12f_ASAP7_75t_L $ring_clock $pins]
  if {[string match flops_* $group]} {
    lappend tree_nets [$net getName]
  }
}

# Route the trunk and the gate taps under double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Legalize the trunk cells before the tree builder places around them
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [string match ring_clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
$core_mux setPlacementStatus FIRM

# Add every gated clock to the nets that get a tree
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "clock tree: [llength $tree_nets] nets get a tree"

# Build the leaves in SLVT under the taps
# The tree in LVT reached 381 ps of insertion at SS against the 350 ps of the sibling block, and its thousand-odd
# buffers are about 1% of the instances, well inside the SLVT share.
# The platform prices clock wires at about three times the resistance of M5, so they are estimated on M5.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -apply_ndr none -max_slew 60 -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the early groups of both clocks to within 20 ps of the latest at the slow corner
# The ring tree is padded to the core tree too, because scan_clk drives both in shift mode and the crossings then get hold checks.
# Padding every group to the latest one would cost many pads for little skew, so a 20 ps window is left.
set window 20.0
set groups [balance_groups]
set target 0.0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set measured {}
  foreach group $groups {
    lassign $group head pins clock
    set time [group_arrival $pins slow]
    lappend measured [list $head $time $clock]
    if {$round == 1 && $time - $window > $target} {
      set target [expr {$time - $window}]
    }
  }
  set padded 0
  foreach entry $measured {
    lassign $entry head time clock
    set count [expr {int(ceil(($target - $time) / $pad_step))}]
    if {$count > 0} {
      pad_pin $head $count
      incr padded $count
    }
  }
  puts [format "clock tree: balance round %d, groups padded to %.1f ps, %d pads added" $round $target $padded]
  detailed_placement
  if {$padded == 0} {
    break
  }
}

# Pad the macro branch to the scheduled offset
# The branch is padded at its tap beside the multiplexer, so the eight macros move together and stay within a few ps of each other.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set count [sram_pads $groups slow]
  if {$count <= 0} {
    break
  }
  pad_pin clock_sram_tap/A $count
  detailed_placement
}
puts "clock tree: [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_pad_*]] pad buffers"
estimate_parasitics -placement

# Report each group and macro at both corners
set table [open $reports/clock_tree_groups.rpt w]
puts $table [format "%-70s %-9s %8s %8s %6s" group clock slow fast sinks]
foreach group $groups {
  lassign $group head pins clock
  puts $table [format "%-70s %-9s %8.1f %8.1f %6d" $head $clock [group_arrival $pins slow] [group_arrival $pins fast] [llength $pins]]
}
foreach iterm [tree_sinks [$block findNet clock_sram]] {
  set pin [pin_name $iterm]
  puts $table [format "%-70s %-9s %8.1f %8.1f %6d" $pin core_clk [arrival $pin slow] [arrival $pin fast] 1]
}
close $table

report_cts -out_file $reports/clock_tree_cts.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 > $reports/clock_tree_latency_$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $reports/clock_tree_skew_$corner.rpt
}

save_stage clock_tree
