// =============================================================================
// sge_tile.sv
// Tile partition: walker, lanes, arbiter, accumulator, BIST
// =============================================================================

module sge_tile
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  output logic        status_done,
  output logic        status_ready,

  input  logic        bcast_valid,
  input  logic [63:0] bcast_data,
  output logic        bcast_credit,

  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_credit,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [3:0]  mbist_macro,
  output logic [2:0]  mbist_element,
  output logic [7:0]  mbist_address,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // ---------------------------------------------------------------------------
  // Port registers, inputs
  // ---------------------------------------------------------------------------
  logic        reset;
  logic        cmd_valid_q;
  logic [2:0]  cmd_op_q;
  logic        bcast_valid_q;
  logic [63:0] bcast_data_q;
  logic        drain_credit_q;
  logic        mbist_start_q;

  always_ff @(posedge clk) begin
    reset <= rst;
    if (reset) begin
      cmd_valid_q    <= 1'b0;
      bcast_valid_q  <= 1'b0;
      drain_credit_q <= 1'b0;
      mbist_start_q  <= 1'b0;
    end else begin
      cmd_valid_q    <= cmd_valid;
      bcast_valid_q  <= bcast_valid;
      drain_credit_q <= drain_credit;
      mbist_start_q  <= mbist_start;
    end
    cmd_op_q     <= cmd_op;
    bcast_data_q <= bcast_data;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Macro hold after shift
  // ---------------------------------------------------------------------------
  // Every flop holds shifted data when the clocks restart, and the reset takes
  // several cycles to land. This flop is set while scan_en is high and keeps
  // every macro disabled until the registered reset has been seen in
  // MACRO_HOLD_SEEN consecutive cycles after scan_en falls.
  //
  // The reset register, the engine's tile_rst and core_rst and the engine's
  // synchronizer stages ahead of them are on the chains, so a shift can leave
  // the registered reset high for up to five cycles that are not a reset.
  // Clearing on the first high reset would let those cycles release the
  // macros while the command state and the BIST still hold shifted state.
  // The count of cycles seen is cleared while scan_en is high. The hold and
  // the count must stay out of the scan chains (the flow leaves out every
  // flop named *macro_hold*), or the shift would load them as well.
  localparam int MACRO_HOLD_SEEN = 8;

  logic                       macro_hold;
  logic [MACRO_HOLD_SEEN-1:0] macro_hold_seen;
  logic                       macro_off;

  always_ff @(posedge clk) begin
    if (scan_en) macro_hold_seen <= '0;
    else         macro_hold_seen <= {macro_hold_seen[MACRO_HOLD_SEEN-2:0], 1'b1}
                                    & {MACRO_HOLD_SEEN{reset}};
    macro_hold <= scan_en | (macro_hold & ~macro_hold_seen[MACRO_HOLD_SEEN-1]);
  end

  assign macro_off = scan_en | macro_hold;

  // ---------------------------------------------------------------------------
  // Command state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    S_CLEAR,
    S_IDLE,
    S_LOAD_WEIGHTS,
    S_FORWARD,
    S_DRAIN,
    S_LOAD_GRADIENT,
    S_TRANSPOSED,
    S_BIST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        drain_waiting;
  logic        done_next;
  logic        transposed;

  logic        load_done;
  logic        forward_finished;
  logic        drain_finished;
  logic        gradient_finished;
  logic        transposed_finished;
  logic        clear_finished;
  logic        bist_finished;

  assign accept = cmd_valid_q & (state == S_IDLE);

  always_comb begin
    state_next = state;
    done_next  = 1'b0;
    case (state)
      S_CLEAR: begin
        if (clear_finished) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (accept) begin
          case (cmd_op_q)
            OP_LOAD_WEIGHTS:  state_next = S_LOAD_WEIGHTS;
            OP_FORWARD:       state_next = S_FORWARD;
            OP_DRAIN:         state_next = S_DRAIN;
            OP_LOAD_GRADIENT: state_next = S_LOAD_GRADIENT;
            OP_TRANSPOSED:    state_next = S_TRANSPOSED;
            default:          state_next = S_IDLE;
          endcase
        end
      end
      S_LOAD_WEIGHTS: begin
        if (load_done) begin
          state_next = S_IDLE;
          done_next  = 1'b1;
        end
      end
      S_FORWARD: begin
        if (forward_finished) begin
          state_next = (drain_waiting || (cmd_valid_q && cmd_op_q == OP_DRAIN)) ? S_DRAIN : S_IDLE;
          done_next  = 1'b1;
        end
      end
      S_DRAIN: begin
        if (drain_finished) begin
          state_next = S_IDLE;
          done_next  = 1'b1;
        end
      end
      S_LOAD_GRADIENT: begin
        if (gradient_finished) begin
          state_next = S_IDLE;
          done_next  = 1'b1;
        end
      end
      S_TRANSPOSED: begin
        if (transposed_finished) begin
          state_next = S_CLEAR;
          done_next  = 1'b1;
        end
      end
      default: begin
        if (bist_finished) begin
          state_next = S_CLEAR;
        end
      end
    endcase
    if (mbist_start_q) begin
      state_next = S_BIST;
      done_next  = 1'b0;
    end
  end

  // OP_DRAIN may arrive while the forward pass still runs, and is held until it ends
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= S_CLEAR;
      drain_waiting <= 1'b0;
      transposed    <= 1'b0;
      status_done   <= 1'b0;
      status_ready  <= 1'b0;
    end else begin
      state         <= state_next;
      drain_waiting <= (state == S_FORWARD) & ~forward_finished &
                       (drain_waiting | (cmd_valid_q & (cmd_op_q == OP_DRAIN)));
      transposed    <= state_next == S_TRANSPOSED;
      status_done   <= done_next;
      status_ready  <= state_next == S_IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast input buffer
  // ---------------------------------------------------------------------------
  logic [BCAST_CREDITS-1:0][63:0] beats;
  logic [2:0]                     beat_write;
  logic [2:0]                     beat_read;
  logic [3:0]                     beat_count;
  logic                           beat_available;
  logic [63:0]                    beat_head;
  logic                           beat_take;
  logic                           walker_in_valid;
  logic                           walker_in_ready;
  logic                           gradient_take;

  assign beat_available  = beat_count != 4'd0;
  assign beat_head       = beats[beat_read];
  assign walker_in_valid = beat_available & ((state == S_LOAD_WEIGHTS) | (state == S_FORWARD));
  assign beat_take       = (walker_in_valid & walker_in_ready) | gradient_take;

  always_ff @(posedge clk) begin
    if (bcast_valid_q) begin
      beats[beat_write] <= bcast_data_q;
    end
    if (reset) begin
      beat_write   <= '0;
      beat_read    <= '0;
      beat_count   <= '0;
      bcast_credit <= 1'b0;
    end else begin
      beat_write   <= beat_write + 3'(bcast_valid_q);
      beat_read    <= beat_read + 3'(beat_take);
      beat_count   <= beat_count + 4'(bcast_valid_q) - 4'(beat_take);
      bcast_credit <= beat_take;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST controller
  // ---------------------------------------------------------------------------
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail_any;
  logic [3:0]  bist_macro;
  logic [2:0]  bist_element;
  logic [7:0]  bist_address;
  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic [10:0] bist_fail;
  logic        bist_seen_busy;

  sge_tile_bist u_bist (
    .clk         (clk),
    .rst         (reset),
    .start       (mbist_start_q),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail_any),
    .macro       (bist_macro),
    .element     (bist_element),
    .address     (bist_address),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail)
  );

  assign bist_finished = bist_seen_busy & ~bist_busy & bist_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_seen_busy <= 1'b0;
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
    end else begin
      bist_seen_busy <= (state == S_BIST) & ~mbist_start_q & (bist_seen_busy | bist_busy);
      mbist_done     <= bist_done;
      mbist_fail     <= bist_fail_any;
    end
    mbist_macro   <= bist_macro;
    mbist_element <= bist_element;
    mbist_address <= bist_address;
  end

  // ---------------------------------------------------------------------------
  // Column walker
  // ---------------------------------------------------------------------------
  logic                   group_valid;
  logic                   group_ready;
  logic [LANES-1:0]       group_lane_valid;
  logic [LANES-1:0][15:0] group_value;
  logic [LANES-1:0][10:0] group_row;
  logic [LANES-1:0][15:0] group_x;
  logic                   group_column_end;
  logic                   group_last;

  sge_walker u_walker (
    .clk              (clk),
    .rst              (reset),
    .load_start       (accept & (cmd_op_q == OP_LOAD_WEIGHTS)),
    .load_done        (load_done),
    .pass_start       (accept & ((cmd_op_q == OP_FORWARD) | (cmd_op_q == OP_TRANSPOSED))),
    .pass_transposed  ((state == S_IDLE) ? (cmd_op_q == OP_TRANSPOSED) : transposed),
    .in_valid         (walker_in_valid),
    .in_data          (beat_head),
    .in_ready         (walker_in_ready),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_lane_valid (group_lane_valid),
    .group_value      (group_value),
    .group_row        (group_row),
    .group_x          (group_x),
    .group_column_end (group_column_end),
    .group_last       (group_last),
    .scan_en          (macro_off),
    .bist_en          (bist_en),
    .bist_req         (bist_req),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_fail        (bist_fail[2:0])
  );

  // ---------------------------------------------------------------------------
  // Group buffer and request stage control
  // ---------------------------------------------------------------------------
  // The stall reaches only the request registers in the grant cycle. The
  // buffer ahead of them holds one group plus a skid entry, and the walker sees
  // the stall one cycle later through the registered group_ready.
  logic       group_push;
  logic       slot_write;
  logic       slot_read;
  logic [1:0] slot_count;
  logic [1:0] slot_count_next;
  logic [1:0] slot_last;
  logic [1:0] slot_column_end;
  logic       request_valid;
  logic       request_last;
  logic       request_column_end;
  logic       all_granted;
  logic       group_complete;
  logic       request_free;
  logic       head_needs_credit;
  logic       request_load;
  logic       column_odd;
  logic [3:0] credits;
  logic       credit_reserve;
  logic       drain_issue;

  assign group_push        = group_valid & group_ready;
  assign group_complete    = request_valid & all_granted;
  assign request_free      = ~request_valid | all_granted;
  assign head_needs_credit = transposed & slot_column_end[slot_read] & column_odd;
  assign request_load      = request_free & (slot_count != 2'd0) & (~head_needs_credit | (credits != 4'd0));
  assign credit_reserve    = request_load & head_needs_credit;
  assign slot_count_next   = slot_count + 2'(group_push) - 2'(request_load);

  always_ff @(posedge clk) begin
    if (group_push) begin
      slot_last[slot_write]       <= group_last;
      slot_column_end[slot_write] <= group_column_end;
    end
    if (request_load) begin
      request_last       <= slot_last[slot_read];
      request_column_end <= slot_column_end[slot_read];
    end
    if (reset) begin
      slot_write    <= 1'b0;
      slot_read     <= 1'b0;
      slot_count    <= '0;
      group_ready   <= 1'b0;
      request_valid <= 1'b0;
      column_odd    <= 1'b0;
    end else begin
      slot_write    <= slot_write ^ group_push;
      slot_read     <= slot_read ^ request_load;
      slot_count    <= slot_count_next;
      group_ready   <= slot_count_next < 2'd2;
      request_valid <= request_load | (request_valid & ~all_granted);
      if (!transposed) begin
        column_odd <= 1'b0;
      end else if (request_load && slot_column_end[slot_read]) begin
        column_odd <= ~column_odd;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]       req_valid;
  logic [LANES-1:0]       req_pending;
  logic [LANES-1:0][10:0] req_row;
  logic [LANES-1:0][31:0] req_data;
  logic [LANES-1:0]       grant;
  logic [LANES-1:0]       ret_valid;
  logic [LANES-1:0][15:0] ret_dy;
  logic [LANES-1:0][15:0] ret_w;
  logic [LANES-1:0][31:0] products;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sge_lane u_lane (
      .clk         (clk),
      .rst         (reset),
      .transposed  (transposed),
      .in_push     (group_push),
      .in_slot     (slot_write),
      .in_valid    (group_lane_valid[l]),
      .in_value    (group_value[l]),
      .in_row      (group_row[l]),
      .in_x        (group_x[l]),
      .head_slot   (slot_read),
      .load        (request_load),
      .req_valid   (req_valid[l]),
      .req_pending (req_pending[l]),
      .req_row     (req_row[l]),
      .req_data    (req_data[l]),
      .grant       (grant[l]),
      .ret_valid   (ret_valid[l]),
      .ret_dy      (ret_dy[l]),
      .ret_w       (ret_w[l]),
      .product     (products[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Arbiter and crossbars
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                upd_valid;
  logic [BANKS-1:0][6:0]           upd_word;
  logic [BANKS-1:0]                upd_half;
  logic [BANKS-1:0][31:0]          upd_data;
  logic [BANKS-1:0][LANE_BITS-1:0] upd_lane;
  logic [BANKS-1:0]                bank_ret_valid;
  logic [BANKS-1:0][LANE_BITS-1:0] bank_ret_lane;
  logic [BANKS-1:0][15:0]          bank_ret_dy;
  logic [BANKS-1:0][15:0]          bank_ret_w;

  sge_arbiter u_arbiter (
    .clk            (clk),
    .rst            (reset),
    .req_pending    (req_pending),
    .req_row        (req_row),
    .req_data       (req_data),
    .grant          (grant),
    .all_granted    (all_granted),
    .bank_valid     (upd_valid),
    .bank_word      (upd_word),
    .bank_half      (upd_half),
    .bank_data      (upd_data),
    .bank_lane      (upd_lane),
    .ret_bank_valid (bank_ret_valid),
    .ret_bank_lane  (bank_ret_lane),
    .ret_bank_dy    (bank_ret_dy),
    .ret_bank_w     (bank_ret_w),
    .ret_valid      (ret_valid),
    .ret_dy         (ret_dy),
    .ret_w          (ret_w)
  );

  // ---------------------------------------------------------------------------
  // Clear, drain and gradient access
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]       side_read;
  logic [BANKS-1:0]       side_write;
  logic [6:0]             side_word;
  logic                   side_half;
  logic [1:0]             side_mask;
  logic [63:0]            side_beat;
  logic [BANKS-1:0][31:0] read_data;

  logic [10:0] side_count;
  logic        clear_issue;
  logic        gradient_issue;

  assign clear_issue    = (state == S_CLEAR) & ~side_count[7];
  assign clear_finished = side_count[7];
  assign gradient_issue = (state == S_LOAD_GRADIENT) & beat_available & (side_count < 11'(DY_BEATS));
  assign gradient_take  = gradient_issue;
  assign drain_issue    = (state == S_DRAIN) & (side_count < 11'(DRAIN_BEATS)) & (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (reset || (state != state_next)) begin
      side_count <= '0;
    end else if (clear_issue || gradient_issue || drain_issue) begin
      side_count <= side_count + 11'd1;
    end
  end

  // Drain reads zero each half in the cycle it is read, the read returning the old word
  always_ff @(posedge clk) begin
    if (reset) begin
      side_read  <= '0;
      side_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        side_read[b]  <= drain_issue & (side_count[1:0] == 2'(b / 2));
        side_write[b] <= clear_issue |
                         (drain_issue & (side_count[1:0] == 2'(b / 2))) |
                         (gradient_issue & (side_count[0] == 1'(b / 4)));
      end
    end
    if (clear_issue) begin
      side_word <= side_count[6:0];
      side_half <= 1'b0;
      side_mask <= 2'b11;
    end else if (gradient_issue) begin
      side_word <= side_count[8:2];
      side_half <= side_count[1];
      side_mask <= side_count[1] ? 2'b10 : 2'b01;
    end else begin
      side_word <= side_count[9:3];
      side_half <= side_count[2];
      side_mask <= side_count[2] ? 2'b10 : 2'b01;
    end
    side_beat <= gradient_issue ? beat_head : 64'd0;
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------
  logic        dx_valid;
  logic [31:0] dx_data;

  sge_accumulator u_accumulator (
    .clk              (clk),
    .rst              (reset),
    .transposed       (transposed),
    .upd_valid        (upd_valid),
    .upd_word         (upd_word),
    .upd_half         (upd_half),
    .upd_data         (upd_data),
    .upd_lane         (upd_lane),
    .side_read        (side_read),
    .side_write       (side_write),
    .side_word        (side_word),
    .side_half        (side_half),
    .side_mask        (side_mask),
    .side_beat        (side_beat),
    .read_data        (read_data),
    .ret_valid        (bank_ret_valid),
    .ret_lane         (bank_ret_lane),
    .ret_dy           (bank_ret_dy),
    .ret_w            (bank_ret_w),
    .products         (products),
    .group_done       (group_complete),
    .group_mask       (req_valid),
    .group_column_end (request_column_end),
    .dx_valid         (dx_valid),
    .dx_data          (dx_data),
    .scan_en          (macro_off),
    .bist_en          (bist_en),
    .bist_req         (bist_req),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_fail        (bist_fail[10:3])
  );

  // ---------------------------------------------------------------------------
  // Forward pass end
  // ---------------------------------------------------------------------------
  // The last group's writes land five cycles after its final grant.
  logic [5:0] forward_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_tail <= '0;
    end else begin
      forward_tail <= {forward_tail[4:0], group_complete & request_last & ~transposed};
    end
  end

  assign forward_finished = forward_tail[5];

  // ---------------------------------------------------------------------------
  // Drain credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'(DRAIN_CREDITS);
    end else begin
      credits <= credits + 4'(drain_credit_q) - 4'(drain_issue | credit_reserve);
    end
  end

  // ---------------------------------------------------------------------------
  // Drain beats
  // ---------------------------------------------------------------------------
  logic       drain_side_valid;
  logic       drain_side_last;
  logic [1:0] drain_side_pair;
  logic       drain_read_valid;
  logic       drain_read_last;
  logic [1:0] drain_read_pair;
  logic       dx_second;
  logic [31:0] dx_first;
  logic [7:0] dx_beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_side_valid <= 1'b0;
      drain_read_valid <= 1'b0;
      drain_side_last  <= 1'b0;
      drain_read_last  <= 1'b0;
      dx_second        <= 1'b0;
      dx_beats         <= '0;
      drain_valid      <= 1'b0;
    end else begin
      if (!transposed) begin
        dx_second <= 1'b0;
        dx_beats  <= '0;
      end else if (dx_valid) begin
        dx_second <= ~dx_second;
        dx_beats  <= dx_beats + 8'(dx_second);
      end
      drain_side_valid <= drain_issue;
      drain_side_last  <= drain_issue & (side_count == 11'(DRAIN_BEATS - 1));
      drain_read_valid <= drain_side_valid;
      drain_read_last  <= drain_side_last;
      drain_valid <= drain_read_valid | (dx_valid & dx_second);
    end
    drain_side_pair <= side_count[1:0];
    drain_read_pair <= drain_side_pair;
    if (dx_valid && !dx_second) begin
      dx_first <= dx_data;
    end
    if (drain_read_valid) begin
      drain_data <= {read_data[2 * drain_read_pair + 1], read_data[2 * drain_read_pair]};
    end else begin
      drain_data <= {dx_data, dx_first};
    end
  end

  assign drain_finished      = drain_read_last;
  assign transposed_finished = dx_valid & dx_second & (dx_beats == 8'(DX_BEATS - 1));

  // ---------------------------------------------------------------------------
  // Gradient load end
  // ---------------------------------------------------------------------------
  assign gradient_finished = (side_count == 11'(DY_BEATS)) & ~side_write[0] & ~side_write[4];

endmodule
