module tx_output
  import d2d_pkg::*;
(
  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic [11:0]  marker_interval,
  input  logic         read_valid,
  input  logic [527:0] read_data,
  output logic         read,
  output logic [527:0] tx_data
);

  logic [11:0] interval_synced;
  logic [11:0] interval_last;
  logic [11:0] slot_count;
  logic        marker_slot;
  logic        idle_complement;
  logic [63:0] idle_payload;

  // quasi-static register value, changed only while the link is disabled
  sync_cell #(.WIDTH(12)) u_interval_sync (
    .clk(tx_clk),
    .d(marker_interval),
    .q(interval_synced)
  );

  assign interval_last = (interval_synced < 12'(MARKER_INTERVAL_MIN)) ? 12'(MARKER_INTERVAL_MIN - 1) : interval_synced - 12'd1;

  // marker slot count
  assign marker_slot = (slot_count == '0);

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      slot_count <= '0;
    end else if (marker_slot) begin
      slot_count <= interval_last;
    end else begin
      slot_count <= slot_count - 12'd1;
    end
  end

  assign read = read_valid && !marker_slot && !tx_reset;
  assign idle_payload = idle_complement ? ~IDLE_PAYLOAD : IDLE_PAYLOAD;

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      idle_complement <= 1'b1;
    end else if (!marker_slot && !read_valid) begin
      idle_complement <= !idle_complement;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      tx_data <= {8{IDLE_PAYLOAD, SYNC_CONTROL}};
    end else if (marker_slot) begin
      tx_data <= {8{MARKER_PAYLOAD, SYNC_CONTROL}};
    end else if (read_valid) begin
      tx_data <= read_data;
    end else begin
      tx_data <= {8{idle_payload, SYNC_CONTROL}};
    end
  end

endmodule
