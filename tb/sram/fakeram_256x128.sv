// =============================================================================
// fakeram_256x128.sv
// Behavioural model of the 256x128 SRAM macro
// =============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int WIDTH = 128;

  logic [WIDTH-1:0] memory [256];

  // ---------------------------------------------------------------------------
  // Fault hook
  // ---------------------------------------------------------------------------
  localparam int FAULTS = 8;

  bit      fault_active  [FAULTS];
  int      fault_address [FAULTS];
  int      fault_bit     [FAULTS];
  bit      fault_value   [FAULTS];
  realtime fault_from    [FAULTS];

  function automatic string clean_path(string raw);
    string result;
    result = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] == "/")
        result = {result, "."};
      else if (raw[i] != "\\" && raw[i] != " ")
        result = {result, raw.substr(i, i)};
    end

    // A flattened netlist names an instance u_<its path>, so a hierarchical
    // path starting u_ comes back as u_u_
    for (int i = 0; i + 4 <= result.len(); i++) begin
      if ((i == 0 || result[i - 1] == ".") && result.substr(i, i + 3) == "u_u_")
        result = {result.substr(0, i - 1), result.substr(i + 2, result.len() - 1)};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Fields are taken from the right, so a path holding ':' still parses.
  initial begin : fault_setup
    string here;
    string spec;
    string path;
    string address_text;
    string bit_text;
    string value_text;
    string from_text;
    int    colon [4];
    int    found;

    here = clean_path($sformatf("%m"));
    for (int f = 0; f < FAULTS; f++) begin
      fault_active[f] = 1'b0;
      if ($value$plusargs($sformatf("sram_fault%0d=%%s", f), spec)) begin
        found = 0;
        for (int i = spec.len() - 1; i >= 0 && found < 4; i--) begin
          if (spec[i] == ":") begin
            colon[3 - found] = i;
            found++;
          end
        end
        if (found == 4) begin
          path = clean_path(spec.substr(0, colon[0] - 1));
          if (path.len() > 0 && contains(here, path)) begin
            address_text     = spec.substr(colon[0] + 1, colon[1] - 1);
            bit_text         = spec.substr(colon[1] + 1, colon[2] - 1);
            value_text       = spec.substr(colon[2] + 1, colon[3] - 1);
            from_text        = spec.substr(colon[3] + 1, spec.len() - 1);
            fault_active[f]  = 1'b1;
            fault_address[f] = address_text.atoi();
            fault_bit[f]     = bit_text.atoi();
            fault_value[f]   = value_text.atoi() != 0;
            fault_from[f]    = from_text.atoreal() * 1ns;
          end
        end
        else begin
          $error("%m: malformed +sram_fault%0d=%s", f, spec);
        end
      end
    end
  end

  function automatic logic [WIDTH-1:0] read_word(int address);
    logic [WIDTH-1:0] word;
    word = memory[address];
    for (int f = 0; f < FAULTS; f++) begin
      if (fault_active[f] && fault_address[f] == address && $realtime >= fault_from[f]
          && fault_bit[f] >= 0 && fault_bit[f] < WIDTH)
        word[fault_bit[f]] = fault_value[f];
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Single port
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= read_word(int'(addr_in));
  end

endmodule
