// =============================================================================
// sge_march.sv
// March C+ sequencer shared by every BIST controller
// =============================================================================

module sge_march (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic       busy,
  output logic       done,

  output logic       bist_en,
  output logic       bist_req,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,

  output logic [2:0] fail_element,
  output logic [7:0] fail_address
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // ---------------------------------------------------------------------------
  // Step counters
  // ---------------------------------------------------------------------------
  // The counters name the operation issued in the next cycle.
  logic       running;
  logic [2:0] element;
  logic [7:0] index;
  logic [1:0] operation;

  logic       single_operation;
  logic       element_down;
  logic       step_write;
  logic       step_value;
  logic       last_operation;
  logic       last_step;

  assign single_operation = (element == 3'd0) || (element == LAST_ELEMENT);
  assign element_down     = (element == 3'd3) || (element == 3'd4);
  assign last_operation   = single_operation || (operation == 2'd2);
  assign last_step        = (element == LAST_ELEMENT) && (index == 8'd255) && last_operation;

  // Operation decode
  always_comb begin
    step_write = (element == 3'd0) || (operation == 2'd1);
    step_value = 1'b0;
    if (element == 3'd1 || element == 3'd3)
      step_value = (operation != 2'd0);
    else if (element == 3'd2 || element == 3'd4)
      step_value = (operation == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      element   <= 3'd0;
      index     <= 8'd0;
      operation <= 2'd0;
    end
    else if (start) begin
      running   <= 1'b1;
      element   <= 3'd0;
      index     <= 8'd0;
      operation <= 2'd0;
    end
    else if (running) begin
      if (last_step)
        running <= 1'b0;
      if (!last_operation) begin
        operation <= operation + 2'd1;
      end
      else begin
        operation <= 2'd0;
        index     <= index + 8'd1;
        if (index == 8'd255)
          element <= element + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue, check and report stages
  // ---------------------------------------------------------------------------
  logic [2:0] issue_element;
  logic       issue_last;
  logic [2:0] check_element;
  logic [7:0] check_address;
  logic       check_last;
  logic       report_last;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      bist_req      <= 1'b0;
      bist_we       <= 1'b0;
      bist_addr     <= 8'd0;
      bist_data     <= 1'b0;
      issue_element <= 3'd0;
      issue_last    <= 1'b0;
      bist_check    <= 1'b0;
      bist_expect   <= 1'b0;
      check_element <= 3'd0;
      check_address <= 8'd0;
      check_last    <= 1'b0;
      fail_element  <= 3'd0;
      fail_address  <= 8'd0;
      report_last   <= 1'b0;
    end
    else begin
      bist_req      <= running;
      bist_we       <= running && step_write;
      bist_addr     <= element_down ? ~index : index;
      bist_data     <= step_value;
      issue_element <= element;
      issue_last    <= running && last_step;

      bist_check    <= bist_req && !bist_we;
      bist_expect   <= bist_data;
      check_element <= issue_element;
      check_address <= bist_addr;
      check_last    <= issue_last;

      fail_element  <= check_element;
      fail_address  <= check_address;
      report_last   <= check_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  // done rises in the cycle after the last failure report, so a record
  // updated in that report cycle is final when done is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
    else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end
    else if (report_last) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  assign bist_en = busy;

endmodule
