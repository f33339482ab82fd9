// =============================================================================
// sge_arbiter.sv
// Round-robin bank arbiter with request and return crossbars
// =============================================================================

module sge_arbiter
  import sge_pkg::*;
#(
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [LANES-1:0]                req_pending,
  input  logic [LANES-1:0][10:0]          req_row,
  input  logic [LANES-1:0][31:0]          req_data,
  output logic [LANES-1:0]                grant,
  output logic                            all_granted,

  output logic [BANKS-1:0]                bank_valid,
  output logic [BANKS-1:0][6:0]           bank_word,
  output logic [BANKS-1:0]                bank_half,
  output logic [BANKS-1:0][31:0]          bank_data,
  output logic [BANKS-1:0][LANE_BITS-1:0] bank_lane,

  input  logic [BANKS-1:0]                ret_bank_valid,
  input  logic [BANKS-1:0][LANE_BITS-1:0] ret_bank_lane,
  input  logic [BANKS-1:0][15:0]          ret_bank_dy,
  input  logic [BANKS-1:0][15:0]          ret_bank_w,
  output logic [LANES-1:0]                ret_valid,
  output logic [LANES-1:0][15:0]          ret_dy,
  output logic [LANES-1:0][15:0]          ret_w
);

  // ---------------------------------------------------------------------------
  // Requests per bank
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][LANES-1:0] wants;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        wants[b][l] = req_pending[l] & (req_row[l][2:0] == 3'(b));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant, one lane per bank
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0][LANE_BITS-1:0] first;
  logic [BANKS-1:0][LANES-1:0]     pick;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pick[b] = '0;
      for (int offset = LANES - 1; offset >= 0; offset--) begin
        int lane;
        lane = int'(first[b]) + offset;
        if (lane >= LANES) begin
          lane = lane - LANES;
        end
        if (wants[b][lane]) begin
          pick[b]       = '0;
          pick[b][lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        first[b] <= '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (pick[b][l]) begin
            first[b] <= (l == LANES - 1) ? '0 : LANE_BITS'(l + 1);
          end
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant = grant | pick[b];
    end
  end

  assign all_granted = (req_pending & ~grant) == '0;

  // ---------------------------------------------------------------------------
  // Request crossbar, lane to bank
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = pick[b] != '0;
      bank_word[b]  = '0;
      bank_half[b]  = 1'b0;
      bank_data[b]  = '0;
      bank_lane[b]  = '0;
      for (int l = 0; l < LANES; l++) begin
        if (pick[b][l]) begin
          bank_word[b] = bank_word[b] | req_row[l][10:4];
          bank_half[b] = bank_half[b] | req_row[l][3];
          bank_data[b] = bank_data[b] | req_data[l];
          bank_lane[b] = bank_lane[b] | LANE_BITS'(l);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Return crossbar, bank to lane
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ret_valid[l] = 1'b0;
      ret_dy[l]    = '0;
      ret_w[l]     = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (ret_bank_valid[b] && ret_bank_lane[b] == LANE_BITS'(l)) begin
          ret_valid[l] = 1'b1;
          ret_dy[l]    = ret_dy[l] | ret_bank_dy[b];
          ret_w[l]     = ret_w[l] | ret_bank_w[b];
        end
      end
    end
  end

endmodule
