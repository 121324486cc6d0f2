# Incremental placement and global routing of the change

source [file dirname [info script]]/kit.tcl
read_db $::env(FLOW_DIR)/eco1_netlist.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7 -clock M6-M7

# Read the new cells and the nets whose pins changed
set new_names {}
set file [open $::env(ECO_CHANGES) r]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] in {cell register}} {
    lappend new_names [lindex $fields 1]
  }
}
close $file
foreach name $new_names {
  set is_new([string map [list "\[" "\\\[" "\]" "\\\]"] $name]) 1
}
set touched {}
set file [open $::env(FLOW_DIR)/eco1_touched.txt r]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco place: no net $name"
  }
  lappend touched $net
}
close $file

# Free the rows of fill
remove_fillers

# Route the touched nets again from their new pins
global_route -start_incremental
set rerouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
  # Reconnect one pin of a cell that may be touched, so that the incremental router takes the net as changed
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# Legalize the new cells with every other cell locked in its place
set locked {}
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before {}
foreach name $new_names {
  lappend before [[$block findInst $name] getLocation]
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Measure how far legalization moved the new cells
set largest 0.0
set total 0.0
foreach name $new_names start $before {
  lassign [[$block findInst $name] getLocation] x y
  lassign $start x0 y0
  set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "eco place: %d new cells legalized, mean move %.2f um, largest %.2f um" [llength $new_names] \
  [expr {$total / [llength $new_names]}] $largest]

global_route -end_incremental
set report [open $::env(FLOW_DIR)/reports/eco1_place.rpt w]
puts $report "nets with wires removed $rerouted"
puts $report "nets touched [llength $touched]"
puts $report [format "new cells legalized %d, mean move %.2f um, largest %.2f um" [llength $new_names] \
  [expr {$total / [llength $new_names]}] $largest]
close $report

write_db $::env(FLOW_DIR)/eco1_place.odb
puts "stage eco1_place written"
