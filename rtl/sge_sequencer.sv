// =============================================================================
// sge_sequencer.sv
// Job queue, job ordering, tile commands and counters
// =============================================================================

module sge_sequencer
  import sge_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            counter_rst,
  input  logic            scan_en,
  input  logic            mbist_mode,
  input  logic            bist_running,

  input  logic            job_toggle,
  input  logic [2:0]      job_code,
  input  logic            job_half,

  output logic [2:0]      jobs_started,
  output logic            busy,
  output logic            ready,
  output logic [31:0]     jobs_done,
  output logic [31:0]     scatter_cycles,
  output logic [31:0]     job_cycles,
  output logic            job_done_event,
  input  logic            stream_error,
  output logic            stream_error_event,

  output logic [3:0]      cmd_valid,
  output logic [3:0][2:0] cmd_op,
  input  logic [3:0]      status_done,
  input  logic [3:0]      status_ready,

  output logic            load_start,
  output logic [2:0]      load_code,
  output logic            load_half,
  input  logic            vector_done,

  output logic            forward_start,
  output logic            forward_half,

  output logic            reduce_start,
  output logic            reduce_transposed,
  input  logic            reduce_done,

  output logic            read_start,
  output logic            read_transposed,
  input  logic            read_done
);

  localparam int SETTLE_CYCLES = 15;

  logic [3:0]  tile_done;
  logic [3:0]  tile_ready;
  logic        tiles_idle;

  logic        toggle_seen;
  logic        push;
  logic [3:0]  queue [JOB_QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  head_code;
  logic        head_half;
  logic        head_vector;
  logic        head_tiles;

  logic        main_active;
  logic [2:0]  main_code;
  logic        main_half;
  logic        vector_active;
  logic        main_start;
  logic        vector_start;
  logic        start;
  logic        main_end;
  logic        vector_end;
  logic [3:0]  done_flags;
  logic        draining;
  logic        scatter_end;
  logic [2:0]  start_op;
  logic        last_transposed;

  logic [31:0] timer;
  logic        scatter_load;
  logic        job_cycles_load;
  logic        scatter_clk;
  logic        job_cycles_clk;

  logic [3:0]  settle;
  logic        job_end_prev;
  logic        stream_error_prev;

  // ---------------------------------------------------------------------------
  // Tile status registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done  <= '0;
      tile_ready <= '0;
    end else begin
      tile_done  <= status_done;
      tile_ready <= status_ready;
    end
  end

  assign tiles_idle = &tile_ready;

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------
  // A JOB write arrives as a toggle from the register clock domain. The code
  // and half were written at the same edge, so they are stable here.
  assign push = job_toggle != toggle_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen  <= 1'b0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      jobs_started <= '0;
    end else begin
      toggle_seen <= job_toggle;
      if (push) begin
        queue[queue_tail] <= {job_half, job_code};
        queue_tail        <= queue_tail + 2'd1;
      end
      if (start) begin
        queue_head   <= queue_head + 2'd1;
        jobs_started <= jobs_started + 3'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, start};
    end
  end

  assign head_code   = queue[queue_head][2:0];
  assign head_half   = queue[queue_head][3];
  assign head_vector = head_code == JOB_LOAD_VECTOR;
  assign head_tiles  = head_code == JOB_LOAD_WEIGHTS || head_code == JOB_FORWARD
                    || head_code == JOB_LOAD_GRADIENT || head_code == JOB_TRANSPOSED;

  // ---------------------------------------------------------------------------
  // Start rules
  // ---------------------------------------------------------------------------
  // A vector load may overlap a running forward pass that reads the other
  // half. Every other job waits until nothing runs.
  assign main_start   = queue_count != 3'd0 && ready && !mbist_mode && !head_vector
                     && !main_active && !vector_active && (tiles_idle || !head_tiles);
  assign vector_start = queue_count != 3'd0 && ready && !mbist_mode && head_vector
                     && !vector_active
                     && (!main_active || (main_code == JOB_FORWARD && main_half != head_half));
  assign start        = main_start || vector_start;

  always_comb begin
    case (head_code)
      JOB_LOAD_WEIGHTS:  start_op = OP_LOAD_WEIGHTS;
      JOB_FORWARD:       start_op = OP_FORWARD;
      JOB_LOAD_GRADIENT: start_op = OP_LOAD_GRADIENT;
      default:           start_op = OP_TRANSPOSED;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Job ends
  // ---------------------------------------------------------------------------
  assign scatter_end = main_active && main_code == JOB_FORWARD && !draining && &done_flags;
  assign vector_end  = vector_active && vector_done;

  always_comb begin
    case (main_code)
      JOB_LOAD_WEIGHTS,
      JOB_LOAD_GRADIENT: main_end = main_active && &done_flags;
      JOB_FORWARD,
      JOB_TRANSPOSED:    main_end = main_active && reduce_done;
      default:           main_end = main_active && read_done;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Running jobs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      main_active     <= 1'b0;
      vector_active   <= 1'b0;
      draining        <= 1'b0;
      done_flags      <= '0;
      last_transposed <= 1'b0;
    end else begin
      if (main_start) begin
        main_active <= 1'b1;
        main_code   <= head_code;
        main_half   <= head_half;
        draining    <= 1'b0;
      end else if (main_end) begin
        main_active <= 1'b0;
      end

      if (vector_start) begin
        vector_active <= 1'b1;
      end else if (vector_end) begin
        vector_active <= 1'b0;
      end

      if (main_start || scatter_end) begin
        done_flags <= '0;
      end else begin
        done_flags <= done_flags | tile_done;
      end

      if (scatter_end) begin
        draining <= 1'b1;
      end

      if (main_start && (head_code == JOB_FORWARD || head_code == JOB_TRANSPOSED)) begin
        last_transposed <= head_code == JOB_TRANSPOSED;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unit and tile commands
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid     <= '0;
      load_start    <= 1'b0;
      forward_start <= 1'b0;
      reduce_start  <= 1'b0;
      read_start    <= 1'b0;
    end else begin
      cmd_valid     <= {4{(main_start && head_tiles) || scatter_end}};
      load_start    <= start && (head_vector || head_code == JOB_LOAD_WEIGHTS
                                 || head_code == JOB_LOAD_GRADIENT);
      forward_start <= main_start && head_code == JOB_FORWARD;
      reduce_start  <= main_start && (head_code == JOB_FORWARD || head_code == JOB_TRANSPOSED);
      read_start    <= main_start && head_code == JOB_READ_RESULTS;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      cmd_op[t] <= scatter_end ? OP_DRAIN : start_op;
    end
    load_code         <= head_code;
    load_half         <= head_half;
    forward_half      <= head_half;
    reduce_transposed <= head_code == JOB_TRANSPOSED;
    read_transposed   <= last_transposed;
  end

  // ---------------------------------------------------------------------------
  // Cycle counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (main_start) begin
      timer <= 32'd1;
    end else begin
      timer <= timer + 32'd1;
    end
  end

  assign scatter_load    = counter_rst || scatter_end;
  assign job_cycles_load = counter_rst
                        || (main_end && (main_code == JOB_FORWARD || main_code == JOB_TRANSPOSED));

  sge_icg u_icg_scatter (
    .clk         (clk),
    .enable      (scatter_load),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  sge_icg u_icg_job_cycles (
    .clk         (clk),
    .enable      (job_cycles_load),
    .test_enable (scan_en),
    .gated_clk   (job_cycles_clk)
  );

  always_ff @(posedge scatter_clk) begin
    scatter_cycles <= counter_rst ? 32'd0 : timer;
  end

  always_ff @(posedge job_cycles_clk) begin
    job_cycles <= counter_rst ? 32'd0 : timer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_done <= '0;
    end else begin
      jobs_done <= jobs_done + {31'd0, main_end} + {31'd0, vector_end};
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  // READY rises once the tiles report cleared partial sums after a reset or a
  // BIST run. The settle time covers the tile port registers, which may still
  // show the state from before. READY then holds while jobs run.
  always_ff @(posedge clk) begin
    if (rst || bist_running) begin
      settle <= 4'(SETTLE_CYCLES);
      ready  <= 1'b0;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end else if (tiles_idle) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= main_active || vector_active || queue_count != 3'd0 || push;
    end
  end

  // ---------------------------------------------------------------------------
  // Events held for two cycles
  // ---------------------------------------------------------------------------
  // The register clock runs at half rate, so a one-cycle event could fall
  // between two of its edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      job_end_prev       <= 1'b0;
      job_done_event     <= 1'b0;
      stream_error_prev  <= 1'b0;
      stream_error_event <= 1'b0;
    end else begin
      job_end_prev       <= main_end || vector_end;
      job_done_event     <= main_end || vector_end || job_end_prev;
      stream_error_prev  <= stream_error;
      stream_error_event <= stream_error || stream_error_prev;
    end
  end

endmodule
