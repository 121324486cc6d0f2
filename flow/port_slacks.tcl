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
