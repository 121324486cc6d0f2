# prach stand-alone constraints read back

source [file dirname [info script]]/view_corner.tcl
source [file dirname [info script]]/port_slacks.tcl

# Time the routed layout with the written constraints alone
read_db $::env(VIEW_LAYOUT)/final.odb
read_sdc $::env(VIEW_SDC_OUT)
read_spef $::env(VIEW_LAYOUT)/final.spef

# Record the port slacks
write_port_slacks $::env(VIEW_SLACKS_BACK) [each_data_port]
