// =============================================================================
// sge_broadcast.sv
// Broadcast bus to the tiles with credit return
// =============================================================================

module sge_broadcast
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        part_valid,
  input  logic [63:0] part_data,
  input  logic [3:0]  part_tiles,
  output logic        part_ready,

  input  logic        forward_start,
  input  logic        forward_half,
  output logic        vector_read,
  output logic        vector_half,
  output logic [7:0]  vector_word,
  input  logic [63:0] vector_data,

  output logic [3:0]  bcast_valid,
  output logic [63:0] bcast_data,
  input  logic [3:0]  bcast_credit
);

  localparam int READ_LATENCY = 3;

  logic [3:0]            credit_return;
  logic [3:0][3:0]       credit;
  logic [3:0]            credit_ok;
  logic [3:0]            take;

  logic [3:0][6:0]       x_sent;
  logic [3:0]            x_pending;
  logic [3:0]            eligible;
  logic [3:0]            grant;
  logic [1:0]            grant_tile;
  logic [1:0]            last_grant;
  logic [3:0]            rotated_grant;
  logic [1:0]            rotated_index;

  logic [READ_LATENCY-1:0] tag_valid;
  logic [1:0]              tag_tile [READ_LATENCY];

  logic                  part_take;

  // ---------------------------------------------------------------------------
  // Credit return registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= bcast_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight and gradient parts
  // ---------------------------------------------------------------------------
  // A gradient part goes to all four tiles at once, so it waits until every
  // tile has a credit.
  assign part_ready = &(credit_ok | ~part_tiles);
  assign part_take  = part_valid && (part_tiles != 4'd0) && part_ready;

  // ---------------------------------------------------------------------------
  // Forward x reads, round robin among tiles with credit
  // ---------------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_eligible
    assign eligible[t] = x_pending[t] && credit_ok[t];
  end

  assign rotated_grant = 4'({eligible, eligible} >> (last_grant + 2'd1));

  always_comb begin
    rotated_index = 2'd0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (rotated_grant[i]) begin
        rotated_index = 2'(i);
      end
    end
  end

  assign grant_tile = last_grant + 2'd1 + rotated_index;
  assign grant      = (rotated_grant != 4'd0) ? (4'b0001 << grant_tile) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_sent         <= '0;
      x_pending      <= '0;
      last_grant     <= 2'd3;
    end else if (forward_start) begin
      vector_half    <= forward_half;
      x_sent         <= '0;
      x_pending      <= '1;
      last_grant     <= 2'd3;
    end else if (grant != 4'd0) begin
      last_grant               <= grant_tile;
      x_sent[grant_tile]       <= x_sent[grant_tile] + 7'd1;
      x_pending[grant_tile]    <= x_sent[grant_tile] != 7'(X_BEATS - 1);
    end
  end

  assign vector_read = grant != 4'd0;
  assign vector_word = {grant_tile, x_sent[grant_tile][5:0]};

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], vector_read};
    end
    tag_tile[0] <= grant_tile;
    for (int i = 1; i < READ_LATENCY; i++) begin
      tag_tile[i] <= tag_tile[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // Credits are spent when a beat is chosen, before its read data returns.
  assign take = grant | (part_take ? part_tiles : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TILES; t++) begin
        credit[t]    <= 4'(BCAST_CREDITS);
        credit_ok[t] <= 1'b1;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        credit[t]    <= credit[t] + {3'd0, credit_return[t]} - {3'd0, take[t]};
        credit_ok[t] <= credit_return[t] || credit[t] > 4'd1 || (credit[t] == 4'd1 && !take[t]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bus registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid <= '0;
    end else if (tag_valid[READ_LATENCY-1]) begin
      bcast_valid <= 4'b0001 << tag_tile[READ_LATENCY-1];
    end else if (part_take) begin
      bcast_valid <= part_tiles;
    end else begin
      bcast_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[READ_LATENCY-1]) begin
      bcast_data <= vector_data;
    end else if (part_take) begin
      bcast_data <= part_data;
    end
  end

endmodule
