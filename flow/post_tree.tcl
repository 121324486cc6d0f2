# prach repair after the clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
load_stage $::env(FLOW_DIR)/clock_tree.odb
set block [ord::get_db_block]

# Count port budgets from the built tree
# A flow that reads the constraints late estimates the tree's wires first.
set ::clock_tree_built 1
if {[sdc_after_parasitics]} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement

# Keep the tree as built
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]] || [string match ring_clock_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    set_dont_touch [$inst getName]
  }
}

# Repair slew and load, the test nets included
# Both modes hold test_mode and scan_en constant, so repair would pass their nets by, and sign-off still checks their slew.
# Their routed slew came out 35% over the estimate, so 30% of each limit is kept in hand.
# The estimate passes constant nets by, so it is made again once they are free.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Repair setup at SS and hold at FF
# The macros ask 50 ps of hold on every pin, and their clock offset already gives most of it.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage post_tree

save_stage post_tree
