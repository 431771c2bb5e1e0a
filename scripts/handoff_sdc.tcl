source [file dirname [info script]]/handoff_load.tcl

# the committed constraints take their port reference pins from
# at_mean_arrival of the sign-off installation; the file written here holds
# the values resolved
set mode $::env(MODE)
set sdc $::env(CONSTRAINTS)/${level}_$mode.sdc
read_constraints $sdc
set written $::env(WORK_DIR)/${level}_$mode.sdc
write_sdc -no_timestamp $written

set file [open $written r]
set body [read $file]
close $file
set file [open $handoff_dir/${level}_$mode.sdc w]
puts $file "# constraints/${level}_$mode.sdc as read on the routed $level at [string toupper $corner] (eco.odb, final.spef[expr {$level == "celle_d2d" ? ", partitions by their views" : ""}]) and written by write_sdc with every value resolved"
puts -nonewline $file $body
close $file
