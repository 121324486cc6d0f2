# Port slack tables

# Write the worst setup and hold slack of each named group of ports
# A path from an input starts at the port, and one to an output ends there. A group with no timed path
# reads "none", so that a constraint lost on the way shows up in the comparison.
proc write_port_slacks {file_name groups} {
  set out [open $file_name w]
  puts $out "name\tsetup\thold"
  foreach {name ports} $groups {
    set row [list $name]
    foreach delay {max min} {
      set worst ""
      foreach port $ports {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach path [find_timing_paths $side $port -path_delay $delay] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend row [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
    puts $out [join $row \t]
  }
  close $out
  puts "slacks of [expr {[llength $groups] / 2}] port groups written to $file_name"
}

# List every data port as a group of its own
proc each_data_port {} {
  set groups {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend groups [get_name $port] $port
  }
  return $groups
}

# Write the early arrival of a rising and a falling edge at each input port
# The arrival at the port is its input delay plus the delay of its driving cell into the port's load. A port
# that starts no timed path reads "none".
proc write_port_arrivals {file_name ports} {
  set out [open $file_name w]
  puts $out "name\trise\tfall"
  foreach port $ports {
    set name [get_name $port]
    set row [list $name]
    foreach edge {-rise_from -fall_from} {
      set paths [find_timing_paths $edge $port -path_delay min]
      if {[llength $paths] == 0} {
        lappend row none
        continue
      }
      set first [lindex [get_property [lindex $paths 0] points] 0]
      set pin [get_full_name [get_property $first pin]]
      if {$pin ne $name} {
        error "port arrivals: the path from $name starts at $pin"
      }
      lappend row [format %.3f [get_property $first arrival]]
    }
    puts $out [join $row \t]
  }
  close $out
  puts "early arrivals at [llength $ports] input ports written to $file_name"
}
