module top_reset_tb;
  import d2d_pkg::*;

  logic clk = 1'b0;
  always #5 clk = !clk;

  // the simulator takes an asynchronous reset on its edge, so the reset is
  // high at time zero and falls before the first clock edge
  logic         core_rst_n = 1'b1;
  logic         req_valid = 1'b1;
  logic         req_ready;
  logic [95:0]  req_hdr = '0;
  logic [511:0] req_data = '0;
  logic         rsp_valid;
  logic [95:0]  rsp_hdr;
  logic [511:0] rsp_data;
  logic         fence_valid;
  logic [7:0]   fence_domain;
  logic         fence_error;
  logic         cfg_ack;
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
    .rsp_ready(1'b1),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .fence_valid(fence_valid),
    .fence_domain(fence_domain),
    .fence_error(fence_error),
    .cfg_req(1'b0),
    .cfg_ack(cfg_ack),
    .cfg_write(1'b0),
    .cfg_addr(12'h000),
    .cfg_wdata(32'h0),
    .cfg_rdata(cfg_rdata),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;

  // req_ready is sampled every 0.5 ns, off the clock edges, for as long as
  // the reset is low; a request is offered all the time, so a high ready
  // there is a request taken in reset
  initial begin
    #0.25;
    forever begin
      if (!core_rst_n) begin
        checks++;
        if (req_ready) begin
          errors++;
          if (errors < 20) begin
            $display("FAIL at %0.2f ns: req_ready high while core_rst_n is low", $realtime);
          end
        end
      end
      #0.5;
    end
  end

  // reads with addresses spread over the links, once the port is open
  always @(negedge clk) begin
    req_hdr[3:0] <= OP_READ;
    req_hdr[27:12] <= 16'($urandom);
    req_hdr[89:32] <= 58'({$urandom, $urandom});
  end

  int seed;
  int open_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // from the random start state: the reset falls inside the first period
    repeat ($urandom_range(1, 4)) #1;
    core_rst_n = 1'b0;
    repeat (32) @(posedge clk);
    repeat ($urandom_range(1, 9)) #1;
    core_rst_n = 1'b1;

    // the port opens after the counters are cleared
    open_cycles = 0;
    while (!req_ready && open_cycles < 500) begin
      @(posedge clk);
      open_cycles++;
    end
    checks++;
    if (open_cycles >= 500) begin
      errors++;
      $display("FAIL the request port did not open after reset");
    end

    // in mid-traffic, at a random point of the clock period
    repeat (3) begin
      repeat ($urandom_range(20, 60)) @(posedge clk);
      repeat ($urandom_range(1, 9)) #1;
      core_rst_n = 1'b0;
      repeat (32) @(posedge clk);
      repeat ($urandom_range(1, 9)) #1;
      core_rst_n = 1'b1;
      repeat (100) @(posedge clk);
    end

    $display("request port open %0d cycles after the first reset", open_cycles);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
