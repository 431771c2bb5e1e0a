# shift mode: test_mode selects scan_clk at every domain root
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan_en holds every flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the tester holds every reset inactive while the chains shift, so
# no reset synchroniser sees an edge and their removal checks have no meaning
set_case_analysis 1 [get_ports {core_rst_n phy*_rx_rst_n phy*_tx_rst_n}]
# shift mode: the tester holds the functional clocks low; the partitions'
# views take their lane and transmit clock pins for register clock pins,
# which would otherwise switch with no clock
set_case_analysis 0 [get_ports {core_clk phy*_rx_clk* phy*_tx_clk}]
# shift mode: the tester holds the fabric and register-port data inputs at 0
# while the chains shift; scan_en keeps them from every flip-flop anyway, and
# the top's shift simulation drives them at random in every shift cycle
set_case_analysis 0 [get_ports {req_valid req_hdr* req_data* rsp_ready cfg_addr* cfg_write cfg_wdata*}]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 70 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
set scan_reference [at_mean_arrival scan_clk]

# scan_clk: every port, the tester's window
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_reference -max 2500 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 2500 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

