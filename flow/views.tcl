# prach timing views

source [file dirname [info script]]/view_corner.tcl

# Time the routed layout on its extracted wires
# The constraints come without their driving cells. A view that counts the clock port's driver into every
# arc reads hold better at the top than flat timing does, because the top adds its own driver.
# The parasitics are read before the constraints, because each port budget picks its reference register from
# the clock arrivals at the time the constraints are read.
read_db $::env(VIEW_LAYOUT)/final.odb
read_spef $::env(VIEW_LAYOUT)/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Write this corner's model
# The library is named after the file (prach_SS, prach_shift_SS), because a top that loads the models of both
# modes needs two library names.
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name prach $::env(VIEW_LIB)
puts "views: timing model $library at $corner written to $::env(VIEW_LIB)"
