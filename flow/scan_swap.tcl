# Scan flip-flop swap

source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_DIR)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Take the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# Replace every plain flip-flop by its scan twin of the same drive
# The twin has two more pins and odb cannot swap such a master in place, so the instance is made again under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Check that only the reset synchronizers stay plain
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
puts "scan swap: $swapped flip-flops swapped, [llength $plain] left plain"
foreach entry $plain {
  puts "  plain $entry"
  if {![string match *reset_sync* $entry]} {
    error "scan swap: $entry has no scan twin and is no reset synchronizer"
  }
}

save_stage scan
