// =============================================================================
// sge_engine.sv
// Sparse GEMM engine top: stream, buffers, reduction, four tiles
// =============================================================================

module sge_engine
  import sge_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic                  clk_top;
  logic                  clk_cfg;
  logic [3:0]            clk_tile;
  logic                  core_rst;
  logic                  core_only_rst;
  logic                  cfg_rst;
  logic                  cfg_only_rst;
  logic [3:0]            tile_rst;
  logic                  resets_released;
  logic                  core_released;
  logic                  cfg_released;
  logic                  register_port_released;

  logic                  stream_tready;
  logic                  stream_tvalid;

  logic                  job_toggle;
  logic [2:0]            job_code;
  logic                  job_half;
  logic [2:0]            jobs_started;
  logic                  core_busy;
  logic                  core_ready;
  logic [31:0]           jobs_done;
  logic [31:0]           scatter_cycles;
  logic [31:0]           job_cycles;
  logic                  job_done_event;
  logic                  stream_error;
  logic                  stream_error_event;

  logic                  load_start;
  logic [2:0]            load_code;
  logic                  load_half;
  logic                  vector_done;
  logic                  forward_start;
  logic                  forward_half;
  logic                  reduce_start;
  logic                  reduce_transposed;
  logic                  reduce_done;
  logic                  read_start;
  logic                  read_transposed;
  logic                  read_done;

  logic                  part_valid;
  logic [63:0]           part_data;
  logic                  part_to_vector;
  logic [3:0]            part_tiles;
  logic                  part_half;
  logic [7:0]            part_word;
  logic                  part_ready;

  logic                  vector_read;
  logic                  vector_half;
  logic [7:0]            vector_word;
  logic [63:0]           vector_data;

  logic                  result_write;
  logic [7:0]            result_word;
  logic [255:0]          result_data;
  logic                  result_read;
  logic [7:0]            result_read_word;
  logic [255:0]          result_read_data;

  logic [3:0]            cmd_valid;
  logic [3:0][2:0]       cmd_op;
  logic [3:0]            status_done;
  logic [3:0]            status_ready;
  logic [3:0]            bcast_valid;
  logic [63:0]           bcast_data;
  logic [3:0]            bcast_credit;
  logic [3:0]            drain_valid;
  logic [3:0][63:0]      drain_data;
  logic [3:0]            drain_credit;

  logic [3:0]            tile_mbist_start;
  logic [3:0]            tile_mbist_done;
  logic [3:0]            tile_mbist_fail;
  logic [3:0][3:0]       tile_mbist_macro;
  logic [3:0][2:0]       tile_mbist_element;
  logic [3:0][7:0]       tile_mbist_address;
  logic [3:0][15:0]      tile_scan_in;
  logic [3:0][15:0]      tile_scan_out;

  logic                  bist_en;
  logic                  bist_req;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_expect;
  logic [2:0]            bist_fail;
  logic                  bist_running;
  logic [5:0]            bist_macro;
  logic [2:0]            bist_element;
  logic [7:0]            bist_address;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  sge_clocking u_clocking (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .clk_top       (clk_top),
    .clk_cfg       (clk_cfg),
    .clk_tile      (clk_tile),
    .core_rst      (core_rst),
    .core_only_rst (core_only_rst),
    .cfg_rst       (cfg_rst),
    .cfg_only_rst  (cfg_only_rst),
    .tile_rst      (tile_rst)
  );

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------
  // The raw reset pins close the stream handshakes at once. Only the port
  // pins see them, and a beat the stream logic takes in the cycles before the
  // synchronized reset lands is cleared by that reset.
  assign resets_released = core_rst_n && cfg_rst_n;

  assign s_axis_tready = stream_tready && resets_released;
  assign m_axis_tvalid = stream_tvalid && resets_released;

  // The register channels keep their state across a core reset, so their
  // handshakes must not see a raw pin. Both pins are synchronized on clk_top,
  // which closes the register port within two core_clk edges, inside the
  // first cfg_clk cycle of either reset. The gate can change half way through
  // a cfg_clk cycle, so its paths to the s_axil outputs have one core_clk
  // period less their output budget.
  sge_sync u_sync_core_port (
    .clk (clk_top),
    .d   (core_rst_n),
    .q   (core_released)
  );

  sge_sync u_sync_cfg_port (
    .clk (clk_top),
    .d   (cfg_rst_n),
    .q   (cfg_released)
  );

  assign register_port_released = core_released && cfg_released;

  // ---------------------------------------------------------------------------
  // Macro hold after shift
  // ---------------------------------------------------------------------------
  // Every flop holds shifted data when the clocks restart, and the reset takes
  // several cycles to land, so the BIST and buffer control could write the
  // macros with that data. This flop is set while scan_en is high and keeps
  // the top's macros disabled until the synchronized reset has been seen in
  // MACRO_HOLD_SEEN consecutive cycles after scan_en falls.
  //
  // The reset registers are on the chains too, so a shift can leave core_rst
  // high for a few cycles that are not a reset: core_rst itself and the
  // synchronizers' second stages (at most three cycles here, five at a
  // tile's reset register behind tile_rst). Clearing on the first high
  // core_rst let a shifted core_rst release the macros while the shifted
  // synchronizer stages then released the reset for two cycles, and the BIST,
  // running on shifted state, wrote the vector buffer (the shift workload on
  // the final netlist, engine-31). The count of cycles seen is cleared while
  // scan_en is high. The hold and the count stay out of the scan chains (the
  // flow leaves out every flop named *macro_hold*), or the shift would load
  // them as well.
  localparam int MACRO_HOLD_SEEN = 8;

  logic                       macro_hold;
  logic [MACRO_HOLD_SEEN-1:0] macro_hold_seen;
  logic                       macro_off;

  always_ff @(posedge clk_top) begin
    if (scan_en) macro_hold_seen <= '0;
    else         macro_hold_seen <= {macro_hold_seen[MACRO_HOLD_SEEN-2:0], 1'b1}
                                    & {MACRO_HOLD_SEEN{core_rst}};
    macro_hold <= scan_en | (macro_hold & ~macro_hold_seen[MACRO_HOLD_SEEN-1]);
  end

  assign macro_off = scan_en | macro_hold;

  // ---------------------------------------------------------------------------
  // Input stream and vector buffer
  // ---------------------------------------------------------------------------
  sge_stream_in u_stream_in (
    .clk            (clk_top),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (stream_tready),
    .load_start     (load_start),
    .load_code      (load_code),
    .load_half      (load_half),
    .stream_error   (stream_error),
    .part_valid     (part_valid),
    .part_data      (part_data),
    .part_to_vector (part_to_vector),
    .part_tiles     (part_tiles),
    .part_half      (part_half),
    .part_word      (part_word),
    .part_ready     (part_ready)
  );

  sge_vector_buffer u_vector_buffer (
    .clk         (clk_top),
    .rst         (core_rst),
    .scan_en     (macro_off),
    .write_valid (part_valid && part_to_vector),
    .write_half  (part_half),
    .write_word  (part_word),
    .write_data  (part_data),
    .write_done  (vector_done),
    .read_valid  (vector_read),
    .read_half   (vector_half),
    .read_word   (vector_word),
    .read_data   (vector_data),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1:0])
  );

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------
  sge_broadcast u_broadcast (
    .clk           (clk_top),
    .rst           (core_rst),
    .part_valid    (part_valid),
    .part_data     (part_data),
    .part_tiles    (part_tiles),
    .part_ready    (part_ready),
    .forward_start (forward_start),
    .forward_half  (forward_half),
    .vector_read   (vector_read),
    .vector_half   (vector_half),
    .vector_word   (vector_word),
    .vector_data   (vector_data),
    .bcast_valid   (bcast_valid),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  sge_tile u_tile0 (
    .clk           (clk_tile[0]),
    .rst           (tile_rst[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_op        (cmd_op[0]),
    .status_done   (status_done[0]),
    .status_ready  (status_ready[0]),
    .bcast_valid   (bcast_valid[0]),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit[0]),
    .drain_valid   (drain_valid[0]),
    .drain_data    (drain_data[0]),
    .drain_credit  (drain_credit[0]),
    .mbist_start   (tile_mbist_start[0]),
    .mbist_done    (tile_mbist_done[0]),
    .mbist_fail    (tile_mbist_fail[0]),
    .mbist_macro   (tile_mbist_macro[0]),
    .mbist_element (tile_mbist_element[0]),
    .mbist_address (tile_mbist_address[0]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[0]),
    .scan_out      (tile_scan_out[0])
  );

  sge_tile u_tile1 (
    .clk           (clk_tile[1]),
    .rst           (tile_rst[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_op        (cmd_op[1]),
    .status_done   (status_done[1]),
    .status_ready  (status_ready[1]),
    .bcast_valid   (bcast_valid[1]),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit[1]),
    .drain_valid   (drain_valid[1]),
    .drain_data    (drain_data[1]),
    .drain_credit  (drain_credit[1]),
    .mbist_start   (tile_mbist_start[1]),
    .mbist_done    (tile_mbist_done[1]),
    .mbist_fail    (tile_mbist_fail[1]),
    .mbist_macro   (tile_mbist_macro[1]),
    .mbist_element (tile_mbist_element[1]),
    .mbist_address (tile_mbist_address[1]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[1]),
    .scan_out      (tile_scan_out[1])
  );

  sge_tile u_tile2 (
    .clk           (clk_tile[2]),
    .rst           (tile_rst[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_op        (cmd_op[2]),
    .status_done   (status_done[2]),
    .status_ready  (status_ready[2]),
    .bcast_valid   (bcast_valid[2]),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit[2]),
    .drain_valid   (drain_valid[2]),
    .drain_data    (drain_data[2]),
    .drain_credit  (drain_credit[2]),
    .mbist_start   (tile_mbist_start[2]),
    .mbist_done    (tile_mbist_done[2]),
    .mbist_fail    (tile_mbist_fail[2]),
    .mbist_macro   (tile_mbist_macro[2]),
    .mbist_element (tile_mbist_element[2]),
    .mbist_address (tile_mbist_address[2]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[2]),
    .scan_out      (tile_scan_out[2])
  );

  sge_tile u_tile3 (
    .clk           (clk_tile[3]),
    .rst           (tile_rst[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_op        (cmd_op[3]),
    .status_done   (status_done[3]),
    .status_ready  (status_ready[3]),
    .bcast_valid   (bcast_valid[3]),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit[3]),
    .drain_valid   (drain_valid[3]),
    .drain_data    (drain_data[3]),
    .drain_credit  (drain_credit[3]),
    .mbist_start   (tile_mbist_start[3]),
    .mbist_done    (tile_mbist_done[3]),
    .mbist_fail    (tile_mbist_fail[3]),
    .mbist_macro   (tile_mbist_macro[3]),
    .mbist_element (tile_mbist_element[3]),
    .mbist_address (tile_mbist_address[3]),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in[3]),
    .scan_out      (tile_scan_out[3])
  );

  // ---------------------------------------------------------------------------
  // Reduction and output buffer
  // ---------------------------------------------------------------------------
  sge_reduce u_reduce (
    .clk          (clk_top),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (reduce_start),
    .transposed   (reduce_transposed),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_credit (drain_credit),
    .write_valid  (result_write),
    .write_word   (result_word),
    .write_data   (result_data),
    .done         (reduce_done)
  );

  sge_output_buffer u_output_buffer (
    .clk         (clk_top),
    .scan_en     (macro_off),
    .write_valid (result_write),
    .write_word  (result_word),
    .write_data  (result_data),
    .read_valid  (result_read),
    .read_word   (result_read_word),
    .read_data   (result_read_data),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2])
  );

  // ---------------------------------------------------------------------------
  // Output stream
  // ---------------------------------------------------------------------------
  sge_stream_out u_stream_out (
    .clk           (clk_top),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .start         (read_start),
    .transposed    (read_transposed),
    .done          (read_done),
    .read_valid    (result_read),
    .read_word     (result_read_word),
    .read_data     (result_read_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (stream_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and registers
  // ---------------------------------------------------------------------------
  sge_sequencer u_sequencer (
    .clk                (clk_top),
    .rst                (core_rst),
    .counter_rst        (core_only_rst),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .bist_running       (bist_running),
    .job_toggle         (job_toggle),
    .job_code           (job_code),
    .job_half           (job_half),
    .jobs_started       (jobs_started),
    .busy               (core_busy),
    .ready              (core_ready),
    .jobs_done          (jobs_done),
    .scatter_cycles     (scatter_cycles),
    .job_cycles         (job_cycles),
    .job_done_event     (job_done_event),
    .stream_error       (stream_error),
    .stream_error_event (stream_error_event),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .status_done        (status_done),
    .status_ready       (status_ready),
    .load_start         (load_start),
    .load_code          (load_code),
    .load_half          (load_half),
    .vector_done        (vector_done),
    .forward_start      (forward_start),
    .forward_half       (forward_half),
    .reduce_start       (reduce_start),
    .reduce_transposed  (reduce_transposed),
    .reduce_done        (reduce_done),
    .read_start         (read_start),
    .read_transposed    (read_transposed),
    .read_done          (read_done)
  );

  sge_registers u_registers (
    .clk                (clk_cfg),
    .rst                (cfg_rst),
    .cfg_only_rst       (cfg_only_rst),
    .pins_released      (register_port_released),
    .mbist_mode         (mbist_mode),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .job_toggle         (job_toggle),
    .job_code           (job_code),
    .job_half           (job_half),
    .jobs_started       (jobs_started),
    .core_busy          (core_busy),
    .core_ready         (core_ready),
    .jobs_done          (jobs_done),
    .scatter_cycles     (scatter_cycles),
    .job_cycles         (job_cycles),
    .job_done_event     (job_done_event),
    .stream_error_event (stream_error_event),
    .bist_done          (mbist_done),
    .bist_fail          (mbist_fail),
    .bist_macro         (bist_macro),
    .bist_element       (bist_element),
    .bist_address       (bist_address)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  sge_bist u_bist (
    .clk            (clk_top),
    .rst            (core_only_rst),
    .run_rst        (core_rst),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .tile_start     (tile_mbist_start),
    .tile_done      (tile_mbist_done),
    .tile_fail      (tile_mbist_fail),
    .tile_macro     (tile_mbist_macro),
    .tile_element   (tile_mbist_element),
    .tile_address   (tile_mbist_address),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (bist_fail),
    .running        (bist_running),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .record_macro   (bist_macro),
    .record_element (bist_element),
    .record_address (bist_address)
  );

  // ---------------------------------------------------------------------------
  // Scan crossings
  // ---------------------------------------------------------------------------
  sge_scan_hops u_scan_hops (
    .clk_top       (clk_top),
    .clk_tile      (clk_tile[2:0]),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tile_scan_in  (tile_scan_in),
    .tile_scan_out (tile_scan_out)
  );

endmodule
