// ============================================================================
// pambiche_pkg.sv : Pambiche-SC sizes and field widths
// ============================================================================

package pambiche_pkg;

  // Accumulation banks
  localparam int ACCUM_BANKS   = 8;

  // Scan chains per level
  localparam int LANE_CHAINS   = 6;
  localparam int ACCUM_CHAINS  = 4;
  localparam int TOP_CHAINS    = 4;
  localparam int SCAN_CHAINS   = TOP_CHAINS + 4 * LANE_CHAINS + ACCUM_CHAINS;

  // Stream and window fields
  localparam int SAMPLE_W      = 32;
  localparam int BEAT_W        = 128;
  localparam int TUSER_W       = 29;
  localparam int WIN_BEATS     = 256;
  localparam int HDR_BEATS     = 3;

  // Tile and voxel fields
  localparam int VOXELS        = 1024;
  localparam int INDEX_W       = 10;
  localparam int MAX_TILES     = 512;

  // Contribution and sum widths
  localparam int CTB_W         = 21;
  localparam int SUM_W         = 24;
  localparam int COUNT_W       = 5;

  // Sixteen 21-bit contributions fit 25 bits, so the banks add exactly and
  // the drain limits each sum to SUM_W.
  localparam int ACC_W         = 25;

  // Parameter table
  localparam int ORIGINS       = 16;
  localparam int PARAM_WORDS   = 4;

endpackage
