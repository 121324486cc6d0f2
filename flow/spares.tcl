# prach spare cells

source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_DIR)/stitched.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Island contents, one tie cell to a group
# The kit has no two-to-one mux: AO22x1 with one of the island's inverters on the select serves. Each tie cell
# holds ten inputs at most. The cells fill two rows of an island.
set island_groups {
  {SDFHx1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L flop AO22x1_ASAP7_75t_L mux}
  {AOI21x1_ASAP7_75t_L aoi21 OAI21x1_ASAP7_75t_L oai21 NAND2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nand2}
  {NOR2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L nor2 INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L inv
   BUFx2_ASAP7_75t_L buf2 BUFx4_ASAP7_75t_L buf4}
}
set tie_master TIELOx1_ASAP7_75t_R
set island_width 3.6
set island_height 0.54

# Grid of islands
# The pitch keeps every cell within 20 um of a spare of each kind (doc/spares.rst). Zones where a fix is most
# likely get more islands, at the middle of each grid cell's edges, as shares of the core: the detector and
# report queue strip at the east edge, the combiner between the east macros, and the ring node's region.
set pitch 20.0
set columns [expr {int(ceil($core_width / $pitch))}]
set rows [expr {int(ceil($core_height / $pitch))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $rows}]
set dense_zones {
  {0.93 0.0 1.0 1.0}
  {0.58 0.34 0.93 0.58}
}
if {[info exists ::env(FLOW_RING_REGION)] && $::env(FLOW_RING_REGION) ne ""} {
  lappend dense_zones $::env(FLOW_RING_REGION)
}

# Keep-outs: macros with their halo and pin channel, and the ring region's south edge
# The halo and channel are those of the floorplan. The band round the ring region's south edge held the
# tightest global-route window of release 1.2, where the hold register's wires leave the region.
# Each keep-out is 1 um wider than its rule, since legalisation can move a cell that far.
set halo 3.0
set channel 6.0
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] / double($dbu) - $halo}]
  set high_x [expr {[$box xMax] / double($dbu) + $halo}]
  if {[$inst getOrient] eq "MY"} {
    set high_x [expr {$high_x + $channel}]
  } else {
    set low_x [expr {$low_x - $channel}]
  }
  lappend keepouts [list $low_x [expr {[$box yMin] / double($dbu) - $halo}] $high_x [expr {[$box yMax] / double($dbu) + $halo}]]
}
set ring_box {}
if {[info exists ::env(FLOW_RING_REGION)] && $::env(FLOW_RING_REGION) ne ""} {
  lassign $::env(FLOW_RING_REGION) low_x low_y high_x high_y
  set ring_box [list [expr {$core_left + $low_x * $core_width}] [expr {$core_bottom + $low_y * $core_height}] \
    [expr {$core_left + $high_x * $core_width}] [expr {$core_bottom + $high_y * $core_height}]]
  lassign $ring_box ring_low_x ring_low_y ring_high_x ring_high_y
  lappend keepouts [list [expr {$ring_low_x - 5.0}] [expr {$ring_low_y - 11.0}] [expr {$ring_high_x + 5.0}] [expr {$ring_low_y + 7.0}]]
}

proc island_fits {x y} {
  global keepouts island_width island_height core_left core_bottom core_width core_height
  if {$x < $core_left + 1.0 || $y < $core_bottom + 1.0 || $x + $island_width > $core_left + $core_width - 1.0 || \
      $y + $island_height > $core_bottom + $core_height - 1.0} {
    return 0
  }
  foreach box $keepouts {
    lassign $box low_x low_y high_x high_y
    if {$x < $high_x && $x + $island_width > $low_x && $y < $high_y && $y + $island_height > $low_y} {
      return 0
    }
  }
  return 1
}

# Move a blocked island to the nearest free spot within half a pitch
proc island_spot {x y} {
  global pitch
  set best {}
  set best_distance 1e9
  set reach [expr {int($pitch / 2)}]
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance < $best_distance && [island_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc in_box {x y box} {
  lassign $box low_x low_y high_x high_y
  expr {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y}
}

# Collect the island centres
set centres {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend centres [list [expr {$core_left + ($i + 0.5) * $step_x}] [expr {$core_bottom + ($j + 0.5) * $step_y}]]
  }
}
set edge_midpoints {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 1} {$j < $rows} {incr j} {
    lappend edge_midpoints [list [expr {$core_left + ($i + 0.5) * $step_x}] [expr {$core_bottom + $j * $step_y}]]
  }
}
for {set i 1} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend edge_midpoints [list [expr {$core_left + $i * $step_x}] [expr {$core_bottom + ($j + 0.5) * $step_y}]]
  }
}
foreach point $edge_midpoints {
  lassign $point x y
  foreach zone $dense_zones {
    lassign $zone low_x low_y high_x high_y
    set box [list [expr {$core_left + $low_x * $core_width}] [expr {$core_bottom + $low_y * $core_height}] \
      [expr {$core_left + $high_x * $core_width}] [expr {$core_bottom + $high_y * $core_height}]]
    if {[in_box $x $y $box]} {
      lappend centres $point
      break
    }
  }
}

# Find the clock nets behind the clock muxes
# A spare flip-flop sits on the root net of its domain, so the tree balances it with the others and a fix can
# use it without a new clock buffer.
proc clock_root {port} {
  set block [ord::get_db_block]
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    error "spares: no net $port"
  }
  set muxes [lsort -unique [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
  if {[llength $muxes] != 1} {
    error "spares: $port reaches [llength $muxes] cells, expected its clock mux alone"
  }
  set root [[[$block findInst [lindex $muxes 0]] findITerm Y] getNet]
  set flops 0
  foreach iterm [$root getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops < 50} {
    error "spares: the root net of $port clocks $flops flip-flops"
  }
  puts "spares: [$root getName] is the root of $port with $flops flip-flops"
  return $root
}
set core_root [clock_root core_clk]
set ring_root [clock_root ring_clk]
set ring_group [$block findGroup ring_node]

# Insert the islands
# Inputs are tied low through the row's tie cell and outputs are left open. Gates and ties are dont_touch so
# that repair neither sizes nor buffers them. Flip-flops are not, because the tree builder stops on a dont_touch sink.
set islands 0
set counts [dict create]
set spare_area 0.0
set site_width 0.054
set row_height 0.270
foreach centre $centres {
  lassign $centre x y
  set spot [island_spot [expr {$x - $island_width / 2}] [expr {$y - $island_height / 2}]]
  if {$spot eq ""} {
    puts [format "spares: no room for an island near (%.1f, %.1f)" $x $y]
    continue
  }
  lassign $spot x y
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  set tag [format "spare_%03d" $islands]
  set in_ring [expr {$ring_box ne "" && [in_box $x $y $ring_box]}]
  set root [expr {$in_ring ? $ring_root : $core_root}]
  set row_x $x
  set row_y $y
  set index 0
  foreach group $island_groups {
    set tie_net [odb::dbNet_create $block ${tag}_tie_net_$index]
    foreach {master_name kind} [concat $tie_master tie $group] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set width [expr {[$master getWidth] / double($dbu)}]
      if {$row_x + $width > $x + $island_width} {
        set row_x $x
        set row_y [expr {$row_y + $row_height}]
      }
      set inst [odb::dbInst_create $block $master ${tag}_${kind}_$index]
      incr index
      $inst setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set row_x [expr {$row_x + $width}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      dict incr counts $kind
      if {$in_ring && $ring_group ne "NULL"} {
        $ring_group addInst $inst
      }

      # Tie the inputs, and hang a flip-flop's clock on its domain's root
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$pin eq "CLK"} {
          [$inst findITerm CLK] connect $root
        } else {
          [$inst findITerm $pin] connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
  }
  incr islands
}
global_connect

# Check the tie cells' fan-out
foreach net [$block getNets] {
  if {[string match spare_*_tie_net_* [$net getName]] && [llength [$net getITerms]] > 11} {
    error "spares: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] inputs"
  }
}

# Legalize, then hold the spares where they are
detailed_placement
check_placement -verbose
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts [format "spares: %d islands, %d cells, %.1f um2" $islands $held $spare_area]
dict for {kind count} $counts {
  puts "spares: $kind $count"
}

save_stage spares
