module counter_bank
  import d2d_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic [3:0]                   counter_reset,
  input  logic                         scan_en,

  input  logic [3:0]                   cpl_valid,
  input  logic [3:0][7:0]              cpl_domain,
  input  logic [3:0]                   link_up,
  input  logic [3:0]                   write_push,
  input  logic                         fence_push,
  input  logic [7:0]                   request_domain,

  output logic [3:0]                   usable,
  output logic                         clearing,
  output logic [3:0]                   increment_full,
  output logic [FENCE_SLOTS-1:0]       fence_slot_valid,
  output logic [FENCE_SLOTS-1:0][7:0]  fence_slot_domain,
  output logic                         fence_entry_valid,
  output logic [7:0]                   fence_entry_domain,
  output logic                         fence_full,
  output logic [2:0]                   fence_pending,
  output logic [3:0][31:0]             outstanding,
  output logic [3:0][31:0]             stranded,

  output logic                         fence_valid,
  output logic [7:0]                   fence_domain,
  output logic                         fence_error
);

  logic [3:0]           link_clearing;
  logic [3:0][2:0]      pending_increments;
  logic [3:0]           retire;
  logic [3:0][255:0]    bitmap;
  logic [3:0]           last_write_valid;
  logic [3:0][5:0]      last_write_word;
  logic [3:0][3:0]      last_write_touched;
  logic [3:0][3:0]      last_write_nonzero;
  logic [3:0]           strand_now;
  logic [3:0]           strand_seen;

  for (genvar n = 0; n < 4; n++) begin : g_link
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    counter_link u_counter (
      .clk(clk),
      .reset(counter_reset[n]),
      .scan_en(scan_en),
      .cpl_valid(cpl_valid[n]),
      .cpl_domain(cpl_domain[n]),
      .push(write_push[n]),
      .push_domain(request_domain),
      .link_up(link_up[n]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask),
      .usable(usable[n]),
      .clearing(link_clearing[n]),
      .increment_full(increment_full[n]),
      .pending_increments(pending_increments[n]),
      .retire(retire[n]),
      .bitmap(bitmap[n]),
      .last_write_valid(last_write_valid[n]),
      .last_write_word(last_write_word[n]),
      .last_write_touched(last_write_touched[n]),
      .last_write_nonzero(last_write_nonzero[n]),
      .strand_now(strand_now[n]),
      .strand_seen(strand_seen[n]),
      .outstanding(outstanding[n]),
      .stranded(stranded[n])
    );

    sram_64x64_2p u_sram (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

  assign clearing = |link_clearing;

  fence_unit u_fence (
    .clk(clk),
    .reset(reset),
    .push(fence_push),
    .push_domain(request_domain),
    .bitmap(bitmap),
    .pending_increments(pending_increments),
    .retire(retire),
    .last_write_valid(last_write_valid),
    .last_write_word(last_write_word),
    .last_write_touched(last_write_touched),
    .last_write_nonzero(last_write_nonzero),
    .strand_now(strand_now),
    .strand_seen(strand_seen),
    .slot_valid(fence_slot_valid),
    .slot_domain(fence_slot_domain),
    .entry_valid(fence_entry_valid),
    .entry_domain(fence_entry_domain),
    .full(fence_full),
    .pending(fence_pending),
    .fence_valid(fence_valid),
    .fence_domain(fence_domain),
    .fence_error(fence_error)
  );

endmodule
