module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan drives the reset pin directly
  assign sync_rst_n = test_mode ? rst_n : stage2;

  // assertions hold from the first edge that samples rst_n low, since both
  // stages start from random values and an input held low from the start
  // gives no falling edge. The flag starts from its declared value, and
  // synthesis drops it with the assertions, its only readers.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // the reset asserts with rst_n and is released on the second edge after rst_n rises
  asserted_with_input: assert property (@(posedge clk) disable iff (!reset_seen || (test_mode !== 1'b0)) (rst_n === 1'b0) |-> (sync_rst_n === 1'b0));
  released_on_second_edge: assert property (@(posedge clk) disable iff (!reset_seen || (test_mode !== 1'b0)) $rose(sync_rst_n) |-> ($past(rst_n, 2) === 1'b1));

endmodule
