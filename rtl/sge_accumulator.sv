// =============================================================================
// sge_accumulator.sv
// Eight accumulator banks and the transposed reduction
// =============================================================================

module sge_accumulator
  import sge_pkg::*;
#(
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            transposed,

  input  logic [BANKS-1:0]                upd_valid,
  input  logic [BANKS-1:0][6:0]           upd_word,
  input  logic [BANKS-1:0]                upd_half,
  input  logic [BANKS-1:0][31:0]          upd_data,
  input  logic [BANKS-1:0][LANE_BITS-1:0] upd_lane,

  input  logic [BANKS-1:0]                side_read,
  input  logic [BANKS-1:0]                side_write,
  input  logic [6:0]                      side_word,
  input  logic                            side_half,
  input  logic [1:0]                      side_mask,
  input  logic [63:0]                     side_beat,
  output logic [BANKS-1:0][31:0]          read_data,

  output logic [BANKS-1:0]                ret_valid,
  output logic [BANKS-1:0][LANE_BITS-1:0] ret_lane,
  output logic [BANKS-1:0][15:0]          ret_dy,
  output logic [BANKS-1:0][15:0]          ret_w,

  input  logic [LANES-1:0][31:0]          products,
  input  logic                            group_done,
  input  logic [LANES-1:0]                group_mask,
  input  logic                            group_column_end,
  output logic                            dx_valid,
  output logic [31:0]                     dx_data,

  input  logic                            scan_en,
  input  logic                            bist_en,
  input  logic                            bist_req,
  input  logic                            bist_we,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_data,
  input  logic                            bist_check,
  input  logic                            bist_expect,
  output logic [BANKS-1:0]                bist_fail
);

  // ---------------------------------------------------------------------------
  // Adder roles in the transposed pass
  // ---------------------------------------------------------------------------
  localparam int TREE_LATENCY = (LANES <= 4) ? 6 : 9;
  localparam int ROOT         = LANES - 2;
  localparam int COLUMN       = LANES - 1;
  localparam int JOIN         = LANES;
  localparam int FINAL        = LANES + 1;
  localparam int HOLD         = LANES + 2;
  localparam bit HOLD_ADDER   = HOLD < BANKS;
  localparam int TAG_STAGES   = 5 + TREE_LATENCY;

  localparam logic [31:0] PLUS_ZERO  = 32'h0000_0000;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  logic [BANKS-1:0][31:0] reduce_a;
  logic [BANKS-1:0][31:0] reduce_b;
  logic [BANKS-1:0][31:0] sums;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sge_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .transposed  (transposed),
      .in_valid    (upd_valid[b]),
      .in_word     (upd_word[b]),
      .in_half     (upd_half[b]),
      .in_data     (upd_data[b]),
      .in_lane     (upd_lane[b]),
      .side_read   (side_read[b]),
      .side_write  (side_write[b]),
      .side_word   (side_word),
      .side_half   (side_half),
      .side_mask   (side_mask),
      .side_dy     (side_beat[16 * (b % 4) +: 16]),
      .read_data   (read_data[b]),
      .reduce_a    (reduce_a[b]),
      .reduce_b    (reduce_b[b]),
      .sum         (sums[b]),
      .ret_valid   (ret_valid[b]),
      .ret_lane    (ret_lane[b]),
      .ret_dy      (ret_dy[b]),
      .ret_w       (ret_w[b]),
      .scan_en     (scan_en),
      .bist_en     (bist_en),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Group position within its column
  // ---------------------------------------------------------------------------
  logic [1:0] partial_index;
  logic [2:0] groups_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_index <= 2'd0;
      groups_seen   <= 3'd0;
    end else if (group_done && transposed) begin
      if (group_column_end) begin
        partial_index <= 2'd0;
        groups_seen   <= 3'd0;
      end else begin
        partial_index <= (partial_index == 2'd2) ? 2'd0 : partial_index + 2'd1;
        groups_seen   <= {groups_seen[1:0], 1'b1};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group tags, completion to the column accumulator
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic       column_end;
    logic [1:0] index;
    logic       first;
    logic       second_used;
    logic       third_used;
  } tag_t;

  tag_t                   tags [TAG_STAGES];
  logic [4:0][LANES-1:0] masks;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < TAG_STAGES; s++) begin
        tags[s].valid <= 1'b0;
      end
    end else begin
      tags[0].valid <= group_done & transposed;
      for (int s = 1; s < TAG_STAGES; s++) begin
        tags[s].valid <= tags[s-1].valid;
      end
    end
    tags[0].column_end  <= group_column_end;
    tags[0].index       <= partial_index;
    tags[0].first       <= ~groups_seen[2];
    tags[0].second_used <= groups_seen[0];
    tags[0].third_used  <= groups_seen[1];
    for (int s = 1; s < TAG_STAGES; s++) begin
      tags[s].column_end  <= tags[s-1].column_end;
      tags[s].index       <= tags[s-1].index;
      tags[s].first       <= tags[s-1].first;
      tags[s].second_used <= tags[s-1].second_used;
      tags[s].third_used  <= tags[s-1].third_used;
    end
    masks <= {masks[3:0], group_mask};
  end

  // ---------------------------------------------------------------------------
  // Group reduction tree
  // ---------------------------------------------------------------------------
  // Empty lanes enter as -0, which leaves every sum unchanged, +0 included.
  logic [LANES-1:0][31:0] terms;
  logic [5:0][31:0]       term_delay;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      terms[l] = masks[4][l] ? products[l] : MINUS_ZERO;
    end
  end

  always_ff @(posedge clk) begin
    if (LANES == 3) begin
      term_delay[0] <= terms[2 % LANES];
    end else if (LANES == 5) begin
      term_delay[0] <= terms[4 % LANES];
    end else begin
      term_delay[0] <= sums[2];
    end
    for (int s = 1; s < 6; s++) begin
      term_delay[s] <= term_delay[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Column accumulator with three interleaved partials
  // ---------------------------------------------------------------------------
  tag_t             column_tag;
  tag_t [2:0]       add_tags;
  logic [2:0][31:0] partials;
  logic [2:0][31:0] finals;
  logic [31:0]      running;
  logic [31:0]      third;
  logic [31:0]      third_held;
  logic [2:0][31:0] third_delay;
  logic [2:0]       join_valid;
  logic [2:0]       final_valid;

  assign column_tag = tags[TAG_STAGES-1];

  always_comb begin
    if (column_tag.first) begin
      running = PLUS_ZERO;
    end else if (add_tags[2].valid && add_tags[2].index == column_tag.index) begin
      running = sums[COLUMN];
    end else begin
      running = partials[column_tag.index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_tags[0].valid <= 1'b0;
      add_tags[1].valid <= 1'b0;
      add_tags[2].valid <= 1'b0;
      join_valid        <= '0;
      final_valid       <= '0;
    end else begin
      add_tags[0].valid <= column_tag.valid;
      add_tags[1].valid <= add_tags[0].valid;
      add_tags[2].valid <= add_tags[1].valid;
      join_valid        <= {join_valid[1:0], add_tags[2].valid & add_tags[2].column_end};
      final_valid       <= {final_valid[1:0], join_valid[2]};
    end
    add_tags[0].column_end  <= column_tag.column_end;
    add_tags[0].index       <= column_tag.index;
    add_tags[0].first       <= column_tag.first;
    add_tags[0].second_used <= column_tag.second_used;
    add_tags[0].third_used  <= column_tag.third_used;
    for (int s = 1; s < 3; s++) begin
      add_tags[s].column_end  <= add_tags[s-1].column_end;
      add_tags[s].index       <= add_tags[s-1].index;
      add_tags[s].first       <= add_tags[s-1].first;
      add_tags[s].second_used <= add_tags[s-1].second_used;
      add_tags[s].third_used  <= add_tags[s-1].third_used;
    end
    if (add_tags[2].valid) begin
      partials[add_tags[2].index] <= sums[COLUMN];
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      finals[p] = (add_tags[2].index == 2'(p)) ? sums[COLUMN] : partials[p];
    end
  end

  assign third = add_tags[2].third_used ? finals[2] : PLUS_ZERO;

  always_ff @(posedge clk) begin
    third_delay <= {third_delay[1:0], third};
  end

  assign third_held = HOLD_ADDER ? sums[HOLD % BANKS] : third_delay[2];

  // ---------------------------------------------------------------------------
  // Adder operands
  // ---------------------------------------------------------------------------
  // An adder holding a value for three cycles adds -0, which returns the value
  // unchanged.
  always_comb begin
    reduce_a = '0;
    reduce_b = '0;
    if (LANES == 3) begin
      reduce_a[0] = terms[0];
      reduce_b[0] = terms[1];
      reduce_a[1] = sums[0];
      reduce_b[1] = term_delay[2];
    end else if (LANES == 4) begin
      reduce_a[0] = terms[0];
      reduce_b[0] = terms[1 % LANES];
      reduce_a[1] = terms[2 % LANES];
      reduce_b[1] = terms[3 % LANES];
      reduce_a[2] = sums[0];
      reduce_b[2] = sums[1];
    end else if (LANES == 5) begin
      reduce_a[0] = terms[0];
      reduce_b[0] = terms[1 % LANES];
      reduce_a[1] = terms[2 % LANES];
      reduce_b[1] = terms[3 % LANES];
      reduce_a[2] = sums[0];
      reduce_b[2] = sums[1];
      reduce_a[3] = sums[2];
      reduce_b[3] = term_delay[5];
    end else begin
      reduce_a[0] = terms[0];
      reduce_b[0] = terms[1 % LANES];
      reduce_a[1] = terms[2 % LANES];
      reduce_b[1] = terms[3 % LANES];
      reduce_a[2] = terms[4 % LANES];
      reduce_b[2] = terms[5 % LANES];
      reduce_a[3] = sums[0];
      reduce_b[3] = sums[1];
      reduce_a[4] = sums[3];
      reduce_b[4] = term_delay[2];
    end

    reduce_a[COLUMN % BANKS] = running;
    reduce_b[COLUMN % BANKS] = sums[ROOT % BANKS];
    reduce_a[JOIN % BANKS]   = finals[0];
    reduce_b[JOIN % BANKS]   = add_tags[2].second_used ? finals[1] : PLUS_ZERO;
    reduce_a[FINAL % BANKS]  = sums[JOIN % BANKS];
    reduce_b[FINAL % BANKS]  = third_held;
    if (HOLD_ADDER) begin
      reduce_a[HOLD % BANKS] = third;
      reduce_b[HOLD % BANKS] = MINUS_ZERO;
    end
  end

  assign dx_valid = final_valid[2];
  assign dx_data  = sums[FINAL % BANKS];

endmodule
