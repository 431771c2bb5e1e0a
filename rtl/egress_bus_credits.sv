module egress_bus_credits #(
  parameter int CREDITS = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic consume,
  input  logic give_back,
  output logic available
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(CREDITS);

  logic [COUNT_BITS-1:0] count;

  // the flag is a register so that the issue decision reads no counter
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= FULL;
      available <= 1'b1;
    end else begin
      if (consume & !give_back) begin
        count <= count - 1'b1;
      end else if (give_back & !consume) begin
        count <= count + 1'b1;
      end
      available <= consume ? (give_back | (count > COUNT_BITS'(1))) : (give_back | (count != '0));
    end
  end

endmodule
