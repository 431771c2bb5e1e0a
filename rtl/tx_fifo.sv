module tx_fifo
  import d2d_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic [527:0] write_data,
  output logic         write_room,

  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic         read,
  output logic         read_valid,
  output logic [527:0] read_data
);

  localparam int POINTER_BITS = $clog2(TX_FIFO_DEPTH) + 1;
  localparam int INDEX_BITS = POINTER_BITS - 1;
  localparam int WRITE_LIMIT = TX_FIFO_DEPTH - 1;

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [527:0]            entries [TX_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] room_gray [WRITE_LIMIT];
  logic [WRITE_LIMIT-1:0]  room_match;

  // core side
  sync_cell #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk(core_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // fewer than WRITE_LIMIT flits seen: the read pointer is one of the last
  // WRITE_LIMIT write positions, compared as Gray codes held in registers
  for (genvar k = 0; k < WRITE_LIMIT; k++) begin : g_room
    assign room_match[k] = (read_gray_synced == room_gray[k]);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        room_gray[k] <= binary_to_gray(POINTER_BITS'(0) - POINTER_BITS'(k));
      end else if (write) begin
        room_gray[k] <= binary_to_gray(write_binary_next - POINTER_BITS'(k));
      end
    end
  end

  assign write_room = !core_reset && (room_match != '0);
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= binary_to_gray(write_binary_next);
    end
  end

  for (genvar i = 0; i < TX_FIFO_DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = core_reset || (write && (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(i)));

    clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [527:0] stored;

    always_ff @(posedge entry_clk) begin
      if (core_reset) begin
        stored <= '0;
      end else begin
        stored <= write_data;
      end
    end

    assign entries[i] = stored;
  end

  // transmit side
  sync_cell #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk(tx_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign read_valid = (write_gray_synced != read_gray);
  assign read_data = entries[read_binary[INDEX_BITS-1:0]];
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= binary_to_gray(read_binary_next);
    end
  end

  // assertions hold once their reset has been held for four clock edges. A
  // reset synchroniser that starts from a random state can pulse its reset
  // for two edges before the first real reset, while the rest of the design
  // is still random, which armed them too early. The count starts from its
  // declared value, and synthesis drops it with the assertions, its only
  // readers.
  // verilator lint_off PROCASSINIT
  logic [2:0] core_reset_seen_edges = 3'd0;
  // verilator lint_on PROCASSINIT
  logic core_reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset_seen_edges != 3'd4) begin
      if (core_reset === 1'b1) begin
        core_reset_seen_edges <= core_reset_seen_edges + 3'd1;
      end else begin
        core_reset_seen_edges <= 3'd0;
      end
    end
  end
  assign core_reset_seen = (core_reset_seen_edges == 3'd4);

  // verilator lint_off PROCASSINIT
  logic [2:0] tx_reset_seen_edges = 3'd0;
  // verilator lint_on PROCASSINIT
  logic tx_reset_seen;

  always_ff @(posedge tx_clk) begin
    if (tx_reset_seen_edges != 3'd4) begin
      if (tx_reset === 1'b1) begin
        tx_reset_seen_edges <= tx_reset_seen_edges + 3'd1;
      end else begin
        tx_reset_seen_edges <= 3'd0;
      end
    end
  end
  assign tx_reset_seen = (tx_reset_seen_edges == 3'd4);

  write_within_room: assert property (@(posedge core_clk) disable iff (!core_reset_seen || (core_reset !== 1'b0)) write |-> write_room);
  read_when_valid: assert property (@(posedge tx_clk) disable iff (!tx_reset_seen || (tx_reset !== 1'b0)) read |-> read_valid);

endmodule
