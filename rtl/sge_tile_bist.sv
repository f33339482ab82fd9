// =============================================================================
// sge_tile_bist.sv
// Tile memory BIST controller and first failure record
// =============================================================================

module sge_tile_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [3:0]  macro,
  output logic [2:0]  element,
  output logic [7:0]  address,

  output logic        bist_en,
  output logic        bist_req,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [10:0] bist_fail
);

  localparam int MACROS = 11;

  logic [2:0] fail_element;
  logic [7:0] fail_address;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  sge_march u_march (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .busy         (busy),
    .done         (done),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .fail_element (fail_element),
    .fail_address (fail_address)
  );

  // ---------------------------------------------------------------------------
  // Lowest failing macro this cycle
  // ---------------------------------------------------------------------------
  logic       any_fail;
  logic [3:0] first_macro;

  always_comb begin
    any_fail    = |bist_fail;
    first_macro = 4'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (bist_fail[m])
        first_macro = 4'(m);
    end
  end

  // ---------------------------------------------------------------------------
  // First failure record
  // ---------------------------------------------------------------------------
  // Reports within one cycle share an element, so the lowest macro of the
  // cycle is the only candidate against the kept record.
  logic replace;

  assign replace = any_fail && (!fail
                                || fail_element < element
                                || (fail_element == element && first_macro < macro));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail    <= 1'b0;
      macro   <= 4'd0;
      element <= 3'd0;
      address <= 8'd0;
    end
    else if (busy && replace) begin
      fail    <= 1'b1;
      macro   <= first_macro;
      element <= fail_element;
      address <= fail_address;
    end
  end

endmodule
