source [file dirname [info script]]/read_design.tcl

read_db $build_dir/place.odb
source $platform/setRC.tcl

# the view is written without the port driver, which would be counted into every arc
set sdc_lines {}
set file [open $::env(SDC) r]
foreach line [split [read $file] "\n"] {
  if {![regexp {set_driving_cell} $line]} {
    lappend sdc_lines $line
  }
}
close $file
set view_sdc $build_dir/abstract.sdc
set file [open $view_sdc w]
puts $file [join $sdc_lines "\n"]
close $file
read_sdc $view_sdc

estimate_parasitics -placement
if {$::env(VIEW_CORNER) == "ss"} {
  write_abstract_lef -bloat_factor 10 -edge_detail 1.0 $build_dir/abstract.lef
  source [file dirname [info script]]/abstract_edge.tcl
  close_low_layers $build_dir/abstract.lef
}
write_timing_model -library_name d2d_link_$::env(VIEW_CORNER) $build_dir/d2d_link_$::env(VIEW_CORNER).lib
