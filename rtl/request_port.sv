module request_port
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_sync_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_hdr,
  input  logic [511:0] req_data,

  input  logic         hold,
  input  logic         accept,

  output logic         head_valid,
  output logic [95:0]  head_hdr,
  output logic [511:0] head_data,
  output logic [1:0]   head_link,
  output logic         head_read,
  output logic         head_write,
  output logic         head_fence,
  output logic         head_other
);

  // address hash and opcode class of the request on the pins: a short tree
  // into the port registers, so that the issue decision reads registers only
  logic [1:0] port_link;
  logic [3:0] port_opcode;
  logic [3:0] port_class;

  assign port_opcode = req_hdr[3:0];

  always_comb begin
    port_link = 2'b00;
    for (int pair = 0; pair < 29; pair++) begin
      port_link = port_link ^ req_hdr[32 + 2*pair +: 2];
    end
  end

  assign port_class[0] = (port_opcode == OP_READ);
  assign port_class[1] = (port_opcode == OP_WRITE);
  assign port_class[2] = (port_opcode == OP_FENCE);
  assign port_class[3] = !(port_class[0] | port_class[1] | port_class[2]);

  // two-entry skid: the head takes the pins or the skid entry, and ready is
  // the registered emptiness of the skid entry
  logic         ready_registered;
  logic         push;
  logic         head_free;
  logic         head_load;
  logic         skid_valid;
  logic         skid_load;
  logic [1:0]   skid_link;
  logic [3:0]   skid_class;
  logic [95:0]  skid_hdr;
  logic [511:0] skid_data;
  logic         skid_valid_next;

  // the synchronous reset reaches the ready register only edges after
  // core_rst_n falls, so the port's own synchroniser, asserted at once,
  // closes the port in the meantime
  assign req_ready = ready_registered & reset_sync_n;

  assign push = req_valid & req_ready;
  assign head_free = !head_valid | accept;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = !head_free & push;
  assign skid_valid_next = !head_free & (skid_valid | push);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_registered <= 1'b0;
      head_link <= 2'b00;
      {head_other, head_fence, head_write, head_read} <= 4'b0000;
      skid_link <= 2'b00;
      skid_class <= 4'b0000;
    end else begin
      skid_valid <= skid_valid_next;
      ready_registered <= !skid_valid_next & !hold;
      if (head_free) begin
        head_valid <= skid_valid | push;
        head_link <= skid_valid ? skid_link : port_link;
        {head_other, head_fence, head_write, head_read} <= skid_valid ? skid_class : port_class;
      end
      if (skid_load) begin
        skid_link <= port_link;
        skid_class <= port_class;
      end
    end
  end

  // header and line are read only while their valid is set, so they take no reset
  top_data_register #(
    .WIDTH(608)
  ) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .load(head_load),
    .d(skid_valid ? {skid_hdr, skid_data} : {req_hdr, req_data}),
    .q({head_hdr, head_data})
  );

  top_data_register #(
    .WIDTH(608)
  ) u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .load(skid_load),
    .d({req_hdr, req_data}),
    .q({skid_hdr, skid_data})
  );

endmodule
