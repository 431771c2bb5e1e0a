module tx_path
  import d2d_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic         fifo_core_reset,
  input  logic         scan_en,

  input  logic         egress_valid,
  input  logic [95:0]  egress_hdr,
  input  logic [511:0] egress_data,
  output logic         egress_credit_hdr,
  output logic         egress_credit_line,
  output logic         egress_credit_stage,

  input  logic         link_up,
  input  logic         link_init,
  input  logic [7:0]   link_epoch,
  input  logic [7:0]   proposal,
  input  logic         proposal_ack,
  output logic         init_sent,
  output logic         init_sent_ack,

  input  logic         credit_count_valid,
  input  logic [7:0]   credit_count,
  input  logic [7:0]   slots_read,

  output logic         alloc_valid,
  output logic [95:0]  alloc_hdr,
  input  logic         alloc_ready,
  input  logic [4:0]   alloc_id,

  output logic         answer_valid,
  output logic [95:0]  answer_hdr,
  input  logic         answer_ready,

  input  logic [11:0]  marker_interval,
  input  logic         crc_inject,
  output logic [4:0]   credits_held,

  output logic [527:0] tx_data
);

  logic [4:0]   queue_count;
  logic [2:0]   queue_writes;
  logic [95:0]  queue_hdr0;
  logic [95:0]  queue_hdr1;
  logic [95:0]  queue_hdr2;
  logic [1:0]   queue_pop;
  logic         queue_claim;
  logic [1:0]   queue_claim_index;
  logic         line_read;
  logic         line_discard;
  logic         line_available;
  logic [511:0] line_data;
  logic         fifo_room;
  logic         fifo_write;
  logic [527:0] fifo_data;
  logic         fifo_read;
  logic         fifo_read_valid;
  logic [527:0] fifo_read_data;

  egress_queue u_egress_queue (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .egress_valid(egress_valid),
    .egress_hdr(egress_hdr),
    .egress_data(egress_data),
    .egress_credit_hdr(egress_credit_hdr),
    .egress_credit_line(egress_credit_line),
    .egress_credit_stage(egress_credit_stage),
    .queue_count(queue_count),
    .queue_writes(queue_writes),
    .queue_hdr0(queue_hdr0),
    .queue_hdr1(queue_hdr1),
    .queue_hdr2(queue_hdr2),
    .queue_pop(queue_pop),
    .queue_claim(queue_claim),
    .queue_claim_index(queue_claim_index),
    .line_read(line_read),
    .line_discard(line_discard),
    .line_available(line_available),
    .line_data(line_data),
    .answer_valid(answer_valid),
    .answer_hdr(answer_hdr),
    .answer_ready(answer_ready)
  );

  tx_scheduler u_tx_scheduler (
    .clk(core_clk),
    .reset(core_reset),
    .fifo_reset(fifo_core_reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .link_init(link_init),
    .link_epoch(link_epoch),
    .proposal(proposal),
    .proposal_ack(proposal_ack),
    .init_sent(init_sent),
    .init_sent_ack(init_sent_ack),
    .credit_count_valid(credit_count_valid),
    .credit_count(credit_count),
    .slots_read(slots_read),
    .crc_inject(crc_inject),
    .credits_held(credits_held),
    .queue_count(queue_count),
    .queue_writes(queue_writes),
    .queue_hdr0(queue_hdr0),
    .queue_hdr1(queue_hdr1),
    .queue_hdr2(queue_hdr2),
    .queue_pop(queue_pop),
    .queue_claim(queue_claim),
    .queue_claim_index(queue_claim_index),
    .line_read(line_read),
    .line_discard(line_discard),
    .line_available(line_available),
    .line_data(line_data),
    .alloc_valid(alloc_valid),
    .alloc_hdr(alloc_hdr),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .fifo_room(fifo_room),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data)
  );

  tx_fifo u_tx_fifo (
    .core_clk(core_clk),
    .core_reset(fifo_core_reset),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_data(fifo_data),
    .write_room(fifo_room),
    .tx_clk(tx_clk),
    .tx_reset(tx_reset),
    .read(fifo_read),
    .read_valid(fifo_read_valid),
    .read_data(fifo_read_data)
  );

  tx_output u_tx_output (
    .tx_clk(tx_clk),
    .tx_reset(tx_reset),
    .marker_interval(marker_interval),
    .read_valid(fifo_read_valid),
    .read_data(fifo_read_data),
    .read(fifo_read),
    .tx_data(tx_data)
  );

endmodule
