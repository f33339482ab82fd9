// =============================================================================
// sge_bist.sv
// Top BIST controller and engine failure record
// =============================================================================

module sge_bist
  import sge_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            run_rst,
  input  logic            mbist_mode,
  input  logic            mbist_start,

  output logic [3:0]      tile_start,
  input  logic [3:0]      tile_done,
  input  logic [3:0]      tile_fail,
  input  logic [3:0][3:0] tile_macro,
  input  logic [3:0][2:0] tile_element,
  input  logic [3:0][7:0] tile_address,

  output logic            bist_en,
  output logic            bist_req,
  output logic            bist_we,
  output logic [7:0]      bist_addr,
  output logic            bist_data,
  output logic            bist_check,
  output logic            bist_expect,
  input  logic [2:0]      bist_fail,

  output logic            running,
  output logic            done,
  output logic            fail,
  output logic [5:0]      record_macro,
  output logic [2:0]      record_element,
  output logic [7:0]      record_address
);

  localparam int GUARD_CYCLES = 8;

  // rst is the core reset alone and clears the record. run_rst is raised by
  // either reset, as are the tiles' controllers, so a register reset ends a
  // run on both sides of the start and done handshake and keeps the record.

  logic            start_sync;
  logic            start_seen;
  logic            start;
  logic [1:0]      start_delay;

  logic            march_done;
  logic            march_busy;
  logic [2:0]      fail_element;
  logic [7:0]      fail_address;

  logic [3:0]      result_done;
  logic [3:0]      result_fail;
  logic [3:0][3:0] result_macro;
  logic [3:0][2:0] result_element;
  logic [3:0][7:0] result_address;

  logic            local_fail;
  logic [1:0]      local_macro;
  logic            local_better;

  logic            found;
  logic [3:0]      guard;
  logic            folding;
  logic [1:0]      fold_tile;
  logic [5:0]      fold_macro;
  logic            fold_better;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  // The tiles' controllers see the start through the top's port register and
  // the tile's pin register, so the top's controller gets two registers too
  // and every controller starts in the same cycle.
  sge_sync u_sync_start (
    .clk (clk),
    .d   (mbist_start),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    if (run_rst) begin
      start_seen  <= 1'b1;
      start       <= 1'b0;
      start_delay <= '0;
      tile_start  <= '0;
    end else begin
      start_seen  <= start_sync;
      start       <= start_sync && !start_seen && mbist_mode;
      start_delay <= {start_delay[0], start};
      tile_start  <= {4{start}};
    end
  end

  // ---------------------------------------------------------------------------
  // Top macros
  // ---------------------------------------------------------------------------
  sge_march u_march (
    .clk          (clk),
    .rst          (run_rst),
    .start        (start_delay[1]),
    .busy         (march_busy),
    .done         (march_done),
    .bist_en      (bist_en),
    .bist_req     (bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .fail_element (fail_element),
    .fail_address (fail_address)
  );

  // ---------------------------------------------------------------------------
  // Tile result registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (run_rst) begin
      result_done <= '0;
      result_fail <= '0;
    end else begin
      result_done <= tile_done;
      result_fail <= tile_fail;
    end
    result_macro   <= tile_macro;
    result_element <= tile_element;
    result_address <= tile_address;
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------
  // The record keeps the smallest (element, macro). The top's own macros are
  // folded in as they fail, and each tile's final record once all are done.
  // done and fail rise together at the end of the fold.
  assign local_fail   = |bist_fail;
  assign local_macro  = bist_fail[0] ? 2'd0 : (bist_fail[1] ? 2'd1 : 2'd2);
  assign local_better = !found || fail_element < record_element
                     || (fail_element == record_element && {4'd0, local_macro} < record_macro);

  assign fold_macro  = 6'(3 + 11 * fold_tile) + {2'd0, result_macro[fold_tile]};
  assign fold_better = result_fail[fold_tile]
                    && (!found || result_element[fold_tile] < record_element
                        || (result_element[fold_tile] == record_element && fold_macro < record_macro));

  always_ff @(posedge clk) begin
    if (rst || (start && !run_rst)) begin
      running        <= !rst;
      done           <= 1'b0;
      fail           <= 1'b0;
      found          <= 1'b0;
      folding        <= 1'b0;
      fold_tile      <= '0;
      guard          <= 4'(GUARD_CYCLES);
      record_macro   <= '0;
      record_element <= '0;
      record_address <= '0;
    end else if (run_rst) begin
      running        <= 1'b0;
      folding        <= 1'b0;
      fold_tile      <= '0;
      guard          <= 4'(GUARD_CYCLES);
    end else if (running) begin
      if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end

      if (!folding && local_fail && local_better) begin
        found          <= 1'b1;
        record_macro   <= {4'd0, local_macro};
        record_element <= fail_element;
        record_address <= fail_address;
      end

      if (!folding && guard == 4'd0 && march_done && !march_busy && &result_done) begin
        folding <= 1'b1;
      end

      if (folding) begin
        if (fold_better) begin
          found          <= 1'b1;
          record_macro   <= fold_macro;
          record_element <= result_element[fold_tile];
          record_address <= result_address[fold_tile];
        end
        fold_tile <= fold_tile + 2'd1;
        if (fold_tile == 2'd3) begin
          running <= 1'b0;
          done    <= 1'b1;
          fail    <= found || fold_better;
        end
      end
    end
  end

endmodule
