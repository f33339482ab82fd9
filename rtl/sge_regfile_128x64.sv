// =============================================================================
// sge_regfile_128x64.sv
// 1R1W register file with BIST multiplexer
// =============================================================================

module sge_regfile_128x64 (
  input  logic        clk,

  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [1:0]  wr_half,
  input  logic [63:0] wr_data,

  input  logic        scan_en,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;
  logic        check_skip;

  // ---------------------------------------------------------------------------
  // BIST multiplexer
  // ---------------------------------------------------------------------------

  // BIST addresses 128 to 255 fall outside this macro and are skipped.
  assign bist_in_range = !bist_addr[7];

  assign macro_ren   = !scan_en && (bist_en ? (bist_req && !bist_we && bist_in_range) : rd_en);
  assign macro_wen   = !scan_en && (bist_en ? (bist_req &&  bist_we && bist_in_range) : wr_en);
  assign macro_raddr = bist_en ? bist_addr[6:0] : rd_addr;
  assign macro_waddr = bist_en ? bist_addr[6:0] : wr_addr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wr_data;
  assign macro_wmask = bist_en ? {64{1'b1}} : {{32{wr_half[1]}}, {32{wr_half[0]}}};

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  assign rd_data = macro_rdata;

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  // The check arrives one cycle after its read, so the range of that read is kept.
  always_ff @(posedge clk) begin
    check_skip <= !bist_in_range;
    bist_fail  <= bist_check && !check_skip && (macro_rdata != {64{bist_expect}});
  end

endmodule
