module counter_fence_tb;
  import d2d_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  logic [3:0]                  cpl_valid = '0;
  logic [3:0][7:0]             cpl_domain = '0;
  logic [3:0]                  link_up = '0;
  logic [3:0]                  write_push = '0;
  logic                        fence_push = 1'b0;
  logic [7:0]                  request_domain = '0;
  logic [3:0]                  usable;
  logic                        clearing;
  logic [3:0]                  increment_full;
  logic [FENCE_SLOTS-1:0]      fence_slot_valid;
  logic [FENCE_SLOTS-1:0][7:0] fence_slot_domain;
  logic                        fence_entry_valid;
  logic [7:0]                  fence_entry_domain;
  logic                        fence_full;
  logic [2:0]                  fence_pending;
  logic [3:0][31:0]            outstanding;
  logic [3:0][31:0]            stranded;
  logic                        fence_valid;
  logic [7:0]                  fence_domain;
  logic                        fence_error;

  counter_bank dut (
    .clk(clk),
    .reset(reset),
    .counter_reset({4{reset}}),
    .scan_en(1'b0),
    .cpl_valid(cpl_valid),
    .cpl_domain(cpl_domain),
    .link_up(link_up),
    .write_push(write_push),
    .fence_push(fence_push),
    .request_domain(request_domain),
    .usable(usable),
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

  // reference model, updated when an input is driven
  int          count [4][256];
  bit          lost [256];
  longint      outstanding_model [4];
  longint      stranded_model [4];
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;
  int          releases = 0;
  int          last_release_cycle = 0;
  logic [7:0]  last_release_domain;
  bit          last_release_error;
  int          released_order [$];
  bit          released_errors [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int sram_counter(input int link, input int domain);
    logic [63:0] word;
    case (link)
      0: word = dut.g_link[0].u_sram.u_macro.memory[domain / 4];
      1: word = dut.g_link[1].u_sram.u_macro.memory[domain / 4];
      2: word = dut.g_link[2].u_sram.u_macro.memory[domain / 4];
      default: word = dut.g_link[3].u_sram.u_macro.memory[domain / 4];
    endcase
    return int'(word[16 * (domain % 4) +: 16]);
  endfunction

  function automatic bit bitmap_bit(input int link, input int domain);
    case (link)
      0: return dut.g_link[0].u_counter.bitmap[domain];
      1: return dut.g_link[1].u_counter.bitmap[domain];
      2: return dut.g_link[2].u_counter.bitmap[domain];
      default: return dut.g_link[3].u_counter.bitmap[domain];
    endcase
  endfunction

  function automatic int queue_count(input int link);
    case (link)
      0: return int'(dut.g_link[0].u_counter.queue_count);
      1: return int'(dut.g_link[1].u_counter.queue_count);
      2: return int'(dut.g_link[2].u_counter.queue_count);
      default: return int'(dut.g_link[3].u_counter.queue_count);
    endcase
  endfunction

  function automatic bit merge_now(input int link);
    case (link)
      0: return dut.g_link[0].u_counter.merge;
      1: return dut.g_link[1].u_counter.merge;
      2: return dut.g_link[2].u_counter.merge;
      default: return dut.g_link[3].u_counter.merge;
    endcase
  endfunction

  // releases are checked against the model when they appear
  always @(negedge clk) begin
    if (!reset && fence_valid) begin
      releases++;
      last_release_cycle = cycle;
      last_release_domain = fence_domain;
      last_release_error = fence_error;
      released_order.push_back(int'(fence_domain));
      released_errors.push_back(fence_error);
      if (fence_error) begin
        error_releases++;
      end
      for (int n = 0; n < 4; n++) begin
        check(count[n][fence_domain] == 0,
              $sformatf("fence of domain %0d released with %0d writes open on link %0d",
                        fence_domain, count[n][fence_domain], n));
      end
      check(fence_error == lost[fence_domain],
            $sformatf("fence of domain %0d error %0d, expected %0d", fence_domain, fence_error,
                      lost[fence_domain]));
      lost[fence_domain] = 1'b0;
    end
  end

  // merged updates are counted where the inputs are stable
  always @(posedge clk) begin
    if (!reset) begin
      for (int n = 0; n < 4; n++) begin
        if (merge_now(n)) begin
          merges++;
        end
      end
    end
  end

  // the queue never holds more than its slots
  always @(negedge clk) begin
    if (!reset) begin
      for (int n = 0; n < 4; n++) begin
        if (queue_count(n) > INCREMENT_SLOTS) begin
          check(1'b0, $sformatf("increment queue of link %0d holds %0d", n, queue_count(n)));
        end
      end
    end
  end

  // events on the domain of the fence in the entry stage that land on the
  // edge it takes its slot, counted from the bitmaps and the lost flags
  bit          probe_valid = 1'b0;
  logic [7:0]  probe_domain;
  bit [3:0]    probe_bitmap;
  bit          probe_lost;
  int          landed_fall = 0;
  int          landed_rise = 0;
  int          landed_strand = 0;
  int          landed_clear = 0;
  int          landed_before;

  always @(negedge clk) begin
    if (!reset && probe_valid) begin
      for (int n = 0; n < 4; n++) begin
        if (probe_bitmap[n] && !bitmap_bit(n, int'(probe_domain))) begin
          landed_fall++;
        end
        if (!probe_bitmap[n] && bitmap_bit(n, int'(probe_domain))) begin
          landed_rise++;
        end
      end
      if (!probe_lost && dut.u_fence.lost[probe_domain]) begin
        landed_strand++;
      end
      if (probe_lost && !dut.u_fence.lost[probe_domain]) begin
        landed_clear++;
      end
    end
    probe_valid = !reset && fence_entry_valid;
    probe_domain = fence_entry_domain;
    for (int n = 0; n < 4; n++) begin
      probe_bitmap[n] = bitmap_bit(n, int'(fence_entry_domain));
    end
    probe_lost = dut.u_fence.lost[fence_entry_domain];
  end

  // drive helpers: inputs change at the falling edge and hold one cycle
  task automatic tick();
    @(negedge clk);
    cpl_valid = '0;
    write_push = '0;
    fence_push = 1'b0;
    #1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) tick();
  endtask

  function automatic bit fence_on(input logic [7:0] domain);
    if (fence_entry_valid && fence_entry_domain == domain) begin
      return 1'b1;
    end
    for (int i = 0; i < FENCE_SLOTS; i++) begin
      if (fence_slot_valid[i] && fence_slot_domain[i] == domain) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit write_allowed(input int link, input logic [7:0] domain);
    return !clearing && usable[link] && !increment_full[link] && !fence_on(domain);
  endfunction

  task automatic drive_write(input int link, input logic [7:0] domain);
    check(write_allowed(link, domain), $sformatf("write to link %0d domain %0d not allowed", link, domain));
    write_push[link] = 1'b1;
    request_domain = domain;
    count[link][domain]++;
    outstanding_model[link]++;
  endtask

  task automatic drive_completion(input int link, input logic [7:0] domain);
    cpl_valid[link] = 1'b1;
    cpl_domain[link] = domain;
    count[link][domain]--;
    outstanding_model[link]--;
  endtask

  task automatic drive_fence(input logic [7:0] domain);
    check(!clearing && !fence_full, $sformatf("fence of domain %0d not allowed", domain));
    fence_push = 1'b1;
    request_domain = domain;
  endtask

  task automatic drop_link(input int link);
    link_up[link] = 1'b0;
    stranded_model[link] += outstanding_model[link];
    outstanding_model[link] = 0;
    for (int d = 0; d < 256; d++) begin
      if (count[link][d] != 0) begin
        lost[d] = 1'b1;
      end
      count[link][d] = 0;
    end
  endtask

  task automatic wait_usable(input int link);
    int guard;
    guard = 0;
    while (!(usable[link] && !clearing) && guard < 1000) begin
      tick();
      guard++;
    end
    check(guard < 1000, $sformatf("link %0d never usable", link));
  endtask

  task automatic compare_all(input string label);
    for (int n = 0; n < 4; n++) begin
      for (int d = 0; d < 256; d++) begin
        check(sram_counter(n, d) == (count[n][d] & 32'h0000_FFFF),
              $sformatf("%s: link %0d domain %0d counter %0d, expected %0d", label, n, d,
                        sram_counter(n, d), count[n][d]));
        check(bitmap_bit(n, d) == (count[n][d] != 0),
              $sformatf("%s: link %0d domain %0d bitmap %0d, expected %0d", label, n, d,
                        bitmap_bit(n, d), count[n][d] != 0));
      end
      check(longint'(outstanding[n]) == outstanding_model[n],
            $sformatf("%s: link %0d outstanding %0d, expected %0d", label, n, outstanding[n],
                      outstanding_model[n]));
      check(longint'(stranded[n]) == stranded_model[n],
            $sformatf("%s: link %0d stranded %0d, expected %0d", label, n, stranded[n],
                      stranded_model[n]));
    end
  endtask

  // waits for the next release and checks its domain
  task automatic wait_release(input logic [7:0] domain, input int limit, output int cycles);
    int previous_releases;
    previous_releases = releases;
    cycles = -1;
    for (int k = 0; k < limit; k++) begin
      tick();
      if (releases != previous_releases) begin
        cycles = k + 1;
        break;
      end
    end
    check(cycles > 0, $sformatf("fence of domain %0d not released within %0d cycles", domain, limit));
    check(cycles < 0 || last_release_domain == domain,
          $sformatf("fence of domain %0d released, expected %0d", last_release_domain, domain));
  endtask

  task automatic drop_and_recover(input int link);
    int start;
    drop_link(link);
    start = cycle;
    while (!clearing && cycle - start < 50) begin
      tick();
    end
    while (clearing && cycle - start < 300) begin
      tick();
    end
    link_up[link] = 1'b1;
    wait_usable(link);
  endtask

  // one fence measured from the edge that registers its last completion
  task automatic measure_release(input int link, input logic [7:0] domain, output int cycles);
    int start;
    int previous_releases;
    previous_releases = releases;
    drive_completion(link, domain);
    start = cycle;
    cycles = -1;
    for (int k = 0; k < 20; k++) begin
      tick();
      if (releases != previous_releases) begin
        cycles = last_release_cycle - start;
        break;
      end
    end
  endtask

  int directed_release [$];
  int clear_cycles;
  int queue_full_seen;
  int accepted_during_burst;
  int merge_seen;
  int random_releases;
  int random_cycles;
  int link_drops;
  int error_releases = 0;
  int merges = 0;

  initial begin
    int cycles;
    int start;

    for (int n = 0; n < 4; n++) begin
      outstanding_model[n] = 0;
      stranded_model[n] = 0;
      for (int d = 0; d < 256; d++) begin
        count[n][d] = 0;
      end
    end

    // reset, then the counters clear for 64 cycles
    repeat (4) @(negedge clk);
    reset = 1'b0;
    #1;
    clear_cycles = 0;
    while (clearing && clear_cycles < 200) begin
      tick();
      clear_cycles++;
    end
    check(clear_cycles == 64, $sformatf("clear after reset took %0d cycles", clear_cycles));
    compare_all("after reset");

    link_up = 4'hF;
    tick();
    tick();
    check(usable == 4'hF, "links not usable after they came up");

    // a write and a completion in one cycle, different words
    drive_write(0, 8'd4);
    wait_cycles(4);
    drive_write(0, 8'd20);
    drive_completion(0, 8'd4);
    wait_cycles(4);
    compare_all("write and completion, different words");

    // the same word in one cycle: the increment follows the completion at once
    drive_write(0, 8'd6);
    wait_cycles(4);
    drive_write(0, 8'd5);
    drive_completion(0, 8'd6);
    wait_cycles(4);
    compare_all("write and completion, same word");

    // completion while the increment of the same word waits: one merged write
    merge_seen = 0;
    drive_write(0, 8'd7);
    tick();
    drive_completion(0, 8'd5);
    #1;
    if (dut.g_link[0].u_counter.merge) begin
      merge_seen++;
    end
    tick();
    wait_cycles(4);
    compare_all("merged increment and decrement");

    // the same counter: net zero
    drive_write(0, 8'd7);
    tick();
    drive_completion(0, 8'd7);
    #1;
    if (dut.g_link[0].u_counter.merge) begin
      merge_seen++;
    end
    tick();
    wait_cycles(4);
    check(merge_seen == 2, $sformatf("merge seen %0d times, expected 2", merge_seen));
    check(sram_counter(0, 7) == 1, $sformatf("net-zero merge left counter %0d", sram_counter(0, 7)));
    compare_all("net zero merge");

    // back-to-back updates of one word
    drive_write(1, 8'd8);
    tick();
    drive_write(1, 8'd9);
    tick();
    drive_write(1, 8'd8);
    tick();
    drive_write(1, 8'd10);
    tick();
    drive_write(1, 8'd8);
    tick();
    wait_cycles(4);
    check(sram_counter(1, 8) == 3, $sformatf("back-to-back increments left %0d", sram_counter(1, 8)));
    compare_all("back-to-back increments");
    drive_completion(1, 8'd8);
    tick();
    drive_completion(1, 8'd8);
    tick();
    drive_completion(1, 8'd9);
    tick();
    drive_completion(1, 8'd8);
    tick();
    drive_completion(1, 8'd10);
    tick();
    wait_cycles(4);
    compare_all("back-to-back completions");

    // a completion read on the edge that writes the increment of its counter;
    // the gap sweep puts the two updates zero to four cycles apart
    for (int gap = 0; gap < 5; gap++) begin
      drive_write(1, 8'd12);
      wait_cycles(gap);
      drive_completion(1, 8'd12);
      tick();
      wait_cycles(6);
      check(sram_counter(1, 12) == 0, $sformatf("gap %0d left counter %0d", gap, sram_counter(1, 12)));
      compare_all($sformatf("increment and completion %0d cycles apart", gap));
    end

    // two fences of one domain drained on one edge leave one cycle apart
    drive_write(2, 8'd31);
    wait_cycles(10);
    drive_fence(8'd31);
    tick();
    drive_fence(8'd31);
    wait_cycles(10);
    check(fence_pending == 3'd2, "two fences of domain 31 not pending");
    measure_release(2, 8'd31, cycles);
    check(cycles >= 1 && cycles <= 5, $sformatf("first fence of domain 31 after %0d cycles", cycles));
    start = releases;
    wait_cycles(2);
    check(releases == start + 1 && fence_pending == 3'd0,
          $sformatf("second fence of domain 31: %0d releases, %0d pending", releases - start, fence_pending));

    // fence release timing
    drive_write(2, 8'd30);
    wait_cycles(10);
    drive_fence(8'd30);
    wait_cycles(10);
    check(fence_pending == 3'd1, "fence of domain 30 not pending");
    measure_release(2, 8'd30, cycles);
    directed_release.push_back(cycles);
    check(cycles >= 1 && cycles <= 6,
          $sformatf("fence released %0d cycles after its last completion", cycles));
    check(last_release_domain == 8'd30, "wrong fence released");

    // two fences, the second one's domain drained first
    drive_write(0, 8'd40);
    tick();
    drive_write(1, 8'd41);
    wait_cycles(6);
    drive_fence(8'd40);
    tick();
    drive_fence(8'd41);
    wait_cycles(6);
    check(fence_pending == 3'd2, "two fences not pending");
    released_order.delete();
    measure_release(1, 8'd41, cycles);
    directed_release.push_back(cycles);
    check(cycles >= 1 && cycles <= 6, $sformatf("second fence released after %0d cycles", cycles));
    check(fence_pending == 3'd1, "first fence released with the second");
    measure_release(0, 8'd40, cycles);
    directed_release.push_back(cycles);
    check(cycles >= 1 && cycles <= 6, $sformatf("first fence released after %0d cycles", cycles));
    check(released_order.size() == 2 && released_order[0] == 41 && released_order[1] == 40,
          "fences not released in drained order");

    // lost writes: link 3 goes down with writes open
    wait_usable(3);
    drive_write(3, 8'd50);
    tick();
    drive_write(3, 8'd50);
    tick();
    drive_write(3, 8'd50);
    tick();
    drive_write(3, 8'd51);
    tick();
    drive_fence(8'd50);
    tick();
    drive_write(2, 8'd52);
    wait_cycles(8);
    check(outstanding[3] == 32'd4, $sformatf("outstanding on link 3 is %0d", outstanding[3]));
    released_order.delete();
    drop_link(3);
    start = cycle;
    while (!clearing && cycle - start < 50) begin
      tick();
    end
    clear_cycles = 0;
    while (clearing && clear_cycles < 200) begin
      tick();
      clear_cycles++;
    end
    check(clear_cycles == 64, $sformatf("clear after link down took %0d cycles", clear_cycles));
    wait_cycles(4);
    check(released_order.size() == 1 && released_order[0] == 50 && last_release_error,
          "fence of a lost domain not released with its error");
    check(stranded[3] == 32'd4, $sformatf("stranded writes %0d, expected 4", stranded[3]));
    check(outstanding[3] == 32'd0, "outstanding not cleared");
    compare_all("after link down");
    drive_fence(8'd51);
    wait_cycles(6);
    check(last_release_domain == 8'd51 && last_release_error, "lost flag of domain 51 missing");
    drive_fence(8'd50);
    wait_cycles(6);
    check(last_release_domain == 8'd50 && !last_release_error, "lost flag of domain 50 not cleared");
    link_up[3] = 1'b1;
    wait_usable(3);
    drive_write(3, 8'd50);
    wait_cycles(4);
    drive_completion(3, 8'd50);
    wait_cycles(4);
    drive_completion(2, 8'd52);
    wait_cycles(4);
    compare_all("link 3 back up");

    // increment queue full: completions every cycle hold the queue
    for (int i = 0; i < 12; i++) begin
      drive_write(1, 8'd60);
      tick();
    end
    wait_cycles(4);
    queue_full_seen = 0;
    accepted_during_burst = 0;
    for (int i = 0; i < 12; i++) begin
      drive_completion(1, 8'd60);
      if (increment_full[1]) begin
        queue_full_seen++;
      end else if (write_allowed(1, 8'd64)) begin
        drive_write(1, 8'd64);
        accepted_during_burst++;
      end
      tick();
    end
    check(queue_full_seen > 0, "increment queue never full");
    check(accepted_during_burst == INCREMENT_SLOTS,
          $sformatf("%0d writes accepted during the completion burst", accepted_during_burst));
    wait_cycles(8);
    compare_all("after queue full");
    for (int i = 0; i < accepted_during_burst; i++) begin
      drive_completion(1, 8'd64);
      tick();
    end
    wait_cycles(4);
    compare_all("queue full drained");

    // events that land on the edge a new fence takes its slot: each case
    // sweeps the fence's push across the event, and the probe counts the hits
    landed_before = landed_fall;
    for (int offset = 0; offset < 8; offset++) begin
      drive_write(0, 8'd70);
      wait_cycles(10);
      drive_completion(0, 8'd70);
      wait_cycles(offset);
      drive_fence(8'd70);
      wait_release(8'd70, 12, cycles);
      check(!last_release_error, "fence after a falling bitmap bit released with an error");
      wait_cycles(2);
    end
    check(landed_fall > landed_before, "no falling bitmap bit landed on the slot edge");

    landed_before = landed_rise;
    for (int offset = 0; offset < 7; offset++) begin
      drive_write(1, 8'd71);
      wait_cycles(offset);
      drive_fence(8'd71);
      wait_cycles(12);
      check(fence_pending == 3'd1, $sformatf("fence behind an increment not pending, offset %0d", offset));
      measure_release(1, 8'd71, cycles);
      check(cycles >= 1 && cycles <= 6,
            $sformatf("fence behind an increment released %0d cycles after its completion", cycles));
      wait_cycles(2);
    end
    check(landed_rise > landed_before, "no rising bitmap bit landed on the slot edge");

    landed_before = landed_strand;
    for (int offset = 0; offset < 6; offset++) begin
      drive_write(3, 8'd72);
      wait_cycles(10);
      link_up[3] = 1'b0;
      stranded_model[3] += outstanding_model[3];
      outstanding_model[3] = 0;
      for (int d = 0; d < 256; d++) begin
        if (count[3][d] != 0) begin
          lost[d] = 1'b1;
        end
        count[3][d] = 0;
      end
      wait_cycles(offset);
      // the port takes nothing once the link clears
      if (clearing) begin
        link_up[3] = 1'b1;
        wait_usable(3);
        break;
      end
      drive_fence(8'd72);
      wait_release(8'd72, 100, cycles);
      check(last_release_error, $sformatf("fence across a strand released without its error, offset %0d", offset));
      link_up[3] = 1'b1;
      wait_usable(3);
    end
    check(landed_strand > landed_before, "no strand landed on the slot edge");

    landed_before = landed_clear;
    for (int offset = 0; offset < 9; offset++) begin
      drive_write(2, 8'd73);
      tick();
      drive_write(3, 8'd73);
      wait_cycles(10);
      drop_and_recover(3);
      drive_fence(8'd73);
      wait_cycles(8);
      check(fence_pending == 3'd1, "first fence of domain 73 not pending");
      released_order.delete();
      released_errors.delete();
      drive_completion(2, 8'd73);
      wait_cycles(offset);
      drive_fence(8'd73);
      for (int k = 0; k < 20 && released_order.size() < 2; k++) begin
        tick();
      end
      check(released_order.size() == 2 && released_order[0] == 73 && released_order[1] == 73,
            $sformatf("two fences of domain 73 not released, offset %0d", offset));
      check(released_errors.size() == 2 && released_errors[0] && !released_errors[1],
            $sformatf("fences of domain 73 released with errors %p, expected '{1, 0}, offset %0d",
                      released_errors, offset));
      wait_cycles(2);
    end
    check(landed_clear > landed_before, "no release of the same domain landed on the slot edge");
    compare_all("after slot edge events");

    // random traffic with link drops, checked against the model
    random_test();

    if (errors == 0) begin
      $display("fence release after last completion: %0d, %0d and %0d cycles (bound 6)", directed_release[0],
               directed_release[1], directed_release[2]);
      $display("clear after reset and after link down: 64 cycles");
      $display("on the slot edge: %0d falling and %0d rising bitmap bits, %0d strands, %0d releases",
               landed_fall, landed_rise, landed_strand, landed_clear);
      $display("queue full: %0d cycles stalled, %0d writes taken during the burst", queue_full_seen,
               accepted_during_burst);
      $display("random: %0d cycles, %0d fences released, %0d link drops", random_cycles,
               random_releases, link_drops);
      $display("all runs: %0d fences released with fence_error, %0d merged updates", error_releases,
               merges);
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  // writes waiting to complete, per link, with the cycle they were counted
  typedef struct {
    int          link;
    logic [7:0]  domain;
    int          when;
  } open_write_t;

  task automatic random_test();
    open_write_t open_writes [$];
    int          down_until [4];
    int          fences_pushed;
    int          start_releases;
    int          seed;
    int          guard;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    start_releases = releases;
    fences_pushed = 0;
    link_drops = 0;
    random_cycles = 20000;
    for (int n = 0; n < 4; n++) begin
      down_until[n] = 0;
    end

    for (int c = 0; c < random_cycles; c++) begin
      // link state first, usable follows it at once
      for (int n = 0; n < 4; n++) begin
        if (link_up[n] && $urandom_range(0, 2999) == 0) begin
          drop_link(n);
          link_drops++;
          down_until[n] = c + int'($urandom_range(1, 150));
          for (int i = open_writes.size() - 1; i >= 0; i--) begin
            if (open_writes[i].link == n) begin
              open_writes.delete(i);
            end
          end
        end else if (!link_up[n] && c >= down_until[n]) begin
          link_up[n] = 1'b1;
        end
      end
      #1;

      // completions of writes at least ten cycles old, one per link
      for (int n = 0; n < 4; n++) begin
        if (link_up[n] && $urandom_range(0, 2) != 0) begin
          for (int i = 0; i < open_writes.size(); i++) begin
            if (open_writes[i].link == n && c - open_writes[i].when >= 10) begin
              drive_completion(n, open_writes[i].domain);
              open_writes.delete(i);
              break;
            end
          end
        end
      end

      // one request a cycle: a write, or now and then a fence
      if ($urandom_range(0, 19) == 0) begin
        logic [7:0] domain;
        domain = 8'($urandom_range(0, 15));
        if (!clearing && !fence_full) begin
          drive_fence(domain);
          fences_pushed++;
        end
      end else if ($urandom_range(0, 1) == 0) begin
        int         link;
        logic [7:0] domain;
        link = int'($urandom_range(0, 3));
        domain = 8'($urandom_range(0, 15));
        if (write_allowed(link, domain)) begin
          drive_write(link, domain);
          open_writes.push_back('{link: link, domain: domain, when: c});
        end
      end
      tick();
    end

    // complete everything and let every fence go
    guard = 0;
    while ((open_writes.size() != 0 || fence_pending != 3'd0 || clearing) && guard < 5000) begin
      for (int n = 0; n < 4; n++) begin
        if (!link_up[n]) begin
          link_up[n] = 1'b1;
        end
      end
      #1;
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < open_writes.size(); i++) begin
          if (open_writes[i].link == n && usable[n]) begin
            drive_completion(n, open_writes[i].domain);
            open_writes.delete(i);
            break;
          end
        end
      end
      tick();
      guard++;
    end
    wait_cycles(8);
    check(guard < 5000, "random traffic did not drain");
    random_releases = releases - start_releases;
    check(random_releases == fences_pushed,
          $sformatf("%0d fences pushed, %0d released", fences_pushed, random_releases));
    compare_all("after random traffic");
  endtask

endmodule
