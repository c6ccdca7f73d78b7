// Sizes, codes and register offsets shared by the Sunward-MRU units.
package mru_pkg;

  // SIZES
  localparam int TRACKER_DEPTH = 201;   // 128 to 256 entries
  localparam int INDEX_WIDTH   = 8;     // ring index bits

  // PATH STATE
  localparam logic [1:0] STATE_DOWN    = 2'd0;
  localparam logic [1:0] STATE_UP_WAIT = 2'd1;
  localparam logic [1:0] STATE_LIVE    = 2'd2;
  localparam logic [1:0] STATE_RETRAIN = 2'd3;

  // SIDEBAND CODES
  localparam logic [3:0] SB_PATH_UP       = 4'h1;
  localparam logic [3:0] SB_PATH_DOWN     = 4'h2;
  localparam logic [3:0] SB_RETRAIN_START = 4'h3;
  localparam logic [3:0] SB_RETRAIN_DONE  = 4'h4;

  // REGISTER OFFSETS
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h04;
  localparam logic [7:0] REG_WINDOW_BASE = 8'h08;
  localparam logic [7:0] REG_LOG_CMD     = 8'h0C;
  localparam logic [7:0] REG_STATUS      = 8'h10;
  localparam logic [7:0] REG_OCCUPANCY   = 8'h14;
  localparam logic [7:0] REG_PATH_A      = 8'h18;
  localparam logic [7:0] REG_PATH_B      = 8'h1C;
  localparam logic [7:0] REG_ERROR       = 8'h20;
  localparam logic [7:0] REG_STREAMED    = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h4D52_0001;

  // ERROR BITS
  localparam int ERROR_FRAMING     = 0;
  localparam int ERROR_ACK_RANGE_A = 1;
  localparam int ERROR_ACK_RANGE_B = 2;
  localparam int ERROR_SB_CODE_A   = 3;
  localparam int ERROR_SB_CODE_B   = 4;
  localparam int ERROR_RGN_DONE    = 5;
  localparam int ERROR_WIDTH       = 6;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
