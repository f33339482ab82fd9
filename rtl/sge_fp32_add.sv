// =============================================================================
// sge_fp32_add.sv
// Three-stage FP32 adder, round to nearest even
// =============================================================================

module sge_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ---------------------------------------------------------------------------
  // Stage 1, classify and order by magnitude
  // ---------------------------------------------------------------------------
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_larger;
  logic [8:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [4:0]  a_trailing;
  logic [4:0]  b_trailing;

  assign a_zero    = a[30:23] == 8'd0;
  assign b_zero    = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign diff_ab   = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign diff_ba   = b[30:23] - a[30:23];
  assign a_larger  = ~diff_ab[8] & ((diff_ab[7:0] != 8'd0) | (a[22:0] >= b[22:0]));

  always_comb begin
    a_trailing = 5'd23;
    b_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (a[i]) begin
        a_trailing = 5'(i);
      end
      if (b[i]) begin
        b_trailing = 5'(i);
      end
    end
  end

  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_both_zero;
  logic        s1_small_zero;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [7:0]  s1_shift;
  logic [4:0]  s1_trailing;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  // Subnormal operands enter as zero, without hidden bit or fraction.
  // The shift depends on the exponents only, so it skips the full magnitude compare.
  always_ff @(posedge clk) begin
    s1_sign       <= a_larger ? a[31] : b[31];
    s1_subtract   <= a[31] ^ b[31];
    s1_both_zero  <= a_zero & b_zero;
    s1_small_zero <= a_larger ? b_zero : a_zero;
    s1_exp        <= a_larger ? a[30:23] : b[30:23];
    s1_big        <= a_larger ? (a_zero ? 24'd0 : {1'b1, a[22:0]}) : (b_zero ? 24'd0 : {1'b1, b[22:0]});
    s1_small      <= a_larger ? (b_zero ? 24'd0 : {1'b1, b[22:0]}) : (a_zero ? 24'd0 : {1'b1, a[22:0]});
    s1_shift      <= diff_ab[8] ? diff_ba : diff_ab[7:0];
    s1_trailing   <= a_larger ? b_trailing : a_trailing;
    s1_nan        <= (a_special & (a[22:0] != 23'd0)) | (b_special & (b[22:0] != 23'd0)) |
                     (a_special & b_special & (a[31] ^ b[31]));
    s1_inf        <= a_special | b_special;
    s1_inf_sign   <= a_special ? a[31] : b[31];
  end

  // ---------------------------------------------------------------------------
  // Stage 2, align and add
  // ---------------------------------------------------------------------------
  // Bits of the smaller operand that land at frame position 0 or below form the
  // sticky bit. The trailing count covers the fraction, the hidden bit counts as 23.
  logic [25:0] small_frame;
  logic [25:0] small_shifted;
  logic        sticky;
  logic [27:0] big_frame;
  logic [27:0] aligned;
  logic [27:0] raw_sum;

  assign small_frame   = {s1_small, 2'b00};
  assign small_shifted = (s1_shift[7:5] != 3'd0) ? 26'd0 : (small_frame >> s1_shift[4:0]);
  assign sticky        = ~s1_small_zero & ({3'b000, s1_trailing} + 8'd2 < s1_shift);
  assign big_frame     = {1'b0, s1_big, 3'b000};
  assign aligned       = {1'b0, small_shifted, sticky};
  assign raw_sum       = s1_subtract ? (big_frame - aligned) : (big_frame + aligned);

  logic       s2_sign;
  logic       s2_zero_sign;
  logic [27:0] s2_sum;
  logic [9:0] s2_exp_up2;
  logic [9:0] s2_exp_up;
  logic [9:0] s2_exp;
  logic [9:0] s2_exp_down;
  logic [9:0] s2_exp_exact;
  logic       s2_nan;
  logic       s2_inf;
  logic       s2_inf_sign;

  // Exponent candidates for every normalization, so stage 3 only selects
  always_ff @(posedge clk) begin
    s2_sign      <= s1_sign;
    s2_zero_sign <= s1_sign & ~s1_subtract & s1_both_zero;
    s2_sum       <= raw_sum;
    s2_exp_up2   <= {2'b00, s1_exp} + 10'd2;
    s2_exp_up    <= {2'b00, s1_exp} + 10'd1;
    s2_exp       <= {2'b00, s1_exp};
    s2_exp_down  <= {2'b00, s1_exp} - 10'd1;
    s2_exp_exact <= {2'b00, s1_exp} - 10'd2;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
  end

  // ---------------------------------------------------------------------------
  // Stage 3, normalize, round and pack
  // ---------------------------------------------------------------------------
  // A sum with its leading one at bit 27, 26 or 25 is rounded at a fixed position.
  // Any smaller sum comes from cancellation of operands at most one binade apart
  // and is exact, so it is only shifted.
  logic        lead27;
  logic        lead26;
  logic        exact;
  logic [23:0] round_mant;
  logic        round_bit;
  logic        round_sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [9:0]  round_exp;

  assign lead27 = s2_sum[27];
  assign lead26 = ~s2_sum[27] & s2_sum[26];
  assign exact  = s2_sum[27:25] == 3'b000;

  always_comb begin
    if (lead27) begin
      round_mant   = s2_sum[27:4];
      round_bit    = s2_sum[3];
      round_sticky = s2_sum[2:0] != 3'd0;
    end else if (lead26) begin
      round_mant   = s2_sum[26:3];
      round_bit    = s2_sum[2];
      round_sticky = s2_sum[1:0] != 2'd0;
    end else begin
      round_mant   = s2_sum[25:2];
      round_bit    = s2_sum[1];
      round_sticky = s2_sum[0];
    end
  end

  assign round_up    = round_bit & (round_sticky | round_mant[0]);
  assign round_carry = round_up & (round_mant == 24'hFF_FFFF);
  assign rounded     = round_mant[22:0] + {22'd0, round_up};

  always_comb begin
    if (lead27) begin
      round_exp = round_carry ? s2_exp_up2 : s2_exp_up;
    end else if (lead26) begin
      round_exp = round_carry ? s2_exp_up : s2_exp;
    end else begin
      round_exp = round_carry ? s2_exp : s2_exp_down;
    end
  end

  logic [4:0]  leading;
  logic [22:0] exact_mant;
  logic [7:0]  exact_exp;

  always_comb begin
    leading = 5'd25;
    for (int i = 0; i <= 24; i++) begin
      if (s2_sum[i]) begin
        leading = 5'(24 - i);
      end
    end
  end

  assign exact_mant = s2_sum[23:1] << leading;
  assign exact_exp  = s2_exp_exact[7:0] - {3'd0, leading};

  logic [22:0] result_mant;
  logic [7:0]  result_exp;
  logic        result_zero;
  logic        result_flush;
  logic        result_overflow;

  assign result_mant     = exact ? exact_mant : rounded;
  assign result_exp      = exact ? exact_exp : round_exp[7:0];
  assign result_zero     = exact & (s2_sum[24:0] == 25'd0);
  assign result_flush    = exact ? ($signed(s2_exp_exact) <= $signed({5'd0, leading}))
                                 : (round_exp[9] | (round_exp == 10'd0));
  assign result_overflow = ~exact & ~round_exp[9] & (round_exp >= 10'd255);

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      sum <= 32'h7FC0_0000;
    end else if (s2_inf) begin
      sum <= {s2_inf_sign, 8'hFF, 23'd0};
    end else if (result_zero) begin
      sum <= {s2_zero_sign, 31'd0};
    end else if (result_flush) begin
      sum <= {s2_sign, 31'd0};
    end else if (result_overflow) begin
      sum <= {s2_sign, 8'hFF, 23'd0};
    end else begin
      sum <= {s2_sign, result_exp, result_mant};
    end
  end

endmodule
