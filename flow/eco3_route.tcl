# Routing of the changed connections of release 1.5, in a scratch copy of the routed layout of release 1.4
# Every net that the change leaves is held as special wiring, so the router can neither move nor reroute it.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DIR)/eco3_cut.def
set block [ord::get_db_block]

# Read the pins that the change moved onto nets of the routed layout
set gained {}
set table [open $::env(ECO3_TABLE)]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance\t* $line]} {
    continue
  }
  lassign [split $line \t] inst_name pin_name old_name new_name
  if {![string match eco3_* $new_name] && $new_name ne $old_name} {
    dict lappend gained $new_name [[$block findInst $inst_name] findITerm $pin_name]
  }
}
close $table

# Tap each such net at its pin nearest to the new ones
# The new pins and that pin form a tap net of their own, whose wires join the old net's in the spliced layout.
proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set taps [open $::env(FLOW_DIR)/eco3_taps.tsv w]
puts $taps "tap\tnet\tpin"
set regular {}
set count 0
# One instance anchors one tap at most, so that two new wires never crowd one cell's pins
set anchors {}
dict for {net_name iterms} $gained {
  set net [$block findNet $net_name]
  set groups {}
  foreach iterm $iterms {
    lassign [center $iterm] x y
    set best ""
    foreach other [$net getITerms] {
      if {[lsearch -exact $iterms $other] >= 0 || [dict exists $anchors [[$other getInst] getName]]} {
        continue
      }
      lassign [center $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "tap: $net_name has no pin left to tap"
    }
    dict lappend groups $best $iterm
  }
  dict for {anchor members} $groups {
    dict set anchors [[$anchor getInst] getName] 1
    set tap_name eco3_tap_[incr count]
    set tap [odb::dbNet_create $block $tap_name]
    $tap setSigType SIGNAL
    foreach iterm [concat [list $anchor] $members] {
      $iterm disconnect
      $iterm connect $tap
    }
    puts $taps "$tap_name\t$net_name\t[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
    lappend regular $tap_name
  }
}
close $taps
puts "tap nets: $count"

# Hold every other net as special wiring with its exact shapes
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco3_* $name]} {
    if {[llength [$net getITerms]] < 2} {
      error "new net $name has fewer than two pins"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      set x [expr {[$box xMin] - [$bounds xMin]}]
      set y [expr {[$box yMin] - [$bounds yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held with $boxes shapes"

# Route the new and tap nets on M2 and M3 alone
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -output_drc $::env(FLOW_DIR)/reports/eco3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1
write_def $::env(FLOW_DIR)/eco3_route.def
puts "stage eco3_route written"
