# Functional change on the routed database

source [file dirname [info script]]/kit.tcl
read_db $::env(ECO_BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set prefix eco1

# Read the change list
set changes {}
set file [open $::env(ECO_CHANGES) r]
while {[gets $file line] >= 0} {
  if {$line ne ""} {
    lappend changes [split $line "\t"]
  }
}
close $file

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco netlist: no instance $name"
  }
  return $inst
}

# Return the net of a pin, making one for an open output
proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco netlist: no pin $pin on $inst_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco1_q_[[find_inst $inst_name] getId]"]
    $iterm connect $net
  }
  return $net
}

# Resolve a net reference of the change list
proc resolve {ref} {
  set block [ord::get_db_block]
  set kind [lindex [split $ref :] 0]
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco netlist: the routed design has no net $name"
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      return [pin_net [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco netlist: no port net $name"
      }
      return [$bterm getNet]
    }
  }
  error "eco netlist: unknown reference $ref"
}

# Create the new registers as scan flip-flops, and the copied gates
set new_insts {}
set new_registers {}
foreach change $changes {
  lassign $change kind name master
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive flavour]} {
      error "eco netlist: $name is a $master, which has no scan twin"
    }
    set master [string map [list DFFHQN SDFH] $master]
    lappend new_registers $name
  } elseif {$kind ne "cell"} {
    continue
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco netlist: no master $master"
  }

  # Escape the brackets of a register's name as the database does for the released registers
  # Left plain, the extraction and the DEF read u_detector.edge_first[38] as a bit of a bus.
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  lappend new_insts [odb::dbInst_create $block $cell_master $escaped]
}

# Connect the new cells and rewire the changed registers
set freed_nets {}
set rewired 0
foreach change $changes {
  lassign $change kind name pin ref
  if {$kind ne "connect" && $kind ne "reconnect"} {
    continue
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$kind eq "reconnect"} {
    lappend freed_nets [$iterm getNet]
    $iterm disconnect
    incr rewired
  }
  $iterm connect [resolve $ref]
}

# Remove the gates that drive nothing any more
set removed_cells {}
set touched_nets {}
set work {}
foreach net $freed_nets {
  lappend work $net
}
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram|TAP|FILLER|DECAP)} $master_name]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend work $input_net
      lappend touched_nets [$input_net getName]
    }
  }
  lappend removed_cells "[$driver getName] $master_name"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# Start each new cell at the mean place of the placed cells it connects to
proc mean_place {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 40} {
      continue
    }
    foreach other $terms {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 4} {incr round} {
  set pending {}
  foreach inst $new_insts {
    set place [mean_place $inst]
    if {$place eq {}} {
      lappend pending $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
if {[llength $pending] > 0} {
  error "eco netlist: [llength $pending] new cells have no placed neighbour"
}

# Hang each new register on the leaf net of the nearest register of its clock
# Only nets of the tree's leaf buffers are taken. Some registers sit behind balancing pads of their own, and ten new
# registers on such a pad came out 30 ps ahead of the mean arrival and broke the skew limit.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
array set peers {}
foreach change $changes {
  if {[lindex $change 0] eq "peers"} {
    set peers([lindex $change 1]) [lmap name [lrange $change 2 end] {find_inst $name}]
  }
}
foreach change $changes {
  lassign $change kind name group
  if {$kind ne "clock"} {
    continue
  }
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach peer $peers($group) {
    if {![leaf_net [[$peer findITerm CLK] getNet]]} {
      continue
    }
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco netlist: no register of the clock of $name sits on a leaf buffer of the tree"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
}

# Trace the scan chains from their inputs through buffers
# A flip-flop's output can feed buffers of the function and of the chain, so each branch of buffers is searched.
proc next_link {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set branches {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend branches $out
          }
        }
      }
    }
    set front $branches
  }
  return NULL
}
proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set flop [next_link $net]
    if {$flop eq "NULL"} {
      return $flops
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}
set core_chains 15
set total 0
for {set i 0} {$i < $core_chains} {incr i} {
  set chain($i) [chain_flops $i]
  set length($i) [llength $chain($i)]
  incr total $length($i)
  puts "eco netlist: chain $i holds $length($i) flip-flops"
}

# Stitch each new register ahead of the nearest flip-flop of a chain that passes by
# The detector lies under three chains, and filling all fifteen evenly would take scan wires across the die.
# A chain may grow by up to 25 flip-flops, which keeps every core chain shorter than the ring chain.
set longest_chain 0
for {set i 0} {$i < $core_chains} {incr i} {
  set longest_chain [expr {max($longest_chain, $length($i))}]
}
set cap [expr {$longest_chain + 25}]
set longest 0.0
foreach name $new_registers {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best {}
  set best_chain {}
  set best_distance {}
  for {set i 0} {$i < $core_chains} {incr i} {
    if {$length($i) >= $cap} {
      continue
    }
    foreach flop $chain($i) {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $flop
        set best_chain $i
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "eco netlist: every chain is full"
  }
  set link [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$best findITerm SI] connect [pin_net $name QN]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set position [lsearch -exact $chain($best_chain) $best]
  set chain($best_chain) [linsert $chain($best_chain) $position $inst]
  incr length($best_chain)
  set longest [expr {max($longest, double($best_distance) / $dbu)}]
  puts [format "eco netlist: %s into chain %d ahead of %s, %.1f um away" $name $best_chain [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
puts [format "eco netlist: longest new scan link %.1f um" $longest]

# List the nets whose pins changed, for the router
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
set touched_file [open $::env(FLOW_DIR)/eco1_touched.txt w]
foreach name $touched_nets {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched_file $name
  }
}
close $touched_file

# Report the change
set report [open $::env(FLOW_DIR)/reports/eco1_netlist.rpt w]
puts $report "cells added [llength $new_insts] (registers [llength $new_registers])"
puts $report "registers rewired $rewired"
puts $report "cells removed [llength $removed_cells]"
puts $report "nets touched [llength $touched_nets]"
foreach entry $removed_cells {
  puts $report "  removed $entry"
}
for {set i 0} {$i < $core_chains} {incr i} {
  puts $report "chain $i length $length($i)"
}
close $report
puts "eco netlist: [llength $new_insts] cells added, $rewired registers rewired, [llength $removed_cells] cells removed"

write_db $::env(FLOW_DIR)/eco1_netlist.odb
puts "stage eco1_netlist written"
