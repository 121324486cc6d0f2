# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins without the supply straps
# With FLOW_PICTURE_DIE set, the picture shows the die alone, so that a script can mark places on it by scale.
set area {}
if {[info exists ::env(FLOW_PICTURE_DIE)] && $::env(FLOW_PICTURE_DIE) eq "1"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set area [list -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
}
save_image {*}$area -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
puts "picture $::env(FLOW_IMAGE) written"
