include = "signoff/d2d_link.limits.toml"
design = "designs/d2d_link.json"
# the timing audit at SS ran past the default hour in a whole run (rel-4)
patience = 3

[files]
synth = "build/d2d_link/synth.v"
def = "build/d2d_link/final.def"
gds = "build/d2d_link/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_link_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the bench that tests the partition where it stands holds the top too
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement; the functional mode holds scan_en at 0"

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.12, 1.18]
against = "pin"

[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [-0.15, 1.21]
against = "pin"

[[timing.port]]
name = ["egress_*", "rsp_*", "cpl_*", "ctl_*", "sts_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_lane.u_buffer.write_code", "u_rx_path.g_lane[*].u_lane.u_buffer.read_code", "u_tx_path.u_tx_fifo.write_gray", "u_tx_path.u_tx_fifo.read_gray"]
reason = "lane buffer and transmit FIFO pointers in a cyclic Gray code, so one bit changes per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.g_lane[*].u_lane.lock", "u_rx_path.g_lane[*].u_lane.overflow_toggle"]
reason = "block lock is a level and a buffer overflow is sent as a toggle, one bit each"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.g_lane[*].u_lane.u_buffer.g_row[*].row"]
to = ["u_rx_path.g_lane[*].u_lane.u_buffer.head_entry"]
reason = "a lane buffer entry is read only after the synchronised write pointer has passed it, and is not written again until the read pointer returns"

[[crossing]]
scheme = "qualified"
from = ["u_tx_path.u_tx_fifo.g_entry[*].stored"]
to = ["u_tx_path.u_tx_output.tx_data"]
reason = "a transmit FIFO word is read only after the synchronised write pointer has passed it, and is not written again until the read pointer returns"

[[crossing]]
scheme = "static"
from = ["marker_interval_in"]
reason = "MARKER_INTERVAL is changed only while the links are disabled, and its synchronisers settle long before a link comes up"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "tx_rst_n", "core_reset"]
reason = "each domain's reset is asserted asynchronously and released through that domain's reset synchroniser"
