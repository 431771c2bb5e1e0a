module rsp_mux
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         decode_valid,
  input  logic [95:0]  decode_hdr,
  input  logic [255:0] decode_data,
  output logic         decode_take,

  input  logic         table_valid,
  input  logic [95:0]  table_hdr,
  output logic         table_ready,

  input  logic         egress_valid,
  input  logic [95:0]  egress_hdr,
  output logic         egress_ready,

  input  logic         rsp_credit,
  output logic         rsp_valid,
  output logic [95:0]  rsp_hdr,
  output logic [255:0] rsp_data,
  output logic         rsp_last
);

  localparam logic [1:0] SOURCE_DECODE = 2'd0;
  localparam logic [1:0] SOURCE_TABLE = 2'd1;
  localparam logic [1:0] SOURCE_EGRESS = 2'd2;

  logic [2:0] credits;
  logic       second_beat;
  logic [1:0] owner;
  logic [1:0] last_grant;

  // a response starts only with both beats' credits in hand, so its two
  // beats leave in consecutive cycles
  logic       start;
  logic [1:0] winner;
  logic       beat;

  always_comb begin
    logic [2:0] request;
    logic [1:0] order [3];
    request = {egress_valid, table_valid, decode_valid};
    case (last_grant)
      SOURCE_DECODE: order = '{SOURCE_TABLE, SOURCE_EGRESS, SOURCE_DECODE};
      SOURCE_TABLE: order = '{SOURCE_EGRESS, SOURCE_DECODE, SOURCE_TABLE};
      default: order = '{SOURCE_DECODE, SOURCE_TABLE, SOURCE_EGRESS};
    endcase
    winner = order[2];
    for (int i = 2; i >= 0; i--) begin
      if (request[order[i]]) begin
        winner = order[i];
      end
    end
    start = !second_beat && (credits >= 3'd2) && (request != 3'b000);
  end

  assign beat = start || second_beat;
  assign decode_take = (start && (winner == SOURCE_DECODE)) || (second_beat && (owner == SOURCE_DECODE));
  assign table_ready = start && (winner == SOURCE_TABLE);
  assign egress_ready = start && (winner == SOURCE_EGRESS);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(RSP_CREDITS);
      second_beat <= 1'b0;
      owner <= SOURCE_DECODE;
      last_grant <= SOURCE_EGRESS;
      rsp_valid <= 1'b0;
      rsp_hdr <= '0;
      rsp_data <= '0;
      rsp_last <= 1'b0;
    end else begin
      credits <= credits - 3'(beat) + 3'(rsp_credit);
      second_beat <= start;
      rsp_valid <= beat;
      rsp_last <= second_beat;
      if (start) begin
        owner <= winner;
        last_grant <= winner;
        case (winner)
          SOURCE_DECODE: rsp_hdr <= decode_hdr;
          SOURCE_TABLE: rsp_hdr <= table_hdr;
          default: rsp_hdr <= egress_hdr;
        endcase
      end
      if (decode_take) begin
        rsp_data <= decode_data;
      end else begin
        rsp_data <= '0;
      end
    end
  end

  // assertions hold once their reset has been held for four clock edges. A
  // reset synchroniser that starts from a random state can pulse its reset
  // for two edges before the first real reset, while the rest of the design
  // is still random, which armed them too early. The count starts from its
  // declared value, and synthesis drops it with the assertions, its only
  // readers.
  // verilator lint_off PROCASSINIT
  logic [2:0] reset_seen_edges = 3'd0;
  // verilator lint_on PROCASSINIT
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset_seen_edges != 3'd4) begin
      if (reset === 1'b1) begin
        reset_seen_edges <= reset_seen_edges + 3'd1;
      end else begin
        reset_seen_edges <= 3'd0;
      end
    end
  end
  assign reset_seen = (reset_seen_edges == 3'd4);

  credits_bounded : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) credits <= 3'(RSP_CREDITS));

endmodule
