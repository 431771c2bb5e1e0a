name,figure,value
celle_d2d,bench_fence_release_cycles,5
celle_d2d,bench_rx_cycles_per_flit,3.7967
celle_d2d,bench_tx_cycles_per_flit,3.8114
celle_d2d,cell_area_um2,8880.55
celle_d2d,core_area_um2,165766
celle_d2d,die_area_um2,166942
celle_d2d,excepted_endpoints,440
celle_d2d,exceptions,21
celle_d2d,hold_slack_ns,0.001446
celle_d2d,max_delays_ns,2.74896
celle_d2d,period_ns,0.689655
celle_d2d,power_mw,206.966
celle_d2d,setup_slack_ns,0.016522
celle_d2d,synth_cells,31692
celle_d2d,timed_endpoints,62618
celle_d2d,wire_length_um,1.43412e+06
d2d_link,bench_fence_release_cycles,5
d2d_link,bench_rx_cycles_per_flit,3.7678
d2d_link,bench_tx_cycles_per_flit,3.7259
d2d_link,cell_area_um2,15307.1
d2d_link,core_area_um2,23101.1
d2d_link,die_area_um2,23802.2
d2d_link,excepted_endpoints,2718
d2d_link,exceptions,19
d2d_link,hold_slack_ns,0.00315
d2d_link,max_delays_ns,0.48
d2d_link,period_ns,0.689655
d2d_link,power_mw,35.4884
d2d_link,setup_slack_ns,0.046534
d2d_link,synth_cells,71429
d2d_link,timed_endpoints,106482
d2d_link,wire_length_um,647623
