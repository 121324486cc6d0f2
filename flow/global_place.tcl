# prach global placement

source [file dirname [info script]]/kit.tcl
load_stage $::env(FLOW_DIR)/grid.odb

# Route signals on M2 to M7, leaving M8 and M9 to the supply
set_routing_layers -signal M2-M7


# Keep the ring node beneath its pins where FLOW_RING_REGION gives a region, as shares of the core
# The placer keeps other cells out of the region. On the derivative's outline it otherwise spread the ring node over
# the gap between the west capture macros, far from ring_clk, and the ring tree then set the latest clock group.
if {[info exists ::env(FLOW_RING_REGION)] && $::env(FLOW_RING_REGION) ne ""} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $::env(FLOW_RING_REGION) low_x low_y high_x high_y
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set region [odb::dbRegion_create $block ring_node]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$core xMin] + round($low_x * $width)}] [expr {[$core yMin] + round($low_y * $height)}] \
    [expr {[$core xMin] + round($high_x * $width)}] [expr {[$core yMin] + round($high_y * $height)}]
  set group [odb::dbGroup_create $region ring_node]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match u_ring_node.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "global placement: $members cells of the ring node in its region"
}

# Spread cells by timing, keeping the free area between macros half full
global_placement -timing_driven -density 0.6

save_stage global
