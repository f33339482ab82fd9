// =============================================================================
// sge_bank.sv
// Accumulator bank slice with read-add-write loop
// =============================================================================

module sge_bank
  import sge_pkg::*;
#(
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 transposed,

  input  logic                 in_valid,
  input  logic [6:0]           in_word,
  input  logic                 in_half,
  input  logic [31:0]          in_data,
  input  logic [LANE_BITS-1:0] in_lane,

  input  logic                 side_read,
  input  logic                 side_write,
  input  logic [6:0]           side_word,
  input  logic                 side_half,
  input  logic [1:0]           side_mask,
  input  logic [15:0]          side_dy,
  output logic [31:0]          read_data,

  input  logic [31:0]          reduce_a,
  input  logic [31:0]          reduce_b,
  output logic [31:0]          sum,

  output logic                 ret_valid,
  output logic [LANE_BITS-1:0] ret_lane,
  output logic [15:0]          ret_dy,
  output logic [15:0]          ret_w,

  input  logic                 scan_en,
  input  logic                 bist_en,
  input  logic                 bist_req,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  output logic                 bist_fail
);

  // ---------------------------------------------------------------------------
  // Grant stage register
  // ---------------------------------------------------------------------------
  logic                 grant_valid;
  logic [6:0]           grant_word;
  logic                 grant_half;
  logic [31:0]          grant_data;
  logic [LANE_BITS-1:0] grant_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= in_valid;
    end
    grant_word <= in_word;
    grant_half <= in_half;
    grant_data <= in_data;
    grant_lane <= in_lane;
  end

  // ---------------------------------------------------------------------------
  // Write tags beside the adder
  // ---------------------------------------------------------------------------
  logic [2:0]      tag_valid;
  logic [2:0][6:0] tag_word;
  logic [2:0]      tag_half;
  logic            update_write;

  assign update_write = tag_valid[2];

  // ---------------------------------------------------------------------------
  // Partial sum memory
  // ---------------------------------------------------------------------------
  logic [63:0] rd_data;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [1:0]  wr_half;
  logic [63:0] wr_data;

  assign wr_en   = update_write | side_write;
  assign wr_addr = side_write ? side_word : tag_word[2];
  assign wr_half = side_write ? side_mask : (tag_half[2] ? 2'b10 : 2'b01);
  assign wr_data = side_write ? {side_dy, 16'd0, side_dy, 16'd0} : {sum, sum};

  sge_regfile_128x64 u_ram (
    .clk         (clk),
    .rd_en       (grant_valid | side_read),
    .rd_addr     (side_read ? side_word : grant_word),
    .rd_data     (rd_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_half     (wr_half),
    .wr_data     (wr_data),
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

  // ---------------------------------------------------------------------------
  // Read stage register
  // ---------------------------------------------------------------------------
  // A read in the cycle of a same-half write returns the old word, so the sum
  // being written is taken instead. Same-row updates are granted at least four
  // cycles apart, so no older sum is ever in flight.
  logic                 read_valid;
  logic [6:0]           read_word;
  logic                 read_half;
  logic [31:0]          read_product;
  logic [LANE_BITS-1:0] read_lane;
  logic                 read_stale;
  logic [31:0]          last_sum;
  logic [31:0]          old_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
    end
    read_word    <= grant_word;
    read_half    <= side_read ? side_half : grant_half;
    read_product <= grant_data;
    read_lane    <= grant_lane;
    read_stale   <= update_write & (tag_word[2] == grant_word) & (tag_half[2] == grant_half);
    last_sum     <= sum;
  end

  assign read_data = read_half ? rd_data[63:32] : rd_data[31:0];
  assign old_sum   = read_stale ? last_sum : read_data;

  // ---------------------------------------------------------------------------
  // Adder
  // ---------------------------------------------------------------------------
  sge_fp32_add u_add (
    .clk (clk),
    .a   (transposed ? reduce_a : old_sum),
    .b   (transposed ? reduce_b : read_product),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_valid & ~transposed};
    end
    tag_word <= {tag_word[1:0], read_word};
    tag_half <= {tag_half[1:0], read_half};
  end

  // ---------------------------------------------------------------------------
  // Gradient return in the transposed pass
  // ---------------------------------------------------------------------------
  assign ret_valid = read_valid & transposed;
  assign ret_lane  = read_lane;
  assign ret_dy    = read_data[31:16];
  assign ret_w     = read_product[15:0];

  // ---------------------------------------------------------------------------
  // Loop latency
  // ---------------------------------------------------------------------------
  // Every update writes five cycles after its grant, inside the limit of seven
  update_written_in_time : assert property (
    @(posedge clk) disable iff (rst) !$past(in_valid && !transposed, 5) || update_write
  );

endmodule
