module descrambler (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [63:0] data_in,
  output logic [63:0] data_out
);

  // state[0] holds the latest received bit
  logic [57:0] state;
  logic [121:0] history;

  // history[58 + i] is input bit i, history[57 - k] is state[k]
  always_comb begin
    for (int k = 0; k < 58; k++) begin
      history[57 - k] = state[k];
    end
    for (int i = 0; i < 64; i++) begin
      history[58 + i] = data_in[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data_out[i] = data_in[i] ^ history[19 + i] ^ history[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '1;
    end else if (enable) begin
      for (int k = 0; k < 58; k++) begin
        state[k] <= data_in[63 - k];
      end
    end
  end

endmodule
