// =============================================================================
// sge_pkg.sv
// Sizes, job codes and tile commands
// =============================================================================

package sge_pkg;

  // ---------------------------------------------------------------------------
  // Size parameter
  // ---------------------------------------------------------------------------
  localparam int LANES          = 4;

  // ---------------------------------------------------------------------------
  // Matrix and vector sizes
  // ---------------------------------------------------------------------------
  localparam int TILES          = 4;
  localparam int ROWS           = 2048;
  localparam int TILE_COLUMNS   = 256;
  localparam int COLUMNS        = TILES * TILE_COLUMNS;
  localparam int TILE_NONZEROS  = 2048;
  localparam int BANKS          = 8;
  localparam int BANK_WORDS     = 128;
  localparam int SCAN_CHAINS    = 16;

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  localparam int BCAST_CREDITS  = 8;
  localparam int DRAIN_CREDITS  = 8;
  localparam int JOB_QUEUE      = 4;

  // ---------------------------------------------------------------------------
  // Job types (JOB register, bits 2:0)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] JOB_LOAD_WEIGHTS  = 3'd1;
  localparam logic [2:0] JOB_LOAD_VECTOR   = 3'd2;
  localparam logic [2:0] JOB_FORWARD       = 3'd3;
  localparam logic [2:0] JOB_LOAD_GRADIENT = 3'd4;
  localparam logic [2:0] JOB_TRANSPOSED    = 3'd5;
  localparam logic [2:0] JOB_READ_RESULTS  = 3'd6;

  // ---------------------------------------------------------------------------
  // Tile commands (cmd_op)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OP_LOAD_WEIGHTS   = 3'd1;
  localparam logic [2:0] OP_FORWARD        = 3'd2;
  localparam logic [2:0] OP_DRAIN          = 3'd3;
  localparam logic [2:0] OP_LOAD_GRADIENT  = 3'd4;
  localparam logic [2:0] OP_TRANSPOSED     = 3'd5;

  // ---------------------------------------------------------------------------
  // Broadcast beats per tile command
  // ---------------------------------------------------------------------------
  localparam int POINTER_BEATS  = TILE_COLUMNS / 2;
  localparam int NONZERO_BEATS  = TILE_NONZEROS / 2;
  localparam int X_BEATS        = TILE_COLUMNS / 4;
  localparam int DY_BEATS       = ROWS / 4;
  localparam int DRAIN_BEATS    = ROWS / 2;
  localparam int DX_BEATS       = TILE_COLUMNS / 2;

endpackage
