// =============================================================================
// asap7_cells.sv
// Behavioural models of kit cells used by the engine
// =============================================================================

/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */
/* verilator lint_off NOLATCH */

// -----------------------------------------------------------------------------
// Clock multiplexer
// -----------------------------------------------------------------------------
module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// -----------------------------------------------------------------------------
// Delay and buffer cells
// -----------------------------------------------------------------------------
module HB4xp67_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = A;
endmodule

// -----------------------------------------------------------------------------
// Clock gate
// -----------------------------------------------------------------------------
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

// -----------------------------------------------------------------------------
// Lockup latch, transparent low
// -----------------------------------------------------------------------------
module DLLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);
  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end
endmodule

// -----------------------------------------------------------------------------
// Flip-flop with inverted output
// -----------------------------------------------------------------------------
module DFFHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);
  always_ff @(posedge CLK) begin
    QN <= !D;
  end
endmodule
