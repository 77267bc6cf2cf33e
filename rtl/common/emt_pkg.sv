// Strathspey-EMT shared sizes and codes
package emt_pkg;

  // MLP array width, planned 2, accepted 1 to 3
  parameter int ARRAY_COLUMNS = 2;

  // passes per layer and cycles per edge frame
  parameter int HIDDEN_PASSES = (8 + ARRAY_COLUMNS - 1) / ARRAY_COLUMNS;
  parameter int FRAME_CYCLES = 2 * HIDDEN_PASSES + 1;

  // widths
  parameter int COORD_BITS = 16;
  parameter int DIFF_BITS = 17;
  parameter int R2_BITS = 36;
  parameter int FORCE_BITS = 21;
  parameter int ID_BITS = 10;
  parameter int RESULT_CREDITS = 8;

  // halo runs: slots per region, and the limits of regions n, s and e, w
  parameter int HALO_RUNS = 10;
  parameter int NORTH_SOUTH_RUNS = 10;
  parameter int EAST_WEST_RUNS = 4;

  // sentinel for a coordinate that left the Q4.12 range
  parameter logic [15:0] COORD_INVALID = 16'h8000;

  // region codes
  typedef enum logic [2:0] {
    REGION_HOME  = 3'd0,
    REGION_NORTH = 3'd1,
    REGION_EAST  = 3'd2,
    REGION_SOUTH = 3'd3,
    REGION_WEST  = 3'd4
  } region_t;

  // tile broadcast word kinds
  typedef enum logic [1:0] {
    BC_RECORD = 2'd0,
    BC_LOAD   = 2'd1,
    BC_SWITCH = 2'd2,
    BC_CONFIG = 2'd3
  } bc_kind_t;

  // link packet types
  typedef enum logic [3:0] {
    PKT_NODE     = 4'd0,
    PKT_HALO_SUM = 4'd1,
    PKT_CONFIG   = 4'd2,
    PKT_BEGIN    = 4'd3,
    PKT_SEND     = 4'd4,
    PKT_START    = 4'd5,
    PKT_READOUT  = 4'd6,
    PKT_FORCES   = 4'd7,
    PKT_DONE     = 4'd8
  } packet_type_t;

  // tile configuration word addresses
  parameter int CFG_W1 = 0;
  parameter int CFG_W2 = 8;
  parameter int CFG_W3 = 16;
  parameter int CFG_B1 = 17;
  parameter int CFG_B2 = 25;
  parameter int CFG_B3 = 33;
  parameter int CFG_CUTOFF = 34;
  parameter int CFG_SHIFTS = 35;

  // macro configuration word addresses
  parameter int CFG_PITCH = 64;

endpackage
