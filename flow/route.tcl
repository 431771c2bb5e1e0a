source [file dirname [info script]]/read_design.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
load_scenes {func_slow func_fast shift_slow shift_fast}
propagate_clocks
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set top_layer [expr {$level == "d2d_link" ? $link_top_layer : $top_top_layer}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# global route; the lower layers carry the cells' own pins and the rails
if {$level == "d2d_link"} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-$top_layer 0.20
} else {
  # the strip is mostly wire: the cells there are sparse buffers and registers
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4-$top_layer 0.10
}
file mkdir $build_dir/reports
global_route -guide_file $build_dir/route.guide \
  -congestion_report_file $build_dir/reports/congestion.rpt \
  -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# setup repair strings buffers along long routes in the partition, some past
# the Liberty's slew limit at the slow corner; at the top the same step
# buffered 6,175 wires as too long and cost 680 ps, so it runs only here
if {$level == "d2d_link"} {
  repair_design
}
# hold repair may use the regular-Vt delay cells, which the general list bars
# as weak drivers; one of them holds as much as three buffers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
# at the top, hold repair leaves the input buffers and their pin nets alone,
# so that its cells go behind the buffer (163 fabric inputs met a delay cell
# at the pin or in place of their buffer in layout top-22, which the
# electrical check's port rule counts as logic)
set pin_nets {}
if {$level == "celle_d2d"} {
  set pin_nets [concat [get_nets -of_objects [get_ports -filter "direction == input"]] [get_cells -quiet input*]]
  set_dont_touch $pin_nets
}
repair_timing -hold -hold_margin 5
if {[llength $pin_nets] > 0} {
  unset_dont_touch $pin_nets
}
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -guide_file $build_dir/route.guide

write_db $build_dir/groute.odb
estimate_parasitics -global_routing
source [file dirname [info script]]/summary.tcl
set summary [open $build_dir/reports/groute_summary.txt w]
write_summary $summary
close $summary

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

# fill the rows and join every new cell to the supplies
filler_placement {DECAP* FILLER*}
global_connect
check_placement

write_db $build_dir/route.odb

source [file dirname [info script]]/extraction.tcl
set_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/route_hold.rpt
set summary [open $build_dir/reports/route_summary.txt w]
write_summary $summary
close $summary
