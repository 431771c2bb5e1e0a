set pin_layer M5
set core_left $margin
set lane_width [expr {$core_width / 8.0}]
set top_y $die_height

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# transmit clock at the middle of the north edge
place_pin -pin_name tx_clk -layer $pin_layer -location [list [expr {$die_width / 2.0}] $top_y] -force_to_die_boundary
place_pin -pin_name tx_rst_n -layer $pin_layer -location [list [expr {$die_width / 2.0 + 0.5}] $top_y] -force_to_die_boundary
place_pin -pin_name rx_rst_n -layer $pin_layer -location [list [expr {$die_width / 2.0 - 0.5}] $top_y] -force_to_die_boundary

# one slice of the north edge per lane, in lane order from west to east
for {set lane 0} {$lane < 8} {incr lane} {
  set begin [expr {$core_left + $lane * $lane_width + 1.0}]
  set end [expr {$core_left + ($lane + 1) * $lane_width - 1.0}]
  set names [concat [port_names rx_data${lane}*] [list rx_clk${lane}] [port_names tx_data${lane}*]]
  set_io_pin_constraint -pin_names $names -region top:$begin-$end -group -order
}

# core clock and reset at the middle of the south edge
set centre [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer -location [list [expr {$centre - 2.0}] 0] -force_to_die_boundary

# receive side ports under the south-west quarter
set names [concat [port_names rsp_*] [port_names cpl_*] [port_names sts_*] [port_names ctl_*]]
set_io_pin_constraint -pin_names $names -region bottom:[expr {$core_left + 2.0}]-[expr {$centre - 4.0}]

# egress ports under the south-east quarter, between the line store memories
set names [port_names egress_*]
set_io_pin_constraint -pin_names $names -region bottom:[expr {$centre + 4.0}]-[expr {$core_left + $core_width - 12.0}]

# test ports at the east end of the south edge
set names [concat [port_names scan_*] [list test_mode]]
set_io_pin_constraint -pin_names $names -region bottom:[expr {$core_left + $core_width - 12.0}]-[expr {$core_left + $core_width}]

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
