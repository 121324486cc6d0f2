# Netlist change of release 1.5 on the routed layout of release 1.4

read_db $::env(ECO3_BASE_DB)
set block [ord::get_db_block]

# Move each listed pin from its old net to its new one
# A new net must carry the change's prefix, so that a misspelt existing net is never created afresh.
set table [open $::env(ECO3_TABLE)]
set moved 0
set stay 0
set created {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance\t* $line]} {
    continue
  }
  lassign [split $line \t] inst_name pin_name old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "change table: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "change table: $inst_name has no pin $pin_name"
  }
  set old_net [$iterm getNet]
  set found [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
  if {$found ne $old_name} {
    error "change table: $inst_name/$pin_name is on $found, not on $old_name"
  }
  if {$new_name eq $old_name} {
    incr stay
    continue
  }
  set new_net [$block findNet $new_name]
  if {$new_net eq "NULL"} {
    if {![string match eco3_* $new_name]} {
      error "change table: no net $new_name"
    }
    set new_net [odb::dbNet_create $block $new_name]
    $new_net setSigType SIGNAL
    lappend created $new_name
  }
  # Tie nets and spares are dont_touch: lift it for the move and set it again
  set held [list $inst [$inst isDoNotTouch]]
  if {$old_net ne "NULL"} {
    lappend held $old_net [$old_net isDoNotTouch]
  }
  lappend held $new_net [$new_net isDoNotTouch]
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $new_net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  incr moved
}
close $table
puts "change table: $moved pins moved, $stay kept on their nets, [llength $created] nets created"

# Write the changed netlist; the old wires stay until the next stage cuts them at the moved pins
write_db $::env(FLOW_DIR)/eco3_netlist.odb
write_def $::env(FLOW_DIR)/eco3_netlist.def
write_verilog $::env(FLOW_DIR)/eco3_netlist.v
puts "stage eco3_netlist written"
