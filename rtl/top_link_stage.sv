module top_link_stage
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         link_rsp_valid,
  input  logic [95:0]  link_rsp_hdr,
  input  logic [255:0] link_rsp_data,
  input  logic         link_rsp_last,
  output logic         beat_valid,
  output logic [95:0]  beat_hdr,
  output logic [255:0] beat_data,
  output logic         beat_last,

  input  logic         link_cpl_valid,
  input  logic [7:0]   link_cpl_domain,
  output logic         cpl_valid,
  output logic [7:0]   cpl_domain,

  input  logic         link_credit_hdr,
  input  logic         link_credit_line,
  input  logic         link_credit_stage,
  output logic         credit_hdr,
  output logic         credit_line,
  output logic         credit_stage,

  input  logic         link_sts_link_up,
  input  logic         link_sts_init,
  input  logic         link_sts_deskewed,
  input  logic [7:0]   link_sts_epoch,
  input  logic [7:0]   link_sts_lanes_locked,
  input  logic [4:0]   link_sts_credits,
  input  logic [15:0]  link_sts_crc_errors,
  input  logic [15:0]  link_sts_link_downs,
  input  logic [15:0]  link_sts_dropped,
  output logic         sts_link_up,
  output logic         sts_init,
  output logic         sts_deskewed,
  output logic [7:0]   sts_epoch,
  output logic [7:0]   sts_lanes_locked,
  output logic [4:0]   sts_credits,
  output logic [15:0]  sts_crc_errors,
  output logic [15:0]  sts_link_downs,
  output logic [15:0]  sts_dropped,

  input  logic         rsp_credit,
  input  logic         ctl_enable,
  input  logic         ctl_link_reset,
  input  logic         ctl_crc_inject,
  input  logic [11:0]  ctl_marker_interval,
  output logic         link_rsp_credit,
  output logic         link_ctl_enable,
  output logic         link_ctl_link_reset,
  output logic         link_ctl_crc_inject,
  output logic [11:0]  link_ctl_marker_interval
);

  // from the partition; the beat stays until the next one arrives, which the
  // response credits allow only once it has moved on
  top_pipe #(
    .WIDTH(13)
  ) u_control_in (
    .clk(clk),
    .reset(reset),
    .d({link_rsp_valid, link_cpl_valid, link_cpl_domain,
        link_credit_hdr, link_credit_line, link_credit_stage}),
    .q({beat_valid, cpl_valid, cpl_domain,
        credit_hdr, credit_line, credit_stage})
  );

  top_data_register #(
    .WIDTH(353)
  ) u_beat (
    .clk(clk),
    .scan_en(scan_en),
    .load(link_rsp_valid),
    .d({link_rsp_last, link_rsp_hdr, link_rsp_data}),
    .q({beat_last, beat_hdr, beat_data})
  );

  top_pipe #(
    .WIDTH(72)
  ) u_status (
    .clk(clk),
    .reset(reset),
    .d({link_sts_link_up, link_sts_init, link_sts_deskewed, link_sts_epoch, link_sts_lanes_locked,
        link_sts_credits, link_sts_crc_errors, link_sts_link_downs, link_sts_dropped}),
    .q({sts_link_up, sts_init, sts_deskewed, sts_epoch, sts_lanes_locked,
        sts_credits, sts_crc_errors, sts_link_downs, sts_dropped})
  );

  // to the partition
  // enable and marker interval leave reset at their register values
  top_pipe #(
    .WIDTH(16),
    .RESET_VALUE({1'b0, 1'b1, 1'b0, 1'b0, 12'(MARKER_INTERVAL_RESET)})
  ) u_control_out (
    .clk(clk),
    .reset(reset),
    .d({rsp_credit, ctl_enable, ctl_link_reset, ctl_crc_inject, ctl_marker_interval}),
    .q({link_rsp_credit, link_ctl_enable, link_ctl_link_reset, link_ctl_crc_inject, link_ctl_marker_interval})
  );

endmodule
