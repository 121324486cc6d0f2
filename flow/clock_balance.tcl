# Clock tree measuring and padding

# Walk a clock net through its buffers to the sinks
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the rising clock arrival at a pin, midway between early and late
proc arrival {name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 [get_pins $name]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising clock arrival at $name"
  }
  expr {($early + $late) / 2.0}
}

# Return the mean arrival over at most 16 sinks spread through a group
proc group_arrival {pins corner} {
  set step [expr {max(1, [llength $pins] / 16)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [arrival [lindex $pins $i] $corner]}]
    incr count
  }
  expr {$sum / $count}
}

proc clock_of {name} {
  lmap clock [get_property [get_pins $name] clocks] {get_name $clock}
}

# Collect the balanced groups, each with the pin that a pad goes in front of
# Ungated flip-flops are padded at their quadrant tap, gated ones at their clock gate.
proc balance_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(ring_)?clock_flops_[0-9_]+_tap$} $name]} {
      set sinks [tree_sinks [[$inst findITerm Y] getNet]]
      lappend groups [list $name/A [lmap iterm $sinks {pin_name $iterm}] [clock_of $name/A]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
      lappend groups [list $name/CLK [lmap iterm $sinks {pin_name $iterm}] [clock_of $name/CLK]]
    }
  }
  return $groups
}

proc pad_pin {head count {cell BUFx2_ASAP7_75t_L}} {
  global pad_count
  if {![info exists pad_count]} {
    set pad_count [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_pad_*]]
  }
  set block [ord::get_db_block]
  set iterm [$block findITerm $head]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [$block getDefUnits]
  for {set i 0} {$i < $count} {incr i} {
    incr pad_count
    insert_buffer -buffer_cell $cell -load_pins [get_pins $head] \
      -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Return the pads that bring the macro branch nearest to its scheduled offset
# Every macro must meet the schedule within 15 ps, and the routed arrivals of the eight spread by about 10 ps, so the
# count is the one that leaves the macro farthest from the schedule closest to it. The offsets are taken against the
# mean of the flip-flop groups, each weighted by its size. A BUFx2 pad adds about 16 ps at SS on placement estimates.
set pad_step 16.0
set sram_offset 82.0
proc sram_pads {groups corner} {
  set flop_sum 0.0
  set flop_count 0
  foreach group $groups {
    lassign $group head pins clock
    if {$clock ne "core_clk"} {
      continue
    }
    set flop_sum [expr {$flop_sum + [group_arrival $pins $corner] * [llength $pins]}]
    incr flop_count [llength $pins]
  }
  set flop_mean [expr {$flop_sum / $flop_count}]
  set offsets [lmap iterm [tree_sinks [[ord::get_db_block] findNet clock_sram]] {
    expr {$flop_mean - [arrival [pin_name $iterm] $corner]}
  }]
  set best 0
  set best_error inf
  for {set count 0} {$count <= 10} {incr count} {
    set error 0.0
    foreach offset $offsets {
      set error [expr {max($error, abs($offset - $count * $::pad_step - $::sram_offset))}]
    }
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  puts [format "clock balance: macros %.1f to %.1f ps before the flip-flop mean of %.1f ps at %s, %d pads" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $flop_mean $corner $best]
  return $best
}

# Return the pads that bring the ring tree to the mean of the core tree
# In shift mode scan_clk drives both trees, so a ring tree that runs early costs hold buffers on every crossing.
# A ring pad is a BUFx8. Eight of them in a row moved the routed ring tree by 184 ps at SS, so a pad is taken as 22 ps,
# and the count is rounded, which leaves the ring tree within half a pad of the core tree.
set ring_pad_step 22.0
proc ring_pads {groups corner} {
  set sums [dict create core_clk 0.0 ring_clk 0.0]
  set counts [dict create core_clk 0 ring_clk 0]
  foreach group $groups {
    lassign $group head pins clock
    dict set sums $clock [expr {[dict get $sums $clock] + [group_arrival $pins $corner] * [llength $pins]}]
    dict incr counts $clock [llength $pins]
  }
  set core_mean [expr {[dict get $sums core_clk] / [dict get $counts core_clk]}]
  set ring_mean [expr {[dict get $sums ring_clk] / [dict get $counts ring_clk]}]
  puts [format "clock balance: ring tree %.1f ps before the core tree at %s" [expr {$core_mean - $ring_mean}] $corner]
  expr {int(round(($core_mean - $ring_mean) / $::ring_pad_step))}
}

# Pad the ring tree at its multiplexer
# The pads go straight after the multiplexer, so every ring sink moves by the same time.
proc pad_ring {count} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set port_buffer [[lindex [[[$block findBTerm ring_clk] getNet] getITerms] 0] getInst]
  set output [$port_buffer findITerm Y]
  set muxes [lsort -unique [lmap iterm [lsearch -all -inline -not [[$output getNet] getITerms] $output] {$iterm getInst}]]
  if {[llength $muxes] != 1} {
    error "clock balance: ring_clk feeds [llength $muxes] cells behind its port buffer, expected its multiplexer alone"
  }
  set mux [lindex $muxes 0]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [[$iterm getNet] getName]
    }
  }
  lassign [$mux getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net -buffer_name clock_pad_ring -net_name clock_pad_ring_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
