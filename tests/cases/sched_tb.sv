// ============================================================================
// sched_tb.sv  Return scheduler unit testbench
// ============================================================================

`timescale 1ns/1ps

module sched_tb;

  localparam int SETTLE_BOUND = 24;
  localparam int HOLD_CYCLES  = 96;
  localparam int PATTERNS     = 300;

  logic        clk = 1'b0;
  logic        rst_sync_n;
  logic [63:0] avail;
  logic [7:0]  chan_flush;
  logic [7:0]  req_sent;
  logic [23:0] req_sent_slice;
  logic [7:0]  idle_valid;
  logic [23:0] idle_slice;
  logic [7:0]  grant;
  logic [23:0] grant_slice;

  always #0.5 clk = ~clk;

  top_rsp_sched #(
    .NUM_SLICES (8)
  ) dut (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .flash_rsp_avail       (avail),
    .chan_flush            (chan_flush),
    .req_sent              (req_sent),
    .req_sent_slice        (req_sent_slice),
    .idle_valid            (idle_valid),
    .idle_slice            (idle_slice),
    .flash_rsp_grant       (grant),
    .flash_rsp_grant_slice (grant_slice)
  );

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  int          owed [8][8];
  logic [63:0] avail_history [2];
  logic [63:0] grant_history [4];
  int          errors;
  int          grants_now;
  logic [63:0] granted_now;
  bit          random_idle;

  function automatic int max_matching(input logic [63:0] graph);
    int best [9][256];
    for (int mask = 0; mask < 256; mask++) begin
      best[8][mask] = 0;
    end
    for (int s = 7; s >= 0; s--) begin
      for (int mask = 0; mask < 256; mask++) begin
        best[s][mask] = best[s+1][mask];
        for (int c = 0; c < 8; c++) begin
          if (graph[8*c + s] && !mask[c] && best[s+1][mask | (1 << c)] + 1 > best[s][mask]) begin
            best[s][mask] = best[s+1][mask | (1 << c)] + 1;
          end
        end
      end
    end
    return best[0][0];
  endfunction

  function automatic logic [63:0] eligible_set(input logic [63:0] avail_value, input logic [7:0] flush_value);
    logic [63:0] graph;
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 8; s++) begin
        graph[8*c + s] = avail_value[8*c + s] && !flush_value[c] && owed[c][s] > 0;
      end
    end
    return graph;
  endfunction

  // --------------------------------------------------------------------------
  // Grant checks
  // --------------------------------------------------------------------------

  // Inputs change just after the falling edge, and outputs are read on it.
  // A grant seen here was decided from the avail of two edges before and
  // the flush of one edge before.
  always @(negedge clk) begin
    logic [7:0] slices_seen;
    int         slice;
    slices_seen = '0;
    grants_now  = 0;
    granted_now = '0;
    if (rst_sync_n) begin
      for (int c = 0; c < 8; c++) begin
        if (grant[c]) begin
          slice = int'(grant_slice[3*c +: 3]);
          grants_now++;
          granted_now[8*c + slice] = 1'b1;
          if (slices_seen[slice]) begin
            $display("BENCH FAIL slice %0d granted twice at %0t", slice, $time);
            errors++;
          end
          slices_seen[slice] = 1'b1;
          if (!avail_history[0][8*c + slice] || chan_flush[c]) begin
            $display("BENCH FAIL grant c%0d s%0d not eligible at %0t", c, slice, $time);
            errors++;
          end
          owed[c][slice]--;
          if (owed[c][slice] < 0) begin
            $display("BENCH FAIL grant c%0d s%0d beyond the beats owed at %0t", c, slice, $time);
            errors++;
          end
        end
      end
    end
    grant_history[3] = grant_history[2];
    grant_history[2] = grant_history[1];
    grant_history[1] = grant_history[0];
    grant_history[0] = granted_now;
    avail_history[1] = avail_history[0];
    avail_history[0] = avail;
  end

  // Grants answered by an idle cycle come back to the owed count.
  always @(negedge clk) begin
    idle_valid     = '0;
    idle_slice     = '0;
    if (random_idle) begin
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 8; s++) begin
          if (grant_history[2][8*c + s] && $urandom_range(0, 9) == 0) begin
            idle_valid[c]        = 1'b1;
            idle_slice[3*c +: 3] = 3'(s);
            owed[c][s]++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
    req_sent       = '0;
    req_sent_slice = '0;
  endtask

  task automatic reset_dut();
    rst_sync_n     = 1'b0;
    avail          = '0;
    chan_flush     = '0;
    req_sent       = '0;
    req_sent_slice = '0;
    random_idle    = 1'b0;
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 8; s++) begin
        owed[c][s] = 0;
      end
    end
    repeat (4) next_cycle();
    rst_sync_n = 1'b1;
    next_cycle();
  endtask

  // One request per channel and cycle, as top_chan sends them.
  task automatic send_pages(input logic [63:0] pairs, input int pages);
    for (int round = 0; round < pages; round++) begin
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 8; c++) begin
          if (pairs[8*c + s]) begin
            req_sent[c]              = 1'b1;
            req_sent_slice[3*c +: 3] = 3'(s);
            owed[c][s]               += 256;
          end
        end
        next_cycle();
      end
    end
  endtask

  function automatic logic [63:0] pair_bit(input int c, input int s);
    return 64'd1 << (8*c + s);
  endfunction

  // Slice s holds pages on channels s to s + 3.
  function automatic logic [63:0] sustained_set();
    logic [63:0] graph;
    graph = '0;
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 4; p++) begin
        graph |= pair_bit((s + p) % 8, s);
      end
    end
    return graph;
  endfunction

  task automatic wait_grants(input int target, input int bound, output int cycles);
    cycles = 0;
    while (grants_now != target && cycles < bound) begin
      next_cycle();
      cycles++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed case: six of eight after a greedy start
  // --------------------------------------------------------------------------

  task automatic test_six_of_eight();
    logic [63:0] greedy;
    int          cycles;
    greedy = pair_bit(0, 5) | pair_bit(1, 6) | pair_bit(2, 7) | pair_bit(3, 1) | pair_bit(4, 3) | pair_bit(5, 4);
    reset_dut();
    send_pages(sustained_set(), 2);
    avail = greedy;
    wait_grants(6, 32, cycles);
    if (grants_now != 6) begin
      $display("BENCH FAIL six_of_eight: greedy state not reached (%0d grants)", grants_now);
      errors++;
    end
    avail = sustained_set();
    wait_grants(8, SETTLE_BOUND, cycles);
    if (grants_now != 8) begin
      $display("BENCH FAIL six_of_eight: %0d of 8 granted after %0d cycles", grants_now, cycles);
      errors++;
    end else begin
      $display("six_of_eight: all eight granted %0d cycles after the full set", cycles);
    end
    repeat (64) begin
      next_cycle();
      if (grants_now != 8) begin
        $display("BENCH FAIL six_of_eight: fell to %0d grants at %0t", grants_now, $time);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed case: one pair ends inside a perfect matching
  // --------------------------------------------------------------------------

  task automatic test_pair_end();
    logic [63:0] diagonal;
    int          cycles;
    int          short_cycles;
    int          lost;
    diagonal = '0;
    for (int s = 0; s < 8; s++) begin
      diagonal |= pair_bit(s, s);
    end
    reset_dut();
    send_pages(sustained_set() & ~pair_bit(0, 0), 3);
    send_pages(pair_bit(0, 0), 1);
    avail = diagonal;
    wait_grants(8, 32, cycles);
    avail = sustained_set();
    cycles       = 0;
    short_cycles = 0;
    lost         = 0;
    while (owed[0][0] > 0 && cycles < 400) begin
      next_cycle();
      cycles++;
    end
    repeat (40) begin
      next_cycle();
      if (grants_now != 8) begin
        short_cycles++;
        lost += 8 - grants_now;
      end
    end
    if (owed[0][0] != 0 || grants_now != 8 || short_cycles > 8) begin
      $display("BENCH FAIL pair_end: %0d short cycles, %0d grants at the end", short_cycles, grants_now);
      errors++;
    end
    $display("pair_end: perfect again after %0d cycles with fewer than 8 grants, %0d grant slots lost", short_cycles, lost);
  endtask

  // --------------------------------------------------------------------------
  // Random eligible sets against the reference maximum
  // --------------------------------------------------------------------------

  task automatic test_random();
    logic [63:0] graph;
    logic [63:0] top_up;
    int          density;
    int          expected;
    int          reached;
    int          worst;
    int          checked;
    int          settled;
    logic [63:0] last;
    reset_dut();
    random_idle = 1'b1;
    worst       = 0;
    checked     = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      density = $urandom_range(10, 70);
      graph   = '0;
      for (int i = 0; i < 64; i++) begin
        graph[i] = ($urandom_range(0, 99) < density);
      end
      avail      = graph;
      chan_flush = ($urandom_range(0, 9) == 0) ? 8'(1 << $urandom_range(0, 7)) : 8'd0;
      top_up     = '0;
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 8; s++) begin
          if (owed[c][s] < 300 && $urandom_range(0, 3) != 0) begin
            top_up |= pair_bit(c, s);
          end
        end
      end
      send_pages(top_up, 1);
      settled = 0;
      reached = -1;
      last    = '0;
      for (int cycle = 8; cycle < HOLD_CYCLES; cycle++) begin
        next_cycle();
        graph = eligible_set(avail_history[1], chan_flush);
        if (graph != last) begin
          settled = 0;
          reached = -1;
        end
        last     = graph;
        expected = max_matching(graph);
        if (grants_now == expected && reached < 0) begin
          reached = settled;
          if (reached > worst) begin
            worst = reached;
          end
        end
        if (settled >= SETTLE_BOUND) begin
          checked++;
          if (grants_now != expected) begin
            $display("BENCH FAIL random pattern %0d cycle %0d: %0d grants, maximum %0d", pattern, cycle, grants_now, expected);
            errors++;
          end
        end
        settled++;
      end
    end
    random_idle = 1'b0;
    $display("random: %0d patterns, %0d settled cycles checked, maximum reached %0d cycles after the last change at worst", PATTERNS, checked, worst);
  endtask

  // --------------------------------------------------------------------------
  // Window fill model
  // --------------------------------------------------------------------------

  // Every slice fills four-page windows from channels s to s + 3, the back
  // end holds each page ready 8 cycles after its request (1 to 8 with
  // jitter), and the next window is requested GAP cycles after a fill ends.
  // A fill can never be shorter than 1,024 cycles.
  task automatic test_fill(input int windows, input bit jitter);
    localparam int GAP = 16;
    int   left [8];
    int   start [8];
    int   wait_until [8];
    int   done [8];
    int   ready_at [8][8];
    int   pending [8][8];
    int   now;
    int   total;
    int   count;
    int   worst;
    logic [63:0] graph;
    reset_dut();
    for (int s = 0; s < 8; s++) begin
      left[s]       = 0;
      done[s]       = -1;
      wait_until[s] = 0;
      for (int c = 0; c < 8; c++) begin
        pending[c][s]  = 0;
        ready_at[c][s] = 0;
      end
    end
    now   = 0;
    total = 0;
    count = 0;
    worst = 0;
    while (count < 8 * windows && now < 40000) begin
      for (int s = 0; s < 8; s++) begin
        if (left[s] == 0 && now >= wait_until[s]) begin
          left[s]  = 1024;
          start[s] = now;
          for (int p = 0; p < 4; p++) begin
            pending[(s + p) % 8][s]++;
          end
        end
      end
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < 8; i++) begin
          if (pending[c][(c + i + now) % 8] > 0) begin
            pending[c][(c + i + now) % 8]--;
            ready_at[c][(c + i + now) % 8] = now + (jitter ? $urandom_range(1, 8) : 8);
            req_sent[c]              = 1'b1;
            req_sent_slice[3*c +: 3] = 3'((c + i + now) % 8);
            owed[c][(c + i + now) % 8] += 256;
            break;
          end
        end
      end
      graph = '0;
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 8; s++) begin
          graph[8*c + s] = owed[c][s] > 0 && now >= ready_at[c][s];
        end
      end
      avail = graph;
      next_cycle();
      now++;
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 8; s++) begin
          if (granted_now[8*c + s] && left[s] > 0) begin
            left[s]--;
            if (left[s] == 0) begin
              wait_until[s] = now + GAP;
              if (done[s] >= 0) begin
                total += now - start[s];
                count++;
                if (now - start[s] > worst) begin
                  worst = now - start[s];
                end
              end
              done[s]++;
            end
          end
        end
      end
    end
    if (count < 8 * windows) begin
      $display("BENCH FAIL fill: only %0d windows filled", count);
      errors++;
    end else begin
      $display("fill (jitter %0d): %0d windows, mean fill %0d.%02d cycles, worst %0d",
               jitter, count, total / count, (100 * (total % count)) / count, worst);
      if (!jitter) begin
        $display("FIGURE fill_cycles %0d", (total + count / 2) / count);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    errors = 0;
    for (int i = 0; i < 4; i++) begin
      grant_history[i] = '0;
    end
    test_six_of_eight();
    test_pair_end();
    test_random();
    test_fill(6, 1'b0);
    test_fill(6, 1'b1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
