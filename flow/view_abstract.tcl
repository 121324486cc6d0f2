# prach abstract

read_db $::env(VIEW_LAYOUT)/final.odb
set lef_file $::env(VIEW_LEF)

# Write the abstract with every used layer blocked over the block
set blocked $lef_file.blocked
write_abstract_lef -bloat_occupied_layers $blocked

# Collect the M8 supply straps
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "views: no M8 strap of VDD or VSS in the routed layout"
}

# Open M8 and M9 between the straps
# The block routes signals on M1 to M7 only, so the top may route over it on M8 and M9 between the straps.
# The M9 straps are already the VDD and VSS pins, and each M8 strap becomes an obstruction of its own.
set lines {}
set layer ""
set in_obstruction 0
set raw [open $blocked]
while {[gets $raw line] >= 0} {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer eq "M8"} {
      lappend lines $line {*}$straps
    } elseif {$layer ne "M9"} {
      lappend lines $line
    }
    continue
  } elseif {$in_obstruction && [string trim $line] eq "END"} {
    set in_obstruction 0
    set layer ""
  }
  if {$in_obstruction && $layer in {M8 M9} && [string match "*RECT*" $line]} {
    continue
  }
  lappend lines $line
}
close $raw
file delete $blocked

set out [open $lef_file w]
puts $out [join $lines \n]
close $out
puts "views: abstract written to $lef_file with [llength $straps] M8 straps as obstructions"
