module tb_link;
  import d2d_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  int failures = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // design
  logic         flit_valid;
  logic [7:0]   flit_control;
  logic [511:0] flit_data;
  logic         flit_ready;

  logic         ctl_enable;
  logic         ctl_link_reset;
  logic         deskewed;
  logic [7:0]   lanes_locked;
  logic         lane_fault;

  logic         link_up;
  logic         link_init;
  logic [7:0]   link_epoch;
  logic [7:0]   proposal;
  logic         proposal_ack;
  logic         link_down_event;
  logic         init_sent;
  logic         init_sent_ack;
  logic         init_received;
  logic [7:0]   init_epoch;
  logic         init_ack;
  logic         flit_error;
  logic         init_restart;
  logic [1:0]   stale_slots;
  logic [15:0]  crc_errors;
  logic [15:0]  link_downs;
  logic [15:0]  dropped;

  logic         credit_count_valid;
  logic [7:0]   credit_count;
  logic [7:0]   slots_read;
  logic         cpl_valid;
  logic [7:0]   cpl_domain;
  logic [31:0]  known_ids;
  logic [2:0]   claim_valid;
  logic [14:0]  claim_id;
  logic         commit;
  logic         flush;
  logic         lookup_valid;
  logic [4:0]   lookup_id;
  logic [95:0]  lookup_hdr;
  logic         free_valid;
  logic [4:0]   free_id;
  logic         decode_valid;
  logic [95:0]  decode_hdr;
  logic [255:0] decode_data;
  logic         decode_take;

  logic         alloc_valid;
  logic [95:0]  alloc_hdr;
  logic         alloc_ready;
  logic [4:0]   alloc_id;
  logic         table_valid;
  logic [95:0]  table_hdr;
  logic         table_ready;
  logic         egress_valid;
  logic [95:0]  egress_hdr;
  logic         egress_ready;

  logic         rsp_credit;
  logic         rsp_valid;
  logic [95:0]  rsp_hdr;
  logic [255:0] rsp_data;
  logic         rsp_last;

  link_ctrl u_link_ctrl (
    .clk(clk), .reset(reset),
    .ctl_enable(ctl_enable), .ctl_link_reset(ctl_link_reset),
    .deskewed(deskewed), .lanes_locked(lanes_locked), .lane_fault(lane_fault),
    .lane_reset(1'b0), .tx_reset(1'b0),
    .flit_error(flit_error), .init_restart(init_restart),
    .init_received(init_received), .init_epoch(init_epoch), .init_ack(init_ack),
    .init_sent(init_sent), .init_sent_ack(init_sent_ack), .stale_slots(stale_slots),
    .link_up(link_up), .link_init(link_init), .link_epoch(link_epoch),
    .proposal(proposal), .proposal_ack(proposal_ack), .link_down_event(link_down_event),
    .crc_errors(crc_errors), .link_downs(link_downs), .dropped(dropped)
  );

  rx_decode u_rx_decode (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .flit_valid(flit_valid), .flit_control(flit_control), .flit_data(flit_data), .flit_ready(flit_ready),
    .link_up(link_up), .link_init(link_init), .link_epoch(link_epoch), .proposal(proposal),
    .init_received(init_received), .init_epoch(init_epoch), .init_ack(init_ack),
    .flit_error(flit_error), .init_restart(init_restart), .stale_slots(stale_slots),
    .credit_count_valid(credit_count_valid), .credit_count(credit_count), .slots_read(slots_read),
    .cpl_valid(cpl_valid), .cpl_domain(cpl_domain),
    .known_ids(known_ids), .claim_valid(claim_valid), .claim_id(claim_id), .commit(commit), .flush(flush),
    .lookup_valid(lookup_valid), .lookup_id(lookup_id), .lookup_hdr(lookup_hdr),
    .free_valid(free_valid), .free_id(free_id),
    .rsp_valid(decode_valid), .rsp_hdr(decode_hdr), .rsp_data(decode_data), .rsp_take(decode_take)
  );

  read_table u_read_table (
    .clk(clk), .reset(reset), .scan_en(1'b0), .link_up(link_up),
    .alloc_valid(alloc_valid), .alloc_hdr(alloc_hdr), .alloc_ready(alloc_ready), .alloc_id(alloc_id),
    .claim_valid(claim_valid), .claim_id(claim_id), .commit(commit), .flush(flush), .known_ids(known_ids),
    .lookup_valid(lookup_valid), .lookup_id(lookup_id), .lookup_hdr(lookup_hdr),
    .free_valid(free_valid), .free_id(free_id),
    .answer_valid(table_valid), .answer_hdr(table_hdr), .answer_ready(table_ready)
  );

  rsp_mux u_rsp_mux (
    .clk(clk), .reset(reset),
    .decode_valid(decode_valid), .decode_hdr(decode_hdr), .decode_data(decode_data), .decode_take(decode_take),
    .table_valid(table_valid), .table_hdr(table_hdr), .table_ready(table_ready),
    .egress_valid(egress_valid), .egress_hdr(egress_hdr), .egress_ready(egress_ready),
    .rsp_credit(rsp_credit), .rsp_valid(rsp_valid), .rsp_hdr(rsp_hdr), .rsp_data(rsp_data), .rsp_last(rsp_last)
  );

  // flit formats
  function automatic logic [31:0] crc_bits(input logic [31:0] start, input logic [511:0] vector);
    logic [31:0] crc;
    crc = start;
    for (int i = 511; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ vector[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [511:0] control_vector(input logic [7:0] kind, input logic [447:0] content);
    logic [511:0] vector;
    for (int k = 0; k < 8; k++) begin
      vector[64*k +: 8] = kind;
      vector[64*k+8 +: 56] = content[56*k +: 56];
    end
    return vector;
  endfunction

  function automatic logic [110:0] make_slot(input logic [7:0] epoch, input logic [5:0] id, input logic [95:0] hdr);
    return {hdr, id, epoch, 1'b1};
  endfunction

  function automatic logic [95:0] request_hdr(input logic [3:0] opcode, input logic [15:0] tag, input logic [7:0] domain);
    logic [95:0] hdr;
    hdr = '0;
    hdr[3:0] = opcode;
    hdr[11:4] = domain;
    hdr[27:12] = tag;
    hdr[89:32] = {26'h155_5555, 16'hBEEF, tag};
    hdr[95:90] = tag[5:0];
    return hdr;
  endfunction

  // flit source
  typedef struct packed {
    logic [7:0]   control;
    logic [511:0] data;
  } flit_t;

  flit_t send_queue [$];
  int    offer_gap = 0;
  int    gap_count = 0;
  int    flits_read = 0;
  int    read_stalls = 0;

  always @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
      flit_control <= '0;
      flit_data <= '0;
    end else begin
      if (flit_valid && flit_ready) begin
        flits_read++;
      end
      if (flit_valid && !flit_ready) begin
        read_stalls++;
      end
      if (!flit_valid || flit_ready) begin
        if ((send_queue.size() != 0) && (gap_count >= offer_gap)) begin
          flit_t next;
          next = send_queue.pop_front();
          flit_valid <= 1'b1;
          flit_control <= next.control;
          flit_data <= next.data;
          gap_count <= 0;
        end else begin
          flit_valid <= 1'b0;
          gap_count <= gap_count + 1;
        end
      end
    end
  end

  // far end sender
  logic [31:0] far_chain = 32'hFFFF_FFFF;
  logic [7:0]  far_credit = 8'd0;

  task automatic send_data(input logic [511:0] line, input bit corrupt = 1'b0);
    flit_t flit;
    far_chain = crc_bits(far_chain, line);
    flit.control = 8'h00;
    flit.data = corrupt ? (line ^ 512'h1_0000) : line;
    send_queue.push_back(flit);
  endtask

  task automatic send_control(input logic [7:0] kind, input logic [332:0] slots, input logic [7:0] epoch,
                              input bit ack, input bit bad_crc = 1'b0);
    logic [447:0] content;
    logic [31:0]  crc;
    flit_t        flit;
    content = '0;
    content[332:0] = slots;
    content[340:333] = far_credit;
    content[348:341] = epoch;
    content[349] = ack;
    crc = crc_bits((kind == TYPE_INIT) ? 32'hFFFF_FFFF : far_chain, control_vector(kind, content));
    content[447:416] = bad_crc ? (crc ^ 32'h8000_0000) : crc;
    flit.control = 8'hFF;
    flit.data = control_vector(kind, content);
    send_queue.push_back(flit);
    far_chain = 32'hFFFF_FFFF;
    if (kind != TYPE_INIT) begin
      expected_credits.push_back(far_credit);
      far_credit = far_credit + 8'd7;
    end
  endtask

  // init exchange models
  // far end: the protocol of the link state section, one init flit every
  // far_init_period cycles while not up; our init flits reach it after
  // channel_delay cycles
  typedef enum {FAR_DOWN, FAR_INIT, FAR_UP} far_state_t;
  far_state_t far_state = FAR_DOWN;
  logic [7:0] far_last = 8'd0;
  logic [7:0] far_proposal = 8'd0;
  logic [7:0] far_epoch = 8'd0;
  bit         far_received = 0;
  bit         far_received_match = 0;
  bit         far_sent_match = 0;
  int         far_init_period = 97;
  int         far_init_timer = 0;
  int         channel_delay = 20;
  int         scheduler_latency = 6;
  int         our_init_period = 119;
  int         our_init_timer = 0;
  int         far_tail_inits = 0;

  typedef struct {
    int         due;
    logic [7:0] epoch;
    bit         ack;
  } init_event_t;

  init_event_t sent_pipe [$];
  init_event_t channel_pipe [$];

  task automatic far_enter_init();
    far_state = FAR_INIT;
    far_proposal = far_last + 8'd1;
    far_received = 0;
    far_received_match = 0;
    far_sent_match = 0;
    far_init_timer = 0;
  endtask

  task automatic far_check_up();
    if ((far_state == FAR_INIT) && far_received_match && far_sent_match) begin
      far_state = FAR_UP;
      far_epoch = far_proposal;
      far_last = far_proposal;
      far_chain = 32'hFFFF_FFFF;
    end
  endtask

  task automatic far_receive_init(input logic [7:0] epoch, input bit ack);
    if (far_state == FAR_UP) begin
      if (!(ack && (epoch == far_epoch))) begin
        far_enter_init();
      end else begin
        return;
      end
    end
    if (far_state == FAR_INIT) begin
      logic [7:0] taken;
      taken = (epoch > far_proposal) ? epoch : far_proposal;
      if (taken != far_proposal) begin
        far_proposal = taken;
        far_received_match = ack && (epoch == taken);
        far_sent_match = 0;
      end else if (ack && (epoch == far_proposal)) begin
        far_received_match = 1;
      end
      far_received = 1;
      far_check_up();
    end
  endtask

  logic [7:0] sampled_epoch;
  bit         sampled_ack;

  always @(posedge clk) begin
    init_sent <= 1'b0;
    init_sent_ack <= 1'b0;
    if (!reset) begin
      // our scheduler: read proposal, report init_sent some cycles later
      if (link_init) begin
        our_init_timer++;
        if (our_init_timer >= our_init_period) begin
          init_event_t event_sent;
          our_init_timer = 0;
          event_sent.due = cycle + scheduler_latency;
          event_sent.epoch = proposal;
          event_sent.ack = proposal_ack;
          sent_pipe.push_back(event_sent);
        end
      end else begin
        our_init_timer = our_init_period - 3;
      end
      if ((sent_pipe.size() != 0) && (sent_pipe[0].due <= cycle)) begin
        init_event_t event_sent;
        event_sent = sent_pipe.pop_front();
        init_sent <= 1'b1;
        init_sent_ack <= event_sent.ack;
        event_sent.due = cycle + channel_delay;
        channel_pipe.push_back(event_sent);
      end
      if ((channel_pipe.size() != 0) && (channel_pipe[0].due <= cycle)) begin
        init_event_t event_arrived;
        event_arrived = channel_pipe.pop_front();
        far_receive_init(event_arrived.epoch, event_arrived.ack);
      end

      // far end init flits
      if (far_state == FAR_INIT) begin
        far_init_timer++;
        if (far_init_timer >= far_init_period) begin
          far_init_timer = 0;
          send_control(TYPE_INIT, '0, far_proposal, far_received);
          if (far_received) begin
            far_sent_match = 1;
          end
          far_check_up();
        end
      end
    end
  end

  // event trace with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  always @(negedge clk) begin
    if (trace) begin
      if (init_received) $display("%0d init received epoch %0d ack %0d", cycle, init_epoch, init_ack);
      if (init_sent) $display("%0d init sent ack %0d proposal %0d", cycle, init_sent_ack, proposal);
      if (flit_valid && flit_ready) $display("%0d flit read control %h type %h", cycle, flit_control, flit_data[7:0]);
      if (rsp_valid) $display("%0d beat last %0d tag %h", cycle, rsp_last, rsp_hdr[27:12]);
      if (lookup_valid) $display("%0d lookup %0d", cycle, lookup_id);
      if (rsp_credit) $display("%0d credit", cycle);
    end
  end

  // which event raised link_up: the later of the last init received and
  // the last init sent
  int up_by_receive = 0;
  int up_by_send = 0;
  int last_received_cycle = 0;
  int last_sent_cycle = 0;
  bit link_up_seen = 0;

  always @(negedge clk) begin
    if (init_received) begin
      last_received_cycle = cycle;
    end
    if (init_sent) begin
      last_sent_cycle = cycle;
    end
    if (link_up && !link_up_seen) begin
      if (last_received_cycle > last_sent_cycle) begin
        up_by_receive++;
      end else begin
        up_by_send++;
      end
    end
    link_up_seen = link_up;
  end

  // scheduler side
  logic [15:0] tag_of_id [32];
  bit [15:0]   next_tag = 16'h100;
  logic [511:0] line_of_tag [int];
  int          status_of_tag [int];
  bit          outstanding [int];
  bit          write_tag [int];

  task automatic allocate_read(output logic [4:0] id, output logic [15:0] tag);
    // driven and sampled at the falling edge, away from the design's edge
    tag = next_tag;
    next_tag++;
    @(negedge clk);
    alloc_valid = 1'b1;
    alloc_hdr = request_hdr(OP_READ, tag, 8'h3C);
    while (!alloc_ready) begin
      @(negedge clk);
    end
    id = alloc_id;
    @(negedge clk);
    alloc_valid = 1'b0;
    tag_of_id[id] = tag;
    outstanding[int'(tag)] = 1;
  endtask

  // egress answers
  logic [95:0] egress_queue [$];

  always @(posedge clk) begin
    if (reset) begin
      egress_valid <= 1'b0;
    end else begin
      if (egress_valid && egress_ready) begin
        void'(egress_queue.pop_front());
      end
      if (egress_queue.size() != 0) begin
        egress_valid <= 1'b1;
        egress_hdr <= egress_queue[0];
      end else begin
        egress_valid <= 1'b0;
      end
    end
  end

  // top side
  int  credit_delay = 3;
  bit  hold_credits = 0;
  int  credit_due [$];
  int  beats_out = 0;
  int  beats_max = 0;
  int  beats_seen = 0;
  int  responses_seen = 0;
  bit  second_expected = 0;
  logic [95:0]  first_hdr;
  logic [255:0] first_data;
  logic [7:0]   cpl_expected [$];
  logic [7:0]   expected_credits [$];
  int  cpl_seen = 0;
  int  credit_counts_seen = 0;
  int  good_order [$];

  always @(posedge clk) begin
    rsp_credit <= 1'b0;
    if (!reset) begin
      if (!hold_credits && (credit_due.size() != 0) && (credit_due[0] <= cycle)) begin
        void'(credit_due.pop_front());
        rsp_credit <= 1'b1;
        beats_out--;
      end
      if (rsp_valid) begin
        beats_seen++;
        beats_out++;
        if (beats_out > beats_max) begin
          beats_max = beats_out;
        end
        if (beats_out > RSP_CREDITS) begin
          fail($sformatf("%0d beats outstanding", beats_out));
        end
        credit_due.push_back(cycle + credit_delay);
        if (!second_expected) begin
          if (rsp_last) begin
            fail("response starts with rsp_last");
          end
          second_expected = 1;
          first_hdr = rsp_hdr;
          first_data = rsp_data;
        end else begin
          int tag;
          if (!rsp_last) begin
            fail("second beat without rsp_last");
          end
          if (rsp_hdr != first_hdr) begin
            fail("header differs between beats");
          end
          second_expected = 0;
          responses_seen++;
          tag = int'(first_hdr[27:12]);
          if (!outstanding.exists(tag)) begin
            fail($sformatf("response for tag %h not outstanding", tag));
          end else begin
            outstanding.delete(tag);
            check_response(tag, first_hdr, {rsp_data, first_data});
          end
        end
      end else if (second_expected) begin
        fail("beats of a response not consecutive");
      end
      if (cpl_valid) begin
        cpl_seen++;
        if (cpl_expected.size() == 0) begin
          fail("unexpected completion");
        end else if (cpl_expected.pop_front() != cpl_domain) begin
          fail("completion domain");
        end
      end
      if (credit_count_valid) begin
        credit_counts_seen++;
        if (expected_credits.size() == 0) begin
          fail("unexpected credit count");
        end else if (expected_credits.pop_front() != credit_count) begin
          fail("credit count value");
        end
      end
    end
  end

  task automatic check_response(input int tag, input logic [95:0] hdr, input logic [511:0] line);
    logic [95:0] request;
    int          status;
    logic [3:0]  opcode;
    status = status_of_tag.exists(tag) ? status_of_tag[tag] : -1;
    if (status == -1) begin
      fail($sformatf("no expectation for tag %h", tag));
      return;
    end
    opcode = write_tag.exists(tag) ? OP_WRITE_RSP : OP_READ_RSP;
    request = request_hdr(OP_READ, 16'(tag), 8'h3C);
    if ((hdr[95:32] != request[95:32]) || (hdr[27:4] != request[27:4])) begin
      fail($sformatf("header fields of tag %h", tag));
    end
    if (hdr[31:28] != 4'(status)) begin
      fail($sformatf("status %0d for tag %h, expected %0d", hdr[31:28], tag, status));
    end
    if (hdr[3:0] != opcode) begin
      fail($sformatf("opcode %0d for tag %h", hdr[3:0], tag));
    end
    if (status == 0) begin
      good_order.push_back(tag);
      if (line != line_of_tag[tag]) begin
        fail($sformatf("line of tag %h", tag));
      end
    end else if (line != '0) begin
      fail("error answer with data");
    end
  endtask

  // helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if ((send_queue.size() == 0) && !flit_valid && !rsp_valid && !decode_valid && !table_valid
          && !egress_valid && (egress_queue.size() == 0)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic wait_both_up(input string name);
    int limit;
    limit = 0;
    while (!(link_up && (far_state == FAR_UP)) && (limit < 3000)) begin
      @(posedge clk);
      limit++;
    end
    if (!(link_up && (far_state == FAR_UP))) begin
      fail({name, ": link did not come up"});
    end else if (link_epoch != far_epoch) begin
      fail($sformatf("%s: epochs differ, %0d here, %0d far", name, link_epoch, far_epoch));
    end else begin
      $display("%s: up at epoch %0d after %0d cycles", name, link_epoch, limit);
    end
    wait_cycles(2 * far_init_period);
  endtask

  // a header with up to three slots of the current far epoch
  typedef struct {
    bit          is_read;
    bit          stale;
    logic [4:0]  id;
    logic [7:0]  domain;
  } slot_plan_t;

  task automatic send_group(input slot_plan_t plan [$], input bit corrupt_data = 0, input bit expect_good = 1);
    logic [332:0] slots;
    logic [511:0] lines [$];
    slots = '0;
    for (int s = 0; s < plan.size(); s++) begin
      logic [95:0] hdr;
      logic [7:0]  epoch;
      epoch = plan[s].stale ? far_epoch - 8'd1 : far_epoch;
      if (plan[s].is_read) begin
        int tag;
        logic [511:0] line;
        tag = int'(tag_of_id[plan[s].id]);
        hdr = request_hdr(OP_READ_RSP, 16'(tag), 8'h3C);
        for (int w = 0; w < 16; w++) begin
          line[32*w +: 32] = $urandom;
        end
        lines.push_back(line);
        if (!plan[s].stale) begin
          line_of_tag[tag] = line;
          status_of_tag[tag] = expect_good ? 0 : 1;
        end
        slots[111*s +: 111] = make_slot(epoch, {1'b0, plan[s].id}, hdr);
      end else begin
        hdr = request_hdr(OP_WRITE_CPL, 16'h0, plan[s].domain);
        slots[111*s +: 111] = make_slot(epoch, 6'd0, hdr);
        if (!plan[s].stale && expect_good) begin
          cpl_expected.push_back(plan[s].domain);
        end
      end
    end
    send_control(TYPE_HEADER, slots, far_epoch, 1'b0);
    for (int d = 0; d < lines.size(); d++) begin
      send_data(lines[d], corrupt_data && (d == lines.size() - 1));
    end
  endtask

  // checks
  task automatic expect_equal(input string name, input int actual, input int expected);
    if (actual != expected) begin
      fail($sformatf("%s = %0d, expected %0d", name, actual, expected));
    end else begin
      $display("  %s = %0d", name, actual);
    end
  endtask

  task automatic expect_answered(input string name);
    if (outstanding.size() != 0) begin
      fail($sformatf("%s: %0d reads not answered", name, outstanding.size()));
    end
  endtask

  // sequence
  initial begin
    logic [4:0]  ids [$];
    logic [15:0] tags [$];
    logic [4:0]  id;
    logic [15:0] tag;
    slot_plan_t  plan [$];
    int          start_cycle;
    int          start_reads;
    int          start_slots;
    int          baseline;
    int          start_errors;
    logic [95:0] answer;
    logic [7:0]  old_epoch;
    logic [7:0]  own;
    logic [332:0] slots;

    alloc_valid = 1'b0;
    alloc_hdr = '0;
    ctl_enable = 1'b1;
    ctl_link_reset = 1'b0;
    deskewed = 1'b1;
    lanes_locked = 8'hFF;
    lane_fault = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    reset = 1'b0;

    // 1. first init exchange, far end proposes the larger epoch
    $display("init exchange, far end larger");
    far_last = 8'd4;
    far_enter_init();
    wait_both_up("first exchange");
    expect_equal("link_epoch", int'(link_epoch), 5);
    expect_equal("slots_read after up", int'(slots_read), 0);

    // 2. good groups in order, completions, credit counts
    $display("good groups");
    ids.delete();
    for (int r = 0; r < 6; r++) begin
      allocate_read(id, tag);
      ids.push_back(id);
    end
    baseline = int'(slots_read);
    good_order.delete();
    plan = '{'{1, 0, ids[0], 0}, '{1, 0, ids[1], 0}, '{1, 0, ids[2], 0}};
    send_group(plan);
    plan = '{'{1, 0, ids[3], 0}, '{0, 0, 0, 8'h11}, '{1, 0, ids[4], 0}};
    send_group(plan);
    plan = '{'{0, 0, 0, 8'h22}, '{0, 0, 0, 8'h33}, '{1, 0, ids[5], 0}};
    send_group(plan);
    send_control(TYPE_CREDIT, '0, far_epoch, 1'b0);
    wait_idle();
    expect_answered("good groups");
    expect_equal("responses", responses_seen, 6);
    for (int r = 0; r < 6; r++) begin
      if ((r < good_order.size()) && (good_order[r] != int'(tag_of_id[ids[r]]))) begin
        fail("responses out of slot order");
      end
    end
    expect_equal("completions", cpl_seen, 3);
    expect_equal("slots_read advance", int'(slots_read) - baseline, 4 + 6);
    expect_equal("credit counts pending", expected_credits.size(), 0);
    expect_equal("crc_errors", int'(crc_errors), 0);

    // 3. back-pressure: top returns no credit, reading stops on full staging
    $display("response back-pressure");
    ids.delete();
    for (int r = 0; r < 9; r++) begin
      allocate_read(id, tag);
      ids.push_back(id);
    end
    hold_credits = 1;
    responses_seen = 0;
    start_reads = flits_read;
    for (int g = 0; g < 3; g++) begin
      plan = '{'{1, 0, ids[3*g], 0}, '{1, 0, ids[3*g+1], 0}, '{1, 0, ids[3*g+2], 0}};
      send_group(plan);
    end
    send_control(TYPE_CREDIT, '0, far_epoch, 1'b0);
    wait_cycles(300);
    expect_equal("beats while held", beats_out, RSP_CREDITS);
    // two responses out, three committed in staging, the next group's data waits
    expect_equal("flits read while held", flits_read - start_reads, 7);
    if (!(flit_valid && !flit_ready)) begin
      fail("reading did not stop");
    end
    hold_credits = 0;
    wait_idle();
    expect_answered("back-pressure");
    expect_equal("responses after release", responses_seen, 9);
    expect_equal("most beats outstanding", beats_max, RSP_CREDITS);

    // 4. crc error drops the group and takes the link down; its reads get
    //    one error answer each
    $display("crc error");
    ids.delete();
    for (int r = 0; r < 3; r++) begin
      allocate_read(id, tag);
      ids.push_back(id);
    end
    responses_seen = 0;
    baseline = int'(link_downs);
    plan = '{'{1, 0, ids[0], 0}, '{1, 0, ids[1], 0}, '{1, 0, ids[2], 0}};
    send_group(plan, 1, 0);
    send_control(TYPE_CREDIT, '0, far_epoch, 1'b0);
    void'(expected_credits.pop_back());
    wait_idle();
    expect_equal("crc_errors", int'(crc_errors), 1);
    expect_equal("link_downs", int'(link_downs) - baseline, 1);
    expect_equal("link_up", int'(link_up), 0);
    expect_equal("error answers", responses_seen, 3);
    expect_answered("crc error");

    // 5. both ends start again; far end restarts from its own last epoch and
    //    our init flits take longer to reach it, so this end acknowledges
    //    first and comes up on the init flit it receives
    $display("init exchange after the error");
    channel_delay = 150;
    far_enter_init();
    wait_both_up("second exchange");
    channel_delay = 20;
    expect_equal("link_epoch", int'(link_epoch), 6);

    // 6. stale slots of the old epoch are dropped and counted
    $display("stale slots");
    ids.delete();
    for (int r = 0; r < 2; r++) begin
      allocate_read(id, tag);
      ids.push_back(id);
    end
    responses_seen = 0;
    baseline = int'(dropped);
    plan = '{'{1, 1, 5'd31, 0}, '{0, 1, 0, 8'h44}, '{1, 0, ids[0], 0}};
    send_group(plan);
    plan = '{'{1, 0, ids[1], 0}, '{0, 1, 0, 8'h55}, '{0, 0, 0, 8'h66}};
    send_group(plan);
    send_control(TYPE_CREDIT, '0, far_epoch, 1'b0);
    wait_idle();
    expect_equal("dropped", int'(dropped) - baseline, 3);
    expect_equal("responses", responses_seen, 2);
    expect_equal("crc_errors", int'(crc_errors), 1);
    expect_equal("link_up", int'(link_up), 1);
    expect_answered("stale slots");

    // 7. link reset with reads outstanding and egress answers queued
    $display("link reset with reads outstanding");
    ids.delete();
    for (int r = 0; r < 12; r++) begin
      allocate_read(id, tag);
      status_of_tag[int'(tag)] = 1;
    end
    for (int e = 0; e < 4; e++) begin
      int etag;
      etag = int'(next_tag);
      next_tag++;
      // the egress queue hands over finished error responses
      answer = request_hdr(e[0] ? OP_WRITE_RSP : OP_READ_RSP, 16'(etag), 8'h3C);
      answer[31:28] = STATUS_LINK_DOWN;
      egress_queue.push_back(answer);
      if (e[0]) begin
        write_tag[etag] = 1;
      end
      status_of_tag[etag] = 1;
      outstanding[etag] = 1;
    end
    responses_seen = 0;
    credit_delay = 9;
    @(negedge clk);
    ctl_link_reset = 1'b1;
    @(negedge clk);
    ctl_link_reset = 1'b0;
    wait_idle();
    expect_equal("answers", responses_seen, 16);
    expect_answered("link reset");
    credit_delay = 3;
    wait_both_up("exchange after link reset");
    expect_equal("link_epoch", int'(link_epoch), 7);

    // 8. a tail init of the current epoch is ignored, then the far end
    //    restarts from core reset while this end is up
    $display("far end restart while up");
    baseline = int'(link_downs);
    start_slots = int'(slots_read);
    send_control(TYPE_INIT, '0, far_epoch, 1'b1);
    wait_idle();
    expect_equal("link_up after tail init", int'(link_up), 1);
    expect_equal("slots_read after tail init", int'(slots_read) - start_slots, 0);
    far_last = 8'd0;
    far_enter_init();
    wait_both_up("restart exchange");
    expect_equal("link_downs", int'(link_downs) - baseline, 1);
    expect_equal("link_epoch", int'(link_epoch), 8);

    // 9. protocol error: a data flit no slot announced
    $display("protocol error");
    baseline = int'(crc_errors);
    send_data({16{32'hDEAD_0001}});
    wait_idle();
    expect_equal("crc_errors", int'(crc_errors) - baseline, 1);
    expect_equal("link_up", int'(link_up), 0);
    far_last = 8'd8;
    far_enter_init();
    wait_both_up("exchange after protocol error");

    // a flit with mixed sync headers, data on lane 0
    baseline = int'(crc_errors);
    begin
      flit_t mixed;
      mixed.control = 8'h80;
      mixed.data = {16{32'h0BAD_0002}};
      send_queue.push_back(mixed);
    end
    wait_idle();
    expect_equal("crc_errors after mixed flit", int'(crc_errors) - baseline, 1);
    expect_equal("link_up", int'(link_up), 0);
    far_last = 8'd9;
    far_enter_init();
    wait_both_up("exchange after mixed flit");

    // a read response for an identifier the table does not hold
    baseline = int'(crc_errors);
    plan = '{'{1, 0, 5'd30, 0}};
    tag_of_id[30] = 16'hFFFF;
    send_group(plan, 0, 0);
    status_of_tag.delete(int'(16'hFFFF));
    wait_idle();
    expect_equal("crc_errors after unknown identifier", int'(crc_errors) - baseline, 1);
    expect_equal("link_up", int'(link_up), 0);
    void'(expected_credits.pop_back());
    far_last = 8'd10;
    far_enter_init();
    wait_both_up("exchange after unknown identifier");

    // 10. restarts while initialising; the far end stays silent and its
    //     flits are sent by hand
    $display("restarts while initialising");
    far_state = FAR_DOWN;
    old_epoch = link_epoch;
    @(negedge clk);
    ctl_link_reset = 1'b1;
    @(negedge clk);
    ctl_link_reset = 1'b0;
    wait_idle();
    expect_equal("link_init", int'(link_init), 1);
    expect_equal("proposal", int'(proposal), int'(old_epoch) + 1);
    baseline = int'(link_downs);
    start_errors = int'(crc_errors);

    // old traffic is dropped, and a bad crc after data flits is not
    // checked, since its chain may have begun before this end went down
    send_control(TYPE_CREDIT, '0, old_epoch, 1'b0);
    void'(expected_credits.pop_back());
    send_data({16{32'h0BAD_0003}});
    send_control(TYPE_CREDIT, '0, old_epoch, 1'b0, 1'b1);
    void'(expected_credits.pop_back());
    wait_idle();
    expect_equal("restarts on old traffic", int'(link_downs) - baseline, 0);
    expect_equal("proposal after old traffic", int'(proposal), int'(old_epoch) + 1);

    // a bad crc straight after a control flit restarts, and the restart
    // counts the proposal as used
    send_control(TYPE_CREDIT, '0, old_epoch, 1'b0);
    void'(expected_credits.pop_back());
    send_control(TYPE_CREDIT, '0, old_epoch, 1'b0, 1'b1);
    void'(expected_credits.pop_back());
    wait_idle();
    expect_equal("restarts on a bad credit flit", int'(link_downs) - baseline, 1);
    expect_equal("crc_errors on a bad credit flit", int'(crc_errors) - start_errors, 1);
    expect_equal("proposal after the restart", int'(proposal), int'(old_epoch) + 2);
    expect_equal("link_init after the restart", int'(link_init), 1);

    // so does an init flit with a bad crc
    send_control(TYPE_INIT, '0, 8'd1, 1'b0, 1'b1);
    wait_idle();
    expect_equal("restarts on a bad init flit", int'(link_downs) - baseline, 2);
    expect_equal("crc_errors on a bad init flit", int'(crc_errors) - start_errors, 2);
    expect_equal("proposal after a bad init flit", int'(proposal), int'(old_epoch) + 3);

    // a credit flit of the own proposal restarts after an init flit has set
    // the acknowledge, and the next init flit goes out without it
    send_control(TYPE_INIT, '0, 8'd1, 1'b0);
    wait_idle();
    while (!proposal_ack) begin
      @(posedge clk);
    end
    own = proposal;
    send_control(TYPE_CREDIT, '0, own, 1'b0);
    void'(expected_credits.pop_back());
    start_cycle = cycle;
    while (!init_restart && (cycle - start_cycle < 400)) begin
      @(posedge clk);
    end
    if (!init_restart) begin
      fail("no restart on a credit flit of the own proposal");
    end
    wait_cycles(3);
    repeat (our_init_period + scheduler_latency) begin
      @(negedge clk);
      if (proposal_ack) begin
        fail("acknowledge offered again after the restart");
      end
    end
    expect_equal("restarts on an own credit flit", int'(link_downs) - baseline, 3);
    expect_equal("proposal after an own credit flit", int'(proposal), int'(own) + 1);

    // and so does a header flit of the own proposal
    own = proposal;
    slots = '0;
    slots[110:0] = make_slot(own, 6'd0, request_hdr(OP_WRITE_CPL, 16'h0, 8'h77));
    send_control(TYPE_HEADER, slots, own, 1'b0);
    void'(expected_credits.pop_back());
    wait_idle();
    expect_equal("restarts on an own header flit", int'(link_downs) - baseline, 4);
    expect_equal("proposal after an own header flit", int'(proposal), int'(own) + 1);
    expect_equal("crc_errors after the own flits", int'(crc_errors) - start_errors, 2);

    // the exchange ends on this end's proposal
    own = proposal;
    far_last = 8'd0;
    far_enter_init();
    wait_both_up("exchange after the restarts");
    expect_equal("link_epoch", int'(link_epoch), int'(own));

    // 11. read rate with flits offered one a cycle
    $display("read rate");
    responses_seen = 0;
    credit_delay = 2;
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      for (int r = 0; r < 24; r++) begin
        allocate_read(id, tag);
        ids.push_back(id);
      end
      wait_cycles(4);
      start_cycle = cycle;
      start_reads = flits_read;
      start_slots = int'(slots_read);
      for (int g = 0; g < 8; g++) begin
        plan = '{'{1, 0, ids[3*g], 0}, '{1, 0, ids[3*g+1], 0}, '{1, 0, ids[3*g+2], 0}};
        send_group(plan);
      end
      send_control(TYPE_CREDIT, '0, far_epoch, 1'b0);
      while (send_queue.size() != 0 || flit_valid) begin
        @(posedge clk);
      end
      $display("  round %0d: %0d flits in %0d cycles, %.2f cycles per flit",
               round, flits_read - start_reads, cycle - start_cycle,
               real'(cycle - start_cycle) / real'(flits_read - start_reads));
      if (real'(cycle - start_cycle) / real'(flits_read - start_reads) > 3.72) begin
        fail("read rate below one flit in 3.72 cycles");
      end
      wait_idle();
    end
    expect_answered("read rate");
    expect_equal("responses", responses_seen, 96);

    // the same with a six-cycle credit return, reported only
    credit_delay = 6;
    ids.delete();
    for (int r = 0; r < 24; r++) begin
      allocate_read(id, tag);
      ids.push_back(id);
    end
    wait_cycles(4);
    start_cycle = cycle;
    start_reads = flits_read;
    for (int g = 0; g < 8; g++) begin
      plan = '{'{1, 0, ids[3*g], 0}, '{1, 0, ids[3*g+1], 0}, '{1, 0, ids[3*g+2], 0}};
      send_group(plan);
    end
    send_control(TYPE_CREDIT, '0, far_epoch, 1'b0);
    while (send_queue.size() != 0 || flit_valid) begin
      @(posedge clk);
    end
    $display("  credit delay 6: %0d flits in %0d cycles, %.2f cycles per flit",
             flits_read - start_reads, cycle - start_cycle,
             real'(cycle - start_cycle) / real'(flits_read - start_reads));
    wait_idle();
    expect_answered("slow credits");

    $display("up by receive %0d, up by send %0d", up_by_receive, up_by_send);
    if ((up_by_receive == 0) || (up_by_send == 0)) begin
      fail("both ways of coming up were not seen");
    end
    expect_equal("credit counts pending", expected_credits.size(), 0);
    expect_equal("completions pending", cpl_expected.size(), 0);

    if (failures != 0) begin
      $display("RESULT: FAIL, %0d failures", failures);
      $fatal(1, "link unit bench failed");
    end
    $display("RESULT: PASS in %0d cycles", cycle);
    $finish;
  end

  initial begin
    #2000000;
    $display("RESULT: FAIL, time-out");
    $fatal(1, "time-out");
  end

endmodule
