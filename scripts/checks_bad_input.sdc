# deliberate bad input for the clock and gray pointer checks, appended to a
# copy of the partition's functional SDC: every clock cell three times as slow, and
# one gray bit launched 900 ps after its clock edge
set_timing_derate -clock -early 3.0 -cell_delay
set_timing_derate -clock -late 3.0 -cell_delay
set launch [get_cells {u_rx_path.g_lane\[3\].u_lane.u_buffer.write_code\[0\]*}]
set_assigned_delay -cell -from [get_pins -of_objects $launch -filter "direction == input && is_register_clock"] -to [get_pins -of_objects $launch -filter "direction == output"] 900
