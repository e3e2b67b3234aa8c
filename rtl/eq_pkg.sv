// ===========================================================================
// eq_pkg.sv : shared widths and chain op codes
// ===========================================================================

package eq_pkg;

  // Stream
  localparam int SAMPLE_W  = 12;
  localparam int RESULT_W  = 16;
  localparam int TAP_W     = 14;
  localparam int TAPS      = 16;
  localparam int SLOTS     = 16;
  localparam int ZONES     = 8;
  localparam int PARTS     = 8;
  localparam int MAC_LANES = 8;
  localparam int HALF      = TAPS / 2;

  // Chains
  localparam int CMD_W = 48;
  localparam int RET_W = 66;

  // Command op codes
  localparam logic [2:0] OP_CFG   = 3'd0;
  localparam logic [2:0] OP_TGT   = 3'd1;
  localparam logic [2:0] OP_ERC   = 3'd2;
  localparam logic [2:0] OP_ERD   = 3'd3;
  localparam logic [2:0] OP_SWR   = 3'd4;
  localparam logic [2:0] OP_EINIT = 3'd5;
  localparam logic [2:0] OP_TRD   = 3'd6;

  // Energy word fields
  localparam int E0_LSB     = 0;
  localparam int E0_W       = 24;
  localparam int E1_LSB     = 24;
  localparam int E1_W       = 25;
  localparam int FROZEN_BIT = 49;
  localparam int S_LSB      = 50;
  localparam int S_W        = 14;

endpackage
