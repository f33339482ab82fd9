// =============================================================================
// sge_engine_tb.sv
// Self-checking top-level testbench of the engine
// =============================================================================

module sge_engine_tb;
  import sge_pkg::*;

  // ---------------------------------------------------------------------------
  // Case files and their layout
  // ---------------------------------------------------------------------------
  localparam int IN_W0        = 0;
  localparam int IN_V0        = 1152;
  localparam int IN_V1        = 1216;
  localparam int IN_V2        = 1280;
  localparam int IN_DY0       = 1344;
  localparam int IN_DY1       = 1472;
  localparam int IN_W1        = 1600;
  localparam int IN_BEATS     = 2752;
  localparam int OUT_BEATS    = 1408;

  localparam int WEIGHT_BEATS = 1152;
  localparam int VECTOR_BEATS = 64;
  localparam int GRAD_BEATS   = 128;
  localparam int Y_BEATS      = 256;
  localparam int DX_BEATS_OUT = 128;

  // Output segments of each data set
  localparam int R_Y0         = 0;
  localparam int R_Y1         = 256;
  localparam int R_Y2         = 512;
  localparam int R_YG         = 768;
  localparam int R_DX0        = 1024;
  localparam int R_DXZ        = 1152;
  localparam int R_DX1        = 1280;
  localparam int T_DX0        = 0;
  localparam int T_DX1        = 128;
  localparam int T_Y0         = 256;
  localparam int E_Y1         = 0;
  localparam int E_DX0        = 256;
  localparam int E_YE         = 384;
  localparam int E_DXE        = 640;
  localparam int S_Y0         = 0;
  localparam int S_Y1         = 256;
  localparam int S_YG         = 512;
  localparam int S_DX0        = 768;
  localparam int C_Y0         = 0;

  // ---------------------------------------------------------------------------
  // Registers and job codes
  // ---------------------------------------------------------------------------
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CONTROL     = 12'h004;
  localparam logic [11:0] A_STATUS      = 12'h008;
  localparam logic [11:0] A_JOB         = 12'h00C;
  localparam logic [11:0] A_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] A_JOBS_DONE   = 12'h014;
  localparam logic [11:0] A_SCATTER     = 12'h018;
  localparam logic [11:0] A_JOB_CYCLES  = 12'h01C;
  localparam logic [11:0] A_BIST_RECORD = 12'h020;

  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  localparam logic [31:0] ST_READY      = 32'h002;
  localparam logic [31:0] ST_BIST_DONE  = 32'h100;
  localparam logic [31:0] ST_BIST_FAIL  = 32'h200;
  localparam logic [31:0] ST_DEFINED    = 32'h373;

  localparam int J_LW = 1;
  localparam int J_LV = 2;
  localparam int J_FW = 3;
  localparam int J_LG = 4;
  localparam int J_TR = 5;
  localparam int J_RR = 6;

  localparam int CORE_RESET_MIN = 16;
  localparam int CFG_RESET_MIN  = 8;
  localparam int READY_LIMIT    = 300;
  localparam int MARCH_STEPS    = 14 * 256;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         core_clk;
  logic         cfg_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;

  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  sge_engine dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  string        test_name;
  int           errors;
  real          period_ns;
  longint       core_cycle;
  longint       cfg_cycle;

  logic [255:0] in_mem  [IN_BEATS];
  logic [255:0] out_mem [OUT_BEATS];
  logic [31:0]  bist_mem [8];
  logic [31:0]  meta_mem [1];
  string        data_set;

  int           jobs_accepted;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  string error_log [$];
  int    max_errors;

  // Messages are printed by one process to keep the inlined checks small.
  function automatic void fail(input string message);
    errors++;
    error_log.push_back(message);
  endfunction

  initial begin : error_reporter
    forever begin
      #(0.5);
      while (error_log.size() > 0)
        $display("ERROR %0t [%s] %s", $realtime, test_name, error_log.pop_front());
      if (errors >= max_errors) begin
        $display("Too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic check32(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Both functional clocks come from one process so that their rising edges
  // fall in the same simulation step, as they do on silicon. The bench
  // samples the ports a quarter period before each rising edge and drives
  // them at the falling edge, so the order of evaluation inside a time step
  // (the engine's clocks pass through multiplexer cells) never matters.
  bit   functional_clocks;
  bit   scan_clock_on;
  event core_sample;
  event cfg_sample;

  initial begin : clock_generator
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    #0.1;
    forever begin
      if (functional_clocks || cfg_clk) begin
        core_clk = 1'b1;
        cfg_clk  = ~cfg_clk;
        #(period_ns / 2.0);
        core_clk = 1'b0;
        #(period_ns / 4.0);
        -> core_sample;
        if (!cfg_clk)
          -> cfg_sample;
        #(period_ns / 4.0);
      end
      else begin
        #(period_ns / 2.0);
      end
    end
  end

  initial begin : scan_clock_generator
    scan_clk = 1'b0;
    forever begin
      if (scan_clock_on) begin
        scan_clk = 1'b1;
        #2.0;
        scan_clk = 1'b0;
        #2.0;
      end
      else begin
        #1.0;
      end
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk)  cfg_cycle  <= cfg_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reset state seen by the monitors
  // ---------------------------------------------------------------------------
  // Port behaviour under reset is judged from the second edge of a reset, and
  // only after the power-up reset has released once.
  localparam int RESET_GRACE_EDGES = 1;

  bit judge_resets;
  int core_low_edges;
  int cfg_low_edges;
  bit cfg_low_cfg_q;

  always @(core_sample)
    core_low_edges <= (core_rst_n && cfg_rst_n) ? 0 : core_low_edges + 1;

  always @(cfg_sample) begin
    cfg_low_edges <= (core_rst_n && cfg_rst_n) ? 0 : cfg_low_edges + 1;
    cfg_low_cfg_q <= !cfg_rst_n;
  end

  function automatic bit core_held();
    return judge_resets && !(core_rst_n && cfg_rst_n) && core_low_edges >= RESET_GRACE_EDGES;
  endfunction

  function automatic bit cfg_held();
    return judge_resets && !(core_rst_n && cfg_rst_n) && cfg_low_edges >= RESET_GRACE_EDGES;
  endfunction

  // ---------------------------------------------------------------------------
  // Input stream driver
  // ---------------------------------------------------------------------------
  logic [255:0] in_queue_data [$];
  bit           in_queue_last [$];
  bit           in_offered;
  int           in_taken;
  int           in_gap_pct;
  bit           in_pause;
  longint       in_take_cycle [int];
  realtime      in_take_time  [int];

  always @(core_sample) begin : stream_in_sampler
    if (s_axis_tvalid && s_axis_tready) begin
      if (core_held())
        fail("s_axis transfer while a reset is held");
      in_take_cycle[in_taken] = core_cycle;
      in_take_time[in_taken]  = $realtime;
      in_taken++;
      void'(in_queue_data.pop_front());
      void'(in_queue_last.pop_front());
      in_offered = 1'b0;
    end
    if (core_held() && s_axis_tready)
      fail("s_axis_tready high while a reset is held");
  end

  always @(negedge core_clk) begin : stream_in_driver
    if (!in_offered && !in_pause && in_queue_data.size() > 0 && $urandom_range(99) >= in_gap_pct) begin
      s_axis_tdata  <= in_queue_data[0];
      s_axis_tlast  <= in_queue_last[0];
      s_axis_tvalid <= 1'b1;
      in_offered = 1'b1;
    end
    else if (!in_offered) begin
      s_axis_tdata  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      s_axis_tlast  <= 1'($urandom);
      s_axis_tvalid <= 1'b0;
    end
  end

  task automatic push_beats(input int first, input int count, input int bad_last = -1,
                            input int last_at = -1);
    int last_index;
    last_index = (last_at < 0) ? count - 1 : last_at;
    for (int i = 0; i < count; i++) begin
      in_queue_data.push_back(in_mem[first + i]);
      in_queue_last.push_back((i == last_index) ^ (i == bad_last));
    end
  endtask

  // The master is taken back to idle, as it would be by its own reset.
  task automatic drop_stream();
    in_queue_data.delete();
    in_queue_last.delete();
    in_offered = 1'b0;
    s_axis_tvalid <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Output stream monitor
  // ---------------------------------------------------------------------------
  logic [255:0] out_queue_data  [$];
  bit           out_queue_check [$];
  bit           out_queue_last  [$];
  string        out_queue_label [$];
  int           out_taken;
  int           out_stall_pct;
  longint       out_take_cycle [int];
  int           out_mismatches;
  bit           out_count_only;
  int           out_counted;

  logic         out_valid_q;
  logic         out_ready_q;
  logic [255:0] out_data_q;
  logic         out_last_q;

  always @(core_sample) begin : stream_out_monitor
    if (core_held() && m_axis_tvalid)
      fail("m_axis_tvalid high while a reset is held");

    if (out_valid_q && !out_ready_q && judge_resets && core_rst_n && cfg_rst_n) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid dropped before its transfer");
      else if (m_axis_tdata !== out_data_q || m_axis_tlast !== out_last_q)
        fail("m_axis_tdata or m_axis_tlast changed while waiting for m_axis_tready");
    end

    if (m_axis_tvalid && m_axis_tready) begin
      if (core_held())
        fail("m_axis transfer while a reset is held");
      out_take_cycle[out_taken] = core_cycle;
      out_taken++;
      if (out_count_only) begin
        out_counted++;
        if (m_axis_tlast !== (out_counted % Y_BEATS == 0))
          fail($sformatf("m_axis_tlast %0b on beat %0d of an undefined READ_RESULTS",
                         m_axis_tlast, out_counted));
      end
      else if (out_queue_data.size() == 0)
        fail("output beat with no READ_RESULTS expecting it");
      else begin
        if (out_queue_last[0] !== m_axis_tlast)
          fail($sformatf("%s: m_axis_tlast %0b, expected %0b", out_queue_label[0],
                         m_axis_tlast, out_queue_last[0]));
        if (out_queue_check[0] && m_axis_tdata !== out_queue_data[0]) begin
          out_mismatches++;
          if (out_mismatches <= 4)
          for (int f = 0; f < 8; f++) begin
            if (m_axis_tdata[32 * f +: 32] !== out_queue_data[0][32 * f +: 32]) begin
              fail($sformatf("%s field %0d: got 0x%08h, expected 0x%08h", out_queue_label[0], f,
                             m_axis_tdata[32 * f +: 32], out_queue_data[0][32 * f +: 32]));
              break;
            end
          end
        end
        if (out_queue_last[0] && out_mismatches > 4)
          fail($sformatf("%s: %0d mismatching beats in this READ_RESULTS", out_queue_label[0],
                         out_mismatches));
        if (out_queue_last[0])
          out_mismatches = 0;
        void'(out_queue_data.pop_front());
        void'(out_queue_check.pop_front());
        void'(out_queue_last.pop_front());
        void'(out_queue_label.pop_front());
      end
    end

    out_valid_q = m_axis_tvalid;
    out_ready_q = m_axis_tready;
    out_data_q  = m_axis_tdata;
    out_last_q  = m_axis_tlast;
  end

  always @(negedge core_clk)
    m_axis_tready <= ($urandom_range(99) >= out_stall_pct);

  task automatic expect_results(input string set_label, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      out_queue_data.push_back(out_mem[first + i]);
      out_queue_check.push_back(1'b1);
      out_queue_last.push_back(i == count - 1);
      out_queue_label.push_back($sformatf("%s %s @%0d beat %0d", data_set, set_label, first, i));
    end
  endtask

  task automatic expect_undefined(input int count);
    for (int i = 0; i < count; i++) begin
      out_queue_data.push_back('0);
      out_queue_check.push_back(1'b0);
      out_queue_last.push_back(i == count - 1);
      out_queue_label.push_back($sformatf("undefined READ_RESULTS beat %0d", i));
    end
  endtask

  task automatic drop_expected();
    out_mismatches = 0;
    out_queue_data.delete();
    out_queue_check.delete();
    out_queue_last.delete();
    out_queue_label.delete();
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor
  // ---------------------------------------------------------------------------
  int           aw_count;
  int           w_count;
  int           b_count;
  int           ar_count;
  int           r_count;
  logic         b_wait_q;
  logic [1:0]   bresp_q;
  logic         r_wait_q;
  logic [31:0]  rdata_q;
  logic [1:0]   rresp_q;
  bit           irq_enable_model;
  longint       irq_enable_cycle;

  always @(cfg_sample) begin : axil_monitor
    if (cfg_held()) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail("AXI4-Lite ready high while a reset is held");
      if (s_axil_bvalid || s_axil_rvalid)
        fail("AXI4-Lite response valid while a reset is held");
    end
    if (judge_resets && cfg_low_cfg_q && !cfg_rst_n && irq)
      fail("irq high while cfg_rst_n is held");
    if (!cfg_rst_n) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      irq_enable_model = 1'b0;
    end

    if (!judge_resets || !(core_rst_n && cfg_rst_n)) begin
      b_wait_q = 1'b0;
      r_wait_q = 1'b0;
    end
    if (b_wait_q && !cfg_held() && (!s_axil_bvalid || s_axil_bresp !== bresp_q))
      fail("s_axil_bvalid or s_axil_bresp changed while waiting for s_axil_bready");
    if (r_wait_q && !cfg_held()
        && (!s_axil_rvalid || s_axil_rdata !== rdata_q || s_axil_rresp !== rresp_q))
      fail("s_axil_rvalid, rdata or rresp changed while waiting for s_axil_rready");

    if (s_axil_awvalid && s_axil_awready) aw_count++;
    if (s_axil_wvalid && s_axil_wready)   w_count++;
    if (s_axil_arvalid && s_axil_arready) ar_count++;
    if (s_axil_bvalid && judge_resets && core_rst_n && cfg_rst_n) begin
      if (b_count >= ((aw_count < w_count) ? aw_count : w_count))
        fail("s_axil_bvalid with no write outstanding");
      if (s_axil_bresp !== OKAY && s_axil_bresp !== SLVERR)
        fail($sformatf("s_axil_bresp %b is neither OKAY nor SLVERR", s_axil_bresp));
    end
    if (s_axil_rvalid && judge_resets && core_rst_n && cfg_rst_n) begin
      if (r_count >= ar_count)
        fail("s_axil_rvalid with no read outstanding");
      if (s_axil_rresp !== OKAY && s_axil_rresp !== SLVERR)
        fail($sformatf("s_axil_rresp %b is neither OKAY nor SLVERR", s_axil_rresp));
    end
    if (s_axil_bvalid && s_axil_bready) b_count++;
    if (s_axil_rvalid && s_axil_rready) r_count++;

    if (judge_resets && cfg_rst_n && !irq_enable_model && cfg_cycle > irq_enable_cycle + 3 && irq)
      fail("irq high while IRQ_ENABLE is clear");

    b_wait_q = s_axil_bvalid && !s_axil_bready;
    bresp_q  = s_axil_bresp;
    r_wait_q = s_axil_rvalid && !s_axil_rready;
    rdata_q  = s_axil_rdata;
    rresp_q  = s_axil_rresp;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  // One process serves each channel pair from a request queue. Requests are
  // taken at the falling edge of cfg_clk, so requests made together are
  // offered in the same cycle.
  int           b_delay_max;
  int           r_delay_max;
  longint       write_accept_cycle;

  logic [11:0]  read_request [$];
  int           reads_issued;
  int           reads_done;
  logic [31:0]  read_data_of [int];
  logic [1:0]   read_resp_of [int];

  logic [11:0]  write_request_address [$];
  logic [31:0]  write_request_data    [$];
  int           write_request_aw      [$];
  int           write_request_w       [$];
  bit           write_request_lost_ok [$];
  int           writes_issued;
  int           writes_done;
  logic [1:0]   write_resp_of     [int];
  bit           write_got_of      [int];
  longint       write_response_of [int];

  initial begin : read_server
    logic [11:0] address;
    int          delay;
    int          waited;
    reads_issued = 0;
    reads_done   = 0;
    forever begin
      @(negedge cfg_clk);
      if (read_request.size() > 0) begin
        address = read_request.pop_front();
        s_axil_araddr  <= address;
        s_axil_arvalid <= 1'b1;
        waited = 0;
        do begin
          @(cfg_sample);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("read of 0x%03h never accepted", address));
            break;
          end
        end while (!s_axil_arready);
        @(negedge cfg_clk);
        s_axil_arvalid <= 1'b0;
        s_axil_araddr  <= 12'($urandom);

        delay = $urandom_range(r_delay_max);
        s_axil_rready <= (delay == 0);
        waited = 0;
        forever begin
          @(cfg_sample);
          if (s_axil_rvalid && s_axil_rready)
            break;
          @(negedge cfg_clk);
          if (delay > 0)
            delay--;
          s_axil_rready <= (delay == 0);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("no read response for 0x%03h", address));
            break;
          end
        end
        read_data_of[reads_done] = s_axil_rdata;
        read_resp_of[reads_done] = s_axil_rresp;
        @(negedge cfg_clk);
        s_axil_rready <= 1'b0;
        reads_done++;
      end
    end
  end

  // A write whose response is lost to a reset is given up after a while
  // when lost_ok is set, and reported as not answered.
  initial begin : write_server
    logic [11:0] address;
    logic [31:0] data;
    int          aw_delay;
    int          w_delay;
    bit          lost_ok;
    bit          aw_done;
    bit          w_done;
    bit          got;
    int          delay;
    int          waited;
    writes_issued = 0;
    writes_done   = 0;
    forever begin
      @(negedge cfg_clk);
      if (write_request_address.size() > 0) begin
        address  = write_request_address.pop_front();
        data     = write_request_data.pop_front();
        aw_delay = write_request_aw.pop_front();
        w_delay  = write_request_w.pop_front();
        lost_ok  = write_request_lost_ok.pop_front();
        aw_done  = 1'b0;
        w_done   = 1'b0;
        got      = 1'b0;
        if (aw_delay == 0) begin
          s_axil_awaddr  <= address;
          s_axil_awvalid <= 1'b1;
        end
        if (w_delay == 0) begin
          s_axil_wdata  <= data;
          s_axil_wstrb  <= 4'($urandom);
          s_axil_wvalid <= 1'b1;
        end
        waited = 0;
        while (!(aw_done && w_done)) begin
          bit aw_now;
          bit w_now;
          @(cfg_sample);
          waited++;
          aw_now = s_axil_awvalid && s_axil_awready;
          w_now  = s_axil_wvalid && s_axil_wready;
          @(negedge cfg_clk);
          if (aw_now) begin
            aw_done = 1'b1;
            s_axil_awvalid <= 1'b0;
            s_axil_awaddr  <= 12'($urandom);
          end
          if (w_now) begin
            w_done = 1'b1;
            s_axil_wvalid <= 1'b0;
            s_axil_wdata  <= $urandom;
          end
          if (!aw_done && !s_axil_awvalid && waited >= aw_delay) begin
            s_axil_awaddr  <= address;
            s_axil_awvalid <= 1'b1;
          end
          if (!w_done && !s_axil_wvalid && waited >= w_delay) begin
            s_axil_wdata  <= data;
            s_axil_wstrb  <= 4'($urandom);
            s_axil_wvalid <= 1'b1;
          end
          if (waited > 20000) begin
            fail($sformatf("write of 0x%03h never accepted", address));
            break;
          end
        end
        write_accept_cycle = core_cycle;
        if (address == A_CONTROL)
          irq_enable_cycle = cfg_cycle + 1000000;

        delay = $urandom_range(b_delay_max);
        s_axil_bready <= (delay == 0);
        waited = 0;
        forever begin
          @(cfg_sample);
          if (s_axil_bvalid && s_axil_bready) begin
            got = 1'b1;
            break;
          end
          @(negedge cfg_clk);
          if (delay > 0)
            delay--;
          s_axil_bready <= (delay == 0);
          waited++;
          if (waited > (lost_ok ? 1500 : 20000)) begin
            if (!lost_ok)
              fail($sformatf("no write response for 0x%03h", address));
            break;
          end
        end
        write_got_of[writes_done]      = got;
        write_resp_of[writes_done]     = got ? s_axil_bresp : 2'bxx;
        write_response_of[writes_done] = core_cycle;
        if (address == A_CONTROL) begin
          if (got && s_axil_bresp == OKAY)
            irq_enable_model = data[0];
          irq_enable_cycle = cfg_cycle;
        end
        @(negedge cfg_clk);
        s_axil_bready <= 1'b0;
        writes_done++;
      end
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] resp);
    int id;
    id = reads_issued;
    reads_issued++;
    read_request.push_back(address);
    while (reads_done <= id)
      @(posedge cfg_clk);
    data = read_data_of[id];
    resp = read_resp_of[id];
    read_data_of.delete(id);
    read_resp_of.delete(id);
  endtask

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data,
                                input int aw_delay, input int w_delay, input bit lost_ok,
                                output logic [1:0] resp, output bit got_response,
                                output longint response_cycle);
    int id;
    id = writes_issued;
    writes_issued++;
    write_request_address.push_back(address);
    write_request_data.push_back(data);
    write_request_aw.push_back(aw_delay);
    write_request_w.push_back(w_delay);
    write_request_lost_ok.push_back(lost_ok);
    while (writes_done <= id)
      @(posedge cfg_clk);
    resp           = write_resp_of[id];
    got_response   = write_got_of[id];
    response_cycle = write_response_of[id];
    write_resp_of.delete(id);
    write_got_of.delete(id);
    write_response_of.delete(id);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] resp);
    bit     got;
    longint when;
    axi_write_full(address, data, 0, 0, 1'b0, resp, got, when);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] want);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== want)
      fail($sformatf("write 0x%08h to 0x%03h answered %b, expected %b", data, address, resp, want));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want,
                             input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    if (resp !== want_resp)
      fail($sformatf("read of 0x%03h answered %b, expected %b", address, resp, want_resp));
    check32($sformatf("register 0x%03h", address), data, want);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of 0x%03h answered %b", address, resp));
  endtask

  // Every STATUS read is held to the fields that exist and to READY.
  task automatic read_status(output logic [31:0] status, input bit ready_expected = 1'b1);
    read_register(A_STATUS, status);
    if ((status & ~ST_DEFINED) != 0)
      fail($sformatf("STATUS 0x%08h has undefined bits set", status));
    if (status[6:4] > 4)
      fail($sformatf("STATUS queue level %0d above four", status[6:4]));
    if (ready_expected && !status[1])
      fail($sformatf("STATUS 0x%08h without READY", status));
  endtask

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------
  task automatic push_job(input int code, input int half = 0);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      read_status(status);
      if (status[6:4] < 4)
        break;
      cfg_cycles(8);
      polls++;
      if (polls > 5000) begin
        fail("job queue never drained");
        break;
      end
    end
    write_expect(A_JOB, 32'(code) | (32'(half) << 4), OKAY);
    jobs_accepted++;
  endtask

  task automatic load_job(input int code, input int half, input int first, input int count,
                          input int bad_last = -1);
    push_beats(first, count, bad_last);
    push_job(code, half);
  endtask

  task automatic read_job(input string set_label, input int first, input int count);
    expect_results(set_label, first, count);
    push_job(J_RR);
  endtask

  task automatic wait_outputs(input int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (out_queue_data.size() > 0 || in_queue_data.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("stalled with %0d input beats and %0d output beats outstanding",
                       in_queue_data.size(), out_queue_data.size()));
        drop_expected();
        drop_stream();
        break;
      end
    end
  endtask

  task automatic wait_idle(input logic [31:0] bist_bits = 0);
    logic [31:0] status;
    int          polls;
    wait_outputs();
    polls = 0;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      cfg_cycles(16);
      polls++;
      if (polls > 20000) begin
        fail("STATUS.BUSY never fell");
        break;
      end
    end
    check32("STATUS when idle", status, ST_READY | bist_bits);
    read_expect(A_JOBS_DONE, 32'(jobs_accepted));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Assertion is taken after a core_clk edge. The release of each reset is
  // counted in edges of its own clock, plus a skew in core cycles.
  task automatic apply_reset(input bit core, input bit cfg, input int core_length,
                             input int cfg_length, input int core_skew = 0,
                             input int cfg_skew = 0, input bit scramble = 1'b0);
    @(negedge core_clk);
    if (core) core_rst_n <= 1'b0;
    if (cfg)  cfg_rst_n  <= 1'b0;
    drop_stream();
    drop_expected();
    if (cfg) irq_enable_model = 1'b0;
    fork
      begin
        if (core) begin
          repeat (core_length) @(posedge core_clk);
          repeat (core_skew) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n <= 1'b1;
        end
      end
      begin
        if (cfg) begin
          repeat (cfg_length) @(posedge cfg_clk);
          repeat (cfg_skew) @(posedge core_clk);
          @(negedge core_clk);
          cfg_rst_n <= 1'b1;
        end
      end
      begin
        if (scramble) begin
          while (!(core_rst_n && cfg_rst_n)) begin
            @(negedge core_clk);
            s_axil_awaddr <= 12'($urandom);
            s_axil_wdata  <= $urandom;
            s_axil_araddr <= 12'($urandom);
            s_axil_wstrb  <= 4'($urandom);
            scan_in       <= 16'($urandom);
          end
        end
      end
    join
    @(posedge core_clk);
    jobs_accepted = 0;
    judge_resets  = 1'b1;
  endtask

  // The first access after a reset is held off until READY and must then see
  // READY, an empty queue and a cleared job count.
  task automatic first_access_after_reset(input int job_code, input int job_half,
                                          input bit with_read = 1'b1);
    logic [31:0] status;
    logic [1:0]  status_resp;
    logic [1:0]  job_resp;
    longint      released;
    released = core_cycle;
    fork
      begin
        if (with_read) begin
          axi_read(A_STATUS, status, status_resp);
          if (status_resp !== OKAY)
            fail($sformatf("STATUS read after reset answered %b", status_resp));
          check32("STATUS read in the first cycle after reset", status, ST_READY);
          if (core_cycle - released > longint'(READY_LIMIT + 24))
            fail($sformatf("STATUS read after reset took %0d core cycles",
                           core_cycle - released));
        end
      end
      begin
        if (job_code != 0) begin
          axi_write(A_JOB, 32'(job_code) | (32'(job_half) << 4), job_resp);
          if (job_resp !== OKAY)
            fail($sformatf("JOB write in the first cycle after reset answered %b", job_resp));
          jobs_accepted++;
        end
      end
    join
  endtask

  task automatic power_up_reset();
    core_rst_n <= 1'b0;
    cfg_rst_n  <= 1'b0;
    core_cycles(4);
    apply_reset(1'b1, 1'b1, CORE_RESET_MIN + 4, CFG_RESET_MIN + 2);
  endtask

  task automatic check_clear_registers(input bit core_cleared = 1'b1);
    read_expect(A_ID, 32'h5347_0001 | (32'(LANES) << 8));
    read_expect(A_STATUS, ST_READY);
    read_expect(A_JOBS_DONE, 0);
    if (core_cleared) begin
      read_expect(A_SCATTER, 0);
      read_expect(A_JOB_CYCLES, 0);
      read_expect(A_BIST_RECORD, 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  task automatic load_set(input string name);
    data_set = name;
    for (int i = 0; i < OUT_BEATS; i++)
      out_mem[i] = 'x;
    $readmemh({"tests/cases/", name, "_in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, "_out.hex"}, out_mem);
    if ($isunknown(in_mem[IN_BEATS - 1]) || $isunknown(out_mem[0]))
      fail($sformatf("case files of data set %s missing or short (run make cases)", name));
  endtask

  // ---------------------------------------------------------------------------
  // Workload: back-to-back forward passes and the throughput figures
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] id;
    logic [31:0] scatter;
    logic [31:0] job_cycles;
    int          first_pass_beats;
    longint      pass0_start;
    longint      pass1_start;
    longint      pass0_to_read;
    real         scatter_rate;
    real         scatter_start;

    load_set("random");
    power_up_reset();
    check_clear_registers();
    read_register(A_ID, id);

    // Beat numbers of the stream: weights 0 to 1151, then x0, x1 and x2.
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LV, 0, IN_V0, VECTOR_BEATS);
    push_job(J_FW, 0);
    load_job(J_LV, 1, IN_V1, VECTOR_BEATS);
    read_job("Y0", R_Y0, Y_BEATS);
    fork
      begin
        while (out_taken < 1) @(posedge core_clk);
        read_register(A_SCATTER, scatter);
        read_register(A_JOB_CYCLES, job_cycles);
        first_pass_beats = out_taken;
      end
      begin
        push_job(J_FW, 1);
        load_job(J_LV, 0, IN_V2, VECTOR_BEATS);
        read_job("Y1", R_Y1, Y_BEATS);
        push_job(J_FW, 0);
        read_job("Y2", R_Y2, Y_BEATS);
      end
    join
    wait_idle();

    if (first_pass_beats >= Y_BEATS - 8)
      fail("first pass counters were read too late to be trusted");

    // Each LOAD_VECTOR into the other half starts with the FORWARD before it.
    if (in_take_cycle[1216] >= out_take_cycle[0])
      fail("LOAD_VECTOR of half 1 did not run during the first FORWARD");
    if (in_take_cycle[1280] >= out_take_cycle[256])
      fail("LOAD_VECTOR of half 0 did not run during the second FORWARD");

    pass0_start   = in_take_cycle[1216];
    pass1_start   = in_take_cycle[1280];
    pass0_to_read = out_take_cycle[0] - pass0_start;
    $display("First FORWARD: SCATTER_CYCLES %0d, JOB_CYCLES %0d, %0d cycles from start to first result beat",
             scatter, job_cycles, pass0_to_read);
    if (scatter < 32'(2048 / LANES))
      fail($sformatf("SCATTER_CYCLES %0d below the %0d-cycle peak", scatter, 2048 / LANES));
    if (scatter + 1024 > job_cycles)
      fail($sformatf("SCATTER_CYCLES %0d leaves under 1024 drain cycles in JOB_CYCLES %0d",
                     scatter, job_cycles));
    if (pass0_to_read > longint'(job_cycles) + 48 || pass0_to_read + 48 < longint'(job_cycles))
      fail($sformatf("JOB_CYCLES %0d disagrees with the %0d cycles seen at the ports",
                     job_cycles, pass0_to_read));

    scatter_rate  = 2048.0 / real'(scatter);
    scatter_start = in_take_time[1216];
    $display("FIGURE scatter_nonzeros_per_cycle %0.4f", scatter_rate);
    $display("FIGURE scatter_efficiency_pct %0.2f", 100.0 * scatter_rate / real'(id[11:8]));
    $display("FIGURE job_nonzeros_per_cycle %0.4f", 2048.0 / real'(pass1_start - pass0_start));
    $display("FIGURE scatter_start_ns %0.3f", scatter_start);
    $display("FIGURE scatter_end_ns %0.3f", scatter_start + real'(scatter) * period_ns);

    // Interrupt on JOB_DONE
    read_expect(A_IRQ_STATUS, 32'h1);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_expect(A_CONTROL, 32'h1, OKAY);
    cfg_cycles(3);
    if (irq !== 1'b1)
      fail("irq low with IRQ_ENABLE and JOB_DONE set");
    write_expect(A_IRQ_STATUS, 32'h1, OKAY);
    cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq still high after JOB_DONE was cleared");
    read_expect(A_IRQ_STATUS, 32'h0);
    read_expect(A_CONTROL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Transposed pass: one full column, many short columns
  // ---------------------------------------------------------------------------
  task automatic test_transposed();
    logic [31:0] job_cycles;
    logic [31:0] scatter;

    load_set("transposed");
    power_up_reset();
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LG, 0, IN_DY0, GRAD_BEATS);
    push_job(J_TR);
    read_job("DX0", T_DX0, DX_BEATS_OUT);
    wait_idle();
    read_register(A_JOB_CYCLES, job_cycles);
    $display("FIGURE transposed_job_cycles %0d", job_cycles);
    if (job_cycles < 32'(2048 / LANES))
      fail($sformatf("TRANSPOSED JOB_CYCLES %0d below the full column's %0d groups",
                     job_cycles, 2048 / LANES));
    read_expect(A_SCATTER, 0);

    load_job(J_LG, 0, IN_DY1, GRAD_BEATS);
    push_job(J_TR);
    read_job("DX1", T_DX1, DX_BEATS_OUT);
    load_job(J_LV, 0, IN_V0, VECTOR_BEATS);
    push_job(J_FW, 0);
    read_job("Y0", T_Y0, Y_BEATS);
    read_job("Y0 read again", T_Y0, Y_BEATS);
    wait_idle();
    read_register(A_SCATTER, scatter);
    read_register(A_JOB_CYCLES, job_cycles);
    if (scatter == 0 || scatter + 1024 > job_cycles)
      fail($sformatf("SCATTER_CYCLES %0d and JOB_CYCLES %0d after a FORWARD", scatter, job_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Edge cases of the weight layout
  // ---------------------------------------------------------------------------
  task automatic test_edges();
    logic [31:0] scatter;
    logic [31:0] job_cycles;

    load_set("edges");
    power_up_reset();
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LV, 1, IN_V1, VECTOR_BEATS);
    push_job(J_FW, 1);
    read_job("Y1", E_Y1, Y_BEATS);

    // Loading over weights that a pass has just read must leave the partial
    // sums untouched.
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    push_job(J_FW, 1);
    read_job("Y1 after a reload", E_Y1, Y_BEATS);

    load_job(J_LG, 0, IN_DY0, GRAD_BEATS);
    push_job(J_TR);
    read_job("DX0", E_DX0, DX_BEATS_OUT);
    wait_idle();

    load_job(J_LW, 0, IN_W1, WEIGHT_BEATS);
    push_job(J_FW, 1);
    read_job("YE", E_YE, Y_BEATS);
    wait_idle();
    read_register(A_SCATTER, scatter);
    read_register(A_JOB_CYCLES, job_cycles);
    $display("Empty FORWARD: SCATTER_CYCLES %0d, JOB_CYCLES %0d", scatter, job_cycles);
    if (scatter == 0 || scatter + 1024 > job_cycles)
      fail($sformatf("SCATTER_CYCLES %0d and JOB_CYCLES %0d of an empty FORWARD", scatter, job_cycles));
    load_job(J_LG, 0, IN_DY1, GRAD_BEATS);
    push_job(J_TR);
    read_job("DXE", E_DXE, DX_BEATS_OUT);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Arithmetic special cases
  // ---------------------------------------------------------------------------
  task automatic test_special();
    load_set("special");
    power_up_reset();
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LV, 0, IN_V0, VECTOR_BEATS);
    push_job(J_FW, 0);
    read_job("Y0", S_Y0, Y_BEATS);
    load_job(J_LV, 1, IN_V1, VECTOR_BEATS);
    push_job(J_FW, 1);
    read_job("Y1", S_Y1, Y_BEATS);
    load_job(J_LG, 0, IN_DY0, GRAD_BEATS);
    push_job(J_FW, 0);
    read_job("YG", S_YG, Y_BEATS);
    load_job(J_LG, 0, IN_DY0, GRAD_BEATS);
    push_job(J_TR);
    read_job("DX0", S_DX0, DX_BEATS_OUT);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Forward pass with no bank conflicts
  // ---------------------------------------------------------------------------
  // Every row appears once a tile, and any six nonzeros in a row sit on six
  // banks, so every group is full and no lane waits for a grant. The pass
  // must then issue one group a cycle, 2,048 / LANES groups (rounded down)
  // plus 48 cycles of fill and tail.
  localparam int CONFLICT_FREE_SLACK = 48;

  task automatic test_conflict_free();
    logic [31:0] scatter;
    logic [31:0] job_cycles;
    int          groups;

    load_set("conflict_free");
    power_up_reset();
    check_clear_registers();
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LV, 0, IN_V0, VECTOR_BEATS);
    push_job(J_FW, 0);
    read_job("Y0", C_Y0, Y_BEATS);
    wait_idle();

    read_register(A_SCATTER, scatter);
    read_register(A_JOB_CYCLES, job_cycles);
    groups = 2048 / LANES;
    $display("Conflict-free FORWARD at LANES %0d: SCATTER_CYCLES %0d, limit %0d, JOB_CYCLES %0d",
             LANES, scatter, groups + CONFLICT_FREE_SLACK, job_cycles);
    if (scatter < 32'(groups))
      fail($sformatf("SCATTER_CYCLES %0d below the %0d-cycle peak", scatter, groups));
    if (scatter > 32'(groups + CONFLICT_FREE_SLACK))
      fail($sformatf("SCATTER_CYCLES %0d above %0d: full groups did not issue one a cycle at LANES %0d",
                     scatter, groups + CONFLICT_FREE_SLACK, LANES));
    if (scatter + 1024 > job_cycles)
      fail($sformatf("SCATTER_CYCLES %0d leaves under 1024 drain cycles in JOB_CYCLES %0d",
                     scatter, job_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Traffic: backpressure, register access during jobs, ordering rules
  // ---------------------------------------------------------------------------
  localparam int TRAFFIC_JOBS = 22;

  // Pushes the stream beats and expected results of traffic job i and
  // returns its code and half.
  task automatic traffic_job_data(input int i, output int code, output int half);
    code = 0;
    half = 0;
    case (i)
      0:  begin code = J_LV; half = 0; push_beats(IN_V0, VECTOR_BEATS); end
      1:  begin code = J_FW; half = 0; end
      2:  begin code = J_RR; expect_results("Y0", R_Y0, Y_BEATS); end
      3:  begin code = J_LV; half = 1; push_beats(IN_V1, VECTOR_BEATS, 10); end
      4:  begin code = J_FW; half = 0; end
      5:  begin code = J_RR; expect_results("Y0 again", R_Y0, Y_BEATS); end
      6:  begin code = J_FW; half = 1; end
      7:  begin code = J_LV; half = 1; push_beats(IN_V2, VECTOR_BEATS); end
      8:  begin code = J_RR; expect_results("Y1", R_Y1, Y_BEATS); end
      9:  begin code = J_FW; half = 1; end
      10: begin code = J_RR; expect_results("Y2", R_Y2, Y_BEATS); end
      11: begin code = J_LG; push_beats(IN_DY0, GRAD_BEATS); end
      12: begin code = J_TR; end
      13: begin code = J_RR; expect_results("DX0", R_DX0, DX_BEATS_OUT); end
      14: begin code = J_FW; half = 0; end
      15: begin code = J_RR; expect_results("Y0 after TRANSPOSED", R_Y0, Y_BEATS); end
      16: begin code = J_LG; push_beats(IN_DY1, GRAD_BEATS); end
      17: begin code = J_FW; half = 0; end
      18: begin code = J_RR; expect_results("YG", R_YG, Y_BEATS); end
      19: begin code = J_RR; expect_results("YG again", R_YG, Y_BEATS); end
      20: begin code = J_TR; end
      21: begin code = J_RR; expect_results("DXZ", R_DXZ, DX_BEATS_OUT); end
      default: fail("no such traffic job");
    endcase
  endtask

  task automatic test_traffic();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          got;
    longint      when;
    longint      forward_written;
    int          code;
    int          half;
    int          next_job;
    int          level;
    bit          traffic_done;
    int          done_seen;
    logic [11:0] unlisted [5]  = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only [6] = '{A_ID, A_STATUS, A_JOBS_DONE, A_SCATTER, A_JOB_CYCLES, A_BIST_RECORD};

    load_set("random");
    power_up_reset();
    check_clear_registers();
    read_expect(A_CONTROL, 0);
    read_expect(A_IRQ_STATUS, 0);

    // Unlisted and read-only addresses, unused job codes
    foreach (unlisted[i])
      read_expect(unlisted[i], 0, SLVERR);
    foreach (read_only[i])
      write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR);
    write_expect(12'h024, 32'h1, SLVERR);
    write_expect(12'h800, 32'h1, SLVERR);
    write_expect(A_JOB, 32'h0, SLVERR);
    write_expect(A_JOB, 32'h7, SLVERR);
    write_expect(A_JOB, 32'h10, SLVERR);
    write_expect(A_JOB, 32'h17, SLVERR);
    check_clear_registers();
    read_expect(A_CONTROL, 0);
    read_expect(A_IRQ_STATUS, 0);

    // Read and write issued together, and both orders of address and data
    fork
      axi_write_full(A_CONTROL, 32'h1, 0, 0, 1'b0, resp, got, when);
      axi_read(A_CONTROL, value, read_resp);
    join
    if (resp !== OKAY || read_resp !== OKAY)
      fail("CONTROL write and read issued together were not both answered OKAY");
    check32("CONTROL read issued with its write", value, 32'h0);
    read_expect(A_CONTROL, 32'h1);
    axi_write_full(A_CONTROL, 32'h0, 0, 5, 1'b0, resp, got, when);
    read_expect(A_CONTROL, 32'h0);
    axi_write_full(A_CONTROL, 32'h1, 6, 0, 1'b0, resp, got, when);
    read_expect(A_CONTROL, 32'h1);
    b_delay_max = 5;
    r_delay_max = 5;

    // A beat offered with no load job waits on the port
    push_beats(IN_W0, 1, -1, WEIGHT_BEATS - 1);
    core_cycles(200);
    if (in_taken != 0)
      fail("input beat taken with no load job");

    // Queue full: the weight load takes its first beat and then starves.
    push_job(J_LW);
    core_cycles(60);
    if (in_taken != 1)
      fail($sformatf("LOAD_WEIGHTS took %0d beats, expected 1", in_taken));
    in_pause = 1'b1;
    push_beats(IN_W0 + 1, WEIGHT_BEATS - 1, -1, WEIGHT_BEATS - 2);
    next_job = 0;
    forever begin
      cfg_cycles(8);
      read_status(status);
      if (!status[0])
        fail("STATUS.BUSY low with a load job running");
      level = status[6:4];
      if (level == 4) begin
        write_expect(A_JOB, 32'(J_FW), SLVERR);
        cfg_cycles(8);
        read_status(status);
        if (status[6:4] != 4)
          fail($sformatf("queue level %0d after a write to the full queue", status[6:4]));
        break;
      end
      traffic_job_data(next_job, code, half);
      write_expect(A_JOB, 32'(code) | (32'(half) << 4), OKAY);
      jobs_accepted++;
      next_job++;
      cfg_cycles(8);
      read_status(status);
      if (status[6:4] != 3'(level + 1))
        fail($sformatf("queue level %0d after a push at level %0d", status[6:4], level));
      if (next_job > 5) begin
        fail("the job queue took more than five jobs");
        break;
      end
    end
    $display("Queue full after %0d jobs behind the running load", next_job);

    // Random gaps and stalls, with register traffic alongside
    in_pause      = 1'b0;
    in_gap_pct    = 30;
    out_stall_pct = 30;
    traffic_done  = 1'b0;
    done_seen     = 0;
    forward_written = 0;
    fork
      begin
        for (int i = next_job; i < TRAFFIC_JOBS; i++) begin
          traffic_job_data(i, code, half);
          push_job(code, half);
          if (i == 6)
            forward_written = core_cycle;
        end
        wait_outputs();
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          int pending;
          int taken;
          pending = out_queue_data.size();
          taken   = in_taken;
          case ($urandom_range(5))
            0: begin
              read_status(status);
              if (pending > 16 && out_queue_data.size() > 0 && !status[0])
                fail("STATUS.BUSY low while results are outstanding");
            end
            1: write_expect(A_CONTROL, 32'($urandom_range(1)), OKAY);
            2: write_expect(A_IRQ_STATUS, 32'h1, OKAY);
            3: begin
              read_register(A_IRQ_STATUS, value);
              if (value[31:3] != 0 || value[2])
                fail($sformatf("IRQ_STATUS 0x%08h with no BIST run", value));
              if (taken <= 1216 + 10 && value[1])
                fail("STREAM_ERROR set before the beat with the wrong tlast");
            end
            4: begin
              read_register(A_JOBS_DONE, value);
              if (value < 32'(done_seen) || value > 32'(jobs_accepted))
                fail($sformatf("JOBS_DONE %0d outside %0d to %0d", value, done_seen, jobs_accepted));
              done_seen = int'(value);
            end
            default: read_expect(A_ID, 32'h5347_0001 | (32'(LANES) << 8));
          endcase
          cfg_cycles($urandom_range(20));
        end
      end
    join
    in_gap_pct    = 0;
    out_stall_pct = 0;
    wait_idle();

    // The vector load into the half in use waited for the FORWARD reading it.
    if (in_take_cycle[1280] < forward_written + 1024)
      fail($sformatf("LOAD_VECTOR into half 1 started %0d cycles after FORWARD of half 1 was written",
                     in_take_cycle[1280] - forward_written));

    read_register(A_IRQ_STATUS, value);
    if (value[1] !== 1'b1 || value[31:2] != 0)
      fail($sformatf("IRQ_STATUS 0x%08h after a wrong tlast, expected STREAM_ERROR", value));
    write_expect(A_CONTROL, 32'h1, OKAY);
    cfg_cycles(3);
    if (irq !== 1'b1)
      fail("irq low with IRQ_ENABLE and STREAM_ERROR set");
    write_expect(A_IRQ_STATUS, 32'h2, OKAY);
    read_register(A_IRQ_STATUS, value);
    if (value[1] !== 1'b0)
      fail("STREAM_ERROR not cleared by a write of one");
    write_expect(A_IRQ_STATUS, 32'h7, OKAY);
    read_expect(A_IRQ_STATUS, 32'h0);
    cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");

    check_split_writes();
  endtask

  // ---------------------------------------------------------------------------
  // Register writes with one phase trailing the other
  // ---------------------------------------------------------------------------
  task automatic write_split_expect(input logic [11:0] address, input logic [31:0] data,
                                    input int aw_delay, input int w_delay,
                                    input logic [1:0] want);
    logic [1:0] resp;
    bit         got;
    longint     when;
    axi_write_full(address, data, aw_delay, w_delay, 1'b0, resp, got, when);
    if (resp !== want)
      fail($sformatf("write 0x%08h to 0x%03h, address %0d and data %0d cycles late, answered %b, expected %b",
                     data, address, aw_delay, w_delay, resp, want));
  endtask

  // A late data phase makes the write act on the address held since its
  // handshake, a late address phase on the held data. The read-only writes
  // carry IRQ_ENABLE and a FORWARD code, so a write that lands on CONTROL or
  // JOB shows.
  task automatic check_split_writes();
    int          aw_delay  [3] = '{0, 0, 5};
    int          w_delay   [3] = '{0, 5, 0};
    logic [11:0] read_only [6] = '{A_ID, A_STATUS, A_JOBS_DONE, A_SCATTER, A_JOB_CYCLES,
                                   A_BIST_RECORD};

    for (int p = 0; p < 3; p++) begin
      // CONTROL set and cleared
      write_split_expect(A_CONTROL, 32'h1, aw_delay[p], w_delay[p], OKAY);
      read_expect(A_CONTROL, 32'h1);
      write_split_expect(A_CONTROL, 32'h0, aw_delay[p], w_delay[p], OKAY);
      read_expect(A_CONTROL, 32'h0);

      // Read-only registers
      foreach (read_only[i])
        write_split_expect(read_only[i], 32'(J_FW), aw_delay[p], w_delay[p], SLVERR);
      read_expect(A_CONTROL, 32'h0);
      read_expect(A_IRQ_STATUS, 32'h0);
      wait_idle();

      // JOB_DONE cleared by a write of one
      read_job("DXZ read again", R_DXZ, DX_BEATS_OUT);
      wait_idle();
      read_expect(A_IRQ_STATUS, 32'h1);
      write_split_expect(A_IRQ_STATUS, 32'h1, aw_delay[p], w_delay[p], OKAY);
      read_expect(A_IRQ_STATUS, 32'h0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic reset_kind(input bit core, input bit cfg, input int extra = 0,
                            input bit scramble = 1'b0, input int core_skew = 0,
                            input int cfg_skew = 0);
    apply_reset(core, cfg, CORE_RESET_MIN + extra, CFG_RESET_MIN + (extra + 1) / 2,
                core_skew, cfg_skew, scramble);
  endtask

  // A JOB write of READ_RESULTS with the reset asserted at each core cycle of
  // its transfer. The job must run once or not at all.
  task automatic sweep_job_write(input bit core, input bit cfg);
    logic [1:0]  resp;
    logic [31:0] status;
    bit          got;
    longint      response_cycle;
    longint      reset_cycle;
    longint      release_cycle;
    int          runs;

    for (int k = 0; k < 24; k++) begin
      @(posedge cfg_clk);
      out_count_only = 1'b1;
      out_counted    = 0;
      write_accept_cycle = 0;
      fork
        axi_write_full(A_JOB, 32'(J_RR), 0, 0, cfg, resp, got, response_cycle);
        begin
          core_cycles(k);
          reset_cycle = core_cycle + 1;
          reset_kind(core, cfg);
          release_cycle = core_cycle;
          out_counted = 0;
        end
      join
      read_status(status);
      core_cycles(800);
      runs = out_counted / Y_BEATS;
      if (out_counted % Y_BEATS != 0 || runs > 1)
        fail($sformatf("sweep %0d: %0d result beats after the reset", k, out_counted));
      read_expect(A_JOBS_DONE, 32'(runs));
      if (got && resp === SLVERR && runs != 0)
        fail($sformatf("sweep %0d: job answered SLVERR but ran", k));
      if (got && resp === OKAY && response_cycle < reset_cycle && runs != 0)
        fail($sformatf("sweep %0d: job answered OKAY before the reset ran after it", k));
      if (write_accept_cycle > release_cycle && !(got && resp === OKAY && runs == 1))
        fail($sformatf("sweep %0d: job accepted after the reset did not run exactly once", k));
      if (!cfg && !got)
        fail($sformatf("sweep %0d: write response lost to a core reset", k));
      $display("Sweep %0d: reset at core cycle %0d of the write, response %s, job ran %0d time(s)",
               k, k + 1, got ? ((resp === OKAY) ? "OKAY" : "SLVERR") : "lost", runs);
      out_count_only = 1'b0;
      jobs_accepted  = runs;
    end
  endtask

  task automatic test_reset(input bit core, input bit cfg);
    int start_after;

    load_set("random");
    power_up_reset();
    check_clear_registers();
    write_expect(A_CONTROL, 32'h1, OKAY);

    // Mid stream load
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    start_after = 300 + $urandom_range(400);
    while (in_taken < start_after) @(posedge core_clk);
    reset_kind(core, cfg, $urandom_range(4));
    push_beats(IN_V0, VECTOR_BEATS);
    first_access_after_reset(J_LV, 0);
    read_expect(A_CONTROL, cfg ? 32'h0 : 32'h1);
    if (cfg)
      read_expect(A_IRQ_STATUS, 32'h0);
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    push_job(J_FW, 0);
    read_job("Y0", R_Y0, Y_BEATS);
    wait_idle();

    // Mid FORWARD
    // The reset must fall inside the FORWARD, so the vector load ends first.
    load_job(J_LV, 1, IN_V1, VECTOR_BEATS);
    push_job(J_FW, 1);
    while (in_queue_data.size() > 0) @(posedge core_clk);
    core_cycles(16 + $urandom_range(1200));
    reset_kind(core, cfg, $urandom_range(4));
    expect_undefined(Y_BEATS);
    first_access_after_reset(J_RR, 0);
    if (core)
      read_expect(A_SCATTER, 0);
    push_job(J_FW, 1);
    read_job("Y1", R_Y1, Y_BEATS);
    wait_idle();

    // Mid READ_RESULTS
    out_stall_pct = 30;
    start_after = out_taken;
    read_job("Y1", R_Y1, Y_BEATS);
    start_after += 60 + $urandom_range(150);
    while (out_taken < start_after) @(posedge core_clk);
    reset_kind(core, cfg, $urandom_range(4));
    out_stall_pct = 0;
    first_access_after_reset(J_FW, 0);
    if (core)
      read_expect(A_JOB_CYCLES, 0);
    read_job("Y0", R_Y0, Y_BEATS);
    wait_idle();

    // JOB write crossing into core_clk
    sweep_job_write(core, cfg);
    wait_idle();

    // Minimum length from a random state
    for (int i = 0; i < 4; i++) begin
      in_gap_pct    = 20;
      out_stall_pct = 20;
      load_job(J_LV, 1, IN_V1, VECTOR_BEATS);
      push_job(J_FW, 1);
      read_job("Y1", R_Y1, Y_BEATS);
      core_cycles($urandom_range(1500));
      // The first pass holds every reset at exactly its minimum length.
      reset_kind(core, cfg, 0, 1'b1, (core && i > 0) ? $urandom_range(3) : 0,
                 (cfg && i > 0) ? $urandom_range(3) : 0);
      in_gap_pct    = 0;
      out_stall_pct = 0;
      first_access_after_reset(0, 0);
      read_expect(A_JOBS_DONE, 0);
      if (core) begin
        read_expect(A_SCATTER, 0);
        read_expect(A_JOB_CYCLES, 0);
        read_expect(A_BIST_RECORD, 0);
      end
      if (cfg) begin
        read_expect(A_CONTROL, 0);
        read_expect(A_IRQ_STATUS, 0);
      end
    end

    load_job(J_LV, 1, IN_V1, VECTOR_BEATS);
    push_job(J_FW, 1);
    read_job("Y1", R_Y1, Y_BEATS);
    push_job(J_FW, 0);
    read_job("Y0", R_Y0, Y_BEATS);
    load_job(J_LG, 0, IN_DY1, GRAD_BEATS);
    push_job(J_TR);
    read_job("DX1", R_DX1, DX_BEATS_OUT);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Scan shift, then one job
  // ---------------------------------------------------------------------------
  localparam int SHIFT_FILL   = 2000;
  localparam int SHIFT_WINDOW = 200;

  // Shift, up to the fall of scan_en
  task automatic shift_chains(input bit figures, input int fill = SHIFT_FILL,
                              input int window = SHIFT_WINDOW);
    realtime shift_start;
    @(posedge core_clk);
    functional_clocks = 1'b0;
    #(4.0 * period_ns);
    judge_resets = 1'b0;
    scan_mode = 1'b1;
    #5.0;
    scan_en = 1'b1;
    #5.0;
    scan_clock_on = 1'b1;

    // Random data fills the chains (at most 1,989 flops) before the power
    // window opens, so every flop toggles with half the shift edges inside it
    repeat (fill) begin
      @(negedge scan_clk);
      scan_in = 16'($urandom);
    end
    shift_start = $realtime;
    repeat (window) begin
      @(negedge scan_clk);
      scan_in = 16'($urandom);
    end
    if (figures) begin
      $display("FIGURE shift_start_ns %0.3f", shift_start);
      $display("FIGURE shift_end_ns %0.3f", $realtime);
    end
    @(negedge scan_clk);
    scan_clock_on = 1'b0;
    #10.0;
  endtask

  // Scan exit, then both resets as at power-up
  task automatic leave_shift();
    scan_en = 1'b0;
    #5.0;
    scan_mode  = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #5.0;
    functional_clocks = 1'b1;
    apply_reset(1'b1, 1'b1, CORE_RESET_MIN + 2, CFG_RESET_MIN + 1);
  endtask

  task automatic test_shift();
    load_set("random");
    power_up_reset();
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LV, 0, IN_V0, VECTOR_BEATS);
    wait_idle();

    shift_chains(1'b1);
    leave_shift();
    first_access_after_reset(J_FW, 0);
    read_job("Y0 after shift", R_Y0, Y_BEATS);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Scan shift with the scan state deposited, then one job
  // ---------------------------------------------------------------------------
  // The RTL has no chains, so the registers a shift would load keep their
  // functional values. This run writes random values from the seed into the
  // ones that drive the macros and the reset pipeline as scan_en falls. The
  // macro hold flops and each synchronizer's first stage are off the chains
  // and keep their own values.
  //
  // Only the RTL bench build defines SGE_RTL_BENCH. The netlist builds leave
  // this section out, since their instance names are flattened.
`ifdef SGE_RTL_BENCH
  `define SHIFT_MARCH(march) \
    march.running       = 1'($urandom); \
    march.element       = 3'($urandom); \
    march.index         = 8'($urandom); \
    march.operation     = 2'($urandom); \
    march.busy          = 1'($urandom); \
    march.done          = 1'($urandom); \
    march.bist_req      = 1'($urandom); \
    march.bist_we       = 1'($urandom); \
    march.bist_addr     = 8'($urandom); \
    march.bist_data     = 1'($urandom); \
    march.bist_check    = 1'($urandom); \
    march.bist_expect   = 1'($urandom); \
    march.issue_element = 3'($urandom); \
    march.issue_last    = 1'($urandom); \
    march.check_element = 3'($urandom); \
    march.check_address = 8'($urandom); \
    march.check_last    = 1'($urandom); \
    march.fail_element  = 3'($urandom); \
    march.fail_address  = 8'($urandom); \
    march.report_last   = 1'($urandom);

  `define SHIFT_TILE(tile) \
    tile.reset                  = 1'($urandom); \
    tile.cmd_valid_q            = 1'($urandom); \
    tile.cmd_op_q               = 3'($urandom); \
    tile.bcast_valid_q          = 1'($urandom); \
    tile.drain_credit_q         = 1'($urandom); \
    tile.mbist_start_q          = 1'($urandom); \
    void'($cast(tile.state, 3'($urandom))); \
    tile.drain_waiting          = 1'($urandom); \
    tile.transposed             = 1'($urandom); \
    tile.status_done            = 1'($urandom); \
    tile.status_ready           = 1'($urandom); \
    tile.bist_seen_busy         = 1'($urandom); \
    tile.u_bist.fail            = 1'($urandom); \
    tile.u_bist.macro           = 4'($urandom); \
    tile.u_bist.element         = 3'($urandom); \
    tile.u_bist.address         = 8'($urandom); \
    `SHIFT_MARCH(tile.u_bist.u_march) \
    tile.u_walker.loading       = 1'($urandom); \
    tile.u_walker.passing       = 1'($urandom); \
    tile.u_walker.pointer_ce    = 1'($urandom); \
    tile.u_walker.pointer_we    = 1'($urandom); \
    tile.u_walker.pointer_addr  = 8'($urandom); \
    tile.u_walker.nonzero_ce    = 2'($urandom); \
    tile.u_walker.nonzero_we    = 1'($urandom); \
    tile.u_walker.nonzero_addr  = '{8'($urandom), 8'($urandom)};

  task automatic deposit_shift_state();
    // Reset pipeline
    dut.u_clocking.u_sync_core_rst.q = 1'($urandom);
    dut.u_clocking.u_sync_cfg_rst.q  = 1'($urandom);
    dut.u_clocking.core_rst          = 1'($urandom);
    dut.u_clocking.core_only_rst     = 1'($urandom);
    dut.u_clocking.cfg_rst           = 1'($urandom);
    dut.u_clocking.cfg_only_rst      = 1'($urandom);
    dut.u_clocking.tile_rst          = 4'($urandom);
    dut.u_sync_core_port.q           = 1'($urandom);
    dut.u_sync_cfg_port.q            = 1'($urandom);

    // Top BIST
    dut.u_bist.u_sync_start.q = 1'($urandom);
    dut.u_bist.start_seen     = 1'($urandom);
    dut.u_bist.start          = 1'($urandom);
    dut.u_bist.start_delay    = 2'($urandom);
    dut.u_bist.tile_start     = 4'($urandom);
    dut.u_bist.running        = 1'($urandom);
    dut.u_bist.done           = 1'($urandom);
    dut.u_bist.fail           = 1'($urandom);
    dut.u_bist.found          = 1'($urandom);
    dut.u_bist.folding        = 1'($urandom);
    dut.u_bist.fold_tile      = 2'($urandom);
    dut.u_bist.guard          = 4'($urandom);
    `SHIFT_MARCH(dut.u_bist.u_march)

    // Sequencer commands
    dut.u_sequencer.main_active   = 1'($urandom);
    dut.u_sequencer.vector_active = 1'($urandom);
    dut.u_sequencer.main_code     = 3'($urandom);
    dut.u_sequencer.main_half     = 1'($urandom);
    dut.u_sequencer.cmd_valid     = 4'($urandom);
    dut.u_sequencer.cmd_op        = 12'($urandom);
    dut.u_sequencer.load_start    = 1'($urandom);
    dut.u_sequencer.forward_start = 1'($urandom);
    dut.u_sequencer.reduce_start  = 1'($urandom);
    dut.u_sequencer.read_start    = 1'($urandom);

    // Buffer control
    dut.u_vector_buffer.ram_ce     = 2'($urandom);
    dut.u_vector_buffer.ram_we     = 2'($urandom);
    dut.u_vector_buffer.ram_addr   = 16'($urandom);
    dut.u_vector_buffer.ram_wdata  = {$urandom, $urandom};
    dut.u_vector_buffer.write_done = 1'($urandom);
    dut.u_reduce.write_valid       = 1'($urandom);
    dut.u_reduce.write_word        = 8'($urandom);
    dut.u_stream_out.read_valid    = 1'($urandom);
    dut.u_stream_out.read_word     = 8'($urandom);

    // Tiles
    `SHIFT_TILE(dut.u_tile0)
    `SHIFT_TILE(dut.u_tile1)
    `SHIFT_TILE(dut.u_tile2)
    `SHIFT_TILE(dut.u_tile3)
  endtask

  `undef SHIFT_TILE
  `undef SHIFT_MARCH

  // A reset keeps the weights, vectors and results in the SRAMs (interface,
  // section "Resets"). The partial sum banks are left out, since the reset
  // clears them after release.
  logic [255:0] macro_before  [string][int];
  int           macro_compared;
  int           macro_changed [string];

  function automatic void macro_word(input bit take, input string name, input int address,
                                     input logic [255:0] word);
    if (take) begin
      macro_before[name][address] = word;
      return;
    end
    macro_compared++;
    if (word !== macro_before[name][address]) begin
      if (!macro_changed.exists(name))
        macro_changed[name] = 0;
      macro_changed[name]++;
      if (macro_changed[name] <= 4)
        $display("Macro %s word %0d: 0x%0h, before the shift 0x%0h", name, address, word,
                 macro_before[name][address]);
    end
  endfunction

  `define TILE_MACRO_WORDS(tile, name) \
    for (int a = 0; a < 256; a++) begin \
      macro_word(take, {name, " pointers"}, a, \
                 256'(tile.u_walker.u_pointer_ram.u_macro.memory[a])); \
      macro_word(take, {name, " nonzeros even"}, a, \
                 256'(tile.u_walker.u_nonzero_even.u_macro.memory[a])); \
      macro_word(take, {name, " nonzeros odd"}, a, \
                 256'(tile.u_walker.u_nonzero_odd.u_macro.memory[a])); \
    end

  // Snapshot or compare. The output buffer counts only until a job writes it.
  task automatic macro_pass(input bit take, input bit with_output, input string label);
    macro_compared = 0;
    macro_changed.delete();
    for (int a = 0; a < 256; a++) begin
      macro_word(take, "vector buffer half 0", a,
                 256'(dut.u_vector_buffer.u_half0.u_macro.memory[a]));
      macro_word(take, "vector buffer half 1", a,
                 256'(dut.u_vector_buffer.u_half1.u_macro.memory[a]));
      if (with_output)
        macro_word(take, "output buffer", a, dut.u_output_buffer.u_ram.u_macro.memory[a]);
    end
    `TILE_MACRO_WORDS(dut.u_tile0, "tile 0")
    `TILE_MACRO_WORDS(dut.u_tile1, "tile 1")
    `TILE_MACRO_WORDS(dut.u_tile2, "tile 2")
    `TILE_MACRO_WORDS(dut.u_tile3, "tile 3")
    if (take)
      return;
    $display("Macros %s: %0d words compared, %0d macro(s) changed", label, macro_compared,
             macro_changed.size());
    foreach (macro_changed[name])
      fail($sformatf("%s %s: %0d word(s) differ from before the shift", name, label,
                     macro_changed[name]));
  endtask

  `undef TILE_MACRO_WORDS

  // Each round is one shift and the sequence after it. The RTL has no chains,
  // so a short shift sets the macro holds as a full one does.
  localparam int STATE_SHIFT_EDGES = 32;

  task automatic test_shift_state();
    int rounds;
    int errors_before;
    if (!$value$plusargs("shift_rounds=%d", rounds))
      rounds = 16;

    load_set("random");
    power_up_reset();
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LV, 0, IN_V0, VECTOR_BEATS);
    push_job(J_FW, 0);
    read_job("Y0 before shift", R_Y0, Y_BEATS);
    wait_idle();
    macro_pass(1'b1, 1'b1, "");

    for (int round = 1; round <= rounds; round++) begin
      errors_before = errors;
      shift_chains(1'b0, 0, STATE_SHIFT_EDGES);
      deposit_shift_state();
      leave_shift();
      macro_pass(1'b0, 1'b1, $sformatf("after the reset of round %0d", round));
      first_access_after_reset(J_FW, 0);
      read_job($sformatf("Y0 after shift %0d", round), R_Y0, Y_BEATS);
      wait_idle();
      macro_pass(1'b0, 1'b0, $sformatf("after the job of round %0d", round));
      if (errors > errors_before)
        break;
    end
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  bit bist_watch;
  bit bist_fail_expected;

  always @(core_sample) begin : bist_output_check
    if (bist_watch && (mbist_done !== 1'b1 || mbist_fail !== bist_fail_expected))
      fail($sformatf("mbist_done %b and mbist_fail %b changed before the next start or reset",
                     mbist_done, mbist_fail));
  end

  task automatic core_reset_with_mode(input bit mode);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    bist_watch = 1'b0;
    drop_stream();
    drop_expected();
    core_cycles(4);
    mbist_mode <= mode;
    core_cycles(CORE_RESET_MIN);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    jobs_accepted = 0;
    judge_resets  = 1'b1;
    read_expect(A_STATUS, ST_READY);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high after a core reset");
  endtask

  task automatic run_bist(input bit fail_expected, input logic [31:0] record, input string label,
                          input bit again = 1'b0);
    logic [31:0] status;
    longint      started;
    int          waited;

    @(posedge core_clk);
    #(0.37 * period_ns);
    mbist_start = 1'b1;
    started = core_cycle;
    bist_watch = 1'b0;

    cfg_cycles(40);
    read_status(status, 1'b0);
    check32("STATUS during BIST", status, 32'h0);
    write_expect(A_JOB, 32'(J_LV), SLVERR);
    if (again && mbist_done !== 1'b0)
      fail("mbist_done still high after a new start");

    waited = 0;
    while (mbist_done !== 1'b1) begin
      @(core_sample);
      waited++;
      if (waited > 40 * MARCH_STEPS) begin
        fail("mbist_done never rose");
        break;
      end
    end
    $display("BIST %s finished after %0d core cycles", label, core_cycle - started);
    if (core_cycle - started < longint'(MARCH_STEPS))
      fail($sformatf("BIST finished in %0d cycles, under the %0d March operations",
                     core_cycle - started, MARCH_STEPS));
    if (mbist_fail !== fail_expected)
      fail($sformatf("BIST %s: mbist_fail %b, expected %b", label, mbist_fail, fail_expected));
    bist_fail_expected = fail_expected;
    bist_watch = 1'b1;

    read_expect(A_BIST_RECORD, record);
    waited = 0;
    forever begin
      read_status(status, 1'b0);
      if (status[1])
        break;
      waited++;
      if (waited > 200) begin
        fail("READY never rose after BIST");
        break;
      end
    end
    check32("STATUS after BIST", status,
            ST_READY | ST_BIST_DONE | (fail_expected ? ST_BIST_FAIL : 32'h0));
    read_expect(A_IRQ_STATUS, 32'h4);
    mbist_start <= 1'b0;
  endtask

  task automatic test_bist_a();
    load_set("random");
    mbist_mode = 1'b1;
    power_up_reset();
    read_expect(A_STATUS, ST_READY);
    read_expect(A_BIST_RECORD, 0);
    write_expect(A_JOB, 32'(J_LV), SLVERR);
    read_expect(A_JOBS_DONE, 0);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high before any BIST run");

    while ($realtime < 3000.0) @(posedge core_clk);
    run_bist(1'b1, bist_mem[0], "with two tile 2 faults in element 1 and a top fault later");

    write_expect(A_CONTROL, 32'h1, OKAY);
    cfg_cycles(3);
    if (irq !== 1'b1)
      fail("irq low with IRQ_ENABLE and BIST_DONE set");
    write_expect(A_IRQ_STATUS, 32'h4, OKAY);
    cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq high after BIST_DONE was cleared");
    read_expect(A_IRQ_STATUS, 32'h0);

    core_reset_with_mode(1'b1);
    read_expect(A_BIST_RECORD, 0);
    read_expect(A_STATUS, ST_READY);
  endtask

  // The tile 0 bank 7 fault appears after the third run. It is the only
  // failing macro of its tile and the lowest failing macro of the engine.
  localparam real BIST_B_BANK_NS = 40000.0;

  task automatic test_bist_b();
    load_set("random");
    mbist_mode = 1'b1;
    power_up_reset();
    while ($realtime < 3000.0) @(posedge core_clk);
    run_bist(1'b0, bist_mem[1], "with no fault");

    core_reset_with_mode(1'b0);
    load_job(J_LW, 0, IN_W0, WEIGHT_BEATS);
    load_job(J_LV, 0, IN_V0, VECTOR_BEATS);
    push_job(J_FW, 0);
    read_job("Y0 after BIST", R_Y0, Y_BEATS);
    wait_idle();
    if ($realtime > 29000.0)
      fail("functional part ran into the time the faults appear");

    while ($realtime < 30200.0) @(posedge core_clk);
    core_reset_with_mode(1'b1);
    run_bist(1'b1, bist_mem[2], "with faults in three tiles in element 1");
    core_cycles(20);
    run_bist(1'b1, bist_mem[2], "started again", 1'b1);
    if ($realtime > BIST_B_BANK_NS)
      fail("second faulty run ran into the time the tile 0 bank 7 fault appears");

    while ($realtime < BIST_B_BANK_NS + 200.0) @(posedge core_clk);
    core_reset_with_mode(1'b1);
    run_bist(1'b1, bist_mem[6], "with tile 0 bank 7 failing first in element 1");
    core_reset_with_mode(1'b1);
    read_expect(A_BIST_RECORD, 0);
  endtask

  // Each run adds faults that appear once the run before has finished. Tile 3
  // holds a stuck-at-0 bit from the start. Tile 1 banks 1 and 2 follow, with
  // the lower macro failing later in element 1, then vector buffer half 1.
  // Vector buffer half 0 comes last and fails later in element 1 than half 1.
  localparam real BIST_C_PAIR_NS   = 8000.0;
  localparam real BIST_C_VECTOR_NS = 14000.0;
  localparam real BIST_C_HALF0_NS  = 20000.0;
  localparam int  FAULT_SLOTS      = 8;

  // The fourth run needs a fifth fault, which not every configuration of this
  // run plants, so it follows only when a fault names vector buffer half 0.
  function automatic bit fault_planted(input string path);
    string spec;
    for (int f = 0; f < FAULT_SLOTS; f++) begin
      if ($value$plusargs($sformatf("sram_fault%0d=%%s", f), spec)
          && spec.len() > path.len() && spec.substr(0, path.len() - 1) == path
          && spec[path.len()] == ":")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_bist_c();
    mbist_mode = 1'b1;
    power_up_reset();
    read_expect(A_BIST_RECORD, 0);
    run_bist(1'b1, bist_mem[3], "with a stuck-at-0 fault in tile 3");
    if ($realtime > BIST_C_PAIR_NS)
      fail("first run ran into the time the tile 1 faults appear");

    while ($realtime < BIST_C_PAIR_NS + 200.0) @(posedge core_clk);
    core_reset_with_mode(1'b1);
    run_bist(1'b1, bist_mem[4], "with tile 1 banks 1 and 2 failing in one element");
    if ($realtime > BIST_C_VECTOR_NS)
      fail("second run ran into the time the vector buffer fault appears");

    while ($realtime < BIST_C_VECTOR_NS + 200.0) @(posedge core_clk);
    core_reset_with_mode(1'b1);
    run_bist(1'b1, bist_mem[5], "with a fault in vector buffer half 1");

    if (fault_planted("u_vector_buffer.u_half0")) begin
      if ($realtime > BIST_C_HALF0_NS)
        fail("third run ran into the time the vector buffer half 0 fault appears");
      while ($realtime < BIST_C_HALF0_NS + 200.0) @(posedge core_clk);
      core_reset_with_mode(1'b1);
      run_bist(1'b1, bist_mem[7], "with vector buffer half 0 failing after half 1");
    end
    else begin
      $display("No fault planted in vector buffer half 0, so no fourth run");
    end
    core_reset_with_mode(1'b1);
    read_expect(A_BIST_RECORD, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Register reset during a BIST run
  // ---------------------------------------------------------------------------
  bit bist_low_watch;

  always @(core_sample) begin : bist_low_check
    if (bist_low_watch && mbist_done !== 1'b0) begin
      fail("mbist_done high after a cfg_rst_n during a run");
      bist_low_watch = 1'b0;
    end
  end

  // Reads that may never be answered, since the register port stays closed
  // until READY rises. The wait is bounded, and a read left open is finished
  // later with finish_read.
  task automatic start_read(input logic [11:0] address, output int id);
    id = reads_issued;
    reads_issued++;
    read_request.push_back(address);
  endtask

  task automatic finish_read(input int id, input int limit, output bit answered,
                             output logic [31:0] data, output logic [1:0] resp);
    int waited;
    waited = 0;
    while (reads_done <= id && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    answered = (reads_done > id);
    data     = 'x;
    resp     = 'x;
    if (answered) begin
      data = read_data_of[id];
      resp = read_resp_of[id];
      read_data_of.delete(id);
      read_resp_of.delete(id);
    end
  endtask

  // cfg_rst_n alone at its minimum length, with a STATUS read offered from
  // the release on. An engine that never answers is brought back with both
  // resets, so that the later points still run, and recovered is set.
  task automatic cfg_reset_with_read(input string label, input logic [31:0] status_want,
                                     output bit recovered);
    logic [31:0] status;
    logic [1:0]  resp;
    longint      released;
    bit          answered;
    int          id;

    recovered = 1'b0;
    apply_reset(1'b0, 1'b1, 0, CFG_RESET_MIN);
    released = core_cycle;
    start_read(A_STATUS, id);
    finish_read(id, READY_LIMIT + 24, answered, status, resp);

    if (!answered) begin
      fail($sformatf("%s: STATUS read offered at the release of cfg_rst_n not answered within %0d core cycles (READY never rose)",
                     label, READY_LIMIT + 24));
      bist_watch = 1'b0;
      apply_reset(1'b1, 1'b1, CORE_RESET_MIN, CFG_RESET_MIN);
      finish_read(id, READY_LIMIT + 200, answered, status, resp);
      if (!answered)
        fail($sformatf("%s: STATUS read still open after both resets", label));
      recovered = 1'b1;
      return;
    end

    $display("%s: STATUS 0x%08h answered %0d core cycles after the release of cfg_rst_n", label,
             status, core_cycle - released);
    if (resp !== OKAY)
      fail($sformatf("%s: STATUS read answered %b", label, resp));
    check32($sformatf("%s: STATUS after cfg_rst_n", label), status, status_want);
  endtask

  localparam int CFG_RESET_POINTS = 4;
  localparam int RUN_CYCLES_LIMIT = MARCH_STEPS + 200;

  // The first point comes while mbist_done is still low from power-up. Five
  // cycles may be too few for the start to pass the synchronizer, and a
  // finished run's mbist_done would then rightly stay high.
  task automatic test_bist_cfg_reset();
    int          points [CFG_RESET_POINTS] = '{5, 30, 800, 3550};
    longint      started;
    bit          recovered;

    mbist_mode = 1'b1;
    power_up_reset();
    first_access_after_reset(0, 0);
    read_expect(A_BIST_RECORD, 0);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high before any BIST run");

    foreach (points[p]) begin
      string label;
      label = $sformatf("cfg_rst_n %0d cycles into the run", points[p]);

      // Start, then the reset
      @(posedge core_clk);
      #(0.37 * period_ns);
      mbist_start = 1'b1;
      started     = core_cycle;
      bist_watch  = 1'b0;
      core_cycles(points[p]);
      bist_low_watch = 1'b1;
      cfg_reset_with_read(label, ST_READY, recovered);

      // Nothing finishes where the run would have
      if (!recovered) begin
        read_expect(A_BIST_RECORD, 0);
        read_expect(A_IRQ_STATUS, 0);
        read_expect(A_JOBS_DONE, 0);
        while (core_cycle < started + longint'(RUN_CYCLES_LIMIT))
          @(posedge core_clk);
        read_expect(A_STATUS, ST_READY);
        read_expect(A_BIST_RECORD, 0);
        read_expect(A_IRQ_STATUS, 0);
      end

      // A fresh run to its end
      mbist_start <= 1'b0;
      core_cycles(8);
      bist_low_watch = 1'b0;
      run_bist(1'b0, bist_mem[1], $sformatf("after %s", label), 1'b1);
    end

    // After a finished run the reset keeps the record and mbist_done
    cfg_reset_with_read("cfg_rst_n after a finished run", ST_READY | ST_BIST_DONE, recovered);
    read_expect(A_BIST_RECORD, bist_mem[1]);
    read_expect(A_IRQ_STATUS, 0);
    core_cycles(100);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b after cfg_rst_n alone, expected 1 and 0",
                     mbist_done, mbist_fail));
    read_expect(A_BIST_RECORD, bist_mem[1]);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin : main
    int seed;

    $timeformat(-9, 3, " ns", 0);
    period_ns = 1.111;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 25;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    errors            = 0;
    core_cycle        = 0;
    cfg_cycle         = 0;
    core_low_edges    = 0;
    cfg_low_edges     = 0;
    jobs_accepted     = 0;
    in_offered        = 1'b0;
    in_taken          = 0;
    out_taken         = 0;
    out_mismatches    = 0;
    out_counted       = 0;
    aw_count          = 0;
    w_count           = 0;
    b_count           = 0;
    ar_count          = 0;
    r_count           = 0;
    bist_watch        = 1'b0;
    bist_low_watch    = 1'b0;
    bist_fail_expected = 1'b0;
    write_accept_cycle = 0;
    functional_clocks = 1'b1;
    scan_clock_on     = 1'b0;
    core_rst_n        = 1'b0;
    cfg_rst_n         = 1'b0;
    s_axis_tvalid     = 1'b0;
    s_axis_tdata      = '0;
    s_axis_tlast      = 1'b0;
    m_axis_tready     = 1'b0;
    s_axil_awaddr     = '0;
    s_axil_awvalid    = 1'b0;
    s_axil_wdata      = '0;
    s_axil_wstrb      = 4'hF;
    s_axil_wvalid     = 1'b0;
    s_axil_bready     = 1'b0;
    s_axil_araddr     = '0;
    s_axil_arvalid    = 1'b0;
    s_axil_rready     = 1'b0;
    scan_in           = '0;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    mbist_mode        = 1'b0;
    mbist_start       = 1'b0;
    in_gap_pct        = 0;
    in_pause          = 1'b0;
    judge_resets      = 1'b0;
    out_count_only    = 1'b0;
    out_stall_pct     = 0;
    b_delay_max       = 0;
    r_delay_max       = 0;
    irq_enable_model  = 1'b0;
    irq_enable_cycle  = 0;

    $readmemh("tests/cases/meta.hex", meta_mem);
    $readmemh("tests/cases/bist_out.hex", bist_mem);
    // Each row appears once a tile in the conflict-free set, so its results
    // hold at every lane count and its run takes benches built at other ones.
    if (meta_mem[0] !== 32'(LANES) && test_name != "conflict_free")
      fail($sformatf("cases were generated for LANES %0d, the package has %0d (run make cases)",
                     meta_mem[0], LANES));

    $display("Running test %s with core_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":       test_workload();
      "transposed":     test_transposed();
      "edges":          test_edges();
      "special":        test_special();
      "traffic":        test_traffic();
      "bist_a":         test_bist_a();
      "bist_b":         test_bist_b();
      "bist_c":         test_bist_c();
      "bist_cfg_reset": test_bist_cfg_reset();
      "conflict_free":  test_conflict_free();
      "reset_core":     test_reset(1'b1, 1'b0);
      "reset_cfg":      test_reset(1'b0, 1'b1);
      "reset_both":     test_reset(1'b1, 1'b1);
      "shift":          test_shift();
`ifdef SGE_RTL_BENCH
      "shift_state":    test_shift_state();
`endif
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(20);
    #(1.0);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d error(s)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #(400us);
    $display("ERROR watchdog: test %s still running at %0t", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Static checks in every cycle
  // ---------------------------------------------------------------------------
  always @(core_sample) begin : scan_out_check
    if (judge_resets && !scan_mode && scan_out !== 16'h0000)
      fail($sformatf("scan_out 0x%04h with scan_mode low", scan_out));
  end

endmodule
