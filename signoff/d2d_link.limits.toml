kind = "block"
kit = "asap7"
cells = 152000

[timing]
max_delay_ns = 0.48

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.68966
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 2.55974
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.5 }

# outline at RTL freeze: 68% utilization at the start, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 24000
