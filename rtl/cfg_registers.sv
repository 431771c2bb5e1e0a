module cfg_registers
  import d2d_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [11:0]       access_address,
  input  logic [31:0]       access_data,
  output logic              response_valid,
  output logic [31:0]       response_data,

  input  logic [3:0]        sts_link_up,
  input  logic [3:0]        sts_init,
  input  logic [3:0]        sts_deskewed,
  input  logic [3:0][7:0]   sts_epoch,
  input  logic [3:0][7:0]   sts_lanes_locked,
  input  logic [3:0][4:0]   sts_credits,
  input  logic [3:0][15:0]  sts_crc_errors,
  input  logic [3:0][15:0]  sts_link_downs,
  input  logic [3:0][15:0]  sts_dropped,
  input  logic [3:0][31:0]  stranded,
  input  logic [3:0][31:0]  outstanding,
  input  logic [2:0]        fence_pending,

  output logic [3:0]        ctl_enable,
  output logic [3:0]        ctl_link_reset,
  output logic [3:0]        ctl_crc_inject,
  output logic [11:0]       ctl_marker_interval
);

  localparam logic [31:0] ID_VALUE = 32'hD2D0_0001;
  localparam logic [11:0] MARKER_RESET = 12'(MARKER_INTERVAL_RESET);
  localparam logic [11:0] MARKER_MIN = 12'(MARKER_INTERVAL_MIN);

  // address decode
  logic       global_hit;
  logic       link_hit;
  logic [1:0] link;
  logic [2:0] link_register;

  assign global_hit = (access_address[11:5] == 7'd0) & (access_address[1:0] == 2'd0);
  assign link_hit = (access_address[11:7] == 5'b00010) & (access_address[1:0] == 2'd0);
  assign link = access_address[6:5];
  assign link_register = access_address[4:2];

  logic write_enable_register;
  logic write_link_reset;
  logic write_marker;
  logic write_crc_inject;

  assign write_enable_register = access_valid & access_write & global_hit & (access_address[4:2] == 3'd1);
  assign write_link_reset = access_valid & access_write & global_hit & (access_address[4:2] == 3'd2);
  assign write_marker = access_valid & access_write & global_hit & (access_address[4:2] == 3'd3);
  assign write_crc_inject = access_valid & access_write & global_hit & (access_address[4:2] == 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_enable <= 4'hF;
      ctl_link_reset <= 4'h0;
      ctl_crc_inject <= 4'h0;
      ctl_marker_interval <= MARKER_RESET;
    end else begin
      ctl_link_reset <= write_link_reset ? access_data[3:0] : 4'h0;
      ctl_crc_inject <= write_crc_inject ? access_data[3:0] : 4'h0;
      if (write_enable_register) begin
        ctl_enable <= access_data[3:0];
      end
      if (write_marker) begin
        ctl_marker_interval <= (access_data[11:0] < MARKER_MIN) ? MARKER_MIN : access_data[11:0];
      end
    end
  end

  logic unused_access_data;

  assign unused_access_data = ^access_data[31:12];

  // read data in two stages: each link's register and the global one are
  // picked near their sources, then one of them is taken; the port's
  // two-period handshake leaves room for the extra cycle
  logic [31:0]      global_data;
  logic [3:0][31:0] link_data;

  always_comb begin
    case (access_address[4:2])
      3'd0: global_data = ID_VALUE;
      3'd1: global_data = {28'd0, ctl_enable};
      3'd3: global_data = {20'd0, ctl_marker_interval};
      3'd5: global_data = {29'd0, fence_pending};
      default: global_data = 32'd0;
    endcase
  end

  for (genvar n = 0; n < 4; n++) begin : g_link_data
    always_comb begin
      case (link_register)
        3'd0: link_data[n] = {8'd0, sts_credits[n], sts_deskewed[n], sts_lanes_locked[n],
                              sts_epoch[n], sts_init[n], sts_link_up[n]};
        3'd1: link_data[n] = {16'd0, sts_crc_errors[n]};
        3'd2: link_data[n] = {16'd0, sts_link_downs[n]};
        3'd3: link_data[n] = stranded[n];
        3'd4: link_data[n] = {16'd0, sts_dropped[n]};
        3'd5: link_data[n] = outstanding[n];
        default: link_data[n] = 32'd0;
      endcase
    end
  end

  // first stage
  logic             read_valid;
  logic             read_write;
  logic             read_global;
  logic             read_link;
  logic [1:0]       read_link_index;
  logic [31:0]      read_global_data;
  logic [3:0][31:0] read_link_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_write <= 1'b0;
      read_global <= 1'b0;
      read_link <= 1'b0;
      read_link_index <= 2'd0;
    end else begin
      read_valid <= access_valid;
      if (access_valid) begin
        read_write <= access_write;
        read_global <= global_hit;
        read_link <= link_hit;
        read_link_index <= link;
      end
    end
  end

  // the data are taken only under read_valid and need no reset
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_global_data <= global_data;
      read_link_data <= link_data;
    end
  end

  // second stage
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_data <= 32'd0;
    end else begin
      response_valid <= read_valid;
      if (read_valid) begin
        response_data <= read_write ? 32'd0 :
                         read_global ? read_global_data :
                         read_link ? read_link_data[read_link_index] :
                         32'd0;
      end
    end
  end

endmodule
