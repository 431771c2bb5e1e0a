module far_end_test #(
  parameter real FAR_PPM = -100.0,
  parameter int FAR_SEED = 11
);
  timeunit 1ns;
  timeprecision 1ps;

  import d2d_pkg::*;

  localparam int LANES = 8;
  localparam int DEPTH = LANE_BUFFER_DEPTH;
  localparam int FAR_MARKER_INTERVAL = 40;
  localparam int NEAR_MARKER_INTERVAL = 48;
  localparam int LINES_USED = 12;

  logic [7:0] lane_clk;
  logic [527:0] lane_data;
  logic tx_clk = 1'b0;
  logic [527:0] tx_data = '0;

  far_end #(.LINK(2), .PPM(FAR_PPM), .SEED(FAR_SEED)) u_far (
    .lane_clk(lane_clk),
    .lane_data(lane_data),
    .tx_clk(tx_clk),
    .tx_data(tx_data)
  );

  always #1.28 tx_clk = !tx_clk;

  // checker settings, changed by plusargs to show that the checks fail
  int check_marker_interval = FAR_MARKER_INTERVAL;
  int check_depth = DEPTH;
  int speed_slots = 0;

  int bench_errors = 0;
  int near_crc_errors = 0;
  int near_stale = 0;
  int reads_done = 0;
  int writes_done = 0;
  int written_while_disabled = 0;
  int max_occupancy = 0;
  bit far_enabled = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  task automatic fail(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("%t ERROR %s", $realtime, message);
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // bit-serial coding, as the specification writes it

  function automatic logic [63:0] serial_scramble(logic [63:0] data, inout logic [57:0] s);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = data[i] ^ s[38] ^ s[57];
      s = {s[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic logic [63:0] serial_descramble(logic [63:0] data, inout logic [57:0] s);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = data[i] ^ s[38] ^ s[57];
      s = {s[56:0], data[i]};
    end
    return result;
  endfunction

  function automatic logic [31:0] serial_crc(logic [31:0] crc, logic [511:0] vector);
    for (int i = 511; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ vector[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [511:0] pack(logic [7:0] kind, logic [447:0] content);
    logic [511:0] vector;
    for (int lane = 0; lane < LANES; lane++) begin
      vector[64*lane +: 8] = kind;
      for (int b = 0; b < 56; b++)
        vector[64*lane + 8 + b] = content[56*lane + b];
    end
    return vector;
  endfunction

  function automatic logic [447:0] unpack(logic [511:0] vector);
    logic [447:0] content;
    for (int lane = 0; lane < LANES; lane++)
      for (int b = 0; b < 56; b++)
        content[56*lane + b] = vector[64*lane + 8 + b];
    return content;
  endfunction

  function automatic logic [511:0] default_line(logic [57:0] address);
    logic [511:0] line;
    for (int i = 0; i < 8; i++)
      line[64*i +: 64] = {6'h2A, address};
    return line;
  endfunction

  // near end state

  typedef struct {
    logic [95:0] header;
    logic [511:0] line;
  } request_t;

  typedef struct {
    bit valid;
    logic [95:0] header;
    logic [511:0] expected;
  } pending_read_t;

  typedef struct {
    int kind;
    logic [110:0] slot;
    logic [511:0] line;
  } raw_flit_t;

  typedef struct {
    bit control;
    bit credited;
    int bound;
    logic [511:0] vector;
  } near_entry_t;

  typedef struct {
    bit marker;
    bit control;
    logic [63:0] payload;
  } lane_entry_t;

  bit near_up = 1'b0;
  int near_epoch = 0;
  int near_proposal = 1;
  bit near_ack = 1'b0;
  bit near_received_match = 1'b0;
  bit near_sent_match = 1'b0;
  int near_init_wait = INIT_SPACING;
  int near_outstanding = 0;
  int near_slots_read = 0;
  int near_count_sent = 0;
  int near_count_received = 0;
  int far_credited = 0;
  bit near_read_paused = 1'b0;
  bit near_corrupt_next = 1'b0;
  bit near_early_header = 1'b0;
  int near_epoch_jump = 0;
  longint near_slot = 0;

  request_t requests [$];
  raw_flit_t raw_flits [$];
  pending_read_t pending_reads [READ_IDS];
  logic [95:0] pending_writes [$];
  logic [511:0] near_memory [logic [57:0]];

  // transmit state
  logic [57:0] near_scrambler [LANES] = '{default: '1};
  logic [31:0] near_tx_crc = CRC_INIT;
  bit near_group_open = 1'b0;
  logic [511:0] near_tx_lines [3];
  int near_tx_count = 0;
  int near_tx_index = 0;
  bit near_idle_complement = 1'b0;

  // receive state
  logic [65:0] previous_word [LANES];
  int alignment [LANES] = '{default: -1};
  int since_marker [LANES] = '{default: -1};
  logic [63:0] last_idle [LANES];
  bit idle_seen [LANES] = '{default: 1'b0};
  bit marker_flag [LANES] = '{default: 1'b0};
  logic [57:0] near_descrambler [LANES] = '{default: '1};
  lane_entry_t lane_queue [LANES][$];
  bit deskewed = 1'b0;
  int near_occupancy = 0;
  logic [31:0] near_rx_crc = CRC_INIT;
  bit near_rx_open = 1'b0;
  logic [110:0] near_rx_slots [3];
  int near_rx_count = 0;
  int near_data_due = 0;
  logic [511:0] near_rx_lines [3];
  int near_rx_lines_count = 0;

  // near end link state

  task automatic near_link_down();
    near_up = 1'b0;
    near_proposal = (near_epoch + 1 + near_epoch_jump) % 256;
    near_epoch_jump = 0;
    near_ack = 1'b0;
    near_received_match = 1'b0;
    near_sent_match = 1'b0;
    near_init_wait = INIT_SPACING;
    near_group_open = 1'b0;
    near_tx_count = 0;
    near_tx_index = 0;
    near_rx_open = 1'b0;
    near_rx_count = 0;
    near_data_due = 0;
    near_rx_lines_count = 0;
    near_occupancy = 0;
    for (int i = 0; i < READ_IDS; i++)
      pending_reads[i].valid = 1'b0;
    pending_writes.delete();
  endtask

  task automatic near_come_up();
    near_up = 1'b1;
    near_epoch = near_proposal;
    near_outstanding = 0;
    near_slots_read = 0;
    near_count_sent = 0;
    near_count_received = 0;
    far_credited = 0;
    near_tx_crc = CRC_INIT;
    near_rx_crc = CRC_INIT;

    // writes in flight when a link went down may or may not have been accepted, so the
    // expected memory restarts from the far end's own at every bring-up
    near_memory = u_far.memory;
  endtask

  task automatic near_accept_init(int proposed, bit acknowledged);
    if (proposed > near_proposal) begin
      near_proposal = proposed;
      near_received_match = 1'b0;
      near_sent_match = 1'b0;
    end
    near_ack = 1'b1;
    if (acknowledged && proposed == near_proposal)
      near_received_match = 1'b1;
    if (near_received_match && near_sent_match)
      near_come_up();
  endtask

  // near end receive: lanes

  task automatic assemble();
    while (1) begin
      bit all_flagged;
      bit flag;
      bit control;
      logic [511:0] vector;
      for (int k = 0; k < LANES; k++)
        if (lane_queue[k].size() == 0)
          return;
      if (!deskewed) begin
        all_flagged = 1'b1;
        for (int k = 0; k < LANES; k++)
          if (!lane_queue[k][0].marker) begin
            void'(lane_queue[k].pop_front());
            all_flagged = 1'b0;
          end
        if (!all_flagged)
          continue;
        deskewed = 1'b1;
      end
      flag = lane_queue[0][0].marker;
      control = lane_queue[0][0].control;
      for (int k = 0; k < LANES; k++) begin
        lane_entry_t entry;
        entry = lane_queue[k].pop_front();
        if (entry.marker != flag)
          fail("marker flags differ between lanes");
        if (entry.control != control)
          fail("mixed sync headers in a far end flit");
        vector[64*k +: 64] = entry.payload;
      end
      near_arrival(control, vector);
    end
  endtask

  task automatic receive_word(int k, logic [65:0] word);
    logic [131:0] window;
    logic [65:0] block;
    logic [63:0] payload;
    logic [57:0] state;
    window = {word, previous_word[k]};
    previous_word[k] = word;
    if (alignment[k] < 0) begin
      for (int p = 0; p < 66; p++) begin
        block = window[p +: 66];
        if (block[1:0] == SYNC_CONTROL && (block[65:2] == IDLE_PAYLOAD || block[65:2] == ~IDLE_PAYLOAD || block[65:2] == MARKER_PAYLOAD)) begin
          alignment[k] = p;
          break;
        end
      end
      if (alignment[k] < 0)
        return;
    end
    block = window[alignment[k] +: 66];
    payload = block[65:2];
    if (block[1:0] != SYNC_DATA && block[1:0] != SYNC_CONTROL) begin
      fail($sformatf("lane %0d invalid sync header", k));
      return;
    end
    if (since_marker[k] >= 0)
      since_marker[k]++;
    if (block[1:0] == SYNC_CONTROL && payload == MARKER_PAYLOAD) begin
      if (since_marker[k] >= 0 && since_marker[k] != check_marker_interval)
        fail($sformatf("lane %0d marker after %0d blocks", k, since_marker[k]));
      since_marker[k] = 0;
      marker_flag[k] = 1'b1;
      return;
    end
    if (block[1:0] == SYNC_CONTROL && (payload == IDLE_PAYLOAD || payload == ~IDLE_PAYLOAD)) begin
      if (idle_seen[k] && payload == last_idle[k])
        fail($sformatf("lane %0d idles do not alternate", k));
      last_idle[k] = payload;
      idle_seen[k] = 1'b1;
      return;
    end
    if (!far_enabled)
      written_while_disabled++;
    state = near_descrambler[k];
    payload = serial_descramble(payload, state);
    near_descrambler[k] = state;
    lane_queue[k].push_back('{marker_flag[k], block[1:0] == SYNC_CONTROL, payload});
    marker_flag[k] = 1'b0;
    assemble();
  endtask

  for (genvar k = 0; k < LANES; k++) begin : lanes
    always @(posedge lane_clk[k])
      receive_word(k, lane_data[66*k +: 66]);
  end

  // near end receive: flits

  // a paused near end still decodes every flit but frees no entry, so it returns no credit
  task automatic near_arrival(bit control, logic [511:0] vector);
    near_entry_t entry;
    entry.control = control;
    entry.vector = vector;
    entry.credited = near_up && !(control && vector[7:0] == TYPE_INIT);
    entry.bound = far_credited - near_count_sent;
    if (entry.credited) begin
      far_credited++;
      near_occupancy++;
      if (near_occupancy > max_occupancy)
        max_occupancy = near_occupancy;
      if (near_occupancy > check_depth + 1)
        fail($sformatf("far end filled %0d entries", near_occupancy));
      if (!near_read_paused) begin
        near_occupancy--;
        near_slots_read++;
      end
    end
    near_decode(entry);
  endtask

  task automatic near_resume();
    near_read_paused = 1'b0;
    near_slots_read += near_occupancy;
    near_occupancy = 0;
  endtask

  task automatic near_accept_group();
    int line_index;
    line_index = 0;
    for (int i = 0; i < near_rx_count; i++) begin
      logic [110:0] slot;
      logic [95:0] header;
      logic [95:0] expected;
      logic [511:0] line;
      slot = near_rx_slots[i];
      header = slot[110:15];
      line = '0;
      if (header[3:0] == OP_READ_RSP) begin
        line = near_rx_lines[line_index];
        line_index++;
      end
      if (int'(slot[8:1]) != near_epoch) begin
        near_stale++;
        continue;
      end
      if (header[3:0] == OP_READ_RSP) begin
        pending_read_t pending;
        pending = pending_reads[slot[13:9]];
        if (!pending.valid || slot[14]) begin
          fail("read response for no pending read");
          continue;
        end
        expected = pending.header;
        expected[3:0] = OP_READ_RSP;
        expected[31:28] = STATUS_GOOD;
        if (header != expected)
          fail($sformatf("read response header %h, expected %h", header, expected));
        if (line != pending.expected)
          fail($sformatf("read response line for address %h differs", header[89:32]));
        pending_reads[slot[13:9]].valid = 1'b0;
        reads_done++;
      end else begin
        if (pending_writes.size() == 0) begin
          fail("write completion for no pending write");
          continue;
        end
        expected = pending_writes.pop_front();
        expected[3:0] = OP_WRITE_CPL;
        expected[31:28] = STATUS_GOOD;
        if (header != expected)
          fail($sformatf("write completion header %h, expected %h", header, expected));
        writes_done++;
      end
    end
    near_rx_open = 1'b0;
    near_rx_count = 0;
    near_rx_lines_count = 0;
  endtask

  task automatic near_decode(near_entry_t entry);
    logic [7:0] kind;
    logic [447:0] content;
    logic [511:0] zeroed;
    int returned;
    int data;
    bit gap;

    if (!near_up) begin
      if (!entry.control)
        return;
      for (int k = 0; k < LANES; k++)
        if (entry.vector[64*k +: 8] != TYPE_INIT)
          return;
      zeroed = entry.vector;
      zeroed[511:480] = '0;
      if (serial_crc(CRC_INIT, zeroed) != entry.vector[511:480]) begin
        fail("far end init flit with a bad crc");
        return;
      end
      content = unpack(entry.vector);
      near_accept_init(int'(content[348:341]), content[349]);
      return;
    end

    if (!entry.control) begin
      if (near_data_due == 0) begin
        fail("far end data flit that no slot announced");
        return;
      end
      near_rx_lines[near_rx_lines_count] = entry.vector;
      near_rx_lines_count++;
      near_data_due--;
      near_rx_crc = serial_crc(near_rx_crc, entry.vector);
      return;
    end

    kind = entry.vector[7:0];
    for (int k = 0; k < LANES; k++)
      if (entry.vector[64*k +: 8] != kind)
        fail("far end type bytes differ");
    content = unpack(entry.vector);
    zeroed = entry.vector;
    zeroed[511:480] = '0;

    if (kind == TYPE_INIT) begin
      if (serial_crc(CRC_INIT, zeroed) != entry.vector[511:480])
        fail("far end init flit with a bad crc");
      if (content[349] && int'(content[348:341]) == near_epoch)
        return;
      near_link_down();
      near_accept_init(int'(content[348:341]), content[349]);
      return;
    end
    if (kind != TYPE_HEADER && kind != TYPE_CREDIT) begin
      fail($sformatf("far end flit type %h", kind));
      return;
    end
    if (near_data_due != 0 && kind != TYPE_CREDIT)
      fail("far end header flit where a data flit is due");
    if (serial_crc(near_rx_crc, zeroed) != entry.vector[511:480]) begin
      near_crc_errors++;
      $display("%t near end: crc failure on a far end flit", $realtime);
      near_link_down();
      return;
    end
    near_rx_crc = CRC_INIT;
    if (content[415:350] != '0)
      fail("far end reserved bits set");
    if (int'(content[348:341]) != near_epoch)
      fail("far end control flit with another epoch");

    returned = (int'(content[340:333]) - near_count_received) & 255;
    if (returned > near_outstanding)
      fail("far end returned more credits than spent");
    near_outstanding -= returned;
    near_count_received = int'(content[340:333]);

    // a credit flit between the data flits of a group leaves it open
    if (kind == TYPE_CREDIT && near_data_due != 0) begin
      if (returned < 2)
        fail("far end credit flit inside a group returns fewer than two");
      if (entry.bound > check_depth)
        fail("far end credit flit without a credit");
      return;
    end

    if (kind == TYPE_CREDIT) begin
      if (!near_rx_open && returned < 2)
        fail("far end credit flit closes no group and returns fewer than two");
      if (entry.bound > check_depth || (entry.bound == check_depth && returned < 2))
        fail("far end credit flit without a credit");
    end

    if (near_rx_open)
      near_accept_group();

    if (kind == TYPE_CREDIT) begin
      for (int i = 0; i < 3; i++)
        if (content[111*i])
          fail("far end credit flit with a valid slot");
      return;
    end

    data = 0;
    gap = 1'b0;
    near_rx_count = 0;
    for (int i = 0; i < 3; i++) begin
      logic [110:0] slot;
      slot = content[111*i +: 111];
      if (!slot[0]) begin
        gap = 1'b1;
        continue;
      end
      if (gap)
        fail("far end slots not packed");
      if (slot[18:15] == OP_READ_RSP)
        data++;
      else if (slot[18:15] != OP_WRITE_CPL)
        fail($sformatf("far end slot opcode %0d", slot[18:15]));
      near_rx_slots[near_rx_count] = slot;
      near_rx_count++;
    end
    if (near_rx_count == 0)
      fail("far end header flit with no valid slot");
    if (entry.bound + 1 > check_depth)
      fail($sformatf("far end header flit at %0d outstanding with %0d data flits", entry.bound, data));
    near_rx_open = 1'b1;
    near_data_due = data;
    near_rx_lines_count = 0;
    if (data == 0) begin
      near_accept_group();
      near_rx_open = 1'b0;
    end
  endtask

  // near end transmit

  function automatic logic [511:0] near_control(logic [7:0] kind, logic [110:0] slots [3], int count, int epoch_field, bit ack);
    logic [447:0] content;
    content = '0;
    content[110:0] = slots[0];
    content[221:111] = slots[1];
    content[332:222] = slots[2];
    content[340:333] = 8'(count);
    content[348:341] = 8'(epoch_field);
    content[349] = ack;
    return pack(kind, content);
  endfunction

  task automatic near_schedule(output bit written, output bit control, output logic [511:0] vector);
    logic [110:0] slots [3];
    int count;
    int data;
    int owed;
    written = 1'b0;
    control = 1'b0;
    vector = '0;
    slots = '{default: '0};
    owed = near_slots_read - near_count_sent;

    if (raw_flits.size() > 0) begin
      raw_flit_t raw;
      raw = raw_flits.pop_front();
      written = 1'b1;
      if (raw.kind == 0) begin
        vector = raw.line;
      end else begin
        slots[0] = raw.slot;
        vector = near_control(raw.kind == 1 ? TYPE_HEADER : TYPE_CREDIT, slots, near_slots_read, near_epoch, 1'b0);
        control = 1'b1;
      end
    end else if (near_tx_index < near_tx_count) begin
      vector = near_tx_lines[near_tx_index];
      near_tx_index++;
      written = 1'b1;
    end else begin
      count = 0;
      data = 0;
      while (count < 3 && count < requests.size()) begin
        request_t request;
        int id;
        request = requests[count];
        if (request.header[3:0] == OP_WRITE) begin
          if (near_outstanding + 1 + data + 1 > DEPTH)
            break;
          near_memory[request.header[89:32]] = request.line;
          pending_writes.push_back(request.header);
          near_tx_lines[data] = request.line;
          data++;
          slots[count] = {request.header, 6'd0, 8'(near_epoch), 1'b1};
        end else begin
          if (near_outstanding + 1 + data > DEPTH)
            break;
          id = -1;
          for (int i = 0; i < READ_IDS; i++)
            if (!pending_reads[i].valid) begin
              id = i;
              break;
            end
          if (id < 0)
            break;
          pending_reads[id].valid = 1'b1;
          pending_reads[id].header = request.header;
          // if and else, because the simulator gives zero for a conditional on 512-bit operands
          if (near_memory.exists(request.header[89:32]))
            pending_reads[id].expected = near_memory[request.header[89:32]];
          else
            pending_reads[id].expected = default_line(request.header[89:32]);
          slots[count] = {request.header, 6'(id), 8'(near_epoch), 1'b1};
        end
        count++;
      end
      for (int i = 0; i < count; i++)
        void'(requests.pop_front());
      if (count > 0) begin
        vector = near_control(TYPE_HEADER, slots, near_slots_read, near_epoch, 1'b0);
        near_tx_count = data;
        near_tx_index = 0;
        near_group_open = data > 0;
        written = 1'b1;
        control = 1'b1;
      end else if ((near_group_open && near_outstanding < DEPTH) || (owed >= 2 && near_outstanding <= DEPTH)) begin
        vector = near_control(TYPE_CREDIT, slots, near_slots_read, near_epoch, 1'b0);
        near_group_open = 1'b0;
        written = 1'b1;
        control = 1'b1;
      end
    end

    if (written && control) begin
      vector[511:480] = serial_crc(near_tx_crc, vector);
      near_tx_crc = CRC_INIT;
      near_count_sent = near_slots_read;
      if (near_corrupt_next && vector[7:0] == TYPE_HEADER) begin
        vector[64*3 + 20] = !vector[64*3 + 20];
        near_corrupt_next = 1'b0;
      end
    end else if (written) begin
      near_tx_crc = serial_crc(near_tx_crc, vector);
    end
    if (written)
      near_outstanding++;
  endtask

  always @(posedge tx_clk) begin
    bit marker_slot;
    bit written;
    bit control;
    logic [511:0] vector;
    logic [110:0] no_slots [3];
    marker_slot = near_slot % NEAR_MARKER_INTERVAL == 0;
    near_slot++;
    written = 1'b0;
    control = 1'b0;
    vector = '0;
    no_slots = '{default: '0};
    if (!near_up && near_init_wait < INIT_SPACING)
      near_init_wait++;
    if (!marker_slot) begin
      if (near_up) begin
        near_schedule(written, control, vector);
      end else if (near_early_header && near_ack && near_init_wait == 1) begin
        no_slots[0] = {random_header(1'b0), 6'd0, 8'(near_proposal), 1'b1};
        vector = near_control(TYPE_HEADER, no_slots, 0, near_proposal, 1'b0);
        vector[511:480] = serial_crc(CRC_INIT, vector);
        written = 1'b1;
        control = 1'b1;
        near_early_header = 1'b0;
      end else if (near_init_wait >= INIT_SPACING) begin
        vector = near_control(TYPE_INIT, no_slots, 0, near_proposal, near_ack);
        vector[511:480] = serial_crc(CRC_INIT, vector);
        written = 1'b1;
        control = 1'b1;
        near_init_wait = 0;
        if (near_ack)
          near_sent_match = 1'b1;
        if (near_received_match && near_sent_match)
          near_come_up();
      end
    end
    for (int k = 0; k < LANES; k++) begin
      logic [57:0] state;
      if (marker_slot) begin
        tx_data[66*k +: 66] = {MARKER_PAYLOAD, SYNC_CONTROL};
      end else if (!written) begin
        tx_data[66*k +: 66] = {near_idle_complement ? ~IDLE_PAYLOAD : IDLE_PAYLOAD, SYNC_CONTROL};
      end else begin
        state = near_scrambler[k];
        tx_data[66*k +: 66] = {serial_scramble(vector[64*k +: 64], state), control ? SYNC_CONTROL : SYNC_DATA};
        near_scrambler[k] = state;
      end
    end
    if (!marker_slot && !written)
      near_idle_complement = !near_idle_complement;
  end

  // test sequence

  function automatic logic [95:0] random_header(bit write);
    logic [95:0] header;
    header = {random_word(), random_word(), random_word()};
    header[3:0] = write ? OP_WRITE : OP_READ;
    header[31:28] = 4'd0;
    header[89:32] = 58'h3_0000 + 58'(random_word() % LINES_USED);
    return header;
  endfunction

  task automatic add_request(bit write);
    request_t request;
    request.header = random_header(write);
    for (int i = 0; i < 16; i++)
      request.line[32*i +: 32] = random_word();
    requests.push_back(request);
  endtask

  function automatic bit nothing_pending();
    if (requests.size() != 0 || pending_writes.size() != 0)
      return 1'b0;
    for (int i = 0; i < READ_IDS; i++)
      if (pending_reads[i].valid)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_up(string step);
    for (int i = 0; i < 4000; i++) begin
      if (near_up && u_far.link_up)
        return;
      #5;
    end
    fail({"link did not come up: ", step});
  endtask

  task automatic wait_drained(string step);
    for (int i = 0; i < 20000; i++) begin
      if (nothing_pending())
        return;
      #5;
    end
    fail({"requests not answered: ", step});
  endtask

  task automatic expect_count(string what, int seen, int expected);
    if (seen != expected)
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
  endtask

  task automatic traffic(int count, int write_percent);
    for (int i = 0; i < count; i++)
      add_request(int'(random_word() % 100) < write_percent);
  endtask

  initial begin
    int last_epoch;
    int reads_before;
    int writes_before;
    int stale_before;
    real start_time;
    if (!$value$plusargs("check_marker_interval=%d", check_marker_interval))
      check_marker_interval = FAR_MARKER_INTERVAL;
    if (!$value$plusargs("check_depth=%d", check_depth))
      check_depth = DEPTH;
    if (!$value$plusargs("speed=%d", speed_slots))
      speed_slots = 0;

    u_far.configure(FAR_MARKER_INTERVAL, '{0, 1, 2, 3, 3, 2, 1, 0}, '{0, 1, 17, 33, 65, 64, 40, 7});
    #20;
    u_far.set_enable(1'b1);
    far_enabled = 1'b1;
    wait_up("bring-up");
    expect_count("far end epoch", u_far.epoch, near_epoch);
    $display("%t up at epoch %0d", $realtime, near_epoch);

    if (speed_slots > 0) begin
      longint first_slot;
      first_slot = u_far.slot_number;
      start_time = $realtime;
      while (u_far.slot_number - first_slot < longint'(speed_slots)) begin
        if (requests.size() < 8)
          traffic(8, (u_far.slot_number / 4000) % 2 == 0 ? 90 : 10);
        #10;
      end
      $display("SPEED far_slots %0d sim_ns %0.0f far_flits_sent %0d far_flits_received %0d reads %0d writes %0d",
               u_far.slot_number - first_slot, $realtime - start_time, u_far.flits_sent, u_far.flits_received, reads_done, writes_done);
      wait_drained("speed");
    end else begin
      // random traffic
      traffic(300, 60);
      wait_drained("traffic");
      $display("%t traffic: %0d reads, %0d writes, far end sent %0d and received %0d flits", $realtime,
               reads_done, writes_done, u_far.flits_sent, u_far.flits_received);
      expect_count("far end protocol errors after traffic", u_far.protocol_errors, 0);
      expect_count("far end crc errors after traffic", u_far.crc_errors_seen, 0);
      foreach (near_memory[address])
        if (!u_far.memory.exists(address) || u_far.memory[address] != near_memory[address])
          fail($sformatf("far end memory differs at %h", address));

      // far end stops reading: the near end must stop at its credits
      u_far.set_read_pause(1'b1);
      traffic(40, 100);
      #400;
      if (near_outstanding < DEPTH - 2 || near_outstanding > DEPTH)
        fail($sformatf("near end stalled at %0d credits spent", near_outstanding));
      u_far.set_read_pause(1'b0);
      wait_drained("far end pause");

      // near end stops reading: the far end may use the extra entry once
      near_read_paused = 1'b1;
      max_occupancy = 0;
      traffic(40, 0);
      #600;
      expect_count("near end entries filled by the far end", max_occupancy, DEPTH + 1);
      near_resume();
      wait_drained("near end pause");
      expect_count("far end protocol errors after the pauses", u_far.protocol_errors, 0);

      // far end a few credits short of a full group: its header flit takes
      // only the read responses whose data fits
      near_read_paused = 1'b1;
      for (int i = 0; i < 20 && u_far.outstanding < DEPTH - 3; i++) begin
        traffic(1, 0);
        #100;
      end
      traffic(3, 0);
      #600;
      near_resume();
      wait_drained("near end pause with a short group");
      expect_count("far end protocol errors after a short group", u_far.protocol_errors, 0);

      // crc error from the far end, seen by the near end's check
      last_epoch = near_epoch;
      #200;
      u_far.inject_crc_error();
      traffic(1, 0);
      #300;
      expect_count("near end crc failures", near_crc_errors, 1);
      requests.delete();
      wait_up("after far end crc injection");
      if (near_epoch <= last_epoch || u_far.epoch != near_epoch)
        fail("epoch did not advance after the far end's crc error");
      expect_count("far end protocol errors after its crc injection", u_far.protocol_errors, 0);

      // a flipped bit from the near end
      last_epoch = near_epoch;
      near_corrupt_next = 1'b1;
      traffic(1, 100);
      #300;
      expect_count("far end crc failures", u_far.crc_errors_seen, 1);
      expect_count("far end protocol errors after a flipped bit", u_far.protocol_errors, 0);
      requests.delete();
      wait_up("after near end flipped bit");
      if (near_epoch <= last_epoch || u_far.epoch != near_epoch)
        fail("epoch did not advance after the near end's crc error");

      // data flit that no slot announced
      #100;
      raw_flits.push_back('{0, '0, {16{32'hDEAD_BEEF}}});
      #200;
      expect_count("far end protocol errors after an unannounced data flit", u_far.protocol_errors, 1);
      wait_up("after unannounced data flit");

      // overflow of the far end's buffer
      #100;
      u_far.set_read_pause(1'b1);
      for (int i = 0; i < DEPTH + 2; i++)
        raw_flits.push_back('{2, '0, '0});
      #300;
      expect_count("far end protocol errors after overflow", u_far.protocol_errors, 2);
      u_far.set_read_pause(1'b0);
      wait_up("after overflow");

      // header flit beyond the near end's credits, seen when the far end reads it
      #100;
      stale_before = near_stale;
      u_far.set_read_pause(1'b1);
      for (int i = 0; i < DEPTH - 1; i++)
        raw_flits.push_back('{1, {random_header(1'b0), 6'(i), 8'(near_epoch), 1'b1}, '0});
      raw_flits.push_back('{1, {random_header(1'b1), 6'd0, 8'(near_epoch), 1'b1}, '0});
      raw_flits.push_back('{0, '0, '0});
      #200;
      expect_count("far end protocol errors before its reads", u_far.protocol_errors, 2);
      u_far.set_read_pause(1'b0);
      #200;
      expect_count("far end protocol errors after a header beyond credits", u_far.protocol_errors, 3);
      wait_up("after header beyond credits");
      #400;
      expect_count("stale read responses of the broken epoch", near_stale - stale_before, DEPTH - 1);

      // completions held over a restart come back with the old epoch
      stale_before = near_stale;
      writes_before = writes_done;
      u_far.set_hold_completions(1'b1);
      traffic(3, 100);
      #300;
      expect_count("completions held", u_far.completions.size(), 3);
      last_epoch = near_epoch;
      u_far.restart();
      wait_up("after restart");
      if (u_far.epoch <= last_epoch)
        fail("epoch did not advance after restart");
      u_far.set_hold_completions(1'b0);
      #300;
      expect_count("old-epoch completions", near_stale - stale_before, 3);
      expect_count("completions counted in the new epoch", writes_done - writes_before, 0);

      // a header flit between the near end's init and its coming up
      near_early_header = 1'b1;
      u_far.restart();
      wait_up("after early header flit");
      expect_count("far end protocol errors after an early header flit", u_far.protocol_errors, 4);
      if (near_early_header)
        fail("early header flit not sent");

      // the far end takes the near end's larger proposal
      last_epoch = u_far.epoch;
      near_epoch_jump = 40;
      u_far.restart();
      wait_up("after a larger near end proposal");
      expect_count("epoch after a larger near end proposal", u_far.epoch, last_epoch + 41);
      expect_count("near end epoch after its larger proposal", near_epoch, last_epoch + 41);

      // disabled far end sends only idles and markers
      u_far.set_enable(1'b0);
      #50;
      far_enabled = 1'b0;
      #500;
      expect_count("written blocks while disabled", written_while_disabled, 0);
      if (u_far.link_up)
        fail("far end up while disabled");
      far_enabled = 1'b1;
      u_far.set_enable(1'b1);
      wait_up("after enable");

      // a last burst after all the restarts
      reads_before = reads_done;
      writes_before = writes_done;
      traffic(60, 50);
      wait_drained("final traffic");
      expect_count("final requests answered", (reads_done - reads_before) + (writes_done - writes_before), 60);
    end

    expect_count("far end protocol errors", u_far.protocol_errors, speed_slots > 0 ? 0 : 4);
    expect_count("far end crc errors", u_far.crc_errors_seen, speed_slots > 0 ? 0 : 1);
    expect_count("far end invalid sync headers", u_far.sync_errors_seen, 0);
    $display("%t far end epoch %0d, flits sent %0d, received %0d, near end crc failures %0d, stale responses %0d",
             $realtime, u_far.epoch, u_far.flits_sent, u_far.flits_received, near_crc_errors, near_stale);
    if (bench_errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL with %0d errors", bench_errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
