// =============================================================================
// sge_scan_hops.sv
// Scan chain crossings between shift groups
// =============================================================================

module sge_scan_hops (
  input  logic             clk_top,
  input  logic [2:0]       clk_tile,
  input  logic             scan_mode,

  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out,

  output logic [3:0][15:0] tile_scan_in,
  input  logic [3:0][15:0] tile_scan_out
);

  logic [15:0] retime;

  // ---------------------------------------------------------------------------
  // Top into tile 0
  // ---------------------------------------------------------------------------
  // Before scan insertion the top segment is empty. The flow splices the top's
  // own flops between scan_in and these latches.
  sge_lockup u_lockup_top_0  (.clk (clk_top), .d (scan_in[0]), .q (tile_scan_in[0][0]));
  sge_lockup u_lockup_top_1  (.clk (clk_top), .d (scan_in[1]), .q (tile_scan_in[0][1]));
  sge_lockup u_lockup_top_2  (.clk (clk_top), .d (scan_in[2]), .q (tile_scan_in[0][2]));
  sge_lockup u_lockup_top_3  (.clk (clk_top), .d (scan_in[3]), .q (tile_scan_in[0][3]));
  sge_lockup u_lockup_top_4  (.clk (clk_top), .d (scan_in[4]), .q (tile_scan_in[0][4]));
  sge_lockup u_lockup_top_5  (.clk (clk_top), .d (scan_in[5]), .q (tile_scan_in[0][5]));
  sge_lockup u_lockup_top_6  (.clk (clk_top), .d (scan_in[6]), .q (tile_scan_in[0][6]));
  sge_lockup u_lockup_top_7  (.clk (clk_top), .d (scan_in[7]), .q (tile_scan_in[0][7]));
  sge_lockup u_lockup_top_8  (.clk (clk_top), .d (scan_in[8]), .q (tile_scan_in[0][8]));
  sge_lockup u_lockup_top_9  (.clk (clk_top), .d (scan_in[9]), .q (tile_scan_in[0][9]));
  sge_lockup u_lockup_top_10 (.clk (clk_top), .d (scan_in[10]), .q (tile_scan_in[0][10]));
  sge_lockup u_lockup_top_11 (.clk (clk_top), .d (scan_in[11]), .q (tile_scan_in[0][11]));
  sge_lockup u_lockup_top_12 (.clk (clk_top), .d (scan_in[12]), .q (tile_scan_in[0][12]));
  sge_lockup u_lockup_top_13 (.clk (clk_top), .d (scan_in[13]), .q (tile_scan_in[0][13]));
  sge_lockup u_lockup_top_14 (.clk (clk_top), .d (scan_in[14]), .q (tile_scan_in[0][14]));
  sge_lockup u_lockup_top_15 (.clk (clk_top), .d (scan_in[15]), .q (tile_scan_in[0][15]));

  // ---------------------------------------------------------------------------
  // Tile 0 into tile 1
  // ---------------------------------------------------------------------------
  sge_lockup u_lockup_tile0_0  (.clk (clk_tile[0]), .d (tile_scan_out[0][0]), .q (tile_scan_in[1][0]));
  sge_lockup u_lockup_tile0_1  (.clk (clk_tile[0]), .d (tile_scan_out[0][1]), .q (tile_scan_in[1][1]));
  sge_lockup u_lockup_tile0_2  (.clk (clk_tile[0]), .d (tile_scan_out[0][2]), .q (tile_scan_in[1][2]));
  sge_lockup u_lockup_tile0_3  (.clk (clk_tile[0]), .d (tile_scan_out[0][3]), .q (tile_scan_in[1][3]));
  sge_lockup u_lockup_tile0_4  (.clk (clk_tile[0]), .d (tile_scan_out[0][4]), .q (tile_scan_in[1][4]));
  sge_lockup u_lockup_tile0_5  (.clk (clk_tile[0]), .d (tile_scan_out[0][5]), .q (tile_scan_in[1][5]));
  sge_lockup u_lockup_tile0_6  (.clk (clk_tile[0]), .d (tile_scan_out[0][6]), .q (tile_scan_in[1][6]));
  sge_lockup u_lockup_tile0_7  (.clk (clk_tile[0]), .d (tile_scan_out[0][7]), .q (tile_scan_in[1][7]));
  sge_lockup u_lockup_tile0_8  (.clk (clk_tile[0]), .d (tile_scan_out[0][8]), .q (tile_scan_in[1][8]));
  sge_lockup u_lockup_tile0_9  (.clk (clk_tile[0]), .d (tile_scan_out[0][9]), .q (tile_scan_in[1][9]));
  sge_lockup u_lockup_tile0_10 (.clk (clk_tile[0]), .d (tile_scan_out[0][10]), .q (tile_scan_in[1][10]));
  sge_lockup u_lockup_tile0_11 (.clk (clk_tile[0]), .d (tile_scan_out[0][11]), .q (tile_scan_in[1][11]));
  sge_lockup u_lockup_tile0_12 (.clk (clk_tile[0]), .d (tile_scan_out[0][12]), .q (tile_scan_in[1][12]));
  sge_lockup u_lockup_tile0_13 (.clk (clk_tile[0]), .d (tile_scan_out[0][13]), .q (tile_scan_in[1][13]));
  sge_lockup u_lockup_tile0_14 (.clk (clk_tile[0]), .d (tile_scan_out[0][14]), .q (tile_scan_in[1][14]));
  sge_lockup u_lockup_tile0_15 (.clk (clk_tile[0]), .d (tile_scan_out[0][15]), .q (tile_scan_in[1][15]));

  // ---------------------------------------------------------------------------
  // Tile 1 into tile 2
  // ---------------------------------------------------------------------------
  sge_lockup u_lockup_tile1_0  (.clk (clk_tile[1]), .d (tile_scan_out[1][0]), .q (tile_scan_in[2][0]));
  sge_lockup u_lockup_tile1_1  (.clk (clk_tile[1]), .d (tile_scan_out[1][1]), .q (tile_scan_in[2][1]));
  sge_lockup u_lockup_tile1_2  (.clk (clk_tile[1]), .d (tile_scan_out[1][2]), .q (tile_scan_in[2][2]));
  sge_lockup u_lockup_tile1_3  (.clk (clk_tile[1]), .d (tile_scan_out[1][3]), .q (tile_scan_in[2][3]));
  sge_lockup u_lockup_tile1_4  (.clk (clk_tile[1]), .d (tile_scan_out[1][4]), .q (tile_scan_in[2][4]));
  sge_lockup u_lockup_tile1_5  (.clk (clk_tile[1]), .d (tile_scan_out[1][5]), .q (tile_scan_in[2][5]));
  sge_lockup u_lockup_tile1_6  (.clk (clk_tile[1]), .d (tile_scan_out[1][6]), .q (tile_scan_in[2][6]));
  sge_lockup u_lockup_tile1_7  (.clk (clk_tile[1]), .d (tile_scan_out[1][7]), .q (tile_scan_in[2][7]));
  sge_lockup u_lockup_tile1_8  (.clk (clk_tile[1]), .d (tile_scan_out[1][8]), .q (tile_scan_in[2][8]));
  sge_lockup u_lockup_tile1_9  (.clk (clk_tile[1]), .d (tile_scan_out[1][9]), .q (tile_scan_in[2][9]));
  sge_lockup u_lockup_tile1_10 (.clk (clk_tile[1]), .d (tile_scan_out[1][10]), .q (tile_scan_in[2][10]));
  sge_lockup u_lockup_tile1_11 (.clk (clk_tile[1]), .d (tile_scan_out[1][11]), .q (tile_scan_in[2][11]));
  sge_lockup u_lockup_tile1_12 (.clk (clk_tile[1]), .d (tile_scan_out[1][12]), .q (tile_scan_in[2][12]));
  sge_lockup u_lockup_tile1_13 (.clk (clk_tile[1]), .d (tile_scan_out[1][13]), .q (tile_scan_in[2][13]));
  sge_lockup u_lockup_tile1_14 (.clk (clk_tile[1]), .d (tile_scan_out[1][14]), .q (tile_scan_in[2][14]));
  sge_lockup u_lockup_tile1_15 (.clk (clk_tile[1]), .d (tile_scan_out[1][15]), .q (tile_scan_in[2][15]));

  // ---------------------------------------------------------------------------
  // Tile 2 into tile 3
  // ---------------------------------------------------------------------------
  sge_lockup u_lockup_tile2_0  (.clk (clk_tile[2]), .d (tile_scan_out[2][0]), .q (tile_scan_in[3][0]));
  sge_lockup u_lockup_tile2_1  (.clk (clk_tile[2]), .d (tile_scan_out[2][1]), .q (tile_scan_in[3][1]));
  sge_lockup u_lockup_tile2_2  (.clk (clk_tile[2]), .d (tile_scan_out[2][2]), .q (tile_scan_in[3][2]));
  sge_lockup u_lockup_tile2_3  (.clk (clk_tile[2]), .d (tile_scan_out[2][3]), .q (tile_scan_in[3][3]));
  sge_lockup u_lockup_tile2_4  (.clk (clk_tile[2]), .d (tile_scan_out[2][4]), .q (tile_scan_in[3][4]));
  sge_lockup u_lockup_tile2_5  (.clk (clk_tile[2]), .d (tile_scan_out[2][5]), .q (tile_scan_in[3][5]));
  sge_lockup u_lockup_tile2_6  (.clk (clk_tile[2]), .d (tile_scan_out[2][6]), .q (tile_scan_in[3][6]));
  sge_lockup u_lockup_tile2_7  (.clk (clk_tile[2]), .d (tile_scan_out[2][7]), .q (tile_scan_in[3][7]));
  sge_lockup u_lockup_tile2_8  (.clk (clk_tile[2]), .d (tile_scan_out[2][8]), .q (tile_scan_in[3][8]));
  sge_lockup u_lockup_tile2_9  (.clk (clk_tile[2]), .d (tile_scan_out[2][9]), .q (tile_scan_in[3][9]));
  sge_lockup u_lockup_tile2_10 (.clk (clk_tile[2]), .d (tile_scan_out[2][10]), .q (tile_scan_in[3][10]));
  sge_lockup u_lockup_tile2_11 (.clk (clk_tile[2]), .d (tile_scan_out[2][11]), .q (tile_scan_in[3][11]));
  sge_lockup u_lockup_tile2_12 (.clk (clk_tile[2]), .d (tile_scan_out[2][12]), .q (tile_scan_in[3][12]));
  sge_lockup u_lockup_tile2_13 (.clk (clk_tile[2]), .d (tile_scan_out[2][13]), .q (tile_scan_in[3][13]));
  sge_lockup u_lockup_tile2_14 (.clk (clk_tile[2]), .d (tile_scan_out[2][14]), .q (tile_scan_in[3][14]));
  sge_lockup u_lockup_tile2_15 (.clk (clk_tile[2]), .d (tile_scan_out[2][15]), .q (tile_scan_in[3][15]));

  // ---------------------------------------------------------------------------
  // Retiming onto the group 0 clock
  // ---------------------------------------------------------------------------
  // Kit flops keep these stages out of scan insertion. The flop has only an
  // inverted output, so its input is inverted too.
  DFFHQNx1_ASAP7_75t_L u_retime_0  (.CLK (clk_top), .D (!tile_scan_out[3][0]), .QN (retime[0]));
  DFFHQNx1_ASAP7_75t_L u_retime_1  (.CLK (clk_top), .D (!tile_scan_out[3][1]), .QN (retime[1]));
  DFFHQNx1_ASAP7_75t_L u_retime_2  (.CLK (clk_top), .D (!tile_scan_out[3][2]), .QN (retime[2]));
  DFFHQNx1_ASAP7_75t_L u_retime_3  (.CLK (clk_top), .D (!tile_scan_out[3][3]), .QN (retime[3]));
  DFFHQNx1_ASAP7_75t_L u_retime_4  (.CLK (clk_top), .D (!tile_scan_out[3][4]), .QN (retime[4]));
  DFFHQNx1_ASAP7_75t_L u_retime_5  (.CLK (clk_top), .D (!tile_scan_out[3][5]), .QN (retime[5]));
  DFFHQNx1_ASAP7_75t_L u_retime_6  (.CLK (clk_top), .D (!tile_scan_out[3][6]), .QN (retime[6]));
  DFFHQNx1_ASAP7_75t_L u_retime_7  (.CLK (clk_top), .D (!tile_scan_out[3][7]), .QN (retime[7]));
  DFFHQNx1_ASAP7_75t_L u_retime_8  (.CLK (clk_top), .D (!tile_scan_out[3][8]), .QN (retime[8]));
  DFFHQNx1_ASAP7_75t_L u_retime_9  (.CLK (clk_top), .D (!tile_scan_out[3][9]), .QN (retime[9]));
  DFFHQNx1_ASAP7_75t_L u_retime_10 (.CLK (clk_top), .D (!tile_scan_out[3][10]), .QN (retime[10]));
  DFFHQNx1_ASAP7_75t_L u_retime_11 (.CLK (clk_top), .D (!tile_scan_out[3][11]), .QN (retime[11]));
  DFFHQNx1_ASAP7_75t_L u_retime_12 (.CLK (clk_top), .D (!tile_scan_out[3][12]), .QN (retime[12]));
  DFFHQNx1_ASAP7_75t_L u_retime_13 (.CLK (clk_top), .D (!tile_scan_out[3][13]), .QN (retime[13]));
  DFFHQNx1_ASAP7_75t_L u_retime_14 (.CLK (clk_top), .D (!tile_scan_out[3][14]), .QN (retime[14]));
  DFFHQNx1_ASAP7_75t_L u_retime_15 (.CLK (clk_top), .D (!tile_scan_out[3][15]), .QN (retime[15]));

  // Low outside scan mode
  assign scan_out = retime & {16{scan_mode}};

endmodule
