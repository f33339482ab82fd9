// =============================================================================
// sge_lane.sv
// Scatter lane: multiplier, group buffer, request register
// =============================================================================

module sge_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        transposed,

  input  logic        in_push,
  input  logic        in_slot,
  input  logic        in_valid,
  input  logic [15:0] in_value,
  input  logic [10:0] in_row,
  input  logic [15:0] in_x,

  input  logic        head_slot,
  input  logic        load,
  output logic        req_valid,
  output logic        req_pending,
  output logic [10:0] req_row,
  output logic [31:0] req_data,
  input  logic        grant,

  input  logic        ret_valid,
  input  logic [15:0] ret_dy,
  input  logic [15:0] ret_w,
  output logic [31:0] product
);

  // ---------------------------------------------------------------------------
  // Multiplier, first half
  // ---------------------------------------------------------------------------
  logic [15:0] ret_w_q;
  logic [15:0] ret_dy_q;
  logic [29:0] partial;

  sge_bf16_mul u_mul (
    .a       (transposed ? ret_w_q : in_value),
    .b       (transposed ? ret_dy_q : in_x),
    .partial (partial)
  );

  // ---------------------------------------------------------------------------
  // Group buffer, one entry plus skid
  // ---------------------------------------------------------------------------
  // In the transposed pass an entry carries the weight instead of a partial product.
  logic [1:0]       slot_valid;
  logic [1:0][10:0] slot_row;
  logic [1:0][29:0] slot_data;

  always_ff @(posedge clk) begin
    if (in_push) begin
      slot_valid[in_slot] <= in_valid;
      slot_row[in_slot]   <= in_row;
      slot_data[in_slot]  <= transposed ? {14'd0, in_value} : partial;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, second half
  // ---------------------------------------------------------------------------
  logic [29:0] mid;
  logic [31:0] packed_product;

  always_ff @(posedge clk) begin
    mid <= partial;
  end

  sge_bf16_product u_product (
    .partial (transposed ? mid : slot_data[head_slot]),
    .product (packed_product)
  );

  // The transposed product is registered so that it reaches the reduction adders
  // no later than a partial sum leaves its memory.
  always_ff @(posedge clk) begin
    product <= packed_product;
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid   <= 1'b0;
      req_pending <= 1'b0;
    end else if (load) begin
      req_valid   <= slot_valid[head_slot];
      req_pending <= slot_valid[head_slot];
    end else if (grant) begin
      req_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_row  <= slot_row[head_slot];
      req_data <= transposed ? {16'd0, slot_data[head_slot][15:0]} : packed_product;
    end
  end

  // ---------------------------------------------------------------------------
  // Returned gradient and weight
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ret_valid) begin
      ret_w_q  <= ret_w;
      ret_dy_q <= ret_dy;
    end
  end

endmodule
