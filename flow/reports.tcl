# Stage reports

# Sum the standard-cell area without taps, fill and macros
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Write timing per corner, cell counts by flavour and the hold-buffer share
proc report_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  file mkdir $::env(FLOW_DIR)/reports
  set file [open $::env(FLOW_DIR)/reports/${name}_summary.rpt w]

  foreach {corner check} {slow max fast min slow min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_corner $corner] $check]]
    puts $file [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $check $slack $total]
  }

  set cells 0
  set slvt 0
  set hold 0
  set hold_area 0.0
  set area 0.0
  set all_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set all_area [expr {$all_area + $size}]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  puts $file [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  puts $file [format "standard-cell area %.1f um2, hold buffers %d with %.1f um2 (%.2f%%)" $area $hold $hold_area [expr {100.0 * $hold_area / $area}]]
  puts $file [format "utilization %.2f%%" [expr {100.0 * $all_area / $core_area}]]
  close $file
  puts [read [open $::env(FLOW_DIR)/reports/${name}_summary.rpt]]
}
