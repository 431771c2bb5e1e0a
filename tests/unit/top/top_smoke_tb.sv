module top_smoke_tb;
  import d2d_pkg::*;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic         core_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [95:0]  req_hdr = '0;
  logic [511:0] req_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [95:0]  rsp_hdr;
  logic [511:0] rsp_data;
  logic         fence_valid;
  logic [7:0]   fence_domain;
  logic         fence_error;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic [143:0] scan_out;

  celle_d2d dut (
    .phy0_rx_clk0(1'b0), .phy0_rx_clk1(1'b0), .phy0_rx_clk2(1'b0), .phy0_rx_clk3(1'b0),
    .phy0_rx_clk4(1'b0), .phy0_rx_clk5(1'b0), .phy0_rx_clk6(1'b0), .phy0_rx_clk7(1'b0),
    .phy0_rx_data0('0), .phy0_rx_data1('0), .phy0_rx_data2('0), .phy0_rx_data3('0),
    .phy0_rx_data4('0), .phy0_rx_data5('0), .phy0_rx_data6('0), .phy0_rx_data7('0),
    .phy0_rx_rst_n(1'b1), .phy0_tx_clk(1'b0), .phy0_tx_rst_n(1'b1),
    .phy0_tx_data0(), .phy0_tx_data1(), .phy0_tx_data2(), .phy0_tx_data3(),
    .phy0_tx_data4(), .phy0_tx_data5(), .phy0_tx_data6(), .phy0_tx_data7(),
    .phy1_rx_clk0(1'b0), .phy1_rx_clk1(1'b0), .phy1_rx_clk2(1'b0), .phy1_rx_clk3(1'b0),
    .phy1_rx_clk4(1'b0), .phy1_rx_clk5(1'b0), .phy1_rx_clk6(1'b0), .phy1_rx_clk7(1'b0),
    .phy1_rx_data0('0), .phy1_rx_data1('0), .phy1_rx_data2('0), .phy1_rx_data3('0),
    .phy1_rx_data4('0), .phy1_rx_data5('0), .phy1_rx_data6('0), .phy1_rx_data7('0),
    .phy1_rx_rst_n(1'b1), .phy1_tx_clk(1'b0), .phy1_tx_rst_n(1'b1),
    .phy1_tx_data0(), .phy1_tx_data1(), .phy1_tx_data2(), .phy1_tx_data3(),
    .phy1_tx_data4(), .phy1_tx_data5(), .phy1_tx_data6(), .phy1_tx_data7(),
    .phy2_rx_clk0(1'b0), .phy2_rx_clk1(1'b0), .phy2_rx_clk2(1'b0), .phy2_rx_clk3(1'b0),
    .phy2_rx_clk4(1'b0), .phy2_rx_clk5(1'b0), .phy2_rx_clk6(1'b0), .phy2_rx_clk7(1'b0),
    .phy2_rx_data0('0), .phy2_rx_data1('0), .phy2_rx_data2('0), .phy2_rx_data3('0),
    .phy2_rx_data4('0), .phy2_rx_data5('0), .phy2_rx_data6('0), .phy2_rx_data7('0),
    .phy2_rx_rst_n(1'b1), .phy2_tx_clk(1'b0), .phy2_tx_rst_n(1'b1),
    .phy2_tx_data0(), .phy2_tx_data1(), .phy2_tx_data2(), .phy2_tx_data3(),
    .phy2_tx_data4(), .phy2_tx_data5(), .phy2_tx_data6(), .phy2_tx_data7(),
    .phy3_rx_clk0(1'b0), .phy3_rx_clk1(1'b0), .phy3_rx_clk2(1'b0), .phy3_rx_clk3(1'b0),
    .phy3_rx_clk4(1'b0), .phy3_rx_clk5(1'b0), .phy3_rx_clk6(1'b0), .phy3_rx_clk7(1'b0),
    .phy3_rx_data0('0), .phy3_rx_data1('0), .phy3_rx_data2('0), .phy3_rx_data3('0),
    .phy3_rx_data4('0), .phy3_rx_data5('0), .phy3_rx_data6('0), .phy3_rx_data7('0),
    .phy3_rx_rst_n(1'b1), .phy3_tx_clk(1'b0), .phy3_tx_rst_n(1'b1),
    .phy3_tx_data0(), .phy3_tx_data1(), .phy3_tx_data2(), .phy3_tx_data3(),
    .phy3_tx_data4(), .phy3_tx_data5(), .phy3_tx_data6(), .phy3_tx_data7(),
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_hdr(req_hdr),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .fence_valid(fence_valid),
    .fence_domain(fence_domain),
    .fence_error(fence_error),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // every unit reset of the top equals the partitions' core reset one edge
  // later, where each partition registers it once
  logic [3:0] link_reset_seen;
  int         reset_edges = 0;

  always @(posedge clk) begin
    link_reset_seen <= ~dut.link_reset_n;
    reset_edges++;
    if (reset_edges > 8) begin
      for (int n = 0; n < 4; n++) begin
        check(dut.reset_link[n] == link_reset_seen[n] && dut.reset_counter[n] == link_reset_seen[n],
              $sformatf("reset of link %0d strip or counter off the partition's edge", n));
      end
      check(dut.reset_request == link_reset_seen[0] && dut.reset_fence == link_reset_seen[0]
            && dut.reset_config == link_reset_seen[0], "unit reset off the partitions' edge");
    end
  end

  function automatic logic [1:0] hash(input logic [95:0] hdr);
    logic [1:0] link;
    link = 2'b00;
    for (int pair = 0; pair < 29; pair++) begin
      link = link ^ hdr[32 + 2*pair +: 2];
    end
    return link;
  endfunction

  function automatic logic [511:0] read_line(input logic [95:0] hdr);
    logic [511:0] line;
    for (int k = 0; k < 8; k++) begin
      line[64*k +: 64] = {hdr[89:32], 6'(k)} ^ {16'(k + 1), hdr[27:12], 32'hA5A5_5A5A};
    end
    return line;
  endfunction

  // scoreboard, indexed by tag
  typedef struct {
    logic [95:0]  hdr;
    logic [511:0] data;
    int           accepted;
    int           responses;
    bit           may_fail;
  } request_t;

  request_t    requests [int];
  int          link_reads [4][$];
  int          writes_accepted [256];
  int          writes_sent [4][256];
  int          writes_completed [4][256];
  bit          expect_lost [256];
  int          fence_required [int];
  int          fences_pending [$];
  int          fences_released = 0;
  int          fence_errors = 0;
  int          responses = 0;
  int          lines_checked = 0;
  int          sent = 0;
  int          next_tag = 1;
  int          egress_latency = 1000;
  int          response_latency = 1000;
  int          fence_latency = 1000;
  int          last_cpl_cycle [256];
  int          beat_cycle [int];
  bit          link_down_phase = 1'b0;

  // partition ports, seen where the partitions take them
  always @(negedge clk) begin
    if (core_rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (dut.partition_egress_valid[n]) begin
          logic [95:0]  hdr;
          logic [511:0] data;
          int           tag;
          hdr = dut.side_egress_hdr[n / 2];
          data = dut.side_egress_data[n / 2];
          tag = int'(hdr[27:12]);
          check(requests.exists(tag), $sformatf("unknown tag %0d on link %0d", tag, n));
          if (requests.exists(tag)) begin
            check(hdr == requests[tag].hdr, $sformatf("tag %0d header changed on the bus", tag));
            check(hash(hdr) == 2'(n), $sformatf("tag %0d on link %0d, hash %0d", tag, n, hash(hdr)));
            if (hdr[3:0] == OP_WRITE) begin
              check(data == requests[tag].data, $sformatf("tag %0d line changed on the bus", tag));
              writes_sent[n][hdr[11:4]]++;
            end
            if (cycle - requests[tag].accepted < egress_latency) begin
              egress_latency = cycle - requests[tag].accepted;
            end
          end
        end
        if (dut.partition_cpl_valid[n]) begin
          writes_completed[n][dut.partition_cpl_domain[n]]++;
          last_cpl_cycle[dut.partition_cpl_domain[n]] = cycle;
        end
        if (dut.partition_rsp_valid[n] && dut.partition_rsp_last[n]) begin
          beat_cycle[int'(dut.partition_rsp_hdr[n][27:12])] = cycle;
        end
      end
    end
  end

  // responses and fence releases
  always @(negedge clk) begin
    if (core_rst_n && rsp_valid && rsp_ready) begin
      int          tag;
      logic [95:0] expected;
      tag = int'(rsp_hdr[27:12]);
      responses++;
      check(requests.exists(tag), $sformatf("response with unknown tag %0d", tag));
      if (requests.exists(tag)) begin
        request_t request;
        request = requests[tag];
        requests[tag].responses++;
        check(request.responses == 0, $sformatf("tag %0d answered twice", tag));
        case (request.hdr[3:0])
          OP_READ: begin
            check(rsp_hdr[3:0] == OP_READ_RSP, $sformatf("tag %0d opcode %0d", tag, rsp_hdr[3:0]));
            if (rsp_hdr[31:28] == STATUS_GOOD) begin
              int link;
              link = int'(hash(request.hdr));
              check(rsp_data == read_line(request.hdr), $sformatf("tag %0d read data", tag));
              lines_checked++;
              check(link_reads[link].size() != 0 && link_reads[link][0] == tag,
                    $sformatf("tag %0d out of order on link %0d", tag, link));
              if (link_reads[link].size() != 0 && link_reads[link][0] == tag) begin
                void'(link_reads[link].pop_front());
              end
              if (beat_cycle.exists(tag) && cycle - beat_cycle[tag] < response_latency) begin
                response_latency = cycle - beat_cycle[tag];
              end
            end else begin
              check(request.may_fail && rsp_hdr[31:28] == STATUS_LINK_DOWN && rsp_data == '0,
                    $sformatf("tag %0d read status %0d", tag, rsp_hdr[31:28]));
              for (int n = 0; n < 4; n++) begin
                foreach (link_reads[n][i]) begin
                  if (link_reads[n][i] == tag) begin
                    link_reads[n].delete(i);
                    break;
                  end
                end
              end
            end
          end
          OP_WRITE: begin
            check(request.may_fail && rsp_hdr[3:0] == OP_WRITE_RSP && rsp_hdr[31:28] == STATUS_LINK_DOWN
                  && rsp_data == '0, $sformatf("tag %0d write answered with status %0d", tag, rsp_hdr[31:28]));
          end
          default: begin
            expected = {request.hdr[95:32], STATUS_BAD_OPCODE, request.hdr[27:4], OP_READ_RSP};
            check(rsp_hdr == expected && rsp_data == '0, $sformatf("tag %0d bad opcode answer", tag));
          end
        endcase
      end
    end
    if (core_rst_n && fence_valid) begin
      int tag;
      int completed;
      check(fences_pending.size() != 0, "fence released with none pending");
      tag = -1;
      foreach (fences_pending[i]) begin
        if (requests[fences_pending[i]].hdr[11:4] == fence_domain) begin
          tag = fences_pending[i];
          fences_pending.delete(i);
          break;
        end
      end
      check(tag >= 0, $sformatf("fence of domain %0d was not pending", fence_domain));
      completed = 0;
      for (int n = 0; n < 4; n++) begin
        completed += writes_completed[n][fence_domain];
      end
      if (tag >= 0 && !expect_lost[fence_domain]) begin
        check(completed >= fence_required[tag],
              $sformatf("fence of domain %0d released after %0d of %0d writes", fence_domain, completed,
                        fence_required[tag]));
      end
      check(fence_error == expect_lost[fence_domain],
            $sformatf("fence of domain %0d error %0d", fence_domain, fence_error));
      if (fence_error) begin
        fence_errors++;
      end
      expect_lost[fence_domain] = 1'b0;
      fences_released++;
      if (!link_down_phase && cycle - last_cpl_cycle[fence_domain] < fence_latency
          && completed == fence_required[tag] && completed > 0) begin
        fence_latency = cycle - last_cpl_cycle[fence_domain];
      end
    end
  end

  // request driver: the line is sampled at the next rising edge when ready is high
  logic [95:0]  pending_hdr;
  logic [511:0] pending_data;
  bit           pending = 1'b0;

  function automatic logic [95:0] make_hdr(input logic [3:0] opcode, input logic [7:0] domain,
                                           input logic [1:0] link);
    logic [95:0] hdr;
    hdr = '0;
    hdr[3:0] = opcode;
    hdr[11:4] = domain;
    hdr[27:12] = 16'(next_tag);
    hdr[89:34] = 56'({$urandom, $urandom});
    hdr[33:32] = 2'b00;
    hdr[33:32] = hash(hdr) ^ link;
    hdr[95:90] = 6'($urandom);
    return hdr;
  endfunction

  task automatic queue_request(input logic [3:0] opcode, input logic [7:0] domain, input logic [1:0] link);
    pending_hdr = make_hdr(opcode, domain, link);
    for (int word = 0; word < 16; word++) begin
      pending_data[32*word +: 32] = $urandom;
    end
    next_tag++;
    pending = 1'b1;
  endtask

  // one cycle: present the request if any; with ready high it is taken on the
  // next rising edge
  task automatic drive_cycle(input bit offer);
    @(negedge clk);
    req_valid = 1'b0;
    if (pending && offer) begin
      int tag;
      req_valid = 1'b1;
      req_hdr = pending_hdr;
      req_data = pending_data;
      if (req_ready) begin
        sent++;
        pending = 1'b0;
        tag = int'(pending_hdr[27:12]);
        requests[tag] = '{hdr: pending_hdr, data: pending_data, accepted: cycle + 1, responses: 0,
                          may_fail: link_down_phase};
        if (pending_hdr[3:0] == OP_READ) begin
          link_reads[hash(pending_hdr)].push_back(tag);
        end
        if (pending_hdr[3:0] == OP_WRITE) begin
          writes_accepted[pending_hdr[11:4]]++;
        end
        if (pending_hdr[3:0] == OP_FENCE) begin
          fence_required[tag] = writes_accepted[pending_hdr[11:4]];
          fences_pending.push_back(tag);
        end
      end
    end
  endtask

  task automatic send(input logic [3:0] opcode, input logic [7:0] domain, input logic [1:0] link);
    int guard;
    queue_request(opcode, domain, link);
    guard = 0;
    while (pending && guard < 2000) begin
      drive_cycle(1'b1);
      guard++;
    end
    check(guard < 2000, "request port never took the request");
  endtask

  // register port: four-phase handshake
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int guard;
    @(negedge clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b1;
    guard = 0;
    while (!cfg_ack && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 100, "no acknowledge");
    read_data = cfg_rdata;
    @(negedge clk);
    check(cfg_rdata == read_data, "read data moved while acknowledged");
    cfg_req = 1'b0;
    cfg_addr = 12'hFFF;
    cfg_wdata = 32'hDEAD_BEEF;
    guard = 0;
    while (cfg_ack && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 100, "acknowledge stuck");
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'd0, value);
    check(value == expected, $sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  task automatic wait_quiet(input int limit);
    int guard;
    guard = 0;
    while (guard < limit) begin
      bit open;
      open = (fences_pending.size() != 0);
      for (int n = 0; n < 4; n++) begin
        if (link_reads[n].size() != 0) begin
          open = 1'b1;
        end
      end
      if (!open) begin
        break;
      end
      drive_cycle(1'b0);
      guard++;
    end
    check(guard < limit, "traffic did not drain");
    repeat (60) drive_cycle(1'b0);
  endtask

  logic [31:0] value;
  int          ready_cycle;
  int          start_cycle;
  int          write_cycles;
  int          first_response;
  int          window_start;
  int          window_cycles = 0;
  int          stranded_expected;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rsp_ready = 1'b1;

    // reset, then the port stays closed while the counters clear
    repeat (40) @(negedge clk);
    core_rst_n = 1'b1;
    ready_cycle = cycle;
    while (!req_ready && cycle - ready_cycle < 500) begin
      @(negedge clk);
    end
    ready_cycle = cycle - ready_cycle;
    check(ready_cycle >= 64, $sformatf("request port open %0d cycles after reset", ready_cycle));
    repeat (40) @(negedge clk);

    // registers
    cfg_expect(12'h000, 32'hD2D0_0001, "ID");
    cfg_expect(12'h004, 32'h0000_000F, "LINK_ENABLE");
    cfg_access(1'b1, 12'h004, 32'h0000_0005, value);
    repeat (4) @(negedge clk);
    check(dut.u_link0.ctl_enable_seen && !dut.u_link1.ctl_enable_seen && dut.u_link2.ctl_enable_seen
          && !dut.u_link3.ctl_enable_seen, "LINK_ENABLE not at the partitions");
    cfg_expect(12'h004, 32'h0000_0005, "LINK_ENABLE written");
    cfg_access(1'b1, 12'h004, 32'h0000_000F, value);
    cfg_expect(12'h00C, 32'd1024, "MARKER_INTERVAL");
    cfg_access(1'b1, 12'h00C, 32'd5, value);
    cfg_expect(12'h00C, 32'd16, "MARKER_INTERVAL below 16");
    cfg_access(1'b1, 12'h00C, 32'd2000, value);
    cfg_expect(12'h00C, 32'd2000, "MARKER_INTERVAL written");
    repeat (4) @(negedge clk);
    check(dut.u_link3.ctl_marker_seen == 12'd2000, "MARKER_INTERVAL not at the partitions");
    cfg_access(1'b1, 12'h008, 32'h0000_0004, value);
    cfg_access(1'b1, 12'h010, 32'h0000_0009, value);
    repeat (4) @(negedge clk);
    check(dut.u_link2.ctl_link_reset_pulses == 1 && dut.u_link0.ctl_link_reset_pulses == 0,
          "LINK_RESET pulse");
    check(dut.u_link0.ctl_crc_inject_pulses == 1 && dut.u_link3.ctl_crc_inject_pulses == 1
          && dut.u_link1.ctl_crc_inject_pulses == 0,
          $sformatf("CRC_INJECT pulses %0d %0d %0d %0d", dut.u_link0.ctl_crc_inject_pulses,
                    dut.u_link1.ctl_crc_inject_pulses, dut.u_link2.ctl_crc_inject_pulses,
                    dut.u_link3.ctl_crc_inject_pulses));
    cfg_expect(12'h120, {8'd0, 5'd16, 1'b1, 8'hFF, 8'd1, 1'b0, 1'b1}, "LINK_STATUS 1");
    cfg_expect(12'h144, 32'd7, "CRC_ERRORS 2");
    cfg_expect(12'h168, 32'd0, "LINK_DOWNS 3");
    cfg_expect(12'h110, 32'd3, "DROPPED_RESPONSES 0");
    cfg_expect(12'h014, 32'd0, "FENCE_STATUS");
    cfg_expect(12'h200, 32'd0, "unmapped address");
    cfg_expect(12'h002, 32'd0, "unaligned address");

    // latencies on an idle block
    send(OP_READ, 8'd1, 2'd0);
    wait_quiet(1000);
    send(OP_WRITE, 8'd9, 2'd3);
    send(OP_FENCE, 8'd9, 2'd0);
    wait_quiet(1000);

    // request port rate: writes spread over the links
    start_cycle = cycle;
    for (int i = 0; i < 64; i++) begin
      send(OP_WRITE, 8'(32 + i % 4), 2'(i));
    end
    write_cycles = cycle - start_cycle;
    check(write_cycles <= 66, $sformatf("64 writes took %0d cycles at the request port", write_cycles));
    wait_quiet(2000);

    // response port rate: reads spread over the links, measured on the middle
    first_response = responses;
    for (int i = 0; i < 240; i++) begin
      send(OP_READ, 8'd0, 2'(i));
      if (responses - first_response == 40) begin
        window_start = cycle;
      end
      if (responses - first_response == 200) begin
        window_cycles = cycle - window_start;
      end
    end
    wait_quiet(2000);
    check(window_cycles > 0 && window_cycles <= 180,
          $sformatf("160 read responses took %0d cycles", window_cycles));

    // mixed traffic with back-pressure on the response port
    for (int i = 0; i < 4000; i++) begin
      int          kind;
      logic [7:0]  domain;
      kind = int'($urandom_range(0, 99));
      domain = 8'($urandom_range(0, 7));
      if (kind < 45) begin
        queue_request(OP_READ, domain, 2'($urandom));
      end else if (kind < 85) begin
        queue_request(OP_WRITE, domain, 2'($urandom));
      end else if (kind < 95) begin
        queue_request(OP_FENCE, domain, 2'($urandom));
      end else begin
        queue_request(4'($urandom_range(4, 15)), domain, 2'($urandom));
      end
      while (pending) begin
        rsp_ready = ($urandom_range(0, 9) != 0);
        drive_cycle($urandom_range(0, 7) != 0);
      end
    end
    rsp_ready = 1'b1;
    wait_quiet(5000);
    check(requests.num() == next_tag - 1, "requests lost at the port");
    foreach (requests[tag]) begin
      logic [3:0] opcode;
      opcode = requests[tag].hdr[3:0];
      if (opcode != OP_WRITE && opcode != OP_FENCE) begin
        check(requests[tag].responses == 1, $sformatf("tag %0d answered %0d times", tag,
                                                       requests[tag].responses));
      end
    end

    // link 2 goes down with writes open
    link_down_phase = 1'b1;
    for (int i = 0; i < 6; i++) begin
      send(OP_WRITE, 8'(20 + i % 3), 2'd2);
    end
    send(OP_WRITE, 8'd23, 2'd1);
    send(OP_READ, 8'd20, 2'd2);
    send(OP_FENCE, 8'd20, 2'd0);
    dut.u_link2.up_request = 1'b0;
    repeat (2) drive_cycle(1'b0);
    stranded_expected = 0;
    for (int d = 0; d < 256; d++) begin
      if (writes_sent[2][d] > writes_completed[2][d]) begin
        expect_lost[d] = 1'b1;
      end
      stranded_expected += writes_sent[2][d] - writes_completed[2][d];
    end
    repeat (6) drive_cycle(1'b0);
    send(OP_READ, 8'd5, 2'd2);
    send(OP_WRITE, 8'd5, 2'd2);
    send(OP_FENCE, 8'd21, 2'd0);
    send(OP_FENCE, 8'd23, 2'd0);
    wait_quiet(2000);
    cfg_expect(12'h14C, 32'(stranded_expected), "STRANDED_WRITES 2");
    cfg_expect(12'h154, 32'd0, "OUTSTANDING_WRITES 2");
    cfg_expect(12'h148, 32'd1, "LINK_DOWNS 2");
    dut.u_link2.up_request = 1'b1;
    repeat (40) drive_cycle(1'b0);
    link_down_phase = 1'b0;
    send(OP_WRITE, 8'd22, 2'd2);
    send(OP_READ, 8'd22, 2'd2);
    send(OP_FENCE, 8'd22, 2'd0);
    wait_quiet(2000);
    cfg_expect(12'h154, 32'd0, "OUTSTANDING_WRITES 2 after recovery");

    $display("port open %0d cycles after reset", ready_cycle);
    $display("64 writes over four links in %0d cycles; 160 read responses in %0d cycles", write_cycles,
             window_cycles);
    $display("request accepted to egress valid at the partition: %0d edges", egress_latency);
    $display("last response beat at the partition to rsp_valid: %0d edges", response_latency);
    $display("last completion at the partition to fence_valid: %0d edges", fence_latency);
    $display("%0d requests, %0d responses (%0d read lines checked), %0d fences released (%0d with fence_error), %0d stranded",
             next_tag - 1, responses, lines_checked, fences_released, fence_errors, stranded_expected);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
