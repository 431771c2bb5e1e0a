kind = "block"
kit = "asap7"
cells = 60000

[timing]
max_delay_ns = 1.3793

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.68966
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["phy*_rx_clk*"]
modes = ["func"]
period_ns = 2.55974
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["phy*_tx_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

[[timing.port]]
name = ["phy*_rx_data*"]
modes = ["func"]
input_ns = [0.15, 1.15]
against = "pin"

[[timing.port]]
name = ["phy*_tx_data*"]
modes = ["func"]
output_ns = [-0.15, 1.15]
against = "pin"

[[timing.port]]
name = ["req_*", "rsp_*", "fence_*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 1.2 }

[[goal]]
figure = "bench_tx_cycles_per_flit"
max = 3.72

[[goal]]
figure = "bench_rx_cycles_per_flit"
max = 3.72

[[goal]]
figure = "bench_max_fence_release_cycles"
max = 6

# outline at RTL freeze: four partitions at 68% in a row, 12 um channels, the strip below
[[goal]]
figure = "die_area_um2"
max = 167000
