// ===========================================================================
// pmr_pkg.sv : Ariege-PMR sizes and command codes
// ===========================================================================

package pmr_pkg;

  // Queue and tracker sizes
  localparam int WPQ_DEPTH     = 26;
  localparam int WPQ_IDX_W     = 5;
  localparam int RR_DEPTH      = 16;
  localparam int RR_IDX_W      = 4;
  localparam int TRACKER_DEPTH = 32;
  localparam int TRACKER_IDX_W = 5;

  // Command fields
  localparam int LINE_W = 9;
  localparam int ID_W   = 8;
  localparam int WLAT_W = 6;

  // Lanes and scan chains
  localparam int LANES       = 8;
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // Command codes
  localparam logic [1:0] OP_NOP    = 2'd0;
  localparam logic [1:0] OP_XREAD  = 2'd1;
  localparam logic [1:0] OP_XWRITE = 2'd2;
  localparam logic [1:0] OP_SEND   = 2'd3;

endpackage
