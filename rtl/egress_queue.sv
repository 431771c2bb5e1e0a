module egress_queue
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_up,

  input  logic         egress_valid,
  input  logic [95:0]  egress_hdr,
  input  logic [511:0] egress_data,
  output logic         egress_credit_hdr,
  output logic         egress_credit_line,
  output logic         egress_credit_stage,

  output logic [4:0]   queue_count,
  output logic [2:0]   queue_writes,
  output logic [95:0]  queue_hdr0,
  output logic [95:0]  queue_hdr1,
  output logic [95:0]  queue_hdr2,
  input  logic [1:0]   queue_pop,
  input  logic         queue_claim,
  input  logic [1:0]   queue_claim_index,

  input  logic         line_read,
  input  logic         line_discard,
  output logic         line_available,
  output logic [511:0] line_data,

  output logic         answer_valid,
  output logic [95:0]  answer_hdr,
  input  logic         answer_ready
);

  localparam int QUEUE_BITS = $clog2(HDR_CREDITS);
  localparam int BANKS = 4;
  localparam int STORE_BITS = $clog2(LINE_CREDITS);
  localparam int STAGE_BITS = $clog2(STAGE_CREDITS);

  // header queue
  logic [95:0]           entries [HDR_CREDITS];
  logic [HDR_CREDITS-1:0] write_flags;
  logic [HDR_CREDITS-1:0] allocated;
  logic [QUEUE_BITS-1:0] head;
  logic [QUEUE_BITS-1:0] tail;
  logic [QUEUE_BITS:0]   count;
  logic [QUEUE_BITS-1:0] claim_entry;
  logic [95:0]           bank_out [BANKS];
  logic [2:0]            pop_total;
  logic                  head_down;
  logic                  head_allocated;
  logic                  head_write;
  logic                  answer_take;
  logic                  answer_pop;
  logic [QUEUE_BITS:0]   hdr_credits_pending;

  assign claim_entry = head + QUEUE_BITS'(queue_claim_index);

  for (genvar i = 0; i < HDR_CREDITS; i++) begin : g_entry
    logic entry_write;
    logic entry_enable;
    logic entry_clk;

    assign entry_write = egress_valid && (tail == QUEUE_BITS'(i));
    assign entry_enable = reset || entry_write;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [95:0] stored;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= egress_hdr;
      end
    end

    assign entries[i] = stored;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_flags[i] <= 1'b0;
        allocated[i] <= 1'b0;
      end else if (entry_write) begin
        write_flags[i] <= (egress_hdr[3:0] == OP_WRITE);
        allocated[i] <= 1'b0;
      end else if (queue_claim && (claim_entry == QUEUE_BITS'(i))) begin
        allocated[i] <= 1'b1;
      end
    end
  end

  // oldest three: four banks of four rows, each bank read once
  logic [BANKS-1:0] bank_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [QUEUE_BITS-3:0] row;

    // entries below the head's bank wrap into the next row
    if (b == BANKS - 1) begin : g_last
      assign row = head[QUEUE_BITS-1:2];
    end else begin : g_wrap
      assign row = head[QUEUE_BITS-1:2] + (QUEUE_BITS-2)'(head[1:0] > 2'(b));
    end
    assign bank_out[b] = entries[{row, 2'(b)}];
    assign bank_write[b] = write_flags[{row, 2'(b)}];
  end

  assign queue_hdr0 = bank_out[head[1:0]];
  assign queue_hdr1 = bank_out[head[1:0] + 2'd1];
  assign queue_hdr2 = bank_out[head[1:0] + 2'd2];
  assign queue_writes[0] = bank_write[head[1:0]];
  assign queue_writes[1] = bank_write[head[1:0] + 2'd1];
  assign queue_writes[2] = bank_write[head[1:0] + 2'd2];

  // entries queued while the link is not up are answered, never sent; they
  // always form the front of the queue
  logic [QUEUE_BITS:0] down_count;
  logic [QUEUE_BITS:0] count_next;
  logic [QUEUE_BITS:0] down_next;

  // head flags are read a cycle after the head last moved or was written,
  // answers are no hurry
  logic head_settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_settled <= 1'b0;
      head_allocated <= 1'b0;
      head_write <= 1'b0;
    end else begin
      head_settled <= (pop_total == '0) && !(egress_valid && (tail == head));
      head_allocated <= allocated[head];
      head_write <= write_flags[head];
    end
  end

  assign head_down = (down_count != '0) && head_settled;

  // error answers; reads already in the read table are answered there
  assign answer_take = head_down && !head_allocated && (!answer_valid || answer_ready);
  assign answer_pop = answer_take || (head_down && head_allocated);
  assign pop_total = 3'(queue_pop) + 3'(answer_pop);

  logic answer_clk;

  clock_gate u_answer_gate (
    .clk(clk),
    .enable(reset || answer_take),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (reset) begin
      answer_hdr <= '0;
    end else begin
      answer_hdr <= {queue_hdr0[95:32], STATUS_LINK_DOWN, queue_hdr0[27:4], head_write ? OP_WRITE_RSP : OP_READ_RSP};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else if (answer_take) begin
      answer_valid <= 1'b1;
    end else if (answer_ready) begin
      answer_valid <= 1'b0;
    end
  end

  assign count_next = count + (QUEUE_BITS + 1)'(egress_valid) - (QUEUE_BITS + 1)'(pop_total);
  assign down_next = link_up ? down_count - (QUEUE_BITS + 1)'(answer_pop) : count_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      down_count <= '0;
      queue_count <= '0;
    end else begin
      head <= head + QUEUE_BITS'(pop_total);
      tail <= tail + QUEUE_BITS'(egress_valid);
      count <= count_next;
      down_count <= down_next;
      // the scheduler reads headers from the head, so it waits until every
      // entry left from the link down has been answered
      queue_count <= (link_up && down_next == '0) ? count_next : '0;
    end
  end

  // one header credit a cycle, popped entries wait here
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_credits_pending <= '0;
      egress_credit_hdr <= 1'b0;
    end else begin
      hdr_credits_pending <= hdr_credits_pending + (QUEUE_BITS + 1)'(pop_total) - (QUEUE_BITS + 1)'(hdr_credits_pending != '0);
      egress_credit_hdr <= (hdr_credits_pending != '0);
    end
  end

  // write staging
  logic [511:0]          stage_entries [STAGE_CREDITS];
  logic [STAGE_BITS-1:0] stage_head;
  logic [STAGE_BITS-1:0] stage_tail;
  logic [STAGE_BITS:0]   stage_count;
  logic                  stage_write;
  logic                  stage_move;

  assign stage_write = egress_valid && (egress_hdr[3:0] == OP_WRITE);
  assign stage_move = (stage_count != '0) && !line_read;

  for (genvar i = 0; i < STAGE_CREDITS; i++) begin : g_stage
    logic stage_enable;
    logic stage_clk;

    assign stage_enable = reset || (stage_write && (stage_tail == STAGE_BITS'(i)));

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_enable),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    logic [511:0] stored;

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= egress_data;
      end
    end

    assign stage_entries[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
      egress_credit_stage <= 1'b0;
    end else begin
      stage_head <= stage_head + STAGE_BITS'(stage_move);
      stage_tail <= stage_tail + STAGE_BITS'(stage_write);
      stage_count <= stage_count + (STAGE_BITS + 1)'(stage_write) - (STAGE_BITS + 1)'(stage_move);
      egress_credit_stage <= stage_move;
    end
  end

  // line store, reads first
  logic [STORE_BITS-1:0] store_write_address;
  logic [STORE_BITS-1:0] store_read_address;
  logic [STORE_BITS:0]   store_count;
  logic [4:0]            discards_pending;
  logic                  discard_now;
  logic                  store_take;
  logic                  sram_enable;
  logic [STORE_BITS-1:0] sram_address;
  logic [511:0]          sram_write_data;

  assign discard_now = (discards_pending != '0) && (store_count != '0) && !line_read;
  assign store_take = line_read || discard_now;
  assign sram_enable = line_read || stage_move;
  assign sram_address = line_read ? store_read_address : store_write_address;
  assign sram_write_data = stage_entries[stage_head];
  assign line_available = (store_count != '0) && (discards_pending == '0);

  sram_64x256 u_line_low (
    .clk(clk),
    .enable(sram_enable),
    .write(!line_read),
    .address(sram_address),
    .write_data(sram_write_data[255:0]),
    .read_data(line_data[255:0])
  );

  sram_64x256 u_line_high (
    .clk(clk),
    .enable(sram_enable),
    .write(!line_read),
    .address(sram_address),
    .write_data(sram_write_data[511:256]),
    .read_data(line_data[511:256])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      store_write_address <= '0;
      store_read_address <= '0;
      store_count <= '0;
      discards_pending <= '0;
      egress_credit_line <= 1'b0;
    end else begin
      store_write_address <= store_write_address + STORE_BITS'(stage_move);
      store_read_address <= store_read_address + STORE_BITS'(store_take);
      store_count <= store_count + (STORE_BITS + 1)'(stage_move) - (STORE_BITS + 1)'(store_take);
      discards_pending <= discards_pending + 5'(line_discard) + 5'(answer_take && head_write) - 5'(discard_now);
      egress_credit_line <= store_take;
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

  queue_not_overrun: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) egress_valid |-> (count != (QUEUE_BITS + 1)'(HDR_CREDITS)) || (pop_total != '0));
  stage_not_overrun: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) stage_write |-> (stage_count != (STAGE_BITS + 1)'(STAGE_CREDITS)) || stage_move);
  store_not_overrun: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) stage_move |-> (store_count != (STORE_BITS + 1)'(LINE_CREDITS)) || store_take);
  read_only_stored: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) line_read |-> (store_count != '0));
  pop_within_count: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) (pop_total != '0) |-> ((QUEUE_BITS + 1)'(pop_total) <= count));
  down_within_count: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) down_count <= count);
  one_pop_source: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) !((queue_pop != '0) && answer_pop));
  // an idle cycle leaves the store's macros disabled, since an enable with the
  // write pin high would write the staging head into a free entry
  store_enabled_for_access: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) (u_line_low.u_macro.ce_in || u_line_high.u_macro.ce_in) |-> (line_read || stage_move));
  store_halves_together: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) u_line_low.u_macro.ce_in == u_line_high.u_macro.ce_in);

endmodule
