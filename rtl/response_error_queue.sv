module response_error_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [95:0] push_hdr,
  input  logic        pop,
  output logic        head_valid,
  output logic [95:0] head_hdr,
  output logic        full
);

  logic [1:0]       entry_full;
  logic [1:0][95:0] entry_hdr;
  logic             write_pointer;
  logic             read_pointer;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    top_data_register #(
      .WIDTH(96)
    ) u_hdr (
      .clk(clk),
      .scan_en(scan_en),
      .load(push & (write_pointer == e[0])),
      .d(push_hdr),
      .q(entry_hdr[e])
    );
  end

  assign head_valid = entry_full[read_pointer];
  assign head_hdr = entry_hdr[read_pointer];

  // full is a register so that the issue decision reads no pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_full <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push) begin
        entry_full[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_full[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      full <= (&entry_full) ? !pop : ((|entry_full) & push & !pop);
    end
  end

endmodule
