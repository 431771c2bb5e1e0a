module lane_buffer
  import d2d_pkg::*;
(
  input  logic        lane_clk,
  input  logic        lane_reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic [65:0] write_entry,
  output logic        overflow,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        read,
  output logic        head_valid,
  output logic [65:0] head_entry
);

  localparam int ENTRIES = LANE_BUFFER_ENTRIES;
  localparam int POSITIONS = 2 * ENTRIES;
  localparam int CODE_BITS = $clog2(POSITIONS);
  localparam int CODE_OFFSET = ((2 ** CODE_BITS) - POSITIONS) / 2;

  // cyclic gray code for an even count of positions
  function automatic logic [CODE_BITS-1:0] pointer_code(input logic [CODE_BITS-1:0] position);
    logic [CODE_BITS-1:0] shifted;
    shifted = position + CODE_BITS'(CODE_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [CODE_BITS-1:0] position_after(input logic [CODE_BITS-1:0] position);
    logic [CODE_BITS-1:0] next;
    if (position == CODE_BITS'(POSITIONS - 1)) begin
      next = '0;
    end else begin
      next = position + 1'b1;
    end
    return next;
  endfunction

  // same place in the other half of the count
  function automatic logic [CODE_BITS-1:0] position_across(input logic [CODE_BITS-1:0] position);
    logic [CODE_BITS-1:0] across;
    if (position < CODE_BITS'(ENTRIES)) begin
      across = position + CODE_BITS'(ENTRIES);
    end else begin
      across = position - CODE_BITS'(ENTRIES);
    end
    return across;
  endfunction

  logic [CODE_BITS-1:0] write_position;
  logic [CODE_BITS-1:0] write_code;
  logic [ENTRIES-1:0]   write_row;
  logic [CODE_BITS-1:0] read_code_lane;
  logic                 full;
  logic                 write_accept;
  logic [ENTRIES-1:0]   row_enable;
  logic [ENTRIES-1:0][65:0] row_entry;

  logic [CODE_BITS-1:0] write_code_core;
  logic [CODE_BITS-1:0] fetch_position;
  logic [CODE_BITS-1:0] fetch_code;
  logic [ENTRIES-1:0]   fetch_row;
  logic [CODE_BITS-1:0] read_code;
  logic                 fetch_available;
  logic                 load;
  logic [65:0]          fetch_entry;

  // write side
  assign full = read_code_lane == pointer_code(position_across(write_position));
  assign write_accept = write & !full;
  assign overflow = write & full;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      write_position <= '0;
      write_code <= pointer_code('0);
      write_row <= ENTRIES'(1);
    end else if (write_accept) begin
      write_position <= position_after(write_position);
      write_code <= pointer_code(position_after(write_position));
      write_row <= {write_row[ENTRIES-2:0], write_row[ENTRIES-1]};
    end
  end

  // storage rows
  for (genvar r = 0; r < ENTRIES; r++) begin : g_row
    logic row_clk;
    logic [65:0] row;

    assign row_enable[r] = lane_reset | (write_accept & write_row[r]);

    clock_gate u_gate (
      .clk(lane_clk),
      .enable(row_enable[r]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (lane_reset) begin
        row <= '0;
      end else begin
        row <= write_entry;
      end
    end

    assign row_entry[r] = row;
  end

  // pointer crossings
  sync_cell #(
    .WIDTH(CODE_BITS)
  ) u_write_sync (
    .clk(core_clk),
    .d(write_code),
    .q(write_code_core)
  );

  sync_cell #(
    .WIDTH(CODE_BITS)
  ) u_read_sync (
    .clk(lane_clk),
    .d(read_code),
    .q(read_code_lane)
  );

  // read side
  always_comb begin
    fetch_entry = '0;
    for (int r = 0; r < ENTRIES; r++) begin
      fetch_entry = fetch_entry | (row_entry[r] & {66{fetch_row[r]}});
    end
  end

  assign fetch_available = write_code_core != fetch_code;
  assign load = fetch_available & (read | !head_valid);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fetch_position <= '0;
      fetch_code <= pointer_code('0);
      fetch_row <= ENTRIES'(1);
      read_code <= pointer_code('0);
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        fetch_position <= position_after(fetch_position);
        fetch_code <= pointer_code(position_after(fetch_position));
        fetch_row <= {fetch_row[ENTRIES-2:0], fetch_row[ENTRIES-1]};
      end
      // the head is always the entry before the fetch position
      if (read) begin
        read_code <= fetch_code;
      end
      head_valid <= load | (head_valid & !read);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_entry <= '0;
    end else if (load) begin
      head_entry <= fetch_entry;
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

  always_ff @(posedge core_clk) begin
    if (reset_seen_edges != 3'd4) begin
      if (core_reset === 1'b1) begin
        reset_seen_edges <= reset_seen_edges + 3'd1;
      end else begin
        reset_seen_edges <= 3'd0;
      end
    end
  end
  assign reset_seen = (reset_seen_edges == 3'd4);

  read_needs_head : assert property (@(posedge core_clk) disable iff (!reset_seen || (core_reset !== 1'b0)) read |-> head_valid);

  // lane side, armed in the same way on the lane clock
  // verilator lint_off PROCASSINIT
  logic [2:0] lane_reset_seen_edges = 3'd0;
  // verilator lint_on PROCASSINIT
  logic lane_reset_seen;

  always_ff @(posedge lane_clk) begin
    if (lane_reset_seen_edges != 3'd4) begin
      if (lane_reset === 1'b1) begin
        lane_reset_seen_edges <= lane_reset_seen_edges + 3'd1;
      end else begin
        lane_reset_seen_edges <= 3'd0;
      end
    end
  end
  assign lane_reset_seen = (lane_reset_seen_edges == 3'd4);

  // a row is written only by an accepted write. Idle, marker and dropped
  // blocks leave every row alone, including the head's row of a full buffer.
  // The antecedent takes the reset as sampled, since at the edge that
  // releases it the disable condition already sees it low while row_enable
  // still holds every row (the four-state reset run failed there).
  row_written_on_write : assert property (@(posedge lane_clk) disable iff (!lane_reset_seen || (lane_reset !== 1'b0)) ((row_enable != '0) && (lane_reset == 1'b0)) |-> write_accept);

endmodule
