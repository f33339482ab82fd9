// =============================================================================
// bf16_mul_tb.sv
// Combinational harness joining the two product halves
// =============================================================================

module bf16_mul_tb (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic [29:0] partial;

  sge_bf16_mul u_mul (
    .a       (a),
    .b       (b),
    .partial (partial)
  );

  sge_bf16_product u_product (
    .partial (partial),
    .product (product)
  );

endmodule
