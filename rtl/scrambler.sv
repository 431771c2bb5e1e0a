module scrambler (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [63:0] data_in,
  output logic [63:0] data_out
);

  // state[0] holds the latest scrambled bit
  logic [57:0] state;
  logic [57:0] state_next;

  // history[58 + i] is output bit i, history[57 - k] is state[k]
  always_comb begin
    logic [121:0] history;
    for (int k = 0; k < 58; k++) begin
      history[57 - k] = state[k];
    end
    for (int i = 0; i < 64; i++) begin
      history[58 + i] = data_in[i] ^ history[19 + i] ^ history[i];
    end
    for (int i = 0; i < 64; i++) begin
      data_out[i] = history[58 + i];
    end
    for (int k = 0; k < 58; k++) begin
      state_next[k] = history[121 - k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '1;
    end else if (enable) begin
      state <= state_next;
    end
  end

endmodule
