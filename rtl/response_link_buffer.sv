module response_link_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [95:0]  beat_hdr,
  input  logic [255:0] beat_data,
  input  logic         beat_last,

  output logic         line_valid,
  output logic [95:0]  line_hdr,
  output logic [511:0] line_data,
  input  logic         pop,

  output logic         rsp_credit
);

  // The six beats of credit are held in the beat register at the quarter
  // point, the first half of a line and two whole lines, the head line read
  // by the merge. A beat waits in the beat register only while both lines
  // are full, and a second beat always finds its first in the half register.
  // The line registers load from their own state alone, so that the merge's
  // pop, which follows rsp_ready, reaches only the head's valid flag; a
  // popped head stays empty for one cycle before the second line moves up.
  logic         beat_held;
  logic         beat_present;
  logic [255:0] half_data;
  logic         half_load;
  logic         line_room;
  logic         line_take;
  logic         head_from_beat;
  logic         head_from_next;
  logic         next_load;
  logic         next_valid;
  logic [95:0]  next_hdr;
  logic [511:0] next_data;
  logic [2:0]   owed;

  assign beat_present = beat_valid | beat_held;
  assign half_load = beat_present & !beat_last;
  assign line_room = !next_valid | !line_valid;
  assign line_take = beat_present & beat_last & line_room;
  assign head_from_next = !line_valid & next_valid;
  assign head_from_beat = line_take & !line_valid & !next_valid;
  assign next_load = line_take & !head_from_beat;

  top_data_register #(
    .WIDTH(256)
  ) u_half (
    .clk(clk),
    .scan_en(scan_en),
    .load(half_load),
    .d(beat_data),
    .q(half_data)
  );

  top_data_register #(
    .WIDTH(608)
  ) u_next (
    .clk(clk),
    .scan_en(scan_en),
    .load(next_load),
    .d({beat_hdr, beat_data, half_data}),
    .q({next_hdr, next_data})
  );

  top_data_register #(
    .WIDTH(608)
  ) u_line (
    .clk(clk),
    .scan_en(scan_en),
    .load(head_from_beat | head_from_next),
    .d(head_from_next ? {next_hdr, next_data} : {beat_hdr, beat_data, half_data}),
    .q({line_hdr, line_data})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_held <= 1'b0;
      line_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      beat_held <= beat_present & beat_last & !line_room;
      line_valid <= head_from_beat | head_from_next | (line_valid & !pop);
      next_valid <= next_load | (next_valid & !head_from_next);
    end
  end

  // A popped line frees two beats, returned one pulse a cycle. The pop is
  // registered first, so that rsp_ready reaches no counter; the credits
  // come back one cycle later for it.
  logic popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= 1'b0;
      owed <= 3'd0;
      rsp_credit <= 1'b0;
    end else begin
      popped <= pop;
      owed <= owed + (popped ? 3'd2 : 3'd0) - ((owed != 3'd0) ? 3'd1 : 3'd0);
      rsp_credit <= (owed != 3'd0);
    end
  end

endmodule
