`timescale 1ns/1ps
module celle_d2d_tb;
  import d2d_pkg::*;
  import reference_model::*;

  localparam real LANE_PERIOD_NS = 2.56;
  localparam real FULL_RATE_CYCLES = 3.72;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LINK_ENABLE_ADDRESS = 12'h004;
  localparam logic [11:0] LINK_RESET_ADDRESS = 12'h008;
  localparam logic [11:0] MARKER_INTERVAL_ADDRESS = 12'h00C;
  localparam logic [11:0] CRC_INJECT_ADDRESS = 12'h010;
  localparam logic [11:0] FENCE_STATUS_ADDRESS = 12'h014;
  localparam logic [11:0] LINK_STATUS_ADDRESS = 12'h100;
  localparam logic [11:0] CRC_ERRORS_ADDRESS = 12'h104;
  localparam logic [11:0] LINK_DOWNS_ADDRESS = 12'h108;
  localparam logic [11:0] STRANDED_WRITES_ADDRESS = 12'h10C;
  localparam logic [11:0] DROPPED_RESPONSES_ADDRESS = 12'h110;
  localparam logic [11:0] OUTSTANDING_WRITES_ADDRESS = 12'h114;

  // clocks and resets
  real period_ns = 0.689655;
  longint cycle = 0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [3:0] tx_clk = 4'h0;
  logic [3:0] rx_rst_n = 4'hF;
  logic [3:0] tx_rst_n = 4'hF;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [143:0] scan_in = '0;
  wire [143:0] scan_out;

  wire [7:0] lane_clock [4];
  wire [527:0] lane_data [4];
  wire [527:0] tx_data [4];

  // fabric and register ports
  logic req_valid = 1'b0;
  wire req_ready;
  logic [95:0] req_hdr = '0;
  logic [511:0] req_data = '0;
  wire rsp_valid;
  logic rsp_ready = 1'b0;
  wire [95:0] rsp_hdr;
  wire [511:0] rsp_data;
  wire fence_valid;
  wire [7:0] fence_domain;
  wire fence_error;
  logic cfg_req = 1'b0;
  wire cfg_ack;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;

  celle_d2d dut (
    .phy0_rx_clk0(lane_clock[0][0]),
    .phy0_rx_clk1(lane_clock[0][1]),
    .phy0_rx_clk2(lane_clock[0][2]),
    .phy0_rx_clk3(lane_clock[0][3]),
    .phy0_rx_clk4(lane_clock[0][4]),
    .phy0_rx_clk5(lane_clock[0][5]),
    .phy0_rx_clk6(lane_clock[0][6]),
    .phy0_rx_clk7(lane_clock[0][7]),
    .phy0_rx_data0(lane_data[0][65:0]),
    .phy0_rx_data1(lane_data[0][131:66]),
    .phy0_rx_data2(lane_data[0][197:132]),
    .phy0_rx_data3(lane_data[0][263:198]),
    .phy0_rx_data4(lane_data[0][329:264]),
    .phy0_rx_data5(lane_data[0][395:330]),
    .phy0_rx_data6(lane_data[0][461:396]),
    .phy0_rx_data7(lane_data[0][527:462]),
    .phy0_rx_rst_n(rx_rst_n[0]),
    .phy0_tx_clk(tx_clk[0]),
    .phy0_tx_rst_n(tx_rst_n[0]),
    .phy0_tx_data0(tx_data[0][65:0]),
    .phy0_tx_data1(tx_data[0][131:66]),
    .phy0_tx_data2(tx_data[0][197:132]),
    .phy0_tx_data3(tx_data[0][263:198]),
    .phy0_tx_data4(tx_data[0][329:264]),
    .phy0_tx_data5(tx_data[0][395:330]),
    .phy0_tx_data6(tx_data[0][461:396]),
    .phy0_tx_data7(tx_data[0][527:462]),
    .phy1_rx_clk0(lane_clock[1][0]),
    .phy1_rx_clk1(lane_clock[1][1]),
    .phy1_rx_clk2(lane_clock[1][2]),
    .phy1_rx_clk3(lane_clock[1][3]),
    .phy1_rx_clk4(lane_clock[1][4]),
    .phy1_rx_clk5(lane_clock[1][5]),
    .phy1_rx_clk6(lane_clock[1][6]),
    .phy1_rx_clk7(lane_clock[1][7]),
    .phy1_rx_data0(lane_data[1][65:0]),
    .phy1_rx_data1(lane_data[1][131:66]),
    .phy1_rx_data2(lane_data[1][197:132]),
    .phy1_rx_data3(lane_data[1][263:198]),
    .phy1_rx_data4(lane_data[1][329:264]),
    .phy1_rx_data5(lane_data[1][395:330]),
    .phy1_rx_data6(lane_data[1][461:396]),
    .phy1_rx_data7(lane_data[1][527:462]),
    .phy1_rx_rst_n(rx_rst_n[1]),
    .phy1_tx_clk(tx_clk[1]),
    .phy1_tx_rst_n(tx_rst_n[1]),
    .phy1_tx_data0(tx_data[1][65:0]),
    .phy1_tx_data1(tx_data[1][131:66]),
    .phy1_tx_data2(tx_data[1][197:132]),
    .phy1_tx_data3(tx_data[1][263:198]),
    .phy1_tx_data4(tx_data[1][329:264]),
    .phy1_tx_data5(tx_data[1][395:330]),
    .phy1_tx_data6(tx_data[1][461:396]),
    .phy1_tx_data7(tx_data[1][527:462]),
    .phy2_rx_clk0(lane_clock[2][0]),
    .phy2_rx_clk1(lane_clock[2][1]),
    .phy2_rx_clk2(lane_clock[2][2]),
    .phy2_rx_clk3(lane_clock[2][3]),
    .phy2_rx_clk4(lane_clock[2][4]),
    .phy2_rx_clk5(lane_clock[2][5]),
    .phy2_rx_clk6(lane_clock[2][6]),
    .phy2_rx_clk7(lane_clock[2][7]),
    .phy2_rx_data0(lane_data[2][65:0]),
    .phy2_rx_data1(lane_data[2][131:66]),
    .phy2_rx_data2(lane_data[2][197:132]),
    .phy2_rx_data3(lane_data[2][263:198]),
    .phy2_rx_data4(lane_data[2][329:264]),
    .phy2_rx_data5(lane_data[2][395:330]),
    .phy2_rx_data6(lane_data[2][461:396]),
    .phy2_rx_data7(lane_data[2][527:462]),
    .phy2_rx_rst_n(rx_rst_n[2]),
    .phy2_tx_clk(tx_clk[2]),
    .phy2_tx_rst_n(tx_rst_n[2]),
    .phy2_tx_data0(tx_data[2][65:0]),
    .phy2_tx_data1(tx_data[2][131:66]),
    .phy2_tx_data2(tx_data[2][197:132]),
    .phy2_tx_data3(tx_data[2][263:198]),
    .phy2_tx_data4(tx_data[2][329:264]),
    .phy2_tx_data5(tx_data[2][395:330]),
    .phy2_tx_data6(tx_data[2][461:396]),
    .phy2_tx_data7(tx_data[2][527:462]),
    .phy3_rx_clk0(lane_clock[3][0]),
    .phy3_rx_clk1(lane_clock[3][1]),
    .phy3_rx_clk2(lane_clock[3][2]),
    .phy3_rx_clk3(lane_clock[3][3]),
    .phy3_rx_clk4(lane_clock[3][4]),
    .phy3_rx_clk5(lane_clock[3][5]),
    .phy3_rx_clk6(lane_clock[3][6]),
    .phy3_rx_clk7(lane_clock[3][7]),
    .phy3_rx_data0(lane_data[3][65:0]),
    .phy3_rx_data1(lane_data[3][131:66]),
    .phy3_rx_data2(lane_data[3][197:132]),
    .phy3_rx_data3(lane_data[3][263:198]),
    .phy3_rx_data4(lane_data[3][329:264]),
    .phy3_rx_data5(lane_data[3][395:330]),
    .phy3_rx_data6(lane_data[3][461:396]),
    .phy3_rx_data7(lane_data[3][527:462]),
    .phy3_rx_rst_n(rx_rst_n[3]),
    .phy3_tx_clk(tx_clk[3]),
    .phy3_tx_rst_n(tx_rst_n[3]),
    .phy3_tx_data0(tx_data[3][65:0]),
    .phy3_tx_data1(tx_data[3][131:66]),
    .phy3_tx_data2(tx_data[3][197:132]),
    .phy3_tx_data3(tx_data[3][263:198]),
    .phy3_tx_data4(tx_data[3][329:264]),
    .phy3_tx_data5(tx_data[3][395:330]),
    .phy3_tx_data6(tx_data[3][461:396]),
    .phy3_tx_data7(tx_data[3][527:462]),
    .core_clk(core_clk),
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
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  far_end #(.LINK(0), .PPM(100.0), .SEED(101)) u_far0 (
    .lane_clk(lane_clock[0]),
    .lane_data(lane_data[0]),
    .tx_clk(tx_clk[0]),
    .tx_data(tx_data[0])
  );

  far_end #(.LINK(1), .PPM(-100.0), .SEED(202)) u_far1 (
    .lane_clk(lane_clock[1]),
    .lane_data(lane_data[1]),
    .tx_clk(tx_clk[1]),
    .tx_data(tx_data[1])
  );

  far_end #(.LINK(2), .PPM(50.0), .SEED(303)) u_far2 (
    .lane_clk(lane_clock[2]),
    .lane_data(lane_data[2]),
    .tx_clk(tx_clk[2]),
    .tx_data(tx_data[2])
  );

  far_end #(.LINK(3), .PPM(0.0), .SEED(404)) u_far3 (
    .lane_clk(lane_clock[3]),
    .lane_data(lane_data[3]),
    .tx_clk(tx_clk[3]),
    .tx_data(tx_data[3])
  );

  // far-end access by link number
  function automatic real lane_period_ns(int link);
    real ppm;
    case (link)
      0: ppm = 100.0;
      1: ppm = -100.0;
      2: ppm = 50.0;
      default: ppm = 0.0;
    endcase
    return LANE_PERIOD_NS / (1.0 + ppm / 1.0e6);
  endfunction

  function automatic bit far_up(int link);
    case (link)
      0: return u_far0.link_up;
      1: return u_far1.link_up;
      2: return u_far2.link_up;
      default: return u_far3.link_up;
    endcase
  endfunction

  function automatic int far_epoch(int link);
    case (link)
      0: return u_far0.epoch;
      1: return u_far1.epoch;
      2: return u_far2.epoch;
      default: return u_far3.epoch;
    endcase
  endfunction

  function automatic int far_credits(int link);
    case (link)
      0: return u_far0.credits_held;
      1: return u_far1.credits_held;
      2: return u_far2.credits_held;
      default: return u_far3.credits_held;
    endcase
  endfunction

  function automatic int far_protocol_errors(int link);
    case (link)
      0: return u_far0.protocol_errors;
      1: return u_far1.protocol_errors;
      2: return u_far2.protocol_errors;
      default: return u_far3.protocol_errors;
    endcase
  endfunction

  function automatic int far_crc_errors(int link);
    case (link)
      0: return u_far0.crc_errors_seen;
      1: return u_far1.crc_errors_seen;
      2: return u_far2.crc_errors_seen;
      default: return u_far3.crc_errors_seen;
    endcase
  endfunction

  function automatic longint far_received(int link);
    case (link)
      0: return u_far0.flits_received;
      1: return u_far1.flits_received;
      2: return u_far2.flits_received;
      default: return u_far3.flits_received;
    endcase
  endfunction

  function automatic longint far_sent(int link);
    case (link)
      0: return u_far0.flits_sent;
      1: return u_far1.flits_sent;
      2: return u_far2.flits_sent;
      default: return u_far3.flits_sent;
    endcase
  endfunction

  function automatic bit far_line(int link, logic [57:0] line, output logic [511:0] data);
    data = '0;
    case (link)
      0: if (u_far0.memory.exists(line)) data = u_far0.memory[line]; else return 1'b0;
      1: if (u_far1.memory.exists(line)) data = u_far1.memory[line]; else return 1'b0;
      2: if (u_far2.memory.exists(line)) data = u_far2.memory[line]; else return 1'b0;
      default: if (u_far3.memory.exists(line)) data = u_far3.memory[line]; else return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic bit far_holds(int link, logic [57:0] line, logic [511:0] data);
    logic [511:0] found;
    return far_line(link, line, found) && found == data;
  endfunction

  task automatic far_configure(int link, int interval, int skew_blocks[8], int offset_bits[8]);
    case (link)
      0: u_far0.configure(interval, skew_blocks, offset_bits);
      1: u_far1.configure(interval, skew_blocks, offset_bits);
      2: u_far2.configure(interval, skew_blocks, offset_bits);
      default: u_far3.configure(interval, skew_blocks, offset_bits);
    endcase
  endtask

  task automatic far_enable(int link, bit on);
    case (link)
      0: u_far0.set_enable(on);
      1: u_far1.set_enable(on);
      2: u_far2.set_enable(on);
      default: u_far3.set_enable(on);
    endcase
  endtask

  task automatic far_loop_measure(int link, bit on);
    case (link)
      0: u_far0.loop_measure(on);
      1: u_far1.loop_measure(on);
      2: u_far2.loop_measure(on);
      default: u_far3.loop_measure(on);
    endcase
  endtask

  // the credit loop of a link at the pins over the window, in ns: the far end's share and the block's
  function automatic void pin_loop(int link, output real far_ns, output real block_ns);
    case (link)
      0: u_far0.loop_shares(far_ns, block_ns);
      1: u_far1.loop_shares(far_ns, block_ns);
      2: u_far2.loop_shares(far_ns, block_ns);
      default: u_far3.loop_shares(far_ns, block_ns);
    endcase
  endfunction

  task automatic far_turnaround(int link, int ns);
    case (link)
      0: u_far0.set_turnaround(ns);
      1: u_far1.set_turnaround(ns);
      2: u_far2.set_turnaround(ns);
      default: u_far3.set_turnaround(ns);
    endcase
  endtask

  task automatic far_latency(int link, int ns);
    case (link)
      0: u_far0.set_response_latency(ns);
      1: u_far1.set_response_latency(ns);
      2: u_far2.set_response_latency(ns);
      default: u_far3.set_response_latency(ns);
    endcase
  endtask

  task automatic far_read_pause(int link, bit on);
    case (link)
      0: u_far0.set_read_pause(on);
      1: u_far1.set_read_pause(on);
      2: u_far2.set_read_pause(on);
      default: u_far3.set_read_pause(on);
    endcase
  endtask

  task automatic far_hold(int link, bit on);
    model.held[link] = on;
    case (link)
      0: u_far0.set_hold_completions(on);
      1: u_far1.set_hold_completions(on);
      2: u_far2.set_hold_completions(on);
      default: u_far3.set_hold_completions(on);
    endcase
  endtask

  task automatic far_inject_crc(int link);
    case (link)
      0: u_far0.inject_crc_error();
      1: u_far1.inject_crc_error();
      2: u_far2.inject_crc_error();
      default: u_far3.inject_crc_error();
    endcase
  endtask

  task automatic far_restart(int link);
    case (link)
      0: u_far0.restart();
      1: u_far1.restart();
      2: u_far2.restart();
      default: u_far3.restart();
    endcase
  endtask

  task automatic far_violation(int link, int kind);
    case (link)
      0: u_far0.inject_violation(kind);
      1: u_far1.inject_violation(kind);
      2: u_far2.inject_violation(kind);
      default: u_far3.inject_violation(kind);
    endcase
  endtask

  task automatic far_stray_blocks(int link, int lane, int count);
    case (link)
      0: u_far0.send_stray_blocks(lane, count);
      1: u_far1.send_stray_blocks(lane, count);
      2: u_far2.send_stray_blocks(lane, count);
      default: u_far3.send_stray_blocks(lane, count);
    endcase
  endtask

  task automatic far_late_acknowledge(int link, bit on);
    case (link)
      0: u_far0.set_late_acknowledge(on);
      1: u_far1.set_late_acknowledge(on);
      2: u_far2.set_late_acknowledge(on);
      default: u_far3.set_late_acknowledge(on);
    endcase
  endtask

  task automatic far_bad_sync(int link, int count);
    case (link)
      0: u_far0.send_bad_sync(count);
      1: u_far1.send_bad_sync(count);
      2: u_far2.send_bad_sync(count);
      default: u_far3.send_bad_sync(count);
    endcase
  endtask

  task automatic far_completion_burst(int link, bit reads_first);
    case (link)
      0: u_far0.send_completion_burst(reads_first);
      1: u_far1.send_completion_burst(reads_first);
      2: u_far2.send_completion_burst(reads_first);
      default: u_far3.send_completion_burst(reads_first);
    endcase
  endtask

  task automatic far_overrun(int link, int phase);
    case (link)
      0: u_far0.overrun_credits(phase);
      1: u_far1.overrun_credits(phase);
      2: u_far2.overrun_credits(phase);
      default: u_far3.overrun_credits(phase);
    endcase
  endtask

  function automatic int far_burst_stage(int link);
    case (link)
      0: return u_far0.burst_stage;
      1: return u_far1.burst_stage;
      2: return u_far2.burst_stage;
      default: return u_far3.burst_stage;
    endcase
  endfunction

  task automatic far_restart_after_ack(int link);
    case (link)
      0: u_far0.restart_after_ack();
      1: u_far1.restart_after_ack();
      2: u_far2.restart_after_ack();
      default: u_far3.restart_after_ack();
    endcase
  endtask

  function automatic int far_abandoned_flits(int link);
    case (link)
      0: return u_far0.abandoned_flits;
      1: return u_far1.abandoned_flits;
      2: return u_far2.abandoned_flits;
      default: return u_far3.abandoned_flits;
    endcase
  endfunction

  function automatic int far_reads_waiting(int link);
    case (link)
      0: return u_far0.read_responses.size();
      1: return u_far1.read_responses.size();
      2: return u_far2.read_responses.size();
      default: return u_far3.read_responses.size();
    endcase
  endfunction

  // Credits that the far end can still spend. A read answer takes two, one for its header flit
  // and one for the data flit that closes its group, so a far end that holds one credit while a
  // read answer waits is out of credits; holding one with nothing to send, it is not.
  function automatic int far_spendable_credits(int link);
    if (far_credits(link) == 1 && far_reads_waiting(link) > 0) return 0;
    return far_credits(link);
  endfunction

  function automatic int far_outstanding(int link);
    case (link)
      0: return u_far0.outstanding;
      1: return u_far1.outstanding;
      2: return u_far2.outstanding;
      default: return u_far3.outstanding;
    endcase
  endfunction

  function automatic int far_strays_left(int link);
    case (link)
      0: return u_far0.stray_blocks;
      1: return u_far1.stray_blocks;
      2: return u_far2.stray_blocks;
      default: return u_far3.stray_blocks;
    endcase
  endfunction

  function automatic int far_owed(int link);
    case (link)
      0: return u_far0.credits_owed();
      1: return u_far1.credits_owed();
      2: return u_far2.credits_owed();
      default: return u_far3.credits_owed();
    endcase
  endfunction

  task automatic far_log_completions(int link, bit on);
    case (link)
      0: u_far0.log_completion_flits(on);
      1: u_far1.log_completion_flits(on);
      2: u_far2.log_completion_flits(on);
      default: u_far3.log_completion_flits(on);
    endcase
  endtask

  function automatic bit far_last_completion(int link, int domain, output longint edge_ps, output int ahead);
    case (link)
      0: return u_far0.last_completion(domain, edge_ps, ahead);
      1: return u_far1.last_completion(domain, edge_ps, ahead);
      2: return u_far2.last_completion(domain, edge_ps, ahead);
      default: return u_far3.last_completion(domain, edge_ps, ahead);
    endcase
  endfunction

  function automatic int far_marker_gap(int link);
    case (link)
      0: return u_far0.marker_gap;
      1: return u_far1.marker_gap;
      2: return u_far2.marker_gap;
      default: return u_far3.marker_gap;
    endcase
  endfunction

  task automatic wait_lane_edge(int link, bit receive);
    if (receive) begin
      case (link)
        0: @(posedge lane_clock[0][0]);
        1: @(posedge lane_clock[1][0]);
        2: @(posedge lane_clock[2][0]);
        default: @(posedge lane_clock[3][0]);
      endcase
    end else begin
      case (link)
        0: @(posedge tx_clk[0]);
        1: @(posedge tx_clk[1]);
        2: @(posedge tx_clk[2]);
        default: @(posedge tx_clk[3]);
      endcase
    end
  endtask

  typedef struct {
    logic [95:0]  hdr;
    logic [511:0] data;
  } item_t;

  d2d_model model = new();
  string test_name = "workload";
  int seed = 1;
  int marker_interval = 64;
  int lane_skew [4][8];
  int lane_offset [4][8];

  bit checking = 1'b0;
  bit failed = 1'b0;
  bit verbose = 1'b0;
  string phase_name = "reset";
  real deadline_ns = 50000.0;

  // request source
  item_t request_queue[$];
  item_t after_reset_items[$];
  bit traffic_on = 1'b0;
  real offered_rate = 1.0;
  real rate_credit = 0.0;
  int share_read = 50;
  int share_write = 50;
  int share_fence = 0;
  int share_bad = 0;
  bit [3:0] traffic_links = 4'hF;
  int domain_first = 0;
  int domain_count = 16;
  int hot_share = 0;
  logic [57:0] hot_lines[$];
  bit streaming = 1'b0;
  logic [57:0] stream_line = '0;
  int next_tag = 0;
  longint accepted_count = 0;
  longint first_accept_cycle = 0;
  bit watch_first_accept = 1'b0;

  // response and fence side
  int rsp_mode = 0;
  int rsp_ready_share = 100;
  bit rsp_stalled = 1'b0;
  logic [95:0] stalled_hdr = '0;
  logic [511:0] stalled_data = '0;
  longint responses = 0;
  longint error_responses = 0;
  logic [3:0] answered_status [int];
  int release_count [256];
  longint release_cycle [256];
  real release_time [256];
  bit release_error [256];
  memory_check_t checks[$];

  // reset windows for the ready check
  longint reset_asserted_cycle = 0;
  longint reset_released_cycle = -1000;
  logic cfg_ack_before = 1'b0;
  logic [31:0] cfg_rdata_before = '0;
  bit cfg_busy = 1'b0;

  // reset runs: the response to one watched request, and the bad input that a run may be given
  int watched_tag = -1;
  bit watched_seen = 1'b0;
  logic [3:0] watched_status = '0;
  string bad_input = "";
  bit core_alone_start = 1'b0;

  // link watch
  bit [3:0] down_allowed = 4'h0;
  bit [3:0] protocol_allowed = 4'h0;
  bit [3:0] far_was_up = 4'h0;
  real far_up_time [4];
  int far_downs [4];
  logic [31:0] last_status [4];
  int downs_mark [4];

  // measurement windows
  bit window_open = 1'b0;
  longint window_received [4];
  longint window_sent [4];
  real first_received [4];
  real last_received [4];
  real first_sent [4];
  real last_sent [4];
  bit log_edges = 1'b0;
  longint edge_cycles [$];
  real edge_times [$];
  bit sample_far_credits = 1'b0;
  real far_outstanding_sum [4];
  longint far_credit_samples = 0;
  bit poll_credits = 1'b0;
  bit poll_busy = 1'b0;
  real block_outstanding_sum [4];
  int block_credit_samples [4];

  // clocks
  initial begin
    real edge_time = 0.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      if (core_clk) cycle++;
    end
  end

  initial begin
    real toggle_at [4];
    real soonest;
    for (int n = 0; n < 4; n++) toggle_at[n] = 0.31 + 0.6 * n;
    forever begin
      soonest = toggle_at[0];
      for (int n = 1; n < 4; n++) if (toggle_at[n] < soonest) soonest = toggle_at[n];
      #(soonest - $realtime);
      for (int n = 0; n < 4; n++) begin
        if (toggle_at[n] <= $realtime + 0.0001) begin
          tx_clk[n] = ~tx_clk[n];
          toggle_at[n] += LANE_PERIOD_NS / 2.0;
        end
      end
    end
  end

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    for (int n = 0; n < 4; n++) begin
      $display("far end %0d: up %b, epoch %0d, %0d flits received, %0d sent, %0d credits, %0d protocol errors, %0d CRC errors",
               n, far_up(n), far_epoch(n), far_received(n), far_sent(n), far_credits(n), far_protocol_errors(n), far_crc_errors(n));
    end
    $display("%0d requests accepted, %0d responses, %0d reads and %0d fences open, last LINK_STATUS %h %h %h %h, far-end downs %0d %0d %0d %0d",
             accepted_count, responses, model.open_reads, model.pending_fences(), last_status[0], last_status[1], last_status[2], last_status[3],
             far_downs[0], far_downs[1], far_downs[2], far_downs[3]);
    $display("BENCH FAIL at %0.3f ns, cycle %0d, test %s, %s: %s", $realtime, cycle, test_name, phase_name, message);
    $finish;
  endfunction

  initial begin
    forever begin
      #100;
      if ($realtime > deadline_ns) fail("watchdog: the step did not finish in time");
    end
  end

  task automatic step(string name, real budget_ns);
    if (verbose) $display("%0.3f step %s", $realtime, name);
    phase_name = name;
    deadline_ns = $realtime + budget_ns;
  endtask

  // requests
  function automatic item_t make_item(logic [3:0] opcode, logic [57:0] line, int domain);
    item_t item;
    do next_tag = (next_tag + 1) % 65536; while (model.tag_busy(next_tag));
    item.hdr = {6'($urandom), line, 4'h0, 16'(next_tag), 8'(domain), opcode};
    for (int i = 0; i < 16; i++) item.data[32*i +: 32] = $urandom;
    return item;
  endfunction

  function automatic logic [57:0] pick_line(bit [3:0] links);
    logic [57:0] line;
    int link;
    if (hot_lines.size() > 0 && $urandom_range(99) < hot_share) line = hot_lines[$urandom_range(hot_lines.size() - 1)];
    else line = {26'($urandom), 32'($urandom)};
    link = link_of(line);
    if (!links[link]) begin
      do link = $urandom_range(3); while (!links[link]);
      line = line_on_link(line, link);
    end
    return line;
  endfunction

  function automatic logic [3:0] bad_opcode();
    logic [3:0] opcode;
    do opcode = 4'($urandom); while (opcode == OP_READ || opcode == OP_WRITE || opcode == OP_FENCE);
    return opcode;
  endfunction

  // The hash XORs the line's lowest pair with the pairs above it, which an aligned group of four
  // lines shares, so the group takes each link once.
  function automatic logic [57:0] next_stream_line();
    logic [57:0] line = stream_line;
    if (line[1:0] == 2'b00) begin
      bit [3:0] seen = '0;
      for (int i = 0; i < 4; i++) seen[link_of(line + 58'(i))] = 1'b1;
      if (seen != 4'hF) fail($sformatf("the group of four lines from %h reaches only links %b", line, seen));
    end
    stream_line = stream_line + 58'd1;
    return line;
  endfunction

  function automatic item_t generated_item();
    int pick = $urandom_range(share_read + share_write + share_fence + share_bad - 1);
    int domain = domain_first + $urandom_range(domain_count - 1);
    logic [3:0] opcode;
    if (pick < share_read) opcode = OP_READ;
    else if (pick < share_read + share_write) opcode = OP_WRITE;
    else if (pick < share_read + share_write + share_fence) opcode = OP_FENCE;
    else opcode = bad_opcode();
    return make_item(opcode, streaming ? next_stream_line() : pick_line(traffic_links), domain);
  endfunction

  function automatic void traffic(int reads, int writes, int fences, int bad, real rate, bit [3:0] links);
    share_read = reads;
    share_write = writes;
    share_fence = fences;
    share_bad = bad;
    offered_rate = rate;
    rate_credit = 0.0;
    traffic_links = links;
    streaming = 1'b0;
    traffic_on = 1'b1;
  endfunction

  // consecutive lines from an aligned random start, which keep every link equally loaded
  function automatic void stream(int reads, int writes, real rate);
    traffic(reads, writes, 0, 0, rate, 4'hF);
    stream_line = {26'($urandom), 30'($urandom), 2'b00};
    streaming = 1'b1;
  endfunction

  function automatic int push(logic [3:0] opcode, logic [57:0] line, int domain);
    item_t item = make_item(opcode, line, domain);
    request_queue.push_back(item);
    return int'(item.hdr[27:12]);
  endfunction

  function automatic void push_write(logic [57:0] line, int domain, output logic [511:0] data);
    item_t item = make_item(OP_WRITE, line, domain);
    request_queue.push_back(item);
    data = item.data;
  endfunction

  // request driver
  always @(posedge core_clk) begin
    item_t item;
    bit have;
    if (req_valid && req_ready) begin
      string message;
      if (!core_rst_n) fail("a request was accepted while core_rst_n was low");
      if (verbose) $display("%0.3f request %h", $realtime, req_hdr);
      message = model.accept(req_hdr, req_data, cycle);
      if (message != "") fail(message);
      accepted_count++;
      if (watch_first_accept) begin
        first_accept_cycle = cycle;
        watch_first_accept = 1'b0;
      end
    end
    if (!req_valid || req_ready) begin
      have = 1'b0;
      if (request_queue.size() > 0) begin
        item = request_queue.pop_front();
        have = 1'b1;
      end else if (traffic_on) begin
        rate_credit += offered_rate;
        if (rate_credit >= 1.0) begin
          rate_credit -= 1.0;
          item = generated_item();
          have = 1'b1;
        end
      end
      req_valid <= have;
      if (have) begin
        req_hdr <= item.hdr;
        req_data <= item.data;
      end
    end
  end

  // responses
  always @(posedge core_clk) begin
    if (checking && core_rst_n) begin
      if (rsp_stalled && (rsp_valid !== 1'b1 || rsp_hdr !== stalled_hdr || rsp_data !== stalled_data))
        fail("the response changed or was withdrawn while rsp_ready was low");
      if (rsp_valid && rsp_ready) begin
        string message;
        if (verbose) $display("%0.3f response %h", $realtime, rsp_hdr);
        message = model.response(rsp_hdr, rsp_data, cycle);
        if (message != "") fail(message);
        responses++;
        answered_status[int'(rsp_hdr[27:12])] = rsp_hdr[31:28];
        if (rsp_hdr[31:28] == STATUS_LINK_DOWN) error_responses++;
      end
      rsp_stalled = rsp_valid && !rsp_ready;
      stalled_hdr = rsp_hdr;
      stalled_data = rsp_data;
    end else begin
      rsp_stalled = 1'b0;
    end
    case (rsp_mode)
      0: rsp_ready <= 1'b1;
      1: rsp_ready <= $urandom_range(99) < rsp_ready_share;
      default: rsp_ready <= 1'b0;
    endcase
  end

  always @(posedge core_clk) begin
    if (checking && core_rst_n && rsp_valid && rsp_ready && watched_tag >= 0 && int'(rsp_hdr[27:12]) == watched_tag) begin
      watched_status = rsp_hdr[31:28];
      watched_seen = 1'b1;
    end
  end

  // fence releases
  always @(posedge core_clk) begin
    if (checking && core_rst_n && fence_valid) begin
      string message;
      if (verbose) $display("%0.3f fence %0d error %b", $realtime, fence_domain, fence_error);
      message = model.fence_release(int'(fence_domain), fence_error, cycle, checks);
      if (message != "") fail(message);
      release_count[fence_domain]++;
      release_cycle[fence_domain] = cycle;
      release_time[fence_domain] = $realtime;
      release_error[fence_domain] = fence_error;
      foreach (checks[i]) begin
        if (checks[i].landed && !landed(checks[i]))
          fail($sformatf("fence of domain %0d released before its write to line %h reached far end %0d (far ends holding the line: %b)",
                         fence_domain, checks[i].line, checks[i].link, holders(checks[i].line)));
        if (!checks[i].landed && far_holds(checks[i].link, checks[i].line, checks[i].data))
          fail($sformatf("a write to line %h of domain %0d reached the far end while an older fence of its domain was pending", checks[i].line, fence_domain));
      end
    end
  end

  function automatic bit [3:0] holders(logic [57:0] line);
    logic [511:0] found;
    bit [3:0] mask = '0;
    for (int n = 0; n < 4; n++) mask[n] = far_line(n, line, found);
    return mask;
  endfunction

  function automatic bit landed(memory_check_t check);
    logic [511:0] found;
    if (!far_line(check.link, check.line, found)) return 1'b0;
    return model.landed_value(check.line, check.seq, found);
  endfunction

  // control outputs, reset windows and the register port
  always @(posedge core_clk) begin
    if (checking && core_rst_n && $isunknown({req_ready, rsp_valid, fence_valid, cfg_ack}))
      fail("a control output is unknown after reset");
    if (checking && core_rst_n && rsp_valid === 1'b1 && $isunknown(rsp_hdr)) fail("rsp_hdr is unknown while rsp_valid is high");
    if (checking && core_rst_n && fence_valid === 1'b1 && $isunknown({fence_domain, fence_error})) fail("the fence release is unknown");
    if ((!core_rst_n && cycle >= reset_asserted_cycle + 4) || (core_rst_n && cycle <= reset_released_cycle + 64)) begin
      if (req_ready !== 1'b0) fail("req_ready is high while the logic behind the request port is in reset");
    end
    if (checking && core_rst_n && cfg_ack === 1'b1 && cfg_ack_before === 1'b1 && cfg_rdata !== cfg_rdata_before)
      fail("cfg_rdata changed while cfg_ack was high");
    cfg_ack_before = cfg_ack;
    cfg_rdata_before = cfg_rdata;
  end

  // far-end link state
  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      bit up;
      up = far_up(n);
      if (far_was_up[n] && !up) begin
        far_downs[n]++;
        if (!down_allowed[n]) fail($sformatf("link %0d went down at the far end", n));
      end
      if (!far_was_up[n] && up) far_up_time[n] = $realtime;
      far_was_up[n] = up;
    end
    if (sample_far_credits) begin
      for (int n = 0; n < 4; n++) far_outstanding_sum[n] += LANE_BUFFER_DEPTH - far_credits(n);
      far_credit_samples++;
    end
  end

  // core edges during a fence trial
  always @(posedge core_clk) begin
    if (log_edges) begin
      edge_cycles.push_back(cycle);
      edge_times.push_back($realtime);
    end
  end

  function automatic longint first_edge_after(real time_ns);
    foreach (edge_times[i]) if (edge_times[i] > time_ns) return edge_cycles[i];
    fail($sformatf("no core edge was logged after %0.3f ns", time_ns));
    return 0;
  endfunction

  // written flits at the far ends
  function automatic void flit_received(int link);
    if (!window_open) return;
    if (window_received[link] == 0) first_received[link] = $realtime;
    last_received[link] = $realtime;
    window_received[link]++;
  endfunction

  function automatic void flit_sent(int link);
    if (!window_open) return;
    if (window_sent[link] == 0) first_sent[link] = $realtime;
    last_sent[link] = $realtime;
    window_sent[link]++;
  endfunction

  always @(u_far0.flit_received_event) flit_received(0);
  always @(u_far1.flit_received_event) flit_received(1);
  always @(u_far2.flit_received_event) flit_received(2);
  always @(u_far3.flit_received_event) flit_received(3);
  always @(u_far0.flit_sent_event) flit_sent(0);
  always @(u_far1.flit_sent_event) flit_sent(1);
  always @(u_far2.flit_sent_event) flit_sent(2);
  always @(u_far3.flit_sent_event) flit_sent(3);

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // register port: a four-phase requester, off the core clock edges
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    while (cfg_busy) @(posedge core_clk);
    cfg_busy = 1'b1;
    #(period_ns * 0.37);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    #(period_ns * 0.61);
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(posedge core_clk);
      if (++waited > 200) fail($sformatf("no cfg_ack for the access to %h", address));
    end
    #(period_ns * 0.29);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge core_clk);
      if (++waited > 200) fail($sformatf("cfg_ack stayed high after the access to %h", address));
    end
    #(period_ns * 0.23);
    cfg_busy = 1'b0;
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  function automatic logic [11:0] link_register(logic [11:0] base, int link);
    return base + 12'(32 * link);
  endfunction

  // resets at their given lengths; items in after_reset_items are offered while core_rst_n is low
  task automatic pulse_resets(bit core, bit [3:0] receive, bit [3:0] transmit, bit minimum);
    real core_ns = $ceil((minimum ? 32 : 48) * period_ns * 1000.0) / 1000.0;
    real receive_ns = $ceil((minimum ? 8 : 12) * lane_period_ns(1) * 1000.0) / 1000.0;
    real transmit_ns = $ceil((minimum ? 8 : 12) * LANE_PERIOD_NS * 1000.0) / 1000.0;
    if (core) begin
      core_rst_n = 1'b0;
      reset_asserted_cycle = cycle + 1;
      model.core_reset();
      traffic_on = 1'b0;
      while (after_reset_items.size() > 0) request_queue.push_back(after_reset_items.pop_front());
      watch_first_accept = 1'b1;
    end
    rx_rst_n = rx_rst_n & ~receive;
    tx_rst_n = tx_rst_n & ~transmit;
    fork
      if (core) begin
        #(core_ns);
        core_rst_n = 1'b1;
        reset_released_cycle = cycle + 1;
      end
      if (receive != 0) begin
        #(receive_ns);
        rx_rst_n = rx_rst_n | receive;
      end
      if (transmit != 0) begin
        #(transmit_ns);
        tx_rst_n = tx_rst_n | transmit;
      end
    join
  endtask

  // Offsets 2 to 4 lock at once with this far end: the lane meets no wrong offset on the way that
  // looks valid on idles, and each of those costs 2 * MARKER_INTERVAL + 64 blocks. The lock run
  // draws from 5 to 24, so every lane has to reject at least one of them while the run stays short.
  // Lane 1 is sent at offset 1 in the other runs. A lane slips from offset 0 on its first block,
  // which its zeroed input register makes invalid, so at offset 1 it meets no wrong offset at all
  // and the lock hold-off rests on the 64 valid sync headers alone.
  task automatic choose_lanes(bit wide_offsets);
    int fixed_offset = -1;
    void'($value$plusargs("offset=%d", fixed_offset));
    for (int n = 0; n < 4; n++) begin
      int early = 0;
      int late = 1 + $urandom_range(6);
      for (int k = 0; k < 8; k++) begin
        lane_skew[n][k] = $urandom_range(3);
        lane_offset[n][k] = wide_offsets ? 5 + $urandom_range(19) : 2 + $urandom_range(2);
        if (fixed_offset >= 0) lane_offset[n][k] = fixed_offset;
      end
      if (!wide_offsets && fixed_offset < 0) lane_offset[n][1] = 1;
      lane_skew[n][early] = 0;
      lane_skew[n][late] = 3;
    end
  endtask

  // A lane needs 64 valid sync headers before it confirms, so none reports lock sooner after its
  // reset. A read that ends after the limit is not judged, since it may have sampled later.
  task automatic expect_no_lock(bit [3:0] links, real released_ns);
    logic [31:0] status;
    real limit = released_ns + 64.0 * lane_period_ns(0);
    while ($realtime < limit) begin
      for (int n = 0; n < 4; n++) begin
        if (!links[n] || $realtime >= limit) continue;
        read_link_register(LINK_STATUS_ADDRESS, n, status);
        if ($realtime <= limit && status[17:10] != 8'h00)
          fail($sformatf("link %0d reports lanes %b locked %0.1f ns after the lane reset ended", n, status[17:10], $realtime - released_ns));
      end
    end
  endtask

  // Lock is lost at 16 invalid sync headers within one window of 64 blocks, and the first window
  // starts at lock. Fifteen in a row, sent as soon as every lane shows lock, fall in that window.
  task automatic keep_lock_through_bad_sync();
    logic [31:0] status;
    for (int n = 0; n < 4; n++) begin
      do read_link_register(LINK_STATUS_ADDRESS, n, status); while (status[17:10] != 8'hFF);
    end
    for (int n = 0; n < 4; n++) far_bad_sync(n, 15);
    #(40.0 * LANE_PERIOD_NS);
    for (int n = 0; n < 4; n++) begin
      read_link_register(LINK_STATUS_ADDRESS, n, status);
      if (status[17:10] != 8'hFF) fail($sformatf("link %0d lost block lock on lanes %b after 15 invalid sync headers", n, ~status[17:10]));
    end
  endtask

  // link bring-up
  // Links are polled in turn. On a first bring-up the far end is up only once its acknowledge is
  // on the way and the block has sent its own, so the block comes up on receipt, within a few slots.
  // Waiting for its own next init flit would take up to 32 slots. Recoveries are not timed, since
  // an acknowledge of an abandoned attempt can bring the far end up alone for a while.
  task automatic wait_links_up(bit [3:0] links, bit timed = 1'b0);
    logic [31:0] status;
    bit [3:0] waiting = links;
    real since = $realtime;
    while (waiting != 4'h0) begin
      for (int n = 0; n < 4; n++) begin
        logic [31:0] previous;
        if (!waiting[n]) continue;
        previous = last_status[n];
        register_read(link_register(LINK_STATUS_ADDRESS, n), status);
        last_status[n] = status;
        if (verbose && status != previous) $display("%0.3f link %0d status %h, far end up %b", $realtime, n, status, far_up(n));
        // the status is sampled some cycles before the access ends
        if (timed && !status[0] && far_up(n) && far_up_time[n] >= since && $realtime - 16.0 * period_ns - far_up_time[n] > 20.0 * LANE_PERIOD_NS)
          fail($sformatf("link %0d is still not up %0.1f ns after its far end came up", n, $realtime - far_up_time[n]));
        if (status[0] && far_up(n)) begin
          waiting[n] = 1'b0;
          if (status[17:10] != 8'hFF || !status[18]) fail($sformatf("link %0d is up with lanes locked %b and deskewed %b", n, status[17:10], status[18]));
          if (int'(status[9:2]) != far_epoch(n)) fail($sformatf("link %0d is up in epoch %0d, the far end in %0d", n, status[9:2], far_epoch(n)));
        end
      end
    end
  endtask

  task automatic bring_up(bit [3:0] links);
    logic [31:0] data;
    bit first = 1'b1;
    for (int n = 0; n < 4; n++) if (far_up(n)) first = 1'b0;
    register_write(LINK_ENABLE_ADDRESS, 32'h0);
    register_write(MARKER_INTERVAL_ADDRESS, 32'(marker_interval));
    register_read(MARKER_INTERVAL_ADDRESS, data);
    if (data[11:0] != 12'(marker_interval)) fail($sformatf("MARKER_INTERVAL reads %0d after writing %0d", data[11:0], marker_interval));
    for (int n = 0; n < 4; n++) if (links[n]) far_enable(n, 1'b1);
    register_write(LINK_ENABLE_ADDRESS, 32'(links));
    register_read(LINK_ENABLE_ADDRESS, data);
    if (data[3:0] != links) fail($sformatf("LINK_ENABLE reads %h after writing %h", data[3:0], links));
    wait_links_up(links, first);
    recover_links(links);
  endtask

  // a link failure that the test is about to cause
  function automatic void expect_failure(int link, bit certain);
    downs_mark[link] = far_downs[link];
    down_allowed[link] = 1'b1;
    protocol_allowed[link] = 1'b1;
    model.link_failure(link, certain);
  endfunction

  // a failure must take the far end down too, or neither end will come up again
  task automatic wait_down(int link, real budget_ns);
    real limit = $realtime + budget_ns;
    logic [31:0] status;
    while (far_downs[link] == downs_mark[link] && $realtime < limit) @(posedge core_clk);
    if (far_downs[link] == downs_mark[link]) begin
      read_link_register(LINK_STATUS_ADDRESS, link, status);
      fail($sformatf("far end %0d stayed up for %0.0f ns after the failure, while LINK_STATUS of link %0d reads %h", link, budget_ns, link, status));
    end
  endtask

  task automatic wait_far(int link, bit up);
    while (far_up(link) != up) @(posedge core_clk);
  endtask

  // the link is up and quiet: read back every line whose state the failure left open
  task automatic recover_links(bit [3:0] links);
    logic [57:0] lines[$];
    logic [511:0] data;
    for (int n = 0; n < 4; n++) begin
      if (!links[n]) continue;
      model.link_recovered(n, lines);
      foreach (lines[i]) model.resync(lines[i], far_line(n, lines[i], data), data);
      down_allowed[n] = 1'b0;
    end
  endtask

  task automatic wait_port_idle();
    while (request_queue.size() > 0 || req_valid) @(posedge core_clk);
  endtask

  task automatic wait_answers();
    wait_port_idle();
    while (model.open_reads > 0) @(posedge core_clk);
  endtask

  task automatic wait_fences();
    wait_port_idle();
    while (model.pending_fences() > 0) @(posedge core_clk);
  endtask

  task automatic quiesce();
    traffic_on = 1'b0;
    wait_answers();
    #300;
  endtask

  task automatic wait_release(int domain, int count_before);
    while (release_count[domain] == count_before) @(posedge core_clk);
  endtask

  task automatic wait_landed(int link, logic [57:0] line, logic [511:0] data);
    while (!far_holds(link, line, data)) @(posedge core_clk);
  endtask

  task automatic fence_open_domains();
    int domains[$];
    model.open_domains(domains);
    foreach (domains[i]) void'(push(OP_FENCE, pick_line(4'hF), domains[i]));
    wait_fences();
  endtask

  task automatic read_link_register(logic [11:0] base, int link, output logic [31:0] data);
    register_read(link_register(base, link), data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) != expected) fail($sformatf("%s reads %0d, expected %0d", name, data & mask, expected));
  endtask

  // transmit-side credits, sampled through LINK_STATUS
  task automatic start_credit_poll();
    for (int n = 0; n < 4; n++) begin
      block_outstanding_sum[n] = 0.0;
      block_credit_samples[n] = 0;
    end
    poll_credits = 1'b1;
  endtask

  always begin
    logic [31:0] status;
    wait (poll_credits);
    poll_busy = 1'b1;
    while (poll_credits) begin
      for (int n = 0; n < 4; n++) begin
        read_link_register(LINK_STATUS_ADDRESS, n, status);
        block_outstanding_sum[n] = block_outstanding_sum[n] + real'(LANE_BUFFER_DEPTH - int'(status[23:19]));
        block_credit_samples[n]++;
      end
    end
    poll_busy = 1'b0;
  end

  task automatic stop_credit_poll();
    poll_credits = 1'b0;
    while (poll_busy) @(posedge core_clk);
  endtask

  task automatic open_window();
    for (int n = 0; n < 4; n++) begin
      window_received[n] = 0;
      window_sent[n] = 0;
      far_outstanding_sum[n] = 0.0;
    end
    far_credit_samples = 0;
    for (int n = 0; n < 4; n++) far_loop_measure(n, 1'b1);
    window_open = 1'b1;
  endtask

  // core cycles per written flit between the first and the last flit of the window
  function automatic real cycles_per_flit(longint count, real first, real last);
    if (count < 2) return 1.0e6;
    return (last - first) / period_ns / real'(count - 1);
  endfunction

  // a transmit window of the traffic already offered; returns the slowest link
  task automatic transmit_window(string name, int window_cycles, output real worst);
    longint accepted_before;
    worst = 0.0;
    wait_cycles(300);
    open_window();
    start_credit_poll();
    accepted_before = accepted_count;
    wait_cycles(window_cycles);
    window_open = 1'b0;
    $display("%s transmit window: %0.3f writes accepted per cycle", name, real'(accepted_count - accepted_before) / window_cycles);
    stop_credit_poll();
    for (int n = 0; n < 4; n++) begin
      real rate = cycles_per_flit(window_received[n], first_received[n], last_received[n]);
      real loop_ns = block_outstanding_sum[n] / real'(block_credit_samples[n] > 0 ? block_credit_samples[n] : 1) * rate * period_ns;
      real far_ns, block_ns;
      far_loop_measure(n, 1'b0);
      pin_loop(n, far_ns, block_ns);
      $display("link %0d %s transmit: %0d flits, %0.4f core cycles per flit, credit loop %0.1f ns at the pins (far end %0.1f, block %0.1f), sender's loop %0.1f ns from %0d credit samples",
               n, name, window_received[n], rate, far_ns + block_ns, far_ns, block_ns, loop_ns, block_credit_samples[n]);
      if (rate > worst) worst = rate;
    end
    quiesce();
    fence_open_domains();
  endtask

  // a receive window of the reads already offered; returns the slowest link
  task automatic receive_window(string name, int window_cycles, output real worst);
    longint accepted_before;
    longint responses_before;
    worst = 0.0;
    wait_cycles(300);
    open_window();
    sample_far_credits = 1'b1;
    accepted_before = accepted_count;
    responses_before = responses;
    wait_cycles(window_cycles);
    window_open = 1'b0;
    sample_far_credits = 1'b0;
    $display("%s receive window: %0.3f reads accepted and %0.3f responses per cycle", name, real'(accepted_count - accepted_before) / window_cycles,
             real'(responses - responses_before) / window_cycles);
    for (int n = 0; n < 4; n++) begin
      real rate = cycles_per_flit(window_sent[n], first_sent[n], last_sent[n]);
      real loop_ns = far_outstanding_sum[n] / real'(far_credit_samples) * rate * period_ns;
      real far_ns, block_ns;
      far_loop_measure(n, 1'b0);
      pin_loop(n, far_ns, block_ns);
      $display("link %0d %s receive: %0d flits, %0.4f core cycles per flit, credit loop %0.1f ns at the pins (far end %0.1f, block %0.1f), sender's loop %0.1f ns",
               n, name, window_sent[n], rate, far_ns + block_ns, far_ns, block_ns, loop_ns);
      if (rate > worst) worst = rate;
    end
    quiesce();
  endtask

  // Workload: transmit and receive windows on consecutive lines and on uniformly random lines. The
  // figures are the slowest link over both windows of each direction. The run itself fails only
  // on the consecutive windows, since on random lines the in-order request port holds every link
  // behind one that has no header credit, and the figures carry that miss to the rate goals.
  task automatic run_workload();
    real tx_worst = 0.0;
    real rx_worst = 0.0;
    real random_tx_worst = 0.0;
    real random_rx_worst = 0.0;
    int window_cycles = 2000;
    void'($value$plusargs("window=%d", window_cycles));

    step("bring-up", 12000.0);
    bring_up(4'hF);

    step("warm-up", 5000.0);
    domain_count = 16;
    hot_share = 10;
    traffic(45, 45, 5, 5, 0.6, 4'hF);
    wait_cycles(200);
    quiesce();
    fence_open_domains();

    step("transmit window", 3.0 * window_cycles * period_ns + 10000.0);
    stream(0, 100, 1.0);
    transmit_window("streaming", window_cycles, tx_worst);

    step("transmit window of random lines", 3.0 * window_cycles * period_ns + 10000.0);
    traffic(0, 100, 0, 0, 1.0, 4'hF);
    transmit_window("random", window_cycles, random_tx_worst);

    step("receive window", 3.0 * window_cycles * period_ns + 10000.0);
    stream(100, 0, 1.0);
    receive_window("streaming", window_cycles, rx_worst);

    step("receive window of random lines", 3.0 * window_cycles * period_ns + 10000.0);
    traffic(100, 0, 0, 0, 1.0, 4'hF);
    receive_window("random", window_cycles, random_rx_worst);

    $display("slowest link, core cycles per flit: transmit %0.4f streaming and %0.4f random, receive %0.4f streaming and %0.4f random",
             tx_worst, random_tx_worst, rx_worst, random_rx_worst);
    $display("FIGURE tx_cycles_per_flit %0.4f", tx_worst > random_tx_worst ? tx_worst : random_tx_worst);
    $display("FIGURE rx_cycles_per_flit %0.4f", rx_worst > random_rx_worst ? rx_worst : random_rx_worst);
    if (tx_worst > FULL_RATE_CYCLES) fail($sformatf("transmit on consecutive lines takes %0.4f core cycles per flit, over %0.2f", tx_worst, FULL_RATE_CYCLES));
    if (rx_worst > FULL_RATE_CYCLES) fail($sformatf("receive on consecutive lines takes %0.4f core cycles per flit, over %0.2f", rx_worst, FULL_RATE_CYCLES));
  endtask

  // One uncontended fence. Completions are held at the far ends until the fence is pending and then
  // let go together. The top registers a completion on the seventh core edge after the first one that
  // follows the lane clock edge on which the last lane writes its flit, one edge later for each
  // completion ahead of it in that flit. The figure counts from that edge for the domain's last
  // completion to the edge that registers fence_valid, the one before the edge that samples it.
  task automatic fence_trial(int domain, int count, bit every_link, output int measured);
    logic [57:0] lines [$];
    logic [511:0] values [$];
    int links [$];
    bit used [4];
    int last_link = 0;
    real last_write_ns = 0.0;
    int count_before = release_count[domain];
    longint top_edge = 0;
    for (int n = 0; n < 4; n++) begin
      used[n] = 1'b0;
      far_hold(n, 1'b1);
    end
    for (int i = 0; i < count; i++) begin
      logic [511:0] data;
      int link = every_link ? i % 4 : $urandom_range(3);
      logic [57:0] line = line_on_link({26'($urandom), 32'($urandom)}, link);
      push_write(line, domain, data);
      lines.push_back(line);
      values.push_back(data);
      links.push_back(link);
      used[link] = 1'b1;
    end
    void'(push(OP_FENCE, pick_line(4'hF), domain));
    for (int i = 0; i < count; i++) wait_landed(links[i], lines[i], values[i]);
    wait_port_idle();
    #60;
    if (release_count[domain] != count_before) fail($sformatf("the fence of domain %0d was released while its completions were held", domain));

    for (int n = 0; n < 4; n++) far_log_completions(n, 1'b1);
    edge_cycles.delete();
    edge_times.delete();
    log_edges = 1'b1;
    for (int n = 0; n < 4; n++) far_hold(n, 1'b0);
    wait_release(domain, count_before);
    for (int n = 0; n < 4; n++) begin
      longint write_ps;
      int ahead;
      real write_ns;
      longint registered;
      if (!used[n]) continue;
      if (!far_last_completion(n, domain, write_ps, ahead))
        fail($sformatf("the fence of domain %0d was released before far end %0d sent its completion", domain, n));
      write_ns = real'(write_ps) / 1000.0;
      if (release_time[domain] < write_ns)
        fail($sformatf("the fence of domain %0d was released before the completion reached the lane buffers of link %0d", domain, n));
      registered = first_edge_after(write_ns) + 7 + ahead;
      if (registered > top_edge) begin
        top_edge = registered;
        last_link = n;
        last_write_ns = write_ns;
      end
    end
    log_edges = 1'b0;
    for (int n = 0; n < 4; n++) far_log_completions(n, 1'b0);
    measured = int'(release_cycle[domain] - 1 - top_edge);
    $display("fence of domain %0d after %0d writes: the last completion was written into the lane buffers of link %0d at %0.3f ns, which puts it in the top's register on edge %0d, and fence_valid was registered %0d edges later",
             domain, count, last_link, last_write_ns, top_edge, measured);
  endtask

  task automatic run_fences();
    int worst = -1000;
    int measured;
    int a, b, count_before, other_count;
    logic [511:0] data, held_data;
    logic [57:0] line, held_line;
    logic [31:0] value;

    step("bring-up", 6000.0);
    bring_up(4'hF);

    step("uncontended fences", 6000.0);
    for (int trial = 0; trial < 6; trial++) begin
      fence_trial(16 + trial, trial == 0 ? 1 : (trial == 5 ? 4 : 1 + $urandom_range(2)), trial == 5, measured);
      if (measured > worst) worst = measured;
    end
    $display("FIGURE fence_release_cycles %0d", worst);
    if (worst > 6) fail($sformatf("a fence was released %0d cycles after its last completion reached the top, over 6", worst));

    step("fence with no writes", 2000.0);
    count_before = release_count[30];
    void'(push(OP_FENCE, pick_line(4'hF), 30));
    wait_release(30, count_before);

    step("second fence drained first", 4000.0);
    a = $urandom_range(3);
    b = (a + 1 + $urandom_range(2)) % 4;
    far_hold(a, 1'b1);
    held_line = line_on_link({26'($urandom), 32'($urandom)}, a);
    push_write(held_line, 70, held_data);
    wait_landed(a, held_line, held_data);
    line = line_on_link({26'($urandom), 32'($urandom)}, b);
    push_write(line, 71, data);
    count_before = release_count[70];
    other_count = release_count[71];
    void'(push(OP_FENCE, pick_line(4'hF), 70));
    void'(push(OP_FENCE, pick_line(4'hF), 71));
    wait_release(71, other_count);
    if (release_count[70] != count_before) fail("the older fence was released while its completion was held");
    wait_cycles(20);
    expect_register(FENCE_STATUS_ADDRESS, 32'h7, 32'd1, "FENCE_STATUS");
    expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, a), 32'hFFFF_FFFF, 32'd1, "OUTSTANDING_WRITES");
    far_hold(a, 1'b0);
    wait_release(70, count_before);

    step("write behind a pending fence", 4000.0);
    far_hold(a, 1'b1);
    held_line = line_on_link({26'($urandom), 32'($urandom)}, a);
    push_write(held_line, 72, held_data);
    count_before = release_count[72];
    void'(push(OP_FENCE, pick_line(4'hF), 72));
    line = line_on_link({26'($urandom), 32'($urandom)}, b);
    push_write(line, 72, data);
    #400;
    if (far_holds(b, line, data)) fail("a write passed a pending fence of its domain");
    expect_register(FENCE_STATUS_ADDRESS, 32'h7, 32'd1, "FENCE_STATUS");
    far_hold(a, 1'b0);
    wait_release(72, count_before);
    wait_landed(b, line, data);

    step("fence queue full", 4000.0);
    far_hold(a, 1'b1);
    for (int d = 80; d < 85; d++) begin
      held_line = line_on_link({26'($urandom), 32'($urandom)}, a);
      push_write(held_line, d, held_data);
    end
    for (int d = 80; d < 85; d++) void'(push(OP_FENCE, pick_line(4'hF), d));
    wait_cycles(300);
    expect_register(FENCE_STATUS_ADDRESS, 32'h7, 32'd4, "FENCE_STATUS");
    far_hold(a, 1'b0);
    wait_fences();
  endtask

  // Quiet and up, each end owes exactly what the other has outstanding, so a flit counted twice
  // or lost shows as a credit that never comes back.
  task automatic expect_credit_balance(int link);
    logic [31:0] status;
    read_link_register(LINK_STATUS_ADDRESS, link, status);
    if (LANE_BUFFER_DEPTH - int'(status[23:19]) != far_owed(link))
      fail($sformatf("link %0d: %0d flits outstanding at the block, while far end %0d owes %0d credits", link,
                     LANE_BUFFER_DEPTH - int'(status[23:19]), link, far_owed(link)));
    if (far_credits(link) < LANE_BUFFER_DEPTH - 1) fail($sformatf("far end %0d holds %0d credits on a quiet link", link, far_credits(link)));
  endtask

  // both ends out of credits, then released within three blocks of each other
  task automatic credit_deadlock(int link, bit responses_first);
    logic [31:0] status;
    int gap = $urandom_range(10);
    real limit;
    logic [511:0] data;
    step($sformatf("credit deadlock on link %0d", link), 8000.0);
    // bad input: the response port left ready, so the lane buffers never fill
    rsp_mode = (bad_input == "ready") ? 0 : 2;
    for (int i = 0; i < 30; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_port_idle();
    limit = $realtime + 2000.0;
    while (far_spendable_credits(link) > 0 && $realtime < limit) @(posedge core_clk);
    if (far_spendable_credits(link) > 0) fail($sformatf("far end %0d keeps %0d credits while rsp_ready is low, %0d read answers waiting", link, far_credits(link), far_reads_waiting(link)));
    far_read_pause(link, 1'b1);
    for (int i = 0; i < 16; i++) push_write(line_on_link({26'($urandom), 32'($urandom)}, link), 90, data);
    // a header flit needs a credit for itself and one for its closing flit, so one left is out of credits
    limit = $realtime + 2000.0;
    do read_link_register(LINK_STATUS_ADDRESS, link, status); while (status[23:19] > 5'd1 && $realtime < limit);
    if (status[23:19] > 5'd1) fail($sformatf("link %0d keeps %0d credits with writes waiting while the far end reads nothing", link, status[23:19]));
    $display("link %0d: both ends out of credits (%0d and %0d held), to be released %0d cycles apart", link, status[23:19], far_credits(link), gap);
    wait_cycles($urandom_range(20));
    if (responses_first) begin
      rsp_mode = 0;
      wait_cycles(gap);
      far_read_pause(link, 1'b0);
    end else begin
      far_read_pause(link, 1'b0);
      wait_cycles(gap);
      rsp_mode = 0;
    end
    wait_answers();
    fence_open_domains();
  endtask

  // Writes to a link whose far end reads nothing are held in its partition until the header
  // queue is full and the request port stops. Once the far end reads again every write must land
  // unchanged, which the fence behind them checks line by line.
  task automatic held_writes_case(int link);
    int count_before;
    int quiet;
    longint accepted;
    real limit;
    logic [511:0] data;
    step($sformatf("writes held on link %0d while its far end reads nothing", link), 20000.0);
    // bad input: the far end keeps reading, so the port never stops
    if (bad_input != "held") far_read_pause(link, 1'b1);
    for (int i = 0; i < HDR_CREDITS + 48; i++) push_write(line_on_link({26'($urandom), 32'($urandom)}, link), 92, data);
    count_before = release_count[92];
    void'(push(OP_FENCE, pick_line(4'hF), 92));
    quiet = 0;
    accepted = accepted_count;
    limit = $realtime + 10000.0;
    while (quiet < 200 && $realtime < limit) begin
      @(posedge core_clk);
      if (accepted_count != accepted) begin
        accepted = accepted_count;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (request_queue.size() == 0)
      fail($sformatf("all %0d writes to link %0d were accepted while its far end read nothing: the request port never stopped", HDR_CREDITS + 48, link));
    wait_cycles(100);
    far_read_pause(link, 1'b0);
    limit = $realtime + 10000.0;
    while (release_count[92] == count_before && $realtime < limit) @(posedge core_clk);
    if (release_count[92] == count_before)
      fail($sformatf("the fence behind the writes held on link %0d was not released within 10 us", link));
    wait_answers();
  endtask

  task automatic run_credits();
    int link, count_before;
    logic [511:0] data;

    step("bring-up", 6000.0);
    bring_up(4'hF);

    step("fifteen reads then silence", 4000.0);
    link = $urandom_range(3);
    for (int i = 0; i < 15; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_answers();

    link = $urandom_range(3);
    credit_deadlock(link, 1'b1);
    credit_deadlock((link + 2) % 4, 1'b0);
    held_writes_case($urandom_range(3));

    step("single write then a fence", 3000.0);
    push_write(pick_line(4'hF), 5, data);
    count_before = release_count[5];
    void'(push(OP_FENCE, pick_line(4'hF), 5));
    wait_release(5, count_before);

    step("single read", 3000.0);
    void'(push(OP_READ, pick_line(4'hF), 0));
    wait_answers();

    stale_read_case($urandom_range(3));

    step("bursts that end in silence", 8000.0);
    for (int burst = 1; burst <= 5; burst++) begin
      link = $urandom_range(3);
      for (int i = 0; i < burst; i++) push_write(line_on_link({26'($urandom), 32'($urandom)}, link), 6, data);
      count_before = release_count[6];
      void'(push(OP_FENCE, pick_line(4'hF), 6));
      wait_release(6, count_before);
      for (int i = 0; i < burst; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
      wait_answers();
    end
  endtask

  task automatic run_counters();
    int link, word;
    logic [511:0] data;
    logic [31:0] value;

    step("bring-up", 6000.0);
    bring_up(4'hF);
    link = $urandom_range(3);
    word = 4 + $urandom_range(40);

    // a write and a completion on one link in one cycle: same word, other words, same domain
    for (int pattern = 0; pattern < 3; pattern++) begin
      int first = 4 * word + 1;
      int second = pattern == 0 ? 4 * word + 2 : (pattern == 1 ? 4 * (word + 1) + 1 : first);
      step($sformatf("counter pattern %0d", pattern), 6000.0);
      for (int i = 0; i < 120; i++) push_write(line_on_link({26'($urandom), 32'($urandom)}, link), i % 2 ? second : first, data);
      wait_port_idle();
      fence_open_domains();
    end
    expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, link), 32'hFFFF_FFFF, 32'd0, "OUTSTANDING_WRITES");

    step("line burst to one link during saturated transmit", 8000.0);
    domain_first = 0;
    domain_count = 8;
    traffic(0, 100, 0, 0, 1.0, 4'hF);
    wait_cycles(200);
    for (int i = 0; i < 64; i++) push_write(line_on_link({26'($urandom), 32'($urandom)}, link), 8, data);
    while (request_queue.size() > 0) @(posedge core_clk);
    wait_cycles(200);
    quiesce();
    fence_open_domains();
    for (int n = 0; n < 4; n++) expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, n), 32'hFFFF_FFFF, 32'd0, "OUTSTANDING_WRITES");
    stranded_domains_case();
    quiet_failure_case();
    late_write_case(2);
  endtask

  // Domain d has one write outstanding on link d mod 4, which sets every bitmap word of every link.
  // When all four links fail with their completions held, every domain has lost a write, and the
  // fence of each must say so.
  task automatic stranded_domains_case();
    logic [57:0] lines [256];
    logic [511:0] values [256];
    logic [31:0] stranded [4];
    step("a lost write in every domain", 12000.0);
    for (int n = 0; n < 4; n++) begin
      far_hold(n, 1'b1);
      read_link_register(STRANDED_WRITES_ADDRESS, n, stranded[n]);
    end
    for (int d = 0; d < 256; d++) begin
      lines[d] = line_on_link({26'($urandom), 32'($urandom)}, d % 4);
      push_write(lines[d], d, values[d]);
    end
    for (int d = 0; d < 256; d++) wait_landed(d % 4, lines[d], values[d]);
    wait_cycles(20);
    for (int n = 0; n < 4; n++) expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, n), 32'hFFFF_FFFF, 32'd64, "OUTSTANDING_WRITES");
    for (int n = 0; n < 4; n++) expect_failure(n, 1'b1);
    register_write(CRC_INJECT_ADDRESS, 32'hF);
    for (int n = 0; n < 4; n++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, n), 0));
    for (int n = 0; n < 4; n++) wait_down(n, 2000.0);
    for (int n = 0; n < 4; n++) wait_far(n, 1'b1);
    wait_links_up(4'hF);
    for (int n = 0; n < 4; n++) expect_register(link_register(STRANDED_WRITES_ADDRESS, n), 32'hFFFF_FFFF, stranded[n] + 64, "STRANDED_WRITES");
    for (int d = 0; d < 256; d++) void'(push(OP_FENCE, pick_line(4'hF), d));
    wait_fences();
    for (int d = 0; d < 256; d++) if (!release_error[d]) fail($sformatf("the fence of domain %0d did not report its write stranded on link %0d", d, d % 4));
    for (int n = 0; n < 4; n++) far_hold(n, 1'b0);
    #300;
    recover_links(4'hF);
  endtask

  // with no write outstanding anywhere, a failure of every link loses nothing
  task automatic quiet_failure_case();
    step("every link fails with no write outstanding", 10000.0);
    for (int n = 0; n < 4; n++) expect_failure(n, 1'b0);
    register_write(LINK_RESET_ADDRESS, 32'hF);
    for (int n = 0; n < 4; n++) wait_down(n, 2000.0);
    for (int n = 0; n < 4; n++) wait_far(n, 1'b1);
    wait_links_up(4'hF);
    recover_links(4'hF);
    for (int d = 0; d < 256; d++) void'(push(OP_FENCE, pick_line(4'hF), d));
    wait_fences();
    for (int d = 0; d < 256; d++) if (release_error[d]) fail($sformatf("the fence of domain %0d reported a lost write when none was outstanding", d));
  endtask

  // A write that the top issues in its last cycles before it sees the link down is counted, and
  // its increment must reach the counter before the link is stranded. Each write of the burst has
  // a fresh domain and its completion is held, so the first writes, as many as STRANDED_WRITES
  // grew by, must each report a lost write and the rest none. LINK_RESET is swept over eight core
  // cycles against the burst, so that the strand meets the last counted increment at several
  // stages of the counter pipeline.
  task automatic late_write_case(int link);
    localparam int WRITES = 6;
    localparam int FIRST_DOMAIN = 200;
    logic [57:0] lines [WRITES];
    logic [511:0] values [WRITES];
    logic [31:0] stranded, now;
    int counted;
    far_hold(link, 1'b1);
    for (int offset = 0; offset < 8; offset++) begin
      step($sformatf("writes to link %0d around LINK_RESET, offset %0d", link, offset), 8000.0);
      expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, link), 32'hFFFF_FFFF, 32'd0, "OUTSTANDING_WRITES");
      read_link_register(STRANDED_WRITES_ADDRESS, link, stranded);
      expect_failure(link, 1'b0);
      @(posedge core_clk);
      fork
        register_write(LINK_RESET_ADDRESS, 32'(1 << link));
        begin
          wait_cycles(offset);
          for (int i = 0; i < WRITES; i++) begin
            lines[i] = line_on_link({26'($urandom), 32'($urandom)}, link);
            push_write(lines[i], FIRST_DOMAIN + i, values[i]);
          end
        end
      join
      wait_down(link, 2000.0);
      wait_port_idle();
      wait_far(link, 1'b1);
      wait_links_up(4'(1 << link));
      read_link_register(STRANDED_WRITES_ADDRESS, link, now);
      counted = int'(now - stranded);
      $display("LINK_RESET of link %0d at offset %0d: %0d of %0d writes counted before the link went down", link, offset, counted, WRITES);
      if (counted < 0 || counted > WRITES) fail($sformatf("STRANDED_WRITES of link %0d grew by %0d for a burst of %0d writes", link, counted, WRITES));
      expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, link), 32'hFFFF_FFFF, 32'd0, "OUTSTANDING_WRITES");
      for (int i = counted; i < WRITES; i++)
        if (far_holds(link, lines[i], values[i])) fail($sformatf("write %0d of the burst reached far end %0d but was not counted as stranded", i, link));
      for (int i = 0; i < WRITES; i++) void'(push(OP_FENCE, pick_line(4'hF), FIRST_DOMAIN + i));
      wait_fences();
      for (int i = 0; i < WRITES; i++) begin
        if (i < counted && !release_error[FIRST_DOMAIN + i])
          fail($sformatf("the fence of domain %0d reported no lost write, though its write was number %0d of the %0d counted on link %0d before LINK_RESET at offset %0d",
                         FIRST_DOMAIN + i, i + 1, counted, link, offset));
        if (i >= counted && release_error[FIRST_DOMAIN + i])
          fail($sformatf("the fence of domain %0d reported a lost write, though its write was answered without being counted on link %0d (offset %0d)",
                         FIRST_DOMAIN + i, link, offset));
      end
    end
    far_hold(link, 1'b0);
    #300;
    recover_links(4'(1 << link));
  endtask

  // a write and a fence offered in the first cycle after the link is back
  task automatic access_after_recovery(int link, int domain);
    logic [511:0] data;
    push_write(line_on_link({26'($urandom), 32'($urandom)}, link), domain, data);
    void'(push(OP_FENCE, pick_line(4'hF), domain));
    void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), domain));
  endtask

  // a write and a fence once the model is strict again; the fence must release without error
  task automatic strict_access(int link, int domain);
    logic [511:0] data;
    logic [57:0] line = line_on_link({26'($urandom), 32'($urandom)}, link);
    int count_before = release_count[domain];
    push_write(line, domain, data);
    void'(push(OP_FENCE, pick_line(4'hF), domain));
    void'(push(OP_READ, line, domain));
    wait_release(domain, count_before);
    if (release_error[domain]) fail($sformatf("fence of domain %0d reported a lost write after recovery", domain));
    wait_answers();
  endtask

  task automatic crc_case(int link, bit from_block);
    logic [31:0] downs, errors, now;
    int far_before = far_crc_errors(link);
    step($sformatf("CRC error on link %0d", link), 8000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    read_link_register(CRC_ERRORS_ADDRESS, link, errors);
    traffic(45, 45, 5, 5, 0.5, 4'hF);
    wait_cycles(150);
    expect_failure(link, 1'b0);
    if (from_block) register_write(CRC_INJECT_ADDRESS, 32'(1 << link));
    else far_inject_crc(link);
    void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_down(link, 2000.0);
    traffic_on = 1'b0;
    wait_far(link, 1'b1);
    access_after_recovery(link, 100 + link);
    wait_port_idle();
    wait_links_up(4'(1 << link));
    quiesce();
    fence_open_domains();
    recover_links(4'(1 << link));
    strict_access(link, 110 + link);
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (now[15:0] <= downs[15:0]) fail($sformatf("LINK_DOWNS of link %0d did not count the failure", link));
    if (from_block) begin
      if (far_crc_errors(link) <= far_before) fail($sformatf("far end %0d saw no CRC error after CRC_INJECT", link));
    end else begin
      read_link_register(CRC_ERRORS_ADDRESS, link, now);
      if (now[15:0] <= errors[15:0]) fail($sformatf("CRC_ERRORS of link %0d did not count the far end's bad CRC", link));
    end
  endtask

  // writes counted on a link whose completions are held are lost when it fails
  task automatic lost_write_case(int link);
    logic [57:0] lines [3];
    logic [511:0] values [3];
    logic [31:0] stranded, dropped, now;
    logic [57:0] line;
    logic [511:0] data;
    real landed_at;
    int count_before;
    step($sformatf("lost writes on link %0d", link), 8000.0);
    far_hold(link, 1'b1);
    for (int i = 0; i < 3; i++) begin
      lines[i] = line_on_link({26'($urandom), 32'($urandom)}, link);
      push_write(lines[i], 40, values[i]);
    end
    for (int i = 0; i < 3; i++) wait_landed(link, lines[i], values[i]);
    wait_cycles(20);
    expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, link), 32'hFFFF_FFFF, 32'd3, "OUTSTANDING_WRITES");
    read_link_register(STRANDED_WRITES_ADDRESS, link, stranded);
    read_link_register(DROPPED_RESPONSES_ADDRESS, link, dropped);
    expect_failure(link, 1'b1);
    register_write(CRC_INJECT_ADDRESS, 32'(1 << link));
    void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_down(link, 2000.0);
    wait_far(link, 1'b1);
    wait_links_up(4'(1 << link));
    count_before = release_count[40];
    void'(push(OP_FENCE, pick_line(4'hF), 40));
    wait_release(40, count_before);
    expect_register(link_register(STRANDED_WRITES_ADDRESS, link), 32'hFFFF_FFFF, stranded + 3, "STRANDED_WRITES");
    #300;
    recover_links(4'(1 << link));

    // old-epoch completions must not release a fence of the new epoch
    step($sformatf("old-epoch completions on link %0d", link), 8000.0);
    far_latency(link, 600);
    line = line_on_link({26'($urandom), 32'($urandom)}, link);
    push_write(line, 41, data);
    wait_landed(link, line, data);
    landed_at = $realtime;
    count_before = release_count[41];
    void'(push(OP_FENCE, pick_line(4'hF), 41));
    wait_port_idle();
    far_hold(link, 1'b0);
    wait_release(41, count_before);
    if (release_time[41] < landed_at + 600.0 - period_ns) fail("an old-epoch completion released a fence of the new epoch");
    far_latency(link, 20);
    do read_link_register(DROPPED_RESPONSES_ADDRESS, link, now); while (now[15:0] < dropped[15:0] + 3 && $realtime < landed_at + 3000.0);
    if (now[15:0] != dropped[15:0] + 3) fail($sformatf("DROPPED_RESPONSES of link %0d counts %0d old-epoch completions, expected 3", link, now[15:0] - dropped[15:0]));
  endtask

  // a fence over links 0 and 1 when link 0 fails waits for link 1
  task automatic two_link_case();
    logic [57:0] lines [2];
    logic [511:0] values [2];
    int count_before = release_count[50];
    step("fence over two links when one fails", 8000.0);
    far_hold(0, 1'b1);
    far_hold(1, 1'b1);
    for (int n = 0; n < 2; n++) begin
      lines[n] = line_on_link({26'($urandom), 32'($urandom)}, n);
      push_write(lines[n], 50, values[n]);
    end
    for (int n = 0; n < 2; n++) wait_landed(n, lines[n], values[n]);
    void'(push(OP_FENCE, pick_line(4'hF), 50));
    wait_port_idle();
    expect_failure(0, 1'b1);
    register_write(CRC_INJECT_ADDRESS, 32'h1);
    void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, 0), 0));
    wait_down(0, 2000.0);
    wait_far(0, 1'b1);
    wait_links_up(4'h1);
    wait_cycles(400);
    if (release_count[50] != count_before) fail("the fence was released while its write on link 1 was outstanding");
    far_hold(1, 1'b0);
    wait_release(50, count_before);
    far_hold(0, 1'b0);
    #300;
    recover_links(4'h1);
  endtask

  // While LINK_ENABLE holds a link down, the top answers its reads and writes with status 1, counts
  // none of them and sends nothing on the link. A fence behind them finds no write lost.
  task automatic disabled_link_case(int link);
    logic [31:0] status, downs, now;
    logic [57:0] lines [$];
    logic [511:0] data;
    longint received_before;
    longint answered_before;
    int count_before = release_count[60];
    real limit;
    step($sformatf("requests to disabled link %0d", link), 8000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    expect_failure(link, 1'b0);
    register_write(LINK_ENABLE_ADDRESS, 32'(4'hF & ~(4'h1 << link)));
    do read_link_register(LINK_STATUS_ADDRESS, link, status); while (status[1:0] != 2'b00);
    // the top clears the link's counters for 64 cycles once it sees the link down
    wait_cycles(100);
    received_before = far_received(link);
    answered_before = model.errors_answered;
    model.refused[link] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      logic [57:0] line = line_on_link({26'($urandom), 32'($urandom)}, link);
      void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 60));
      push_write(line, 60, data);
      lines.push_back(line);
    end
    void'(push(OP_FENCE, pick_line(4'hF), 60));
    limit = $realtime + 1000.0 * period_ns;
    while ((model.errors_answered < answered_before + 16 || release_count[60] == count_before) && $realtime < limit) @(posedge core_clk);
    if (model.errors_answered < answered_before + 16)
      fail($sformatf("%0d of 16 requests to disabled link %0d were answered within 1000 cycles", model.errors_answered - answered_before, link));
    if (release_count[60] == count_before) fail($sformatf("the fence behind the requests to disabled link %0d was not released", link));
    model.refused[link] = 1'b0;
    expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, link), 32'hFFFF_FFFF, 32'd0, "OUTSTANDING_WRITES");
    if (far_received(link) != received_before)
      fail($sformatf("far end %0d received %0d flits while the link was disabled", link, far_received(link) - received_before));

    register_write(LINK_ENABLE_ADDRESS, 32'hF);
    wait_down(link, 3000.0);
    wait_far(link, 1'b1);
    wait_links_up(4'(1 << link));
    quiesce();
    recover_links(4'(1 << link));
    foreach (lines[i]) if (far_line(link, lines[i], data)) fail($sformatf("a write to line %h refused on disabled link %0d reached the far end", lines[i], link));
    strict_access(link, 61);
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (now[15:0] <= downs[15:0]) fail($sformatf("LINK_DOWNS of link %0d did not count LINK_ENABLE cleared", link));
  endtask

  // The far end breaks one flit rule, which the block must count as a protocol error in
  // CRC_ERRORS and answer by going down.
  task automatic violation_case(int link, int kind);
    logic [31:0] downs, errors, now;
    string rule;
    case (kind)
      1: rule = "a data flit that no slot announced";
      2: rule = "a header flit where a data flit is due";
      default: rule = "type bytes that differ between lanes";
    endcase
    step($sformatf("far end %0d sends %s", link, rule), 8000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    read_link_register(CRC_ERRORS_ADDRESS, link, errors);
    expect_failure(link, 1'b0);
    far_violation(link, kind);
    // the far end needs a response to break the group rules
    if (kind != 1) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_down(link, 2000.0);
    wait_far(link, 1'b1);
    wait_port_idle();
    wait_links_up(4'(1 << link));
    quiesce();
    recover_links(4'(1 << link));
    read_link_register(CRC_ERRORS_ADDRESS, link, now);
    if (now[15:0] <= errors[15:0]) fail($sformatf("CRC_ERRORS of link %0d did not count %s", link, rule));
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (now[15:0] <= downs[15:0]) fail($sformatf("LINK_DOWNS of link %0d did not count %s", link, rule));
  endtask

  // responses held at a stalled response port stop the block reading the link, so its lane buffers fill
  task automatic fill_lane_buffers(int link);
    real limit;
    // bad input: the response port left ready, so the lane buffers never fill
    rsp_mode = (bad_input == "ready") ? 0 : 2;
    for (int i = 0; i < 30; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_port_idle();
    limit = $realtime + 2000.0;
    while (far_spendable_credits(link) > 0 && $realtime < limit) @(posedge core_clk);
    wait_cycles(100);
    if (far_spendable_credits(link) > 0) fail($sformatf("far end %0d keeps %0d credits while rsp_ready is low, %0d read answers waiting", link, far_credits(link), far_reads_waiting(link)));
  endtask

  // Written blocks on one lane alone overflow that lane's full buffer, which must take the link
  // down while the port is still stalled. One more read makes the block report every slot that it
  // has read, so the far end's outstanding count is then exactly what each lane buffer holds. The
  // lane must take blocks up to LANE_BUFFER_DEPTH + 1 entries and overflow on the next one.
  task automatic overflow_case(int link, int lane);
    logic [31:0] downs, now, status;
    longint received;
    int room;
    real limit;
    step($sformatf("lane buffer overflow on lane %0d of link %0d", lane, link), 10000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    fill_lane_buffers(link);
    received = far_received(link);
    void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    limit = $realtime + 1000.0;
    while (far_received(link) == received && $realtime < limit) @(posedge core_clk);
    if (far_received(link) == received) fail($sformatf("far end %0d received no flit after a read was offered", link));
    wait_cycles(300);
    if (far_spendable_credits(link) > 0) fail($sformatf("far end %0d keeps %0d credits while rsp_ready is low, %0d read answers waiting", link, far_credits(link), far_reads_waiting(link)));
    room = LANE_BUFFER_DEPTH + 1 - far_outstanding(link);
    $display("link %0d: %0d entries held in each lane buffer before the blocks on lane %0d", link, far_outstanding(link), lane);
    expect_failure(link, 1'b0);
    if (room > 0) begin
      far_stray_blocks(link, lane, room);
      while (far_strays_left(link) > 0) @(posedge core_clk);
      #(40.0 * LANE_PERIOD_NS);
      read_link_register(LINK_STATUS_ADDRESS, link, status);
      if (!status[0] || !far_up(link))
        fail($sformatf("lane %0d of link %0d overflowed within the %0d blocks that its free entries take", lane, link, room));
    end
    far_stray_blocks(link, lane, 1);
    wait_down(link, 1000.0);
    rsp_mode = 0;
    wait_far(link, 1'b1);
    wait_port_idle();
    wait_links_up(4'(1 << link));
    quiesce();
    recover_links(4'(1 << link));
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (now[15:0] <= downs[15:0]) fail($sformatf("LINK_DOWNS of link %0d did not count the overflow", link));
  endtask

  // Reads in flight when the far end restarts are answered by the block with status 1, and their
  // far-end answers come back in the old epoch and are dropped. The reads are spaced so that each
  // answer travels alone in slot 0, and every read identifier is then used again in the new epoch.
  task automatic stale_read_case(int link);
    logic [31:0] dropped, now;
    real limit;
    step($sformatf("old-epoch read answers on link %0d", link), 12000.0);
    read_link_register(DROPPED_RESPONSES_ADDRESS, link, dropped);
    far_latency(link, 2000);
    for (int i = 0; i < READ_IDS; i++) begin
      void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
      wait_cycles(24);
    end
    wait_port_idle();
    expect_failure(link, 1'b0);
    far_restart(link);
    wait_down(link, 2000.0);
    wait_far(link, 1'b1);
    wait_links_up(4'(1 << link));
    wait_answers();
    // an answer that arrives before the block is up again is dropped without being counted
    limit = $realtime + 3000.0;
    do read_link_register(DROPPED_RESPONSES_ADDRESS, link, now); while (now[15:0] < dropped[15:0] + READ_IDS && $realtime < limit);
    if (now[15:0] - dropped[15:0] < READ_IDS / 2 || now[15:0] - dropped[15:0] > READ_IDS)
      fail($sformatf("DROPPED_RESPONSES of link %0d counts %0d old-epoch answers of %0d", link, now[15:0] - dropped[15:0], READ_IDS));
    far_latency(link, 20);
    quiesce();
    recover_links(4'(1 << link));
    for (int i = 0; i < READ_IDS; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_answers();
  endtask

  // reads outstanding when the far end restarts are each answered once
  task automatic restart_case(int link);
    step($sformatf("far end %0d restarts", link), 8000.0);
    far_latency(link, 400);
    for (int i = 0; i < 20; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_port_idle();
    #150;
    expect_failure(link, 1'b0);
    far_restart(link);
    wait_down(link, 2000.0);
    wait_far(link, 1'b1);
    wait_links_up(4'(1 << link));
    wait_answers();
    far_latency(link, 20);
    quiesce();
    recover_links(4'(1 << link));
    strict_access(link, 120);
  endtask

  // The far end restarts right after acknowledging while reads are offered to the link, so the
  // block comes up on that acknowledge and sends reads that the initialising far end drops. The
  // block must then go down on the far end's next init flit, answer those reads and take back
  // their credits. A try in which no read left in that epoch is repeated.
  task automatic restart_after_ack_case(int link);
    logic [31:0] downs, now;
    int protocol_before = far_protocol_errors(link);
    int tries = 0;
    step($sformatf("far end %0d restarts after acknowledging", link), 30000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    do begin
      tries++;
      downs_mark[link] = far_downs[link];
      down_allowed[link] = 1'b1;
      model.link_failure(link, 1'b0);
      far_restart_after_ack(link);
      traffic(100, 0, 0, 0, 0.25, 4'(1 << link));
      far_restart(link);
      wait_down(link, 2000.0);
      wait_far(link, 1'b1);
      traffic_on = 1'b0;
      wait_links_up(4'(1 << link));
      quiesce();
      recover_links(4'(1 << link));
      $display("far end %0d restart after acknowledging, try %0d: %0d flits of the abandoned epoch dropped", link, tries, far_abandoned_flits(link));
    end while (far_abandoned_flits(link) == 0 && tries < 4);
    if (far_abandoned_flits(link) == 0) fail($sformatf("in %0d tries the block never sent a flit in the epoch that far end %0d abandoned", tries, link));
    if (far_protocol_errors(link) != protocol_before) fail($sformatf("far end %0d counted %0d protocol errors", link, far_protocol_errors(link) - protocol_before));
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (now[15:0] <= downs[15:0]) fail($sformatf("LINK_DOWNS of link %0d did not count the restart", link));

    expect_credit_balance(link);
    strict_access(link, 120 + link);
  endtask

  // The far end answers three writes of fresh domains with one header flit of three completions,
  // with or without three read answers and their data ahead of it, and follows it with a data flit
  // that no slot announced. The header flit passed its CRC before the protocol error, so all three
  // completions must be applied before the link is stranded: STRANDED_WRITES stays as it was and
  // every fence is released without fence_error.
  task automatic completion_burst_case(int link, bit reads_first, int round, int domain);
    logic [57:0] lines [3];
    logic [511:0] values [3];
    logic [31:0] stranded, now;
    step($sformatf("three completions on link %0d ahead of a protocol error, %0s, round %0d", link,
                   reads_first ? "after read data" : "alone", round), 8000.0);
    read_link_register(STRANDED_WRITES_ADDRESS, link, stranded);
    expect_failure(link, 1'b0);
    far_completion_burst(link, reads_first);
    if (reads_first)
      for (int i = 0; i < 3; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), domain));
    for (int i = 0; i < 3; i++) begin
      lines[i] = line_on_link({26'($urandom), 32'($urandom)}, link);
      push_write(lines[i], domain + i, values[i]);
    end
    // bad input: a fourth write, whose completion is left behind the burst and lost
    if (bad_input == "burst_fence") push_write(line_on_link({26'($urandom), 32'($urandom)}, link), domain + 2, values[0]);
    wait_down(link, 2000.0);
    if (far_burst_stage(link) != 0) fail($sformatf("far end %0d went down before it sent the completions of link %0d", link, link));
    wait_far(link, 1'b1);
    wait_links_up(4'(1 << link));
    read_link_register(STRANDED_WRITES_ADDRESS, link, now);
    for (int i = 0; i < 3; i++) void'(push(OP_FENCE, pick_line(4'hF), domain + i));
    wait_fences();
    $display("link %0d, %0s, round %0d: STRANDED_WRITES grew by %0d, fence errors %b%b%b", link, reads_first ? "after read data" : "alone", round,
             now - stranded, release_error[domain], release_error[domain + 1], release_error[domain + 2]);
    for (int i = 0; i < 3; i++)
      if (release_error[domain + i])
        fail($sformatf("the fence of domain %0d was released with fence_error, though its completion on link %0d came in a good header flit ahead of the protocol error",
                       domain + i, link));
    // bad input: one of the three writes expected stranded
    if (now != stranded + ((bad_input == "burst_stranded") ? 1 : 0))
      fail($sformatf("STRANDED_WRITES of link %0d grew by %0d after a good header flit of three completions was followed by a protocol error",
                     link, now - stranded));
    wait_answers();
    #300;
    recover_links(4'(1 << link));
  endtask

  // The loss depends on where the flits fall against the core clock, so every link takes the
  // burst with and without read data ahead of the completions.
  task automatic completion_bursts();
    int domain = 160;
    quiesce();
    for (int reads_first = 0; reads_first < 2; reads_first++)
      for (int n = 0; n < 4; n++) begin
        completion_burst_case(n, reads_first, 0, domain);
        domain += 3;
      end
  endtask

  task automatic run_errors();
    step("bring-up", 6000.0);
    bring_up(4'hF);
    domain_count = 8;
    crc_case(0, 1'b1);
    crc_case(1, 1'b0);
    lost_write_case(2);
    two_link_case();
    restart_case(3);
    restart_after_ack_case($urandom_range(3));
    violation_case(0, 1);
    violation_case(0, 2);
    violation_case(0, 3);
    completion_bursts();
    overflow_case(3, 2);
    overflow_case(2, 2);
    disabled_link_case($urandom_range(3));
    recovery_held_case(1);
  endtask

  task automatic run_reset_core(bit all);
    logic [31:0] data;
    int domain = 12;
    logic [511:0] line_data;
    step("bring-up", 6000.0);
    bring_up(4'hF);

    step("traffic before reset", 4000.0);
    far_hold(1, 1'b1);
    traffic(40, 50, 5, 5, 0.6, 4'hF);
    wait_cycles(300);
    traffic_on = 1'b0;
    read_link_register(OUTSTANDING_WRITES_ADDRESS, 1, data);
    if (data == 0) fail("no writes were outstanding before the reset");
    traffic(40, 50, 5, 5, 0.6, 4'hF);
    wait_cycles($urandom_range(50));
    #($urandom_range(999) * period_ns / 1000.0);

    step("reset", 10000.0);
    down_allowed = 4'hF;
    protocol_allowed = 4'hF;
    downs_mark = far_downs;
    after_reset_items.push_back(make_item(OP_WRITE, line_on_link({26'($urandom), 32'($urandom)}, 0), domain));
    after_reset_items.push_back(make_item(OP_FENCE, pick_line(4'hF), domain));
    pulse_resets(1'b1, all ? 4'hF : 4'h0, all ? 4'hF : 4'h0, 1'b1);
    wait_port_idle();
    $display("the first request after reset was accepted %0d cycles after core_rst_n rose", first_accept_cycle - reset_released_cycle);
    far_hold(1, 1'b0);

    step("bring-up after reset", 8000.0);
    fork
      bring_up(4'hF);
      for (int n = 0; n < 4; n++) wait_down(n, 3000.0);
    join
    wait_fences();
    quiesce();
    recover_links(4'hF);
    strict_access(0, domain + 1);
    traffic(40, 50, 5, 5, 0.6, 4'hF);
    wait_cycles(300);
  endtask

  task automatic run_phy_reset(bit receive);
    logic [31:0] downs, now;
    step("bring-up", 6000.0);
    bring_up(4'hF);
    for (int sweep = 0; sweep < 3; sweep++) begin
      int link = sweep;
      step($sformatf("%s reset of link %0d, phase %0d", receive ? "lane" : "transmit", link, sweep), 8000.0);
      read_link_register(LINK_DOWNS_ADDRESS, link, downs);
      traffic(45, 45, 5, 5, 0.5, 4'hF);
      wait_cycles(120 + $urandom_range(80));
      expect_failure(link, 1'b0);
      wait_lane_edge(link, receive);
      #(0.05 + sweep * LANE_PERIOD_NS / 3.0);
      pulse_resets(1'b0, receive ? 4'(1 << link) : 4'h0, receive ? 4'h0 : 4'(1 << link), 1'b1);
      if (receive) expect_no_lock(4'(1 << link), $realtime);
      wait_down(link, 2000.0);
      traffic_on = 1'b0;
      wait_far(link, 1'b1);
      access_after_recovery(link, 20 + sweep);
      wait_port_idle();
      wait_links_up(4'(1 << link));
      quiesce();
      fence_open_domains();
      recover_links(4'(1 << link));
      strict_access(link, 30 + sweep);
      read_link_register(LINK_DOWNS_ADDRESS, link, now);
      if (now[15:0] <= downs[15:0]) fail($sformatf("LINK_DOWNS of link %0d did not count the reset", link));
    end
    if (!receive) link_reset_case(3);
  endtask

  // LINK_RESET in mid-traffic takes the link down at both ends, and it comes up again
  task automatic link_reset_case(int link);
    logic [31:0] downs, now;
    step($sformatf("LINK_RESET of link %0d", link), 8000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    traffic(45, 45, 5, 5, 0.5, 4'hF);
    wait_cycles(100 + $urandom_range(100));
    expect_failure(link, 1'b0);
    register_write(LINK_RESET_ADDRESS, 32'(1 << link));
    wait_down(link, 2000.0);
    traffic_on = 1'b0;
    wait_far(link, 1'b1);
    wait_port_idle();
    wait_links_up(4'(1 << link));
    quiesce();
    fence_open_domains();
    recover_links(4'(1 << link));
    strict_access(link, 36 + link);
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (now[15:0] <= downs[15:0]) fail($sformatf("LINK_DOWNS of link %0d did not count LINK_RESET", link));
  endtask

  // LINK_RESET of a link with requests queued behind a far end that reads nothing, while rsp_ready
  // is low. The queued requests' error answers are still held when the link is up again and new
  // requests arrive, and the new ones must go out as if the queue were empty.
  task automatic recovery_held_case(int link);
    int queued_tags [$];
    logic [57:0] queued_lines [$];
    logic [57:0] new_lines [$];
    logic [511:0] new_values [$];
    logic [57:0] line;
    logic [511:0] data;
    logic [31:0] status, downs, errors, now;
    longint received;
    int fills = 0;
    int protocol_before, far_downs_before, count_before;

    step($sformatf("requests queued on link %0d behind a far end that reads nothing", link), 10000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    read_link_register(CRC_ERRORS_ADDRESS, link, errors);
    rsp_mode = 2;
    far_read_pause(link, 1'b1);

    // one read a header flit until no credit is left, so that nothing offered later is sent
    do begin
      void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
      wait_port_idle();
      wait_cycles(30);
      read_link_register(LINK_STATUS_ADDRESS, link, status);
      fills++;
    end while (status[23:19] != 5'd0 && fills < 24);
    if (status[23:19] != 5'd0) fail($sformatf("link %0d keeps %0d credits after %0d reads to a far end that reads nothing", link, status[23:19], fills));

    received = far_received(link);
    for (int i = 0; i < 16; i++) begin
      line = line_on_link({26'($urandom), 32'($urandom)}, link);
      if (i % 4 == 3) begin
        queued_tags.push_back(push(OP_READ, line, 70));
      end else begin
        queued_tags.push_back(push(OP_WRITE, line, 70));
        queued_lines.push_back(line);
      end
    end
    wait_port_idle();
    wait_cycles(200);
    if (far_received(link) != received)
      fail($sformatf("far end %0d received %0d flits while link %0d held no credit", link, far_received(link) - received, link));
    $display("link %0d: %0d reads took every credit, 12 writes and 4 reads queued", link, fills);

    step($sformatf("LINK_RESET of link %0d with the error answers held", link), 8000.0);
    expect_failure(link, 1'b0);
    register_write(LINK_RESET_ADDRESS, 32'(1 << link));
    // the far end meets the init flits only by reading, and the block has sent nothing else since
    far_read_pause(link, 1'b0);
    wait_down(link, 2000.0);
    wait_far(link, 1'b1);
    wait_links_up(4'(1 << link));
    recover_links(4'(1 << link));
    protocol_before = far_protocol_errors(link);
    far_downs_before = far_downs[link];

    // a far-end failure from here on fails at once, since recover_links closed the allowance
    step($sformatf("new requests on link %0d while the old answers are held", link), 10000.0);
    for (int i = 0; i < 6; i++) begin
      line = line_on_link({26'($urandom), 32'($urandom)}, link);
      push_write(line, 71, data);
      new_lines.push_back(line);
      new_values.push_back(data);
      void'(push(OP_READ, line, 71));
    end
    wait_cycles(300);
    rsp_mode = 0;
    wait_answers();
    foreach (new_lines[i]) wait_landed(link, new_lines[i], new_values[i]);
    count_before = release_count[71];
    void'(push(OP_FENCE, pick_line(4'hF), 71));
    wait_release(71, count_before);
    quiesce();

    // the queued requests: answered once with status 1, and never written at the far end
    foreach (queued_tags[i]) begin
      if (!answered_status.exists(queued_tags[i]))
        fail($sformatf("tag %0d, queued on link %0d when it went down, was never answered", queued_tags[i], link));
      else if (answered_status[queued_tags[i]] != STATUS_LINK_DOWN)
        fail($sformatf("tag %0d, queued on link %0d when it went down, was answered with status %0d", queued_tags[i], link, answered_status[queued_tags[i]]));
    end
    foreach (queued_lines[i])
      if (far_line(link, queued_lines[i], data)) fail($sformatf("a write to line %h queued when link %0d went down reached the far end", queued_lines[i], link));

    // the new requests went out without a fault at either end
    if (far_protocol_errors(link) != protocol_before)
      fail($sformatf("far end %0d counted %0d protocol errors after link %0d was up again", link, far_protocol_errors(link) - protocol_before, link));
    if (far_downs[link] != far_downs_before) fail($sformatf("far end %0d went down %0d times after link %0d was up again", link, far_downs[link] - far_downs_before, link));
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (now[15:0] != downs[15:0] + 16'd1) fail($sformatf("LINK_DOWNS of link %0d counts %0d downs for one LINK_RESET", link, now[15:0] - downs[15:0]));
    read_link_register(CRC_ERRORS_ADDRESS, link, now);
    if (now[15:0] != errors[15:0]) fail($sformatf("CRC_ERRORS of link %0d counted %0d errors", link, now[15:0] - errors[15:0]));
    if (release_error[71]) fail("the fence of the new writes reported a lost write");
    foreach (new_lines[i])
      if (!far_holds(link, new_lines[i], new_values[i])) fail($sformatf("far end %0d does not hold the new write to line %h", link, new_lines[i]));
    expect_credit_balance(link);
  endtask

  task automatic run_recovery_held();
    step("bring-up", 6000.0);
    bring_up(4'hF);
    recovery_held_case(1);
  endtask

  // The far end fills the lane buffers of a link whose response port is stalled, then sends header
  // flits and read data past its credits from the given slot of its marker interval, so that the
  // least skewed lanes overflow first. Once it has restarted on the block's init flits and behaves,
  // the link must come up once, in lockstep on all lanes, and carry traffic without going down.
  task automatic overrun_case(int link, int phase, int domain);
    logic [31:0] downs, downs_up, now, status;
    int far_mark;
    real limit, far_up_at;
    step($sformatf("far end %0d sends past its credits from slot %0d of %0d", link, phase, marker_interval), 20000.0);
    read_link_register(LINK_DOWNS_ADDRESS, link, downs);
    rsp_mode = 2;
    for (int i = 0; i < 40; i++) void'(push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), 0));
    wait_port_idle();
    limit = $realtime + 2000.0;
    while (far_spendable_credits(link) > 0 && $realtime < limit) @(posedge core_clk);
    if (far_spendable_credits(link) > 0)
      fail($sformatf("far end %0d keeps %0d credits while rsp_ready is low, %0d read answers waiting", link, far_credits(link), far_reads_waiting(link)));
    expect_failure(link, 1'b0);
    // bad input: the far end keeps to its credits, so no lane overflows
    if (bad_input != "overrun") far_overrun(link, phase);
    // the far end waits for its next marker before it sends past its credits
    wait_down(link, 2000.0 + 3.0 * marker_interval);
    rsp_mode = 0;
    wait_far(link, 1'b1);
    far_up_at = $realtime;
    far_mark = far_downs[link];
    // bad input: the link disabled once its far end is up
    if (bad_input == "overrun_up") register_write(LINK_ENABLE_ADDRESS, 32'(4'hF & ~(4'h1 << link)));
    do read_link_register(LINK_STATUS_ADDRESS, link, status); while (!status[0] && $realtime < far_up_at + 2000.0);
    if (!status[0])
      fail($sformatf("link %0d is not up %0.0f ns after its far end came up from the lane buffer overflow (LINK_STATUS %h)",
                     link, $realtime - far_up_at, status));
    // bad input: one lane expected without block lock
    if (status[17:10] != ((bad_input == "overrun_lanes") ? 8'h7F : 8'hFF) || !status[18])
      fail($sformatf("link %0d is up after the lane buffer overflow with lanes locked %b and deskewed %b", link, status[17:10], status[18]));
    read_link_register(LINK_DOWNS_ADDRESS, link, downs_up);
    wait_answers();

    // traffic on the link that came back
    traffic(45, 45, 10, 0, 0.4, 4'(1 << link));
    wait_cycles(1500);
    quiesce();
    fence_open_domains();
    // bad input: the far end restarts once the traffic is over, with nothing outstanding
    if (bad_input == "overrun_again") begin
      far_restart(link);
      wait_cycles(1000);
    end
    read_link_register(LINK_DOWNS_ADDRESS, link, now);
    if (far_downs[link] != far_mark || now[15:0] != downs_up[15:0])
      fail($sformatf("link %0d went down again after it came up from the lane buffer overflow (LINK_DOWNS grew by %0d, far end down %0d times)",
                     link, now[15:0] - downs_up[15:0], far_downs[link] - far_mark));
    // bad input: a hundred increments expected
    if (downs_up[15:0] - downs[15:0] < ((bad_input == "overrun_downs") ? 16'd100 : 16'd1))
      fail($sformatf("LINK_DOWNS of link %0d grew by only %0d for the lane buffer overflow", link, downs_up[15:0] - downs[15:0]));
    recover_links(4'(1 << link));
    strict_access(link, domain);
  endtask

  // New lane skews and a new MARKER_INTERVAL need every link disabled at both ends.
  task automatic reconfigure_links(int interval);
    register_write(LINK_ENABLE_ADDRESS, 32'h0);
    for (int n = 0; n < 4; n++) begin
      expect_failure(n, 1'b0);
      far_enable(n, 1'b0);
      for (int k = 0; k < 8; k++) lane_skew[n][k] = $urandom_range(3);
      lane_skew[n][$urandom_range(3)] = 0;
      lane_skew[n][4 + $urandom_range(3)] = 3;
      far_configure(n, interval, lane_skew[n], lane_offset[n]);
    end
    marker_interval = interval;
    bring_up(4'hF);
  endtask

  // Every link overflows three times, with new lane skews for each. The far end is armed once it is
  // out of credits and starts sending past them from zero to seven slots after the next marker. That
  // marker's flag then rides on the first block past the credits, which still fits in every lane
  // buffer, and the blocks after it overflow the least skewed lanes first.
  task automatic overruns();
    int fixed_link = -1;
    int fixed_after = -1;
    int domain = 130;
    void'($value$plusargs("overrun_link=%d", fixed_link));
    void'($value$plusargs("overrun_after=%d", fixed_after));
    traffic_on = 1'b0;
    quiesce();
    fence_open_domains();
    // a short interval as in traffic, then twice the reset value, at which no marker shows a wrong
    // alignment before the link is up
    for (int round = 0; round < 3; round++) begin
      int interval = round == 0 ? 64 + $urandom_range(63) : 1024;
      step($sformatf("MARKER_INTERVAL %0d and new lane skews", interval), 8000.0);
      reconfigure_links(interval);
      for (int n = 0; n < 4; n++) begin
        // the far end counts its marker slot as 1
        int after = fixed_after >= 0 ? fixed_after : (4 * round + n) % 8;
        int phase = 2 + after;
        if (fixed_link >= 0 && n != fixed_link) continue;
        $display("link %0d lane skews %0d %0d %0d %0d %0d %0d %0d %0d, overrun from slot %0d of %0d", n, lane_skew[n][0], lane_skew[n][1],
                 lane_skew[n][2], lane_skew[n][3], lane_skew[n][4], lane_skew[n][5], lane_skew[n][6], lane_skew[n][7], phase, interval);
        overrun_case(n, phase, domain);
        domain++;
      end
    end
  endtask

  task automatic run_lock();
    logic [31:0] status;
    step("block lock on idles", 12000.0);
    for (int n = 0; n < 4; n++) begin
      $display("link %0d lane offsets %0d %0d %0d %0d %0d %0d %0d %0d", n, lane_offset[n][0], lane_offset[n][1], lane_offset[n][2],
               lane_offset[n][3], lane_offset[n][4], lane_offset[n][5], lane_offset[n][6], lane_offset[n][7]);
    end
    register_write(LINK_ENABLE_ADDRESS, 32'h0);
    // a value below the minimum is taken as 16, which the far ends see as the spacing of the markers
    register_write(MARKER_INTERVAL_ADDRESS, 32'($urandom_range(15)));
    for (int n = 0; n < 4; n++) begin
      do read_link_register(LINK_STATUS_ADDRESS, n, status); while (status[17:10] != 8'hFF);
    end
    wait_cycles(500);
    for (int n = 0; n < 4; n++) begin
      read_link_register(LINK_STATUS_ADDRESS, n, status);
      if (status[17:10] != 8'hFF) fail($sformatf("link %0d lost block lock on idles: %b", n, status[17:10]));
      if (far_marker_gap(n) < MARKER_INTERVAL_MIN || far_marker_gap(n) > MARKER_INTERVAL_MIN + 1)
        fail($sformatf("link %0d sends a marker every %0d slots after a MARKER_INTERVAL below %0d", n, far_marker_gap(n), MARKER_INTERVAL_MIN));
    end
    $display("every lane locked at %0.1f ns, markers every %0d %0d %0d %0d slots", $realtime, far_marker_gap(0), far_marker_gap(1),
             far_marker_gap(2), far_marker_gap(3));

    step("bring-up", 6000.0);
    bring_up(4'hF);
    step("traffic", 4000.0);
    hot_share = 30;
    for (int i = 0; i < 16; i++) hot_lines.push_back({26'($urandom), 32'($urandom)});
    traffic(45, 45, 5, 5, 0.6, 4'hF);
    wait_cycles(400);
  endtask

  task automatic run_overrun();
    step("bring-up", 6000.0);
    bring_up(4'hF);
    overruns();
  endtask

  // One window of consecutive writes (transmit) or reads (receive) at a far-end turnaround. The loop
  // returned for each link is the one taken at the pins, the far end's share and the block's; the
  // sender's own figure (its mean outstanding credits times its flit interval) is printed beside it.
  task automatic loop_window(int turnaround_ns, bit reads, int window_cycles, output real rate [4], output real loop_ns [4]);
    for (int n = 0; n < 4; n++) far_turnaround(n, turnaround_ns);
    if (reads) stream(100, 0, 1.0);
    else stream(0, 100, 1.0);
    wait_cycles(300);
    open_window();
    if (reads) sample_far_credits = 1'b1;
    else start_credit_poll();
    wait_cycles(window_cycles);
    window_open = 1'b0;
    if (reads) sample_far_credits = 1'b0;
    else stop_credit_poll();
    for (int n = 0; n < 4; n++) begin
      real sender_ns;
      real far_ns;
      real block_ns;
      if (reads) begin
        rate[n] = cycles_per_flit(window_sent[n], first_sent[n], last_sent[n]);
        sender_ns = far_outstanding_sum[n] / real'(far_credit_samples > 0 ? far_credit_samples : 1) * rate[n] * period_ns;
      end else begin
        rate[n] = cycles_per_flit(window_received[n], first_received[n], last_received[n]);
        sender_ns = block_outstanding_sum[n] / real'(block_credit_samples[n] > 0 ? block_credit_samples[n] : 1) * rate[n] * period_ns;
      end
      far_loop_measure(n, 1'b0);
      pin_loop(n, far_ns, block_ns);
      loop_ns[n] = far_ns + block_ns;
      $display("far-end turnaround %0d ns, %s, link %0d: credit loop %0.1f ns at the pins (far end %0.1f, block %0.1f), sender's loop %0.1f ns, %0.4f core cycles per flit, %s",
               turnaround_ns, reads ? "reads" : "writes", n, loop_ns[n], far_ns, block_ns, sender_ns, rate[n],
               loop_ns[n] <= LANE_BUFFER_DEPTH * LANE_PERIOD_NS ? "inside the buffer" : "beyond the buffer");
    end
    quiesce();
    if (!reads) fence_open_domains();
  endtask

  // Full rate in both directions wherever a link's credit loop fits the buffer, at far-end
  // turnarounds from the default up to ones that take the loop past it, then a falling rate with
  // the loop far beyond it. Only links whose loop fits are judged, and each direction must have one
  // judged loop within 3 ns of the buffer. The windows hold about three markers, so that one marker
  // slot does not read as a rate miss.
  task automatic run_loop();
    int turnarounds [4] = '{4, 6, 8, 10};
    real buffer_ns = LANE_BUFFER_DEPTH * LANE_PERIOD_NS;
    real rate [4];
    real loop_ns [4];
    real worst = 0.0;
    real best_slow = 1.0e6;
    real nearest [2] = '{0.0, 0.0};
    step("bring-up", 12000.0);
    bring_up(4'hF);
    for (int direction = 0; direction < 2; direction++) begin
      bit reads = direction == 1;
      for (int i = 0; i < 4; i++) begin
        step($sformatf("%s at turnaround %0d ns", reads ? "reads" : "writes", turnarounds[i]), 3.0 * 10000 * period_ns + 10000.0);
        loop_window(turnarounds[i], reads, 10000, rate, loop_ns);
        for (int n = 0; n < 4; n++) begin
          if (loop_ns[n] > buffer_ns) continue;
          if (rate[n] > FULL_RATE_CYCLES)
            fail($sformatf("link %0d %s at a loop of %0.1f ns (turnaround %0d ns, depth %0d): %0.4f cycles per flit, over %0.2f", n,
                           reads ? "receives" : "transmits", loop_ns[n], turnarounds[i], LANE_BUFFER_DEPTH, rate[n], FULL_RATE_CYCLES));
          if (rate[n] > worst) worst = rate[n];
          if (loop_ns[n] > nearest[direction]) nearest[direction] = loop_ns[n];
        end
      end
      if (nearest[direction] < buffer_ns - 3.0)
        fail($sformatf("no %s window had a loop within 3 ns of the buffer (nearest %0.1f ns)", reads ? "receive" : "transmit", nearest[direction]));
    end
    step("writes beyond the buffer", 3.0 * 1000 * period_ns + 10000.0);
    loop_window(60, 1'b0, 1000, rate, loop_ns);
    for (int n = 0; n < 4; n++) begin
      if (rate[n] < best_slow) best_slow = rate[n];
      if (loop_ns[n] <= buffer_ns) fail($sformatf("link %0d: the raised turnaround gave a loop of only %0.1f ns", n, loop_ns[n]));
    end
    for (int n = 0; n < 4; n++) far_turnaround(n, 4);
    if (best_slow < 1.2 * worst) fail($sformatf("the rate did not fall with the loop beyond the buffer: %0.4f against %0.4f", best_slow, worst));
  endtask

  task automatic run_random();
    logic [31:0] data;
    step("bring-up", 6000.0);
    bring_up(4'hF);
    step("mixed traffic", 8000.0);
    domain_first = 0;
    domain_count = 8;
    hot_share = 40;
    for (int i = 0; i < 32; i++) hot_lines.push_back({26'($urandom), 32'($urandom)});
    rsp_mode = 1;
    traffic(40, 40, 12, 8, 0.7, 4'hF);
    for (int round = 0; round < 6; round++) begin
      rsp_ready_share = 30 + $urandom_range(60);
      offered_rate = 0.3 + $urandom_range(60) / 100.0;
      wait_cycles(200 + $urandom_range(200));
      register_read(FENCE_STATUS_ADDRESS, data);
      if (data[2:0] > FENCE_SLOTS) fail($sformatf("FENCE_STATUS shows %0d pending fences", data[2:0]));
      expect_register(ID_ADDRESS, 32'hFFFF_FFFF, 32'hD2D0_0001, "ID");
    end
    rsp_mode = 0;
  endtask

  // The links go down at a reset of any of their domains, so the far end of each must go down too
  // and come back. With +bad=sweep the bench expects the link to stay up.
  function automatic void arm_reset(bit core, bit [3:0] links);
    if (bad_input == "sweep") return;
    if (core) begin
      down_allowed = 4'hF;
      protocol_allowed = 4'hF;
      downs_mark = far_downs;
    end else begin
      for (int n = 0; n < 4; n++) if (links[n]) expect_failure(n, 1'b0);
    end
  endfunction

  task automatic recover_after_reset(bit core, bit [3:0] links);
    if (core) begin
      wait_port_idle();
      fork
        bring_up(4'hF);
        for (int n = 0; n < 4; n++) wait_down(n, 3000.0);
      join
      wait_fences();
      quiesce();
      recover_links(4'hF);
    end else begin
      for (int n = 0; n < 4; n++) if (links[n]) wait_down(n, 2000.0);
      traffic_on = 1'b0;
      for (int n = 0; n < 4; n++) if (links[n]) wait_far(n, 1'b1);
      wait_port_idle();
      wait_links_up(links);
      quiesce();
      fence_open_domains();
      recover_links(links);
    end
  endtask

  // A read, a write and a fence of a fresh domain stand on the pins from the first core edge after
  // the reset ends, and a register read starts in that cycle. The port takes nothing while the top
  // clears the counters of the links that went down, at least 64 cycles after a core reset, and the
  // read and the write to the link that is down are answered with status 1.
  task automatic first_access_case(string kind, int link, int domain);
    bit core = (kind == "core");
    bit [3:0] links = core ? 4'hF : 4'(1 << link);
    logic [511:0] data;
    logic [31:0] value;
    longint released;
    int count_before = release_count[domain];
    int closed_cycles = (bad_input == "closed") ? 100000 : (core ? 64 : 1);
    step($sformatf("%s reset of link %0d with an access in the first cycle after it", kind, link), 12000.0);
    traffic(45, 45, 5, 5, 0.5, 4'hF);
    wait_cycles(100 + $urandom_range(100));
    traffic_on = 1'b0;
    wait_port_idle();
    wait_cycles($urandom_range(4));
    #($urandom_range(999) * period_ns / 1000.0);
    arm_reset(core, links);
    pulse_resets(core, kind == "lane" ? links : 4'h0, kind == "tx" ? links : 4'h0, 1'b1);
    released = reset_released_cycle;
    if (!core) released = cycle + 1;
    watched_seen = 1'b0;
    watched_tag = push(OP_READ, line_on_link({26'($urandom), 32'($urandom)}, link), domain);
    push_write(line_on_link({26'($urandom), 32'($urandom)}, link), domain, data);
    void'(push(OP_FENCE, pick_line(4'hF), domain));
    watch_first_accept = 1'b1;
    register_read(core ? ID_ADDRESS : link_register(LINK_STATUS_ADDRESS, link), value);
    if (core && value != 32'hD2D0_0001) fail($sformatf("ID reads %h in the first register access after the core reset", value));
    if (!core && value[0]) fail($sformatf("LINK_STATUS of link %0d shows the link up in the first register access after its %s reset", link, kind));
    wait_port_idle();
    $display("%s reset of link %0d: the first request was accepted %0d cycles after the reset ended", kind, link, first_accept_cycle - released);
    if (first_accept_cycle - released < closed_cycles)
      fail($sformatf("the port took a request %0d cycles after the %s reset ended, before the counters were cleared", first_accept_cycle - released, kind));
    while (!watched_seen) @(posedge core_clk);
    if (watched_status != ((bad_input == "status") ? STATUS_GOOD : STATUS_LINK_DOWN))
      fail($sformatf("the read offered in the first cycle after the %s reset was answered with status %0d", kind, watched_status));
    watched_tag = -1;
    wait_release(domain, count_before);
    recover_after_reset(core, links);
    strict_access(link, domain + 1);
  endtask

  task automatic run_reset_first();
    int link = $urandom_range(3);
    step("bring-up", 6000.0);
    bring_up(4'hF);
    first_access_case("core", link, 130);
    first_access_case("lane", (link + 1) % 4, 132);
    first_access_case("tx", (link + 2) % 4, 134);
  endtask

  // A flit crosses from the lane clocks to the core clock after the far end sends it, and from the
  // core clock to the transmit clock after a write to the link is accepted. The reset is asserted
  // on every core cycle of that span in turn, at a random point in the cycle.
  task automatic run_reset_sweep();
    string kind = "lane";
    int offsets = 12;
    void'($value$plusargs("reset=%s", kind));
    void'($value$plusargs("offsets=%d", offsets));
    step("bring-up", 6000.0);
    bring_up(4'hF);
    for (int offset = 0; offset < offsets; offset++) begin
      int link = offset % 4;
      bit core = (kind == "core" || kind == "all");
      bit [3:0] links = core ? 4'hF : 4'(1 << link);
      logic [31:0] value;
      step($sformatf("%s reset %0d core cycles into a transfer on link %0d", kind, offset, link), 12000.0);
      traffic(45, 45, 5, 5, 0.5, 4'hF);
      wait_cycles(60 + $urandom_range(40));
      if (kind == "tx") begin
        do @(posedge core_clk); while (!(req_valid && req_ready && req_hdr[3:0] == OP_WRITE && link_of(req_hdr[89:32]) == link));
      end else begin
        case (link)
          0: @(u_far0.flit_sent_event);
          1: @(u_far1.flit_sent_event);
          2: @(u_far2.flit_sent_event);
          default: @(u_far3.flit_sent_event);
        endcase
        @(posedge core_clk);
      end
      // A register read that a core reset meets must still end with its acknowledge. The reset
      // clears cfg_rdata with cfg_ack, so a requester that saw the acknowledge just before the
      // reset took it down reads zero, the reset value, and not the register.
      if (core) fork
        begin
          register_read(ID_ADDRESS, value);
          if (value == 32'h0) $display("a register read that the core reset met returned zero, the reset value of cfg_rdata");
          else if (value != 32'hD2D0_0001) fail($sformatf("ID reads %h after a read that a core reset met", value));
        end
      join_none
      wait_cycles(offset);
      #($urandom_range(999) * period_ns / 1000.0);
      arm_reset(core, links);
      pulse_resets(core, kind == "lane" || kind == "all" ? links : 4'h0, kind == "tx" || kind == "all" ? links : 4'h0, 1'b1);
      recover_after_reset(core, links);
    end
    strict_access(0, 140);
  endtask

  task automatic finish_run();
    int compared = 0;
    int skipped = 0;
    logic [511:0] data;
    step("drain", 8000.0);
    traffic_on = 1'b0;
    rsp_mode = 0;
    wait_answers();
    fence_open_domains();
    foreach (model.value[line]) begin
      if (model.doubt.exists(line)) begin
        skipped++;
        continue;
      end
      if (!far_line(link_of(line), line, data) || data != model.value[line])
        fail($sformatf("far end %0d holds the wrong line %h at the end", link_of(line), line));
      compared++;
    end
    for (int n = 0; n < 4; n++) begin
      expect_register(link_register(OUTSTANDING_WRITES_ADDRESS, n), 32'hFFFF_FFFF, 32'd0, "OUTSTANDING_WRITES");
      expect_register(link_register(LINK_STATUS_ADDRESS, n), 32'h1, 32'h1, "LINK_STATUS up");
      if (!far_up(n)) fail($sformatf("far end %0d is down at the end", n));
      if (!protocol_allowed[n] && far_protocol_errors(n) != 0) fail($sformatf("far end %0d counted %0d protocol errors", n, far_protocol_errors(n)));
      if (!protocol_allowed[n] && far_crc_errors(n) != 0) fail($sformatf("far end %0d counted %0d CRC errors", n, far_crc_errors(n)));
    end
    #300;
    for (int n = 0; n < 4; n++) expect_credit_balance(n);
    expect_register(FENCE_STATUS_ADDRESS, 32'h7, 32'h0, "FENCE_STATUS");
    $display("%0d requests, %0d responses (%0d with status 1), %0d fences, %0d lines compared, %0d left open, %0d loose read checks, far-end downs %0d %0d %0d %0d",
             accepted_count, responses, error_responses, model.fences_released, compared, skipped, model.loose_checks,
             far_downs[0], far_downs[1], far_downs[2], far_downs[3]);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs and the review findings that each covers:
  //   workload   R4 (tx_clk drifting against core_clk), R11 (cycles per flit), R15 (credit loop measured)
  //   fences     R2 (fence after a single write), R12 (second fence drained first), fence release bound
  //   credits    R1 (fifteen reads then silence), R2 (single write, single read, bursts), R3 (both ends out of credits),
  //              old-epoch answers for every read identifier
  //   counters   R5 (write and completion on one link in one cycle), R6 (64-line burst during saturated transmit),
  //              a stranded write in every domain and bitmap word when all links fail, then a failure
  //              with no write outstanding, each followed by a fence of every domain, and a burst of
  //              writes to link 2 with LINK_RESET swept over eight core cycles against it
  //   errors     R7 (CRC errors both ways, lost writes, old-epoch completions, far-end restart), W5,
  //              far-end protocol errors, lane buffer overflows at exactly LANE_BUFFER_DEPTH + 1
  //              entries (lane 2 of links 2 and 3), reads and writes to a disabled link, a header flit
  //              of three completions followed by an unannounced data flit on every link, with and
  //              without read data ahead of it
  //   fences, counters and random bring the links up with a far end that acknowledges late
  //   Every run checks the link counters and the lock hold-off after reset and the credit balance
  //   of every link at the end, and reset_tx keeps block lock through 15 invalid sync headers.
  //   reset_core R7 (core reset with writes outstanding, access in the first cycle accepted)
  //   reset_lane R7 (lane reset in mid-traffic, swept over three phases of the lane clock)
  //   reset_tx   R7 (transmit reset likewise), LINK_RESET in mid-traffic
  //   reset_all  R7 (every reset together from a random start)
  //   lock       block lock at random offsets on idles, MARKER_INTERVAL below its minimum
  //   loop       R15 (full rate at depth LANE_BUFFER_DEPTH wherever the loop at the pins fits the buffer,
  //              writes and reads at turnarounds of 4 to 10 ns; the rate falls beyond it)
  //   random     mixed traffic with back-pressure
  //   recovery_held  LINK_RESET with the queued requests' error answers held at a stalled response
  //              port, then new requests on that link; also the last case of errors
  //   overrun    lane buffer overflows by a far end that sends past its credits, once on every link
  //              at a MARKER_INTERVAL from 64 to 127 and twice at 1024, each with new lane skews
  //   R10 is checked by the RTL's own pointer assertions in every run.
  initial begin
    real released_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("bad=%s", bad_input));
    core_alone_start = $test$plusargs("core_alone");
    // a far end that allows no single-credit flit at all
    if (bad_input == "single_window") begin
      u_far0.single_credit_window_ps = 0;
      u_far1.single_credit_window_ps = 0;
      u_far2.single_credit_window_ps = 0;
      u_far3.single_credit_window_ps = 0;
    end
    for (int d = 0; d < 256; d++) begin
      release_count[d] = 0;
      release_cycle[d] = 0;
      release_time[d] = 0.0;
      release_error[d] = 1'b0;
    end
    for (int n = 0; n < 4; n++) begin
      far_downs[n] = 0;
      downs_mark[n] = 0;
    end
    case (test_name)
      "workload", "loop": marker_interval = 1024;
      "lock": marker_interval = 16;
      default: marker_interval = 64;
    endcase
    // with +core_alone only core_rst_n is pulsed, at its minimum, from the random start
    if (test_name != "reset_all" && !core_alone_start) begin
      core_rst_n = 1'b0;
      rx_rst_n = 4'h0;
      tx_rst_n = 4'h0;
    end
    choose_lanes(test_name == "lock");
    #0.1;
    for (int n = 0; n < 4; n++) far_configure(n, marker_interval, lane_skew[n], lane_offset[n]);
    if (test_name == "fences" || test_name == "counters" || test_name == "random")
      for (int n = 0; n < 4; n++) far_late_acknowledge(n, 1'b1);

    if (test_name == "reset_all" || core_alone_start) #($urandom_range(9000) / 1000.0 + 1.0);
    pulse_resets(1'b1, core_alone_start ? 4'h0 : 4'hF, core_alone_start ? 4'h0 : 4'hF, test_name == "reset_all" || core_alone_start);
    released_ns = $realtime;
    wait_cycles(4);
    checking = 1'b1;
    expect_no_lock(4'hF, released_ns);
    expect_register(ID_ADDRESS, 32'hFFFF_FFFF, 32'hD2D0_0001, "ID");
    expect_register(12'h7F0, 32'hFFFF_FFFF, 32'h0, "an unmapped address");
    // the links have not been up since the reset
    for (int n = 0; n < 4; n++) begin
      expect_register(link_register(LINK_DOWNS_ADDRESS, n), 32'hFFFF, 32'h0, "LINK_DOWNS after reset");
      expect_register(link_register(CRC_ERRORS_ADDRESS, n), 32'hFFFF, 32'h0, "CRC_ERRORS after reset");
    end
    // the garbage that the invalid headers write holds up deskew until a marker, so one run is enough
    if (test_name == "reset_tx") keep_lock_through_bad_sync();

    case (test_name)
      "workload": run_workload();
      "fences": run_fences();
      "credits": run_credits();
      "counters": run_counters();
      "errors": run_errors();
      "reset_core": run_reset_core(1'b0);
      "reset_lane": run_phy_reset(1'b1);
      "reset_tx": run_phy_reset(1'b0);
      "reset_all": run_reset_core(1'b1);
      "lock": run_lock();
      "overrun": run_overrun();
      "loop": run_loop();
      "random": run_random();
      "reset_first": run_reset_first();
      "reset_sweep": run_reset_sweep();
      "recovery_held": run_recovery_held();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
