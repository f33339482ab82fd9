// =============================================================================
// sge_clocking.sv
// Clock root multiplexers, shift stagger and resets
// =============================================================================

module sge_clocking (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,

  output logic       clk_top,
  output logic       clk_cfg,
  output logic [3:0] clk_tile,

  output logic       core_rst,
  output logic       core_only_rst,
  output logic       cfg_rst,
  output logic       cfg_only_rst,
  output logic [3:0] tile_rst
);

  logic [4:0] shift_tap;
  logic       shift_select;
  logic       core_rst_n_sync;
  logic       cfg_rst_n_sync;

  // ---------------------------------------------------------------------------
  // Shift stagger line
  // ---------------------------------------------------------------------------
  sge_delay_line u_delay_line (
    .clk_in (scan_clk),
    .tap    (shift_tap)
  );

  assign shift_select = scan_mode && scan_en;

  // ---------------------------------------------------------------------------
  // Group 0 roots
  // ---------------------------------------------------------------------------
  sge_clock_mux u_mux_top (
    .clk_functional (core_clk),
    .clk_shift      (shift_tap[0]),
    .shift_select   (shift_select),
    .clk_out        (clk_top)
  );

  sge_clock_mux u_mux_cfg (
    .clk_functional (cfg_clk),
    .clk_shift      (shift_tap[0]),
    .shift_select   (shift_select),
    .clk_out        (clk_cfg)
  );

  // ---------------------------------------------------------------------------
  // Tile roots
  // ---------------------------------------------------------------------------
  sge_clock_mux u_mux_tile0 (
    .clk_functional (core_clk),
    .clk_shift      (shift_tap[1]),
    .shift_select   (shift_select),
    .clk_out        (clk_tile[0])
  );

  sge_clock_mux u_mux_tile1 (
    .clk_functional (core_clk),
    .clk_shift      (shift_tap[2]),
    .shift_select   (shift_select),
    .clk_out        (clk_tile[1])
  );

  sge_clock_mux u_mux_tile2 (
    .clk_functional (core_clk),
    .clk_shift      (shift_tap[3]),
    .shift_select   (shift_select),
    .clk_out        (clk_tile[2])
  );

  sge_clock_mux u_mux_tile3 (
    .clk_functional (core_clk),
    .clk_shift      (shift_tap[4]),
    .shift_select   (shift_select),
    .clk_out        (clk_tile[3])
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  sge_sync u_sync_core_rst (
    .clk (clk_top),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  sge_sync u_sync_cfg_rst (
    .clk (clk_cfg),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Combined resets
  // ---------------------------------------------------------------------------
  // Either reset clears both sides of every crossing. The two clocks are
  // related, so each synchronized reset is read directly in the other domain.
  always_ff @(posedge clk_top) begin
    core_only_rst <= !core_rst_n_sync;
    core_rst      <= !core_rst_n_sync || !cfg_rst_n_sync;
    tile_rst      <= {4{core_rst}};
  end

  always_ff @(posedge clk_cfg) begin
    cfg_only_rst <= !cfg_rst_n_sync;
    cfg_rst      <= !cfg_rst_n_sync || !core_rst_n_sync;
  end

endmodule
