// =============================================================================
// sge_sram_256x32.sv
// Single-port 32-bit SRAM with BIST multiplexer
// =============================================================================

module sge_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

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

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;

  // ---------------------------------------------------------------------------
  // BIST multiplexer
  // ---------------------------------------------------------------------------

  // Inputs stay unregistered here so that read data keeps its one-cycle
  // latency. The caller drives them from flops.
  assign macro_ce    = !scan_en && (bist_en ? bist_req : ce);
  assign macro_we    = bist_en ? bist_we : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {32{bist_data}} : wdata;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    bist_fail <= bist_check && (macro_rdata != {32{bist_expect}});
  end

endmodule
