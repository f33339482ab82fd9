// =============================================================================
// sge_bf16_mul.sv
// BF16 product, first half: significands and exponents
// =============================================================================

module sge_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [29:0] partial
);

  // ---------------------------------------------------------------------------
  // Operand classes
  // ---------------------------------------------------------------------------
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_inf  = (a[14:7] == 8'hFF) & (a[6:0] == 7'd0);
  assign b_inf  = (b[14:7] == 8'hFF) & (b[6:0] == 7'd0);
  assign a_nan  = (a[14:7] == 8'hFF) & (a[6:0] != 7'd0);
  assign b_nan  = (b[14:7] == 8'hFF) & (b[6:0] != 7'd0);

  // ---------------------------------------------------------------------------
  // Product fields
  // ---------------------------------------------------------------------------
  logic        nan;
  logic        inf;
  logic        zero;
  logic [9:0]  exponent;
  logic [15:0] significand;

  assign nan         = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
  assign inf         = (a_inf | b_inf) & ~nan;
  assign zero        = (a_zero | b_zero) & ~nan & ~inf;
  assign exponent    = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
  assign significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};

  assign partial = {nan, inf, zero, a[15] ^ b[15], exponent, significand};

endmodule
