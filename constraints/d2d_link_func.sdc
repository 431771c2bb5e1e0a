# functional mode: test_mode selects the functional clock at every domain root
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan_en holds every clock gate on its enable and every flop on its data input
set_case_analysis 0 [get_ports scan_en]
# functional mode: the tester holds scan_clk low, and no register is clocked by it
set_case_analysis 0 [get_ports scan_clk]
# functional mode: the tester holds the scan inputs low, and scan_en keeps them from every flop
set_case_analysis 0 [get_ports scan_in*]

# core clock
create_clock -name core_clk -period 689.655 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks, 390.625 MHz plus 100 ppm
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$lane -period 2559.74 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 70 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

# transmit clock
create_clock -name tx_clk -period 2560 [get_ports tx_clk]
set_clock_uncertainty -setup 70 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# drivers and loads
# timing views are written without the driver, which would count into every arc
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# core_clk: egress bus from the top
set_input_delay {*}$core_reference -max 400 [get_ports {egress_valid egress_hdr* egress_data*}]
set_input_delay {*}$core_reference -min 0 [get_ports {egress_valid egress_hdr* egress_data*}]
set_output_delay {*}$core_reference -max 400 [get_ports egress_credit_*]
set_output_delay {*}$core_reference -min 0 [get_ports egress_credit_*]

# core_clk: responses and completions to the top
set_input_delay {*}$core_reference -max 400 [get_ports rsp_credit]
set_input_delay {*}$core_reference -min 0 [get_ports rsp_credit]
set_output_delay {*}$core_reference -max 400 [get_ports {rsp_valid rsp_hdr* rsp_data* rsp_last cpl_*}]
set_output_delay {*}$core_reference -min 0 [get_ports {rsp_valid rsp_hdr* rsp_data* rsp_last cpl_*}]

# core_clk: control and status
set_input_delay {*}$core_reference -max 400 [get_ports {core_rst_n ctl_*}]
set_input_delay {*}$core_reference -min 0 [get_ports {core_rst_n ctl_*}]
set_output_delay {*}$core_reference -max 400 [get_ports sts_*]
set_output_delay {*}$core_reference -min 0 [get_ports sts_*]

# lane clocks: receive data from the physical layer, against the clock pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock rx_clk$lane -max 1180 [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min 120 [get_ports rx_data$lane*]
}

# lane clocks: crossings with core_clk
foreach lane {0 1 2 3 4 5 6 7} {
  # asynchronous clocks: the gray write pointer, block lock and lane buffer entries reach core_clk within the gray pointer bound, so no entry arrives after its pointer
  set_max_delay 480 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # asynchronous clocks: a hold check between them has no meaning
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # asynchronous clocks: the gray read pointer, the marker interval and core resets reach the lane within the gray pointer bound
  set_max_delay 480 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # asynchronous clocks: a hold check between them has no meaning
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# tx_clk: transmit data to the physical layer, against the clock pin
set_output_delay -clock tx_clk -max 1210 [get_ports tx_data*]
set_output_delay -clock tx_clk -min -150 [get_ports tx_data*]

# tx_clk: crossings with core_clk
# asynchronous clocks: the gray write pointer, fifo words, the marker interval and core resets reach tx_clk within the gray pointer bound, so no word arrives after its pointer
set_max_delay 480 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# asynchronous clocks: a hold check between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# asynchronous clocks: the gray read pointer and transmit resets reach core_clk within the gray pointer bound
set_max_delay 480 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# asynchronous clocks: a hold check between them has no meaning
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# asynchronous resets
# asynchronous inputs: the physical layer asserts its resets at any time, and the bound keeps their synchronisers near the pins
set_max_delay 480 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
# asynchronous input: a hold check against a clock has no meaning
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]

# scan outputs, once the chains are stitched after placement; until then they are tied low and have no path
set chain_starts [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]
if {[llength $chain_starts]} {
  # in functional mode the scan outputs carry nothing that is sampled, and the bound (the partition limit) keeps their paths timed
  set_max_delay 480 -ignore_clock_latency -to [get_ports scan_out*]
  # functional mode: no clock samples the scan outputs, so there is no hold to keep
  set_false_path -hold -to [get_ports scan_out*]
}
