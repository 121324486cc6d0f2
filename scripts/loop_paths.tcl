# Loop paths at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(LOOP_CORNER)
puts "loop_paths: $corner session on $::env(LOOP_DATABASE)"

# Read the corner's cells and the macros' typical view
if {$corner ni {SS FF}} {
  error "loop_paths: corner '$corner' is neither SS nor FF"
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}

# Load the routed layout on its extracted wires
read_db $::env(LOOP_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
puts "loop_paths: parasitics from $::env(LOOP_SPEF)"
read_spef $::env(LOOP_SPEF)
report_parasitic_annotation

# Write the worst path of one group, or fail when the group matches nothing
set table [open $::env(LOOP_TABLE) w]
puts $table "group\tcheck\tslack_ps\tstart\tend"
proc worst {table group check from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "loop_paths: group $group matches no [expr {[llength $from] == 0 ? {start} : {end}}] point"
  }
  set paths [find_timing_paths -path_delay $check -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    error "loop_paths: group $group has no $check path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [format "%s\t%s\t%.1f\t%s\t%s" $group $check $slack $start $end]
  puts [format "loop_paths: %-24s %-4s %7.1f ps  %s -> %s" $group $check $slack $start $end]
}

# Profile: read, saturating add and register, then the write back
set profile_macros [get_cells {u_processor.u_combiner.u_pdp_mem*.u_macro}]
set profile_total [get_cells {u_processor.u_combiner.total*}]
set profile_inputs {}
foreach macro $profile_macros {
  lappend profile_inputs {*}[get_pins -of_objects $macro -filter "direction == input"]
}
foreach check {max min} {
  worst $table profile_add $check $profile_macros $profile_total
  worst $table profile_write $check $profile_total $profile_inputs
}

# CIC integrators: each 36-bit add into its own register, and the paths into and out of the group
set integrators [get_cells {u_cic.g_stream*.g_stage*.u_integrator.sum_*}]
set integrator_names {}
foreach cell $integrators {
  dict set integrator_names [get_full_name $cell] 1
}
set others {}
foreach cell [all_registers -clock core_clk] {
  if {![dict exists $integrator_names [get_full_name $cell]]} {
    lappend others $cell
  }
}
foreach check {max min} {
  worst $table integrator_add $check $integrators $integrators
  worst $table integrator_in $check $others $integrators
  worst $table integrator_out $check $integrators $others
}
close $table
puts "loop_paths: written to $::env(LOOP_TABLE)"
