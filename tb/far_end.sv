module far_end
  import d2d_pkg::*;
#(
  parameter int LINK = 0,
  parameter real PPM = 0.0,
  parameter int SEED = 1
) (
  output logic [7:0]   lane_clk,
  output logic [527:0] lane_data,
  input  logic         tx_clk,
  input  logic [527:0] tx_data
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int DEPTH = LANE_BUFFER_DEPTH;
  localparam int ENTRIES = LANE_BUFFER_ENTRIES;
  localparam real NOMINAL_PERIOD_PS = 2560.0;
  localparam real LANE_PERIOD_PS = NOMINAL_PERIOD_PS / (1.0 + PPM / 1.0e6);

  // the dut's marker interval is not known here, so confirming waits for the largest one
  localparam int CONFIRM_LIMIT = 2 * 4095 + 64;

  // rule breaks that the testbench can ask for
  localparam int VIOLATION_NONE = 0;
  localparam int VIOLATION_DATA = 1;
  localparam int VIOLATION_EARLY_CLOSE = 2;
  localparam int VIOLATION_TYPES = 3;

  localparam int HUNTING = 0;
  localparam int CONFIRMING = 1;
  localparam int LOCKED = 2;

  localparam logic [31:0] SEED_HASH = (32'(SEED) ^ (32'(LINK) << 16) ^ 32'h5EED_0D2D) * 32'd2654435761;

  // the far end keeps its epoch for the whole run; its start comes from the seed
  localparam int START_EPOCH = int'(SEED_HASH[31:27]);

  typedef struct {
    longint ready;
    logic [110:0] slot;
    logic [511:0] line;
  } response_t;

  typedef struct {
    longint slot;
    int index;
    int domain;
  } completion_sent_t;

  typedef struct {
    longint arrival;
    bit control;
    bit credited;
    int bound;
    logic [511:0] vector;
  } entry_t;

  // status
  bit link_up = 1'b0;
  int epoch = START_EPOCH;
  longint flits_received = 0;
  longint flits_sent = 0;
  int credits_held = 0;
  int protocol_errors = 0;
  int crc_errors_seen = 0;
  int sync_errors_seen = 0;
  bit rx_locked = 1'b0;
  logic [511:0] memory [logic [57:0]];
  event flit_received_event;
  event flit_sent_event;

  // settings
  bit enabled = 1'b0;
  int marker_interval_slots = MARKER_INTERVAL_RESET;
  int skew [LANES] = '{default: 0};
  int offset [LANES] = '{default: 0};
  longint turnaround_ps = 4000;
  // arrival of the near end's last header or data flit; a credit flit that returns one
  // credit and closes no group must come within 48 slots of it (128 core cycles and the
  // transmit FIFO, with margin)
  longint single_credit_window_ps = 48 * 2560;
  longint traffic_arrival = -1;
  longint response_latency_ps = 20000;
  bit read_paused = 1'b0;
  bit completions_held = 1'b0;
  bit crc_inject_pending = 1'b0;
  bit restart_armed = 1'b0;
  bit log_completions = 1'b0;
  int violation = VIOLATION_NONE;
  int stray_lane = 0;
  int stray_blocks = 0;
  int bad_sync_blocks = 0;
  bit late_acknowledge = 1'b0;
  completion_sent_t completions_sent [$];
  int abandoned_epoch = -1;
  int abandoned_flits = 0;
  int burst_stage = 0;
  bit burst_reads = 1'b0;
  int overrun_phase = -1;
  bit overrunning = 1'b0;

  // init exchange
  int proposal = (START_EPOCH + 1) % 256;
  bit proposal_ack = 1'b0;
  bit received_match = 1'b0;
  bit sent_match = 1'b0;
  int init_wait = INIT_SPACING;

  // transmit
  longint slot_number = 0;
  longint lane_phase [LANES];
  int marker_count = 0;
  bit idle_complement = 1'b0;
  logic [57:0] scrambler_state [LANES] = '{default: '1};
  logic [65:0] history [LANES][8];
  logic [31:0] tx_crc = CRC_INIT;
  int outstanding = 0;
  int slots_read = 0;
  int credit_count_sent = 0;
  bit tx_group_open = 1'b0;
  logic [511:0] tx_lines [3];
  int tx_line_count = 0;
  int tx_line_index = 0;
  response_t read_responses [$];
  response_t completions [$];

  // receive
  logic [57:0] descrambler_state [LANES] = '{default: '1};
  int lock_state [LANES] = '{default: HUNTING};
  int lock_count [LANES] = '{default: 0};
  int window_count [LANES] = '{default: 0};
  int invalid_count [LANES] = '{default: 0};
  entry_t receive_buffer [$];
  int buffer_credited = 0;
  int dut_credited = 0;
  int dut_count_received = 0;
  logic [31:0] rx_crc = CRC_INIT;
  bit rx_group_open = 1'b0;
  logic [110:0] rx_slots [3];
  int rx_slot_count = 0;
  int rx_data_due = 0;
  logic [511:0] rx_lines [3];
  int rx_line_count = 0;
  int read_id_epoch [READ_IDS] = '{default: -1};
  int open_group_slots = 0;

  // credit loop at the pins, in ps: the far end's share runs from a dut flit's arrival here to the
  // lane write edge at the dut of the flit that returns its credit, the dut's share from that edge
  // for a flit of this end to the arrival here of the dut flit that returns its credit
  bit loop_measuring = 1'b0;
  longint far_arrivals [$];
  longint near_arrivals [$];
  longint far_share_sum = 0;
  longint far_share_count = 0;
  longint near_share_sum = 0;
  longint near_share_count = 0;

  logic [31:0] crc_table [256];
  bit crc_table_ready = 1'b0;

  // scratch for the per-slot tasks, kept static because wide locals cost a clear on every call
  bit tx_written;
  bit tx_control;
  logic [511:0] tx_vector;
  logic [110:0] tx_slots [3];
  logic [511:0] rx_vector;
  entry_t rx_entry;
  entry_t read_entry;

  localparam logic [527:0] ALL_IDLE = {8{IDLE_PAYLOAD, SYNC_CONTROL}};
  localparam logic [527:0] ALL_IDLE_COMPLEMENT = {8{~IDLE_PAYLOAD, SYNC_CONTROL}};
  localparam logic [527:0] ALL_MARKER = {8{MARKER_PAYLOAD, SYNC_CONTROL}};

  // coding functions

  function automatic void build_crc_table();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] remainder;
      remainder = 32'(value) << 24;
      for (int i = 0; i < 8; i++)
        remainder = remainder[31] ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
      crc_table[value] = remainder;
    end
    crc_table_ready = 1'b1;
  endfunction

  // bit 511 first, one table step per byte
  function automatic logic [31:0] crc_flit(logic [31:0] crc, logic [511:0] vector);
    if (!crc_table_ready)
      build_crc_table();
    for (int word = 15; word >= 0; word--) begin
      crc = crc ^ vector[32*word +: 32];
      for (int i = 0; i < 4; i++)
        crc = (crc << 8) ^ crc_table[crc[31:24]];
    end
    return crc;
  endfunction

  // history[57] is the latest line bit, history[0] the one 58 bits back
  function automatic logic [63:0] scramble(logic [63:0] data, inout logic [57:0] history_bits);
    logic [63:0] result;
    result[38:0] = data[38:0] ^ history_bits[57:19] ^ history_bits[38:0];
    result[63:39] = data[63:39] ^ result[24:0] ^ {result[5:0], history_bits[57:39]};
    history_bits = result[63:6];
    return result;
  endfunction

  function automatic logic [63:0] descramble(logic [63:0] data, inout logic [57:0] history_bits);
    logic [63:0] result;
    result = data ^ {data[24:0], history_bits[57:19]} ^ {data[5:0], history_bits};
    history_bits = data[63:6];
    return result;
  endfunction

  function automatic logic [511:0] pack_control(logic [7:0] kind, logic [447:0] content);
    logic [511:0] vector;
    for (int k = 0; k < LANES; k++)
      vector[64*k +: 64] = {content[56*k +: 56], kind};
    return vector;
  endfunction

  function automatic logic [447:0] unpack_control(logic [511:0] vector);
    logic [447:0] content;
    for (int k = 0; k < LANES; k++)
      content[56*k +: 56] = vector[64*k+8 +: 56];
    return content;
  endfunction

  function automatic logic [511:0] unwritten_line(logic [57:0] address);
    return {8{6'h2A, address}};
  endfunction

  // slot [18:15] is the header opcode and [46:43] its status
  function automatic logic [110:0] response_slot(logic [110:0] request, logic [3:0] opcode);
    logic [110:0] slot;
    slot = request;
    slot[18:15] = opcode;
    slot[46:43] = STATUS_GOOD;
    return slot;
  endfunction

  // link state

  task automatic update_credits_held();
    credits_held = (link_up && outstanding < DEPTH) ? DEPTH - outstanding : 0;
  endtask

  task automatic link_down();
    link_up = 1'b0;
    far_arrivals.delete();
    near_arrivals.delete();
    receive_buffer.delete();
    buffer_credited = 0;
    rx_group_open = 1'b0;
    rx_slot_count = 0;
    rx_data_due = 0;
    rx_line_count = 0;
    tx_group_open = 1'b0;
    tx_line_count = 0;
    tx_line_index = 0;
    // a restart counts the proposal as used
    epoch = proposal;
    proposal = (epoch + 1) % 256;
    proposal_ack = 1'b0;
    received_match = 1'b0;
    sent_match = 1'b0;
    init_wait = INIT_SPACING;
    burst_stage = 0;
    overrun_phase = -1;
    overrunning = 1'b0;
    update_credits_held();
  endtask

  task automatic come_up();
    link_up = 1'b1;
    epoch = proposal;
    outstanding = 0;
    slots_read = 0;
    credit_count_sent = 0;
    dut_count_received = 0;
    dut_credited = 0;
    traffic_arrival = -1;
    tx_crc = CRC_INIT;
    rx_crc = CRC_INIT;
    receive_buffer.delete();
    buffer_credited = 0;
    far_arrivals.delete();
    near_arrivals.delete();
    update_credits_held();
  endtask

  task automatic loop_measure(bit on);
    loop_measuring = on;
    if (on) begin
      far_share_sum = 0;
      far_share_count = 0;
      near_share_sum = 0;
      near_share_count = 0;
    end
  endtask

  // mean shares in ns since the measurement was turned on
  function automatic void loop_shares(output real far_ns, output real near_ns);
    far_ns = far_share_count > 0 ? real'(far_share_sum) / real'(far_share_count) / 1000.0 : 1.0e6;
    near_ns = near_share_count > 0 ? real'(near_share_sum) / real'(near_share_count) / 1000.0 : 1.0e6;
  endfunction

  task automatic protocol_error(string reason);
    protocol_errors++;
    $display("%t far_end %0d: protocol error: %s", $realtime, LINK, reason);
    link_down();
  endtask

  task automatic crc_failure();
    crc_errors_seen++;
    $display("%t far_end %0d: crc failure", $realtime, LINK);
    link_down();
  endtask

  task automatic accept_init(int proposed, bit acknowledged);
    if (proposed > proposal) begin
      proposal = proposed;
      received_match = 1'b0;
      sent_match = 1'b0;
    end
    proposal_ack = 1'b1;
    if (acknowledged && proposed == proposal)
      received_match = 1'b1;
    if (received_match && sent_match)
      come_up();
  endtask

  // testbench controls

  task automatic configure(int marker_interval, int skew_blocks [8], int offset_bits [8]);
    if (enabled)
      $display("%t far_end %0d: configured while enabled", $realtime, LINK);
    marker_interval_slots = marker_interval < MARKER_INTERVAL_MIN ? MARKER_INTERVAL_MIN : marker_interval;
    marker_count = 0;
    for (int k = 0; k < LANES; k++) begin
      if (skew_blocks[k] < 0 || skew_blocks[k] > 3 || offset_bits[k] < 0 || offset_bits[k] > 65)
        $error("far_end %0d: lane %0d skew %0d or offset %0d out of range", LINK, k, skew_blocks[k], offset_bits[k]);
      skew[k] = skew_blocks[k] < 0 ? 0 : (skew_blocks[k] > 3 ? 3 : skew_blocks[k]);
      offset[k] = offset_bits[k] < 0 ? 0 : (offset_bits[k] > 65 ? 65 : offset_bits[k]);
    end
  endtask

  task automatic set_enable(bit on);
    if (on && !enabled) begin
      enabled = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        lock_state[k] = HUNTING;
        lock_count[k] = 0;
      end
      rx_locked = 1'b0;
      link_down();
    end else if (!on && enabled) begin
      enabled = 1'b0;
      rx_locked = 1'b0;
      link_down();
    end
  endtask

  task automatic set_turnaround(int ns);
    turnaround_ps = 1000 * longint'(ns);
  endtask

  task automatic set_response_latency(int ns);
    response_latency_ps = 1000 * longint'(ns);
  endtask

  task automatic set_read_pause(bit on);
    read_paused = on;
  endtask

  task automatic set_hold_completions(bit on);
    completions_held = on;
  endtask

  task automatic inject_crc_error();
    crc_inject_pending = 1'b1;
  endtask

  // the next chance to break the given rule is taken once
  task automatic inject_violation(int kind);
    violation = kind;
  endtask

  // written blocks on one lane alone, in slots that would carry idles
  task automatic send_stray_blocks(int lane, int count);
    stray_lane = lane;
    stray_blocks = count;
  endtask

  // Acknowledge only once acknowledged, so that the dut has sent its acknowledge before it
  // receives this end's, the reverse of the usual order.
  task automatic set_late_acknowledge(bit on);
    late_acknowledge = on;
  endtask

  // idles with an invalid sync header on every lane
  task automatic send_bad_sync(int count);
    bad_sync_blocks = count;
  endtask

  task automatic restart();
    if (enabled)
      link_down();
  endtask

  // Three write completions held back and sent together in one header flit, with three read
  // answers and their data ahead of it if asked, then in the next flit slot a data flit that no
  // slot announced.
  task automatic send_completion_burst(bit reads_first);
    burst_reads = reads_first;
    burst_stage = 1;
  endtask

  // Header flits and their data go out whatever the credits, from the slot at the given place
  // in the marker interval until this end goes down.
  task automatic overrun_credits(int phase);
    overrun_phase = phase;
    overrunning = 1'b0;
  endtask

  // restart once, right after the next init flit that acknowledges a proposal
  task automatic restart_after_ack();
    restart_armed = 1'b1;
    abandoned_epoch = -1;
    abandoned_flits = 0;
  endtask

  function automatic int credits_owed();
    return link_up ? slots_read - credit_count_sent : 0;
  endfunction

  // receive buffer reads

  task automatic accept_group(longint now);
    int line_index;
    line_index = 0;
    for (int i = 0; i < rx_slot_count; i++) begin
      logic [110:0] slot;
      logic [57:0] address;
      response_t response;
      slot = rx_slots[i];
      address = slot[104:47];
      response.ready = now + response_latency_ps;
      if (slot[18:15] == OP_WRITE) begin
        memory[address] = rx_lines[line_index];
        line_index++;
        response.slot = response_slot(slot, OP_WRITE_CPL);
        response.line = '0;
        completions.push_back(response);
      end else begin
        response.slot = response_slot(slot, OP_READ_RSP);
        // if and else in place of a conditional expression, which the
        // simulator evaluated to zero on 512-bit operands
        if (memory.exists(address))
          response.line = memory[address];
        else
          response.line = unwritten_line(address);
        read_responses.push_back(response);
      end
    end
    rx_group_open = 1'b0;
    rx_slot_count = 0;
    rx_line_count = 0;
  endtask

  task automatic decode_header_slots(logic [447:0] content, int bound, longint now);
    int count;
    int data;
    bit gap;
    count = 0;
    data = 0;
    gap = 1'b0;
    for (int i = 0; i < 3; i++) begin
      logic [110:0] slot;
      slot = content[111*i +: 111];
      if (!slot[0]) begin
        gap = 1'b1;
      end else begin
        if (gap) begin
          protocol_error("header slots not packed from slot 0");
          return;
        end
        if (slot[8:1] != epoch[7:0]) begin
          protocol_error("request slot with another epoch");
          return;
        end
        if (slot[18:15] == OP_READ) begin
          if (int'(slot[14:9]) >= READ_IDS) begin
            protocol_error("read identifier out of range");
            return;
          end
          if (read_id_epoch[int'(slot[14:9])] == epoch) begin
            protocol_error("read identifier already in use");
            return;
          end
          read_id_epoch[int'(slot[14:9])] = epoch;
        end else if (slot[18:15] == OP_WRITE) begin
          data++;
        end else begin
          protocol_error("slot opcode is not a request");
          return;
        end
        rx_slots[count] = slot;
        count++;
      end
    end
    if (count == 0) begin
      protocol_error("header flit with no valid slot");
      return;
    end
    // a header flit spends one credit, and each of its data flits one more as
    // it goes; a group without data needs no closing flit and takes effect at once
    if (bound + 1 > DEPTH) begin
      protocol_error("header flit sent beyond its credits");
      return;
    end
    rx_group_open = 1'b1;
    rx_slot_count = count;
    rx_data_due = data;
    rx_line_count = 0;
    if (data == 0) begin
      accept_group(now);
      rx_group_open = 1'b0;
    end
  endtask

  task automatic decode_flit(entry_t entry, longint now);
    logic [7:0] kind;
    logic [447:0] content;
    logic [511:0] zeroed;
    logic [31:0] expected;
    int returned;

    if (!entry.control) begin
      if (rx_data_due == 0) begin
        protocol_error("data flit that no slot announced");
        return;
      end
      if (entry.bound + 1 > DEPTH) begin
        protocol_error("data flit sent beyond its credits");
        return;
      end
      rx_lines[rx_line_count] = entry.vector;
      rx_line_count++;
      traffic_arrival = entry.arrival;
      rx_data_due--;
      rx_crc = crc_flit(rx_crc, entry.vector);
      return;
    end

    kind = entry.vector[7:0];
    for (int k = 1; k < LANES; k++)
      if (entry.vector[64*k +: 8] != kind) begin
        protocol_error("type bytes differ between lanes");
        return;
      end
    content = unpack_control(entry.vector);
    zeroed = entry.vector;
    zeroed[511:480] = '0;

    if (kind == TYPE_INIT) begin
      if (crc_flit(CRC_INIT, zeroed) != entry.vector[511:480]) begin
        crc_failure();
        return;
      end
      if (content[CONTENT_ACK_BIT] && content[CONTENT_EPOCH_LSB +: 8] == epoch[7:0]) begin
        if (rx_group_open)
          protocol_error("init flit inside a group");
        return;
      end
      link_down();
      accept_init(int'(content[CONTENT_EPOCH_LSB +: 8]), content[CONTENT_ACK_BIT]);
      return;
    end

    if (kind != TYPE_HEADER && kind != TYPE_CREDIT) begin
      protocol_error("unknown flit type");
      return;
    end
    if (rx_data_due != 0 && kind != TYPE_CREDIT) begin
      protocol_error("header flit where a data flit is due");
      return;
    end
    expected = crc_flit(rx_crc, zeroed);
    rx_crc = CRC_INIT;
    if (expected != entry.vector[511:480]) begin
      crc_failure();
      return;
    end
    if (content[415:350] != '0) begin
      protocol_error("reserved control flit bits set");
      return;
    end
    if (content[CONTENT_EPOCH_LSB +: 8] != epoch[7:0]) begin
      protocol_error("control flit with another epoch");
      return;
    end

    returned = (int'(content[CONTENT_CREDIT_LSB +: 8]) - dut_count_received) & 255;
    if (returned > outstanding) begin
      protocol_error("more credits returned than spent");
      return;
    end
    outstanding -= returned;
    dut_count_received = int'(content[CONTENT_CREDIT_LSB +: 8]);
    for (int i = 0; i < returned && near_arrivals.size() > 0; i++) begin
      longint sent_edge = near_arrivals.pop_front();
      if (loop_measuring) begin
        near_share_sum += entry.arrival - sent_edge;
        near_share_count++;
      end
    end
    update_credits_held();

    // a credit flit between the data flits of a group leaves it open
    if (kind == TYPE_CREDIT && rx_data_due != 0) begin
      if (returned < 2) begin
        protocol_error("credit flit inside a group that returns fewer than two credits");
        return;
      end
      if (entry.bound > DEPTH) begin
        protocol_error("credit flit sent beyond its credits");
        return;
      end
      for (int i = 0; i < 3; i++)
        if (content[111*i]) begin
          protocol_error("credit flit with a valid slot");
          return;
        end
      return;
    end

    if (kind == TYPE_CREDIT) begin
      if (!rx_group_open && returned < 1) begin
        protocol_error("credit flit that closes no group and returns no credit");
        return;
      end
      if (!rx_group_open && returned == 1 && (traffic_arrival < 0 || entry.arrival - traffic_arrival > single_credit_window_ps)) begin
        protocol_error($sformatf("credit flit that returns one credit %0d ns after the last header or data flit", (entry.arrival - traffic_arrival) / 1000));
        return;
      end
      if (entry.bound > DEPTH || (entry.bound == DEPTH && returned < 2)) begin
        protocol_error("credit flit sent beyond its credits");
        return;
      end
    end

    if (rx_group_open)
      accept_group(now);

    if (kind == TYPE_HEADER) begin
      traffic_arrival = entry.arrival;
      decode_header_slots(content, entry.bound, now);
    end else begin
      for (int i = 0; i < 3; i++)
        if (content[111*i]) begin
          protocol_error("credit flit with a valid slot");
          return;
        end
    end
  endtask

  task automatic read_due(longint now);
    if (read_paused)
      return;
    while (receive_buffer.size() > 0 && receive_buffer[0].arrival + turnaround_ps <= now) begin
      read_entry = receive_buffer.pop_front();
      if (read_entry.credited) begin
        buffer_credited--;
        slots_read++;
      end
      decode_flit(read_entry, read_entry.arrival + turnaround_ps);
    end
  endtask

  // receive side

  task automatic receive_slot(longint now);
    int written;
    int markers;
    int invalid;
    int control_lanes;
    bit locked;
    bit is_init;

    read_due(now);

    // only reported, because the far end cannot tell a missing closing flit from a slow one
    if (link_up && rx_group_open && rx_data_due == 0 && receive_buffer.size() == 0) begin
      open_group_slots++;
      if (open_group_slots == 64)
        $display("%t far_end %0d: group left open for 64 slots without a closing flit", $realtime, LINK);
    end else begin
      open_group_slots = 0;
    end

    // idles and markers on locked lanes only move the lock windows
    if (rx_locked && (tx_data == ALL_IDLE || tx_data == ALL_IDLE_COMPLEMENT || tx_data == ALL_MARKER)) begin
      for (int k = 0; k < LANES; k++) begin
        window_count[k]++;
        if (window_count[k] == 64) begin
          window_count[k] = 0;
          invalid_count[k] = 0;
        end
      end
      return;
    end

    written = 0;
    markers = 0;
    invalid = 0;
    control_lanes = 0;
    locked = 1'b1;

    for (int k = 0; k < LANES; k++) begin
      logic [65:0] word;
      logic [63:0] payload;
      logic [57:0] state;
      bit valid;
      bit fixed;
      bit marker;
      word = tx_data[66*k +: 66];
      payload = word[65:2];
      valid = (word[1:0] === SYNC_DATA) || (word[1:0] === SYNC_CONTROL);
      marker = (word[1:0] === SYNC_CONTROL) && (payload === MARKER_PAYLOAD);
      fixed = marker || ((word[1:0] === SYNC_CONTROL) && (payload === IDLE_PAYLOAD || payload === ~IDLE_PAYLOAD));

      case (lock_state[k])
        HUNTING: begin
          lock_count[k] = valid ? lock_count[k] + 1 : 0;
          if (lock_count[k] == 64) begin
            lock_state[k] = CONFIRMING;
            lock_count[k] = 0;
          end
        end
        CONFIRMING: begin
          lock_count[k]++;
          if (!valid || lock_count[k] > CONFIRM_LIMIT) begin
            lock_state[k] = HUNTING;
            lock_count[k] = 0;
          end else if (fixed) begin
            lock_state[k] = LOCKED;
            window_count[k] = 0;
            invalid_count[k] = 0;
          end
        end
        default: begin
          window_count[k]++;
          if (!valid)
            invalid_count[k]++;
          if (invalid_count[k] == 16) begin
            lock_state[k] = HUNTING;
            lock_count[k] = 0;
          end else if (window_count[k] == 64) begin
            window_count[k] = 0;
            invalid_count[k] = 0;
          end
        end
      endcase
      if (lock_state[k] != LOCKED)
        locked = 1'b0;

      if (!valid) begin
        invalid++;
      end else if (marker) begin
        markers++;
      end else if (!fixed) begin
        written++;
        if (word[1])
          control_lanes++;
        state = descrambler_state[k];
        rx_vector[64*k +: 64] = descramble(payload, state);
        descrambler_state[k] = state;
      end
    end
    rx_locked = locked;

    if (!locked) begin
      if (link_up)
        link_down();
      return;
    end

    // one bad sync header already means the dut's stream broke off, as in its resets
    if (invalid != 0) begin
      if (link_up) begin
        sync_errors_seen++;
        $display("%t far_end %0d: invalid sync header, link down", $realtime, LINK);
        link_down();
      end
      return;
    end

    if (written == 0) begin
      if (markers != 0 && markers != LANES && link_up)
        protocol_error("marker on only some lanes");
      return;
    end
    if (written != LANES) begin
      if (link_up)
        protocol_error("written block on only some lanes");
      return;
    end
    if (control_lanes != 0 && control_lanes != LANES) begin
      if (link_up)
        protocol_error("mixed sync headers in one flit");
      return;
    end

    is_init = control_lanes == LANES && rx_vector[7:0] == TYPE_INIT;
    if (link_up) begin
      flits_received++;
      -> flit_received_event;
      rx_entry.arrival = now;
      rx_entry.control = control_lanes == LANES;
      rx_entry.credited = !is_init;
      rx_entry.vector = rx_vector;
      rx_entry.bound = 0;
      if (rx_entry.credited) begin
        if (buffer_credited >= ENTRIES) begin
          protocol_error("receive buffer overflow");
          return;
        end
        rx_entry.bound = int'(dut_credited) - credit_count_sent;
        dut_credited++;
        buffer_credited++;
        far_arrivals.push_back(now);
      end
      receive_buffer.push_back(rx_entry);
    end else begin
      receive_while_down(control_lanes == LANES);
    end
  endtask

  // The chain over data flits is not followed while down, so a header flit after data fails its
  // check here and is ignored, where the dut would restart the exchange.
  task automatic receive_while_down(bit control);
    logic [7:0] kind;
    logic [511:0] zeroed;
    logic [447:0] content;
    if (!control)
      return;
    kind = rx_vector[7:0];
    for (int k = 1; k < LANES; k++)
      if (rx_vector[64*k +: 8] != kind)
        return;
    zeroed = rx_vector;
    zeroed[511:480] = '0;
    if (crc_flit(CRC_INIT, zeroed) != rx_vector[511:480])
      return;
    content = unpack_control(rx_vector);
    if (kind == TYPE_INIT) begin
      accept_init(int'(content[CONTENT_EPOCH_LSB +: 8]), content[CONTENT_ACK_BIT]);
    end else if (kind == TYPE_HEADER || kind == TYPE_CREDIT) begin
      // A flit of the own proposal restarts this end, and other epochs are old traffic. Unless an init
      // flit was lost, the dut's acknowledge arrives ahead of such a flit and brings this end up, so
      // the bench also counts it as an error.
      if (int'(content[CONTENT_EPOCH_LSB +: 8]) == proposal) begin
        protocol_errors++;
        $display("%t far_end %0d: protocol error: header or credit flit of the own proposal %0d while initialising", $realtime, LINK, proposal);
        link_down();
      end else if (int'(content[CONTENT_EPOCH_LSB +: 8]) == abandoned_epoch) begin
        abandoned_flits++;
      end
    end
  endtask

  always @(negedge tx_clk)
    if (enabled)
      receive_slot($time);

  // marker spacing of the dut, also while this end is disabled
  longint receive_slots = 0;
  longint last_marker_slot = -1;
  int marker_gap = 0;

  always @(negedge tx_clk) begin
    receive_slots++;
    if (tx_data == ALL_MARKER) begin
      if (last_marker_slot >= 0)
        marker_gap = int'(receive_slots - last_marker_slot);
      last_marker_slot = receive_slots;
    end
  end

  // transmit side

  task automatic choose_responses(longint now, output logic [110:0] slots [3], output int count);
    int read_index;
    int completion_index;
    int data;
    int limit;
    read_index = 0;
    completion_index = 0;
    data = 0;
    count = 0;
    slots = '{default: '0};
    limit = overrunning ? 1 << 20 : DEPTH;
    while (count < 3 && burst_stage == 0) begin
      bit read_fits;
      bit completion_fits;
      read_fits = read_index < read_responses.size()
        && read_responses[read_index].ready <= now
        && outstanding + 1 <= limit;
      completion_fits = !completions_held && completion_index < completions.size()
        && completions[completion_index].ready <= now
        && outstanding + 1 <= limit;
      if (read_fits && completion_fits) begin
        if (completions[completion_index].ready < read_responses[read_index].ready)
          read_fits = 1'b0;
        else
          completion_fits = 1'b0;
      end
      if (read_fits) begin
        slots[count] = read_responses[read_index].slot;
        tx_lines[data] = read_responses[read_index].line;
        data++;
        read_index++;
        count++;
      end else if (completion_fits) begin
        slots[count] = completions[completion_index].slot;
        if (log_completions)
          completions_sent.push_back('{slot_number, completion_index, int'(slots[count][26:19])});
        completion_index++;
        count++;
      end else begin
        break;
      end
    end
    for (int i = 0; i < read_index; i++) begin
      logic [110:0] slot;
      slot = read_responses.pop_front().slot;
      if (read_id_epoch[int'(slot[14:9])] == int'(slot[8:1]))
        read_id_epoch[int'(slot[14:9])] = -1;
    end
    for (int i = 0; i < completion_index; i++)
      void'(completions.pop_front());
    tx_line_count = data;
    tx_line_index = 0;
  endtask

  function automatic logic [511:0] control_flit(logic [7:0] kind, logic [110:0] slots [3], int credit_count, int epoch_field, bit ack);
    logic [447:0] content;
    content = '0;
    content[110:0] = slots[0];
    content[221:111] = slots[1];
    content[332:222] = slots[2];
    content[CONTENT_CREDIT_LSB +: 8] = 8'(credit_count);
    content[CONTENT_EPOCH_LSB +: 8] = 8'(epoch_field);
    content[CONTENT_ACK_BIT] = ack;
    return pack_control(kind, content);
  endfunction

  task automatic seal_control(inout logic [511:0] vector, input logic [31:0] chain);
    logic [31:0] crc;
    crc = crc_flit(chain, vector);
    if (crc_inject_pending) begin
      crc = crc ^ 32'h1;
      crc_inject_pending = 1'b0;
    end
    vector[511:480] = crc;
  endtask

  function automatic bit burst_due(longint now);
    if (completions.size() < 3 || completions[2].ready > now)
      return 1'b0;
    if (burst_reads && (read_responses.size() < 3 || read_responses[2].ready > now))
      return 1'b0;
    // room for the whole sequence, so that no credit check can hold back its last flit
    return outstanding + (burst_reads ? 6 : 2) <= DEPTH;
  endfunction

  task automatic schedule_up(longint now);
    int count;
    int owed;
    int count_before;
    owed = slots_read - credit_count_sent;
    count_before = credit_count_sent;

    if (overrun_phase >= 0 && marker_count == overrun_phase)
      overrunning = 1'b1;

    if (burst_stage == 1 && tx_line_index >= tx_line_count && burst_due(now)) begin
      tx_slots = '{default: '0};
      if (burst_reads) begin
        for (int i = 0; i < 3; i++) begin
          response_t response;
          response = read_responses.pop_front();
          tx_slots[i] = response.slot;
          tx_lines[i] = response.line;
          if (read_id_epoch[int'(response.slot[14:9])] == int'(response.slot[8:1]))
            read_id_epoch[int'(response.slot[14:9])] = -1;
        end
        tx_line_count = 3;
        tx_line_index = 0;
        tx_group_open = 1'b1;
        burst_stage = 2;
      end else begin
        for (int i = 0; i < 3; i++)
          tx_slots[i] = completions.pop_front().slot;
        burst_stage = 3;
      end
      tx_vector = control_flit(TYPE_HEADER, tx_slots, slots_read, epoch, 1'b0);
      tx_control = 1'b1;
      tx_written = 1'b1;
      seal_control(tx_vector, tx_crc);
      tx_crc = CRC_INIT;
      credit_count_sent = slots_read;
    end else if (burst_stage == 2 && tx_line_index >= tx_line_count) begin
      tx_slots = '{default: '0};
      for (int i = 0; i < 3; i++)
        tx_slots[i] = completions.pop_front().slot;
      tx_vector = control_flit(TYPE_HEADER, tx_slots, slots_read, epoch, 1'b0);
      tx_group_open = 1'b0;
      tx_control = 1'b1;
      tx_written = 1'b1;
      seal_control(tx_vector, tx_crc);
      tx_crc = CRC_INIT;
      credit_count_sent = slots_read;
      burst_stage = 3;
    end else if (burst_stage == 3) begin
      burst_stage = 0;
      for (int i = 0; i < 16; i++)
        tx_vector[32*i +: 32] = $urandom;
      tx_crc = crc_flit(tx_crc, tx_vector);
      tx_written = 1'b1;
      $display("%t far_end %0d: data flit that no slot announced, after a header flit of three completions", $realtime, LINK);
    end else if (violation == VIOLATION_DATA && tx_line_index >= tx_line_count && outstanding < DEPTH) begin
      violation = VIOLATION_NONE;
      for (int i = 0; i < 16; i++)
        tx_vector[32*i +: 32] = $urandom;
      tx_crc = crc_flit(tx_crc, tx_vector);
      tx_written = 1'b1;
      $display("%t far_end %0d: data flit that no slot announced", $realtime, LINK);
    end else if (violation == VIOLATION_EARLY_CLOSE && tx_line_index == 0 && tx_line_count > 0) begin
      violation = VIOLATION_NONE;
      tx_slots = '{default: '0};
      tx_vector = control_flit(TYPE_HEADER, tx_slots, slots_read, epoch, 1'b0);
      tx_line_count = 0;
      tx_group_open = 1'b0;
      tx_control = 1'b1;
      tx_written = 1'b1;
      seal_control(tx_vector, tx_crc);
      tx_crc = CRC_INIT;
      credit_count_sent = slots_read;
      $display("%t far_end %0d: header flit where a data flit is due", $realtime, LINK);
    end else if (tx_line_index < tx_line_count) begin
      // a data flit waits for its credit, and a credit flit that returns two
      // or more may go in the meantime, into the extra entry if need be
      if (overrunning || outstanding < DEPTH) begin
        tx_vector = tx_lines[tx_line_index];
        tx_line_index++;
        tx_crc = crc_flit(tx_crc, tx_vector);
        tx_written = 1'b1;
      end else if (owed >= 2 && outstanding <= DEPTH) begin
        tx_slots = '{default: '0};
        tx_vector = control_flit(TYPE_CREDIT, tx_slots, slots_read, epoch, 1'b0);
        tx_control = 1'b1;
        tx_written = 1'b1;
        seal_control(tx_vector, tx_crc);
        tx_crc = CRC_INIT;
        credit_count_sent = slots_read;
      end
    end else begin
      choose_responses(now, tx_slots, count);
      if (count > 0) begin
        tx_vector = control_flit(TYPE_HEADER, tx_slots, slots_read, epoch, 1'b0);
        tx_group_open = tx_line_count > 0;
        tx_written = 1'b1;
      end else if ((tx_group_open && outstanding < DEPTH) || (owed >= 2 && outstanding <= DEPTH)) begin
        tx_vector = control_flit(TYPE_CREDIT, tx_slots, slots_read, epoch, 1'b0);
        tx_group_open = 1'b0;
        tx_written = 1'b1;
      end
      // the CRC covers the changed type byte, so only the type check can find it
      if (tx_written && violation == VIOLATION_TYPES) begin
        violation = VIOLATION_NONE;
        tx_vector[64*5 +: 8] = tx_vector[7:0] == TYPE_HEADER ? TYPE_CREDIT : TYPE_HEADER;
        $display("%t far_end %0d: type byte of lane 5 differs", $realtime, LINK);
      end
      if (tx_written) begin
        tx_control = 1'b1;
        seal_control(tx_vector, tx_crc);
        tx_crc = CRC_INIT;
        credit_count_sent = slots_read;
      end
    end

    if (tx_written) begin
      longint edge_at_dut = write_edge_ps(slot_number);
      for (int i = 0; i < credit_count_sent - count_before && far_arrivals.size() > 0; i++) begin
        longint arrival = far_arrivals.pop_front();
        if (loop_measuring) begin
          far_share_sum += edge_at_dut - arrival;
          far_share_count++;
        end
      end
      near_arrivals.push_back(edge_at_dut);
      outstanding++;
      flits_sent++;
      update_credits_held();
      -> flit_sent_event;
    end
  endtask

  task automatic transmit_slot(longint now);
    bit marker_slot;

    read_due(now);
    marker_slot = marker_count == 0;
    marker_count = (marker_count + 1) % marker_interval_slots;
    tx_written = 1'b0;
    tx_control = 1'b0;

    if (enabled && !link_up && init_wait < INIT_SPACING)
      init_wait++;
    if (enabled && !marker_slot) begin
      if (link_up) begin
        schedule_up(now);
      end else if (init_wait >= INIT_SPACING && rx_locked) begin
        bit ack;
        ack = proposal_ack && (received_match || !late_acknowledge);
        tx_slots = '{default: '0};
        tx_vector = control_flit(TYPE_INIT, tx_slots, 0, proposal, ack);
        seal_control(tx_vector, CRC_INIT);
        tx_written = 1'b1;
        tx_control = 1'b1;
        init_wait = 0;
        if (ack)
          sent_match = 1'b1;
        if (ack && restart_armed) begin
          // the next init flit keeps its spacing, which gives the dut time to come up on this one
          restart_armed = 1'b0;
          abandoned_epoch = proposal;
          $display("%t far_end %0d: restart after acknowledging proposal %0d", $realtime, LINK, proposal);
          link_down();
          init_wait = 0;
        end else if (received_match && sent_match) begin
          come_up();
        end
      end
    end

    if (marker_slot) begin
      for (int k = 0; k < LANES; k++)
        history[k][slot_number[2:0]] = {MARKER_PAYLOAD, SYNC_CONTROL};
    end else if (!tx_written) begin
      for (int k = 0; k < LANES; k++)
        history[k][slot_number[2:0]] = {idle_complement ? ~IDLE_PAYLOAD : IDLE_PAYLOAD, SYNC_CONTROL};
      idle_complement = !idle_complement;
      if (bad_sync_blocks > 0) begin
        for (int k = 0; k < LANES; k++)
          history[k][slot_number[2:0]][1:0] = 2'b11;
        bad_sync_blocks--;
      end
      if (stray_blocks > 0 && link_up) begin
        logic [57:0] state;
        state = scrambler_state[stray_lane];
        history[stray_lane][slot_number[2:0]] = {scramble({$urandom, $urandom}, state), SYNC_DATA};
        scrambler_state[stray_lane] = state;
        stray_blocks--;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        logic [57:0] state;
        state = scrambler_state[k];
        history[k][slot_number[2:0]] = {scramble(tx_vector[64*k +: 64], state), tx_control ? SYNC_CONTROL : SYNC_DATA};
        scrambler_state[k] = state;
      end
    end
  endtask

  function automatic longint slot_start_ps(longint slot);
    return longint'(real'(slot) * LANE_PERIOD_PS);
  endfunction

  // A lane registers the word of a slot at its rising edge in the next slot, and a block at a
  // nonzero offset ends in the word after its own.
  function automatic longint write_edge_ps(longint slot);
    longint latest = 0;
    for (int k = 0; k < LANES; k++) begin
      longint word_slot = slot + longint'(skew[k]) + (offset[k] != 0 ? 1 : 0);
      longint edge_time = slot_start_ps(word_slot + 1) + lane_phase[k];
      if (edge_time > latest)
        latest = edge_time;
    end
    return latest;
  endfunction

  // the lane write edge of the last completion of a domain sent since the log was cleared, and
  // the number of completions ahead of it in its flit
  function automatic bit last_completion(int domain, output longint edge_ps, output int ahead);
    bit found = 1'b0;
    edge_ps = 0;
    ahead = 0;
    foreach (completions_sent[i]) begin
      if (completions_sent[i].domain == domain) begin
        edge_ps = write_edge_ps(completions_sent[i].slot);
        ahead = completions_sent[i].index;
        found = 1'b1;
      end
    end
    return found;
  endfunction

  task automatic log_completion_flits(bit on);
    completions_sent.delete();
    log_completions = on;
  endtask

  function automatic logic [65:0] lane_word(int k, longint slot);
    logic [2:0] block;
    block = 3'(slot - longint'(skew[k]));
    if (offset[k] == 0)
      return history[k][block];
    return 66'({history[k][block], history[k][block - 3'd1]} >> (66 - offset[k]));
  endfunction

  task automatic wait_until(longint target);
    if (target > $time)
      #(target - $time);
  endtask

  initial begin : lane_clocks
    longint base;
    longint half;
    int order [LANES];
    logic [31:0] random_state;
    logic [31:0] phase_step;

    half = longint'(LANE_PERIOD_PS / 2.0);
    random_state = SEED_HASH | 32'h1;

    // phases stay below half a period, so every rise comes before every fall
    for (int k = 0; k < LANES; k++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      phase_step = random_state % 32'd900;
      lane_phase[k] = 50 + longint'(phase_step);
      order[k] = k;
    end
    for (int i = 1; i < LANES; i++)
      for (int j = i; j > 0 && lane_phase[order[j]] < lane_phase[order[j-1]]; j--) begin
        int swap;
        swap = order[j];
        order[j] = order[j-1];
        order[j-1] = swap;
      end

    // alternating idles ahead of the first slot, for the lanes that start behind it
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 8; i++)
        history[k][i] = {i % 2 == 1 ? ~IDLE_PAYLOAD : IDLE_PAYLOAD, SYNC_CONTROL};

    // the slot is built at the first rising edge, and each lane's word changes on its falling edge
    lane_clk = '0;
    lane_data = '0;
    forever begin
      base = slot_start_ps(slot_number);
      wait_until(base + lane_phase[order[0]]);
      transmit_slot($time);
      for (int i = 0; i < LANES; i++) begin
        wait_until(base + lane_phase[order[i]]);
        lane_clk[order[i]] = 1'b1;
      end
      for (int i = 0; i < LANES; i++) begin
        wait_until(base + lane_phase[order[i]] + half);
        lane_clk[order[i]] = 1'b0;
        lane_data[66*order[i] +: 66] = lane_word(order[i], slot_number);
      end
      slot_number++;
    end
  end

endmodule
