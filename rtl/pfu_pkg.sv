// Widths and field positions shared by the parameter fetch unit.
package pfu_pkg;

  // TILE COMMAND
  localparam int TILE_W = 8;
  localparam int LIST_ADDR_W = 30;      // word address, byte address bits 31:2
  localparam int COUNT_W = 18;
  localparam int TC_X_LSB = 0;
  localparam int TC_Y_LSB = 8;
  localparam int TC_ADDR_LSB = 16;
  localparam int TC_COUNT_LSB = 46;

  // CACHE
  localparam int ID_W = 24;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int TAG_W = 18;
  localparam int EPOCH_W = 3;
  localparam int TAG_ENTRY_W = TAG_W + EPOCH_W;   // {epoch, tag} in a 64x21 macro
  localparam int FILL_ENTRIES = 64;
  localparam int FILL_W = 6;
  localparam int LIST_ENTRY_LIMIT = 32;

  // RECORD LAYOUT, 64 BYTES LITTLE ENDIAN
  localparam int RECORD_W = 512;
  localparam int EDGE_AB_W = 24;
  localparam int EDGE_C_W = 40;
  localparam int PLANE_AB_W = 32;
  localparam int PLANE_C_W = 44;
  localparam int STATE_W = 7;
  localparam int REC_EDGE_LSB = 0;      // edge k at 88*k: A, B, C
  localparam int REC_EDGE_STRIDE = 88;
  localparam int REC_PLANE_LSB = 264;   // plane k (0 depth, 1 1/w) at 264 + 108*k: A, B, C
  localparam int REC_PLANE_STRIDE = 108;
  localparam int REC_STATE_LSB = 480;   // bits 511:487 are reserved and ignored

  // SETUP LAYOUT ON rs_data
  localparam int SETUP_W = 544;
  localparam int EDGE_CR_W = 48;
  localparam int PLANE_CR_W = 52;
  localparam int OUT_EDGE_LSB = 0;      // edge k at 96*k: A, B, rebased C
  localparam int OUT_EDGE_STRIDE = 96;
  localparam int OUT_PLANE_LSB = 288;   // plane k at 288 + 116*k: A, B, rebased C
  localparam int OUT_PLANE_STRIDE = 116;
  localparam int OUT_TILE_X_LSB = 520;
  localparam int OUT_TILE_Y_LSB = 528;
  localparam int OUT_LAST_BIT = 536;
  localparam int OUT_STATE_LSB = 537;

  // AXI
  localparam int AXI_ADDR_W = 32;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_ID_W = 6;

  // AHB REGISTER OFFSETS
  localparam logic [7:0] REG_EPOCH = 8'h00;
  localparam logic [7:0] REG_RECORD_BASE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_HIT_COUNT = 8'h0C;
  localparam logic [7:0] REG_MISS_COUNT = 8'h10;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h14;

endpackage
