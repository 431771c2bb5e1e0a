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
foreach link {0 1 2 3} {
  foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name phy${link}_rx_clk$lane -period 2559.74 [get_ports phy${link}_rx_clk$lane]
  }
}
set_clock_uncertainty -setup 70 [get_clocks phy*_rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks phy*_rx_clk*]

# transmit clocks
foreach link {0 1 2 3} {
  create_clock -name phy${link}_tx_clk -period 2560 [get_ports phy${link}_tx_clk]
}
set_clock_uncertainty -setup 70 [get_clocks phy*_tx_clk]
set_clock_uncertainty -hold 8 [get_clocks phy*_tx_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# core_clk: fabric request
set_input_delay {*}$core_reference -max 280 [get_ports {req_valid req_hdr* req_data*}]
set_input_delay {*}$core_reference -min 0 [get_ports {req_valid req_hdr* req_data*}]
set_output_delay {*}$core_reference -max 280 [get_ports req_ready]
set_output_delay {*}$core_reference -min 0 [get_ports req_ready]

# core_clk: fabric response
set_input_delay {*}$core_reference -max 280 [get_ports rsp_ready]
set_input_delay {*}$core_reference -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_reference -max 280 [get_ports {rsp_valid rsp_hdr* rsp_data*}]
set_output_delay {*}$core_reference -min 0 [get_ports {rsp_valid rsp_hdr* rsp_data*}]

# core_clk: fence release
set_output_delay {*}$core_reference -max 280 [get_ports fence_*]
set_output_delay {*}$core_reference -min 0 [get_ports fence_*]

# core_clk: register port
# asynchronous input: cfg_req comes from the requester's clock into its synchroniser, and one period keeps them close
set_max_delay 689.655 -ignore_clock_latency -from [get_ports cfg_req]
# asynchronous input: a hold check against a clock has no meaning
set_false_path -hold -from [get_ports cfg_req]
# the fields are set before cfg_req rises and sampled after its synchroniser, so they are stable for two core_clk periods before use (1.3793 ns, rounded down)
set_max_delay 1379.3 -ignore_clock_latency -from [get_ports {cfg_write cfg_addr* cfg_wdata*}]
# asynchronous input: a hold check against a clock has no meaning
set_false_path -hold -from [get_ports {cfg_write cfg_addr* cfg_wdata*}]
# cfg_rdata is set before cfg_ack rises and held while it is high, and the requester synchronises cfg_ack, so both get the same two periods
set_max_delay 1379.3 -ignore_clock_latency -to [get_ports {cfg_ack cfg_rdata*}]
# asynchronous output: the requester samples it on its own clock
set_false_path -hold -to [get_ports {cfg_ack cfg_rdata*}]

# core_clk: core reset
# asynchronous input: core_rst_n is asserted at any time and reaches only its two reset synchronisers (core and request port), which one period keeps close
set_max_delay 689.655 -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous input: a hold check against a clock has no meaning
set_false_path -hold -from [get_ports core_rst_n]

# physical layer, link by link, against the clock pins
foreach link {0 1 2 3} {
  foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock phy${link}_rx_clk$lane -max 1150 [get_ports phy${link}_rx_data$lane*]
    set_input_delay -clock phy${link}_rx_clk$lane -min 150 [get_ports phy${link}_rx_data$lane*]
  }
  set_output_delay -clock phy${link}_tx_clk -max 1150 [get_ports phy${link}_tx_data*]
  set_output_delay -clock phy${link}_tx_clk -min -150 [get_ports phy${link}_tx_data*]
}

# lane and transmit clocks: crossings with core_clk inside the partitions,
# which exist only where the partitions are timed flat (the project's own flat
# timing sets FLAT_TIMING); through the partitions' views they match no path
if {[info exists ::env(FLAT_TIMING)]} {
  foreach link {0 1 2 3} {
    foreach lane {0 1 2 3 4 5 6 7} {
      # asynchronous clocks: the gray write pointer, block lock and lane buffer entries reach core_clk within the gray pointer bound
      set_max_delay 480 -ignore_clock_latency -from [get_clocks phy${link}_rx_clk$lane] -to [get_clocks core_clk]
      # asynchronous clocks: a hold check between them has no meaning
      set_false_path -hold -from [get_clocks phy${link}_rx_clk$lane] -to [get_clocks core_clk]
      # asynchronous clocks: the gray read pointer, the marker interval and core resets reach the lane within the gray pointer bound
      set_max_delay 480 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy${link}_rx_clk$lane]
      # asynchronous clocks: a hold check between them has no meaning
      set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy${link}_rx_clk$lane]
    }
    # asynchronous clocks: the gray write pointer, fifo words, the marker interval and core resets reach tx_clk within the gray pointer bound
    set_max_delay 480 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy${link}_tx_clk]
    # asynchronous clocks: a hold check between them has no meaning
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy${link}_tx_clk]
    # asynchronous clocks: the gray read pointer and transmit resets reach core_clk within the gray pointer bound
    set_max_delay 480 -ignore_clock_latency -from [get_clocks phy${link}_tx_clk] -to [get_clocks core_clk]
    # asynchronous clocks: a hold check between them has no meaning
    set_false_path -hold -from [get_clocks phy${link}_tx_clk] -to [get_clocks core_clk]
  }
}

# physical layer resets
foreach link {0 1 2 3} {
  # asynchronous inputs: the resets pass straight to the partition and on to its reset synchronisers; 200 ps to the pin and the partition's own 480 ps after it
  set_max_delay 680 -ignore_clock_latency -from [get_ports "phy${link}_rx_rst_n phy${link}_tx_rst_n"]
  # asynchronous input: a hold check against a clock has no meaning
  set_false_path -hold -from [get_ports "phy${link}_rx_rst_n phy${link}_tx_rst_n"]
}

# scan outputs, once the chains are stitched after placement; until then they are tied low and have no path
set chain_starts [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]
if {[llength $chain_starts]} {
  # in functional mode the scan outputs carry nothing that is sampled, and the bound (the top limit) keeps their paths timed
  set_max_delay 1379.3 -ignore_clock_latency -to [get_ports scan_out*]
  # functional mode: no clock samples the scan outputs, so there is no hold to keep
  set_false_path -hold -to [get_ports scan_out*]
}
