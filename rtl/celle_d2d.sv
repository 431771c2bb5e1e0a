module celle_d2d
  import d2d_pkg::*;
(
  input  logic         phy0_rx_clk0,
  input  logic         phy0_rx_clk1,
  input  logic         phy0_rx_clk2,
  input  logic         phy0_rx_clk3,
  input  logic         phy0_rx_clk4,
  input  logic         phy0_rx_clk5,
  input  logic         phy0_rx_clk6,
  input  logic         phy0_rx_clk7,
  input  logic [65:0]  phy0_rx_data0,
  input  logic [65:0]  phy0_rx_data1,
  input  logic [65:0]  phy0_rx_data2,
  input  logic [65:0]  phy0_rx_data3,
  input  logic [65:0]  phy0_rx_data4,
  input  logic [65:0]  phy0_rx_data5,
  input  logic [65:0]  phy0_rx_data6,
  input  logic [65:0]  phy0_rx_data7,
  input  logic         phy0_rx_rst_n,
  input  logic         phy0_tx_clk,
  input  logic         phy0_tx_rst_n,
  output logic [65:0]  phy0_tx_data0,
  output logic [65:0]  phy0_tx_data1,
  output logic [65:0]  phy0_tx_data2,
  output logic [65:0]  phy0_tx_data3,
  output logic [65:0]  phy0_tx_data4,
  output logic [65:0]  phy0_tx_data5,
  output logic [65:0]  phy0_tx_data6,
  output logic [65:0]  phy0_tx_data7,

  input  logic         phy1_rx_clk0,
  input  logic         phy1_rx_clk1,
  input  logic         phy1_rx_clk2,
  input  logic         phy1_rx_clk3,
  input  logic         phy1_rx_clk4,
  input  logic         phy1_rx_clk5,
  input  logic         phy1_rx_clk6,
  input  logic         phy1_rx_clk7,
  input  logic [65:0]  phy1_rx_data0,
  input  logic [65:0]  phy1_rx_data1,
  input  logic [65:0]  phy1_rx_data2,
  input  logic [65:0]  phy1_rx_data3,
  input  logic [65:0]  phy1_rx_data4,
  input  logic [65:0]  phy1_rx_data5,
  input  logic [65:0]  phy1_rx_data6,
  input  logic [65:0]  phy1_rx_data7,
  input  logic         phy1_rx_rst_n,
  input  logic         phy1_tx_clk,
  input  logic         phy1_tx_rst_n,
  output logic [65:0]  phy1_tx_data0,
  output logic [65:0]  phy1_tx_data1,
  output logic [65:0]  phy1_tx_data2,
  output logic [65:0]  phy1_tx_data3,
  output logic [65:0]  phy1_tx_data4,
  output logic [65:0]  phy1_tx_data5,
  output logic [65:0]  phy1_tx_data6,
  output logic [65:0]  phy1_tx_data7,

  input  logic         phy2_rx_clk0,
  input  logic         phy2_rx_clk1,
  input  logic         phy2_rx_clk2,
  input  logic         phy2_rx_clk3,
  input  logic         phy2_rx_clk4,
  input  logic         phy2_rx_clk5,
  input  logic         phy2_rx_clk6,
  input  logic         phy2_rx_clk7,
  input  logic [65:0]  phy2_rx_data0,
  input  logic [65:0]  phy2_rx_data1,
  input  logic [65:0]  phy2_rx_data2,
  input  logic [65:0]  phy2_rx_data3,
  input  logic [65:0]  phy2_rx_data4,
  input  logic [65:0]  phy2_rx_data5,
  input  logic [65:0]  phy2_rx_data6,
  input  logic [65:0]  phy2_rx_data7,
  input  logic         phy2_rx_rst_n,
  input  logic         phy2_tx_clk,
  input  logic         phy2_tx_rst_n,
  output logic [65:0]  phy2_tx_data0,
  output logic [65:0]  phy2_tx_data1,
  output logic [65:0]  phy2_tx_data2,
  output logic [65:0]  phy2_tx_data3,
  output logic [65:0]  phy2_tx_data4,
  output logic [65:0]  phy2_tx_data5,
  output logic [65:0]  phy2_tx_data6,
  output logic [65:0]  phy2_tx_data7,

  input  logic         phy3_rx_clk0,
  input  logic         phy3_rx_clk1,
  input  logic         phy3_rx_clk2,
  input  logic         phy3_rx_clk3,
  input  logic         phy3_rx_clk4,
  input  logic         phy3_rx_clk5,
  input  logic         phy3_rx_clk6,
  input  logic         phy3_rx_clk7,
  input  logic [65:0]  phy3_rx_data0,
  input  logic [65:0]  phy3_rx_data1,
  input  logic [65:0]  phy3_rx_data2,
  input  logic [65:0]  phy3_rx_data3,
  input  logic [65:0]  phy3_rx_data4,
  input  logic [65:0]  phy3_rx_data5,
  input  logic [65:0]  phy3_rx_data6,
  input  logic [65:0]  phy3_rx_data7,
  input  logic         phy3_rx_rst_n,
  input  logic         phy3_tx_clk,
  input  logic         phy3_tx_rst_n,
  output logic [65:0]  phy3_tx_data0,
  output logic [65:0]  phy3_tx_data1,
  output logic [65:0]  phy3_tx_data2,
  output logic [65:0]  phy3_tx_data3,
  output logic [65:0]  phy3_tx_data4,
  output logic [65:0]  phy3_tx_data5,
  output logic [65:0]  phy3_tx_data6,
  output logic [65:0]  phy3_tx_data7,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_hdr,
  input  logic [511:0] req_data,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [95:0]  rsp_hdr,
  output logic [511:0] rsp_data,

  output logic         fence_valid,
  output logic [7:0]   fence_domain,
  output logic         fence_error,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [143:0] scan_in,
  output logic [143:0] scan_out
);

  // core clock root
  logic clk;

  clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(clk)
  );

  // core reset: one synchroniser, then a tree of three register stages to
  // every unit of the top (root, region, unit) and three to the core logic of
  // every partition (root, the partition stage here and the register inside
  // the partition), so that all core logic enters and leaves reset on the
  // same edge; the stages are plain delays and every branch keeps this depth
  logic            core_reset_sync_n;
  logic            reset_root_n;
  logic            reset_centre_n;
  logic            reset_config_n;
  logic [3:0]      reset_region_n;
  logic [3:0]      link_reset_n;
  logic            reset_request;
  logic            reset_fence;
  logic [3:0]      reset_counter;
  logic            reset_config;
  logic [3:0]      reset_link;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_sync_n)
  );

  // root
  always_ff @(posedge clk) begin
    reset_root_n <= core_reset_sync_n;
  end

  // regions: the centre, the register port, each link's strip and each partition
  always_ff @(posedge clk) begin
    reset_centre_n <= reset_root_n;
    reset_config_n <= reset_root_n;
    reset_region_n <= {4{reset_root_n}};
    link_reset_n <= {4{reset_root_n}};
  end

  // units
  always_ff @(posedge clk) begin
    reset_request <= !reset_centre_n;
    reset_fence <= !reset_centre_n;
    reset_counter <= {4{!reset_centre_n}};
    reset_config <= !reset_config_n;
    reset_link <= ~reset_region_n;
  end

  // partition core ports
  logic [3:0]              partition_egress_valid;
  logic [1:0][95:0]        side_egress_hdr;
  logic [1:0][511:0]       side_egress_data;
  logic [3:0]              partition_credit_hdr;
  logic [3:0]              partition_credit_line;
  logic [3:0]              partition_credit_stage;
  logic [3:0]              partition_rsp_valid;
  logic [3:0][95:0]        partition_rsp_hdr;
  logic [3:0][255:0]       partition_rsp_data;
  logic [3:0]              partition_rsp_last;
  logic [3:0]              partition_rsp_credit;
  logic [3:0]              partition_cpl_valid;
  logic [3:0][7:0]         partition_cpl_domain;
  logic [3:0]              partition_ctl_enable;
  logic [3:0]              partition_ctl_link_reset;
  logic [3:0]              partition_ctl_crc_inject;
  logic [3:0][11:0]        partition_ctl_marker_interval;
  logic [3:0]              partition_sts_link_up;
  logic [3:0]              partition_sts_init;
  logic [3:0]              partition_sts_deskewed;
  logic [3:0][7:0]         partition_sts_epoch;
  logic [3:0][7:0]         partition_sts_lanes_locked;
  logic [3:0][4:0]         partition_sts_credits;
  logic [3:0][15:0]        partition_sts_crc_errors;
  logic [3:0][15:0]        partition_sts_link_downs;
  logic [3:0][15:0]        partition_sts_dropped;

  // request port, with a reset synchroniser of its own beside the fabric
  // pins: the pin's asynchronous assertion lowers req_ready at once
  logic         request_reset_sync_n;
  logic         head_valid;
  logic [95:0]  head_hdr;
  logic [511:0] head_data;
  logic [1:0]   head_link;
  logic         head_read;
  logic         head_write;
  logic         head_fence;
  logic         head_other;
  logic         accept;
  logic         clearing;

  reset_sync u_request_reset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(request_reset_sync_n)
  );

  request_port u_request_port (
    .clk(clk),
    .reset(reset_request),
    .reset_sync_n(request_reset_sync_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_hdr(req_hdr),
    .req_data(req_data),
    .hold(clearing),
    .accept(accept),
    .head_valid(head_valid),
    .head_hdr(head_hdr),
    .head_data(head_data),
    .head_link(head_link),
    .head_read(head_read),
    .head_write(head_write),
    .head_fence(head_fence),
    .head_other(head_other)
  );

  // issue
  logic [3:0]                  link_usable;
  logic [3:0]                  header_available;
  logic [3:0]                  line_available;
  logic [3:0]                  stage_available;
  logic [3:0]                  increment_full;
  logic [FENCE_SLOTS-1:0]      fence_slot_valid;
  logic [FENCE_SLOTS-1:0][7:0] fence_slot_domain;
  logic                        fence_entry_valid;
  logic [7:0]                  fence_entry_domain;
  logic                        fence_full;
  logic                        error_full;
  logic [3:0]                  send;
  logic [3:0]                  send_write;
  logic                        fence_push;
  logic                        error_push;

  request_issue u_request_issue (
    .head_valid(head_valid),
    .head_link(head_link),
    .head_domain(head_hdr[11:4]),
    .head_read(head_read),
    .head_write(head_write),
    .head_fence(head_fence),
    .head_other(head_other),
    .clearing(clearing),
    .link_usable(link_usable),
    .header_available(header_available),
    .line_available(line_available),
    .stage_available(stage_available),
    .increment_full(increment_full),
    .fence_slot_valid(fence_slot_valid),
    .fence_slot_domain(fence_slot_domain),
    .fence_entry_valid(fence_entry_valid),
    .fence_entry_domain(fence_entry_domain),
    .fence_full(fence_full),
    .error_full(error_full),
    .accept(accept),
    .send(send),
    .send_write(send_write),
    .fence_push(fence_push),
    .error_push(error_push)
  );

  // egress bus: one register at each quarter point
  egress_bus_side u_egress_west (
    .clk(clk),
    .reset(reset_request),
    .scan_en(scan_en),
    .send(send[1:0]),
    .hdr(head_hdr),
    .data(head_data),
    .egress_valid(partition_egress_valid[1:0]),
    .egress_hdr(side_egress_hdr[0]),
    .egress_data(side_egress_data[0])
  );

  egress_bus_side u_egress_east (
    .clk(clk),
    .reset(reset_request),
    .scan_en(scan_en),
    .send(send[3:2]),
    .hdr(head_hdr),
    .data(head_data),
    .egress_valid(partition_egress_valid[3:2]),
    .egress_hdr(side_egress_hdr[1]),
    .egress_data(side_egress_data[1])
  );

  // per-link registers at the quarter points
  logic [3:0]         beat_valid;
  logic [3:0][95:0]   beat_hdr;
  logic [3:0][255:0]  beat_data;
  logic [3:0]         beat_last;
  logic [3:0]         cpl_valid;
  logic [3:0][7:0]    cpl_domain;
  logic [3:0]         credit_hdr;
  logic [3:0]         credit_line;
  logic [3:0]         credit_stage;
  logic [3:0]         sts_link_up;
  logic [3:0]         sts_init;
  logic [3:0]         sts_deskewed;
  logic [3:0][7:0]    sts_epoch;
  logic [3:0][7:0]    sts_lanes_locked;
  logic [3:0][4:0]    sts_credits;
  logic [3:0][15:0]   sts_crc_errors;
  logic [3:0][15:0]   sts_link_downs;
  logic [3:0][15:0]   sts_dropped;
  logic [3:0]         rsp_credit;
  logic [3:0]         ctl_enable;
  logic [3:0]         ctl_link_reset;
  logic [3:0]         ctl_crc_inject;
  logic [11:0]        ctl_marker_interval;

  for (genvar n = 0; n < 4; n++) begin : g_link_stage
    top_link_stage u_stage (
      .clk(clk),
      .reset(reset_link[n]),
      .scan_en(scan_en),
      .link_rsp_valid(partition_rsp_valid[n]),
      .link_rsp_hdr(partition_rsp_hdr[n]),
      .link_rsp_data(partition_rsp_data[n]),
      .link_rsp_last(partition_rsp_last[n]),
      .beat_valid(beat_valid[n]),
      .beat_hdr(beat_hdr[n]),
      .beat_data(beat_data[n]),
      .beat_last(beat_last[n]),
      .link_cpl_valid(partition_cpl_valid[n]),
      .link_cpl_domain(partition_cpl_domain[n]),
      .cpl_valid(cpl_valid[n]),
      .cpl_domain(cpl_domain[n]),
      .link_credit_hdr(partition_credit_hdr[n]),
      .link_credit_line(partition_credit_line[n]),
      .link_credit_stage(partition_credit_stage[n]),
      .credit_hdr(credit_hdr[n]),
      .credit_line(credit_line[n]),
      .credit_stage(credit_stage[n]),
      .link_sts_link_up(partition_sts_link_up[n]),
      .link_sts_init(partition_sts_init[n]),
      .link_sts_deskewed(partition_sts_deskewed[n]),
      .link_sts_epoch(partition_sts_epoch[n]),
      .link_sts_lanes_locked(partition_sts_lanes_locked[n]),
      .link_sts_credits(partition_sts_credits[n]),
      .link_sts_crc_errors(partition_sts_crc_errors[n]),
      .link_sts_link_downs(partition_sts_link_downs[n]),
      .link_sts_dropped(partition_sts_dropped[n]),
      .sts_link_up(sts_link_up[n]),
      .sts_init(sts_init[n]),
      .sts_deskewed(sts_deskewed[n]),
      .sts_epoch(sts_epoch[n]),
      .sts_lanes_locked(sts_lanes_locked[n]),
      .sts_credits(sts_credits[n]),
      .sts_crc_errors(sts_crc_errors[n]),
      .sts_link_downs(sts_link_downs[n]),
      .sts_dropped(sts_dropped[n]),
      .rsp_credit(rsp_credit[n]),
      .ctl_enable(ctl_enable[n]),
      .ctl_link_reset(ctl_link_reset[n]),
      .ctl_crc_inject(ctl_crc_inject[n]),
      .ctl_marker_interval(ctl_marker_interval),
      .link_rsp_credit(partition_rsp_credit[n]),
      .link_ctl_enable(partition_ctl_enable[n]),
      .link_ctl_link_reset(partition_ctl_link_reset[n]),
      .link_ctl_crc_inject(partition_ctl_crc_inject[n]),
      .link_ctl_marker_interval(partition_ctl_marker_interval[n])
    );
  end

  // egress credits per link
  for (genvar n = 0; n < 4; n++) begin : g_credit
    egress_bus_credits #(
      .CREDITS(HDR_CREDITS)
    ) u_header (
      .clk(clk),
      .reset(reset_link[n]),
      .consume(send[n]),
      .give_back(credit_hdr[n]),
      .available(header_available[n])
    );

    egress_bus_credits #(
      .CREDITS(LINE_CREDITS)
    ) u_line (
      .clk(clk),
      .reset(reset_link[n]),
      .consume(send_write[n]),
      .give_back(credit_line[n]),
      .available(line_available[n])
    );

    egress_bus_credits #(
      .CREDITS(STAGE_CREDITS)
    ) u_stage (
      .clk(clk),
      .reset(reset_link[n]),
      .consume(send_write[n]),
      .give_back(credit_stage[n]),
      .available(stage_available[n])
    );
  end

  // link state as the top sees it, registered once more at the centre
  logic [3:0] link_up;

  top_pipe #(
    .WIDTH(4)
  ) u_link_up (
    .clk(clk),
    .reset(reset_request),
    .d(sts_link_up),
    .q(link_up)
  );

  // write counters and fences
  logic [3:0][31:0] outstanding;
  logic [3:0][31:0] stranded;
  logic [2:0]       fence_pending;

  counter_bank u_counter_bank (
    .clk(clk),
    .reset(reset_fence),
    .counter_reset(reset_counter),
    .scan_en(scan_en),
    .cpl_valid(cpl_valid),
    .cpl_domain(cpl_domain),
    .link_up(link_up),
    .write_push(send_write),
    .fence_push(fence_push),
    .request_domain(head_hdr[11:4]),
    .usable(link_usable),
    .clearing(clearing),
    .increment_full(increment_full),
    .fence_slot_valid(fence_slot_valid),
    .fence_slot_domain(fence_slot_domain),
    .fence_entry_valid(fence_entry_valid),
    .fence_entry_domain(fence_entry_domain),
    .fence_full(fence_full),
    .fence_pending(fence_pending),
    .outstanding(outstanding),
    .stranded(stranded),
    .fence_valid(fence_valid),
    .fence_domain(fence_domain),
    .fence_error(fence_error)
  );

  // error answers: the request header with opcode and status replaced, zero data
  logic [3:0]  error_opcode;
  logic [3:0]  error_status;
  logic [95:0] error_hdr;
  logic        error_valid;
  logic [95:0] error_head;
  logic        error_pop;

  assign error_opcode = head_write ? OP_WRITE_RSP : OP_READ_RSP;
  assign error_status = head_other ? STATUS_BAD_OPCODE : STATUS_LINK_DOWN;
  assign error_hdr = {head_hdr[95:32], error_status, head_hdr[27:4], error_opcode};

  response_error_queue u_error_queue (
    .clk(clk),
    .reset(reset_request),
    .scan_en(scan_en),
    .push(error_push),
    .push_hdr(error_hdr),
    .pop(error_pop),
    .head_valid(error_valid),
    .head_hdr(error_head),
    .full(error_full)
  );

  // responses: lines assembled per link, merged per side and at the centre
  logic [3:0]         line_valid;
  logic [3:0][95:0]   line_hdr;
  logic [3:0][511:0]  line_data;
  logic [3:0]         line_pop;

  for (genvar n = 0; n < 4; n++) begin : g_response
    response_link_buffer u_buffer (
      .clk(clk),
      .reset(reset_link[n]),
      .scan_en(scan_en),
      .beat_valid(beat_valid[n]),
      .beat_hdr(beat_hdr[n]),
      .beat_data(beat_data[n]),
      .beat_last(beat_last[n]),
      .line_valid(line_valid[n]),
      .line_hdr(line_hdr[n]),
      .line_data(line_data[n]),
      .pop(line_pop[n]),
      .rsp_credit(rsp_credit[n])
    );
  end

  response_merge u_response_merge (
    .clk(clk),
    .reset(reset_request),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_hdr(line_hdr),
    .line_data(line_data),
    .line_pop(line_pop),
    .error_valid(error_valid),
    .error_hdr(error_head),
    .error_pop(error_pop),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data)
  );

  // register port at the west end, registers at the centre, two stages each
  // way over the 450 um between them
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        access_valid_middle;
  logic        access_write_middle;
  logic [11:0] access_address_middle;
  logic [31:0] access_data_middle;
  logic        response_valid_middle;
  logic [31:0] response_data_middle;
  logic        access_valid_centre;
  logic        access_write_centre;
  logic [11:0] access_address_centre;
  logic [31:0] access_data_centre;
  logic        response_valid_centre;
  logic [31:0] response_data_centre;
  logic        response_valid;
  logic [31:0] response_data;

  cfg_port u_cfg_port (
    .clk(clk),
    .reset(reset_config),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .response_valid(response_valid),
    .response_data(response_data)
  );

  top_pipe #(
    .WIDTH(46)
  ) u_cfg_access_stage (
    .clk(clk),
    .reset(reset_config),
    .d({access_valid, access_write, access_address, access_data}),
    .q({access_valid_middle, access_write_middle, access_address_middle, access_data_middle})
  );

  top_pipe #(
    .WIDTH(46)
  ) u_cfg_access_middle (
    .clk(clk),
    .reset(reset_config),
    .d({access_valid_middle, access_write_middle, access_address_middle, access_data_middle}),
    .q({access_valid_centre, access_write_centre, access_address_centre, access_data_centre})
  );

  top_pipe #(
    .WIDTH(33)
  ) u_cfg_response_stage (
    .clk(clk),
    .reset(reset_config),
    .d({response_valid_centre, response_data_centre}),
    .q({response_valid_middle, response_data_middle})
  );

  top_pipe #(
    .WIDTH(33)
  ) u_cfg_response_middle (
    .clk(clk),
    .reset(reset_config),
    .d({response_valid_middle, response_data_middle}),
    .q({response_valid, response_data})
  );

  cfg_registers u_cfg_registers (
    .clk(clk),
    .reset(reset_config),
    .access_valid(access_valid_centre),
    .access_write(access_write_centre),
    .access_address(access_address_centre),
    .access_data(access_data_centre),
    .response_valid(response_valid_centre),
    .response_data(response_data_centre),
    .sts_link_up(sts_link_up),
    .sts_init(sts_init),
    .sts_deskewed(sts_deskewed),
    .sts_epoch(sts_epoch),
    .sts_lanes_locked(sts_lanes_locked),
    .sts_credits(sts_credits),
    .sts_crc_errors(sts_crc_errors),
    .sts_link_downs(sts_link_downs),
    .sts_dropped(sts_dropped),
    .stranded(stranded),
    .outstanding(outstanding),
    .fence_pending(fence_pending),
    .ctl_enable(ctl_enable),
    .ctl_link_reset(ctl_link_reset),
    .ctl_crc_inject(ctl_crc_inject),
    .ctl_marker_interval(ctl_marker_interval)
  );

  // link 0
  d2d_link u_link0 (    .rx_clk0(phy0_rx_clk0),
    .rx_clk1(phy0_rx_clk1),
    .rx_clk2(phy0_rx_clk2),
    .rx_clk3(phy0_rx_clk3),
    .rx_clk4(phy0_rx_clk4),
    .rx_clk5(phy0_rx_clk5),
    .rx_clk6(phy0_rx_clk6),
    .rx_clk7(phy0_rx_clk7),
    .rx_data0(phy0_rx_data0),
    .rx_data1(phy0_rx_data1),
    .rx_data2(phy0_rx_data2),
    .rx_data3(phy0_rx_data3),
    .rx_data4(phy0_rx_data4),
    .rx_data5(phy0_rx_data5),
    .rx_data6(phy0_rx_data6),
    .rx_data7(phy0_rx_data7),
    .rx_rst_n(phy0_rx_rst_n),
    .tx_clk(phy0_tx_clk),
    .tx_rst_n(phy0_tx_rst_n),
    .tx_data0(phy0_tx_data0),
    .tx_data1(phy0_tx_data1),
    .tx_data2(phy0_tx_data2),
    .tx_data3(phy0_tx_data3),
    .tx_data4(phy0_tx_data4),
    .tx_data5(phy0_tx_data5),
    .tx_data6(phy0_tx_data6),
    .tx_data7(phy0_tx_data7),
    .core_clk(clk),
    .core_rst_n(link_reset_n[0]),
    .egress_valid(partition_egress_valid[0]),
    .egress_hdr(side_egress_hdr[0]),
    .egress_data(side_egress_data[0]),
    .egress_credit_hdr(partition_credit_hdr[0]),
    .egress_credit_line(partition_credit_line[0]),
    .egress_credit_stage(partition_credit_stage[0]),
    .rsp_valid(partition_rsp_valid[0]),
    .rsp_hdr(partition_rsp_hdr[0]),
    .rsp_data(partition_rsp_data[0]),
    .rsp_last(partition_rsp_last[0]),
    .rsp_credit(partition_rsp_credit[0]),
    .cpl_valid(partition_cpl_valid[0]),
    .cpl_domain(partition_cpl_domain[0]),
    .ctl_enable(partition_ctl_enable[0]),
    .ctl_link_reset(partition_ctl_link_reset[0]),
    .ctl_crc_inject(partition_ctl_crc_inject[0]),
    .ctl_marker_interval(partition_ctl_marker_interval[0]),
    .sts_link_up(partition_sts_link_up[0]),
    .sts_init(partition_sts_init[0]),
    .sts_deskewed(partition_sts_deskewed[0]),
    .sts_epoch(partition_sts_epoch[0]),
    .sts_lanes_locked(partition_sts_lanes_locked[0]),
    .sts_credits(partition_sts_credits[0]),
    .sts_crc_errors(partition_sts_crc_errors[0]),
    .sts_link_downs(partition_sts_link_downs[0]),
    .sts_dropped(partition_sts_dropped[0]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:0]),
    .scan_out(scan_out[31:0])
  );

  // link 1
  d2d_link u_link1 (    .rx_clk0(phy1_rx_clk0),
    .rx_clk1(phy1_rx_clk1),
    .rx_clk2(phy1_rx_clk2),
    .rx_clk3(phy1_rx_clk3),
    .rx_clk4(phy1_rx_clk4),
    .rx_clk5(phy1_rx_clk5),
    .rx_clk6(phy1_rx_clk6),
    .rx_clk7(phy1_rx_clk7),
    .rx_data0(phy1_rx_data0),
    .rx_data1(phy1_rx_data1),
    .rx_data2(phy1_rx_data2),
    .rx_data3(phy1_rx_data3),
    .rx_data4(phy1_rx_data4),
    .rx_data5(phy1_rx_data5),
    .rx_data6(phy1_rx_data6),
    .rx_data7(phy1_rx_data7),
    .rx_rst_n(phy1_rx_rst_n),
    .tx_clk(phy1_tx_clk),
    .tx_rst_n(phy1_tx_rst_n),
    .tx_data0(phy1_tx_data0),
    .tx_data1(phy1_tx_data1),
    .tx_data2(phy1_tx_data2),
    .tx_data3(phy1_tx_data3),
    .tx_data4(phy1_tx_data4),
    .tx_data5(phy1_tx_data5),
    .tx_data6(phy1_tx_data6),
    .tx_data7(phy1_tx_data7),
    .core_clk(clk),
    .core_rst_n(link_reset_n[1]),
    .egress_valid(partition_egress_valid[1]),
    .egress_hdr(side_egress_hdr[0]),
    .egress_data(side_egress_data[0]),
    .egress_credit_hdr(partition_credit_hdr[1]),
    .egress_credit_line(partition_credit_line[1]),
    .egress_credit_stage(partition_credit_stage[1]),
    .rsp_valid(partition_rsp_valid[1]),
    .rsp_hdr(partition_rsp_hdr[1]),
    .rsp_data(partition_rsp_data[1]),
    .rsp_last(partition_rsp_last[1]),
    .rsp_credit(partition_rsp_credit[1]),
    .cpl_valid(partition_cpl_valid[1]),
    .cpl_domain(partition_cpl_domain[1]),
    .ctl_enable(partition_ctl_enable[1]),
    .ctl_link_reset(partition_ctl_link_reset[1]),
    .ctl_crc_inject(partition_ctl_crc_inject[1]),
    .ctl_marker_interval(partition_ctl_marker_interval[1]),
    .sts_link_up(partition_sts_link_up[1]),
    .sts_init(partition_sts_init[1]),
    .sts_deskewed(partition_sts_deskewed[1]),
    .sts_epoch(partition_sts_epoch[1]),
    .sts_lanes_locked(partition_sts_lanes_locked[1]),
    .sts_credits(partition_sts_credits[1]),
    .sts_crc_errors(partition_sts_crc_errors[1]),
    .sts_link_downs(partition_sts_link_downs[1]),
    .sts_dropped(partition_sts_dropped[1]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[63:32]),
    .scan_out(scan_out[63:32])
  );

  // link 2
  d2d_link u_link2 (    .rx_clk0(phy2_rx_clk0),
    .rx_clk1(phy2_rx_clk1),
    .rx_clk2(phy2_rx_clk2),
    .rx_clk3(phy2_rx_clk3),
    .rx_clk4(phy2_rx_clk4),
    .rx_clk5(phy2_rx_clk5),
    .rx_clk6(phy2_rx_clk6),
    .rx_clk7(phy2_rx_clk7),
    .rx_data0(phy2_rx_data0),
    .rx_data1(phy2_rx_data1),
    .rx_data2(phy2_rx_data2),
    .rx_data3(phy2_rx_data3),
    .rx_data4(phy2_rx_data4),
    .rx_data5(phy2_rx_data5),
    .rx_data6(phy2_rx_data6),
    .rx_data7(phy2_rx_data7),
    .rx_rst_n(phy2_rx_rst_n),
    .tx_clk(phy2_tx_clk),
    .tx_rst_n(phy2_tx_rst_n),
    .tx_data0(phy2_tx_data0),
    .tx_data1(phy2_tx_data1),
    .tx_data2(phy2_tx_data2),
    .tx_data3(phy2_tx_data3),
    .tx_data4(phy2_tx_data4),
    .tx_data5(phy2_tx_data5),
    .tx_data6(phy2_tx_data6),
    .tx_data7(phy2_tx_data7),
    .core_clk(clk),
    .core_rst_n(link_reset_n[2]),
    .egress_valid(partition_egress_valid[2]),
    .egress_hdr(side_egress_hdr[1]),
    .egress_data(side_egress_data[1]),
    .egress_credit_hdr(partition_credit_hdr[2]),
    .egress_credit_line(partition_credit_line[2]),
    .egress_credit_stage(partition_credit_stage[2]),
    .rsp_valid(partition_rsp_valid[2]),
    .rsp_hdr(partition_rsp_hdr[2]),
    .rsp_data(partition_rsp_data[2]),
    .rsp_last(partition_rsp_last[2]),
    .rsp_credit(partition_rsp_credit[2]),
    .cpl_valid(partition_cpl_valid[2]),
    .cpl_domain(partition_cpl_domain[2]),
    .ctl_enable(partition_ctl_enable[2]),
    .ctl_link_reset(partition_ctl_link_reset[2]),
    .ctl_crc_inject(partition_ctl_crc_inject[2]),
    .ctl_marker_interval(partition_ctl_marker_interval[2]),
    .sts_link_up(partition_sts_link_up[2]),
    .sts_init(partition_sts_init[2]),
    .sts_deskewed(partition_sts_deskewed[2]),
    .sts_epoch(partition_sts_epoch[2]),
    .sts_lanes_locked(partition_sts_lanes_locked[2]),
    .sts_credits(partition_sts_credits[2]),
    .sts_crc_errors(partition_sts_crc_errors[2]),
    .sts_link_downs(partition_sts_link_downs[2]),
    .sts_dropped(partition_sts_dropped[2]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[95:64]),
    .scan_out(scan_out[95:64])
  );

  // link 3
  d2d_link u_link3 (    .rx_clk0(phy3_rx_clk0),
    .rx_clk1(phy3_rx_clk1),
    .rx_clk2(phy3_rx_clk2),
    .rx_clk3(phy3_rx_clk3),
    .rx_clk4(phy3_rx_clk4),
    .rx_clk5(phy3_rx_clk5),
    .rx_clk6(phy3_rx_clk6),
    .rx_clk7(phy3_rx_clk7),
    .rx_data0(phy3_rx_data0),
    .rx_data1(phy3_rx_data1),
    .rx_data2(phy3_rx_data2),
    .rx_data3(phy3_rx_data3),
    .rx_data4(phy3_rx_data4),
    .rx_data5(phy3_rx_data5),
    .rx_data6(phy3_rx_data6),
    .rx_data7(phy3_rx_data7),
    .rx_rst_n(phy3_rx_rst_n),
    .tx_clk(phy3_tx_clk),
    .tx_rst_n(phy3_tx_rst_n),
    .tx_data0(phy3_tx_data0),
    .tx_data1(phy3_tx_data1),
    .tx_data2(phy3_tx_data2),
    .tx_data3(phy3_tx_data3),
    .tx_data4(phy3_tx_data4),
    .tx_data5(phy3_tx_data5),
    .tx_data6(phy3_tx_data6),
    .tx_data7(phy3_tx_data7),
    .core_clk(clk),
    .core_rst_n(link_reset_n[3]),
    .egress_valid(partition_egress_valid[3]),
    .egress_hdr(side_egress_hdr[1]),
    .egress_data(side_egress_data[1]),
    .egress_credit_hdr(partition_credit_hdr[3]),
    .egress_credit_line(partition_credit_line[3]),
    .egress_credit_stage(partition_credit_stage[3]),
    .rsp_valid(partition_rsp_valid[3]),
    .rsp_hdr(partition_rsp_hdr[3]),
    .rsp_data(partition_rsp_data[3]),
    .rsp_last(partition_rsp_last[3]),
    .rsp_credit(partition_rsp_credit[3]),
    .cpl_valid(partition_cpl_valid[3]),
    .cpl_domain(partition_cpl_domain[3]),
    .ctl_enable(partition_ctl_enable[3]),
    .ctl_link_reset(partition_ctl_link_reset[3]),
    .ctl_crc_inject(partition_ctl_crc_inject[3]),
    .ctl_marker_interval(partition_ctl_marker_interval[3]),
    .sts_link_up(partition_sts_link_up[3]),
    .sts_init(partition_sts_init[3]),
    .sts_deskewed(partition_sts_deskewed[3]),
    .sts_epoch(partition_sts_epoch[3]),
    .sts_lanes_locked(partition_sts_lanes_locked[3]),
    .sts_credits(partition_sts_credits[3]),
    .sts_crc_errors(partition_sts_crc_errors[3]),
    .sts_link_downs(partition_sts_link_downs[3]),
    .sts_dropped(partition_sts_dropped[3]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[127:96]),
    .scan_out(scan_out[127:96])
  );

  // the top's own chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[143:128];
  assign scan_out[143:128] = '0;

endmodule
