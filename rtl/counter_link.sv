module counter_link
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cpl_valid,
  input  logic [7:0]   cpl_domain,
  input  logic         push,
  input  logic [7:0]   push_domain,
  input  logic         link_up,

  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [63:0]  read_data,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [63:0]  write_data,
  output logic [63:0]  write_mask,

  output logic         usable,
  output logic         clearing,
  output logic         increment_full,
  output logic [2:0]   pending_increments,
  output logic         retire,
  output logic [255:0] bitmap,
  output logic         last_write_valid,
  output logic [5:0]   last_write_word,
  output logic [3:0]   last_write_touched,
  output logic [3:0]   last_write_nonzero,
  output logic         strand_now,
  output logic         strand_seen,
  output logic [31:0]  outstanding,
  output logic [31:0]  stranded
);

  typedef enum logic [1:0] {
    STATE_CLEAR,
    STATE_NORMAL,
    STATE_DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [5:0] clear_address;
  logic       seen_up;

  // increment queue; the pointers wrap, so the slot count is a power of two
  localparam int POINTER_BITS = $clog2(INCREMENT_SLOTS);

  logic [INCREMENT_SLOTS-1:0][7:0] queue_domain;
  logic [POINTER_BITS-1:0]         queue_write_pointer;
  logic [POINTER_BITS-1:0]         queue_read_pointer;
  logic [2:0]                      queue_count;
  logic                            queue_empty;
  logic [7:0]                      head_domain;

  assign queue_empty = (queue_count == 3'd0);
  assign head_domain = queue_domain[queue_read_pointer];

  // select: completions first, an increment of the same word rides along
  logic       completion;
  logic       merge;
  logic       increment_pop;
  logic       select_valid;
  logic [5:0] select_word;
  logic [3:0] select_increment;
  logic [3:0] select_decrement;

  assign completion = cpl_valid & (state != STATE_CLEAR);
  assign merge = completion & !queue_empty & (head_domain[7:2] == cpl_domain[7:2]);
  assign increment_pop = !queue_empty & (!completion | merge);
  assign select_valid = completion | increment_pop;
  assign select_word = completion ? cpl_domain[7:2] : head_domain[7:2];

  always_comb begin
    select_increment = 4'b0000;
    select_decrement = 4'b0000;
    if (increment_pop) begin
      select_increment[head_domain[1:0]] = 1'b1;
    end
    if (completion) begin
      select_decrement[cpl_domain[1:0]] = 1'b1;
    end
  end

  assign read_enable = select_valid;
  assign read_address = select_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_domain <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= 3'd0;
      increment_full <= 1'b0;
    end else begin
      if (push) begin
        queue_domain[queue_write_pointer] <= push_domain;
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (increment_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, increment_pop};
      increment_full <= (queue_count + {2'd0, push} - {2'd0, increment_pop}) == 3'(INCREMENT_SLOTS);
    end
  end

  // read stage: the macro reads the word on the edge that starts it, and
  // its output is registered before any logic, since it comes late
  logic        stage_valid;
  logic [5:0]  stage_word;
  logic [3:0]  stage_increment;
  logic [3:0]  stage_decrement;
  logic        stage_forward;
  logic        update_valid;
  logic [5:0]  update_word;
  logic [3:0]  update_increment;
  logic [3:0]  update_decrement;
  logic [63:0] last_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_word <= 6'd0;
      stage_increment <= 4'b0000;
      stage_decrement <= 4'b0000;
      stage_forward <= 1'b0;
    end else begin
      stage_valid <= select_valid;
      stage_word <= select_word;
      stage_increment <= select_increment;
      stage_decrement <= select_decrement;
      stage_forward <= update_valid & (update_word == select_word);
    end
  end

  // the macro returns the old word when it is written on the read edge, so
  // the word of the update stage on that edge is taken instead
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      read_word <= stage_forward ? last_write_data : read_data;
    end
  end

  // update stage: the word of the write one edge ahead is newer than the one
  // read; the selects are decided a cycle early, and while clearing neither
  // is used so the word written is zero
  logic       forward;
  logic       read_used;
  logic [3:0] lane_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_word <= 6'd0;
      update_increment <= 4'b0000;
      update_decrement <= 4'b0000;
      forward <= 1'b0;
      read_used <= 1'b0;
      lane_write <= 4'b1111;
    end else begin
      update_valid <= stage_valid;
      update_word <= stage_word;
      update_increment <= stage_increment;
      update_decrement <= stage_decrement;
      forward <= update_valid & (update_word == stage_word);
      read_used <= (state_next != STATE_CLEAR);
      lane_write <= (state_next == STATE_CLEAR) ? 4'b1111 : (stage_increment | stage_decrement);
    end
  end

  // increments not yet in the update stage, which the fences wait for
  assign pending_increments = queue_count + {2'd0, stage_valid & (|stage_increment)};
  assign retire = update_valid & (|update_increment);

  logic [63:0] old_word;
  logic [63:0] new_word;
  logic [3:0]  touched;
  logic [3:0]  nonzero;
  logic [63:0] touched_mask;

  assign old_word = forward ? last_write_data : (read_used ? read_word : 64'd0);
  assign touched = update_increment | update_decrement;

  // plus or minus one as a toggle mask: a bit flips when every lower bit is
  // one (increment) or zero (decrement), which keeps the carry out of a ripple
  logic [3:0]       step;
  logic [3:0][15:0] lower_ones;
  logic [3:0][15:0] lower_zeros;

  assign step = update_increment ^ update_decrement;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lower_ones[lane][0] = 1'b1;
    assign lower_zeros[lane][0] = 1'b1;
    for (genvar bit_index = 1; bit_index < 16; bit_index++) begin : g_bit
      assign lower_ones[lane][bit_index] = &old_word[16*lane +: bit_index];
      assign lower_zeros[lane][bit_index] = !(|old_word[16*lane +: bit_index]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        new_word[16*lane + bit_index] = old_word[16*lane + bit_index]
                                        ^ (step[lane] & (update_increment[lane] ? lower_ones[lane][bit_index]
                                                                                : lower_zeros[lane][bit_index]));
      end
      case ({update_increment[lane], update_decrement[lane]})
        2'b10: nonzero[lane] = (old_word[16*lane +: 16] != 16'hFFFF);
        2'b01: nonzero[lane] = (old_word[16*lane +: 16] != 16'h0001);
        default: nonzero[lane] = (old_word[16*lane +: 16] != 16'h0000);
      endcase
      touched_mask[16*lane +: 16] = {16{lane_write[lane]}};
    end
  end

  assign write_enable = update_valid | clearing;
  assign write_address = clearing ? clear_address : update_word;
  assign write_data = new_word;
  assign write_mask = touched_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_write_valid <= 1'b0;
      last_write_word <= 6'd0;
      last_write_data <= 64'd0;
      last_write_touched <= 4'b0000;
      last_write_nonzero <= 4'b0000;
    end else begin
      last_write_valid <= update_valid;
      last_write_word <= update_word;
      last_write_data <= new_word;
      last_write_touched <= touched;
      last_write_nonzero <= nonzero;
    end
  end

  // nonzero bitmap, written with the counter a word at a time; the lanes
  // not touched take the flag of their unchanged counter, which they hold
  logic [3:0] word_flags;

  assign word_flags = strand_now ? 4'b0000 : nonzero;

  for (genvar word = 0; word < 64; word++) begin : g_bitmap
    top_gated_register #(
      .WIDTH(4)
    ) u_word (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .load((update_valid & (update_word == word)) | strand_now),
      .d(word_flags),
      .q(bitmap[4*word +: 4])
    );
  end

  // link state seen by the top
  logic drained;

  assign clearing = (state == STATE_CLEAR);
  assign usable = (state == STATE_NORMAL) & link_up;
  assign drained = queue_empty & !stage_valid & !update_valid & !cpl_valid;
  assign strand_now = (state == STATE_DRAIN) & drained;

  always_comb begin
    state_next = state;
    case (state)
      STATE_CLEAR: begin
        if (clear_address == 6'd63) begin
          state_next = STATE_NORMAL;
        end
      end
      STATE_NORMAL: begin
        if (seen_up & !link_up) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = STATE_CLEAR;
        end
      end
      default: begin
        state_next = STATE_CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_CLEAR;
      clear_address <= 6'd0;
      seen_up <= 1'b0;
      strand_seen <= 1'b0;
    end else begin
      state <= state_next;
      strand_seen <= strand_now;
      seen_up <= (state == STATE_NORMAL) & link_up;
      if (state == STATE_CLEAR) begin
        clear_address <= clear_address + 6'd1;
      end else begin
        clear_address <= 6'd0;
      end
    end
  end

  // write counts; the push and the completion are registered first, since
  // they come late in the cycle, and both are counted before the pipeline
  // lets a link be stranded
  logic        push_seen;
  logic        completion_seen;
  logic        count_up;
  logic        count_down;
  logic [31:0] count_toggle;

  assign count_up = push_seen & !completion_seen;
  assign count_down = completion_seen & !push_seen;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_outstanding
    if (bit_index == 0) begin : g_low
      assign count_toggle[bit_index] = count_up | count_down;
    end else begin : g_high
      assign count_toggle[bit_index] = (count_up & (&outstanding[bit_index-1:0]))
                                       | (count_down & !(|outstanding[bit_index-1:0]));
    end
  end

  // the stranded sum is split over three edges: the low half and its carry
  // on the strand edge, the third byte on the next and the top byte on the
  // one after, so that no carry runs over more than a byte in one cycle
  logic [16:0] strand_low;
  logic [15:0] strand_high;
  logic [8:0]  strand_third;
  logic        strand_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_seen <= 1'b0;
      completion_seen <= 1'b0;
      outstanding <= 32'd0;
      stranded <= 32'd0;
      strand_low <= 17'd0;
      strand_high <= 16'd0;
      strand_third <= 9'd0;
      strand_late <= 1'b0;
    end else begin
      push_seen <= push;
      completion_seen <= completion;
      strand_late <= strand_seen;
      if (strand_now) begin
        outstanding <= 32'd0;
        strand_low <= {1'b0, stranded[15:0]} + {1'b0, outstanding[15:0]};
        strand_high <= outstanding[31:16];
      end else begin
        outstanding <= outstanding ^ count_toggle;
      end
      if (strand_seen) begin
        stranded[15:0] <= strand_low[15:0];
        strand_third <= {1'b0, stranded[23:16]} + {1'b0, strand_high[7:0]} + {8'd0, strand_low[16]};
      end
      if (strand_late) begin
        stranded[31:16] <= {stranded[31:24] + strand_high[15:8] + {7'd0, strand_third[8]}, strand_third[7:0]};
      end
    end
  end

endmodule
