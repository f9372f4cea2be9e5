// ============================================================================
// fakeram_256x128.sv  Behavioural model of the 256x128 macro
// ============================================================================

// Simulation only. A write replaces the word, and a read in the same cycle
// returns the old word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // ==========================================================================
  // Stuck-at fault hook
  // ==========================================================================

  // +mem_faultN=PATH:BIT:VALUE (N from 0 to 3) holds one data bit at VALUE in
  // every word of each instance whose %m contains the dot-separated parts of
  // PATH in order, so that flattened and escaped netlist names still match.
  logic [127:0] stuck_mask;
  logic [127:0] stuck_value;

  function automatic bit name_matches(input string name, input string path);
    int    from;
    int    start;
    string part;
    from  = 0;
    start = 0;
    for (int k = 0; k <= path.len(); k++) begin
      if (k == path.len() || path[k] == ".") begin
        part = path.substr(start, k - 1);
        start = k + 1;
        if (part.len() == 0) continue;
        begin
          int found;
          found = -1;
          for (int i = from; i + part.len() <= name.len() && found < 0; i++)
            if (name.substr(i, i + part.len() - 1) == part) found = i;
          if (found < 0) return 0;
          from = found + part.len();
        end
      end
    end
    return 1;
  endfunction

  initial begin
    string name;
    string fault;
    string path;
    int    bit_index;
    int    value;
    int    colon;
    stuck_mask  = '0;
    stuck_value = '0;
    name        = $sformatf("%m");
    for (int n = 0; n < 4; n++) begin
      if (!$value$plusargs($sformatf("mem_fault%0d=%%s", n), fault)) continue;
      colon = -1;
      for (int k = 0; k < fault.len(); k++) if (fault[k] == ":" && colon < 0) colon = k;
      if (colon < 1) continue;
      path = fault.substr(0, colon - 1);
      if ($sscanf(fault.substr(colon + 1, fault.len() - 1), "%d:%d", bit_index, value) != 2) continue;
      if (bit_index < 0 || bit_index > 127 || !name_matches(name, path)) continue;
      stuck_mask[bit_index]  = 1'b1;
      stuck_value[bit_index] = value[0];
      $display("NOTE  %s: data bit %0d stuck at %0d", name, bit_index, value[0]);
    end
  end

  // ==========================================================================
  // Array
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
