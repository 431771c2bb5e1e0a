`timescale 1ps/1fs

module tx_path_tb;
  import d2d_pkg::*;

  localparam int D = LANE_BUFFER_DEPTH;
  localparam int MAX_REQUESTS = 16384;
  localparam int MARKER_SETTING = 200;
  localparam real TX_PERIOD = 2560.0;

  // clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial begin
    forever #344.8275 core_clk = !core_clk;
  end

  initial begin
    #777.0;
    forever #1280.0 tx_clk = !tx_clk;
  end

  logic         core_reset;
  logic         tx_reset;
  logic         fifo_core_reset;
  logic         scan_en;
  logic         egress_valid;
  logic [95:0]  egress_hdr;
  logic [511:0] egress_data;
  logic         egress_credit_hdr;
  logic         egress_credit_line;
  logic         egress_credit_stage;
  logic         link_up;
  logic         link_init;
  logic [7:0]   link_epoch;
  logic [7:0]   proposal;
  logic         proposal_ack;
  logic         init_sent;
  logic         init_sent_ack;
  logic         credit_count_valid;
  logic [7:0]   credit_count;
  logic [7:0]   slots_read;
  logic         alloc_valid;
  logic [95:0]  alloc_hdr;
  logic         alloc_ready;
  logic [4:0]   alloc_id;
  logic         answer_valid;
  logic [95:0]  answer_hdr;
  logic         answer_ready;
  logic [11:0]  marker_interval;
  logic         crc_inject;
  logic [4:0]   credits_held;
  logic [527:0] tx_data;


  // inputs change 1 ps after the edge that the bench drives them on
  logic         core_reset_pin;
  logic         tx_reset_pin;
  logic         fifo_core_reset_pin;
  logic         scan_en_pin;
  logic         egress_valid_pin;
  logic [95:0]  egress_hdr_pin;
  logic [511:0] egress_data_pin;
  logic         link_up_pin;
  logic         link_init_pin;
  logic [7:0]   link_epoch_pin;
  logic [7:0]   proposal_pin;
  logic         proposal_ack_pin;
  logic         credit_count_valid_pin;
  logic [7:0]   credit_count_pin;
  logic [7:0]   slots_read_pin;
  logic         alloc_ready_pin;
  logic [4:0]   alloc_id_pin;
  logic         answer_ready_pin;
  logic [11:0]  marker_interval_pin;
  logic         crc_inject_pin;
  assign #1 core_reset_pin = core_reset;
  assign #1 tx_reset_pin = tx_reset;
  assign #1 fifo_core_reset_pin = fifo_core_reset;
  assign #1 scan_en_pin = scan_en;
  assign #1 egress_valid_pin = egress_valid;
  assign #1 egress_hdr_pin = egress_hdr;
  assign #1 egress_data_pin = egress_data;
  assign #1 link_up_pin = link_up;
  assign #1 link_init_pin = link_init;
  assign #1 link_epoch_pin = link_epoch;
  assign #1 proposal_pin = proposal;
  assign #1 proposal_ack_pin = proposal_ack;
  assign #1 credit_count_valid_pin = credit_count_valid;
  assign #1 credit_count_pin = credit_count;
  assign #1 slots_read_pin = slots_read;
  assign #1 alloc_ready_pin = alloc_ready;
  assign #1 alloc_id_pin = alloc_id;
  assign #1 answer_ready_pin = answer_ready;
  assign #1 marker_interval_pin = marker_interval;
  assign #1 crc_inject_pin = crc_inject;

  tx_path dut (
    .core_clk(core_clk),
    .core_reset(core_reset_pin),
    .tx_clk(tx_clk),
    .tx_reset(tx_reset_pin),
    .fifo_core_reset(fifo_core_reset_pin),
    .scan_en(scan_en_pin),
    .egress_valid(egress_valid_pin),
    .egress_hdr(egress_hdr_pin),
    .egress_data(egress_data_pin),
    .egress_credit_hdr(egress_credit_hdr),
    .egress_credit_line(egress_credit_line),
    .egress_credit_stage(egress_credit_stage),
    .link_up(link_up_pin),
    .link_init(link_init_pin),
    .link_epoch(link_epoch_pin),
    .proposal(proposal_pin),
    .proposal_ack(proposal_ack_pin),
    .init_sent(init_sent),
    .init_sent_ack(init_sent_ack),
    .credit_count_valid(credit_count_valid_pin),
    .credit_count(credit_count_pin),
    .slots_read(slots_read_pin),
    .alloc_valid(alloc_valid),
    .alloc_hdr(alloc_hdr),
    .alloc_ready(alloc_ready_pin),
    .alloc_id(alloc_id_pin),
    .answer_valid(answer_valid),
    .answer_hdr(answer_hdr),
    .answer_ready(answer_ready_pin),
    .marker_interval(marker_interval_pin),
    .crc_inject(crc_inject_pin),
    .credits_held(credits_held),
    .tx_data(tx_data)
  );

  // error log
  int errors = 0;
  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endfunction

  function automatic void check(input string name, input bit ok, input string detail);
    if (ok) begin
      checks_passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      checks_failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // requests
  logic [95:0]  request_hdr [MAX_REQUESTS];
  logic [511:0] request_data [MAX_REQUESTS];
  bit           request_write [MAX_REQUESTS];
  bit           request_down [MAX_REQUESTS];
  int           request_sent [MAX_REQUESTS];
  int           request_answered [MAX_REQUESTS];
  int           request_allocated [MAX_REQUESTS];
  int           request_id [MAX_REQUESTS];
  longint       request_time [MAX_REQUESTS];
  int           request_count = 0;

  // top: credits and the egress bus
  int  hdr_credits;
  int  line_credits;
  int  stage_credits;
  int  traffic_budget = 0;
  int  traffic_percent = 0;
  int  write_percent = 50;
  int  forced_kind = -1;
  longint core_cycle = 0;

  function automatic logic [95:0] make_header(input int index, input bit write);
    logic [95:0] header;
    header[3:0] = write ? OP_WRITE : OP_READ;
    header[11:4] = 8'($urandom);
    header[27:12] = 16'(index);
    header[31:28] = STATUS_GOOD;
    header[89:32] = {26'($urandom), $urandom};
    header[95:90] = 6'($urandom);
    return header;
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_reset) begin
      hdr_credits = HDR_CREDITS;
      line_credits = LINE_CREDITS;
      stage_credits = STAGE_CREDITS;
      egress_valid <= 1'b0;
    end else begin
      hdr_credits += int'(egress_credit_hdr);
      line_credits += int'(egress_credit_line);
      stage_credits += int'(egress_credit_stage);
      if (hdr_credits > HDR_CREDITS || line_credits > LINE_CREDITS || stage_credits > STAGE_CREDITS) begin
        fail($sformatf("credit returned beyond the initial count: hdr %0d line %0d stage %0d", hdr_credits, line_credits, stage_credits));
      end
      egress_valid <= 1'b0;
      if (traffic_budget > 0 && request_count < MAX_REQUESTS && $urandom_range(99) < traffic_percent) begin
        bit write;
        write = (forced_kind >= 0) ? bit'(forced_kind) : ($urandom_range(99) < write_percent);
        if (hdr_credits > 0 && (!write || (line_credits > 0 && stage_credits > 0))) begin
          request_hdr[request_count] = make_header(request_count, write);
          request_data[request_count] = {16{$urandom}};
          request_write[request_count] = write;
          request_time[request_count] = core_cycle + 1;
          egress_valid <= 1'b1;
          egress_hdr <= request_hdr[request_count];
          egress_data <= write ? request_data[request_count] : {16{$urandom}};
          hdr_credits--;
          if (write) begin
            line_credits--;
            stage_credits--;
          end
          request_count++;
          traffic_budget--;
        end
      end
    end
  end

  // link state as the partition saw it when the request arrived
  always @(posedge core_clk) begin
    if (!core_reset && egress_valid) begin
      request_down[egress_hdr[27:12]] = !link_up;
    end
  end

  // read table
  bit [31:0] id_busy = '0;
  int        id_limit = 32;
  longint    release_due [$];
  int        release_id [$];
  int        read_release_latency = 40;
  bit        table_clear = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      alloc_ready <= 1'b0;
      alloc_id <= '0;
      id_busy = '0;
    end else begin
      if (alloc_valid && alloc_ready) begin
        int tag;
        tag = int'(alloc_hdr[27:12]);
        if (id_busy[alloc_id]) begin
          fail($sformatf("read identifier %0d allocated twice", alloc_id));
        end
        if (tag >= request_count || request_write[tag] || alloc_hdr != request_hdr[tag] || request_allocated[tag] != 0) begin
          fail($sformatf("bad read table entry for tag %0d", tag));
        end else begin
          request_allocated[tag]++;
          request_id[tag] = int'(alloc_id);
        end
        id_busy[alloc_id] = 1'b1;
      end
      while (release_due.size() > 0 && release_due[0] <= core_cycle) begin
        id_busy[release_id[0]] = 1'b0;
        void'(release_due.pop_front());
        void'(release_id.pop_front());
      end
      if (table_clear) begin
        id_busy = '0;
        release_due.delete();
        release_id.delete();
      end
      alloc_ready <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (i < id_limit && !id_busy[i]) begin
          alloc_ready <= 1'b1;
          alloc_id <= 5'(i);
          break;
        end
      end
    end
  end

  // error answers
  int answer_ready_percent = 100;
  int answers = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      answer_ready <= 1'b0;
    end else begin
      if (answer_valid && answer_ready) begin
        int tag;
        logic [95:0] expected;
        tag = int'(answer_hdr[27:12]);
        if (tag >= request_count) begin
          fail($sformatf("answer for unknown tag %0d", tag));
        end else begin
          expected = request_hdr[tag];
          expected[3:0] = request_write[tag] ? OP_WRITE_RSP : OP_READ_RSP;
          expected[31:28] = STATUS_LINK_DOWN;
          if (answer_hdr != expected) begin
            fail($sformatf("answer header for tag %0d is %h, expected %h", tag, answer_hdr, expected));
          end
          request_answered[tag]++;
          answers++;
        end
      end
      answer_ready <= ($urandom_range(99) < answer_ready_percent);
    end
  end

  // far end: lane buffer of D + 1 entries, read by its core, credits returned later
  int  far_arrivals = 0;
  int  far_reads = 0;
  int  far_read_percent = 100;
  bit  far_automatic = 1'b1;
  int  return_latency = 6;
  int  return_percent = 100;
  int  delivered = 0;
  int  return_line [$];
  longint credit_delivery_time = 0;
  bit     manual_pending = 1'b0;

  task automatic far_reset();
    far_arrivals = 0;
    far_reads = 0;
    delivered = 0;
    return_line.delete();
  endtask

  always @(posedge core_clk) begin
    credit_count_valid <= 1'b0;
    if (core_reset) begin
      credit_count <= '0;
    end else if (manual_pending) begin
      credit_count_valid <= 1'b1;
      credit_count <= 8'(delivered);
      manual_pending = 1'b0;
      credit_delivery_time = $time + longint'(689.655);
    end else if (far_automatic) begin
      if (far_arrivals > far_reads && $urandom_range(99) < far_read_percent) begin
        far_reads++;
      end
      return_line.push_back(far_reads);
      if (return_line.size() > return_latency) begin
        int value;
        value = return_line.pop_front();
        if (value != delivered && $urandom_range(99) < return_percent) begin
          credit_count_valid <= 1'b1;
          credit_count <= 8'(value);
          delivered = value;
        end
      end
    end
  end

  task automatic deliver_credits(input int count);
    @(posedge core_clk);
    far_reads = count;
    delivered = count;
    manual_pending = 1'b1;
    wait_core(2);
  endtask

  // this end's receive side reading slots
  int slots_read_percent = 0;
  int slots_read_total = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      slots_read <= '0;
    end else if (link_up && $urandom_range(99) < slots_read_percent) begin
      slots_read <= slots_read + 8'd1;
      slots_read_total++;
    end
  end

  // fifo write times and init reports
  longint fifo_write_times [$];
  int     init_sent_count = 0;
  int     init_reports [$];
  int     written_proposal = 0;
  int     fifo_writes = 0;
  int     init_sent_ack_count = 0;
  longint first_fifo_write_after = -1;
  longint watch_fifo_from = -1;

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (dut.u_tx_scheduler.fifo_write) begin
        fifo_write_times.push_back($time);
        if (watch_fifo_from >= 0 && first_fifo_write_after < 0) begin
          first_fifo_write_after = core_cycle - watch_fifo_from;
        end
      end
      init_sent_count += int'(init_sent);
      if (init_sent) begin
        init_reports.push_back(init_sent_ack ? written_proposal : -1);
      end
      if (dut.u_tx_scheduler.fifo_write) begin
        logic [2:0] read_seen;
        written_proposal = int'(proposal_pin);
        read_seen = dut.u_tx_fifo.read_gray_synced;
        read_seen[1] = read_seen[1] ^ read_seen[2];
        read_seen[0] = read_seen[0] ^ read_seen[1];
        if (3'(fifo_writes - int'(read_seen)) >= 3'd3) begin
          fail("fifo written while the writer sees three flits in it");
        end
        fifo_writes++;
      end
      if (init_sent && link_up && $time - up_time > longint'(10.0 * 689.655)) begin
        fail("init flit written into the fifo while the link is up");
      end
      init_sent_ack_count += int'(init_sent && init_sent_ack);
    end
  end

  // reference receiver
  function automatic logic [31:0] crc_update(input logic [31:0] crc_in, input logic [511:0] data);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 511; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  logic [57:0] descrambler_state [8];
  logic [31:0] crc_accumulator = CRC_INIT;
  logic [63:0] last_idle = '0;
  bit          idle_seen = 1'b0;
  longint      slot_index = 0;
  longint      last_marker_slot = -1;
  int          data_expected [$];
  int          last_sent_tag = -1;
  int          pin_flits_up = 0;
  int          last_credit_field = 0;
  int          crc_errors = 0;
  int          init_flits = 0;
  int          init_flits_acked = 0;
  int          header_flits = 0;
  int          credit_flits = 0;
  int          data_flits = 0;
  int          markers = 0;
  int          idles = 0;
  int          credit_violations = 0;
  int          extra_entry_uses = 0;
  int          max_outstanding = 0;
  bit          pin_up = 1'b0;
  int          flits_after_down = 0;
  int          down_events = 0;
  logic [7:0]  pin_epoch = '0;
  longint      up_time = 0;
  bit          last_written_data = 1'b0;
  logic [7:0]  proposal_history [8];
  logic        ack_history [8];
  longint      last_init_slot = -1;
  int          init_spacing_min = 1000000;
  int          init_spacing_max = 0;
  longint      last_data_slot = -1;
  int          close_gap_max = 0;
  bit          watch_close = 1'b0;
  longint      last_header_pin_time = 0;
  longint      last_credit_pin_time = 0;
  longint      pin_latency_min = 64'h7fffffff;
  longint      pin_latency_max = 0;
  longint      pin_latency_sum = 0;
  int          pin_latency_count = 0;
  bit          measure_window = 1'b0;
  int          window_written = 0;
  int          window_idles = 0;
  int          window_markers = 0;
  int          corrupt_at = -1;
  int          written_total = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      descrambler_state[k] = '1;
    end
  end

  function automatic logic [63:0] descramble(input int lane, input logic [63:0] payload);
    logic [63:0] result;
    logic [57:0] state;
    state = descrambler_state[lane];
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], payload[i]};
    end
    descrambler_state[lane] = state;
    return result;
  endfunction

  task automatic receive_control(input logic [511:0] vector, input longint pin_time);
    logic [7:0]   flit_type;
    logic [447:0] content;
    logic [511:0] zeroed;
    logic [31:0]  expected_crc;
    int           writes;
    int           valid_slots;
    bit           gap;
    int           credit_field;
    bit           is_init;

    flit_type = vector[7:0];
    for (int k = 0; k < 8; k++) begin
      if (vector[64*k +: 8] != flit_type) begin
        fail("type bytes differ across lanes");
      end
      content[56*k +: 56] = vector[64*k+8 +: 56];
    end
    is_init = (flit_type == TYPE_INIT);

    zeroed = vector;
    zeroed[511:480] = '0;
    expected_crc = crc_update(is_init ? CRC_INIT : crc_accumulator, zeroed);
    if (expected_crc != vector[511:480]) begin
      crc_errors++;
      $display("NOTE %0.3f ns: crc mismatch on control flit type %h", $realtime / 1000.0, flit_type);
    end
    crc_accumulator = CRC_INIT;
    if (content[415:350] != '0) begin
      fail("nonzero reserved content bits");
    end

    if (is_init) begin
      init_flits++;
      init_flits_acked += int'(content[CONTENT_ACK_BIT]);
      if (last_init_slot >= 0) begin
        int spacing;
        spacing = int'(slot_index - last_init_slot);
        init_spacing_min = (spacing < init_spacing_min) ? spacing : init_spacing_min;
        init_spacing_max = (spacing > init_spacing_max) ? spacing : init_spacing_max;
      end
      last_init_slot = slot_index;
      data_expected.delete();
      if (pin_up && !link_up) begin
        pin_up = 1'b0;
      end
      if (link_up && $time - up_time > longint'(12.0 * TX_PERIOD)) begin
        fail("init flit while the link is up");
      end
      begin
        bit known;
        known = 1'b0;
        for (int h = 0; h < 8; h++) begin
          known |= (content[CONTENT_EPOCH_LSB +: 8] == proposal_history[h] && content[CONTENT_ACK_BIT] == ack_history[h]);
        end
        if (!known) begin
          fail($sformatf("init flit carries proposal %h ack %b", content[CONTENT_EPOCH_LSB +: 8], content[CONTENT_ACK_BIT]));
        end
      end
      if (init_reports.size() == 0) begin
        fail("init flit at the pin with no init_sent");
      end else begin
        int report;
        report = init_reports.pop_front();
        if (report >= 0 && (!content[CONTENT_ACK_BIT] || int'(content[CONTENT_EPOCH_LSB +: 8]) != report)) begin
          fail($sformatf("init_sent_ack for proposal %h, but the flit carried %h ack %b", report, content[CONTENT_EPOCH_LSB +: 8], content[CONTENT_ACK_BIT]));
        end
      end
      if (content[332:0] != '0 || content[CONTENT_CREDIT_LSB +: 8] != '0) begin
        fail("init flit with slots or credit count");
      end
      return;
    end

    if (flit_type != TYPE_HEADER && flit_type != TYPE_CREDIT) begin
      fail($sformatf("unknown control flit type %h", flit_type));
      return;
    end
    if (!pin_up) begin
      fail("header or credit flit while the link is down");
      return;
    end
    if (!link_up) begin
      flits_after_down++;
    end
    if (data_expected.size() != 0) begin
      fail("control flit where a data flit is due");
      data_expected.delete();
    end
    if (content[CONTENT_EPOCH_LSB +: 8] != pin_epoch) begin
      fail("wrong epoch in header or credit flit");
    end
    if (content[CONTENT_ACK_BIT]) begin
      fail("acknowledge set outside an init flit");
    end

    credit_field = int'(content[CONTENT_CREDIT_LSB +: 8]);
    if (8'(credit_field - last_credit_field) > 8'd127) begin
      fail("credit count went backwards");
    end

    writes = 0;
    valid_slots = 0;
    gap = 1'b0;
    for (int j = 0; j < 3; j++) begin
      logic [110:0] slot;
      slot = content[SLOT_BITS*j +: SLOT_BITS];
      if (!slot[0]) begin
        gap = 1'b1;
        if (slot != '0) begin
          fail("invalid slot not zero");
        end
      end else begin
        int tag;
        logic [95:0] header;
        if (gap) begin
          fail("valid slots not packed from slot 0");
        end
        valid_slots++;
        header = slot[110:15];
        tag = int'(header[27:12]);
        if (slot[8:1] != pin_epoch) begin
          fail("slot epoch is not the link epoch");
        end
        if (tag >= request_count || header != request_hdr[tag]) begin
          fail($sformatf("slot header %h not a request", header));
        end else begin
          if (tag <= last_sent_tag) begin
            fail($sformatf("request %0d out of order after %0d", tag, last_sent_tag));
          end
          last_sent_tag = tag;
          request_sent[tag]++;
          if (request_write[tag]) begin
            writes++;
            data_expected.push_back(tag);
            if (slot[14:9] != '0) begin
              fail("write slot with a read identifier");
            end
          end else begin
            if (request_allocated[tag] != 1 || slot[14:9] != 6'(request_id[tag])) begin
              fail($sformatf("read %0d sent with identifier %0d, table gave %0d", tag, slot[14:9], request_id[tag]));
            end else if (link_up) begin
              release_due.push_back(core_cycle + read_release_latency);
              release_id.push_back(request_id[tag]);
            end
          end
        end
      end
    end

    if (flit_type == TYPE_HEADER) begin
      header_flits++;
      last_header_pin_time = pin_time;
      if (valid_slots == 0) begin
        fail("header flit with no slot");
      end
    end else begin
      credit_flits++;
      last_credit_pin_time = pin_time;
      if (valid_slots != 0) begin
        fail("credit flit with a slot");
      end
      if (!last_written_data && 8'(credit_field - last_credit_field) == 8'd0) begin
        fail("credit flit that neither closes a group nor returns a credit");
      end
    end

    if (watch_close) begin
      int gap_slots;
      gap_slots = int'(slot_index - last_data_slot);
      close_gap_max = (gap_slots > close_gap_max) ? gap_slots : close_gap_max;
      watch_close = 1'b0;
    end

    if (link_up) begin
      int outstanding_before;
      outstanding_before = pin_flits_up - delivered;
      if (flit_type == TYPE_HEADER && outstanding_before + 1 > D) begin
        credit_violations++;
        fail($sformatf("header flit with %0d writes sent at outstanding %0d", writes, outstanding_before));
      end
      if (outstanding_before + 1 > D + 1) begin
        credit_violations++;
        fail($sformatf("flit sent at outstanding %0d", outstanding_before));
      end
      if (outstanding_before + 1 == D + 1) begin
        extra_entry_uses++;
        if (flit_type != TYPE_CREDIT || 8'(credit_field - last_credit_field) < 8'd2) begin
          credit_violations++;
          fail("extra entry taken by a flit that is not a credit flit returning two or more");
        end
      end
      count_far_arrival();
    end
    last_credit_field = credit_field;
    last_written_data = 1'b0;
  endtask

  task automatic count_far_arrival();
    pin_flits_up++;
    far_arrivals++;
    if (pin_flits_up - delivered > max_outstanding) begin
      max_outstanding = pin_flits_up - delivered;
    end
    if (far_arrivals - far_reads > D + 1) begin
      credit_violations++;
      fail($sformatf("far lane buffer overrun: %0d entries", far_arrivals - far_reads));
    end
  endtask

  task automatic receive_slot(input logic [527:0] word);
    logic [1:0]   sync [8];
    logic [63:0]  payload [8];
    logic [511:0] vector;
    bit           all_data;
    bit           all_control;
    longint       pin_time;

    pin_time = $time - longint'(TX_PERIOD);
    for (int k = 0; k < 8; k++) begin
      sync[k] = word[66*k +: 2];
      payload[k] = word[66*k+2 +: 64];
    end

    if (sync[0] == SYNC_CONTROL && (payload[0] == IDLE_PAYLOAD || payload[0] == ~IDLE_PAYLOAD || payload[0] == MARKER_PAYLOAD)) begin
      for (int k = 1; k < 8; k++) begin
        if (sync[k] != sync[0] || payload[k] != payload[0]) begin
          fail("idle or marker not on all lanes");
        end
      end
      if (payload[0] == MARKER_PAYLOAD) begin
        markers++;
        if (measure_window) begin
          window_markers++;
        end
        if (last_marker_slot >= 0 && slot_index - last_marker_slot != longint'(MARKER_SETTING)) begin
          fail($sformatf("marker spacing %0d", slot_index - last_marker_slot));
        end
        last_marker_slot = slot_index;
      end else begin
        idles++;
        if (measure_window) begin
          window_idles++;
        end
        if (idle_seen && payload[0] != ~last_idle) begin
          fail("idles do not alternate");
        end
        idle_seen = 1'b1;
        last_idle = payload[0];
      end
      slot_index++;
      return;
    end

    written_total++;
    if (measure_window) begin
      window_written++;
    end
    if (fifo_write_times.size() == 0) begin
      fail("written flit with no fifo write");
    end else begin
      longint latency;
      latency = pin_time - fifo_write_times.pop_front();
      pin_latency_min = (latency < pin_latency_min) ? latency : pin_latency_min;
      pin_latency_max = (latency > pin_latency_max) ? latency : pin_latency_max;
      pin_latency_sum += latency;
      pin_latency_count++;
    end

    all_data = 1'b1;
    all_control = 1'b1;
    for (int k = 0; k < 8; k++) begin
      all_data &= (sync[k] == SYNC_DATA);
      all_control &= (sync[k] == SYNC_CONTROL);
      vector[64*k +: 64] = descramble(k, payload[k]);
    end

    if (all_data) begin
      data_flits++;
      crc_accumulator = crc_update(crc_accumulator, vector);
      if (!pin_up) begin
        fail("data flit while the link is down");
      end else if (data_expected.size() == 0) begin
        fail("data flit that no slot announced");
      end else begin
        int tag;
        tag = data_expected.pop_front();
        if (vector != request_data[tag]) begin
          fail($sformatf("data flit of request %0d differs", tag));
        end
        if (link_up) begin
          int outstanding_before;
          outstanding_before = pin_flits_up - delivered;
          if (outstanding_before + 1 > D) begin
            credit_violations++;
            fail($sformatf("data flit sent at outstanding %0d", outstanding_before));
          end
          count_far_arrival();
        end else begin
          flits_after_down++;
        end
      end
      last_data_slot = slot_index;
      last_written_data = 1'b1;
    end else if (all_control) begin
      receive_control(vector, pin_time);
    end else begin
      fail("mixed sync headers in one flit");
    end
    slot_index++;
  endtask

  // tx_data seen at an edge was made at the edge before, which must be out of reset
  bit reset_at_previous_edge = 1'b1;

  always @(posedge tx_clk) begin
    reset_at_previous_edge <= tx_reset_pin;
    if (!reset_at_previous_edge) begin
      logic [527:0] word;
      word = tx_data;
      if (corrupt_at >= 0 && written_total >= corrupt_at && tx_data[1:0] == SYNC_DATA) begin
        word[66*3 + 20] = !word[66*3 + 20];
        corrupt_at = -1;
      end
      receive_slot(word);
    end
  end

  // sequence helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_slots(input int slots);
    repeat (slots) @(posedge tx_clk);
  endtask

  task automatic send_one(input bit write);
    int count_before;
    count_before = request_count;
    forced_kind = int'(write);
    traffic_percent = 100;
    traffic_budget = 1;
    while (request_count == count_before) begin
      @(posedge core_clk);
    end
    traffic_budget = 0;
    forced_kind = -1;
  endtask

  task automatic wait_quiet(input int limit_cycles);
    int idle_cycles;
    idle_cycles = 0;
    for (int i = 0; i < limit_cycles && idle_cycles < 200; i++) begin
      @(posedge core_clk);
      if (traffic_budget == 0 && !egress_valid && !answer_valid && dut.u_egress_queue.count == '0 && !dut.u_tx_scheduler.flit_valid) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
    end
  endtask

  task automatic set_proposal(input logic [7:0] value, input logic ack);
    @(posedge core_clk);
    for (int h = 7; h > 0; h--) begin
      proposal_history[h] = proposal_history[h-1];
      ack_history[h] = ack_history[h-1];
    end
    proposal_history[0] = value;
    ack_history[0] = ack;
    proposal <= value;
    proposal_ack <= ack;
  endtask

  task automatic bring_up(input logic [7:0] epoch, input int init_hold);
    @(posedge core_clk);
    far_reset();
    pin_flits_up = 0;
    last_credit_field = 0;
    pin_epoch = epoch;
    pin_up = 1'b1;
    slots_read <= '0;
    credit_count <= '0;
    link_epoch <= epoch;
    link_up <= 1'b1;
    @(posedge core_clk);
    up_time = $time;
    wait_core(init_hold);
    link_init <= 1'b0;
    set_proposal(epoch + 8'd1, 1'b0);
  endtask

  task automatic take_down();
    @(posedge core_clk);
    link_up <= 1'b0;
    down_events++;
    table_clear = 1'b1;
    @(posedge core_clk);
    table_clear = 1'b0;
  endtask

  int phase_errors;

  initial begin
    int seed;
    int requests_before;
    int answers_before;
    int writes_unsent;
    int saturation_latency;
    longint slot_start;
    real rate;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("corrupt_at=%d", corrupt_at)) begin
      corrupt_at = -1;
    end

    for (int i = 0; i < MAX_REQUESTS; i++) begin
      request_sent[i] = 0;
      request_answered[i] = 0;
      request_allocated[i] = 0;
      request_down[i] = 1'b0;
    end

    core_reset = 1'b1;
    fifo_core_reset = 1'b1;
    tx_reset = 1'b1;
    scan_en = 1'b0;
    link_up = 1'b0;
    link_init = 1'b0;
    link_epoch = '0;
    proposal = '0;
    proposal_ack = 1'b0;
    for (int h = 0; h < 8; h++) begin
      proposal_history[h] = '0;
      ack_history[h] = 1'b0;
    end
    marker_interval = 12'(MARKER_SETTING);
    crc_inject = 1'b0;
    wait_core(40);
    @(posedge tx_clk);
    tx_reset <= 1'b0;
    wait_core(4);
    core_reset <= 1'b0;
    fifo_core_reset <= 1'b0;
    wait_core(10);

    // init flits while link_init is high
    phase_errors = errors;
    set_proposal(8'h11, 1'b0);
    link_init <= 1'b1;
    wait_slots(300);
    set_proposal(8'h11, 1'b1);
    wait_slots(300);
    for (int i = 0; i < 60; i++) begin
      set_proposal(8'h11 + 8'(i % 3), 1'b1);
      wait_core($urandom_range(1, 12));
    end
    set_proposal(8'h11, 1'b1);
    wait_slots(60);
    link_init <= 1'b0;
    wait_slots(20);
    check("init_flits", errors == phase_errors && init_flits >= 20 && init_flits_acked >= 10 &&
          init_spacing_min >= INIT_SPACING - 1 && init_spacing_max <= INIT_SPACING + 2 &&
          init_sent_count == init_flits && init_sent_ack_count <= init_flits_acked && init_sent_ack_count > 0 && header_flits == 0 && data_flits == 0,
          $sformatf("(%0d init flits, %0d acked, spacing %0d to %0d slots, init_sent %0d, init_sent_ack %0d)",
                    init_flits, init_flits_acked, init_spacing_min, init_spacing_max, init_sent_count, init_sent_ack_count));

    // one write: header, data, then a closing credit flit at once
    link_init <= 1'b0;
    bring_up(8'h11, 0);
    wait_slots(20);
    phase_errors = errors;
    begin
      int headers_before;
      int credits_before;
      int data_before;
      headers_before = header_flits;
      credits_before = credit_flits;
      data_before = data_flits;
      watch_fifo_from = core_cycle + 1;
      first_fifo_write_after = -1;
      send_one(1'b1);
      wait_core(2);
      watch_close = 1'b0;
      wait_slots(6);
      watch_close = 1'b1;
      wait_slots(40);
      check("single_write_close", errors == phase_errors && header_flits == headers_before + 1 &&
            data_flits == data_before + 1 && credit_flits == credits_before + 1 && close_gap_max <= 2 && last_credit_pin_time > last_header_pin_time,
            $sformatf("(closing credit flit %0d slots after the data flit; egress to fifo %0d core cycles)", close_gap_max, first_fifo_write_after));
      watch_fifo_from = -1;
    end

    // one read: header flit with its read identifier, nothing after it
    phase_errors = errors;
    begin
      int headers_before;
      int credits_before;
      headers_before = header_flits;
      credits_before = credit_flits;
      send_one(1'b0);
      wait_slots(40);
      check("single_read", errors == phase_errors && header_flits == headers_before + 1 && credit_flits == credits_before &&
            request_sent[request_count - 1] == 1 && request_allocated[request_count - 1] == 1, "");
    end

    // slot read to transmit pin: a second owed credit sends a credit flit
    phase_errors = errors;
    begin
      int credits_before;
      longint read_time;
      credits_before = credit_flits;
      @(posedge core_clk);
      slots_read <= slots_read + 8'd1;
      wait_slots(30);
      @(posedge core_clk);
      slots_read <= slots_read + 8'd1;
      @(posedge core_clk);
      read_time = $time;
      wait_slots(30);
      check("owed_credit_flit", errors == phase_errors && credit_flits == credits_before + 1 && last_credit_field == int'(slots_read),
            $sformatf("(slot read to pin %0.2f ns)", real'(last_credit_pin_time - read_time) / 1000.0));
      $display("FIGURE slot_read_to_pin_ns %0.2f", real'(last_credit_pin_time - read_time) / 1000.0);
    end

    // credit to transmit pin: a header blocked on credits goes once two return
    phase_errors = errors;
    far_automatic = 1'b0;
    begin
      int headers_before;
      bit blocked;
      blocked = 1'b0;
      for (int i = 0; i < 12 && !blocked; i++) begin
        headers_before = header_flits;
        send_one(1'b1);
        wait_slots(40);
        blocked = (header_flits == headers_before);
      end
      if (!blocked) begin
        fail("writes never waited for credits");
      end
      deliver_credits(delivered + 2);
      wait_slots(30);
      check("credit_release", errors == phase_errors && blocked && header_flits == headers_before + 1 && credit_violations == 0,
            $sformatf("(credit to pin %0.2f ns)", real'(last_header_pin_time - credit_delivery_time) / 1000.0));
      $display("FIGURE credit_to_pin_ns %0.2f", real'(last_header_pin_time - credit_delivery_time) / 1000.0);
    end

    // owed credits with no credit left: one credit flit into the extra entry, then none
    phase_errors = errors;
    begin
      int credits_before;
      int held_at_full;
      int held_after;
      int step_flits [4];
      bit blocked;
      blocked = 1'b0;
      for (int i = 0; i < 12 && !blocked; i++) begin
        int headers_before;
        headers_before = header_flits;
        send_one(1'b1);
        wait_slots(40);
        blocked = (header_flits == headers_before);
      end
      for (int step = 0; step < 4; step++) begin
        credits_before = credit_flits;
        @(posedge core_clk);
        slots_read <= slots_read + 8'd2;
        wait_slots(40);
        step_flits[step] = credit_flits - credits_before;
      end
      credits_before = credit_flits;
      held_at_full = int'(credits_held);
      deliver_credits(pin_flits_up);
      wait_slots(40);
      held_after = int'(credits_held);
      check("extra_entry", errors == phase_errors && blocked && extra_entry_uses == 1 && max_outstanding == D + 1 &&
            held_at_full == 0 && held_after == D - (pin_flits_up - delivered) &&
            step_flits[2] + step_flits[3] == 0 && step_flits[0] + step_flits[1] >= 1 && credit_flits == credits_before + 1,
            $sformatf("(credit flits per owed pair %0d %0d %0d %0d, then %0d after the return; largest outstanding %0d; credits held %0d, then %0d)",
                      step_flits[0], step_flits[1], step_flits[2], step_flits[3], credit_flits - credits_before, max_outstanding, held_at_full, held_after));
      far_reads = pin_flits_up;
      far_arrivals = pin_flits_up;
      return_line.delete();
      wait_core(4);
    end
    far_automatic = 1'b1;

    // random traffic with credit pressure, blocked reads and owed credits
    phase_errors = errors;
    for (int round = 0; round < 12; round++) begin
      traffic_percent = $urandom_range(10, 100);
      write_percent = $urandom_range(20, 80);
      far_read_percent = $urandom_range(15, 100);
      return_latency = $urandom_range(2, 30);
      return_percent = $urandom_range(30, 100);
      slots_read_percent = $urandom_range(0, 30);
      answer_ready_percent = $urandom_range(40, 100);
      id_limit = (round % 3 == 1) ? 3 : 32;
      read_release_latency = $urandom_range(10, 300);
      traffic_budget = 250;
      while (traffic_budget > 0) begin
        @(posedge core_clk);
      end
      wait_core(100);
    end
    traffic_percent = 0;
    slots_read_percent = 0;
    far_read_percent = 100;
    return_percent = 100;
    id_limit = 32;
    wait_quiet(20000);
    wait_slots(40);
    check("random_traffic", errors == phase_errors && credit_violations == 0,
          $sformatf("(%0d requests, %0d header, %0d credit, %0d data flits, largest outstanding %0d, extra entry used %0d times)",
                    request_count, header_flits, credit_flits, data_flits, max_outstanding, extra_entry_uses));
    check("owed_credits_returned", 8'(int'(slots_read) - last_credit_field) < 8'd2,
          $sformatf("(slots read %0d, last credit count sent %0d)", slots_read, last_credit_field));

    // saturation with writes
    phase_errors = errors;
    return_latency = 6;
    far_read_percent = 100;
    return_percent = 100;
    write_percent = 100;
    traffic_percent = 100;
    traffic_budget = 1500;
    wait_slots(200);
    measure_window = 1'b1;
    window_written = 0;
    window_idles = 0;
    window_markers = 0;
    wait_slots(1000);
    measure_window = 1'b0;
    rate = real'(window_written) / real'(window_written + window_idles);
    check("write_saturation", errors == phase_errors && window_idles == 0 && window_markers >= 4,
          $sformatf("(%0d written flits, %0d idles, %0d markers in %0d slots; %0.4f written flits a non-marker slot)",
                    window_written, window_idles, window_markers, window_written + window_idles + window_markers, rate));
    $display("FIGURE tx_flits_per_non_marker_slot %0.4f", rate);
    while (traffic_budget > 0) begin
      @(posedge core_clk);
    end
    wait_quiet(20000);

    // the same load with the credit loop at the specification's non-transmit share (27.7 ns)
    if (!$value$plusargs("long_return=%d", return_latency)) begin
      return_latency = 40;
    end
    traffic_budget = 1200;
    wait_slots(200);
    measure_window = 1'b1;
    window_written = 0;
    window_idles = 0;
    window_markers = 0;
    wait_slots(800);
    measure_window = 1'b0;
    $display("FIGURE tx_flits_per_non_marker_slot_long_loop %0.4f (return latency %0d core cycles)",
             real'(window_written) / real'(window_written + window_idles), return_latency);
    while (traffic_budget > 0) begin
      @(posedge core_clk);
    end
    traffic_percent = 0;
    write_percent = 50;
    return_latency = 6;
    wait_quiet(20000);

    // crc injection corrupts the next control flit only
    phase_errors = errors;
    begin
      int crc_before;
      crc_before = crc_errors;
      @(posedge core_clk);
      crc_inject <= 1'b1;
      @(posedge core_clk);
      crc_inject <= 1'b0;
      wait_slots(10);
      send_one(1'b1);
      wait_slots(40);
      send_one(1'b1);
      wait_slots(40);
      check("crc_inject", errors == phase_errors && crc_errors == crc_before + 1, $sformatf("(%0d crc mismatches)", crc_errors - crc_before));
    end

    // link down with a full queue, then requests while down
    phase_errors = errors;
    requests_before = request_count;
    answers_before = answers;
    far_read_percent = 0;
    id_limit = 32;
    write_percent = 50;
    traffic_percent = 100;
    traffic_budget = 40;
    wait_core(400);
    take_down();
    far_automatic = 1'b0;
    wait_core(50);
    traffic_budget = 10;
    wait_core(200);
    traffic_budget = 0;
    traffic_percent = 0;
    wait_core(400);
    writes_unsent = 0;
    for (int i = requests_before; i < request_count; i++) begin
      if (request_down[i] && request_answered[i] != 1) begin
        fail($sformatf("request %0d arrived while down and was not answered", i));
      end
      if (request_write[i] && request_sent[i] == 0 && request_answered[i] == 0) begin
        writes_unsent++;
      end
    end
    check("link_down_answers", errors == phase_errors && answers > answers_before && writes_unsent <= 3 &&
          hdr_credits == HDR_CREDITS && line_credits == LINE_CREDITS && stage_credits == STAGE_CREDITS,
          $sformatf("(%0d requests, %0d answered, %0d writes lost in the flit register, credits hdr %0d line %0d stage %0d)",
                    request_count - requests_before, answers - answers_before, writes_unsent, hdr_credits, line_credits, stage_credits));

    // init again, up with a new epoch, and traffic
    phase_errors = errors;
    far_automatic = 1'b1;
    far_read_percent = 100;
    set_proposal(8'h12, 1'b1);
    link_init <= 1'b1;
    wait_slots(100);
    bring_up(8'h12, 200);
    traffic_percent = 60;
    traffic_budget = 400;
    while (traffic_budget > 0) begin
      @(posedge core_clk);
    end
    traffic_percent = 0;
    wait_quiet(20000);
    wait_slots(40);
    check("recovery", errors == phase_errors && credit_violations == 0, "");

    // link down at random moments under mixed traffic
    phase_errors = errors;
    begin
      logic [7:0] epoch;
      int down_flits_max;
      int round_start;
      epoch = 8'h12;
      down_flits_max = 0;
      for (int round = 0; round < 8; round++) begin
        int flits_before;
        round_start = request_count;
        far_read_percent = $urandom_range(50, 100);
        return_latency = $urandom_range(2, 20);
        write_percent = $urandom_range(10, 60);
        answer_ready_percent = $urandom_range(30, 100);
        read_release_latency = $urandom_range(10, 100);
        traffic_percent = 100;
        traffic_budget = 400;
        wait_core($urandom_range(100, 700));
        flits_before = flits_after_down;
        take_down();
        far_automatic = 1'b0;
        wait_core($urandom_range(20, 200));
        traffic_budget = 0;
        traffic_percent = 0;
        wait_core(600);
        if (flits_after_down - flits_before > down_flits_max) begin
          down_flits_max = flits_after_down - flits_before;
        end
        for (int i = round_start; i < request_count; i++) begin
          if (request_down[i] && request_answered[i] != 1) begin
            fail($sformatf("request %0d arrived while down and was not answered", i));
          end
        end
        if (hdr_credits != HDR_CREDITS || line_credits != LINE_CREDITS || stage_credits != STAGE_CREDITS) begin
          fail($sformatf("credits not all returned after a link down: hdr %0d line %0d stage %0d", hdr_credits, line_credits, stage_credits));
        end
        epoch = epoch + 8'd1;
        set_proposal(epoch, 1'b1);
        link_init <= 1'b1;
        wait_slots(70);
        far_automatic = 1'b1;
        bring_up(epoch, (round % 2 == 0) ? 200 : 0);
        wait_quiet(20000);
      end
      begin
        int claimed_reads;
        claimed_reads = 0;
        for (int i = 0; i < request_count; i++) begin
          claimed_reads += int'(!request_write[i] && request_allocated[i] == 1 && request_sent[i] == 0);
        end
        check("link_flaps", errors == phase_errors && down_flits_max <= TX_FIFO_DEPTH + 1 && claimed_reads > 0,
              $sformatf("(8 link downs; up to %0d flits after a down; %0d reads entered in the table but never sent)", down_flits_max, claimed_reads));
      end
    end

    // every request exactly once
    begin
      int bad;
      int lost;
      bad = 0;
      lost = 0;
      for (int i = 0; i < request_count; i++) begin
        if (request_write[i]) begin
          if (request_sent[i] + request_answered[i] > 1 || request_allocated[i] != 0) begin
            bad++;
          end else if (request_sent[i] + request_answered[i] == 0) begin
            lost++;
          end
        end else begin
          if (request_allocated[i] + request_answered[i] != 1 || request_sent[i] > request_allocated[i]) begin
            bad++;
          end
        end
      end
      check("request_accounting", bad == 0 && lost <= 3 * down_events && data_expected.size() == 0 &&
            hdr_credits == HDR_CREDITS && line_credits == LINE_CREDITS && stage_credits == STAGE_CREDITS,
            $sformatf("(%0d requests, %0d bad, %0d writes lost at %0d link downs)", request_count, bad, lost, down_events));
    end

    check("no_errors", errors == 0, $sformatf("(%0d errors, %0d crc mismatches, %0d credit violations)", errors, crc_errors, credit_violations));
    $display("FIGURE fifo_write_to_pin_ns min %0.2f max %0.2f mean %0.2f", real'(pin_latency_min) / 1000.0,
             real'(pin_latency_max) / 1000.0, real'(pin_latency_sum) / real'(pin_latency_count) / 1000.0);
    $display("FIGURE flits header %0d credit %0d data %0d init %0d markers %0d idles %0d", header_flits, credit_flits, data_flits, init_flits, markers, idles);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "tx_path unit bench failed");
    end
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "time-out");
  end

endmodule
