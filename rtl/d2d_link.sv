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

  assign scan_out = '0;

endmodule
