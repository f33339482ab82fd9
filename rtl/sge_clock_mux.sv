// =============================================================================
// sge_clock_mux.sv
// Clock root multiplexer, functional or shift clock
// =============================================================================

module sge_clock_mux (
  input  logic clk_functional,
  input  logic clk_shift,
  input  logic shift_select,
  output logic clk_out
);

  logic functional_select;

  // Static select
  assign functional_select = !shift_select;

  // The kit has no two-input multiplexer, so an AND-OR cell forms one. The
  // select only changes while every clock is stopped, so the cell cannot glitch.
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_functional),
    .A2 (functional_select),
    .B1 (clk_shift),
    .B2 (shift_select),
    .Y  (clk_out)
  );

endmodule
