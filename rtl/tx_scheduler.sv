module tx_scheduler
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         fifo_reset,
  input  logic         scan_en,

  input  logic         link_up,
  input  logic         link_init,
  input  logic [7:0]   link_epoch,
  input  logic [7:0]   proposal,
  input  logic         proposal_ack,
  output logic         init_sent,
  output logic         init_sent_ack,

  input  logic         credit_count_valid,
  input  logic [7:0]   credit_count,
  input  logic [7:0]   slots_read,
  input  logic         crc_inject,
  output logic [4:0]   credits_held,

  input  logic [4:0]   queue_count,
  input  logic [2:0]   queue_writes,
  input  logic [95:0]  queue_hdr0,
  input  logic [95:0]  queue_hdr1,
  input  logic [95:0]  queue_hdr2,
  output logic [1:0]   queue_pop,
  output logic         queue_claim,
  output logic [1:0]   queue_claim_index,

  output logic         line_read,
  output logic         line_discard,
  input  logic         line_available,
  input  logic [511:0] line_data,

  output logic         alloc_valid,
  output logic [95:0]  alloc_hdr,
  input  logic         alloc_ready,
  input  logic [4:0]   alloc_id,

  input  logic         fifo_room,
  output logic         fifo_write,
  output logic [527:0] fifo_data
);

  localparam int CREDITS = LANE_BUFFER_DEPTH;
  // init spacing in core cycles, 3.712 core cycles a flit slot
  localparam int INIT_PERIOD = (INIT_SPACING * 3712 + 999) / 1000;
  localparam int TIMER_BITS = $clog2(INIT_PERIOD);
  localparam int ACTIVE_CYCLES = 128;

  logic [1:0]   slot_count;
  logic [2:0]   slot_read;
  logic [4:0]   slot_id [3];
  logic         alloc_pending;
  logic         sealed;
  logic         seal_now;
  logic [95:0]  entry_hdr;
  logic         entry_write;
  logic         entry_present;
  logic         entry_spare;
  logic         entry_ready;
  logic         claim_write;
  logic         start_alloc;
  logic         alloc_transfer;
  logic [1:0]   prefix_writes [4];
  logic         flit_credit;
  logic [1:0]   send_count;
  logic [1:0]   send_writes;

  logic [4:0]   outstanding;
  logic [4:0]   outstanding_now;
  logic [4:0]   sent;
  logic [4:0]   outstanding_next;
  logic [4:0]   returned;
  logic [7:0]   credit_sent;
  logic         owed_two;
  logic         owed_one;
  logic [6:0]   active_timer;
  logic         credit_allowed;

  logic [1:0]   data_remaining;
  logic [1:0]   lines_unread;
  logic         line_waiting;
  logic         line_request;
  logic         line_pending;
  logic         needs_close;
  logic [TIMER_BITS-1:0] init_timer;

  logic         data_ready;
  logic         header_ready;
  logic         credit_ready;
  logic         init_ready;
  logic         flit_free;
  logic         issue_data;
  logic         issue_header;
  logic         issue_credit;
  logic         issue_init;
  logic         issue;

  logic [511:0] flit;
  logic [479:0] flit_body;
  logic [31:0]  flit_crc;
  logic         flit_valid;
  logic         flit_final;
  logic         flit_control;
  logic         flit_init;
  logic         flit_fresh;
  logic         flit_ack;
  logic [7:0]   flit_proposal;
  logic         flit_drop;
  logic         flit_ready;
  logic         crc_insert;
  logic [31:0]  crc_field;
  logic [511:0] flit_out;

  // next queue entry for the header flit being built
  always_comb begin
    case (slot_count)
      2'd0: begin
        entry_hdr = queue_hdr0;
        entry_write = queue_writes[0];
      end
      2'd1: begin
        entry_hdr = queue_hdr1;
        entry_write = queue_writes[1];
      end
      default: begin
        entry_hdr = queue_hdr2;
        entry_write = queue_writes[2];
      end
    endcase
  end

  assign entry_present = (slot_count != 2'd3) && (5'(slot_count) < queue_count);
  // past the first slot a write joins only while another entry stays queued,
  // so a link short of writes sends smaller groups rather than idle slots
  assign entry_spare = (slot_count == 2'd0) || !entry_write || (5'(slot_count) + 5'd2 <= queue_count);
  assign entry_ready = link_up && entry_present && entry_spare && !alloc_pending && (entry_write || alloc_ready);

  // every flit spends one credit as it goes, the header flit for itself alone
  assign prefix_writes[0] = 2'd0;
  for (genvar j = 0; j < 3; j++) begin : g_prefix
    assign prefix_writes[j+1] = prefix_writes[j] + 2'(!slot_read[j]);
  end

  assign flit_credit = outstanding_now < 5'(CREDITS);
  assign send_count = flit_credit ? slot_count : 2'd0;
  assign send_writes = prefix_writes[send_count];

  // a flit chosen in the same cycle goes first, the claim is made again next cycle
  assign claim_write = entry_ready && entry_write && !issue_credit && !issue_header;
  assign start_alloc = entry_ready && !entry_write && !issue_credit && !issue_header;

  // sealed once nothing more could join; it still takes later entries until it goes
  assign seal_now = ((slot_count != '0) && !alloc_pending && !entry_ready) ||
                    ((claim_write || alloc_transfer) && ((slot_count == 2'd2) || (5'(slot_count) + 5'd1 >= queue_count)));

  assign alloc_valid = alloc_pending && link_up;
  assign alloc_transfer = alloc_valid && alloc_ready;
  assign queue_claim = alloc_transfer;
  assign queue_claim_index = slot_count;

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      slot_count <= '0;
      alloc_pending <= 1'b0;
      sealed <= 1'b0;
    end else begin
      alloc_pending <= start_alloc;
      sealed <= !issue_header && (sealed || seal_now);
      if (issue_header) begin
        slot_count <= slot_count - send_count;
      end else if (claim_write) begin
        slot_count <= slot_count + 2'd1;
      end else if (alloc_transfer) begin
        slot_count <= slot_count + 2'd1;
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset || issue_header) begin
        slot_read[j] <= 1'b0;
        slot_id[j] <= '0;
      end else if (slot_count == 2'(j)) begin
        if (claim_write) begin
          slot_read[j] <= 1'b0;
        end else if (alloc_transfer) begin
          slot_read[j] <= 1'b1;
          slot_id[j] <= alloc_id;
        end
      end
    end
  end

  logic alloc_clk;

  // the header is taken every cycle and held while the read waits for the table
  clock_gate u_alloc_gate (
    .clk(clk),
    .enable(reset || !alloc_pending),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    if (reset) begin
      alloc_hdr <= '0;
    end else begin
      alloc_hdr <= entry_hdr;
    end
  end

  // credits, counted modulo 32 since at most D + 1 are outstanding. A count
  // that arrives is used for the header flit in the same cycle.
  assign outstanding_now = credit_count_valid ? (sent - credit_count[4:0]) : outstanding;

  logic [4:0] returned_next;
  logic [4:0] sent_header;
  logic [4:0] sent_credit;

  assign returned_next = credit_count_valid ? credit_count[4:0] : returned;
  assign sent_header = sent + 5'd1;
  assign sent_credit = sent + 5'd1;

  always_comb begin
    if (issue_header) begin
      outstanding_next = sent_header - returned_next;
    end else if (issue_credit || issue_data) begin
      outstanding_next = sent_credit - returned_next;
    end else begin
      outstanding_next = sent - returned_next;
    end
  end

  // the extra lane buffer entry only takes a credit flit that returns two or more
  assign credit_allowed = (outstanding < 5'(CREDITS)) || (owed_two && (outstanding <= 5'(CREDITS)));

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      sent <= '0;
      outstanding <= '0;
      returned <= '0;
      credit_sent <= '0;
      owed_two <= 1'b0;
      owed_one <= 1'b0;
    end else begin
      if (issue_header) begin
        sent <= sent_header;
      end else if (issue_credit || issue_data) begin
        sent <= sent_credit;
      end
      outstanding <= outstanding_next;
      returned <= returned_next;
      if (issue_header || issue_credit) begin
        credit_sent <= slots_read;
      end
      owed_two <= !(issue_header || issue_credit) && ((slots_read - credit_sent) >= 8'd2);
      owed_one <= !(issue_header || issue_credit) && (slots_read != credit_sent) && (active_timer != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_held <= '0;
    end else if (outstanding >= 5'(CREDITS)) begin
      credits_held <= '0;
    end else begin
      credits_held <= 5'(CREDITS) - outstanding;
    end
  end

  // A single owed credit goes in a slot that would stay idle only for
  // ACTIVE_CYCLES after the last header or data flit, so that two quiet ends
  // that both return single credits stop trading credit flits.
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      active_timer <= '0;
    end else if (issue_header || issue_data) begin
      active_timer <= 7'(ACTIVE_CYCLES - 1);
    end else if (active_timer != '0) begin
      active_timer <= active_timer - 7'd1;
    end
  end

  // data flits of the open group, one line in the macro output at a time
  // the first line of a group is read as its header flit goes
  assign line_pending = (lines_unread != '0) || (issue_header && (send_writes != '0));
  assign line_request = link_up && line_available && line_pending && !line_read && (!line_waiting || issue_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_remaining <= '0;
      lines_unread <= '0;
      line_waiting <= 1'b0;
      line_read <= 1'b0;
      line_discard <= 1'b0;
      needs_close <= 1'b0;
    end else if (!link_up) begin
      data_remaining <= '0;
      line_waiting <= 1'b0;
      line_read <= 1'b0;
      line_discard <= (lines_unread != '0);
      lines_unread <= lines_unread - 2'(lines_unread != '0);
      needs_close <= 1'b0;
    end else begin
      line_read <= line_request;
      line_discard <= 1'b0;
      if (issue_header) begin
        data_remaining <= send_writes;
        lines_unread <= send_writes - 2'(line_request);
      end else begin
        data_remaining <= data_remaining - 2'(issue_data);
        lines_unread <= lines_unread - 2'(line_request);
      end
      line_waiting <= line_read || (line_waiting && !issue_data);
      if (issue_data) begin
        needs_close <= 1'b1;
      end else if (issue_header || issue_credit) begin
        needs_close <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_init || link_up) begin
      init_timer <= '0;
    end else if (issue_init) begin
      init_timer <= TIMER_BITS'(INIT_PERIOD - 1);
    end else if (init_timer != '0) begin
      init_timer <= init_timer - TIMER_BITS'(1);
    end
  end

  // flit choice
  // A data flit without a credit waits in its group. If two credits are owed
  // by then, a credit flit goes into the extra entry, so that two ends that
  // both wait in a group still return each other's credits.
  assign data_ready = link_up && (data_remaining != '0) && line_waiting && flit_credit;
  assign header_ready = link_up && sealed && !alloc_pending && (data_remaining == '0) && (send_count != '0);
  assign credit_ready = link_up && credit_allowed &&
                        ((!header_ready && (data_remaining == '0) && (needs_close || owed_two || owed_one)) ||
                         ((data_remaining != '0) && !flit_credit && owed_two));
  assign init_ready = !link_up && link_init && (init_timer == '0);

  // a local copy keeps the link state off the fifo write, which enables the
  // scramblers; a flit may reach the fifo one cycle after the link went down
  logic link_up_local;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_local <= 1'b0;
    end else begin
      link_up_local <= link_up;
    end
  end

  // a control flit goes in the cycle its crc is formed
  assign flit_ready = flit_final || crc_insert;
  assign fifo_write = flit_valid && flit_ready && fifo_room && (link_up_local || flit_init);
  assign flit_drop = flit_valid && flit_ready && !link_up_local && !flit_init;
  assign flit_free = !flit_valid || fifo_write || flit_drop;

  assign issue_data = data_ready && flit_free;
  assign issue_header = header_ready && flit_free;
  assign issue_credit = credit_ready && flit_free;
  assign issue_init = init_ready && flit_free;
  assign issue = issue_data || issue_header || issue_credit || issue_init;
  assign queue_pop = issue_header ? send_count : 2'd0;

  // control flit content
  logic [95:0]  slot_hdr [3];
  logic [447:0] content;
  logic [7:0]   flit_type;
  logic [511:0] control_vector;
  logic [511:0] flit_next;

  assign slot_hdr[0] = queue_hdr0;
  assign slot_hdr[1] = queue_hdr1;
  assign slot_hdr[2] = queue_hdr2;

  always_comb begin
    content = '0;
    for (int j = 0; j < 3; j++) begin
      if (header_ready && (2'(j) < send_count)) begin
        content[SLOT_BITS*j] = 1'b1;
        content[SLOT_BITS*j+1 +: 8] = link_epoch;
        content[SLOT_BITS*j+9 +: 6] = slot_read[j] ? {1'b0, slot_id[j]} : 6'h0;
        content[SLOT_BITS*j+15 +: 96] = slot_hdr[j];
      end
    end
    if (link_up) begin
      content[CONTENT_CREDIT_LSB +: 8] = slots_read;
      content[CONTENT_EPOCH_LSB +: 8] = link_epoch;
    end else begin
      content[CONTENT_EPOCH_LSB +: 8] = proposal;
      content[CONTENT_ACK_BIT] = proposal_ack;
    end
  end

  always_comb begin
    if (!link_up) begin
      flit_type = TYPE_INIT;
    end else if (header_ready) begin
      flit_type = TYPE_HEADER;
    end else begin
      flit_type = TYPE_CREDIT;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane_map
    assign control_vector[64*k +: 8] = flit_type;
    assign control_vector[64*k+8 +: 56] = content[56*k +: 56];
  end

  assign flit_next = data_ready ? line_data : control_vector;

  // flit register, the crc field is filled two cycles after a control flit
  logic        flit_body_clk;
  logic        flit_crc_clk;

  clock_gate u_flit_body_gate (
    .clk(clk),
    .enable(reset || issue),
    .test_enable(scan_en),
    .gated_clk(flit_body_clk)
  );

  clock_gate u_flit_crc_gate (
    .clk(clk),
    .enable(reset || issue || crc_insert),
    .test_enable(scan_en),
    .gated_clk(flit_crc_clk)
  );

  always_ff @(posedge flit_body_clk) begin
    if (reset) begin
      flit_body <= '0;
    end else begin
      flit_body <= flit_next[479:0];
    end
  end

  always_ff @(posedge flit_crc_clk) begin
    if (reset) begin
      flit_crc <= '0;
    end else if (issue) begin
      flit_crc <= flit_next[511:480];
    end else begin
      flit_crc <= crc_field;
    end
  end

  assign flit = {flit_crc, flit_body};
  assign flit_out = {crc_insert ? crc_field : flit_crc, flit_body};

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
      flit_final <= 1'b0;
      flit_control <= 1'b0;
      flit_init <= 1'b0;
      flit_ack <= 1'b0;
      flit_proposal <= '0;
      flit_fresh <= 1'b0;
    end else begin
      flit_fresh <= issue;
      if (issue) begin
        flit_valid <= 1'b1;
        flit_final <= issue_data;
        flit_control <= !issue_data;
        flit_init <= issue_init;
        flit_ack <= proposal_ack;
        flit_proposal <= proposal;
      end else begin
        if (fifo_write || flit_drop) begin
          flit_valid <= 1'b0;
        end
        if (crc_insert) begin
          flit_final <= 1'b1;
        end
      end
    end
  end

  // crc in two steps: quarters of the flit, then the chain
  logic [31:0] partial_next [4];
  logic [31:0] partial [4];
  logic        partial_valid;
  logic        partial_control;
  logic [31:0] chain;
  logic [31:0] chain_advanced;
  logic [31:0] crc_value;
  logic        inject_pending;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    crc32_flit u_partial (
      .crc_in(32'h0),
      .data(512'(flit[128*q +: 128]) << (128 * q)),
      .crc_out(partial_next[q])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        partial[q] <= '0;
      end else begin
        partial[q] <= partial_next[q];
      end
    end
  end

  // the chain stays at its start value while the link is not up, so an init
  // flit covers only itself
  crc32_flit u_chain_advance (
    .crc_in(chain),
    .data(512'h0),
    .crc_out(chain_advanced)
  );

  assign crc_value = chain_advanced ^ (partial[0] ^ partial[1]) ^ (partial[2] ^ partial[3]);
  assign crc_insert = partial_valid && partial_control;
  assign crc_field = crc_value ^ {31'h0, inject_pending};

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_control <= 1'b0;
      chain <= CRC_INIT;
      inject_pending <= 1'b0;
    end else begin
      partial_valid <= flit_fresh;
      partial_control <= flit_control;
      if (!link_up || crc_insert) begin
        chain <= CRC_INIT;
      end else if (partial_valid) begin
        chain <= crc_value;
      end
      inject_pending <= crc_inject || (inject_pending && !crc_insert);
    end
  end

  // scrambling on the way into the fifo
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [63:0] scrambled;

    scrambler u_scrambler (
      .clk(clk),
      .reset(fifo_reset),
      .enable(fifo_write),
      .data_in(flit_out[64*k +: 64]),
      .data_out(scrambled)
    );

    assign fifo_data[66*k +: 66] = {scrambled, flit_control ? SYNC_CONTROL : SYNC_DATA};
  end

  // a proposal that changed after the flit was built is not reported as sent
  always_ff @(posedge clk) begin
    if (reset) begin
      init_sent <= 1'b0;
      init_sent_ack <= 1'b0;
    end else begin
      init_sent <= fifo_write && flit_init;
      init_sent_ack <= fifo_write && flit_init && flit_ack && (flit_proposal == proposal);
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

  header_within_credits: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) issue_header |-> (outstanding_now < 5'(CREDITS)));
  data_within_credits: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) issue_data |-> (outstanding_now < 5'(CREDITS)));
  credit_flit_returns_credit: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) issue_credit |-> (needs_close || (slots_read != credit_sent)));
  credit_flit_within_credits: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) issue_credit |-> credit_allowed);
  outstanding_bound: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) outstanding <= 5'(CREDITS + 1));
  one_choice: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) $onehot0({data_ready, header_ready, credit_ready, init_ready}));
  sealed_with_slots: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) sealed |-> (slot_count != '0));
  init_chain_at_start: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) (crc_insert && flit_init) |-> (chain == CRC_INIT));
  crc_for_held_flit: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) crc_insert |-> (flit_valid && !flit_final));
  issue_into_free_register: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) issue |-> flit_free);
  flit_fields_held: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) !issue |=> ($stable(flit_ack) && $stable(flit_proposal) && $stable(flit_init) && $stable(flit_control)));

endmodule
