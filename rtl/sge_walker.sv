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

  // Above four lanes the window keeps a fourth word so that two can be
  // written in a cycle at five lanes as well, and the count queue has eight
  // slots so that pointer reads keep up with a column ending most cycles.
  localparam int FIELDS      = 4;
  localparam int VIEW        = (LANES + 6) / 4;
  localparam int WORDS       = (LANES > 4) ? 4 : VIEW + 1;
  localparam int ENTRIES     = FIELDS * WORDS;
  localparam int REACH       = FIELDS * VIEW;
  localparam int CONSUME     = (LANES + 3) / 4;
  localparam int SPAN        = 4 * LANES - 1;
  localparam int DIST_BITS   = $clog2(SPAN + 1);
  localparam int X_SLOTS     = 8;
  localparam int COUNT_SLOTS = (LANES > 4) ? 8 : 4;
  localparam int TAG_BITS    = $clog2(X_SLOTS);
  localparam int COUNT_BITS  = $clog2(COUNT_SLOTS);
  localparam int USED_BITS   = $clog2(WORDS + 1);
  localparam int SIZE_BITS   = $clog2(LANES + 1);

  typedef struct packed {
    logic                 column_end;
    logic                 last;
    logic [TAG_BITS-1:0]  tag;
    logic [DIST_BITS-1:0] distance;
    logic [15:0]          value;
    logic [10:0]          row;
  } entry_t;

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
  logic [31:0]  pointer_rdata;

  logic [1:0]   nonzero_ce;
  logic         nonzero_we;
  logic [7:0]   nonzero_addr [2];
  logic [127:0] nonzero_rdata [2];

  // The word register doubles as macro write data during a load
  logic [127:0] word;
  logic         word_valid;

  // ---------------------------------------------------------------------------
  // Weight load
  // ---------------------------------------------------------------------------
  // Pointer beats carry two columns for a 32-bit macro, so each takes two
  // cycles, the second writing the upper half moved down in the word register.
  logic        pointer_phase;
  logic        pointer_second;
  logic [9:0]  load_beat;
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
  // Pointer reads run ahead of the tagger and stop when the column queue
  // could overflow. The x beat of columns 4i to 4i+3 is taken together with
  // the read of column 4i, so exactly 64 beats are consumed.
  logic [8:0]   next_column;
  logic [63:16] x_beat;
  logic         front_credit;
  logic         front_needs_beat;
  logic         front_issue;
  logic         pass_ready;
  logic [15:0]  front_x;

  logic         read_valid;
  logic         read_last;
  logic [15:0]  read_x;
  logic         pointer_valid;
  logic         pointer_last;
  logic [15:0]  pointer_x;
  logic [11:0]  pointer_count;
  logic         columns_done;
  logic [15:0]  front_x_issued;

  logic [TAG_BITS:0] column_tail;
  logic [TAG_BITS:0] column_head;
  logic [TAG_BITS:0] column_free;
  logic [TAG_BITS:0] x_used;
  logic [TAG_BITS:0] count_used;
  logic [TAG_BITS:0] in_flight;

  assign in_flight        = (TAG_BITS + 1)'(pointer_ce && passing) + (TAG_BITS + 1)'(read_valid)
                            + (TAG_BITS + 1)'(pointer_valid);
  assign x_used           = column_tail - column_free;
  assign count_used       = column_tail - column_head;
  assign front_credit     = (x_used + in_flight < (TAG_BITS + 1)'(X_SLOTS))
                            && (count_used + in_flight < (TAG_BITS + 1)'(COUNT_SLOTS));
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
    if (front_issue)
      front_x_issued <= front_x;
  end

  // ---------------------------------------------------------------------------
  // Column queue
  // ---------------------------------------------------------------------------
  // The forward pass drops empty columns here. A count is dropped once the
  // tagger has started its column, an x value once the column's last group
  // has been issued, so entries in the window refer to x by slot.
  logic [11:0]      column_count [COUNT_SLOTS];
  logic [15:0]      column_x     [X_SLOTS];
  logic             column_push;
  logic             column_pop;
  logic [LANES-1:0] ends_issued;
  logic [TAG_BITS:0] columns_released;

  assign column_push = pointer_valid && (transposed || pointer_count != 12'd0);

  always_comb begin
    columns_released = '0;
    for (int j = 0; j < LANES; j++)
      columns_released = columns_released + (TAG_BITS + 1)'(ends_issued[j]);
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      column_tail <= '0;
      column_head <= '0;
      column_free <= '0;
    end
    else begin
      column_tail <= column_tail + (TAG_BITS + 1)'(column_push);
      column_head <= column_head + (TAG_BITS + 1)'(column_pop);
      column_free <= column_free + columns_released;
    end
  end

  always_ff @(posedge clk) begin
    if (column_push) begin
      column_count[column_tail[COUNT_BITS-1:0]] <= pointer_count;
      column_x[column_tail[TAG_BITS-1:0]]       <= pointer_x;
    end
  end

  // ---------------------------------------------------------------------------
  // Nonzero fetch
  // ---------------------------------------------------------------------------
  // Words are read in order from the two macros in turn, and each macro's
  // output holds its word until it is taken. Up to four lanes a read is
  // issued as soon as the output is free, so the word register can take a
  // word every cycle. Above four lanes the pair path below takes two.
  logic [1:0] hold_valid;
  logic [1:0] word_transfer;
  logic [1:0] fetch_issue;
  logic [7:0] fetch_addr [2];
  logic       word_parity;
  logic       word_take;
  logic       word_release;

  if (LANES <= 4) begin : g_single_fetch
    assign word_take = passing && hold_valid[word_parity] && (!word_valid || word_release);

    always_comb begin
      for (int p = 0; p < 2; p++) begin
        word_transfer[p] = word_take && (word_parity == 1'(p));
        fetch_issue[p]   = passing && !nonzero_ce[p] && (!hold_valid[p] || word_transfer[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        hold_valid  <= 2'b00;
        word_valid  <= 1'b0;
        word_parity <= 1'b0;
        fetch_addr  <= '{default: 8'd0};
      end
      else begin
        for (int p = 0; p < 2; p++) begin
          hold_valid[p] <= (nonzero_ce[p] && passing) || (hold_valid[p] && !word_transfer[p]);
          if (fetch_issue[p])
            fetch_addr[p] <= fetch_addr[p] + 8'd1;
        end
        word_valid  <= word_take || (word_valid && !word_release);
        word_parity <= word_parity ^ word_take;
      end
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        if (pointer_second)
          word[31:0] <= word[63:32];
        else if (load_accept && (pointer_phase || !load_beat[0]))
          word[63:0] <= in_data;
        else if (load_accept)
          word[127:64] <= in_data;
      end
      else if (word_take) begin
        word <= nonzero_rdata[word_parity];
      end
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
      if (pointer_second)
        pointer_addr <= {load_beat[6:0] - 7'd1, 1'b1};
      else
        pointer_addr <= {load_beat[6:0], 1'b0};
      nonzero_addr[0] <= load_beat[9:2];
      nonzero_addr[1] <= load_beat[9:2];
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
    .wdata       (word[31:0]),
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
    .wdata       (word),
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
    .wdata       (word),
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
  // Row distance
  // ---------------------------------------------------------------------------
  // Each nonzero carries its distance in nonzero order to the nearest earlier
  // nonzero on the same row, or 0 when there is none within SPAN. The issue
  // stage needs no row compare, only this distance against the group sizes.
  logic [10:0]          word_row      [FIELDS];
  logic [10:0]          history_row   [SPAN];
  logic [SPAN-1:0]      history_valid;
  logic [DIST_BITS-1:0] word_dist     [FIELDS];

  always_comb begin
    for (int f = 0; f < FIELDS; f++)
      word_row[f] = word[32 * f +: 11];

    for (int f = 0; f < FIELDS; f++) begin
      word_dist[f] = '0;
      for (int m = SPAN; m >= 1; m--) begin
        if (m <= f) begin
          if (word_row[f - m] == word_row[f])
            word_dist[f] = DIST_BITS'(m);
        end
        else begin
          if (history_valid[m - f - 1] && history_row[m - f - 1] == word_row[f])
            word_dist[f] = DIST_BITS'(m);
        end
      end
    end
  end

  if (LANES <= 4) begin : g_single_history
    always_ff @(posedge clk) begin
      if (rst || pass_start)
        history_valid <= '0;
      else if (word_release)
        history_valid <= {history_valid[SPAN-1-FIELDS:0], {FIELDS{1'b1}}};
    end

    always_ff @(posedge clk) begin
      if (word_release) begin
        for (int m = 0; m < SPAN; m++)
          history_row[m] <= (m < FIELDS) ? word_row[FIELDS - 1 - m] : history_row[m - FIELDS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tagger
  // ---------------------------------------------------------------------------
  // Writes the fields of the word register into the window with their column
  // slot and end flags. Per cycle it may finish the head column and run on
  // into the next, but stops before a second column end, whose last flag
  // would need a third column. An empty transposed column becomes a blank
  // request that the issue stage serves once the window has drained.
  logic [1:0]           tag_field;
  logic [11:0]          remaining;
  logic                 started;
  logic                 tagger_done;
  logic                 emitted_any;
  logic                 blank_pending;
  logic                 blank_last;
  logic                 tail_open;
  logic [USED_BITS-1:0] words_used;

  logic                 has_head;
  logic                 has_next;
  logic                 after_known;
  logic [11:0]          head_count;
  logic [11:0]          next_count;
  logic [11:0]          head_left;
  logic [2:0]           room;
  logic [2:0]           rest;
  logic                 head_ends;
  logic [1:0]           end_field;
  logic                 window_space;
  logic                 tagger_active;
  logic                 blank_served;

  logic [FIELDS-1:0]    write_mask;
  logic [FIELDS-1:0]    write_end;
  logic [FIELDS-1:0]    write_last;
  logic [FIELDS-1:0]    write_next;
  logic                 write_any;
  logic                 blank_request;
  logic                 blank_request_last;
  logic                 tagger_finish;
  logic                 continue_next;
  logic                 continue_taken;
  logic [1:0]           tag_field_next;

  assign has_head      = count_used != '0;
  assign has_next      = count_used >= (TAG_BITS + 1)'(2);
  assign after_known   = has_next || columns_done;
  assign head_count    = column_count[column_head[COUNT_BITS-1:0]];
  assign next_count    = column_count[column_head[COUNT_BITS-1:0] + COUNT_BITS'(1)];
  assign head_left     = started ? remaining : head_count;
  assign room          = 3'd4 - {1'b0, tag_field};

  if (LANES <= 4) begin : g_single_room
    assign head_ends = (head_left[11:3] == 9'd0) && (head_left[2:0] <= room);
    assign rest      = room - head_left[2:0];
  end

  assign end_field     = tag_field + head_left[1:0] - 2'd1;
  assign window_space  = tail_open || (words_used != USED_BITS'(WORDS));
  assign tagger_active = passing && !tagger_done && (!blank_pending || blank_served);
  assign continue_next = (rest != 3'd0) && ((next_count[11:3] != 9'd0) || (next_count[2:0] > rest));

  if (LANES <= 4) begin : g_single_tagger
    always_comb begin
      write_mask         = '0;
      write_end          = '0;
      write_last         = '0;
      write_next         = '0;
      word_release       = 1'b0;
      blank_request      = 1'b0;
      blank_request_last = 1'b0;
      tagger_finish      = 1'b0;
      column_pop         = 1'b0;
      continue_taken     = 1'b0;
      tag_field_next     = tag_field;

      if (tagger_active) begin
        if (!has_head) begin
          if (columns_done) begin
            tagger_finish      = 1'b1;
            blank_request      = !transposed && !emitted_any;
            blank_request_last = 1'b1;
          end
        end
        else if (head_left == 12'd0) begin
          if (after_known) begin
            blank_request      = 1'b1;
            blank_request_last = !has_next;
            tagger_finish      = !has_next;
            column_pop         = 1'b1;
          end
        end
        else if (word_valid && window_space) begin
          if (!head_ends) begin
            for (int f = 0; f < FIELDS; f++)
              write_mask[f] = 2'(f) >= tag_field;
            word_release   = 1'b1;
            tag_field_next = 2'd0;
          end
          else if (after_known) begin
            for (int f = 0; f < FIELDS; f++) begin
              write_mask[f] = (2'(f) >= tag_field) && (2'(f) <= end_field);
              write_end[f]  = 2'(f) == end_field;
              write_last[f] = (2'(f) == end_field) && !has_next;
            end
            if (!has_next) begin
              tagger_finish = 1'b1;
            end
            else begin
              column_pop = 1'b1;
              if (rest == 3'd0 || continue_next) begin
                word_release   = 1'b1;
                tag_field_next = 2'd0;
              end
              else begin
                tag_field_next = end_field + 2'd1;
              end
              if (continue_next) begin
                continue_taken = 1'b1;
                for (int f = 0; f < FIELDS; f++) begin
                  write_next[f] = 2'(f) > end_field;
                  write_mask[f] = write_mask[f] || (2'(f) > end_field);
                end
              end
            end
          end
        end
      end

      write_any = |write_mask;
    end

    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        tag_field   <= 2'd0;
        started     <= 1'b0;
        tagger_done <= 1'b0;
        emitted_any <= 1'b0;
      end
      else begin
        tag_field <= tag_field_next;
        if (tagger_finish)
          tagger_done <= 1'b1;
        if (write_any)
          emitted_any <= 1'b1;
        if (write_any && !head_ends) begin
          started   <= 1'b1;
          remaining <= head_left - 12'(room);
        end
        else if (continue_taken) begin
          started   <= 1'b1;
          remaining <= next_count - 12'(rest);
        end
        else if (column_pop) begin
          started <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group rule
  // ---------------------------------------------------------------------------
  // Lane j holds window slot off + j. It conflicts when its distance is at
  // most j plus the size of the last three groups (forward) or at most j
  // (transposed). The forward bound is kept as reach, the size of the last
  // three groups less off, which moves by 4 when a word leaves the window
  // and is otherwise fixed by the two older group sizes, not this issue.
  entry_t               entry   [ENTRIES];
  logic [ENTRIES-1:0]   present;
  logic [1:0]           off;
  logic signed [5:0]    reach;
  logic [SIZE_BITS-1:0] last_size;
  logic [SIZE_BITS-1:0] older_size;

  logic signed [5:0]    threshold;
  logic [REACH-1:0]     usable;
  logic [REACH-1:0]     slot_link;
  logic [CONSUME:1]     word_done;
  logic [1:0]           consume;
  entry_t               lane      [LANES];
  logic [LANES-1:0]     lane_present;
  logic [LANES-1:0]     lane_end;
  logic [LANES-1:0]     lane_last;
  logic [LANES-1:0]     link;
  logic [LANES-1:0]     take;
  logic                 decided;
  logic                 blank_ready;
  logic                 issue_blank;
  logic                 advance;
  logic [SIZE_BITS-1:0] size;

  assign threshold = transposed ? -$signed({4'd0, off}) : reach;

  always_comb begin
    for (int q = 0; q < REACH; q++) begin
      logic signed [6:0] limit;
      logic              blocked;
      limit     = 7'(q) + 7'(threshold);
      blocked   = (entry[q].distance != '0) && ($signed(7'(entry[q].distance)) <= limit);
      usable[q] = present[q] && !blocked;
    end

    // Word consumption from the slots, apart from the lane prefix
    slot_link[0] = usable[0];
    for (int q = 1; q < REACH; q++)
      slot_link[q] = usable[q] && ((q == int'(off)) || !(transposed && entry[q - 1].column_end));
    for (int n = 1; n <= CONSUME; n++) begin
      word_done[n] = (4 * n - 1 - int'(off)) < LANES;
      for (int q = 0; q < 4 * n; q++)
        if (q >= int'(off))
          word_done[n] = word_done[n] && slot_link[q];
    end

    for (int j = 0; j < LANES; j++) begin
      lane[j]         = entry[int'(off) + j];
      lane_present[j] = present[int'(off) + j];
      lane_end[j]     = lane[j].column_end;
      lane_last[j]    = lane[j].last;
    end

    link[0] = usable[int'(off)];
    for (int j = 1; j < LANES; j++)
      link[j] = usable[int'(off) + j] && !(transposed && lane_end[j - 1]);

    for (int j = 0; j < LANES; j++) begin
      take[j] = 1'b1;
      for (int i = 0; i <= j; i++)
        take[j] = take[j] && link[i];
    end

    size = '0;
    for (int j = 0; j < LANES; j++)
      if (take[j])
        size = SIZE_BITS'(j + 1);

    decided     = lane_present[LANES - 1]
                  || |(lane_present & (lane_last | ({LANES{transposed}} & lane_end)));
    blank_ready = blank_pending && !lane_present[0];
    advance     = !group_valid || group_ready;
    issue       = passing && advance && (decided || blank_ready);
    issue_blank = !decided;
    blank_served = issue && issue_blank;

    consume = '0;
    for (int n = 1; n <= CONSUME; n++)
      if (issue && !issue_blank && word_done[n])
        consume = 2'(n);

    issue_last = issue_blank ? blank_last : |(take & lane_last);
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      off        <= 2'd0;
      reach      <= '0;
      last_size  <= '0;
      older_size <= '0;
    end
    else if (issue) begin
      off        <= off + 2'(size);
      reach      <= 6'(last_size) + 6'(older_size) - 6'(off) + 6'(4 * consume);
      last_size  <= size;
      older_size <= last_size;
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Words leave from the front as they are used up. The tagger writes the
  // word it holds into the open tail word or the next free one, placed after
  // this cycle's shift.
  entry_t               entry_next   [ENTRIES];
  logic [ENTRIES-1:0]   present_next;
  logic [USED_BITS-1:0] target_word;
  entry_t               written      [FIELDS];

  assign target_word = tail_open ? words_used - USED_BITS'(1) : words_used;

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      written[f].column_end = write_end[f];
      written[f].last       = write_last[f];
      written[f].tag        = column_head[TAG_BITS-1:0] + TAG_BITS'(write_next[f]);
      written[f].distance   = word_dist[f];
      written[f].value      = word[32 * f + 16 +: 16];
      written[f].row        = word_row[f];
    end
  end

  // The write is merged for every shift amount first, so the late consume
  // count only drives the final select.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      for (int f = 0; f < FIELDS; f++) begin
        entry_t candidate_entry   [CONSUME + 1];
        logic   candidate_present [CONSUME + 1];
        for (int n = 0; n <= CONSUME; n++) begin
          if (w + n < WORDS) begin
            if (write_mask[f] && target_word == USED_BITS'(w + n)) begin
              candidate_entry[n]   = written[f];
              candidate_present[n] = 1'b1;
            end
            else begin
              candidate_entry[n]   = entry[FIELDS * (w + n) + f];
              candidate_present[n] = present[FIELDS * (w + n) + f];
            end
          end
          else begin
            candidate_entry[n]   = entry[FIELDS * w + f];
            candidate_present[n] = 1'b0;
          end
        end
        entry_next[FIELDS * w + f]   = candidate_entry[0];
        present_next[FIELDS * w + f] = candidate_present[0];
        for (int n = 1; n <= CONSUME; n++) begin
          if (consume == 2'(n)) begin
            entry_next[FIELDS * w + f]   = candidate_entry[n];
            present_next[FIELDS * w + f] = candidate_present[n];
          end
        end
      end
    end
  end

  if (LANES <= 4) begin : g_single_entry
    always_ff @(posedge clk) begin
      entry <= entry_next;
    end
  end

  if (LANES <= 4) begin : g_single_window
    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        present       <= '0;
        words_used    <= '0;
        tail_open     <= 1'b0;
        blank_pending <= 1'b0;
        blank_last    <= 1'b0;
      end
      else begin
        present    <= present_next;
        words_used <= words_used - USED_BITS'(consume) + USED_BITS'(write_any && !tail_open);
        if (write_any)
          tail_open <= !word_release;
        if (blank_request) begin
          blank_pending <= 1'b1;
          blank_last    <= blank_request_last;
        end
        else if (blank_served) begin
          blank_pending <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Pair path (LANES > 4)
  // ===========================================================================
  // Above four lanes the walker moves two words a cycle: the fetch keeps a
  // second word register, the tagger writes from both, and the window merges
  // both writes. The sections above marked g_single are replaced here.
  if (LANES > 4) begin : g_pair
    logic [127:0]         spare_word     [2];
    logic [1:0]           spare_valid;
    logic [127:0]         front_word     [2];
    logic [1:0]           front_valid;
    logic [127:0]         second_word;
    logic                 second_valid;
    logic                 second_release;
    logic                 keep_first;
    logic                 keep_second;
    logic                 take_first;
    logic                 take_second;
    logic                 second_load;

    logic [10:0]          second_row     [FIELDS];
    logic [DIST_BITS-1:0] second_dist    [FIELDS];

    logic                 second_space;
    logic                 pair_open;
    logic [3:0]           view_room;
    logic [2:0]           view_end;
    logic [FIELDS-1:0]    second_mask;
    logic [FIELDS-1:0]    second_end;
    logic [FIELDS-1:0]    second_last;
    logic [FIELDS-1:0]    second_next;
    logic                 second_any;

    entry_t               second_written [FIELDS];
    entry_t               pair_next      [ENTRIES];
    logic [ENTRIES-1:0]   pair_present;

    // -------------------------------------------------------------------------
    // Pair fetch
    // -------------------------------------------------------------------------
    // A macro reads again whenever at most one of its words is held or in
    // flight after this cycle's take, so each macro can deliver a word every
    // cycle. A word that arrives while the one before it is still held moves
    // that one into the macro's spare register, which is therefore only ever
    // full while the macro output is.
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        front_valid[p] = spare_valid[p] || hold_valid[p];
        front_word[p]  = spare_valid[p] ? spare_word[p] : nonzero_rdata[p];
      end

      keep_first  = word_valid && !word_release;
      keep_second = second_valid && !second_release;
      take_first  = passing && front_valid[word_parity] && !(keep_first && keep_second);
      take_second = take_first && front_valid[!word_parity] && !keep_first && !keep_second;

      word_take   = passing && !keep_first && (keep_second || front_valid[word_parity]);
      second_load = (keep_first || keep_second) ? take_first : take_second;

      // Assign each bit whole. A write through a variable index leaves
      // synthesis a loop through the other bit's old value.
      for (int p = 0; p < 2; p++) begin
        word_transfer[p] = (word_parity == 1'(p)) ? take_first : take_second;
        fetch_issue[p]   = passing && (word_transfer[p]
                                       || (!spare_valid[p] && !(hold_valid[p] && nonzero_ce[p])));
      end
    end

    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        hold_valid   <= 2'b00;
        spare_valid  <= 2'b00;
        word_valid   <= 1'b0;
        second_valid <= 1'b0;
        word_parity  <= 1'b0;
        fetch_addr   <= '{default: 8'd0};
      end
      else begin
        for (int p = 0; p < 2; p++) begin
          hold_valid[p]  <= (nonzero_ce[p] && passing)
                            || (hold_valid[p] && !(word_transfer[p] && !spare_valid[p]));
          spare_valid[p] <= (nonzero_ce[p] && passing && hold_valid[p] && !word_transfer[p])
                            || (spare_valid[p] && !word_transfer[p]);
          if (fetch_issue[p])
            fetch_addr[p] <= fetch_addr[p] + 8'd1;
        end
        word_valid   <= word_take || keep_first;
        second_valid <= second_load || (keep_first && keep_second);
        word_parity  <= word_parity ^ (take_first && !take_second);
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 2; p++)
        if (nonzero_ce[p] && passing && hold_valid[p] && !word_transfer[p])
          spare_word[p] <= nonzero_rdata[p];
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        if (pointer_second)
          word[31:0] <= word[63:32];
        else if (load_accept && (pointer_phase || !load_beat[0]))
          word[63:0] <= in_data;
        else if (load_accept)
          word[127:64] <= in_data;
      end
      else if (word_take) begin
        word <= keep_second ? second_word : front_word[word_parity];
      end
    end

    always_ff @(posedge clk) begin
      if (second_load)
        second_word <= (keep_first || keep_second) ? front_word[word_parity] : front_word[!word_parity];
    end

    // -------------------------------------------------------------------------
    // Second word row distance
    // -------------------------------------------------------------------------
    always_comb begin
      for (int f = 0; f < FIELDS; f++)
        second_row[f] = second_word[32 * f +: 11];

      for (int f = 0; f < FIELDS; f++) begin
        second_dist[f] = '0;
        for (int m = SPAN; m >= 1; m--) begin
          if (m <= f) begin
            if (second_row[f - m] == second_row[f])
              second_dist[f] = DIST_BITS'(m);
          end
          else if (m <= f + FIELDS) begin
            if (word_row[f + FIELDS - m] == second_row[f])
              second_dist[f] = DIST_BITS'(m);
          end
          else begin
            if (history_valid[m - f - FIELDS - 1] && history_row[m - f - FIELDS - 1] == second_row[f])
              second_dist[f] = DIST_BITS'(m);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || pass_start)
        history_valid <= '0;
      else if (second_release)
        history_valid <= {history_valid[SPAN-1-2*FIELDS:0], {2*FIELDS{1'b1}}};
      else if (word_release)
        history_valid <= {history_valid[SPAN-1-FIELDS:0], {FIELDS{1'b1}}};
    end

    always_ff @(posedge clk) begin
      if (second_release) begin
        for (int m = 0; m < SPAN; m++)
          history_row[m] <= (m < FIELDS)     ? second_row[FIELDS - 1 - m]
                          : (m < 2 * FIELDS) ? word_row[2 * FIELDS - 1 - m]
                          :                    history_row[m - 2 * FIELDS];
      end
      else if (word_release) begin
        for (int m = 0; m < SPAN; m++)
          history_row[m] <= (m < FIELDS) ? word_row[FIELDS - 1 - m] : history_row[m - FIELDS];
      end
    end

    // -------------------------------------------------------------------------
    // Pair tagger
    // -------------------------------------------------------------------------
    // The view is the rest of the word register, followed by the second word
    // when the window has room for both. Fields 4 to 7 of the view are the
    // second word. The rules are those of the single tagger over up to eight
    // fields: one column end a cycle, and the word register is released once
    // the view has passed its last field.
    assign second_space = target_word < USED_BITS'(WORDS - 1);
    assign pair_open    = word_valid && second_valid && second_space;
    assign view_room    = {1'b0, room} + (pair_open ? 4'd4 : 4'd0);
    assign head_ends    = (head_left[11:4] == 8'd0) && (head_left[3:0] <= view_room);
    assign rest         = 3'(view_room - head_left[3:0]);

    // A head_left of 8 is 0 in three bits and still gives field 7
    assign view_end     = {1'b0, tag_field} + head_left[2:0] - 3'd1;

    always_comb begin
      write_mask         = '0;
      write_end          = '0;
      write_last         = '0;
      write_next         = '0;
      second_mask        = '0;
      second_end         = '0;
      second_last        = '0;
      second_next        = '0;
      word_release       = 1'b0;
      second_release     = 1'b0;
      blank_request      = 1'b0;
      blank_request_last = 1'b0;
      tagger_finish      = 1'b0;
      column_pop         = 1'b0;
      continue_taken     = 1'b0;
      tag_field_next     = tag_field;

      if (tagger_active) begin
        if (!has_head) begin
          if (columns_done) begin
            tagger_finish      = 1'b1;
            blank_request      = !transposed && !emitted_any;
            blank_request_last = 1'b1;
          end
        end
        else if (head_left == 12'd0) begin
          if (after_known) begin
            blank_request      = 1'b1;
            blank_request_last = !has_next;
            tagger_finish      = !has_next;
            column_pop         = 1'b1;
          end
        end
        else if (word_valid && window_space) begin
          if (!head_ends) begin
            for (int f = 0; f < FIELDS; f++)
              write_mask[f] = 2'(f) >= tag_field;
            second_mask    = {FIELDS{pair_open}};
            word_release   = 1'b1;
            second_release = pair_open;
            tag_field_next = 2'd0;
          end
          else if (after_known) begin
            for (int f = 0; f < FIELDS; f++) begin
              write_mask[f]  = (2'(f) >= tag_field) && (3'(f) <= view_end);
              write_end[f]   = 3'(f) == view_end;
              write_last[f]  = (3'(f) == view_end) && !has_next;
              second_mask[f] = 3'(f + FIELDS) <= view_end;
              second_end[f]  = 3'(f + FIELDS) == view_end;
              second_last[f] = (3'(f + FIELDS) == view_end) && !has_next;
            end
            if (!has_next) begin
              tagger_finish = 1'b1;
            end
            else begin
              column_pop = 1'b1;
              if (rest == 3'd0 || continue_next) begin
                word_release   = 1'b1;
                second_release = pair_open;
                tag_field_next = 2'd0;
              end
              else begin
                word_release   = view_end >= 3'd3;
                tag_field_next = end_field + 2'd1;
              end
              if (continue_next) begin
                continue_taken = 1'b1;
                for (int f = 0; f < FIELDS; f++) begin
                  write_next[f]  = 3'(f) > view_end;
                  write_mask[f]  = write_mask[f] || (3'(f) > view_end);
                  second_next[f] = pair_open && (3'(f + FIELDS) > view_end);
                  second_mask[f] = second_mask[f] || second_next[f];
                end
              end
            end
          end
        end
      end

      write_any  = |write_mask;
      second_any = |second_mask;
    end

    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        tag_field   <= 2'd0;
        started     <= 1'b0;
        tagger_done <= 1'b0;
        emitted_any <= 1'b0;
      end
      else begin
        tag_field <= tag_field_next;
        if (tagger_finish)
          tagger_done <= 1'b1;
        if (write_any)
          emitted_any <= 1'b1;
        if (write_any && !head_ends) begin
          started   <= 1'b1;
          remaining <= head_left - 12'(view_room);
        end
        else if (continue_taken) begin
          started   <= 1'b1;
          remaining <= next_count - 12'(rest);
        end
        else if (column_pop) begin
          started <= 1'b0;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Pair window merge
    // -------------------------------------------------------------------------
    // The second word's write is laid over the single merge, into the window
    // word after the word register's. Its hit is found for every shift amount
    // first, so the late consume count drives only the final selects.
    always_comb begin
      for (int f = 0; f < FIELDS; f++) begin
        second_written[f].column_end = second_end[f];
        second_written[f].last       = second_last[f];
        second_written[f].tag        = column_head[TAG_BITS-1:0] + TAG_BITS'(second_next[f]);
        second_written[f].distance   = second_dist[f];
        second_written[f].value      = second_word[32 * f + 16 +: 16];
        second_written[f].row        = second_row[f];
      end
    end

    always_comb begin
      for (int w = 0; w < WORDS; w++) begin
        for (int f = 0; f < FIELDS; f++) begin
          logic second_hit;
          second_hit = 1'b0;
          for (int n = 0; n <= CONSUME; n++)
            if (w + n < WORDS && consume == 2'(n))
              second_hit = second_mask[f] && (target_word + USED_BITS'(1) == USED_BITS'(w + n));
          pair_next[FIELDS * w + f]    = second_hit ? second_written[f] : entry_next[FIELDS * w + f];
          pair_present[FIELDS * w + f] = second_hit || present_next[FIELDS * w + f];
        end
      end
    end

    always_ff @(posedge clk) begin
      entry <= pair_next;
    end

    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        present       <= '0;
        words_used    <= '0;
        tail_open     <= 1'b0;
        blank_pending <= 1'b0;
        blank_last    <= 1'b0;
      end
      else begin
        present    <= pair_present;
        words_used <= words_used - USED_BITS'(consume) + USED_BITS'(write_any && !tail_open)
                      + USED_BITS'(second_any);
        if (write_any)
          tail_open <= second_any ? !second_release : !word_release;
        if (blank_request) begin
          blank_pending <= 1'b1;
          blank_last    <= blank_request_last;
        end
        else if (blank_served) begin
          blank_pending <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || pass_start)
      group_valid <= 1'b0;
    else if (advance)
      group_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start)
      ends_issued <= '0;
    else if (issue)
      ends_issued <= issue_blank ? LANES'(1) : take & lane_end;
    else
      ends_issued <= '0;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      group_lane_valid <= issue_blank ? '0 : take;
      for (int j = 0; j < LANES; j++) begin
        group_value[j] <= lane[j].value;
        group_row[j]   <= lane[j].row;
        group_x[j]     <= transposed ? 16'd0 : column_x[lane[j].tag];
      end
      group_column_end <= transposed && (issue_blank || |(take & lane_end));
      group_last       <= issue_last;
    end
  end

  assign in_ready = load_ready || (pass_ready && !loading);

endmodule
