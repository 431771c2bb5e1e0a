module fence_unit
  import d2d_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          push,
  input  logic [7:0]                    push_domain,

  input  logic [3:0][255:0]             bitmap,
  input  logic [3:0][2:0]               pending_increments,
  input  logic [3:0]                    retire,
  input  logic [3:0]                    last_write_valid,
  input  logic [3:0][5:0]               last_write_word,
  input  logic [3:0][3:0]               last_write_touched,
  input  logic [3:0][3:0]               last_write_nonzero,
  input  logic [3:0]                    strand_now,
  input  logic [3:0]                    strand_seen,

  output logic [FENCE_SLOTS-1:0]        slot_valid,
  output logic [FENCE_SLOTS-1:0][7:0]   slot_domain,
  output logic                          entry_valid,
  output logic [7:0]                    entry_domain,
  output logic                          full,
  output logic [2:0]                    pending,

  output logic                          fence_valid,
  output logic [7:0]                    fence_domain,
  output logic                          fence_error
);

  // slot state; older[i][j] is set while slot j is older than slot i
  logic [FENCE_SLOTS-1:0][FENCE_SLOTS-1:0] older;
  logic [FENCE_SLOTS-1:0][3:0][2:0]        wait_count;
  logic [FENCE_SLOTS-1:0][3:0]             tracked;
  logic [FENCE_SLOTS-1:0][3:0]             drained;
  logic [FENCE_SLOTS-1:0]                  slot_lost;
  logic [255:0]                            lost;

  // a new fence is registered first and takes its slot on the next edge;
  // it counts as pending there, so the queue never refuses it
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_domain <= 8'd0;
    end else begin
      entry_valid <= push;
      entry_domain <= push_domain;
    end
  end

  always_comb begin
    pending = {2'd0, entry_valid};
    for (int i = 0; i < FENCE_SLOTS; i++) begin
      pending = pending + {2'd0, slot_valid[i]};
    end
  end

  assign full = (pending == 3'(FENCE_SLOTS));

  // allocation: lowest free slot
  logic [FENCE_SLOTS-1:0] allocate;
  logic [FENCE_SLOTS-1:0] free_before;

  always_comb begin
    free_before = '0;
    allocate = '0;
    for (int i = 0; i < FENCE_SLOTS; i++) begin
      allocate[i] = entry_valid & !slot_valid[i] & !(|free_before);
      free_before[i] = !slot_valid[i];
    end
  end

  // release: the oldest fence drained on all four links
  logic [FENCE_SLOTS-1:0] ready;
  logic [FENCE_SLOTS-1:0] grant;
  logic                   release_valid;
  logic [7:0]             release_domain;
  logic                   release_error;

  for (genvar i = 0; i < FENCE_SLOTS; i++) begin : g_grant
    assign ready[i] = slot_valid[i] & (&drained[i]);
    assign grant[i] = ready[i] & !(|(older[i] & ready));
  end

  always_comb begin
    release_domain = 8'd0;
    for (int i = 0; i < FENCE_SLOTS; i++) begin
      release_domain = release_domain | (grant[i] ? slot_domain[i] : 8'd0);
    end
  end

  assign release_valid = |grant;
  assign release_error = |(grant & slot_lost);

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_valid <= 1'b0;
      fence_domain <= 8'd0;
      fence_error <= 1'b0;
    end else begin
      fence_valid <= release_valid;
      fence_domain <= release_domain;
      fence_error <= release_error;
    end
  end

  // a release clears the lost flag of its domain, also for a younger fence of that domain
  logic [FENCE_SLOTS-1:0] release_same;
  logic                   allocate_same;

  for (genvar i = 0; i < FENCE_SLOTS; i++) begin : g_same
    assign release_same[i] = release_valid & (slot_domain[i] == release_domain);
  end

  assign allocate_same = release_valid & (entry_domain == release_domain);

  // the 256:1 selects of the new fence's domain span two cycles: the edge
  // that takes the slot registers the sixteen flags of the upper half, and
  // the slot picks its own in its first cycle, where the slot update below
  // applies the write, strand and release that landed on that edge
  logic [3:0][15:0]       sample_tracked;
  logic [15:0]            sample_lost;
  logic [3:0]             sample_select;
  logic                   sample_cleared;
  logic [3:0]             fill_tracked;
  logic                   fill_lost;
  logic [FENCE_SLOTS-1:0] filling;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      for (int n = 0; n < 4; n++) begin
        sample_tracked[n][k] <= bitmap[n][{entry_domain[7:4], 4'(k)}];
      end
      sample_lost[k] <= lost[{entry_domain[7:4], 4'(k)}];
    end
    sample_select <= entry_domain[3:0];
    sample_cleared <= allocate_same;
  end

  for (genvar n = 0; n < 4; n++) begin : g_fill
    assign fill_tracked[n] = sample_tracked[n][sample_select];
  end

  assign fill_lost = sample_lost[sample_select] & !sample_cleared;

  // slots
  for (genvar i = 0; i < FENCE_SLOTS; i++) begin : g_slot
    logic [3:0] tracked_next;
    logic [3:0] tracked_base;
    logic       lost_base;
    logic [3:0] write_hit;

    assign tracked_base = filling[i] ? fill_tracked : tracked[i];
    assign lost_base = filling[i] ? fill_lost : slot_lost[i];

    for (genvar n = 0; n < 4; n++) begin : g_link
      // tracked follows the bitmap bit of the slot's domain one edge late
      assign write_hit[n] = last_write_valid[n] & (last_write_word[n] == slot_domain[i][7:2])
                            & last_write_touched[n][slot_domain[i][1:0]];
      assign tracked_next[n] = strand_seen[n] ? 1'b0 :
                               write_hit[n] ? last_write_nonzero[n][slot_domain[i][1:0]] :
                               tracked_base[n];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[i] <= 1'b0;
        slot_domain[i] <= 8'd0;
        older[i] <= '0;
        wait_count[i] <= '0;
        tracked[i] <= 4'b0000;
        drained[i] <= 4'b0000;
        slot_lost[i] <= 1'b0;
        filling[i] <= 1'b0;
      end else begin
        filling[i] <= allocate[i];
        tracked[i] <= tracked_next;
        for (int n = 0; n < 4; n++) begin
          drained[i][n] <= slot_valid[i] & !grant[i] & (wait_count[i][n] == 3'd0) & !tracked_next[n];
        end
        if (allocate[i]) begin
          slot_valid[i] <= 1'b1;
          slot_domain[i] <= entry_domain;
          older[i] <= slot_valid & ~grant;
          wait_count[i] <= pending_increments;
        end else begin
          if (grant[i]) begin
            slot_valid[i] <= 1'b0;
          end
          older[i] <= older[i] & ~grant & ~allocate;
          for (int n = 0; n < 4; n++) begin
            if (retire[n] & (wait_count[i][n] != 3'd0)) begin
              wait_count[i][n] <= wait_count[i][n] - 3'd1;
            end
          end
          slot_lost[i] <= (lost_base | (|(strand_seen & tracked_base))) & !release_same[i];
        end
      end
    end
  end

  // lost-write flags of the domains
  logic [255:0] lost_set;
  logic [255:0] lost_clear;

  always_comb begin
    lost_set = '0;
    for (int n = 0; n < 4; n++) begin
      lost_set = lost_set | (strand_now[n] ? bitmap[n] : '0);
    end
    lost_clear = '0;
    lost_clear[release_domain] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lost <= '0;
    end else begin
      lost <= (lost & ~lost_clear) | lost_set;
    end
  end

endmodule
