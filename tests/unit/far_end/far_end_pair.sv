module far_end_pair;
  timeunit 1ns;
  timeprecision 1ps;

  import d2d_pkg::*;

  // two pairs of far ends wired lane to lane, with no offset, skew or ppm, so each
  // sees the other's blocks aligned at the late edge of a shared clock
  logic [7:0] lane_clk [4];
  logic [527:0] lane_data [4];
  logic tx_clk = 1'b1;
  int slots = 20000;
  int errors = 0;

  far_end #(.LINK(0), .PPM(0.0), .SEED(1)) u_far0 (.lane_clk(lane_clk[0]), .lane_data(lane_data[0]), .tx_clk(tx_clk), .tx_data(lane_data[1]));
  far_end #(.LINK(1), .PPM(0.0), .SEED(2)) u_far1 (.lane_clk(lane_clk[1]), .lane_data(lane_data[1]), .tx_clk(tx_clk), .tx_data(lane_data[0]));
  far_end #(.LINK(2), .PPM(0.0), .SEED(3)) u_far2 (.lane_clk(lane_clk[2]), .lane_data(lane_data[2]), .tx_clk(tx_clk), .tx_data(lane_data[3]));
  far_end #(.LINK(3), .PPM(0.0), .SEED(4)) u_far3 (.lane_clk(lane_clk[3]), .lane_data(lane_data[3]), .tx_clk(tx_clk), .tx_data(lane_data[2]));

  initial begin
    #1.22;
    forever #1.28 tx_clk = !tx_clk;
  end

  initial begin
    int last_epoch;
    if (!$value$plusargs("slots=%d", slots))
      slots = 20000;
    u_far0.configure(16, '{default: 0}, '{default: 0});
    u_far1.configure(16, '{default: 0}, '{default: 0});
    u_far2.configure(16, '{default: 0}, '{default: 0});
    u_far3.configure(16, '{default: 0}, '{default: 0});
    u_far0.set_enable(1'b1);
    u_far1.set_enable(1'b1);
    u_far2.set_enable(1'b1);
    u_far3.set_enable(1'b1);
    #2000;
    if (!(u_far0.link_up && u_far1.link_up && u_far2.link_up && u_far3.link_up)) begin
      $display("ERROR pairs not up");
      errors++;
    end
    if (u_far0.epoch != u_far1.epoch || u_far2.epoch != u_far3.epoch) begin
      $display("ERROR epochs differ: %0d %0d %0d %0d", u_far0.epoch, u_far1.epoch, u_far2.epoch, u_far3.epoch);
      errors++;
    end
    $display("epochs %0d %0d %0d %0d", u_far0.epoch, u_far1.epoch, u_far2.epoch, u_far3.epoch);

    // a restart on one side must bring both up again at a larger epoch
    last_epoch = u_far0.epoch;
    u_far0.restart();
    #1000;
    if (!(u_far0.link_up && u_far1.link_up) || u_far0.epoch != u_far1.epoch || u_far0.epoch <= last_epoch) begin
      $display("ERROR pair not up again after restart");
      errors++;
    end
    $display("after restart epochs %0d %0d", u_far0.epoch, u_far1.epoch);

    while (u_far0.slot_number < longint'(slots))
      #1000;
    if (u_far0.protocol_errors + u_far1.protocol_errors + u_far2.protocol_errors + u_far3.protocol_errors != 0
        || u_far0.crc_errors_seen + u_far1.crc_errors_seen + u_far2.crc_errors_seen + u_far3.crc_errors_seen != 0
        || !(u_far0.link_up && u_far1.link_up && u_far2.link_up && u_far3.link_up)) begin
      $display("ERROR pairs reported errors or went down");
      errors++;
    end
    $display("PAIR slots %0d per far end, four far ends", u_far0.slot_number);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
