# Scan chain stitching by location

source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_DIR)/global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 15
set ring_chain 15

# Sort the scan flip-flops by the clock that reaches them
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_name $clock}]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {$clocks eq "core_clk"} {
    lappend core_flops $entry
  } elseif {$clocks eq "ring_clk"} {
    lappend ring_flops $entry
  } else {
    error "scan stitch: [$inst getName] is clocked by '$clocks', not by core_clk or ring_clk alone"
  }
}
puts "scan stitch: [llength $core_flops] core_clk and [llength $ring_flops] ring_clk flip-flops"
if {[llength $core_flops] < $core_chains || [llength $ring_flops] < 1} {
  error "scan stitch: too few flip-flops for 16 chains"
}

# Order one stripe as a U that starts and ends at the south edge
proc u_order {entries} {
  set by_x [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  concat $up $down
}

# Move a synchronizer's first stage off the end of a chain
# A chain that ends there would let scan_out sample a metastable stage.
proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![string match *first_stage* [[lindex $chain $k 0] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "scan stitch: a chain holds only synchronizer first stages"
  }
  set keep [lindex $chain $k]
  set chain [lreplace $chain $k $k]
  lappend chain $keep
}

# Cut the core flip-flops into stripes of equal count, west to east
set chains {}
set sorted [lsort -integer -index 1 $core_flops]
set total [llength $sorted]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend chains [safe_end [u_order [lrange $sorted $first $last]]]
}
lappend chains [safe_end [u_order $ring_flops]]

# Return the net on a pin, making one if it is open
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

set scan_enable [$block findNet scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set removed_ties 0

for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]

  # Link scan_in through every flip-flop
  set previous [port_net "scan_in\[$i\]"]
  foreach entry $chain {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "scan_chain_${i}_[$flop getId]"]
  }

  # Free scan_out from its tie cell
  set out_term [$block findBTerm "scan_out\[$i\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed_ties
      }
      odb::dbNet_destroy $old_net
    }
  }

  # Gate scan_out with scan_en beside the last flip-flop
  set out_net [odb::dbNet_create $block "scan_out_gated_$i"]
  $out_term connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$i"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  lassign [[lindex $chain end 0] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set head [[lindex $chain 0 0] getName]
  set tail [[lindex $chain end 0] getName]
  puts "scan stitch: chain $i, [llength $chain] flip-flops, $head to $tail"
}
puts "scan stitch: $removed_ties tie cells removed"

save_stage stitched
