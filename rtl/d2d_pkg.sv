package d2d_pkg;

  // sizing
  localparam int LANE_BUFFER_DEPTH = 16;
  localparam int LANE_BUFFER_ENTRIES = LANE_BUFFER_DEPTH + 1;

  // credits between top and partition
  localparam int HDR_CREDITS = 16;
  localparam int LINE_CREDITS = 64;
  localparam int STAGE_CREDITS = 4;
  localparam int RSP_CREDITS = 6;

  // link protocol
  localparam int READ_IDS = 32;
  localparam int TX_FIFO_DEPTH = 4;
  localparam int INIT_SPACING = 32;
  localparam int MARKER_INTERVAL_RESET = 1024;
  localparam int MARKER_INTERVAL_MIN = 16;

  // top
  localparam int FENCE_SLOTS = 4;
  localparam int INCREMENT_SLOTS = 4;
  localparam int LINK_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = 144;

  // header fields
  localparam int HDR_BITS = 96;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_FENCE = 4'd3;
  localparam logic [3:0] OP_READ_RSP = 4'd8;
  localparam logic [3:0] OP_WRITE_CPL = 4'd9;
  localparam logic [3:0] OP_WRITE_RSP = 4'd10;
  localparam logic [3:0] STATUS_GOOD = 4'd0;
  localparam logic [3:0] STATUS_LINK_DOWN = 4'd1;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd2;

  // block coding
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [63:0] IDLE_PAYLOAD = 64'hB14D_3CC3_A55A_0FE1;
  localparam logic [63:0] MARKER_PAYLOAD = 64'h6D9B_E817_2E4A_F035;
  localparam logic [7:0] TYPE_HEADER = 8'h4B;
  localparam logic [7:0] TYPE_CREDIT = 8'h2D;
  localparam logic [7:0] TYPE_INIT = 8'h78;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // control flit content
  localparam int SLOT_BITS = 111;
  localparam int CONTENT_CREDIT_LSB = 333;
  localparam int CONTENT_EPOCH_LSB = 341;
  localparam int CONTENT_ACK_BIT = 349;
  localparam int CONTENT_CRC_LSB = 416;

endpackage
