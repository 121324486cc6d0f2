# prach global placement

source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_DIR)/grid.odb

# Route signals on M2 to M7, leaving M8 and M9 to the supply
set_routing_layers -signal M2-M7


# Spread cells by timing, keeping the free area between macros half full
global_placement -timing_driven -density 0.6

save_stage global
