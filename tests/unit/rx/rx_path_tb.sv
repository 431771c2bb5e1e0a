`timescale 1ps / 1fs

module rx_path_tb;
  import d2d_pkg::*;

  localparam int LANES = 8;
  localparam int STREAM_SLOTS = 512;
  localparam int LOG_FLITS = 4096;
  localparam int SEARCH_FLITS = 1024;
  localparam int LAG_SLOTS = 4;
  localparam int CREDITS = LANE_BUFFER_DEPTH;
  localparam int ENTRIES = LANE_BUFFER_ENTRIES;
  localparam int POSITIONS = 2 * ENTRIES;
  localparam int CODE_BITS = $clog2(POSITIONS);
  localparam int CODE_OFFSET = ((2 ** CODE_BITS) - POSITIONS) / 2;
  localparam int DOWN_SPACING = 32;
  localparam int MAX_ERRORS = 20;
  localparam realtime CORE_PERIOD = 689.655;
  localparam realtime NOMINAL_LANE_PERIOD = 2560.0;
  // credit return time of the far end and channel, well inside the 41 ns loop
  localparam realtime RETURN_DELAY = 20000.0;

  typedef enum int {
    SEND_NONE,
    SEND_DOWN,
    SEND_UP,
    SEND_FLOOD
  } send_mode_t;

  typedef struct {
    realtime when;
    int      index;
  } credit_event_t;

  // dut
  logic           core_clk = 1'b0;
  logic           core_reset = 1'b1;
  logic [7:0]     lane_clk = '0;
  logic [7:0]     lane_reset;
  logic           scan_en = 1'b0;
  logic [527:0]   lane_data;
  logic [11:0]    marker_interval = 12'd16;
  logic           flit_valid;
  logic [7:0]     flit_control;
  logic [511:0]   flit_data;
  logic           flit_ready = 1'b0;
  logic           deskewed;
  logic [7:0]     lanes_locked;
  logic           lane_fault;

  rx_path dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .lane_clk(lane_clk),
    .lane_reset(lane_reset),
    .scan_en(scan_en),
    .lane_data(lane_data),
    .marker_interval(marker_interval),
    .flit_valid(flit_valid),
    .flit_control(flit_control),
    .flit_data(flit_data),
    .flit_ready(flit_ready),
    .deskewed(deskewed),
    .lanes_locked(lanes_locked),
    .lane_fault(lane_fault)
  );

  // settings and random numbers
  int                seed = 1;
  int                ppm = 100;
  realtime           lane_period = NOMINAL_LANE_PERIOD;
  realtime           lane_phase [LANES];
  longint unsigned   random_state = 64'h9E37_79B9_7F4A_7C15;
  int                errors = 0;
  string             phase_name = "start";

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0t ps [%s] %s", $time, phase_name, message);
    end
  endfunction

  // pointer code of the specification
  function automatic int code_position(logic [CODE_BITS-1:0] code);
    logic [CODE_BITS-1:0] binary;
    binary[CODE_BITS-1] = code[CODE_BITS-1];
    for (int b = CODE_BITS - 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ code[b];
    end
    return int'(binary) - CODE_OFFSET;
  endfunction

  // clocks
  logic tx_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    #1;
    forever begin
      #(lane_period / 2.0);
      tx_clk = !tx_clk;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_clock
    initial begin
      #1;
      #(lane_phase[k]);
      forever begin
        #(lane_period / 2.0);
        lane_clk[k] = !lane_clk[k];
      end
    end
  end

  // resets as the partition's synchronisers give them
  bit rx_reset_request = 1'b1;

  always @(posedge core_clk) begin
    core_reset <= rx_reset_request;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_reset
    logic reset = 1'b1;

    always @(posedge lane_clk[k]) begin
      reset <= rx_reset_request;
    end

    assign lane_reset[k] = reset;
  end

  // reference transmitter
  logic [65:0]  stream [LANES][STREAM_SLOTS];
  logic [57:0]  scrambler_state [LANES];
  logic [511:0] log_data [LOG_FLITS];
  bit           log_control [LOG_FLITS];
  bit           log_marked [LOG_FLITS];
  int           log_slot [LOG_FLITS];
  bit           log_timed [LOG_FLITS];
  int           slot = 0;
  int           sent_index = 0;
  int           returned_index = 0;
  int           interval = 16;
  bit           markers_on = 1'b0;
  bit           idle_complement = 1'b0;
  bit           marker_since_flit = 1'b0;
  send_mode_t   send_mode = SEND_NONE;
  int           flit_rate = 90;
  int           credit_limit = CREDITS;
  int           outstanding_peak = 0;
  credit_event_t credit_queue [$];

  function automatic logic [63:0] scramble(int lane, logic [63:0] data);
    logic [63:0] result;
    logic [57:0] state;
    state = scrambler_state[lane];
    for (int i = 0; i < 64; i++) begin
      result[i] = data[i] ^ state[38] ^ state[57];
      state = {state[56:0], result[i]};
    end
    scrambler_state[lane] = state;
    return result;
  endfunction

  // a sender whose link is not up only sends init flits
  function automatic bit flit_wanted();
    bit wanted;
    int outstanding;
    outstanding = sent_index - returned_index;
    case (send_mode)
      SEND_DOWN: wanted = (slot % DOWN_SPACING) == 5;
      SEND_UP: begin
        if (synced) begin
          wanted = (outstanding < credit_limit) && (random_below(100) < flit_rate);
        end else begin
          wanted = (slot % DOWN_SPACING) == 5;
        end
      end
      SEND_FLOOD: wanted = 1'b1;
      default: wanted = 1'b0;
    endcase
    return wanted;
  endfunction

  always @(posedge tx_clk) begin
    int entry;
    bit control;
    logic [63:0] payload;
    logic [63:0] idle;
    while (credit_queue.size() > 0 && credit_queue[0].when + RETURN_DELAY <= $realtime) begin
      returned_index = credit_queue[0].index;
      void'(credit_queue.pop_front());
    end
    if (markers_on && (slot % interval) == 0) begin
      for (int k = 0; k < LANES; k++) begin
        stream[k][slot % STREAM_SLOTS] = {MARKER_PAYLOAD, SYNC_CONTROL};
      end
      marker_since_flit = 1'b1;
    end else if (flit_wanted()) begin
      entry = sent_index % LOG_FLITS;
      control = random_below(2) == 1;
      for (int k = 0; k < LANES; k++) begin
        payload = random64();
        log_data[entry][64*k +: 64] = payload;
        stream[k][slot % STREAM_SLOTS] = {scramble(k, payload), control ? SYNC_CONTROL : SYNC_DATA};
      end
      log_control[entry] = control;
      log_marked[entry] = marker_since_flit;
      log_slot[entry] = slot;
      log_timed[entry] = 1'b0;
      marker_since_flit = 1'b0;
      sent_index++;
      if (send_mode == SEND_UP && synced && sent_index - returned_index > outstanding_peak) begin
        outstanding_peak = sent_index - returned_index;
      end
    end else begin
      idle = idle_complement ? ~IDLE_PAYLOAD : IDLE_PAYLOAD;
      idle_complement = !idle_complement;
      for (int k = 0; k < LANES; k++) begin
        stream[k][slot % STREAM_SLOTS] = {idle, SYNC_CONTROL};
      end
    end
    slot++;
  end

  // channel: bit delay per lane, the word boundary falls anywhere
  int           delay_bits [LANES];
  realtime      drive_time [LANES][STREAM_SLOTS];

  for (genvar k = 0; k < LANES; k++) begin : g_channel
    int word_index = 0;
    logic [65:0] lane_word = '0;

    always @(negedge lane_clk[k]) begin
      logic [65:0] word;
      logic [131:0] pair;
      longint position;
      int block_slot;
      position = 66 * (longint'(word_index) - longint'(LAG_SLOTS)) - longint'(delay_bits[k]);
      if (position < 0) begin
        word = '0;
      end else begin
        block_slot = int'(position / 66);
        pair = {stream[k][(block_slot + 1) % STREAM_SLOTS], stream[k][block_slot % STREAM_SLOTS]};
        word = 66'(pair >> (position % 66));
      end
      lane_word <= word;
      drive_time[k][word_index % STREAM_SLOTS] = $realtime;
      word_index++;
    end

    assign lane_data[66*k +: 66] = lane_word;
  end

  // time at which the last bit of a slot's block is at the pins of a lane
  function automatic realtime pin_time(int lane, int block_slot);
    int word;
    word = LAG_SLOTS + block_slot + (65 + delay_bits[lane]) / 66;
    return drive_time[lane][word % STREAM_SLOTS];
  endfunction

  // receiver checks
  bit      synced = 1'b0;
  bit      disturbed = 1'b0;
  bit      faults_expected = 1'b0;
  bit      ready_random = 1'b1;
  bit      ready_stalled = 1'b0;
  bit      timing_on = 1'b0;
  int      ready_rate = 75;
  int      expected_index = 0;
  int      checked = 0;
  int      resyncs = 0;
  int      fault_count = 0;
  int      disturbed_mismatches = 0;
  int      timed_count = 0;
  realtime latency_sum = 0.0;
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;

  always @(negedge core_clk) begin
    if (ready_stalled) begin
      flit_ready <= 1'b0;
    end else if (ready_random) begin
      flit_ready <= random_below(100) < ready_rate;
    end else begin
      flit_ready <= 1'b1;
    end
  end

  function automatic void take_credit(int index);
    credit_event_t credit;
    credit.when = $realtime;
    credit.index = index;
    credit_queue.push_back(credit);
  endfunction

  function automatic void measure_latency();
    int entry;
    realtime arrival;
    realtime latency;
    entry = expected_index % LOG_FLITS;
    if (log_timed[entry]) begin
      return;
    end
    log_timed[entry] = 1'b1;
    arrival = 0.0;
    for (int k = 0; k < LANES; k++) begin
      if (pin_time(k, log_slot[entry]) > arrival) begin
        arrival = pin_time(k, log_slot[entry]);
      end
    end
    latency = $realtime - arrival;
    latency_sum += latency;
    timed_count++;
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
  endfunction

  function automatic void search_flit();
    int first;
    int entry;
    first = sent_index - SEARCH_FLITS;
    if (first < 0) begin
      first = 0;
    end
    for (int index = sent_index - 1; index >= first; index--) begin
      entry = index % LOG_FLITS;
      if (log_data[entry] == flit_data) begin
        if (!log_marked[entry]) begin
          fail($sformatf("first flit after deskew (%0d) is not the first after a marker", index));
        end
        synced = 1'b1;
        resyncs++;
        expected_index = index + 1;
        take_credit(expected_index);
        return;
      end
    end
    if (!disturbed) begin
      fail("flit after deskew was never sent");
    end
  endfunction

  function automatic void check_flit();
    int entry;
    logic [7:0] control;
    entry = expected_index % LOG_FLITS;
    control = log_control[entry] ? 8'hFF : 8'h00;
    if (flit_data != log_data[entry] || flit_control != control) begin
      if (disturbed) begin
        disturbed_mismatches++;
        synced = 1'b0;
        return;
      end
      fail($sformatf("flit %0d altered: control %h, expected %h", expected_index, flit_control, control));
    end
    expected_index++;
    checked++;
    take_credit(expected_index);
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (timing_on && synced && flit_valid) begin
        measure_latency();
      end
      if (flit_valid && flit_ready) begin
        if (send_mode == SEND_NONE) begin
          fail("flit read while nothing was sent");
        end
        if (synced) begin
          check_flit();
        end else begin
          search_flit();
        end
      end
      if (lane_fault) begin
        fault_count++;
        $display("NOTE %0t ps lane fault, locked %b", $time, lanes_locked);
        synced = 1'b0;
        if (!faults_expected) begin
          fail("unexpected lane fault");
        end
      end
      if (!deskewed) begin
        synced = 1'b0;
      end
    end else begin
      synced = 1'b0;
    end
  end

  // block lock is only ever declared at the right offset
  int false_confirms = 0;
  int wrong_locks = 0;
  int lane_offset [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lock_monitor
    bit lock_previous = 1'b0;
    bit confirming_previous = 1'b0;

    always @(posedge lane_clk[k]) begin
      bit lock_now;
      bit confirming_now;
      int offset_now;
      lock_now = dut.g_lane[k].u_lane.lock;
      confirming_now = dut.g_lane[k].u_lane.confirming;
      offset_now = int'(dut.g_lane[k].u_lane.offset);
      lane_offset[k] = offset_now;
      if (!lane_reset[k]) begin
        if (lock_now && !lock_previous && offset_now != delay_bits[k] % 66) begin
          wrong_locks++;
          fail($sformatf("lane %0d locked at offset %0d, block starts at %0d", k, offset_now, delay_bits[k] % 66));
        end
        if (confirming_now && !confirming_previous && offset_now != delay_bits[k] % 66) begin
          false_confirms++;
        end
      end
      lock_previous = lock_now;
      confirming_previous = confirming_now;
    end
  end

  // gray pointers: one bit per source cycle, valid codes only
  int write_code_steps = 0;
  int read_code_steps = 0;
  int occupancy_peak = 0;
  int stalled_peak = 0;
  int overflow_count = 0;

  for (genvar k = 0; k < LANES; k++) begin : g_pointer_monitor
    logic [CODE_BITS-1:0] write_previous;
    logic [CODE_BITS-1:0] write_core_previous;
    logic [CODE_BITS-1:0] read_previous;
    logic [CODE_BITS-1:0] read_lane_previous;
    bit lane_running = 1'b0;
    bit core_running = 1'b0;
    int lane_reset_cycles = 0;
    int core_reset_cycles = 0;

    // reset reaches the storage rows and the head
    for (genvar r = 0; r < ENTRIES; r++) begin : g_row_monitor
      always @(posedge lane_clk[k]) begin
        if (lane_reset_cycles >= 3 && dut.g_lane[k].u_lane.u_buffer.g_row[r].row != '0) begin
          fail($sformatf("lane %0d row %0d holds %h in reset", k, r, dut.g_lane[k].u_lane.u_buffer.g_row[r].row));
        end
      end
    end

    always @(posedge lane_clk[k]) begin
      lane_reset_cycles = lane_reset[k] ? lane_reset_cycles + 1 : 0;
    end

    always @(posedge core_clk) begin
      core_reset_cycles = core_reset ? core_reset_cycles + 1 : 0;
      if (core_reset_cycles >= 3 && (dut.g_lane[k].u_lane.u_buffer.head_entry != '0 || dut.g_lane[k].u_lane.u_buffer.head_valid)) begin
        fail($sformatf("lane %0d head not cleared in reset", k));
      end
    end

    always @(posedge lane_clk[k]) begin
      logic [CODE_BITS-1:0] write_now;
      logic [CODE_BITS-1:0] read_lane_now;
      int occupancy;
      int advance;
      write_now = dut.g_lane[k].u_lane.u_buffer.write_code;
      read_lane_now = dut.g_lane[k].u_lane.u_buffer.read_code_lane;
      if (lane_reset[k]) begin
        lane_running = 1'b0;
      end else begin
        if (code_position(write_now) < 0 || code_position(write_now) >= POSITIONS) begin
          fail($sformatf("lane %0d write pointer code %b is not in the code", k, write_now));
        end
        if (code_position(read_lane_now) < 0 || code_position(read_lane_now) >= POSITIONS) begin
          fail($sformatf("lane %0d synchronised read pointer code %b is not in the code", k, read_lane_now));
        end
        if (lane_running) begin
          if ($countones(write_now ^ write_previous) > 1) begin
            fail($sformatf("lane %0d write pointer %b to %b", k, write_previous, write_now));
          end
          if (write_now != write_previous) begin
            write_code_steps++;
          end
          advance = (code_position(read_lane_now) - code_position(read_lane_previous) + POSITIONS) % POSITIONS;
          if (advance > 4) begin
            fail($sformatf("lane %0d synchronised read pointer jumped by %0d", k, advance));
          end
          occupancy = (code_position(write_now) - code_position(read_lane_now) + POSITIONS) % POSITIONS;
          if (occupancy > occupancy_peak) begin
            occupancy_peak = occupancy;
          end
        end
        if (dut.g_lane[k].u_lane.buffer_overflow) begin
          overflow_count++;
        end
        lane_running = 1'b1;
      end
      write_previous = write_now;
      read_lane_previous = read_lane_now;
    end

    always @(posedge core_clk) begin
      logic [CODE_BITS-1:0] read_now;
      logic [CODE_BITS-1:0] write_core_now;
      read_now = dut.g_lane[k].u_lane.u_buffer.read_code;
      write_core_now = dut.g_lane[k].u_lane.u_buffer.write_code_core;
      if (core_reset) begin
        core_running = 1'b0;
      end else begin
        if (core_running) begin
          if ($countones(read_now ^ read_previous) > 1) begin
            fail($sformatf("lane %0d read pointer %b to %b", k, read_previous, read_now));
          end
          if (read_now != read_previous) begin
            read_code_steps++;
          end
          if ($countones(write_core_now ^ write_core_previous) > 1) begin
            fail($sformatf("lane %0d synchronised write pointer %b to %b", k, write_core_previous, write_core_now));
          end
          if (code_position(write_core_now) < 0 || code_position(write_core_now) >= POSITIONS) begin
            fail($sformatf("lane %0d synchronised write pointer code %b is not in the code", k, write_core_now));
          end
        end
        core_running = 1'b1;
      end
      read_previous = read_now;
      write_core_previous = write_core_now;
    end
  end

  // the transmit side's scrambler against the serial form of the specification
  localparam int SCRAMBLER_CYCLES = 20000;
  logic        scrambler_reset = 1'b1;
  logic        scrambler_enable = 1'b0;
  logic [63:0] scrambler_in = '0;
  logic [63:0] scrambler_out;
  logic [57:0] reference_state = '1;
  int          scrambler_checks = 0;

  scrambler u_scrambler (
    .clk(core_clk),
    .reset(scrambler_reset),
    .enable(scrambler_enable),
    .data_in(scrambler_in),
    .data_out(scrambler_out)
  );

  always @(negedge core_clk) begin
    scrambler_in <= random64();
    scrambler_enable <= random_below(4) != 0;
    scrambler_reset <= scrambler_checks < 4 || scrambler_checks == SCRAMBLER_CYCLES / 2;
  end

  always @(posedge core_clk) begin
    logic [57:0] state;
    logic [63:0] expected;
    if (scrambler_checks < SCRAMBLER_CYCLES) begin
      if (scrambler_reset) begin
        reference_state = '1;
      end else begin
        state = reference_state;
        for (int i = 0; i < 64; i++) begin
          expected[i] = scrambler_in[i] ^ state[38] ^ state[57];
          state = {state[56:0], expected[i]};
        end
        if (scrambler_out != expected) begin
          fail($sformatf("scrambler gave %h for %h, expected %h", scrambler_out, scrambler_in, expected));
        end
        if (scrambler_enable) begin
          reference_state = state;
        end
      end
      scrambler_checks++;
    end
  end

  // sequence steps
  task automatic lane_cycles(int count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic reset_receiver(int length);
    rx_reset_request = 1'b1;
    lane_cycles(length);
    rx_reset_request = 1'b0;
  endtask

  task automatic wait_locked(int limit);
    int waited;
    waited = 0;
    while (lanes_locked != 8'hFF && waited < limit) begin
      lane_cycles(1);
      waited++;
    end
    if (lanes_locked != 8'hFF) begin
      fail($sformatf("lanes locked %b after %0d lane cycles", lanes_locked, limit));
    end
  endtask

  task automatic wait_synced(int limit);
    int waited;
    waited = 0;
    while (!synced && waited < limit) begin
      lane_cycles(1);
      waited++;
    end
    if (!synced) begin
      fail($sformatf("no deskewed flit after %0d lane cycles", limit));
    end
  endtask

  task automatic run_flits(int count, int limit);
    int target;
    int waited;
    target = checked + count;
    waited = 0;
    while (checked < target && waited < limit) begin
      lane_cycles(1);
      waited++;
    end
    if (checked < target) begin
      fail($sformatf("%0d of %0d flits after %0d lane cycles", checked - target + count, count, limit));
    end
  endtask

  task automatic wait_fault(int limit);
    int waited;
    int faults;
    faults = fault_count;
    waited = 0;
    while (fault_count == faults && waited < limit) begin
      lane_cycles(1);
      waited++;
    end
    if (fault_count == faults) begin
      fail($sformatf("no lane fault within %0d lane cycles", limit));
    end
  endtask

  task automatic random_delays();
    for (int k = 0; k < LANES; k++) begin
      delay_bits[k] = random_below(3 * 66 + 1);
    end
  endtask

  task automatic report_phase();
    $display("PHASE %-10s done at %0t ps: %0d flits checked, %0d faults, %0d errors", phase_name, $time, checked, fault_count, errors);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    void'($value$plusargs("ppm=%d", ppm));
    lane_period = NOMINAL_LANE_PERIOD / (1.0 + real'(ppm) * 1.0e-6);
    for (int k = 0; k < LANES; k++) begin
      lane_phase[k] = real'(1 + random_below(2560));
      delay_bits[k] = 0;
      scrambler_state[k] = '1;
    end
    $display("SETTING seed %0d, lane period %.3f ps (%0d ppm), core period %.3f ps, depth %0d", seed, lane_period, ppm, CORE_PERIOD, LANE_BUFFER_DEPTH);

    // lock over idles alone, every offset, with and without markers
    phase_name = "lock sweep";
    interval = 16;
    marker_interval = 12'(interval);
    send_mode = SEND_NONE;
    for (int round = 0; round < 12; round++) begin
      markers_on = round >= 9;
      for (int k = 0; k < LANES; k++) begin
        delay_bits[k] = 66 * random_below(3) + (round * LANES + k) % 66;
      end
      reset_receiver(12);
      wait_locked(40000);
      for (int k = 0; k < LANES; k++) begin
        if (lane_offset[k] != delay_bits[k] % 66) begin
          fail($sformatf("lane %0d at offset %0d, block starts at %0d", k, lane_offset[k], delay_bits[k] % 66));
        end
      end
      lane_cycles(64);
      if (lanes_locked != 8'hFF) begin
        fail($sformatf("lock lost over idles: %b", lanes_locked));
      end
    end
    if (false_confirms == 0) begin
      fail("no wrong offset passed the sync header count, so the confirm step was not exercised");
    end
    report_phase();

    // traffic with skew, back-pressure and a full buffer
    phase_name = "traffic";
    rx_reset_request = 1'b1;
    lane_cycles(4);
    interval = 40;
    marker_interval = 12'(interval);
    markers_on = 1'b1;
    random_delays();
    send_mode = SEND_UP;
    reset_receiver(12);
    wait_locked(20000);
    wait_synced(20000);
    run_flits(1500, 20000);
    // the reader stops, and the sender also fills the extra entry
    ready_stalled = 1'b1;
    credit_limit = CREDITS + 1;
    lane_cycles(200);
    stalled_peak = occupancy_peak;
    if (stalled_peak != ENTRIES) begin
      fail($sformatf("buffer peak %0d entries with the reader stopped, %0d entries", stalled_peak, ENTRIES));
    end
    ready_stalled = 1'b0;
    lane_cycles(20);
    credit_limit = CREDITS;
    run_flits(1500, 20000);
    report_phase();

    // latency with the reader always ready
    phase_name = "latency";
    ready_random = 1'b0;
    flit_rate = 50;
    timing_on = 1'b1;
    run_flits(500, 10000);
    timing_on = 1'b0;
    ready_random = 1'b1;
    flit_rate = 90;
    report_phase();

    // receive reset in the middle of traffic
    phase_name = "lane reset";
    faults_expected = 1'b1;
    reset_receiver(12);
    wait_locked(20000);
    wait_synced(20000);
    faults_expected = 1'b0;
    run_flits(1000, 20000);
    report_phase();

    // one lane slips a bit and loses lock
    phase_name = "lock loss";
    faults_expected = 1'b1;
    disturbed = 1'b1;
    delay_bits[3] = delay_bits[3] + 1;
    wait_fault(2000);
    wait_locked(20000);
    wait_synced(20000);
    faults_expected = 1'b0;
    disturbed = 1'b0;
    run_flits(1000, 20000);
    report_phase();

    // one lane gains a block, markers leave lockstep
    phase_name = "lockstep";
    faults_expected = 1'b1;
    disturbed = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (delay_bits[k] % 66 != 0 && delay_bits[k] < 2 * 66) begin
        delay_bits[k] = delay_bits[k] + 66;
        $display("NOTE lane %0d delayed by one block to %0d bits", k, delay_bits[k]);
        break;
      end
    end
    wait_fault(6 * interval);
    wait_synced(20000);
    faults_expected = 1'b0;
    disturbed = 1'b0;
    run_flits(1000, 20000);
    if (lanes_locked != 8'hFF) begin
      fail("a lane lost lock on a block of skew");
    end
    report_phase();

    // sender ignores credits with the reader stopped
    phase_name = "overflow";
    // lanes may drop different flits, so data is only checked again after
    // the next markers have been through the lockstep check
    faults_expected = 1'b1;
    disturbed = 1'b1;
    ready_stalled = 1'b1;
    send_mode = SEND_FLOOD;
    wait_fault(200);
    if (overflow_count == 0) begin
      fail("fault without a buffer overflow");
    end
    send_mode = SEND_UP;
    ready_stalled = 1'b0;
    lane_cycles(3 * interval);
    wait_synced(20000);
    faults_expected = 1'b0;
    disturbed = 1'b0;
    run_flits(1000, 20000);
    report_phase();

    $display("FIGURE scrambler_words_checked %0d", scrambler_checks);
    $display("FIGURE flits_checked %0d", checked);
    $display("FIGURE deskew_restarts %0d", resyncs);
    $display("FIGURE lane_faults %0d", fault_count);
    $display("FIGURE wrong_offset_confirms %0d", false_confirms);
    $display("FIGURE wrong_offset_locks %0d", wrong_locks);
    $display("FIGURE write_pointer_steps %0d", write_code_steps);
    $display("FIGURE read_pointer_steps %0d", read_code_steps);
    $display("FIGURE buffer_peak_entries_credited %0d", stalled_peak);
    $display("FIGURE buffer_peak_entries_flooded %0d", occupancy_peak);
    $display("FIGURE outstanding_peak %0d", outstanding_peak);
    $display("FIGURE overflow_writes %0d", overflow_count);
    $display("FIGURE disturbed_mismatches %0d", disturbed_mismatches);
    if (timed_count > 0) begin
      $display("FIGURE pin_to_head_ns min %.3f mean %.3f max %.3f over %0d flits", latency_min / 1000.0, latency_sum / real'(timed_count) / 1000.0, latency_max / 1000.0, timed_count);
    end
    if (errors > 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
