// Stall counts of the request port and group sizes of the links in each
// transmit window of the workload run. It reads signals inside the design,
// which the sign-off bench may not, so only the bench-rate target builds it.
module rate_probe;

  // request port, one count per reason; a stalled cycle counts under every
  // reason that holds, and once under the first of them in this order
  localparam int REASONS = 9;
  localparam string REASON_NAMES [REASONS] = '{"clearing", "link down", "fence of the domain", "header credit",
                                               "line credit", "staging credit", "increment queue", "fence queue", "error queue"};

  string  phase = "";
  longint cycles = 0;
  longint accepted = 0;
  longint head_empty = 0;
  longint stalled = 0;
  longint fabric_waits = 0;
  longint any_reason [REASONS];
  longint first_reason [REASONS];
  longint link_stalls [4];

  // links: header flits by writes carried, data and credit flits, queue depth
  longint header_flits [4][4];
  longint data_flits [4];
  longint credit_flits [4];
  longint queue_sum [4];
  longint queue_below_four [4];
  longint queue_empty [4];

  wire core_clk = celle_d2d_tb.core_clk;
  wire counting = celle_d2d_tb.window_open;

  function automatic void clear_counts();
    cycles = 0;
    accepted = 0;
    head_empty = 0;
    stalled = 0;
    fabric_waits = 0;
    for (int r = 0; r < REASONS; r++) begin
      any_reason[r] = 0;
      first_reason[r] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      link_stalls[n] = 0;
      data_flits[n] = 0;
      credit_flits[n] = 0;
      queue_sum[n] = 0;
      queue_below_four[n] = 0;
      queue_empty[n] = 0;
      for (int w = 0; w < 4; w++) header_flits[n][w] = 0;
    end
  endfunction

  function automatic void link_sample(int n, bit header, int writes, bit data, bit credit, int queued);
    if (header) header_flits[n][writes]++;
    if (data) data_flits[n]++;
    if (credit) credit_flits[n]++;
    queue_sum[n] += queued;
    if (queued < 4) queue_below_four[n]++;
    if (queued == 0) queue_empty[n]++;
  endfunction

  function automatic void report(string name);
    longint writes_sent;
    $display("RATE %s window: %0d cycles, %0d accepted (%0.3f a cycle), head empty %0d, head stalled %0d, fabric waits %0d",
             name, cycles, accepted, real'(accepted) / real'(cycles), head_empty, stalled, fabric_waits);
    for (int r = 0; r < REASONS; r++)
      $display("RATE %s stall %-20s first %6d  any %6d", name, REASON_NAMES[r], first_reason[r], any_reason[r]);
    $display("RATE %s stalls by the head's link: %0d %0d %0d %0d", name, link_stalls[0], link_stalls[1], link_stalls[2], link_stalls[3]);
    for (int n = 0; n < 4; n++) begin
      writes_sent = header_flits[n][1] + 2 * header_flits[n][2] + 3 * header_flits[n][3];
      $display("RATE %s link %0d: header flits with 0/1/2/3 writes %0d %0d %0d %0d, data flits %0d, credit flits %0d, writes %0d (%0.3f a cycle), queue mean %0.2f, below four %0.1f%%, empty %0.1f%%",
               name, n, header_flits[n][0], header_flits[n][1], header_flits[n][2], header_flits[n][3], data_flits[n], credit_flits[n],
               writes_sent, real'(writes_sent) / real'(cycles), real'(queue_sum[n]) / real'(cycles),
               100.0 * real'(queue_below_four[n]) / real'(cycles), 100.0 * real'(queue_empty[n]) / real'(cycles));
    end
  endfunction

  always @(posedge core_clk) begin
    bit [REASONS-1:0] reason;
    int link;
    if (counting && phase == "") begin
      phase = celle_d2d_tb.phase_name;
      clear_counts();
    end
    if (!counting && phase != "") begin
      report(phase);
      phase = "";
    end
    if (counting) begin
      cycles++;
      if (celle_d2d_tb.req_valid && !celle_d2d_tb.req_ready) fabric_waits++;
      if (celle_d2d_tb.dut.accept) accepted++;
      else if (!celle_d2d_tb.dut.head_valid) head_empty++;
      else begin
        stalled++;
        link = int'(celle_d2d_tb.dut.head_link);
        link_stalls[link]++;
        reason = '0;
        reason[0] = celle_d2d_tb.dut.clearing;
        reason[1] = (celle_d2d_tb.dut.head_read || celle_d2d_tb.dut.head_write) && !celle_d2d_tb.dut.link_usable[link];
        reason[2] = celle_d2d_tb.dut.head_write && celle_d2d_tb.dut.u_request_issue.fence_hit;
        reason[3] = (celle_d2d_tb.dut.head_read || celle_d2d_tb.dut.head_write) && !celle_d2d_tb.dut.header_available[link];
        reason[4] = celle_d2d_tb.dut.head_write && !celle_d2d_tb.dut.line_available[link];
        reason[5] = celle_d2d_tb.dut.head_write && !celle_d2d_tb.dut.stage_available[link];
        reason[6] = celle_d2d_tb.dut.head_write && celle_d2d_tb.dut.increment_full[link];
        reason[7] = celle_d2d_tb.dut.head_fence && celle_d2d_tb.dut.fence_full;
        reason[8] = celle_d2d_tb.dut.error_full;
        for (int r = 0; r < REASONS; r++) if (reason[r]) any_reason[r]++;
        for (int r = 0; r < REASONS; r++) begin
          if (reason[r]) begin
            first_reason[r]++;
            break;
          end
        end
      end
      link_sample(0, celle_d2d_tb.dut.u_link0.u_tx_path.u_tx_scheduler.issue_header, int'(celle_d2d_tb.dut.u_link0.u_tx_path.u_tx_scheduler.send_writes),
                  celle_d2d_tb.dut.u_link0.u_tx_path.u_tx_scheduler.issue_data, celle_d2d_tb.dut.u_link0.u_tx_path.u_tx_scheduler.issue_credit,
                  int'(celle_d2d_tb.dut.u_link0.u_tx_path.u_tx_scheduler.queue_count));
      link_sample(1, celle_d2d_tb.dut.u_link1.u_tx_path.u_tx_scheduler.issue_header, int'(celle_d2d_tb.dut.u_link1.u_tx_path.u_tx_scheduler.send_writes),
                  celle_d2d_tb.dut.u_link1.u_tx_path.u_tx_scheduler.issue_data, celle_d2d_tb.dut.u_link1.u_tx_path.u_tx_scheduler.issue_credit,
                  int'(celle_d2d_tb.dut.u_link1.u_tx_path.u_tx_scheduler.queue_count));
      link_sample(2, celle_d2d_tb.dut.u_link2.u_tx_path.u_tx_scheduler.issue_header, int'(celle_d2d_tb.dut.u_link2.u_tx_path.u_tx_scheduler.send_writes),
                  celle_d2d_tb.dut.u_link2.u_tx_path.u_tx_scheduler.issue_data, celle_d2d_tb.dut.u_link2.u_tx_path.u_tx_scheduler.issue_credit,
                  int'(celle_d2d_tb.dut.u_link2.u_tx_path.u_tx_scheduler.queue_count));
      link_sample(3, celle_d2d_tb.dut.u_link3.u_tx_path.u_tx_scheduler.issue_header, int'(celle_d2d_tb.dut.u_link3.u_tx_path.u_tx_scheduler.send_writes),
                  celle_d2d_tb.dut.u_link3.u_tx_path.u_tx_scheduler.issue_data, celle_d2d_tb.dut.u_link3.u_tx_path.u_tx_scheduler.issue_credit,
                  int'(celle_d2d_tb.dut.u_link3.u_tx_path.u_tx_scheduler.queue_count));
    end
  end

endmodule

bind celle_d2d_tb rate_probe u_rate_probe();
