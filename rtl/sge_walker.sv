// =============================================================================
// sge_walker.sv
// Column walker: weight load, nonzero fetch, issue groups
// =============================================================================

module sge_walker
  import sge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   load_start,
  output logic                   load_done,
  input  logic                   pass_start,
  input  logic                   pass_transposed,

  input  logic                   in_valid,
  input  logic [63:0]            in_data,
  output logic                   in_ready,

  output logic                   group_valid,
  input  logic                   group_ready,
  output logic [LANES-1:0]       group_lane_valid,
  output logic [LANES-1:0][15:0] group_value,
  output logic [LANES-1:0][10:0] group_row,
  output logic [LANES-1:0][15:0] group_x,
  output logic                   group_column_end,
  output logic                   group_last,

  input  logic                   scan_en,
  input  logic                   bist_en,
  input  logic                   bist_req,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  output logic [2:0]             bist_fail
);

  localparam int FIELDS       = 4;
  localparam int WINDOW       = 2 * LANES + FIELDS;
  localparam int COLUMN_SLOTS = 4;
  localparam int COLUMN_BITS  = $clog2(COLUMN_SLOTS);
  localparam int HISTORY      = 3;
  localparam int OCC_BITS     = $clog2(WINDOW + 1);

  typedef struct packed {
    logic        blank;
    logic        column_end;
    logic        last;
    logic [15:0] value;
    logic [10:0] row;
    logic [15:0] x;
  } item_t;

  // ---------------------------------------------------------------------------
  // Mode
  // ---------------------------------------------------------------------------
  logic loading;
  logic passing;
  logic transposed;
  logic load_last_beat;
  logic load_accept;
  logic issue;
  logic issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      passing    <= 1'b0;
      transposed <= 1'b0;
    end
    else begin
      if (load_start)
        loading <= 1'b1;
      else if (load_accept && load_last_beat)
        loading <= 1'b0;

      if (pass_start) begin
        passing    <= 1'b1;
        transposed <= pass_transposed;
      end
      else if (issue && issue_last) begin
        passing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro input registers
  // ---------------------------------------------------------------------------
  logic         pointer_ce;
  logic         pointer_we;
  logic [7:0]   pointer_addr;
  logic [31:0]  pointer_wdata;
  logic [31:0]  pointer_rdata;

  logic [1:0]   nonzero_ce;
  logic         nonzero_we;
  logic [7:0]   nonzero_addr [2];
  logic [127:0] nonzero_wdata;
  logic [127:0] nonzero_rdata [2];

  // ---------------------------------------------------------------------------
  // Weight load
  // ---------------------------------------------------------------------------
  // Pointer beats carry two columns for a 32-bit macro, so each takes two
  // cycles. An even nonzero beat waits in the low half of the write data
  // register until the odd beat completes the word.
  logic        pointer_phase;
  logic        pointer_second;
  logic [9:0]  load_beat;
  logic [31:0] pointer_upper;
  logic        load_ready;
  logic        load_finish;

  assign load_ready     = loading && !pointer_second;
  assign load_accept    = load_ready && in_valid;
  assign load_last_beat = !pointer_phase && (load_beat == 10'(NONZERO_BEATS - 1));

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      pointer_phase  <= 1'b1;
      pointer_second <= 1'b0;
      load_beat      <= 10'd0;
    end
    else if (pointer_second) begin
      pointer_second <= 1'b0;
    end
    else if (load_accept) begin
      load_beat <= load_beat + 10'd1;
      if (pointer_phase) begin
        pointer_second <= 1'b1;
        if (load_beat == 10'(POINTER_BEATS - 1)) begin
          pointer_phase <= 1'b0;
          load_beat     <= 10'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept && pointer_phase)
      pointer_upper <= in_data[63:32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_finish <= 1'b0;
      load_done   <= 1'b0;
    end
    else begin
      load_finish <= load_accept && load_last_beat;
      load_done   <= load_finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Column front end
  // ---------------------------------------------------------------------------
  // Pointer reads run ahead of the generator and stop when the column queue
  // could overflow. The x beat of columns 4i to 4i+3 is taken together with
  // the read of column 4i, so exactly 64 beats are consumed.
  logic [8:0]  next_column;
  logic [63:16] x_beat;
  logic        front_credit;
  logic        front_needs_beat;
  logic        front_issue;
  logic        pass_ready;
  logic [15:0] front_x;

  logic        read_valid;
  logic        read_last;
  logic [15:0] read_x;
  logic        pointer_valid;
  logic        pointer_last;
  logic [15:0] pointer_x;
  logic [11:0] pointer_count;
  logic        columns_done;
  logic [15:0] front_x_issued;

  logic [COLUMN_BITS:0] column_count;
  logic [COLUMN_BITS:0] in_flight;

  assign in_flight        = (COLUMN_BITS + 1)'(pointer_ce && passing) + (COLUMN_BITS + 1)'(read_valid)
                            + (COLUMN_BITS + 1)'(pointer_valid);
  assign front_credit     = (column_count + in_flight) < (COLUMN_BITS + 1)'(COLUMN_SLOTS);
  assign front_needs_beat = !transposed && (next_column[1:0] == 2'd0);
  assign pass_ready       = passing && !next_column[8] && front_credit && front_needs_beat;
  assign front_issue      = passing && !next_column[8] && front_credit && (!front_needs_beat || in_valid);

  always_comb begin
    case (next_column[1:0])
      2'd0:    front_x = in_data[15:0];
      2'd1:    front_x = x_beat[31:16];
      2'd2:    front_x = x_beat[47:32];
      default: front_x = x_beat[63:48];
    endcase
    if (transposed)
      front_x = 16'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      next_column <= 9'd0;
    end
    else if (front_issue) begin
      next_column <= next_column + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_ready && in_valid)
      x_beat <= in_data[63:16];
  end

  // Read, macro output, pointer register
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
      pointer_valid <= 1'b0;
      pointer_last  <= 1'b0;
      columns_done  <= 1'b0;
    end
    else begin
      read_valid    <= pointer_ce && passing;
      read_last     <= pointer_addr == 8'd255;
      pointer_valid <= read_valid;
      pointer_last  <= read_last;
      if (pointer_valid && pointer_last)
        columns_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_x    <= front_x_issued;
    pointer_x <= read_x;
    if (read_valid)
      pointer_count <= pointer_rdata[27:16];
  end

  always_ff @(posedge clk) begin
    if (front_issue)
      front_x_issued <= front_x;
  end

  // ---------------------------------------------------------------------------
  // Column queue
  // ---------------------------------------------------------------------------
  // The forward pass drops empty columns here. Past the last column the
  // queue reads as an end marker once columns_done is set.
  logic [11:0] column_items [COLUMN_SLOTS];
  logic [15:0] column_x     [COLUMN_SLOTS];
  logic [COLUMN_BITS-1:0] column_head;
  logic [COLUMN_BITS-1:0] column_tail;
  logic        column_push;
  logic        column_pop;

  assign column_push   = pointer_valid && (transposed || pointer_count != 12'd0);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      column_head  <= '0;
      column_tail  <= '0;
      column_count <= '0;
    end
    else begin
      if (column_push)
        column_tail <= column_tail + 1'b1;
      if (column_pop)
        column_head <= column_head + 1'b1;
      column_count <= column_count + (COLUMN_BITS + 1)'(column_push) - (COLUMN_BITS + 1)'(column_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (column_push) begin
      column_items[column_tail] <= pointer_count;
      column_x[column_tail]     <= pointer_x;
    end
  end

  // ---------------------------------------------------------------------------
  // Nonzero fetch
  // ---------------------------------------------------------------------------
  // Each macro holds one word on its output and one in the word register.
  // A read is issued once the output is free, so a word can be used every
  // cycle with both macros read in turn.
  logic [1:0]   hold_valid;
  logic [1:0]   word_valid;
  logic [1:0]   word_consume;
  logic [1:0]   word_transfer;
  logic [1:0]   fetch_issue;
  logic [7:0]   fetch_addr [2];
  logic [127:0] word_data  [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      word_transfer[p] = hold_valid[p] && (!word_valid[p] || word_consume[p]);
      fetch_issue[p]   = passing && !nonzero_ce[p] && (!hold_valid[p] || word_transfer[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      hold_valid <= 2'b00;
      word_valid <= 2'b00;
      fetch_addr <= '{default: 8'd0};
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        hold_valid[p] <= (nonzero_ce[p] && passing) || (hold_valid[p] && !word_transfer[p]);
        word_valid[p] <= word_transfer[p] || (word_valid[p] && !word_consume[p]);
        if (fetch_issue[p])
          fetch_addr[p] <= fetch_addr[p] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (word_transfer[p])
        word_data[p] <= nonzero_rdata[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Macro input multiplexing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_ce <= 1'b0;
      pointer_we <= 1'b0;
      nonzero_ce <= 2'b00;
      nonzero_we <= 1'b0;
    end
    else if (loading) begin
      pointer_ce <= pointer_second || (load_accept && pointer_phase);
      pointer_we <= 1'b1;
      nonzero_ce <= {2{load_accept && !pointer_phase && load_beat[0]}}
                    & {load_beat[1], !load_beat[1]};
      nonzero_we <= 1'b1;
    end
    else begin
      pointer_ce <= front_issue;
      pointer_we <= 1'b0;
      nonzero_ce <= fetch_issue;
      nonzero_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      if (pointer_second) begin
        pointer_addr  <= {load_beat[6:0] - 7'd1, 1'b1};
        pointer_wdata <= pointer_upper;
      end
      else begin
        pointer_addr  <= {load_beat[6:0], 1'b0};
        pointer_wdata <= in_data[31:0];
      end
      nonzero_addr[0] <= load_beat[9:2];
      nonzero_addr[1] <= load_beat[9:2];
      if (load_accept && !pointer_phase && load_beat[0])
        nonzero_wdata[127:64] <= in_data;
      if (load_accept && !pointer_phase && !load_beat[0])
        nonzero_wdata[63:0]   <= in_data;
    end
    else begin
      pointer_addr    <= next_column[7:0];
      nonzero_addr[0] <= fetch_addr[0];
      nonzero_addr[1] <= fetch_addr[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  sge_sram_256x32 u_pointer_ram (
    .clk         (clk),
    .ce          (pointer_ce),
    .we          (pointer_we),
    .addr        (pointer_addr),
    .wdata       (pointer_wdata),
    .rdata       (pointer_rdata),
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

  sge_sram_256x128 u_nonzero_even (
    .clk         (clk),
    .ce          (nonzero_ce[0]),
    .we          (nonzero_we),
    .addr        (nonzero_addr[0]),
    .wdata       (nonzero_wdata),
    .rdata       (nonzero_rdata[0]),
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

  sge_sram_256x128 u_nonzero_odd (
    .clk         (clk),
    .ce          (nonzero_ce[1]),
    .we          (nonzero_we),
    .addr        (nonzero_addr[1]),
    .wdata       (nonzero_wdata),
    .rdata       (nonzero_rdata[1]),
    .scan_en     (scan_en),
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
  // Item generator
  // ---------------------------------------------------------------------------
  // One word per cycle at most. A batch may finish the head column and
  // continue into the next one, but never finishes that second column, since
  // the last item of a column needs the column after it to set its last flag.
  logic [11:0]      position;
  logic [11:0]      remaining;
  logic             remaining_valid;
  logic             generator_done;
  logic             emitted_any;

  logic             head_present;
  logic             head_end;
  logic             next_present;
  logic             next_end;
  logic             next_known;
  logic [11:0]      head_items;
  logic [11:0]      next_items;
  logic [15:0]      head_x;
  logic [15:0]      next_x;
  logic [11:0]      head_remaining;
  logic [1:0]       field;
  logic [2:0]       room;
  logic             word_ready;
  logic [127:0]     word;

  logic             head_ends;
  logic             head_finish;
  logic [2:0]       take_head;
  logic [2:0]       take_next;
  logic             continue_next;
  logic [2:0]       batch_size;
  logic             emit_blank;
  logic             emit_final;
  logic             generator_fire;
  logic             batch_free;
  item_t            new_batch [FIELDS];

  assign head_present   = column_count != '0;
  assign head_end       = !head_present && columns_done;
  assign next_present   = column_count >= (COLUMN_BITS + 1)'(2);
  assign next_end       = (column_count == (COLUMN_BITS + 1)'(1)) && columns_done;
  assign next_known     = next_present || next_end;
  assign head_items     = column_items[column_head];
  assign next_items     = column_items[column_head + 1'b1];
  assign head_x         = column_x[column_head];
  assign next_x         = column_x[column_head + 1'b1];
  assign head_remaining = remaining_valid ? remaining : head_items;

  assign field      = position[1:0];
  assign room       = 3'd4 - {1'b0, field};
  assign word_ready = word_valid[position[2]];
  assign word       = word_data[position[2]];

  always_comb begin
    head_ends     = (head_remaining[11:3] == 9'd0) && (head_remaining[2:0] <= room);
    head_finish   = head_ends && next_known;
    take_head     = 3'd0;
    take_next     = 3'd0;
    continue_next = 1'b0;
    emit_blank    = 1'b0;
    emit_final    = 1'b0;

    if (head_end) begin
      emit_final = !transposed && !emitted_any;
    end
    else if (head_present && head_remaining == 12'd0) begin
      emit_blank = next_known;
    end
    else if (head_present && word_ready) begin
      if (!head_ends)
        take_head = room;
      else if (next_known)
        take_head = head_remaining[2:0];
      else
        take_head = head_remaining[2:0] - 3'd1;

      continue_next = head_finish && next_present && (next_items != 12'd0);
      if (continue_next && take_head < room) begin
        if ((next_items[11:3] == 9'd0) && (next_items[2:0] <= room - take_head))
          take_next = next_items[2:0] - 3'd1;
        else
          take_next = room - take_head;
      end
    end

    batch_size = (emit_blank || emit_final) ? 3'd1 : take_head + take_next;
  end

  assign generator_fire = passing && !generator_done && batch_free && (batch_size != 3'd0);

  // Batch items
  always_comb begin
    for (int j = 0; j < FIELDS; j++) begin
      logic [1:0] slot;
      logic       from_head;

      slot      = field + 2'(j);
      from_head = 3'(j) < take_head;

      new_batch[j].blank      = emit_blank || emit_final;
      new_batch[j].column_end = emit_blank || (from_head && head_finish && 3'(j) == take_head - 3'd1);
      new_batch[j].last       = emit_final || (emit_blank && next_end)
                                || (from_head && head_finish && next_end && 3'(j) == take_head - 3'd1);
      new_batch[j].value      = word[32 * slot + 16 +: 16];
      new_batch[j].row        = word[32 * slot +: 11];
      new_batch[j].x          = from_head ? head_x : next_x;
    end
  end

  assign word_consume = {2{generator_fire && !emit_blank && !emit_final
                          && ({1'b0, field} + batch_size == 3'd4)}}
                        & {position[2], !position[2]};

  assign column_pop = generator_fire && head_present && head_finish;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      position        <= 12'd0;
      remaining       <= 12'd0;
      remaining_valid <= 1'b0;
      generator_done  <= 1'b0;
      emitted_any     <= 1'b0;
    end
    else if (generator_fire) begin
      if (emit_final)
        generator_done <= 1'b1;
      if (!emit_blank && !emit_final) begin
        position    <= position + {9'd0, batch_size};
        emitted_any <= 1'b1;
      end
      if (emit_blank) begin
        remaining_valid <= 1'b0;
      end
      else if (head_finish) begin
        remaining       <= next_items - {9'd0, take_next};
        remaining_valid <= continue_next;
      end
      else begin
        remaining       <= head_remaining - {9'd0, take_head};
        remaining_valid <= 1'b1;
      end
    end
    else if (passing && head_end && !emit_final) begin
      generator_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Batch register
  // ---------------------------------------------------------------------------
  // The window accepts what fits before this cycle's issue, which keeps the
  // accept decision off the issue path. The window holds a word's worth of
  // entries beyond two groups so that this early decision rarely starves it.
  item_t               batch [FIELDS];
  logic [2:0]          batch_count;
  logic [OCC_BITS-1:0] occupancy;
  logic [2:0]          accept_count;
  logic [OCC_BITS:0]   window_room;

  assign window_room = (OCC_BITS + 1)'(WINDOW) - {1'b0, occupancy};

  always_comb begin
    if ({{(OCC_BITS - 2){1'b0}}, batch_count} <= window_room)
      accept_count = batch_count;
    else
      accept_count = 3'(window_room);
  end

  assign batch_free = (batch_count == 3'd0) || (accept_count == batch_count);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      batch_count <= 3'd0;
    end
    else if (generator_fire) begin
      batch_count <= batch_size;
    end
    else begin
      batch_count <= batch_count - accept_count;
    end
  end

  always_ff @(posedge clk) begin
    if (generator_fire) begin
      batch <= new_batch;
    end
    else begin
      for (int j = 0; j < FIELDS; j++) begin
        if (j + int'(accept_count) < FIELDS)
          batch[j] <= batch[j + int'(accept_count)];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group rule
  // ---------------------------------------------------------------------------
  item_t                    window [WINDOW];
  logic [LANES-1:0][10:0]   history_row   [HISTORY];
  logic [LANES-1:0]         history_valid [HISTORY];

  logic [LANES-1:0] present;
  logic [LANES-1:0] free;
  logic [LANES-1:0] take;
  logic [LANES-1:0] stop_seen;
  logic [LANES-1:0] ends_group;
  logic [LANES-1:0] item_last;
  logic             head_blank;
  logic             decided;
  logic             advance;
  logic [$clog2(LANES + 1)-1:0] shift_amount;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic conflict;
      logic boundary;

      conflict = 1'b0;
      for (int h = 0; h < HISTORY; h++) begin
        for (int l = 0; l < LANES; l++) begin
          if (history_valid[h][l] && history_row[h][l] == window[j].row)
            conflict = 1'b1;
        end
      end
      boundary = 1'b0;
      for (int i = 0; i < j; i++) begin
        if (window[i].row == window[j].row)
          conflict = 1'b1;
        if ((transposed && window[i].column_end) || window[i].last)
          boundary = 1'b1;
      end

      present[j]    = OCC_BITS'(j) < occupancy;
      free[j]       = present[j] && !window[j].blank && !conflict && !boundary;
      item_last[j]  = window[j].last;
      ends_group[j] = (transposed && window[j].column_end) || item_last[j];
    end

    for (int j = 0; j < LANES; j++) begin
      take[j] = 1'b1;
      for (int i = 0; i <= j; i++)
        take[j] = take[j] && free[i];
    end

    stop_seen[0] = present[0] && !free[0];
    for (int j = 1; j < LANES; j++)
      stop_seen[j] = take[j - 1] && present[j] && !free[j];

    head_blank = present[0] && window[0].blank;
    decided    = take[LANES - 1] || (|stop_seen) || (|(take & ends_group));
    advance    = !group_valid || group_ready;
    issue      = passing && advance && decided;

    shift_amount = '0;
    if (issue && head_blank)
      shift_amount = 1;
    else if (issue) begin
      for (int j = 0; j < LANES; j++)
        if (take[j])
          shift_amount = $bits(shift_amount)'(j + 1);
    end

    issue_last = head_blank ? item_last[0] : |(take & item_last);
  end

  // ---------------------------------------------------------------------------
  // Window shift and fill
  // ---------------------------------------------------------------------------
  // The batch is appended behind the occupied entries from registers alone,
  // then the late shift amount drives a barrel shifter. Entries past the
  // occupancy are don't-care and are not cleared.
  localparam int SHIFT_BITS = $clog2(LANES + 1);

  item_t               filled [WINDOW];
  item_t               stage  [SHIFT_BITS + 1][WINDOW];
  item_t               next_window [WINDOW];
  logic [OCC_BITS-1:0] next_occupancy;

  always_comb begin
    for (int q = 0; q < WINDOW; q++) begin
      logic [1:0] offset;
      offset = 2'(q) - occupancy[1:0];
      if (OCC_BITS'(q) < occupancy)
        filled[q] = window[q];
      else
        filled[q] = batch[offset];
    end

    stage[0] = filled;
    for (int b = 0; b < SHIFT_BITS; b++) begin
      for (int p = 0; p < WINDOW; p++) begin
        if (shift_amount[b] && p + (1 << b) < WINDOW)
          stage[b + 1][p] = stage[b][p + (1 << b)];
        else
          stage[b + 1][p] = stage[b][p];
      end
    end
    next_window = stage[SHIFT_BITS];

    next_occupancy = occupancy + OCC_BITS'(accept_count) - OCC_BITS'(shift_amount);
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      occupancy <= '0;
    else
      occupancy <= next_occupancy;
  end

  always_ff @(posedge clk) begin
    window <= next_window;
  end

  // ---------------------------------------------------------------------------
  // History and output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      for (int h = 0; h < HISTORY; h++)
        history_valid[h] <= '0;
    end
    else if (issue) begin
      for (int h = 1; h < HISTORY; h++)
        history_valid[h] <= history_valid[h - 1];
      history_valid[0] <= transposed ? '0 : take;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int h = 1; h < HISTORY; h++)
        history_row[h] <= history_row[h - 1];
      for (int j = 0; j < LANES; j++)
        history_row[0][j] <= window[j].row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      group_valid <= 1'b0;
    else if (advance)
      group_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      group_lane_valid <= head_blank ? '0 : take;
      for (int j = 0; j < LANES; j++) begin
        group_value[j] <= window[j].value;
        group_row[j]   <= window[j].row;
        group_x[j]     <= window[j].x;
      end
      group_column_end <= transposed && (head_blank ? window[0].column_end : |(take & ends_group));
      group_last       <= issue_last;
    end
  end

  assign in_ready = load_ready || (pass_ready && !loading);

endmodule
