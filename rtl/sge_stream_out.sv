// =============================================================================
// sge_stream_out.sv
// Result stream master with skid buffer
// =============================================================================

module sge_stream_out
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic         transposed,
  output logic         done,

  output logic         read_valid,
  output logic [7:0]   read_word,
  input  logic [255:0] read_data,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  localparam int SLOTS = 3;

  logic [8:0]   remaining;
  logic [8:0]   remaining_less;
  logic         remaining_busy;
  logic [1:0]   slots;
  logic         slots_free;
  logic         issue;
  logic         transfer;
  logic         arrive;
  logic         arrive_last;
  logic         read_last;

  logic [255:0] skid_data [2];
  logic [1:0]   skid_last;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_push;
  logic         skid_pop;
  logic         output_load;
  logic         output_clk;
  logic [1:0]   skid_load;
  logic [1:0]   skid_clk;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // A read is issued only against a free slot in the output register or the
  // skid buffer. A transfer in this cycle frees one, so the stream keeps one
  // beat per cycle.
  // m_axis_tready arrives late in the cycle, so the count, its decrement and
  // the two nonzero flags are prepared a cycle ahead and tready only selects.
  assign transfer       = m_axis_tvalid && m_axis_tready;
  assign issue          = remaining_busy && (slots_free || transfer);
  assign remaining_less = remaining - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining      <= '0;
      remaining_busy <= 1'b0;
      slots          <= 2'(SLOTS);
      slots_free     <= 1'b1;
      read_valid     <= 1'b0;
      read_last      <= 1'b0;
    end else begin
      if (start) begin
        remaining      <= transposed ? 9'(DX_BEATS) : 9'(DRAIN_BEATS / 4);
        remaining_busy <= 1'b1;
        read_word      <= '0;
      end else if (issue) begin
        remaining      <= remaining_less;
        remaining_busy <= remaining != 9'd1;
      end
      if (read_valid) begin
        read_word <= read_word + 8'd1;
      end
      case ({issue, transfer})
        2'b01:   slots <= slots + 2'd1;
        2'b10:   slots <= slots - 2'd1;
        default: slots <= slots;
      endcase
      case ({issue, transfer})
        2'b01:   slots_free <= 1'b1;
        2'b10:   slots_free <= slots != 2'd1;
        default: slots_free <= slots != 2'd0;
      endcase
      read_valid <= issue && !start;
      read_last  <= remaining == 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= 1'b0;
    end else begin
      arrive <= read_valid;
    end
    arrive_last <= read_last;
  end

  // ---------------------------------------------------------------------------
  // Output register and skid buffer
  // ---------------------------------------------------------------------------
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign skid_pop    = output_load && (skid_count != 2'd0);
  assign skid_push   = arrive && !(output_load && skid_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_count    <= '0;
      skid_head     <= 1'b0;
      skid_tail     <= 1'b0;
      done          <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= (skid_count != 2'd0) || arrive;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      done <= transfer && m_axis_tlast;
    end
  end

  // The wide registers load under clock gates instead of enable multiplexers
  sge_icg u_icg_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_count != 2'd0) begin
      m_axis_tdata <= skid_data[skid_head];
      m_axis_tlast <= skid_last[skid_head];
    end else begin
      m_axis_tdata <= read_data;
      m_axis_tlast <= arrive_last;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic [255:0] stored_data;
    logic         stored_last;

    assign skid_load[i] = skid_push && skid_tail == i[0];

    sge_icg u_icg (
      .clk         (clk),
      .enable      (skid_load[i]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    always_ff @(posedge skid_clk[i]) begin
      stored_data <= read_data;
      stored_last <= arrive_last;
    end

    assign skid_data[i] = stored_data;
    assign skid_last[i] = stored_last;
  end

endmodule
