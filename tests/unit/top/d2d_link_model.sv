// stand-in for the partition, core side only: it takes requests from the
// egress bus, returns credits, answers reads after a fixed delay, completes
// writes, and answers with errors while the bench holds it down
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
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int SERVICE_INTERVAL = 4;
  localparam int ROUND_TRIP = 30;

  typedef struct {
    logic [95:0]  hdr;
    logic [511:0] data;
    int           due;
    int           downs;
  } request_t;

  assign tx_data0 = '0;
  assign tx_data1 = '0;
  assign tx_data2 = '0;
  assign tx_data3 = '0;
  assign tx_data4 = '0;
  assign tx_data5 = '0;
  assign tx_data6 = '0;
  assign tx_data7 = '0;
  assign scan_out = '0;
  assign sts_init = 1'b0;
  assign sts_deskewed = sts_link_up;
  assign sts_lanes_locked = 8'hFF;
  assign sts_credits = 5'd16;
  assign sts_crc_errors = 16'd7;
  assign sts_dropped = 16'd3;

  // the bench drives these through hierarchical names
  logic up_request = 1'b1;
  int   link_downs = 0;
  int   ctl_link_reset_pulses = 0;
  int   ctl_crc_inject_pulses = 0;
  logic ctl_enable_seen;
  logic [11:0] ctl_marker_seen;

  logic         in_valid;
  logic [95:0]  in_hdr;
  logic [511:0] in_data;
  logic         in_credit;
  request_t     header_queue [$];
  request_t     reads [$];
  request_t     writes [$];
  logic [95:0]  answers [$];
  logic [511:0] answer_data [$];
  int           line_returns [$];
  int           stage_returns [$];
  int           response_credits;
  int           cycle;
  int           next_service;
  logic         second_beat;
  logic [95:0]  beat_hdr;
  logic [511:0] beat_line;

  function automatic logic [511:0] read_line(input logic [95:0] hdr);
    logic [511:0] line;
    for (int k = 0; k < 8; k++) begin
      line[64*k +: 64] = {hdr[89:32], 6'(k)} ^ {16'(k + 1), hdr[27:12], 32'hA5A5_5A5A};
    end
    return line;
  endfunction

  always @(posedge core_clk) begin
    in_valid <= egress_valid;
    in_hdr <= egress_hdr;
    in_data <= egress_data;
    in_credit <= rsp_credit;
    ctl_enable_seen <= ctl_enable;
    ctl_marker_seen <= ctl_marker_interval;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      header_queue.delete();
      reads.delete();
      writes.delete();
      answers.delete();
      answer_data.delete();
      line_returns.delete();
      stage_returns.delete();
      response_credits = RSP_CREDITS;
      ctl_link_reset_pulses = 0;
      ctl_crc_inject_pulses = 0;
      link_downs = 0;
      cycle = 0;
      next_service = 0;
      second_beat = 1'b0;
      egress_credit_hdr <= 1'b0;
      egress_credit_line <= 1'b0;
      egress_credit_stage <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      cpl_valid <= 1'b0;
      sts_link_up <= 1'b0;
      sts_epoch <= 8'd0;
      sts_link_downs <= 16'd0;
    end else begin
      cycle++;
      egress_credit_hdr <= 1'b0;
      egress_credit_line <= 1'b0;
      egress_credit_stage <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      cpl_valid <= 1'b0;

      if (ctl_link_reset) begin
        ctl_link_reset_pulses++;
      end
      if (ctl_crc_inject) begin
        ctl_crc_inject_pulses++;
      end

      // link state: up a while after reset, and whatever the bench asks after
      if (sts_link_up && !up_request) begin
        sts_link_up <= 1'b0;
        sts_link_downs <= sts_link_downs + 16'd1;
        link_downs++;
        // reads in flight are answered with errors, writes in flight are lost
        foreach (reads[i]) begin
          answers.push_back({reads[i].hdr[95:32], STATUS_LINK_DOWN, reads[i].hdr[27:4], OP_READ_RSP});
          answer_data.push_back('0);
        end
        reads.delete();
        writes.delete();
      end else if (!sts_link_up && up_request && cycle > 20) begin
        sts_link_up <= 1'b1;
        sts_epoch <= sts_epoch + 8'd1;
      end

      if (in_credit) begin
        response_credits++;
      end

      if (in_valid) begin
        header_queue.push_back('{hdr: in_hdr, data: in_data, due: 0, downs: link_downs});
        if (in_hdr[3:0] == OP_WRITE) begin
          stage_returns.push_back(cycle + 2);
        end
      end

      // one header a service interval, as a link would take them
      if (cycle >= next_service && header_queue.size() != 0) begin
        request_t request;
        request = header_queue.pop_front();
        next_service = cycle + SERVICE_INTERVAL;
        egress_credit_hdr <= 1'b1;
        if (request.hdr[3:0] == OP_WRITE) begin
          line_returns.push_back(cycle + 3);
        end
        // a request queued before the link last went down is answered with an
        // error, as a partition answers its whole header queue at link down
        if (!sts_link_up || request.downs != link_downs) begin
          if (request.hdr[3:0] == OP_WRITE) begin
            answers.push_back({request.hdr[95:32], STATUS_LINK_DOWN, request.hdr[27:4], OP_WRITE_RSP});
          end else begin
            answers.push_back({request.hdr[95:32], STATUS_LINK_DOWN, request.hdr[27:4], OP_READ_RSP});
          end
          answer_data.push_back('0);
        end else if (request.hdr[3:0] == OP_WRITE) begin
          request.due = cycle + ROUND_TRIP;
          writes.push_back(request);
        end else begin
          request.due = cycle + ROUND_TRIP;
          reads.push_back(request);
        end
      end

      if (stage_returns.size() != 0 && stage_returns[0] <= cycle) begin
        void'(stage_returns.pop_front());
        egress_credit_stage <= 1'b1;
      end
      if (line_returns.size() != 0 && line_returns[0] <= cycle) begin
        void'(line_returns.pop_front());
        egress_credit_line <= 1'b1;
      end

      // completions and read data of the current epoch
      if (sts_link_up && writes.size() != 0 && writes[0].due <= cycle) begin
        request_t write;
        write = writes.pop_front();
        cpl_valid <= 1'b1;
        cpl_domain <= write.hdr[11:4];
      end
      if (reads.size() != 0 && reads[0].due <= cycle) begin
        request_t read;
        read = reads.pop_front();
        answers.push_back({read.hdr[95:32], STATUS_GOOD, read.hdr[27:4], OP_READ_RSP});
        answer_data.push_back(read_line(read.hdr));
      end

      // two beats a response, each against a response credit
      if (second_beat) begin
        if (response_credits > 0) begin
          response_credits--;
          rsp_valid <= 1'b1;
          rsp_last <= 1'b1;
          rsp_hdr <= beat_hdr;
          rsp_data <= beat_line[511:256];
          second_beat = 1'b0;
        end
      end else if (answers.size() != 0 && response_credits > 0) begin
        beat_hdr = answers.pop_front();
        beat_line = answer_data.pop_front();
        response_credits--;
        rsp_valid <= 1'b1;
        rsp_hdr <= beat_hdr;
        rsp_data <= beat_line[255:0];
        second_beat = 1'b1;
      end
    end
  end

  logic unused_inputs;

  assign unused_inputs = ^{rx_clk0, rx_clk1, rx_clk2, rx_clk3, rx_clk4, rx_clk5, rx_clk6, rx_clk7,
                           rx_data0, rx_data1, rx_data2, rx_data3, rx_data4, rx_data5, rx_data6, rx_data7,
                           rx_rst_n, tx_clk, tx_rst_n, scan_clk, scan_en, test_mode, scan_in};

endmodule
