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

  // input stage: the fabric pins meet nothing but these registers, so that
  // the address hash and the issue logic start from a register. The stage
  // takes the pins only when its entry has moved on, so its enable reads no
  // pin.
  logic         ready_registered;
  logic         push;
  logic         input_valid;
  logic         input_free;
  logic [95:0]  input_hdr;
  logic [511:0] input_data;

  // the synchronous reset reaches the ready register only edges after
  // core_rst_n falls, so the port's own synchroniser, asserted at once,
  // closes the port in the meantime
  assign req_ready = ready_registered & reset_sync_n;
  assign push = req_valid & req_ready;

  // a plain register, so that the port registers share the leaf latency of
  // the tree; a clock gate here would clock them apart from the mean arrival
  // that the port budgets count from
  always_ff @(posedge clk) begin
    if (input_free) begin
      input_hdr <= req_hdr;
      input_data <= req_data;
    end
  end

  // address hash and opcode class of the registered request
  logic [1:0] input_link;
  logic [3:0] input_opcode;
  logic [3:0] input_class;

  assign input_opcode = input_hdr[3:0];

  always_comb begin
    input_link = 2'b00;
    for (int pair = 0; pair < 29; pair++) begin
      input_link = input_link ^ input_hdr[32 + 2*pair +: 2];
    end
  end

  assign input_class[0] = (input_opcode == OP_READ);
  assign input_class[1] = (input_opcode == OP_WRITE);
  assign input_class[2] = (input_opcode == OP_FENCE);
  assign input_class[3] = !(input_class[0] | input_class[1] | input_class[2]);

  // head and one skid entry behind the input stage. The skid entry is always
  // older than the input stage. Ready is registered and counts a request as
  // taken whenever ready was high, which two entries besides the head allow
  // at one request a cycle.
  logic         head_free;
  logic         take_skid;
  logic         take_input;
  logic         skid_valid;
  logic         skid_load;
  logic         skid_valid_next;
  logic         input_stays;
  logic [1:0]   skid_link;
  logic [3:0]   skid_class;
  logic [95:0]  skid_hdr;
  logic [511:0] skid_data;

  assign head_free = !head_valid | accept;
  assign take_skid = head_free & skid_valid;
  assign take_input = head_free & !skid_valid & input_valid;
  assign skid_load = input_valid & !take_input & (!skid_valid | take_skid);
  assign skid_valid_next = (skid_valid & !take_skid) | skid_load;
  assign input_stays = input_valid & !take_input & !skid_load;
  // ready is low in every cycle that finds both the input register and the
  // skid entry full, so the input register can take the pins whenever that
  // is not the case; its enable then reads registers only, not the issue
  // decision (-2.9 ps through the fence slots in run top-13)
  assign input_free = !(input_valid & skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_registered <= 1'b0;
      head_link <= 2'b00;
      {head_other, head_fence, head_write, head_read} <= 4'b0000;
      skid_link <= 2'b00;
      skid_class <= 4'b0000;
    end else begin
      input_valid <= input_stays | push;
      skid_valid <= skid_valid_next;
      ready_registered <= !hold & ({1'b0, input_stays} + {1'b0, skid_valid_next} + {1'b0, ready_registered} < 2'd2);
      if (head_free) begin
        head_valid <= skid_valid | input_valid;
        head_link <= skid_valid ? skid_link : input_link;
        {head_other, head_fence, head_write, head_read} <= skid_valid ? skid_class : input_class;
      end
      if (skid_load) begin
        skid_link <= input_link;
        skid_class <= input_class;
      end
    end
  end

  // header and line are read only while their valid is set, so they take no reset
  top_data_register #(
    .WIDTH(608)
  ) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .load(head_free & (skid_valid | input_valid)),
    .d(skid_valid ? {skid_hdr, skid_data} : {input_hdr, input_data}),
    .q({head_hdr, head_data})
  );

  top_data_register #(
    .WIDTH(608)
  ) u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .load(skid_load),
    .d({input_hdr, input_data}),
    .q({skid_hdr, skid_data})
  );

  // a request is never taken into an occupied input stage
  input_not_overrun : assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> input_free);
  // an entry that has to stay is never overwritten
  input_kept : assert property (@(posedge clk) disable iff (reset !== 1'b0) input_stays |-> !input_free);

endmodule
