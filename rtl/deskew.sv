module deskew (
  input  logic           core_clk,
  input  logic           core_reset,

  input  logic [7:0]     head_valid,
  input  logic [527:0]   head_entry,
  input  logic [7:0]     lane_locked,
  input  logic [7:0]     lane_overflow,
  output logic [7:0]     read,

  output logic           flit_valid,
  output logic [7:0]     flit_control,
  output logic [511:0]   flit_data,
  input  logic           flit_ready,
  output logic           deskewed,
  output logic [7:0]     lanes_locked,
  output logic           lane_fault
);

  // a marked head waits this many cycles for the other lanes, then is dropped.
  // longer than three blocks of skew with the crossings (about 16 cycles),
  // shorter than the closest markers (16 slots, 59 cycles).
  localparam int ALIGN_WAIT = 32;

  // After a fault every head is dropped for this many cycles, so alignment
  // reads only markers written after it. A full buffer (17 entries) empties
  // in 24 cycles while a write lands every lane cycle, and the entries
  // written before the fault cross no later than the fault itself.
  localparam int SETTLE_CYCLES = 40;

  logic [7:0] head_marker;
  logic       all_valid;
  logic       all_marked;
  logic       any_marked;
  logic       markers_equal;
  logic       all_locked;
  logic       flit_read;
  logic       mismatch;
  logic       lock_lost;
  logic       fault;
  logic       align_done;
  logic       wait_over;
  logic [7:0] drop;
  logic [7:0] locked_previous;
  logic [$clog2(ALIGN_WAIT)-1:0] wait_count;
  logic [$clog2(SETTLE_CYCLES+1)-1:0] settle_count;
  logic       settling;

  // flit view of the heads
  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign head_marker[k] = head_entry[66*k+64];
    assign flit_control[k] = head_entry[66*k+65];
    assign flit_data[64*k +: 64] = head_entry[66*k +: 64];
  end

  assign all_valid = &head_valid;
  assign all_marked = &(head_valid & head_marker);
  assign any_marked = |(head_valid & head_marker);
  assign markers_equal = (&head_marker) | !(|head_marker);
  assign all_locked = &lane_locked;
  assign lanes_locked = lane_locked;

  // lockstep read
  assign flit_valid = deskewed & all_valid & markers_equal;
  assign flit_read = flit_valid & flit_ready;

  // faults
  assign mismatch = deskewed & all_valid & !markers_equal;
  assign lock_lost = |(locked_previous & ~lane_locked);
  assign fault = mismatch | lock_lost | (|lane_overflow);

  // alignment on the marker flag
  assign settling = settle_count != '0;
  assign align_done = !deskewed & !settling & all_locked & all_marked;
  assign wait_over = wait_count == ($clog2(ALIGN_WAIT))'(ALIGN_WAIT - 1);
  assign drop = head_valid & (~head_marker | {8{settling | (wait_over & !align_done)}});
  assign read = deskewed ? {8{flit_read}} : drop;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      deskewed <= 1'b0;
      wait_count <= '0;
      settle_count <= '0;
      locked_previous <= '0;
      lane_fault <= 1'b0;
    end else begin
      if (fault) begin
        deskewed <= 1'b0;
      end else if (align_done) begin
        deskewed <= 1'b1;
      end
      if (fault) begin
        settle_count <= ($clog2(SETTLE_CYCLES+1))'(SETTLE_CYCLES);
      end else if (settling) begin
        settle_count <= settle_count - 1'b1;
      end
      if (deskewed || settling || !any_marked || wait_over || align_done) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 1'b1;
      end
      locked_previous <= lane_locked;
      lane_fault <= fault;
    end
  end

endmodule
