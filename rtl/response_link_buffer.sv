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

  // the four beats of credit are held in the beat register at the quarter
  // point, the first half of a line and one whole line; a beat waits in the
  // beat register only while the line is full, and a second beat always
  // finds its first in the half register
  logic         beat_held;
  logic         beat_present;
  logic [255:0] half_data;
  logic         half_load;
  logic         line_load;
  logic [2:0]   owed;

  assign beat_present = beat_valid | beat_held;
  assign half_load = beat_present & !beat_last;
  assign line_load = beat_present & beat_last & !line_valid;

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
  ) u_line (
    .clk(clk),
    .scan_en(scan_en),
    .load(line_load),
    .d({beat_hdr, beat_data, half_data}),
    .q({line_hdr, line_data})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_held <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      beat_held <= beat_present & beat_last & line_valid;
      if (line_load) begin
        line_valid <= 1'b1;
      end else if (pop) begin
        line_valid <= 1'b0;
      end
    end
  end

  // a popped line frees two beats, returned one pulse a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 3'd0;
      rsp_credit <= 1'b0;
    end else begin
      owed <= owed + (pop ? 3'd2 : 3'd0) - ((owed != 3'd0) ? 3'd1 : 3'd0);
      rsp_credit <= (owed != 3'd0);
    end
  end

endmodule
