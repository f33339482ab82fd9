// =============================================================================
// sge_reduce.sv
// Drain buffers and four-way FP32 reduction
// =============================================================================

module sge_reduce
  import sge_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic                  transposed,

  input  logic [3:0]            drain_valid,
  input  logic [3:0][63:0]      drain_data,
  output logic [3:0]            drain_credit,

  output logic                  write_valid,
  output logic [7:0]            write_word,
  output logic [255:0]          write_data,
  output logic                  done
);

  localparam int ADD_LATENCY = 3;
  localparam int SUM_LATENCY = 2 * ADD_LATENCY;

  logic [3:0]                   in_valid;
  logic [3:0][63:0]             in_data;

  logic [3:0][2:0]              write_pointer;
  logic [3:0][2:0]              read_pointer;
  logic [3:0][3:0]              count;
  logic [3:0]                   not_empty;
  logic [3:0][7:0]              entry_load;
  logic [3:0][7:0]              entry_clk;
  logic [63:0]                  entry [TILES][DRAIN_CREDITS];
  logic                         pop;

  logic                         mode_transposed;
  logic                         popped;
  logic [3:0][63:0]             popped_data;

  logic [1:0][31:0]             pair_low;
  logic [1:0][31:0]             pair_high;
  logic [31:0]                  sum_low;
  logic [31:0]                  sum_high;
  logic [SUM_LATENCY-1:0]       sum_valid;

  logic [1:0]                   field;
  logic [3:0]                   field_load;
  logic [3:0]                   field_clk;
  logic                         word_ready;
  logic [7:0]                   next_word;
  logic [7:0]                   last_word;

  // ---------------------------------------------------------------------------
  // Drain port registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= drain_valid;
    end
    in_data <= drain_data;
  end

  // ---------------------------------------------------------------------------
  // Drain buffers
  // ---------------------------------------------------------------------------
  // Entries load rarely, so each one sits behind its own clock gate.
  assign pop = &not_empty;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar e = 0; e < DRAIN_CREDITS; e++) begin : g_entry
      assign entry_load[t][e] = in_valid[t] && write_pointer[t] == 3'(e);

      sge_icg u_icg (
        .clk         (clk),
        .enable      (entry_load[t][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[t][e])
      );

      logic [63:0] stored;

      always_ff @(posedge entry_clk[t][e]) begin
        stored <= in_data[t];
      end

      assign entry[t][e] = stored;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[t] <= '0;
        read_pointer[t]  <= '0;
        count[t]         <= '0;
        not_empty[t]     <= 1'b0;
      end else begin
        if (in_valid[t]) begin
          write_pointer[t] <= write_pointer[t] + 3'd1;
        end
        if (pop) begin
          read_pointer[t] <= read_pointer[t] + 3'd1;
        end
        count[t]     <= count[t] + {3'd0, in_valid[t]} - {3'd0, pop};
        not_empty[t] <= (count[t] + {3'd0, in_valid[t]} - {3'd0, pop}) != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      popped_data[t] <= entry[t][read_pointer[t]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      popped       <= 1'b0;
      drain_credit <= '0;
    end else begin
      popped       <= pop;
      drain_credit <= {4{pop}};
    end
  end

  // ---------------------------------------------------------------------------
  // Forward sums (t0 + t1) + (t2 + t3)
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < 2; p++) begin : g_pair
    sge_fp32_add u_low (
      .clk (clk),
      .a   (popped_data[2*p][31:0]),
      .b   (popped_data[2*p+1][31:0]),
      .sum (pair_low[p])
    );

    sge_fp32_add u_high (
      .clk (clk),
      .a   (popped_data[2*p][63:32]),
      .b   (popped_data[2*p+1][63:32]),
      .sum (pair_high[p])
    );
  end

  sge_fp32_add u_sum_low (
    .clk (clk),
    .a   (pair_low[0]),
    .b   (pair_low[1]),
    .sum (sum_low)
  );

  sge_fp32_add u_sum_high (
    .clk (clk),
    .a   (pair_high[0]),
    .b   (pair_high[1]),
    .sum (sum_high)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[SUM_LATENCY-2:0], popped && !mode_transposed};
    end
  end

  // ---------------------------------------------------------------------------
  // Output words
  // ---------------------------------------------------------------------------
  // A forward word gathers four result beats in place. The macro takes the
  // word at the edge that loads the next word's first field, so the register
  // doubles as the macro's data input.
  assign word_ready = mode_transposed ? popped : (sum_valid[SUM_LATENCY-1] && field == 2'd3);
  assign last_word  = mode_transposed ? 8'(DX_BEATS - 1) : 8'(DRAIN_BEATS / 4 - 1);

  always_ff @(posedge clk) begin
    if (start) begin
      mode_transposed <= transposed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      field       <= '0;
      next_word   <= '0;
      write_valid <= 1'b0;
      done        <= 1'b0;
    end else begin
      if (sum_valid[SUM_LATENCY-1]) begin
        field <= field + 2'd1;
      end
      write_valid <= word_ready;
      done        <= word_ready && next_word == last_word;
      if (word_ready) begin
        write_word <= next_word;
        next_word  <= next_word + 8'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_field
    logic [63:0] stored;

    assign field_load[k] = mode_transposed ? popped : (sum_valid[SUM_LATENCY-1] && field == 2'(k));

    sge_icg u_icg (
      .clk         (clk),
      .enable      (field_load[k]),
      .test_enable (scan_en),
      .gated_clk   (field_clk[k])
    );

    always_ff @(posedge field_clk[k]) begin
      stored <= mode_transposed ? popped_data[k] : {sum_high, sum_low};
    end

    assign write_data[64*k +: 64] = stored;
  end

endmodule
