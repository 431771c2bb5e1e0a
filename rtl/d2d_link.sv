module d2d_link
  import d2d_pkg::*;
(
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_clk4,
  input  logic        rx_clk5,
  input  logic        rx_clk6,
  input  logic        rx_clk7,
  input  logic [65:0] rx_data0,
  input  logic [65:0] rx_data1,
  input  logic [65:0] rx_data2,
  input  logic [65:0] rx_data3,
  input  logic [65:0] rx_data4,
  input  logic [65:0] rx_data5,
  input  logic [65:0] rx_data6,
  input  logic [65:0] rx_data7,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [65:0] tx_data0,
  output logic [65:0] tx_data1,
  output logic [65:0] tx_data2,
  output logic [65:0] tx_data3,
  output logic [65:0] tx_data4,
  output logic [65:0] tx_data5,
  output logic [65:0] tx_data6,
  output logic [65:0] tx_data7,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         egress_valid,
  input  logic [95:0]  egress_hdr,
  input  logic [511:0] egress_data,
  output logic         egress_credit_hdr,
  output logic         egress_credit_line,
  output logic         egress_credit_stage,

  output logic         rsp_valid,
  output logic [95:0]  rsp_hdr,
  output logic [255:0] rsp_data,
  output logic         rsp_last,
  input  logic         rsp_credit,

  output logic         cpl_valid,
  output logic [7:0]   cpl_domain,

  input  logic         ctl_enable,
  input  logic         ctl_link_reset,
  input  logic         ctl_crc_inject,
  input  logic [11:0]  ctl_marker_interval,
  output logic         sts_link_up,
  output logic         sts_init,
  output logic         sts_deskewed,
  output logic [7:0]   sts_epoch,
  output logic [7:0]   sts_lanes_locked,
  output logic [4:0]   sts_credits,
  output logic [15:0]  sts_crc_errors,
  output logic [15:0]  sts_link_downs,
  output logic [15:0]  sts_dropped,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  scan_out
);

  // clock roots
  logic       core_clock;
  logic       tx_clock;
  logic [7:0] rx_clock_pins;
  logic [7:0] lane_clock;

  assign rx_clock_pins = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  clock_mux u_core_clock_mux (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(core_clock)
  );

  clock_mux u_tx_clock_mux (
    .func_clk(tx_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk(tx_clock)
  );

  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    clock_mux u_lane_clock_mux (
      .func_clk(rx_clock_pins[k]),
      .scan_clk(scan_clk),
      .test_mode(test_mode),
      .clk(lane_clock[k])
    );
  end

  // resets
  logic       core_reset;
  logic [7:0] lane_reset_n;
  logic [7:0] lane_reset;
  logic       rx_core_sync_n;
  logic       rx_core_reset;
  logic       tx_reset_n;
  logic       tx_reset;
  logic       fifo_core_sync_n;
  logic       fifo_core_reset;

  // core_rst_n arrives synchronous to core_clk
  always_ff @(posedge core_clock) begin
    core_reset <= !core_rst_n;
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane_reset
    reset_sync u_lane_reset_sync (
      .clk(lane_clock[k]),
      .rst_n(rx_rst_n && !core_reset),
      .test_mode(test_mode),
      .sync_rst_n(lane_reset_n[k])
    );
  end

  assign lane_reset = ~lane_reset_n;

  reset_sync u_rx_core_reset_sync (
    .clk(core_clock),
    .rst_n(rx_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rx_core_sync_n)
  );

  reset_sync u_tx_reset_sync (
    .clk(tx_clock),
    .rst_n(tx_rst_n && !core_reset),
    .test_mode(test_mode),
    .sync_rst_n(tx_reset_n)
  );

  assign tx_reset = !tx_reset_n;

  reset_sync u_fifo_core_reset_sync (
    .clk(core_clock),
    .rst_n(tx_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(fifo_core_sync_n)
  );

  always_ff @(posedge core_clock) begin
    rx_core_reset <= core_reset || !rx_core_sync_n;
    fifo_core_reset <= core_reset || !fifo_core_sync_n;
  end

  // input registers
  logic         egress_valid_in;
  logic [95:0]  egress_hdr_in;
  logic [511:0] egress_data_in;
  logic         rsp_credit_in;
  logic         enable_in;
  logic         link_reset_in;
  logic         crc_inject_in;
  logic [11:0]  marker_interval_in;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      egress_valid_in <= 1'b0;
      egress_hdr_in <= '0;
      egress_data_in <= '0;
      rsp_credit_in <= 1'b0;
      enable_in <= 1'b0;
      link_reset_in <= 1'b0;
      crc_inject_in <= 1'b0;
      marker_interval_in <= 12'(MARKER_INTERVAL_RESET);
    end else begin
      egress_valid_in <= egress_valid;
      egress_hdr_in <= egress_hdr;
      egress_data_in <= egress_data;
      rsp_credit_in <= rsp_credit;
      enable_in <= ctl_enable;
      link_reset_in <= ctl_link_reset;
      crc_inject_in <= ctl_crc_inject;
      marker_interval_in <= ctl_marker_interval;
    end
  end

  // receive lanes and deskew
  logic         flit_valid;
  logic [7:0]   flit_control;
  logic [511:0] flit_data;
  logic         flit_ready;
  logic         deskewed;
  logic [7:0]   lanes_locked;
  logic         lane_fault;

  rx_path u_rx_path (
    .core_clk(core_clock),
    .core_reset(rx_core_reset),
    .lane_clk(lane_clock),
    .lane_reset(lane_reset),
    .scan_en(scan_en),
    .lane_data({rx_data7, rx_data6, rx_data5, rx_data4, rx_data3, rx_data2, rx_data1, rx_data0}),
    .marker_interval(marker_interval_in),
    .flit_valid(flit_valid),
    .flit_control(flit_control),
    .flit_data(flit_data),
    .flit_ready(flit_ready),
    .deskewed(deskewed),
    .lanes_locked(lanes_locked),
    .lane_fault(lane_fault)
  );

  // link state
  logic        link_up;
  logic        link_init;
  logic [7:0]  link_epoch;
  logic [7:0]  proposal;
  logic        proposal_ack;
  logic        init_sent;
  logic        init_sent_ack;
  logic        init_received;
  logic [7:0]  init_epoch;
  logic        init_ack;
  logic        flit_error;
  logic        init_restart;
  logic [1:0]  stale_slots;
  logic [15:0] crc_errors;
  logic [15:0] link_downs;
  logic [15:0] dropped;

  link_ctrl u_link_ctrl (
    .clk(core_clock),
    .reset(core_reset),
    .ctl_enable(enable_in),
    .ctl_link_reset(link_reset_in),
    .deskewed(deskewed),
    .lanes_locked(lanes_locked),
    .lane_fault(lane_fault),
    .lane_reset(rx_core_reset),
    .tx_reset(fifo_core_reset),
    .flit_error(flit_error),
    .init_restart(init_restart),
    .init_received(init_received),
    .init_epoch(init_epoch),
    .init_ack(init_ack),
    .init_sent(init_sent),
    .init_sent_ack(init_sent_ack),
    .stale_slots(stale_slots),
    .link_up(link_up),
    .link_init(link_init),
    .link_epoch(link_epoch),
    .proposal(proposal),
    .proposal_ack(proposal_ack),
    // verilator lint_off PINCONNECTEMPTY
    .link_down_event(),
    // verilator lint_on PINCONNECTEMPTY
    .crc_errors(crc_errors),
    .link_downs(link_downs),
    .dropped(dropped)
  );

  // flit decoder
  logic                credit_count_valid;
  logic [7:0]          credit_count;
  logic [7:0]          slots_read;
  logic                cpl_valid_core;
  logic [7:0]          cpl_domain_core;
  logic [READ_IDS-1:0] known_ids;
  logic [2:0]          claim_valid;
  logic [14:0]         claim_id;
  logic                commit;
  logic                flush;
  logic                lookup_valid;
  logic [4:0]          lookup_id;
  logic [95:0]         lookup_hdr;
  logic                free_valid;
  logic [4:0]          free_id;
  logic                decode_valid;
  logic [95:0]         decode_hdr;
  logic [255:0]        decode_data;
  logic                decode_take;

  rx_decode u_rx_decode (
    .clk(core_clock),
    .reset(core_reset),
    .scan_en(scan_en),
    .flit_valid(flit_valid),
    .flit_control(flit_control),
    .flit_data(flit_data),
    .flit_ready(flit_ready),
    .link_up(link_up),
    .link_init(link_init),
    .link_epoch(link_epoch),
    .proposal(proposal),
    .init_received(init_received),
    .init_epoch(init_epoch),
    .init_ack(init_ack),
    .flit_error(flit_error),
    .init_restart(init_restart),
    .stale_slots(stale_slots),
    .credit_count_valid(credit_count_valid),
    .credit_count(credit_count),
    .slots_read(slots_read),
    .cpl_valid(cpl_valid_core),
    .cpl_domain(cpl_domain_core),
    .known_ids(known_ids),
    .claim_valid(claim_valid),
    .claim_id(claim_id),
    .commit(commit),
    .flush(flush),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id),
    .lookup_hdr(lookup_hdr),
    .free_valid(free_valid),
    .free_id(free_id),
    .rsp_valid(decode_valid),
    .rsp_hdr(decode_hdr),
    .rsp_data(decode_data),
    .rsp_take(decode_take)
  );

  // read table
  logic        alloc_valid;
  logic [95:0] alloc_hdr;
  logic        alloc_ready;
  logic [4:0]  alloc_id;
  logic        table_answer_valid;
  logic [95:0] table_answer_hdr;
  logic        table_answer_ready;

  read_table u_read_table (
    .clk(core_clock),
    .reset(core_reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .alloc_valid(alloc_valid),
    .alloc_hdr(alloc_hdr),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .claim_valid(claim_valid),
    .claim_id(claim_id),
    .commit(commit),
    .flush(flush),
    .known_ids(known_ids),
    .lookup_valid(lookup_valid),
    .lookup_id(lookup_id),
    .lookup_hdr(lookup_hdr),
    .free_valid(free_valid),
    .free_id(free_id),
    .answer_valid(table_answer_valid),
    .answer_hdr(table_answer_hdr),
    .answer_ready(table_answer_ready)
  );

  // transmit side
  logic        egress_credit_hdr_core;
  logic        egress_credit_line_core;
  logic        egress_credit_stage_core;
  logic        egress_answer_valid;
  logic [95:0] egress_answer_hdr;
  logic        egress_answer_ready;
  logic [4:0]  credits_held;
  logic [527:0] tx_data;

  tx_path u_tx_path (
    .core_clk(core_clock),
    .core_reset(core_reset),
    .tx_clk(tx_clock),
    .tx_reset(tx_reset),
    .fifo_core_reset(fifo_core_reset),
    .scan_en(scan_en),
    .egress_valid(egress_valid_in),
    .egress_hdr(egress_hdr_in),
    .egress_data(egress_data_in),
    .egress_credit_hdr(egress_credit_hdr_core),
    .egress_credit_line(egress_credit_line_core),
    .egress_credit_stage(egress_credit_stage_core),
    .link_up(link_up),
    .link_init(link_init),
    .link_epoch(link_epoch),
    .proposal(proposal),
    .proposal_ack(proposal_ack),
    .init_sent(init_sent),
    .init_sent_ack(init_sent_ack),
    .credit_count_valid(credit_count_valid),
    .credit_count(credit_count),
    .slots_read(slots_read),
    .alloc_valid(alloc_valid),
    .alloc_hdr(alloc_hdr),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .answer_valid(egress_answer_valid),
    .answer_hdr(egress_answer_hdr),
    .answer_ready(egress_answer_ready),
    .marker_interval(marker_interval_in),
    .crc_inject(crc_inject_in),
    .credits_held(credits_held),
    .tx_data(tx_data)
  );

  assign tx_data0 = tx_data[65:0];
  assign tx_data1 = tx_data[131:66];
  assign tx_data2 = tx_data[197:132];
  assign tx_data3 = tx_data[263:198];
  assign tx_data4 = tx_data[329:264];
  assign tx_data5 = tx_data[395:330];
  assign tx_data6 = tx_data[461:396];
  assign tx_data7 = tx_data[527:462];

  // responses; the mux output flops drive the rsp ports
  rsp_mux u_rsp_mux (
    .clk(core_clock),
    .reset(core_reset),
    .decode_valid(decode_valid),
    .decode_hdr(decode_hdr),
    .decode_data(decode_data),
    .decode_take(decode_take),
    .table_valid(table_answer_valid),
    .table_hdr(table_answer_hdr),
    .table_ready(table_answer_ready),
    .egress_valid(egress_answer_valid),
    .egress_hdr(egress_answer_hdr),
    .egress_ready(egress_answer_ready),
    .rsp_credit(rsp_credit_in),
    .rsp_valid(rsp_valid),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last)
  );

  // output registers; sts_link_up and cpl_valid take one stage each
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      egress_credit_hdr <= 1'b0;
      egress_credit_line <= 1'b0;
      egress_credit_stage <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_domain <= '0;
      sts_link_up <= 1'b0;
      sts_init <= 1'b0;
      sts_deskewed <= 1'b0;
      sts_epoch <= '0;
      sts_lanes_locked <= '0;
      sts_credits <= '0;
      sts_crc_errors <= '0;
      sts_link_downs <= '0;
      sts_dropped <= '0;
    end else begin
      egress_credit_hdr <= egress_credit_hdr_core;
      egress_credit_line <= egress_credit_line_core;
      egress_credit_stage <= egress_credit_stage_core;
      cpl_valid <= cpl_valid_core;
      cpl_domain <= cpl_domain_core;
      sts_link_up <= link_up;
      sts_init <= link_init;
      sts_deskewed <= deskewed;
      sts_epoch <= link_epoch;
      sts_lanes_locked <= lanes_locked;
      sts_credits <= credits_held;
      sts_crc_errors <= crc_errors;
      sts_link_downs <= link_downs;
      sts_dropped <= dropped;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
