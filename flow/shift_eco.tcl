# prach routed hold repair in scan shift

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_DIR)/eco.odb
read_sdc $::env(FLOW_SHIFT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set reports $::env(FLOW_DIR)/reports

set_routing_layers -signal M2-M7 -clock M6-M7

# Time the routed wires in shift mode
# The core trunks are slower on routed wires than estimated and the ring tree is not, so the crossings lose hold after routing.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage shift_eco_before
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Pad each failing crossing at its launching register, and route the nets that changed
# Hold repair at the capture pins slowed functional paths that share those pins, so a crossing gets its delay on the
# output of the launching register, which feeds only crossings, scan links and ring paths of 10 ns. A scan link is
# padded at its SI pin, which no functional path uses. A delay cell adds about 15 ps at FF.
# Rerouting moves other shift paths by a few ps, so the round is repeated while any path is within its margin.
# Registers and scan links get 8 ps: with 3 ps, the ring-to-core crossing of the configuration transfer ended at +3.1 ps
# here and +1.3 ps in sign-off's extraction at FF (run 16). A path from an input port keeps 3 ps, because its capture
# pin is also a functional input of the core, and padding it there cost setup at SS (run 18).
set margin 8.0
set port_margin 3.0
# Each count takes 15 ps for a delay cell at FF. Routed HB3xp67 cells measure 32 to 36 ps at FF (66 to 81 ps at SS),
# so that step pads about twice the deficit, which at a port's capture pin costs functional setup at SS. A flow may
# give the measured step by FLOW_PAD_STEP (the derivative's: 30 ps); the rounds below pad again where a path stays
# within its margin.
set pad_step 15.0
if {[info exists ::env(FLOW_PAD_STEP)] && $::env(FLOW_PAD_STEP) ne ""} {
  set pad_step $::env(FLOW_PAD_STEP)
}
# A flow may also repair slew and capacitance here (FLOW_SHIFT_SLEW_REPAIR=1, the derivative's): the delay cells
# that a round adds drive scan links of up to tens of um, and the reroute detours nets in a crowded region, so the
# derivative's first layout left 33 pins over the slew limit at SS after this stage (runs/30, trial 3). Each round
# then also resizes or buffers the drivers over their limits, and the rounds go on until hold and slew both hold.
# A flow may pad a port's capture pin with a smaller delay cell (FLOW_PORT_PAD_CELL, with its step at FF in
# FLOW_PORT_PAD_STEP). A port path misses by a few ps, and one HB3xp67 cost the spare-cell layout 24 ps of
# functional setup at SS on rpt_ready, whose capture pins are functional inputs of the report queue (runs/33).
set port_pad_cell ""
set port_pad_step $pad_step
if {[info exists ::env(FLOW_PORT_PAD_CELL)] && $::env(FLOW_PORT_PAD_CELL) ne ""} {
  set port_pad_cell $::env(FLOW_PORT_PAD_CELL)
  set port_pad_step $::env(FLOW_PORT_PAD_STEP)
}
set slew_repair [expr {[info exists ::env(FLOW_SHIFT_SLEW_REPAIR)] && $::env(FLOW_SHIFT_SLEW_REPAIR) eq "1"}]
# The slew repair of a round can cost a crossing its hold, which only a later round sees: on the spare-cell layout the
# fifth round's repair left ring_set[154] at -0.6 ps (runs/33), so such a flow may take up to eight rounds.
set rounds [expr {$slew_repair ? 8 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  set slew_misses 0
  set cap_misses 0
  if {$slew_repair} {
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    puts "shift eco: round $round, $slew_misses pins over the slew limit and $cap_misses over the capacitance limit"
  }
  set launches [dict create]
  set captures [dict create]
  set port_captures [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      set start [get_full_name [$path startpoint]]
      set end [get_full_name [$path endpoint]]
      set name [string range $start 0 [expr {[string last / $start] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {[string match */SI $end]} {
        set deficit [expr {$margin - $slack}]
        if {![dict exists $captures $end] || [dict get $captures $end] < $deficit} {
          dict set captures $end $deficit
        }
      } elseif {$name eq "" || $inst eq "NULL"} {
        set deficit [expr {$port_margin - $slack}]
        set pads [expr {$port_pad_cell eq "" ? "captures" : "port_captures"}]
        if {$deficit > 0 && (![dict exists [set $pads] $end] || [dict get [set $pads] $end] < $deficit)} {
          dict set $pads $end $deficit
        }
      } else {
        set deficit [expr {$margin - $slack}]
        if {![dict exists $launches [$inst getName]] || [dict get $launches [$inst getName]] < $deficit} {
          dict set launches [$inst getName] $deficit
        }
      }
    }
  }
  if {[dict size $launches] == 0 && [dict size $captures] == 0 && [dict size $port_captures] == 0 && $slew_misses == 0 && \
      $cap_misses == 0} {
    puts "shift eco: routed hold within its margins at both corners after [expr {$round - 1}] rounds"
    break
  }
  global_route -start_incremental
  set added 0
  dict for {name deficit} $launches {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [[$iterm getNet] getName]
      }
    }
    lassign [$inst getLocation] x y
    for {set i 0} {$i < int(ceil(($deficit + 10.0) / $pad_step))} {incr i} {
      insert_buffer -buffer_cell HB3xp67_ASAP7_75t_R -net $output -buffer_name hold -net_name hold_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr added
    }
  }
  foreach {pads cell step} [list $captures HB3xp67_ASAP7_75t_R $pad_step $port_captures $port_pad_cell $port_pad_step] {
    if {[dict size $pads] == 0} {
      continue
    }
    dict for {pin deficit} $pads {
      # Free a kept cell, such as a clock gate, for the time of the insertion
      set iterm [$block findITerm $pin]
      set kept [expr {$iterm ne "NULL" && [[$iterm getInst] isDoNotTouch]}]
      if {$kept} {
        [$iterm getInst] setDoNotTouch 0
      }
      for {set i 0} {$i < int(ceil(($deficit + 10.0) / $step))} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold -net_name hold_net
        incr added
      }
      if {$kept} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  puts "shift eco: round $round, [dict size $launches] launching registers and [expr {[dict size $captures] + [dict size $port_captures]}] capture pins padded with $added delay cells"
  if {$slew_misses > 0 || $cap_misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/shift_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  # Route once more where markers are left, since an incremental route can stop after a few rounds
  if {[file size $reports/shift_eco_drc.rpt] > 0} {
    detailed_route -output_drc $reports/shift_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

if {$round > $rounds} {
  puts "shift eco: WARNING, hold or slew still open after $rounds rounds"
}
report_stage shift_eco
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1 > $reports/shift_eco_paths.rpt

save_stage shift_eco
