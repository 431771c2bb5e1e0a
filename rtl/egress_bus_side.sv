module egress_bus_side (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   send,
  input  logic [95:0]  hdr,
  input  logic [511:0] data,
  output logic [1:0]   egress_valid,
  output logic [95:0]  egress_hdr,
  output logic [511:0] egress_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid <= 2'b00;
    end else begin
      egress_valid <= send;
    end
  end

  // the line is shared by both links of the side, the valids pick the link
  top_data_register #(
    .WIDTH(608)
  ) u_line (
    .clk(clk),
    .scan_en(scan_en),
    .load(|send),
    .d({hdr, data}),
    .q({egress_hdr, egress_data})
  );

endmodule
