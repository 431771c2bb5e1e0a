# the request port's registers take the fabric's inputs directly, and the
# same inputs feed the address hash; hold repair pads the shared stem, which
# the hash path cannot afford, so each register input gets its own delay cell
set delay_cells 0
foreach pattern {u_request_port.u_skid.q* u_request_port.u_head.q*} {
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] {
    if {[get_name [get_property $pin liberty_port]] != "D"} {
      continue
    }
    set cell [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name port_hold -net_name port_hold]
    set_dont_touch $cell
    incr delay_cells
  }
}
puts "cts: $delay_cells delay cells at the request port's register inputs"
