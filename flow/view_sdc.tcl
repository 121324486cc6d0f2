# prach stand-alone constraints

source [file dirname [info script]]/view_corner.tcl
source [file dirname [info script]]/port_slacks.tcl
set mode $::env(VIEW_MODE)
set project_sdc $::env(VIEW_PROJECT_SDC)
set sdc_file $::env(VIEW_SDC_OUT)

# Time the routed layout in this mode
# The parasitics come first, so that each port budget picks its reference register on the extracted clock tree.
read_db $::env(VIEW_LAYOUT)/final.odb
read_spef $::env(VIEW_LAYOUT)/final.spef
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

# Record the port slacks for the read-back check
# Pessimism removal is off here, because the reference register's clock path shares the tree with the
# launching register's, which no resolved number can carry.
set sta_crpr_enabled 0
write_port_slacks $::env(VIEW_SLACKS) [each_data_port]
set sta_crpr_enabled 1
write_port_slacks $::env(VIEW_SLACKS_CRPR) [each_data_port]

# Write the constraints as the timer holds them
set written $sdc_file.written
write_sdc -digits 3 $written

# Measure the early and late clock arrival at a reference register
proc reference_arrival {pin_name clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views: no rising $clock arrival at $pin_name"
  }
  return [list $early $late]
}

# Resolve every port delay against its reference register
# An input counts from the launching edge at the register, so a -max delay takes the late arrival and a
# -min delay the early one. An output's capture edge is early for setup and late for hold.
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.+)$}
set arrivals [dict create]
set lines {}
set resolved 0
set raw [open $written]
while {[gets $raw line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $pattern $line -> command delay clock side pin ports]} {
      error "views: cannot resolve '$line'"
    }
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock [list $pin [reference_arrival $pin $clock]]
    }
    lassign [lindex [dict get $arrivals $clock] 1] early late
    switch -- $command,$side {
      set_input_delay,-max { set delay [expr {$delay + $late}] }
      set_input_delay,-min { set delay [expr {$delay + $early}] }
      set_output_delay,-max { set delay [expr {$delay - $early}] }
      set_output_delay,-min { set delay [expr {$delay - $late}] }
    }
    set line [format "%s %.3f -clock \[get_clocks {%s}\] %s -add_delay %s" $command $delay $clock $side $ports]
    incr resolved
  }
  lappend lines $line
}
close $raw
file delete $written
if {$resolved == 0} {
  error "views: $project_sdc has no port delay with a reference register"
}

# Write the head and the resolved constraints
set out [open $sdc_file w]
puts $out "# prach $mode mode at $corner, stand-alone constraints"
puts $out "#"
puts $out "# Written from $project_sdc on the routed layout at the $corner corner, with clocks propagated and the"
puts $out "# extracted parasitics. Times are in ps and capacitances in fF. Each port budget of the project's"
puts $out "# constraints counts from the clock arrival at a register near the mean; here it is resolved to a number"
puts $out "# from the clock edge at the clock port, for this corner only:"
dict for {clock entry} $arrivals {
  lassign $entry pin times
  puts $out [format "#   %s: mean register arrival (insertion delay) %.1f ps; reference register %s" \
    $clock [mean_clock_arrival $clock] $pin]
  puts $out [format "#   %s: reached at %.1f ps early and %.1f ps late" $clock {*}$times]
}
puts $out "#"
puts $out "set_units -time ps -capacitance fF"
foreach line $lines {
  puts $out $line
}
close $out
puts "views: $mode at $corner written to $sdc_file, $resolved port delays resolved"
