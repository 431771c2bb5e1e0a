module rx_path (
  input  logic           core_clk,
  input  logic           core_reset,
  input  logic [7:0]     lane_clk,
  input  logic [7:0]     lane_reset,
  input  logic           scan_en,
  input  logic [527:0]   lane_data,
  input  logic [11:0]    marker_interval,

  output logic           flit_valid,
  output logic [7:0]     flit_control,
  output logic [511:0]   flit_data,
  input  logic           flit_ready,
  output logic           deskewed,
  output logic [7:0]     lanes_locked,
  output logic           lane_fault
);

  logic [7:0]   head_valid;
  logic [527:0] head_entry;
  logic [7:0]   lane_locked;
  logic [7:0]   lane_overflow;
  logic [7:0]   read;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    rx_lane u_lane (
      .lane_clk(lane_clk[k]),
      .lane_reset(lane_reset[k]),
      .scan_en(scan_en),
      .lane_data(lane_data[66*k +: 66]),
      .marker_interval(marker_interval),
      .core_clk(core_clk),
      .core_reset(core_reset),
      .read(read[k]),
      .head_valid(head_valid[k]),
      .head_entry(head_entry[66*k +: 66]),
      .locked(lane_locked[k]),
      .overflow(lane_overflow[k])
    );
  end

  deskew u_deskew (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .lane_locked(lane_locked),
    .lane_overflow(lane_overflow),
    .read(read),
    .flit_valid(flit_valid),
    .flit_control(flit_control),
    .flit_data(flit_data),
    .flit_ready(flit_ready),
    .deskewed(deskewed),
    .lanes_locked(lanes_locked),
    .lane_fault(lane_fault)
  );

endmodule
