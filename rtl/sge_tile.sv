// =============================================================================
// sge_tile.sv
// Tile partition: walker, lanes, arbiter, accumulator, BIST
// =============================================================================

module sge_tile
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  output logic        status_done,
  output logic        status_ready,

  input  logic        bcast_valid,
  input  logic [63:0] bcast_data,
  output logic        bcast_credit,

  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_credit,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [3:0]  mbist_macro,
  output logic [2:0]  mbist_element,
  output logic [7:0]  mbist_address,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
