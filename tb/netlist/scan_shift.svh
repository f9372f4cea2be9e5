// ============================================================================
// scan_shift.svh  Shift of every scan chain against its traced length
// ============================================================================

// Included in a bench that declares scan_in, scan_out, scan_en, scan_mode
// and shift_clk, with SCAN_PORTS chains.

  localparam real SHIFT_PERIOD_NS = 10.0;

  int chain_count;
  int chain_flops  [SCAN_PORTS];
  int chain_invert [SCAN_PORTS];

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  function automatic bit read_chains();
    if (!$value$plusargs("chains=%d", chain_count)) chain_count = 0;
    if (chain_count != SCAN_PORTS) begin
      $display("ERROR: +chains must name all %0d chains", SCAN_PORTS);
      return 0;
    end
    // Each $value$plusargs is called on its own, because a call inside a ||
    // chain is dropped by this Verilator release.
    for (int k = 0; k < SCAN_PORTS; k++) begin
      bit has_flops;
      bit has_invert;
      has_flops  = $value$plusargs($sformatf("chain_flops%0d=%%d", k), chain_flops[k]);
      has_invert = $value$plusargs($sformatf("chain_invert%0d=%%d", k), chain_invert[k]);
      if (!has_flops || !has_invert || chain_flops[k] < 1) begin
        $display("ERROR: no traced length for chain %0d", k);
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each cycle drives a random bit into every chain in the low phase and
  // samples scan_out at the next rising edge, before the flops update.
  // Twice the longest chain is shifted, so every chain unloads at least its
  // own length of known bits.
  task automatic shift_chains(output bit passed);
    int                    depth;
    int                    cycles;
    logic [SCAN_PORTS-1:0] sent     [];
    logic [SCAN_PORTS-1:0] received [];

    passed = 0;
    if (!read_chains()) begin
      $display("SCAN FAIL");
      return;
    end
    depth = 0;
    for (int k = 0; k < SCAN_PORTS; k++) depth = chain_flops[k] > depth ? chain_flops[k] : depth;
    cycles   = 2 * depth + 64;
    sent     = new[cycles];
    received = new[cycles];

    // Patterns are held as one word a cycle. An unpacked array of dynamic
    // arrays reads back zero in this Verilator release.
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    shift_clk = 1'b0;
    #(SHIFT_PERIOD_NS);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < SCAN_PORTS; k++) sent[t][k] = 1'($urandom);
      #(SHIFT_PERIOD_NS / 4.0);
      scan_in = sent[t];
      #(SHIFT_PERIOD_NS / 4.0);
      received[t] = scan_out;
      shift_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clk = 1'b0;
    end

    // Bit t leaves the last flop before edge t + flops
    passed = 1;
    for (int k = 0; k < SCAN_PORTS; k++) begin
      int  compared;
      int  errors;
      int  ones;
      compared = 0;
      errors   = 0;
      ones     = 0;
      for (int t = 0; t < cycles; t++) ones += int'(sent[t][k]);
      if (ones < cycles / 4 || ones > 3 * cycles / 4) begin
        $display("ERROR: chain %0d was sent %0d ones in %0d bits", k, ones, cycles);
        passed = 0;
      end
      for (int t = chain_flops[k]; t < cycles; t++) begin
        compared++;
        if (received[t][k] !== (sent[t - chain_flops[k]][k] ^ 1'(chain_invert[k]))) errors++;
      end
      if (errors == 0) begin
        $display("CHAIN %0d flops %0d invert %0d compared %0d PASS", k, chain_flops[k], chain_invert[k], compared);
      end else begin
        string measured;
        measured = "none";
        for (int lag = 0; lag < cycles - 32 && measured == "none"; lag++)
          for (int polarity = 0; polarity < 2; polarity++) begin
            bit fits;
            fits = 1;
            for (int t = lag; t < cycles && fits; t++)
              if (received[t][k] !== (sent[t - lag][k] ^ 1'(polarity))) fits = 0;
            if (fits && measured == "none") measured = $sformatf("%0d/%0d", lag, polarity);
          end
        $display("CHAIN %0d flops %0d invert %0d compared %0d FAIL measured %s", k, chain_flops[k], chain_invert[k],
                 compared, measured);
        passed = 0;
      end
    end
    scan_en = 1'b0;
    if (passed) $display("SCAN PASS");
    else $display("SCAN FAIL");
  endtask
