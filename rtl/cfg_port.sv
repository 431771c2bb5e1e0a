module cfg_port (
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RAISE,
    STATE_ACK
  } state_t;

  state_t state;
  logic   request;

  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(cfg_req),
    .q(request)
  );

  // the fields are sampled only once the synchronised request is high,
  // which is what their two-period maximum delay rests on
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= 12'd0;
      access_data <= 32'd0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request) begin
            access_valid <= 1'b1;
            access_write <= cfg_write;
            access_address <= cfg_addr;
            access_data <= cfg_wdata;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (response_valid) begin
            cfg_rdata <= response_data;
            state <= STATE_RAISE;
          end
        end
        STATE_RAISE: begin
          cfg_ack <= 1'b1;
          state <= STATE_ACK;
        end
        STATE_ACK: begin
          if (!request) begin
            cfg_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
