module link_ctrl
  import d2d_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        ctl_enable,
  input  logic        ctl_link_reset,
  input  logic        deskewed,
  input  logic [7:0]  lanes_locked,
  input  logic        lane_fault,
  input  logic        lane_reset,
  input  logic        tx_reset,

  input  logic        flit_error,
  input  logic        init_restart,
  input  logic        init_received,
  input  logic [7:0]  init_epoch,
  input  logic        init_ack,
  input  logic        init_sent,
  input  logic        init_sent_ack,
  input  logic [1:0]  stale_slots,

  output logic        link_up,
  output logic        link_init,
  output logic [7:0]  link_epoch,
  output logic [7:0]  proposal,
  output logic        proposal_ack,
  output logic        link_down_event,

  output logic [15:0] crc_errors,
  output logic [15:0] link_downs,
  output logic [15:0] dropped
);

  // An init flit reports only its acknowledge, not its epoch. After the
  // proposal changes, the acknowledge is held low and init_sent is ignored
  // for this many cycles, so that an init flit built from the old proposal
  // is never taken for one with the new proposal. The scheduler must report
  // init_sent within this time of reading proposal and proposal_ack.
  localparam int SENT_GUARD_CYCLES = 32;

  logic       received;
  logic       received_match;
  logic       sent_match;
  logic [5:0] sent_guard;

  logic init_allowed;
  logic receive_ready;
  logic tail_init;
  logic go_down;
  logic enter_init;
  logic [7:0] taken;
  logic proposal_change;
  logic received_match_next;
  logic sent_match_next;
  logic go_up;

  // init flits go out whatever the receive lanes show, so a far end that is
  // still up after a reset of this end alone sees them and restarts too
  assign init_allowed = ctl_enable && !lane_reset && !tx_reset;
  assign receive_ready = deskewed && (lanes_locked == 8'hFF);
  assign tail_init = init_received && init_ack && (init_epoch == link_epoch);

  always_comb begin
    go_down = !init_allowed || ctl_link_reset || lane_fault || flit_error || init_restart || (link_up && !receive_ready);
    if (link_up && init_received && !tail_init) begin
      go_down = 1'b1;
    end
  end

  assign enter_init = !link_up && !link_init && !go_down;

  // larger proposal wins
  assign taken = (init_epoch > proposal) ? init_epoch : proposal;
  assign proposal_change = link_init && init_received && (taken != proposal);

  always_comb begin
    received_match_next = received_match;
    if (proposal_change) begin
      received_match_next = init_ack;
    end else if (link_init && init_received && init_ack && (init_epoch == proposal)) begin
      received_match_next = 1'b1;
    end
    sent_match_next = sent_match;
    if (proposal_change) begin
      sent_match_next = 1'b0;
    end else if (link_init && init_sent && init_sent_ack && (sent_guard == 6'd0)) begin
      sent_match_next = 1'b1;
    end
  end

  assign go_up = link_init && !go_down && receive_ready && received_match_next && sent_match_next;

  // the proposal register also holds the last epoch. It becomes the link
  // epoch on coming up and is kept through a restart, which counts it as
  // used, so every new attempt proposes one more.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_up <= 1'b0;
      link_init <= 1'b0;
      link_epoch <= '0;
      proposal <= '0;
      received <= 1'b0;
      received_match <= 1'b0;
      sent_match <= 1'b0;
      sent_guard <= '0;
      link_down_event <= 1'b0;
    end else begin
      link_down_event <= (link_up || link_init) && go_down;
      if (sent_guard != 6'd0) begin
        sent_guard <= sent_guard - 6'd1;
      end
      if ((link_up || link_init) && go_down) begin
        link_up <= 1'b0;
        link_init <= 1'b0;
      end else if (enter_init) begin
        link_init <= 1'b1;
        proposal <= proposal + 8'd1;
        received <= 1'b0;
        received_match <= 1'b0;
        sent_match <= 1'b0;
        sent_guard <= 6'(SENT_GUARD_CYCLES);
      end else if (go_up) begin
        link_init <= 1'b0;
        link_up <= 1'b1;
        link_epoch <= proposal;
      end else if (link_init) begin
        received_match <= received_match_next;
        sent_match <= sent_match_next;
        if (init_received) begin
          received <= 1'b1;
          proposal <= taken;
        end
        if (proposal_change && received) begin
          sent_guard <= 6'(SENT_GUARD_CYCLES);
        end
      end
    end
  end

  assign proposal_ack = received && (sent_guard == 6'd0);

  // status counters, a cycle behind their events
  logic       error_seen;
  logic       down_seen;
  logic [1:0] stale_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_seen <= 1'b0;
      down_seen <= 1'b0;
      stale_seen <= '0;
      crc_errors <= '0;
      link_downs <= '0;
      dropped <= '0;
    end else begin
      error_seen <= flit_error;
      down_seen <= link_down_event;
      stale_seen <= stale_slots;
      if (error_seen && (crc_errors != 16'hFFFF)) begin
        crc_errors <= crc_errors + 16'd1;
      end
      if (down_seen && (link_downs != 16'hFFFF)) begin
        link_downs <= link_downs + 16'd1;
      end
      if ({1'b0, dropped} + 17'(stale_seen) > 17'h0FFFF) begin
        dropped <= 16'hFFFF;
      end else begin
        dropped <= dropped + 16'(stale_seen);
      end
    end
  end

  // assertions hold once their reset has been held for four clock edges, as
  // in the scheduler
  // verilator lint_off PROCASSINIT
  logic [2:0] reset_seen_edges = 3'd0;
  // verilator lint_on PROCASSINIT
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset_seen_edges != 3'd4) begin
      if (reset === 1'b1) begin
        reset_seen_edges <= reset_seen_edges + 3'd1;
      end else begin
        reset_seen_edges <= 3'd0;
      end
    end
  end
  assign reset_seen = (reset_seen_edges == 3'd4);

  // the link comes up only on an acknowledge sent with the guard at zero, and
  // only a new attempt or proposal loads the guard again
  guard_clear_while_up: assert property (@(posedge clk) disable iff (!reset_seen || (reset !== 1'b0)) link_up |-> (sent_guard == 6'd0));

endmodule
