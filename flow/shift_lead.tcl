source [file dirname [info script]]/read_design.tcl

# In mode shift the partition's registers take scan_clk through a tree to its
# ten test muxes, which is longer than core_clk's way to its own mux, so the
# top must bring scan_clk to the pin earlier than core_clk by the difference
# for both modes to see the same register arrivals. Measured at SS from the
# routed partition, one mode a session (with both loaded the arrivals mix);
# each clock starts at its pin at time zero. The func session writes its
# figure, and the shift session the lead.
read_db $build_dir/eco.odb
set_thread_count $threads
set mode $::env(LEAD_MODE)
read_sdc [expr {$mode == "func" ? $::env(SDC) : $::env(SHIFT_SDC)}]
read_spef $build_dir/final.spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set mux_output [get_pins u_core_clock_mux.u_mux/Y]
set arrival [get_property $mux_output arrival_max_rise]
if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1000} {
  error "shift lead: no clock arrival at [get_full_name $mux_output] in mode $mode"
}
set core_file $build_dir/views/core_mux_arrival.txt
if {$mode == "func"} {
  set file [open $core_file w]
  puts $file $arrival
  close $file
} else {
  set file [open $core_file r]
  set core [string trim [read $file]]
  close $file
  set file [open $build_dir/views/d2d_link_shift_lead.txt w]
  puts $file [format "scan_clk_lead_ps %.1f" [expr {$arrival - $core}]]
  puts $file [format "# core test mux output at SS: %.1f ps from scan_clk in mode shift, %.1f ps from core_clk in mode func" $arrival $core]
  close $file
  puts "shift lead: [format %.1f [expr {$arrival - $core}]] ps"
}
