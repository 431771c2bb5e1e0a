module request_issue
  import d2d_pkg::*;
(
  input  logic                         head_valid,
  input  logic [1:0]                   head_link,
  input  logic [7:0]                   head_domain,
  input  logic                         head_read,
  input  logic                         head_write,
  input  logic                         head_fence,
  input  logic                         head_other,

  input  logic                         clearing,
  input  logic [3:0]                   link_usable,
  input  logic [3:0]                   header_available,
  input  logic [3:0]                   line_available,
  input  logic [3:0]                   stage_available,
  input  logic [3:0]                   increment_full,
  input  logic [FENCE_SLOTS-1:0]       fence_slot_valid,
  input  logic [FENCE_SLOTS-1:0][7:0]  fence_slot_domain,
  input  logic                         fence_entry_valid,
  input  logic [7:0]                   fence_entry_domain,
  input  logic                         fence_full,
  input  logic                         error_full,

  output logic                         accept,
  output logic [3:0]                   send,
  output logic [3:0]                   send_write,
  output logic                         fence_push,
  output logic                         error_push
);

  logic [3:0] link_select;
  logic       fence_hit;
  logic       open;
  logic [3:0] link_ready;
  logic       down;

  always_comb begin
    link_select = 4'b0000;
    link_select[head_link] = 1'b1;
  end

  always_comb begin
    fence_hit = fence_entry_valid & (fence_entry_domain == head_domain);
    for (int slot = 0; slot < FENCE_SLOTS; slot++) begin
      fence_hit = fence_hit | (fence_slot_valid[slot] & (fence_slot_domain[slot] == head_domain));
    end
  end

  // a write waits behind a fence of its domain, whatever its link
  assign open = head_valid & !clearing & !(head_write & fence_hit);

  // credits each link needs for this request
  for (genvar n = 0; n < 4; n++) begin : g_link
    assign link_ready[n] = link_usable[n] & header_available[n]
                           & (head_read | (line_available[n] & stage_available[n] & !increment_full[n]));
    assign send[n] = open & (head_read | head_write) & link_select[n] & link_ready[n];
    assign send_write[n] = send[n] & head_write;
  end

  assign down = (head_read | head_write) & !(|(link_select & link_usable));

  assign fence_push = open & head_fence & !fence_full;
  assign error_push = open & (down | head_other) & !error_full;
  assign accept = (|send) | fence_push | error_push;

endmodule
