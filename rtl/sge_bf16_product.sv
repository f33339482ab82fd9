// =============================================================================
// sge_bf16_product.sv
// BF16 product, second half: normalize, flush, pack
// =============================================================================

module sge_bf16_product (
  input  logic [29:0] partial,
  output logic [31:0] product
);

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------
  logic        nan;
  logic        inf;
  logic        zero;
  logic        sign;
  logic [9:0]  exponent;
  logic [15:0] significand;

  assign nan         = partial[29];
  assign inf         = partial[28];
  assign zero        = partial[27];
  assign sign        = partial[26];
  assign exponent    = partial[25:16];
  assign significand = partial[15:0];

  // ---------------------------------------------------------------------------
  // Normalize by at most one place
  // ---------------------------------------------------------------------------
  logic [9:0]  scaled_exponent;
  logic [22:0] fraction;

  assign scaled_exponent = exponent + {9'd0, significand[15]};
  assign fraction        = significand[15] ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};

  // ---------------------------------------------------------------------------
  // Special values, flush below 2^-126, infinity from 2^128
  // ---------------------------------------------------------------------------
  always_comb begin
    if (nan) begin
      product = 32'h7FC0_0000;
    end else if (inf) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (zero || scaled_exponent[9] || scaled_exponent == 10'd0) begin
      product = {sign, 31'd0};
    end else if (scaled_exponent >= 10'd255) begin
      product = {sign, 8'hFF, 23'd0};
    end else begin
      product = {sign, scaled_exponent[7:0], fraction};
    end
  end

endmodule
