module rx_decode
  import d2d_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                flit_valid,
  input  logic [7:0]          flit_control,
  input  logic [511:0]        flit_data,
  output logic                flit_ready,

  input  logic                link_up,
  input  logic                link_init,
  input  logic [7:0]          link_epoch,
  input  logic [7:0]          proposal,

  output logic                init_received,
  output logic [7:0]          init_epoch,
  output logic                init_ack,
  output logic                flit_error,
  output logic                init_restart,
  output logic [1:0]          stale_slots,

  output logic                credit_count_valid,
  output logic [7:0]          credit_count,
  output logic [7:0]          slots_read,

  output logic                cpl_valid,
  output logic [7:0]          cpl_domain,

  input  logic [READ_IDS-1:0] known_ids,
  output logic [2:0]          claim_valid,
  output logic [14:0]         claim_id,
  output logic                commit,
  output logic                flush,
  output logic                lookup_valid,
  output logic [4:0]          lookup_id,
  input  logic [95:0]         lookup_hdr,
  output logic                free_valid,
  output logic [4:0]          free_id,

  output logic                rsp_valid,
  output logic [95:0]         rsp_hdr,
  output logic [255:0]        rsp_data,
  input  logic                rsp_take
);

  localparam int STAGE_ENTRIES = 3;
  localparam int CPL_ENTRIES = 4;

  // the flit is decoded in place at deskew's head registers and read when
  // it leaves; a control flit stays two cycles, a data flit one
  logic         held_valid;
  logic         held_waited;
  logic         init_wait;
  logic [7:0]   held_control;
  logic [511:0] held_data;

  assign held_valid = flit_valid && !init_wait;
  assign held_control = flit_control;
  assign held_data = flit_data;

  logic         held_is_data;
  logic         held_all_control;
  logic [7:0]   type_byte;
  logic         types_equal;
  logic         type_header;
  logic         type_credit;
  logic         type_init;
  logic         held_init_kind;
  logic [447:0] content;

  // lane 0 decides the path; a data flit with any control lane is an error
  assign held_is_data = !held_control[0];
  assign held_all_control = (held_control == 8'hFF);
  assign type_byte = held_data[7:0];
  assign held_init_kind = held_all_control && (type_byte == TYPE_INIT);

  always_comb begin
    types_equal = 1'b1;
    for (int k = 1; k < 8; k++) begin
      if (held_data[64*k +: 8] != type_byte) begin
        types_equal = 1'b0;
      end
    end
  end

  assign type_header = types_equal && (type_byte == TYPE_HEADER);
  assign type_credit = types_equal && (type_byte == TYPE_CREDIT);
  assign type_init = types_equal && (type_byte == TYPE_INIT);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      content[56*k +: 56] = held_data[64*k+8 +: 56];
    end
  end

  // link view
  logic broken;
  logic verdict_error;
  logic data_error;
  logic active;

  assign flit_error = verdict_error || data_error;
  assign active = link_up && !broken && !flit_error;
  assign flush = !active;

  always_ff @(posedge clk) begin
    if (reset) begin
      broken <= 1'b0;
    end else begin
      broken <= link_up && (broken || flit_error);
    end
  end

  // group of the last header
  logic       group_open;
  logic [1:0] data_due;
  logic [2:0] group_stale;
  logic [4:0] group_id [STAGE_ENTRIES];

  // staging counts
  logic [1:0] stage_read;
  logic [1:0] stage_committed;
  logic [1:0] stage_closing;
  logic [1:0] stage_open;
  logic [1:0] stage_total;
  logic [1:0] stage_write;
  logic [1:0] stage_next;
  logic       stage_room;

  assign stage_total = stage_committed + stage_closing + stage_open;
  assign stage_next = (stage_read == 2'd2) ? 2'd0 : stage_read + 2'd1;

  always_comb begin
    logic [2:0] sum;
    sum = {1'b0, stage_read} + {1'b0, stage_total};
    stage_write = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  end

  // completion queue
  logic [2:0] cpl_count;

  // leaving the flit register
  logic data_needs_stage;
  logic data_leave;
  logic control_leave;
  logic held_leave;

  // deskew reloads its heads from flit_ready in the same cycle, so it is a
  // short select behind flit_valid. A data flit may wait a cycle for room
  // while the link goes down, until the group is cleared.
  logic data_due_fresh;
  logic data_ok;
  logic control_ok;

  assign data_due_fresh = (data_due != 2'd0) && !group_stale[0];
  assign data_needs_stage = active && data_due_fresh;
  assign data_ok = !data_due_fresh || stage_room;
  assign control_ok = held_waited && (cpl_count <= 3'd1);
  assign held_leave = held_valid && (held_is_data ? data_ok : control_ok);
  assign data_leave = held_valid && held_is_data && data_ok;
  assign control_leave = held_valid && !held_is_data && control_ok;

  assign flit_ready = held_leave;

  // an init flit changes the link state, so the next flit waits a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      held_waited <= 1'b0;
      init_wait <= 1'b0;
    end else begin
      held_waited <= held_valid && !held_leave;
      init_wait <= control_leave && held_init_kind;
    end
  end

  // slots read
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      slots_read <= '0;
    end else if (flit_ready && !held_init_kind) begin
      slots_read <= slots_read + 8'd1;
    end
  end

  // crc partial sums of the whole vector, one for each quarter. For a
  // control flit the received crc field is part of that sum; its share, and
  // the field itself, are taken out again in the second cycle.
  logic [31:0] crc_part [4];
  logic [31:0] received_crc;
  logic [31:0] field_share;

  assign received_crc = content[CONTENT_CRC_LSB +: 32];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [511:0] quarter;
    always_comb begin
      quarter = '0;
      quarter[128*q +: 128] = held_data[128*q +: 128];
    end
    crc32_flit u_crc_quarter (
      .crc_in(32'h0),
      .data(quarter),
      .crc_out(crc_part[q])
    );
  end

  crc32_flit u_crc_field (
    .crc_in(32'h0),
    .data({received_crc, 480'h0}),
    .crc_out(field_share)
  );

  logic        part_apply;
  logic [31:0] part [4];
  logic [31:0] part_field;
  logic [31:0] part_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_apply <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        part[q] <= '0;
      end
      part_field <= '0;
    end else begin
      part_apply <= held_valid && !held_waited && held_is_data;
      if (held_valid && !held_waited) begin
        for (int q = 0; q < 4; q++) begin
          part[q] <= crc_part[q];
        end
        part_field <= field_share ^ received_crc;
      end
    end
  end

  assign part_data = part[0] ^ part[1] ^ part[2] ^ part[3];

  // chain register; an init flit covers only itself, so it is also checked
  // from the start value, whose shift is a constant
  logic [31:0] chain;
  logic [31:0] chain_shifted;
  logic [31:0] start_shifted;
  logic [31:0] part_sum;
  logic        crc_ok;

  crc32_flit u_crc_chain (
    .crc_in(chain),
    .data(512'h0),
    .crc_out(chain_shifted)
  );

  crc32_flit u_crc_start (
    .crc_in(CRC_INIT),
    .data(512'h0),
    .crc_out(start_shifted)
  );

  assign part_sum = part_data ^ part_field;
  assign crc_ok = held_init_kind ? ((start_shifted ^ part_sum) == 32'h0) : ((chain_shifted ^ part_sum) == 32'h0);

  always_ff @(posedge clk) begin
    if (reset || !active || control_leave) begin
      chain <= CRC_INIT;
    end else if (part_apply) begin
      chain <= chain_shifted ^ part_data;
    end
  end

  // While initialising the chain is not followed, so a header or credit
  // flit is checked only when it comes straight after another control
  // flit, whose chain starts from the start value. One that follows data
  // flits may close a group sent before this end went down.
  logic chain_fresh;

  always_ff @(posedge clk) begin
    if (reset || (!link_up && !link_init)) begin
      chain_fresh <= 1'b0;
    end else if (control_leave) begin
      chain_fresh <= 1'b1;
    end else if (data_leave) begin
      chain_fresh <= 1'b0;
    end
  end

  // slot checks
  logic [2:0] slot_valid;
  logic [2:0] slot_current;
  logic [2:0] slot_read;
  logic [2:0] slot_cpl;
  logic [2:0] slot_claim;
  logic [2:0] slot_stale;
  logic [2:0] slot_bad;
  logic [4:0] slot_id [3];
  logic [7:0] slot_domain [3];
  logic       slots_packed;
  logic       slots_unique;
  logic       slots_ok;
  logic       protocol_ok;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [26:0] slot;
      logic [3:0]  opcode;
      logic        known;
      slot = content[SLOT_BITS*s +: 27];
      opcode = slot[18:15];
      slot_valid[s] = slot[0];
      slot_current[s] = (slot[8:1] == link_epoch);
      slot_id[s] = slot[13:9];
      slot_domain[s] = slot[26:19];
      slot_read[s] = slot[0] && (opcode == OP_READ_RSP);
      slot_cpl[s] = slot[0] && (opcode == OP_WRITE_CPL);
      slot_claim[s] = slot_read[s] && slot_current[s];
      slot_stale[s] = (slot_read[s] || slot_cpl[s]) && !slot_current[s];
      known = !slot[14] && known_ids[slot[13:9]];
      slot_bad[s] = (slot[0] && !slot_read[s] && !slot_cpl[s]) || (slot_claim[s] && !known);
    end
  end

  assign slots_packed = !(slot_valid[1] && !slot_valid[0]) && !(slot_valid[2] && !slot_valid[1]);
  assign slots_unique = !(slot_claim[0] && slot_claim[1] && (slot_id[0] == slot_id[1]))
                     && !(slot_claim[0] && slot_claim[2] && (slot_id[0] == slot_id[2]))
                     && !(slot_claim[1] && slot_claim[2] && (slot_id[1] == slot_id[2]));
  assign slots_ok = slots_packed && slots_unique && (slot_bad == 3'b000);

  // a credit flit may stand between the data flits of a group, which it leaves open
  logic mid_credit;

  assign mid_credit = type_credit && (data_due != 2'd0);

  always_comb begin
    protocol_ok = held_all_control && (type_header || type_credit || type_init) && ((data_due == 2'd0) || type_credit);
    if (type_header && !slots_ok) begin
      protocol_ok = 1'b0;
    end
    if (type_credit && (slot_valid != 3'b000)) begin
      protocol_ok = 1'b0;
    end
    if (type_init && group_open) begin
      protocol_ok = 1'b0;
    end
  end

  // verdict of a control flit
  logic       verdict_valid;
  logic       verdict_active;
  logic       verdict_crc_ok;
  logic       verdict_protocol_ok;
  logic       verdict_closes;
  logic       verdict_returns;
  logic       verdict_init;
  logic       verdict_checked;
  logic       verdict_own;
  logic [7:0] verdict_credit;
  logic [2:0] verdict_claim;
  logic [2:0] verdict_cpl;
  logic [2:0] verdict_stale;
  logic [4:0] verdict_id [3];
  logic [7:0] verdict_domain [3];
  logic       verdict_good;
  logic       verdict_act;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
      verdict_active <= 1'b0;
      verdict_crc_ok <= 1'b0;
      verdict_protocol_ok <= 1'b0;
      verdict_closes <= 1'b0;
      verdict_returns <= 1'b0;
      verdict_init <= 1'b0;
      verdict_checked <= 1'b0;
      verdict_own <= 1'b0;
      verdict_credit <= '0;
      init_epoch <= '0;
      init_ack <= 1'b0;
      verdict_claim <= '0;
      verdict_cpl <= '0;
      verdict_stale <= '0;
      for (int s = 0; s < 3; s++) begin
        verdict_id[s] <= '0;
        verdict_domain[s] <= '0;
      end
    end else begin
      verdict_valid <= control_leave;
      verdict_own <= control_leave && link_init && held_all_control && (type_header || type_credit) && (content[CONTENT_EPOCH_LSB +: 8] == proposal);
      if (control_leave) begin
        verdict_active <= active;
        verdict_crc_ok <= crc_ok;
        verdict_protocol_ok <= protocol_ok;
        verdict_closes <= type_header || (type_credit && !mid_credit);
        verdict_returns <= type_header || type_credit;
        verdict_init <= type_init;
        verdict_checked <= link_init && (held_init_kind || chain_fresh);
        verdict_credit <= content[CONTENT_CREDIT_LSB +: 8];
        init_epoch <= content[CONTENT_EPOCH_LSB +: 8];
        init_ack <= content[CONTENT_ACK_BIT];
        verdict_claim <= slot_claim & {3{type_header}};
        verdict_cpl <= slot_cpl & slot_current & {3{type_header}};
        verdict_stale <= slot_stale & {3{type_header}};
        for (int s = 0; s < 3; s++) begin
          verdict_id[s] <= slot_id[s];
          verdict_domain[s] <= slot_domain[s];
        end
      end
    end
  end

  assign verdict_good = verdict_valid && verdict_crc_ok && verdict_protocol_ok;
  assign verdict_error = verdict_valid && ((verdict_active && !(verdict_crc_ok && verdict_protocol_ok)) || (verdict_checked && !verdict_crc_ok));
  assign verdict_act = verdict_good && verdict_active && active;

  assign init_received = verdict_good && verdict_init;

  // a header or credit flit of the own proposal while initialising comes
  // from an end that came up on an acknowledge of an earlier attempt
  assign init_restart = verdict_own;
  assign credit_count_valid = verdict_act && verdict_returns;
  assign credit_count = verdict_credit;
  assign commit = verdict_act && verdict_closes;
  assign claim_valid = verdict_claim & {3{verdict_act}};
  assign claim_id = {verdict_id[2], verdict_id[1], verdict_id[0]};

  always_comb begin
    logic [2:0] dropped;
    dropped = verdict_stale & {3{verdict_act}};
    stale_slots = 2'(dropped[0]) + 2'(dropped[1]) + 2'(dropped[2]);
  end

  // unannounced or mixed data flit
  always_ff @(posedge clk) begin
    if (reset) begin
      data_error <= 1'b0;
    end else begin
      data_error <= held_valid && !held_waited && held_is_data && active && ((data_due == 2'd0) || (held_control != 8'h00));
    end
  end

  // group list, set from the header before its verdict; a bad header
  // flushes whatever it staged
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      group_open <= 1'b0;
      data_due <= '0;
      group_stale <= '0;
      for (int g = 0; g < STAGE_ENTRIES; g++) begin
        group_id[g] <= '0;
      end
    end else if (control_leave && !mid_credit) begin
      logic [1:0] count;
      count = 2'd0;
      group_stale <= '0;
      for (int g = 0; g < STAGE_ENTRIES; g++) begin
        group_id[g] <= '0;
      end
      if (type_header) begin
        for (int s = 0; s < 3; s++) begin
          if (slot_read[s]) begin
            group_stale[count] <= !slot_current[s];
            group_id[count] <= slot_id[s];
            count = count + 2'd1;
          end
        end
      end
      data_due <= count;
      if (type_header || type_credit) begin
        group_open <= (count != 2'd0);
      end
    end else if (data_leave && (data_due != 2'd0)) begin
      data_due <= data_due - 2'd1;
      group_stale <= {1'b0, group_stale[2:1]};
      group_id[0] <= group_id[1];
      group_id[1] <= group_id[2];
      group_id[2] <= '0;
    end
  end

  // staging
  logic [511:0] stage_data [STAGE_ENTRIES];
  logic [4:0]   stage_id [STAGE_ENTRIES];
  logic         stage_write_enable;
  logic [511:0] head_data;
  logic [4:0]   head_id;
  logic [4:0]   next_id;
  logic         response_beat;
  logic         header_loaded;
  logic         response_pop;

  assign stage_write_enable = data_leave && data_needs_stage;
  assign response_pop = rsp_take && response_beat;

  // one clock gate an entry
  for (genvar e = 0; e < STAGE_ENTRIES; e++) begin : g_stage
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(reset || (stage_write_enable && (stage_write == 2'(e)))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0] stored_data;
    logic [4:0]   stored_id;

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        stored_data <= '0;
        stored_id <= '0;
      end else begin
        stored_data <= held_data;
        stored_id <= group_id[0];
      end
    end

    assign stage_data[e] = stored_data;
    assign stage_id[e] = stored_id;
  end

  logic [1:0] committed_next;
  logic [1:0] closing_next;
  logic [1:0] open_next;

  always_comb begin
    committed_next = stage_committed - 2'(response_pop);
    closing_next = stage_closing;
    open_next = stage_open;
    if (!active) begin
      closing_next = '0;
      open_next = '0;
    end else begin
      if (verdict_act && verdict_closes) begin
        committed_next = stage_committed + stage_closing - 2'(response_pop);
      end
      if (control_leave && !mid_credit) begin
        closing_next = stage_open;
        open_next = '0;
      end else begin
        if (verdict_valid) begin
          closing_next = '0;
        end
        open_next = stage_open + 2'(stage_write_enable);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_read <= '0;
      stage_committed <= '0;
      stage_closing <= '0;
      stage_open <= '0;
      stage_room <= 1'b1;
    end else begin
      if (response_pop) begin
        stage_read <= stage_next;
      end
      stage_committed <= committed_next;
      stage_closing <= closing_next;
      stage_open <= open_next;
      stage_room <= (committed_next + closing_next + open_next) != 2'd3;
    end
  end

  // responses; a header is fetched as soon as its data flit is staged and
  // arrives from the table a cycle after the request. The mux holds the
  // header from the first beat on, so the next entry's header is requested
  // with the first beat and lands with the second. The table entry is freed
  // with the first beat.
  logic [1:0] fetchable;
  logic       header_kept;
  logic       first_take;
  logic       lookup_pending;

  assign fetchable = active ? stage_total : stage_committed;
  assign header_kept = response_beat ? (stage_committed >= 2'd2) : (stage_committed != 2'd0);
  assign first_take = rsp_take && !response_beat;

  always_comb begin
    lookup_valid = 1'b0;
    if (!lookup_pending) begin
      if (first_take || response_beat) begin
        lookup_valid = (first_take || !header_loaded) && (fetchable >= 2'd2);
      end else begin
        lookup_valid = !header_loaded && (fetchable != 2'd0);
      end
    end
  end

  assign head_id = (stage_read == 2'd0) ? stage_id[0] : ((stage_read == 2'd1) ? stage_id[1] : stage_id[2]);
  assign next_id = (stage_next == 2'd0) ? stage_id[0] : ((stage_next == 2'd1) ? stage_id[1] : stage_id[2]);
  assign lookup_id = (first_take || response_beat) ? next_id : head_id;
  assign rsp_valid = (stage_committed != 2'd0) && (header_loaded || response_beat);
  assign head_data = (stage_read == 2'd0) ? stage_data[0] : ((stage_read == 2'd1) ? stage_data[1] : stage_data[2]);
  assign rsp_data = response_beat ? head_data[511:256] : head_data[255:0];
  assign free_valid = first_take;
  assign free_id = head_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
      header_loaded <= 1'b0;
      response_beat <= 1'b0;
      rsp_hdr <= '0;
    end else begin
      lookup_pending <= lookup_valid;
      if (lookup_pending && (active || header_kept)) begin
        header_loaded <= 1'b1;
        rsp_hdr <= lookup_hdr;
      end else if (first_take || (!active && !header_kept)) begin
        header_loaded <= 1'b0;
      end
      if (rsp_take) begin
        response_beat <= !response_beat;
      end
    end
  end

  // completions
  logic [7:0] cpl_queue [CPL_ENTRIES];
  logic [1:0] cpl_read;
  logic [1:0] cpl_write;
  logic       cpl_pop;

  // Completions queued before the link went down still leave, up to four
  // cycles after it, and the top's drain waits for them.
  assign cpl_valid = cpl_count != 3'd0;
  assign cpl_domain = cpl_queue[cpl_read];
  assign cpl_pop = cpl_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < CPL_ENTRIES; q++) begin
        cpl_queue[q] <= '0;
      end
      cpl_read <= '0;
      cpl_write <= '0;
      cpl_count <= '0;
    end else begin
      logic [1:0] pushed;
      pushed = 2'd0;
      for (int s = 0; s < 3; s++) begin
        if (link_up && verdict_act && verdict_cpl[s]) begin
          cpl_queue[cpl_write + pushed] <= verdict_domain[s];
          pushed = pushed + 2'd1;
        end
      end
      cpl_write <= cpl_write + pushed;
      cpl_read <= cpl_read + 2'(cpl_pop);
      cpl_count <= cpl_count + 3'(pushed) - 3'(cpl_pop);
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

  completions_bounded : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) cpl_count <= 3'(CPL_ENTRIES));
  staging_bounded : assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) {1'b0, stage_committed} + {1'b0, stage_closing} + {1'b0, stage_open} <= 3'(STAGE_ENTRIES));

endmodule
