// =============================================================================
// sge_vector_buffer.sv
// Double-buffered x vector, two 256x64 halves
// =============================================================================

module sge_vector_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_half,
  input  logic [7:0]  write_word,
  input  logic [63:0] write_data,
  output logic        write_done,

  input  logic        read_valid,
  input  logic        read_half,
  input  logic [7:0]  read_word,
  output logic [63:0] read_data,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [1:0]  bist_fail
);

  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [63:0]      ram_wdata;
  logic [1:0][63:0] ram_rdata;
  logic [1:0]       read_half_delay;

  // ---------------------------------------------------------------------------
  // Macro input registers
  // ---------------------------------------------------------------------------
  // A load may fill one half while a forward pass reads the other, so each
  // half has its own address register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce     <= '0;
      ram_we     <= '0;
      write_done <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        ram_ce[h] <= (write_valid && write_half == h[0]) || (read_valid && read_half == h[0]);
        ram_we[h] <= write_valid && write_half == h[0];
      end
      write_done <= write_valid && (&write_word);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      ram_addr[h] <= (write_valid && write_half == h[0]) ? write_word : read_word;
    end
    ram_wdata <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Halves
  // ---------------------------------------------------------------------------
  sge_sram_256x64 u_half0 (
    .clk         (clk),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr[0]),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata[0]),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  sge_sram_256x64 u_half1 (
    .clk         (clk),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr[1]),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata[1]),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    read_half_delay <= {read_half_delay[0], read_half};
    read_data       <= ram_rdata[read_half_delay[1]];
  end

endmodule
