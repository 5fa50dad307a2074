package sncp_pkg;

  // sizing
  localparam int NUM_ODU = 48;
  localparam int NUM_SLOT = 80;
  localparam int NUM_BANK = 8;

  // ODU numbers predecoded in groups of 16
  localparam int ODU_GROUPS = (NUM_ODU + 15) / 16;

  // slot buffer
  localparam int RING = 51;
  localparam int FILL = 1;
  localparam int LONG_LIMIT = 49;

  // egress request to response, in cycles
  localparam int EG_LATENCY = 7;

  // context SRAM
  localparam int CTX_DEPTH = 128;
  localparam int CTX_WIDTH = 64;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h534E_4350;

endpackage
