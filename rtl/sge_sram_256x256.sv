// =============================================================================
// sge_sram_256x256.sv
// Single-port 256-bit SRAM with BIST multiplexer
// =============================================================================

module sge_sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic         scan_en,

  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  // ---------------------------------------------------------------------------
  // BIST multiplexer
  // ---------------------------------------------------------------------------

  // Inputs stay unregistered here so that read data keeps its one-cycle
  // latency. The caller drives them from flops.
  assign macro_ce    = !scan_en && (bist_en ? bist_req : ce);
  assign macro_we    = bist_en ? bist_we : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {256{bist_data}} : wdata;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeram7_256x256 u_macro (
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
    bist_fail <= bist_check && (macro_rdata != {256{bist_expect}});
  end

endmodule
