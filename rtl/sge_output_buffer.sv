// =============================================================================
// sge_output_buffer.sv
// Result buffer, one 256x256 macro
// =============================================================================

module sge_output_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_word,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [7:0]   read_word,
  output logic [255:0] read_data,

  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  // Writes come from the reduction unit's registers and reads from the
  // output stream's registers. A job never does both, so one gate level
  // merges them in front of the macro.
  sge_sram_256x256 u_ram (
    .clk         (clk),
    .ce          (write_valid || read_valid),
    .we          (write_valid),
    .addr        (write_valid ? write_word : read_word),
    .wdata       (write_data),
    .rdata       (read_data),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

endmodule
