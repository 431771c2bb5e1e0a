module read_table
  import d2d_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                link_up,

  input  logic                alloc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]         alloc_hdr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                alloc_ready,
  output logic [4:0]          alloc_id,

  input  logic [2:0]          claim_valid,
  input  logic [14:0]         claim_id,
  input  logic                commit,
  input  logic                flush,
  output logic [READ_IDS-1:0] known_ids,
  input  logic                lookup_valid,
  input  logic [4:0]          lookup_id,
  output logic [95:0]         lookup_hdr,
  input  logic                free_valid,
  input  logic [4:0]          free_id,

  output logic                answer_valid,
  output logic [95:0]         answer_hdr,
  input  logic                answer_ready
);

  // opcode and status are replaced in every answer, so they are not stored
  logic [87:0]         entry_hdr [READ_IDS];
  logic [READ_IDS-1:0] occupied;
  logic [READ_IDS-1:0] claimed;
  logic [READ_IDS-1:0] committed;
  logic [READ_IDS-1:0] pending;
  logic [4:0]          answer_id;
  logic [4:0]          sweep_index;

  logic                alloc_take;
  logic [READ_IDS-1:0] alloc_mask;
  logic [READ_IDS-1:0] free_mask;
  logic [READ_IDS-1:0] answer_mask;
  logic [READ_IDS-1:0] answer_free_mask;
  logic [READ_IDS-1:0] fill_mask;
  logic [READ_IDS-1:0] claim_mask;

  assign alloc_take = alloc_valid && alloc_ready;

  // one read port with a registered address, the decoder first; the sweep
  // reads in the cycles between, at most one in two of which the decoder uses
  logic [4:0]  read_index;
  logic        read_for_sweep;
  logic [87:0] read_hdr;
  logic        sweep_hit;
  logic        sweep_read;
  logic        sweep_active;

  assign read_hdr = entry_hdr[read_index];
  assign lookup_hdr = {read_hdr[87:24], STATUS_GOOD, read_hdr[23:0], OP_READ_RSP};

  assign sweep_active = (pending != '0);
  assign sweep_hit = pending[sweep_index];
  assign sweep_read = sweep_hit && !answer_valid && !read_for_sweep && !lookup_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      read_for_sweep <= 1'b0;
    end else begin
      read_for_sweep <= sweep_read;
      if (lookup_valid) begin
        read_index <= lookup_id;
      end else if (sweep_read) begin
        read_index <= sweep_index;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < READ_IDS; i++) begin
      alloc_mask[i] = alloc_take && (alloc_id == 5'(i));
      free_mask[i] = free_valid && (free_id == 5'(i));
      answer_mask[i] = (answer_valid && (answer_id == 5'(i))) || (read_for_sweep && (read_index == 5'(i)));
      answer_free_mask[i] = answer_valid && (answer_id == 5'(i)) && answer_ready;
      fill_mask[i] = sweep_read && (sweep_index == 5'(i));
      claim_mask[i] = (claim_valid[0] && (claim_id[4:0] == 5'(i)))
                   || (claim_valid[1] && (claim_id[9:5] == 5'(i)))
                   || (claim_valid[2] && (claim_id[14:10] == 5'(i)));
    end
  end


  // headers, one clock gate an entry
  logic [87:0] entry_value;

  assign entry_value = {alloc_hdr[95:32], alloc_hdr[27:4]};

  for (genvar i = 0; i < READ_IDS; i++) begin : g_entry
    logic        entry_clk;
    logic [87:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset || alloc_mask[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= entry_value;
      end
    end

    assign entry_hdr[i] = stored;
  end

  // entry state; the identifiers a response may claim are registered
  logic [READ_IDS-1:0] occupied_next;
  logic [READ_IDS-1:0] claimed_next;
  logic [READ_IDS-1:0] committed_next;
  logic [READ_IDS-1:0] pending_next;
  logic [READ_IDS-1:0] answering_next;

  always_comb begin
    occupied_next = (occupied | alloc_mask) & ~free_mask & ~answer_free_mask;
    if (flush) begin
      claimed_next = '0;
    end else if (commit) begin
      claimed_next = claim_mask;
    end else begin
      claimed_next = claimed | claim_mask;
    end
    committed_next = (committed | (commit ? claimed : '0)) & ~free_mask;
    pending_next = (pending | (occupied & ~committed & ~answer_mask & {READ_IDS{!link_up}})) & ~fill_mask;
    answering_next = (answer_mask & ~answer_free_mask) | fill_mask;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      claimed <= '0;
      committed <= '0;
      pending <= '0;
      known_ids <= '0;
    end else begin
      occupied <= occupied_next;
      claimed <= claimed_next;
      committed <= committed_next;
      pending <= pending_next;
      known_ids <= occupied_next & ~claimed_next & ~committed_next & ~pending_next & ~answering_next;
    end
  end

  // error answers after the link went down
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_index <= '0;
      answer_valid <= 1'b0;
      answer_id <= '0;
      answer_hdr <= '0;
    end else begin
      if (sweep_active && (!sweep_hit || sweep_read)) begin
        sweep_index <= sweep_index + 5'd1;
      end
      if (read_for_sweep) begin
        answer_valid <= 1'b1;
        answer_id <= read_index;
        answer_hdr <= {read_hdr[87:24], STATUS_LINK_DOWN, read_hdr[23:0], OP_READ_RSP};
      end else if (answer_ready) begin
        answer_valid <= 1'b0;
      end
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

  always_ff @(posedge clk) begin
    if (reset_seen_edges != 3'd4) begin
      if (reset === 1'b1) begin
        reset_seen_edges <= reset_seen_edges + 3'd1;
      end else begin
        reset_seen_edges <= 3'd0;
      end
    end
  end
  assign reset_seen = (reset_seen_edges == 3'd4);

  free_of_committed : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) free_valid |-> committed[free_id]);
  claim0_of_known : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) claim_valid[0] |-> known_ids[claim_id[4:0]]);
  claim1_of_known : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) claim_valid[1] |-> known_ids[claim_id[9:5]]);
  claim2_of_known : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) claim_valid[2] |-> known_ids[claim_id[14:10]]);
  alloc_of_free : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) alloc_take |-> !occupied[alloc_id]);

  // next free identifier, lowest first
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ready <= 1'b0;
      alloc_id <= '0;
    end else begin
      logic [READ_IDS-1:0] candidates;
      logic [4:0]          first;
      candidates = ~occupied & ~alloc_mask;
      first = '0;
      for (int i = READ_IDS - 1; i >= 0; i--) begin
        if (candidates[i]) begin
          first = 5'(i);
        end
      end
      alloc_ready <= (candidates != '0);
      alloc_id <= first;
    end
  end

endmodule
