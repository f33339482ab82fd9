// =============================================================================
// sge_stream_in.sv
// Input stream slave and beat routing by load job
// =============================================================================

module sge_stream_in
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         load_start,
  input  logic [2:0]   load_code,
  input  logic         load_half,
  output logic         stream_error,

  output logic         part_valid,
  output logic [63:0]  part_data,
  output logic         part_to_vector,
  output logic [3:0]   part_tiles,
  output logic         part_half,
  output logic [7:0]   part_word,
  input  logic         part_ready
);

  localparam int WEIGHT_BEATS   = TILES * (POINTER_BEATS + NONZERO_BEATS) / 4;
  localparam int VECTOR_BEATS   = COLUMNS / 16;
  localparam int GRADIENT_BEATS = ROWS / 16;
  localparam int TILE_PARTS     = POINTER_BEATS + NONZERO_BEATS;

  logic [2:0]   code;
  logic         half;

  logic [10:0]  remaining;
  logic         accept;
  logic         remaining_zero;
  logic         remaining_one;
  logic         remaining_zero_next;

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clk;
  logic [255:0] entry [2];

  logic [1:0]   part_index;
  logic         part_load;
  logic         pop;
  logic [10:0]  tile_part;
  logic [1:0]   tile;

  // ---------------------------------------------------------------------------
  // Job
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load_start) begin
      code <= load_code;
      half <= load_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Accept side
  // ---------------------------------------------------------------------------
  assign accept         = s_axis_tvalid && s_axis_tready;
  assign remaining_zero = remaining == 11'd0;
  assign remaining_one  = remaining == 11'd1;

  assign remaining_zero_next = remaining_zero || (remaining_one && accept);
  assign count_next          = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining     <= '0;
      s_axis_tready <= 1'b0;
      stream_error  <= 1'b0;
    end else begin
      if (load_start) begin
        case (load_code)
          JOB_LOAD_WEIGHTS: remaining <= 11'(WEIGHT_BEATS);
          JOB_LOAD_VECTOR:  remaining <= 11'(VECTOR_BEATS);
          default:          remaining <= 11'(GRADIENT_BEATS);
        endcase
      end else if (accept) begin
        remaining <= remaining - 11'd1;
      end

      // Ready is registered, so it looks one beat ahead
      s_axis_tready <= !load_start && !remaining_zero_next && (count_next != 2'd2);

      stream_error <= accept && (s_axis_tlast != remaining_one);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------
  // Each entry loads straight from the port under its own clock gate.
  assign entry_load[0] = accept && !write_pointer;
  assign entry_load[1] = accept && write_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    sge_icg u_icg (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= s_axis_tdata;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Split into 64-bit parts
  // ---------------------------------------------------------------------------
  assign part_load = (count != 2'd0) && (!part_valid || part_ready);
  assign pop       = part_load && (part_index == 2'd3);

  always_ff @(posedge clk) begin
    if (part_load) begin
      part_data <= entry[read_pointer][64*part_index +: 64];
    end
  end

  // ---------------------------------------------------------------------------
  // Routing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      part_valid <= 1'b0;
      part_index <= '0;
      tile_part  <= '0;
      tile       <= '0;
    end else begin
      if (part_load) begin
        part_valid <= 1'b1;
      end else if (part_ready) begin
        part_valid <= 1'b0;
      end

      if (part_load) begin
        part_index     <= part_index + 2'd1;
        part_to_vector <= code == JOB_LOAD_VECTOR;
        part_half      <= half;
        part_word      <= tile_part[7:0];
        case (code)
          JOB_LOAD_WEIGHTS:  part_tiles <= 4'b0001 << tile;
          JOB_LOAD_GRADIENT: part_tiles <= 4'b1111;
          default:           part_tiles <= 4'b0000;
        endcase

        if (tile_part == 11'(TILE_PARTS - 1)) begin
          tile_part <= '0;
          tile      <= tile + 2'd1;
        end else begin
          tile_part <= tile_part + 11'd1;
        end
      end
    end
  end

endmodule
