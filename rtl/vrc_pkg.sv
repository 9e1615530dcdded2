// Rosebay-VRC shared constants
package vrc_pkg;

  // time format: unsigned Q8.16 voxels, saturating
  localparam logic [23:0] T_INF = 24'hFFFFFF;

  // march lanes in each partition, set from the first synthesis
  localparam int NUM_LANES = 3;

  // scan chains declared on the ports, stitched by the flow
  localparam int SCAN_CHAINS_PART = 48;
  localparam int SCAN_CHAINS_TOP = 22;
  localparam int SCAN_CHAINS = 4 * SCAN_CHAINS_PART + SCAN_CHAINS_TOP;

  // hit message fields
  localparam int HIT_W = 96;
  localparam int HIT_PIXEL_LSB = 0;
  localparam int HIT_FLAG_BIT = 10;
  localparam int HIT_T_LSB = 11;
  localparam int HIT_DENSITY_LSB = 35;
  localparam int HIT_X_LSB = 43;
  localparam int HIT_Y_LSB = 49;
  localparam int HIT_Z_LSB = 55;
  localparam int HIT_REASON_LSB = 61;
  localparam int HIT_SAMPLES_LSB = 63;
  localparam int HIT_SKIPS_LSB = 72;
  localparam int HIT_LOOKUPS_LSB = 80;
  localparam int HIT_REPLAYS_LSB = 88;

  // retire reasons
  localparam logic [1:0] REASON_HIT = 2'd0;
  localparam logic [1:0] REASON_EXIT = 2'd1;
  localparam logic [1:0] REASON_LIMIT = 2'd2;
  localparam logic [1:0] REASON_FAR = 2'd3;

  // credits across the partition boundary
  localparam int RAY_CREDITS = 8;
  localparam int FILL_CREDITS = 8;
  localparam int HIT_CREDITS = 8;

endpackage
