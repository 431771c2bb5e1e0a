source [file dirname [info script]]/handoff_load.tcl

# timing view at one corner, from an SDC without the port driver, which would
# be counted into every arc
set sdc_lines {}
set file [open $::env(SDC) r]
foreach line [split [read $file] "\n"] {
  if {![regexp {set_driving_cell} $line]} {
    lappend sdc_lines $line
  }
}
close $file
set view_sdc $::env(WORK_DIR)/view_$corner.sdc
set file [open $view_sdc w]
puts $file [join $sdc_lines "\n"]
close $file
read_constraints $view_sdc
write_timing_model -library_name ${level}_$corner $handoff_dir/${level}_$corner.lib

# the chip sees the top as a block with every used layer closed over it
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}
