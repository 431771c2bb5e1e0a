module response_merge (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic [3:0]         line_valid,
  input  logic [3:0][95:0]   line_hdr,
  input  logic [3:0][511:0]  line_data,
  output logic [3:0]         line_pop,

  input  logic               error_valid,
  input  logic [95:0]        error_hdr,
  output logic               error_pop,

  output logic               rsp_valid,
  input  logic               rsp_ready,
  output logic [95:0]        rsp_hdr,
  output logic [511:0]       rsp_data
);

  // per side: the link not served last goes first
  logic [1:0] side_valid;
  logic [1:0] side_second;
  logic [1:0] side_last;

  for (genvar s = 0; s < 2; s++) begin : g_side
    assign side_valid[s] = line_valid[2*s] | line_valid[2*s+1];
    assign side_second[s] = line_valid[2*s+1] & (!line_valid[2*s] | !side_last[s]);
  end

  // centre: west, east and the top's error answers in turn; centre_last
  // holds west or east when one of them was served last
  logic [2:0] source_valid;
  logic [1:0] centre_last;
  logic [2:0] grant;
  logic       any_valid;
  logic       load;

  assign source_valid = {error_valid, side_valid[1], side_valid[0]};
  assign any_valid = |source_valid;

  always_comb begin
    grant = 3'b000;
    if (centre_last[0]) begin
      if (source_valid[1]) begin
        grant = 3'b010;
      end else if (source_valid[2]) begin
        grant = 3'b100;
      end else if (source_valid[0]) begin
        grant = 3'b001;
      end
    end else if (centre_last[1]) begin
      if (source_valid[2]) begin
        grant = 3'b100;
      end else if (source_valid[0]) begin
        grant = 3'b001;
      end else if (source_valid[1]) begin
        grant = 3'b010;
      end
    end else begin
      if (source_valid[0]) begin
        grant = 3'b001;
      end else if (source_valid[1]) begin
        grant = 3'b010;
      end else if (source_valid[2]) begin
        grant = 3'b100;
      end
    end
  end

  // the output register takes a line whenever it is empty or being taken
  assign load = (!rsp_valid | rsp_ready) & any_valid;

  logic [3:0] link_grant;

  assign link_grant[0] = grant[0] & !side_second[0];
  assign link_grant[1] = grant[0] & side_second[0];
  assign link_grant[2] = grant[1] & !side_second[1];
  assign link_grant[3] = grant[1] & side_second[1];
  assign line_pop = load ? link_grant : 4'b0000;
  assign error_pop = load & grant[2];

  logic [95:0]  select_hdr;
  logic [511:0] select_data;

  always_comb begin
    select_hdr = grant[2] ? error_hdr : '0;
    select_data = '0;
    for (int n = 0; n < 4; n++) begin
      select_hdr = select_hdr | (link_grant[n] ? line_hdr[n] : '0);
      select_data = select_data | (link_grant[n] ? line_data[n] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      side_last <= 2'b00;
      centre_last <= 2'b00;
    end else begin
      if (!rsp_valid | rsp_ready) begin
        rsp_valid <= any_valid;
      end
      if (load) begin
        centre_last <= grant[1:0];
        for (int s = 0; s < 2; s++) begin
          if (grant[s]) begin
            side_last[s] <= side_second[s];
          end
        end
      end
    end
  end

  top_data_register #(
    .WIDTH(608)
  ) u_output (
    .clk(clk),
    .scan_en(scan_en),
    .load(load),
    .d({select_hdr, select_data}),
    .q({rsp_hdr, rsp_data})
  );

endmodule
