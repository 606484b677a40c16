// Link format and sizes shared by the units
package elara_pkg;

  // sizes
  localparam int READ_TAG_BITS   = 7;
  localparam int WRITE_TAG_BITS  = 6;
  localparam int ADDR_BITS       = 34;
  localparam int SRC_BITS        = 8;
  localparam int HALF_BITS       = 256;
  localparam int SEQ_BITS        = 8;
  localparam int REPLAY_FLITS    = 128;
  localparam int REPLAY_HOLDOFF  = 320;
  localparam int INIT_RETRY      = 1024;
  localparam int CREDIT_BITS     = 7;
  localparam int CREDIT_MAX      = 127;

  // control flit layout, in flit bits
  localparam int SLOT_BITS       = 144;
  localparam int TRAILER_LSB     = 432;

  // slot fields, in slot bits
  localparam int SLOT_OPCODE_LSB = 0;
  localparam int SLOT_TAG_LSB    = 4;
  localparam int SLOT_ADDR_LSB   = 11;
  localparam int SLOT_META_LSB   = 45;
  localparam int SLOT_MASK_LSB   = 61;
  localparam int SLOT_STATUS_LSB = 11;
  localparam int SLOT_RMETA_LSB  = 13;

  // slot opcodes
  localparam logic [3:0] OP_EMPTY      = 4'd0;
  localparam logic [3:0] OP_READ       = 4'd1;
  localparam logic [3:0] OP_WRITE      = 4'd2;
  localparam logic [3:0] OP_READ_DATA  = 4'd8;
  localparam logic [3:0] OP_WRITE_DONE = 4'd9;

  // trailer fields, in trailer bits (trailer bit t is flit bit 432 + t)
  localparam int TR_CRC_LSB      = 0;
  localparam int TR_SEQ_LSB      = 32;
  localparam int TR_ACK_LSB      = 40;
  localparam int TR_REPLAY_REQ   = 48;
  localparam int TR_RUN_LSB      = 49;
  localparam int TR_KIND_LSB     = 51;
  localparam int TR_RCREDIT_LSB  = 53;
  localparam int TR_WCREDIT_LSB  = 57;

  // flit kinds
  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_INIT   = 2'd2;
  localparam logic [1:0] KIND_ACK    = 2'd3;

  // CRC-32
  localparam logic [31:0] CRC_POLY   = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;

  // read return status
  localparam logic [1:0] RD_GOOD      = 2'd0;
  localparam logic [1:0] RD_CANCELLED = 2'd1;
  localparam logic [1:0] RD_ERROR     = 2'd2;

  // ring packets
  localparam logic [1:0] RING_READ       = 2'd0;
  localparam logic [1:0] RING_WRITE      = 2'd1;
  localparam logic [1:0] RING_READ_RESP  = 2'd2;
  localparam logic [1:0] RING_WRITE_RESP = 2'd3;
  localparam logic [31:0] ID_VALUE       = 32'h454C_4D43;

  // register indexes
  localparam logic [5:0] REG_CONFIG        = 6'd0;
  localparam logic [5:0] REG_STATUS        = 6'd1;
  localparam logic [5:0] REG_CREDITS       = 6'd2;
  localparam logic [5:0] REG_LINK_ERRORS   = 6'd3;
  localparam logic [5:0] REG_READ_LATENCY  = 6'd4;
  localparam logic [5:0] REG_ERROR_ADDRESS = 6'd5;
  localparam logic [5:0] REG_ERROR_COUNT   = 6'd6;
  localparam logic [5:0] REG_ID            = 6'd7;
  localparam logic [5:0] REG_SCRATCH       = 6'd8;

  // configuration reset values
  localparam logic        CONFIG_GATE_RESET           = 1'b1;
  localparam logic [7:0]  CONFIG_ACK_INTERVAL_RESET   = 8'd32;
  localparam logic [15:0] CONFIG_REPLAY_TIMEOUT_RESET = 16'd512;

endpackage
