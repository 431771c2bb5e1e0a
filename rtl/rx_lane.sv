module rx_lane
  import d2d_pkg::*;
(
  input  logic        lane_clk,
  input  logic        lane_reset,
  input  logic        scan_en,
  input  logic [65:0] lane_data,
  input  logic [11:0] marker_interval,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        read,
  output logic        head_valid,
  output logic [65:0] head_entry,
  output logic        locked,
  output logic        overflow
);

  localparam logic [65:0] IDLE_BLOCK = {IDLE_PAYLOAD, SYNC_CONTROL};
  localparam logic [65:0] IDLE_COMPLEMENT_BLOCK = {~IDLE_PAYLOAD, SYNC_CONTROL};
  localparam logic [65:0] MARKER_BLOCK = {MARKER_PAYLOAD, SYNC_CONTROL};
  localparam logic [6:0] LAST_OFFSET = 7'd65;

  logic [65:0]  word;
  logic [131:0] window;
  logic [6:0]   offset;
  logic [65:0]  block;
  logic         sync_valid;
  logic         is_idle;
  logic         is_marker;
  logic         is_fill;

  logic         lock;
  logic         confirming;
  logic [13:0]  block_count;
  logic [4:0]   invalid_count;
  logic [11:0]  interval_lane;
  logic [13:0]  confirm_last;
  logic         slip;
  logic         lock_next;
  logic         confirming_next;
  logic [13:0]  block_count_next;
  logic [4:0]   invalid_count_next;

  logic         marker_pending;
  logic         write;
  logic [63:0]  payload;
  logic [65:0]  write_entry;
  logic         buffer_overflow;
  logic         overflow_toggle;
  logic [1:0]   status_core;
  logic         overflow_seen;

  // input register and aligner. The block is taken from the word on the
  // pins and the registered one before it, so it is written into the lane
  // buffer on the edge that would otherwise register the word, one lane cycle
  // earlier in the credit loop.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      word <= '0;
    end else begin
      word <= lane_data;
    end
  end

  assign window = {lane_data, word};
  assign block = 66'(window >> offset);

  // block classes
  assign sync_valid = block[1] ^ block[0];
  assign is_idle = (block == IDLE_BLOCK) | (block == IDLE_COMPLEMENT_BLOCK);
  assign is_marker = block == MARKER_BLOCK;
  assign is_fill = is_idle | is_marker;

  // block lock
  sync_cell #(
    .WIDTH(12)
  ) u_interval_sync (
    .clk(lane_clk),
    .d(marker_interval),
    .q(interval_lane)
  );

  assign confirm_last = {1'b0, interval_lane, 1'b0} + 14'd63;

  always_comb begin
    slip = 1'b0;
    lock_next = lock;
    confirming_next = confirming;
    block_count_next = block_count + 1'b1;
    invalid_count_next = invalid_count;
    if (lock) begin
      if (!sync_valid && invalid_count == 5'd15) begin
        slip = 1'b1;
      end else if (block_count[5:0] == 6'd63) begin
        block_count_next = '0;
        invalid_count_next = '0;
      end else begin
        invalid_count_next = invalid_count + 5'(!sync_valid);
      end
    end else if (confirming) begin
      if (!sync_valid || (!is_fill && block_count == confirm_last)) begin
        slip = 1'b1;
      end else if (is_fill) begin
        lock_next = 1'b1;
        confirming_next = 1'b0;
        block_count_next = '0;
        invalid_count_next = '0;
      end
    end else begin
      // an invalid header slips here too, or a wrong offset would hold for good
      if (!sync_valid) begin
        slip = 1'b1;
      end else if (block_count == 14'd63) begin
        confirming_next = 1'b1;
        block_count_next = '0;
      end
    end
    if (slip) begin
      lock_next = 1'b0;
      confirming_next = 1'b0;
      block_count_next = '0;
      invalid_count_next = '0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      offset <= '0;
      lock <= 1'b0;
      confirming <= 1'b0;
      block_count <= '0;
      invalid_count <= '0;
    end else begin
      if (slip) begin
        offset <= (offset == LAST_OFFSET) ? '0 : offset + 1'b1;
      end
      lock <= lock_next;
      confirming <= confirming_next;
      block_count <= block_count_next;
      invalid_count <= invalid_count_next;
    end
  end

  // descrambler runs on every block but fill, so its state is right on lock
  descrambler u_descrambler (
    .clk(lane_clk),
    .reset(lane_reset),
    .enable(!is_fill),
    .data_in(block[65:2]),
    .data_out(payload)
  );

  // marker flag for the next written block
  assign write = lock & !is_fill;

  always_ff @(posedge lane_clk) begin
    if (lane_reset || slip) begin
      marker_pending <= 1'b0;
    end else if (is_marker) begin
      marker_pending <= 1'b1;
    end else if (write) begin
      marker_pending <= 1'b0;
    end
  end

  assign write_entry = {block[1:0] == SYNC_CONTROL, marker_pending, payload};

  lane_buffer u_buffer (
    .lane_clk(lane_clk),
    .lane_reset(lane_reset),
    .scan_en(scan_en),
    .write(write),
    .write_entry(write_entry),
    .overflow(buffer_overflow),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .read(read),
    .head_valid(head_valid),
    .head_entry(head_entry)
  );

  // status into the core domain
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      overflow_toggle <= 1'b0;
    end else if (buffer_overflow) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  sync_cell #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(core_clk),
    .d({overflow_toggle, lock}),
    .q(status_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= status_core[1];
    end
  end

  assign locked = status_core[0];
  assign overflow = status_core[1] ^ overflow_seen;

endmodule
