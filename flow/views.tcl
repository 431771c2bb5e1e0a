source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs [string toupper $::env(VIEW_CORNER)]] {
  read_liberty $lib
}

# timing view of the routed partition at one corner, from its extracted
# parasitics and an SDC without the port driver, which would be counted
# into every arc
read_db $build_dir/eco.odb
set sdc_lines {}
set file [open $::env(SDC) r]
foreach line [split [read $file] "\n"] {
  if {![regexp {set_driving_cell} $line]} {
    lappend sdc_lines $line
  }
}
close $file
file mkdir $build_dir/views
set view_sdc $build_dir/views/view.sdc
set file [open $view_sdc w]
puts $file [join $sdc_lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name d2d_link_$::env(VIEW_CORNER) $build_dir/views/d2d_link_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) == "ss"} {
  set edge_detail 1.0
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $build_dir/views/d2d_link.lef
  source [file dirname [info script]]/abstract_edge.tcl
  close_low_layers $build_dir/views/d2d_link.lef
  move_pin_net_shapes $build_dir/views/d2d_link.lef [ord::get_db_block] $edge_detail
  # the top's M7 straps lie every 2.16 um, the VSS strap centres 0.428 um and
  # the VDD ones 1.916 um past a partition's origin as the top places it
  split_supply_pins $build_dir/views/d2d_link.lef 2.16 {VDD 0.428 VSS 1.916}
}
