// ============================================================================
// sched_tb.sv  Return scheduler unit testbench
// ============================================================================

`timescale 1ns/1ps

module sched_tb;

  localparam int SETTLE_BOUND = 24;
  localparam int HOLD_CYCLES  = 96;
  localparam int PATTERNS     = 300;
  localparam int WAIT_BOUND   = 1024;

  logic         clk = 1'b0;
  logic         rst_sync_n;
  logic [127:0] avail;
  logic [7:0]   chan_flush;
  logic [7:0]   req_sent;
  logic [23:0]  req_sent_slice;
  logic [7:0]   req_sent_win;
  logic [7:0]   idle_valid;
  logic [23:0]  idle_slice;
  logic [7:0]   idle_win;
  logic [15:0]  win_release;
  logic [7:0]   first_valid;
  logic [7:0]   first_win;
  logic [15:0]  first_pages;
  logic [7:0]   arrive_valid;
  logic [7:0]   arrive_win;
  logic [7:0]   grant;
  logic [23:0]  grant_slice;
  logic [7:0]   grant_win;

  // The second scheduler sees the same inputs plus pages of windows that
  // stay closed, which must change none of its grants.
  logic [127:0] avail_extra;
  logic [7:0]   extra_sent;
  logic [23:0]  extra_slice;
  logic [7:0]   shadow_sent;
  logic [23:0]  shadow_slice;
  logic [7:0]   shadow_win;
  logic [7:0]   shadow_grant;
  logic [23:0]  shadow_grant_slice;
  logic [7:0]   shadow_grant_win;

  always #0.5 clk = ~clk;

  top_rsp_sched #(
    .NUM_SLICES (8)
  ) dut (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .flash_rsp_avail       (avail),
    .chan_flush_next       (chan_flush),
    .req_sent              (req_sent),
    .req_sent_slice        (req_sent_slice),
    .req_sent_win          (req_sent_win),
    .idle_valid            (idle_valid),
    .idle_slice            (idle_slice),
    .idle_win              (idle_win),
    .win_release           (win_release),
    .first_valid           (first_valid),
    .first_win             (first_win),
    .first_pages           (first_pages),
    .arrive_valid          (arrive_valid),
    .arrive_win            (arrive_win),
    .flash_rsp_grant       (grant),
    .flash_rsp_grant_slice (grant_slice),
    .flash_rsp_grant_win   (grant_win)
  );

  always_comb begin
    shadow_sent  = req_sent | extra_sent;
    shadow_slice = req_sent_slice;
    shadow_win   = req_sent_win;
    for (int c = 0; c < 8; c++) begin
      if (extra_sent[c] && !req_sent[c]) begin
        shadow_slice[3*c +: 3] = extra_slice[3*c +: 3];
        shadow_win[c]          = 1'b1;
      end
    end
  end

  top_rsp_sched #(
    .NUM_SLICES (8)
  ) dut_shadow (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .flash_rsp_avail       (avail | avail_extra),
    .chan_flush_next       (chan_flush),
    .req_sent              (shadow_sent),
    .req_sent_slice        (shadow_slice),
    .req_sent_win          (shadow_win),
    .idle_valid            (idle_valid),
    .idle_slice            (idle_slice),
    .idle_win              (idle_win),
    .win_release           (win_release),
    .first_valid           (first_valid),
    .first_win             (first_win),
    .first_pages           (first_pages),
    .arrive_valid          (arrive_valid),
    .arrive_win            (arrive_win),
    .flash_rsp_grant       (shadow_grant),
    .flash_rsp_grant_slice (shadow_grant_slice),
    .flash_rsp_grant_win   (shadow_grant_win)
  );

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  // Beats owed per channel, slice and window, and the top's window state:
  // open from reset and from the cycle after a win_release input, closed in
  // the cycle after the arrival that brings its count to zero.
  int           owed [8][8][2];
  int           added_at [8][8][2];
  bit           owed_emptied;
  int           to_arrive [8][2];
  int           to_arrive_seen [8][2];
  bit           open_now [8][2];
  bit           open_hist [8][2][8];
  logic [127:0] avail_history [3];
  logic [7:0]   flush_history [2];
  logic [63:0]  grant_history [4];
  int           errors;
  int           now;
  int           grants_now;
  logic [63:0]  granted_now;
  logic [7:0]   window_now;
  bit           random_idle;
  bit           track_arrivals;
  bit           shadow_compare;
  int           shadow_cycles;
  int           idle_percent;
  int           grants_of [8][2];
  int           first_grant [8][2];
  int           arrivals_of [8][2];
  int           answered_of [8][2];
  int           tail_idles;

  // Answers of a grant in cycle g: an arrival at the scheduler in g + 3, or
  // an idle report in g + 4. Indexed by cycle modulo 8.
  bit           arrive_pipe [8][8];
  logic         arrive_pipe_win [8][8];
  bit           idle_pipe [8][8];
  int           idle_pipe_slice [8][8];
  logic         idle_pipe_win [8][8];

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

  function automatic bit grantable(input logic [127:0] avail_value, input int c, input int s, input int w);
    return avail_value[16*c + 2*s + w] && owed[c][s][w] > 0 && open_now[s][w];
  endfunction

  function automatic logic [63:0] eligible_set(input logic [127:0] avail_value, input logic [7:0] flush_value);
    logic [63:0] graph;
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 8; s++) begin
        graph[8*c + s] = !flush_value[c] && (grantable(avail_value, c, s, 0) || grantable(avail_value, c, s, 1));
      end
    end
    return graph;
  endfunction

  function automatic bit was_open(input int s, input int w);
    return open_hist[s][w][(now - 1) % 8] || open_hist[s][w][(now - 2) % 8];
  endfunction

  // --------------------------------------------------------------------------
  // Grant checks and answers
  // --------------------------------------------------------------------------

  // Inputs change just after the falling edge, and outputs are read on it.
  // A grant seen here was decided from the avail of three edges before and
  // the flush of two edges before, which the scheduler takes a cycle ahead
  // on chan_flush_next. The window events on the inputs now are
  // those of the cycle before, and take effect in this cycle.
  always @(negedge clk) begin
    logic [7:0] slices_seen;
    int         slice;
    int         window;
    int         slot;

    now++;
    slot        = now % 8;
    slices_seen = '0;
    grants_now  = 0;
    granted_now = '0;
    window_now  = '0;

    if (rst_sync_n) begin
      // The grant seen now was picked before this cycle's arrivals counted.
      to_arrive_seen = to_arrive;
      for (int s = 0; s < 8; s++) begin
        if (first_valid[s]) begin
          to_arrive[s][first_win[s]] = 256 * (int'(first_pages[2*s +: 2]) + 1);
        end
        if (arrive_valid[s]) begin
          to_arrive[s][arrive_win[s]]--;
          arrivals_of[s][arrive_win[s]]++;
          if (to_arrive[s][arrive_win[s]] == 0) begin
            open_now[s][arrive_win[s]] = 1'b0;
          end
        end
        for (int w = 0; w < 2; w++) begin
          if (win_release[2*s + w]) begin
            open_now[s][w] = 1'b1;
          end
          open_hist[s][w][slot] = open_now[s][w];
        end
      end

      for (int c = 0; c < 8; c++) begin
        if (!grant[c] && (grant_slice[3*c +: 3] != 3'd0 || grant_win[c] != 1'b0)) begin
          $display("BENCH FAIL channel %0d names slice %0d window %0d without a grant at %0t", c, grant_slice[3*c +: 3], grant_win[c], $time);
          errors++;
        end
        if (grant[c]) begin
          slice  = int'(grant_slice[3*c +: 3]);
          window = int'(grant_win[c]);
          grants_now++;
          granted_now[8*c + slice] = 1'b1;
          window_now[c]            = 1'(window);
          grants_of[slice][window]++;
          if (first_grant[slice][window] < 0) begin
            first_grant[slice][window] = now;
          end
          if (slices_seen[slice]) begin
            $display("BENCH FAIL slice %0d granted twice at %0t", slice, $time);
            errors++;
          end
          slices_seen[slice] = 1'b1;
          if (!avail_history[1][16*c + 2*slice + window] || flush_history[0][c]) begin
            $display("BENCH FAIL grant c%0d s%0d w%0d not eligible at %0t", c, slice, window, $time);
            errors++;
          end
          if (!was_open(slice, window)) begin
            $display("BENCH FAIL grant c%0d s%0d w%0d for a closed window at %0t", c, slice, window, $time);
            errors++;
          end
          // both windows ready on the pair: fewer beats to arrive, window 0 on a tie
          if (owed[c][slice][0] > 3 && owed[c][slice][1] > 3 && now - added_at[c][slice][0] > 2 && now - added_at[c][slice][1] > 2 &&
              was_open(slice, 0) && was_open(slice, 1) &&
              avail_history[1][16*c + 2*slice] && avail_history[1][16*c + 2*slice + 1] &&
              avail_history[2][16*c + 2*slice] && avail_history[2][16*c + 2*slice + 1] &&
              (to_arrive_seen[slice][0] - to_arrive_seen[slice][1] > 4 || to_arrive_seen[slice][1] - to_arrive_seen[slice][0] > 4 ||
               to_arrive_seen[slice][0] == to_arrive_seen[slice][1])) begin
            if (window != ((to_arrive_seen[slice][1] < to_arrive_seen[slice][0]) ? 1 : 0)) begin
              $display("BENCH FAIL grant c%0d s%0d names window %0d with %0d and %0d beats to arrive at %0t",
                       c, slice, window, to_arrive_seen[slice][0], to_arrive_seen[slice][1], $time);
              errors++;
            end
          end
          owed[c][slice][window]--;
          if (owed[c][slice][window] == 0) begin
            owed_emptied = 1'b1;
          end
          if (owed[c][slice][window] < 0) begin
            $display("BENCH FAIL grant c%0d s%0d w%0d beyond the beats owed at %0t", c, slice, window, $time);
            errors++;
          end

          // answer: idle, or a beat that arrives three cycles on
          if (track_arrivals && tail_idles > 0 && answered_of[slice][window] == to_arrive[slice][window] + arrivals_of[slice][window] - 1) begin
            tail_idles--;
            idle_pipe[(now + 4) % 8][c]       = 1'b1;
            idle_pipe_slice[(now + 4) % 8][c] = slice;
            idle_pipe_win[(now + 4) % 8][c]   = 1'(window);
          end else if ((random_idle || track_arrivals) && $urandom_range(0, 99) < idle_percent) begin
            idle_pipe[(now + 4) % 8][c]       = 1'b1;
            idle_pipe_slice[(now + 4) % 8][c] = slice;
            idle_pipe_win[(now + 4) % 8][c]   = 1'(window);
          end else if (track_arrivals) begin
            arrive_pipe[(now + 3) % 8][slice]     = 1'b1;
            arrive_pipe_win[(now + 3) % 8][slice] = 1'(window);
            answered_of[slice][window]++;
          end
        end
      end

      if (shadow_compare) begin
        shadow_cycles++;
        if (shadow_grant !== grant || shadow_grant_slice !== grant_slice || shadow_grant_win !== grant_win) begin
          $display("BENCH FAIL grants differ with pages of closed windows owed at %0t: %b/%h/%b against %b/%h/%b",
                   $time, shadow_grant, shadow_grant_slice, shadow_grant_win, grant, grant_slice, grant_win);
          errors++;
        end
      end
    end

    grant_history[3] = grant_history[2];
    grant_history[2] = grant_history[1];
    grant_history[1] = grant_history[0];
    grant_history[0] = granted_now;
    flush_history[1] = flush_history[0];
    flush_history[0] = chan_flush;
    avail_history[2] = avail_history[1];
    avail_history[1] = avail_history[0];
    avail_history[0] = avail;

    // reactive inputs of this cycle
    idle_valid   = '0;
    idle_slice   = '0;
    idle_win     = '0;
    arrive_valid = '0;
    arrive_win   = '0;
    for (int c = 0; c < 8; c++) begin
      if (idle_pipe[slot][c]) begin
        idle_valid[c]        = 1'b1;
        idle_slice[3*c +: 3] = 3'(idle_pipe_slice[slot][c]);
        idle_win[c]          = idle_pipe_win[slot][c];
        owed[c][idle_pipe_slice[slot][c]][idle_pipe_win[slot][c]]++;
        idle_pipe[slot][c]   = 1'b0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (arrive_pipe[slot][s]) begin
        arrive_valid[s]       = 1'b1;
        arrive_win[s]         = arrive_pipe_win[slot][s];
        arrive_pipe[slot][s]  = 1'b0;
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
    req_sent_win   = '0;
    extra_sent     = '0;
    extra_slice    = '0;
    win_release    = '0;
    first_valid    = '0;
    first_win      = '0;
    first_pages    = '0;
  endtask

  task automatic reset_dut();
    rst_sync_n     = 1'b0;
    avail          = '0;
    avail_extra    = '0;
    chan_flush     = '0;
    flush_history  = '{default: '0};
    random_idle    = 1'b0;
    track_arrivals = 1'b0;
    shadow_compare = 1'b0;
    idle_percent   = 10;
    tail_idles     = 0;
    for (int s = 0; s < 8; s++) begin
      for (int w = 0; w < 2; w++) begin
        to_arrive[s][w]   = 0;
        open_now[s][w]    = 1'b1;
        grants_of[s][w]   = 0;
        first_grant[s][w] = -1;
        arrivals_of[s][w] = 0;
        answered_of[s][w] = 0;
        for (int i = 0; i < 8; i++) begin
          open_hist[s][w][i] = 1'b1;
        end
        for (int c = 0; c < 8; c++) begin
          owed[c][s][w]     = 0;
          added_at[c][s][w] = 0;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 8; c++) begin
        idle_pipe[i][c]   = 1'b0;
        arrive_pipe[i][c] = 1'b0;
      end
    end
    repeat (4) next_cycle();
    rst_sync_n = 1'b1;
    next_cycle();
  endtask

  // One request per channel and cycle, as top_chan sends them.
  task automatic send_pages(input logic [63:0] pairs, input int pages, input int window = 0);
    for (int round = 0; round < pages; round++) begin
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 8; c++) begin
          if (pairs[8*c + s]) begin
            req_sent[c]              = 1'b1;
            req_sent_slice[3*c +: 3] = 3'(s);
            req_sent_win[c]          = 1'(window);
            owed[c][s][window]       += 256;
            added_at[c][s][window]   = now;
          end
        end
        next_cycle();
      end
    end
  endtask

  task automatic send_page(input int c, input int s, input int w);
    req_sent[c]              = 1'b1;
    req_sent_slice[3*c +: 3] = 3'(s);
    req_sent_win[c]          = 1'(w);
    owed[c][s][w]            += 256;
    added_at[c][s][w]        = now;
    next_cycle();
  endtask

  task automatic load_count(input int s, input int w, input int pages);
    first_valid[s]         = 1'b1;
    first_win[s]           = 1'(w);
    first_pages[2*s +: 2]  = 2'(pages - 1);
    next_cycle();
  endtask

  function automatic logic [63:0] pair_bit(input int c, input int s);
    return 64'd1 << (8*c + s);
  endfunction

  function automatic logic [127:0] avail_bit(input int c, input int s, input int w);
    return 128'd1 << (16*c + 2*s + w);
  endfunction

  // Ready bits of window w for every pair in the set
  function automatic logic [127:0] avail_of(input logic [63:0] pairs, input int w = 0);
    logic [127:0] value;
    value = '0;
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 8; s++) begin
        if (pairs[8*c + s]) begin
          value |= avail_bit(c, s, w);
        end
      end
    end
    return value;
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

  // Close window w of every slice in the mask: load a one-page count and
  // bring it to zero with arrivals that answer no grant of this test.
  task automatic close_windows(input logic [7:0] slices, input int w);
    for (int s = 0; s < 8; s++) begin
      if (slices[s]) begin
        first_valid[s]        = 1'b1;
        first_win[s]          = 1'(w);
        first_pages[2*s +: 2] = 2'd0;
      end
    end
    next_cycle();
    for (int i = 0; i < 256; i++) begin
      for (int s = 0; s < 8; s++) begin
        if (slices[s]) begin
          arrive_pipe[(now + 1) % 8][s]     = 1'b1;
          arrive_pipe_win[(now + 1) % 8][s] = 1'(w);
        end
      end
      next_cycle();
    end
    repeat (4) next_cycle();
    for (int s = 0; s < 8; s++) begin
      arrivals_of[s][w] = 0;
      answered_of[s][w] = 0;
      if (slices[s] && open_now[s][w]) begin
        $display("BENCH FAIL close_windows: model left slice %0d window %0d open", s, w);
        errors++;
      end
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
    send_pages(sustained_set(), 1, 0);
    send_pages(sustained_set(), 1, 1);
    avail = avail_of(greedy);
    wait_grants(6, 32, cycles);
    if (grants_now != 6) begin
      $display("BENCH FAIL six_of_eight: greedy state not reached (%0d grants)", grants_now);
      errors++;
    end
    avail = avail_of(sustained_set());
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
    send_pages(sustained_set() & ~pair_bit(0, 0), 1, 0);
    send_pages(sustained_set() & ~pair_bit(0, 0), 1, 1);
    send_pages(pair_bit(0, 0), 1);
    avail = avail_of(diagonal);
    wait_grants(8, 32, cycles);
    avail = avail_of(sustained_set());
    cycles       = 0;
    short_cycles = 0;
    lost         = 0;
    while (owed[0][0][0] > 0 && cycles < 400) begin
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
    if (owed[0][0][0] != 0 || grants_now != 8 || short_cycles > 8) begin
      $display("BENCH FAIL pair_end: %0d short cycles, %0d grants at the end", short_cycles, grants_now);
      errors++;
    end
    $display("pair_end: perfect again after %0d cycles with fewer than 8 grants, %0d grant slots lost", short_cycles, lost);
  endtask

  // --------------------------------------------------------------------------
  // Directed case: a pair whose windows each owe few beats is kept
  // --------------------------------------------------------------------------

  // Slice 1 is matched to channel 0 with about a dozen beats owed in each
  // window there, more than 16 together. Slice 2 then wants channel 0 only,
  // and slice 1 could move to channel 1. Each window owes fewer than 16, so
  // the pair must be granted to its end before slice 2 gets the channel.
  // The pair stays eligible throughout, since a pair whose ready bits fall
  // is dropped.
  task automatic test_pair_soon();
    int limit;
    int kept;
    int rise;
    reset_dut();
    send_page(0, 1, 0);
    send_page(0, 1, 1);
    avail = avail_bit(0, 1, 0);
    limit = now + 400;
    while (owed[0][1][0] > 12 && now < limit) begin
      next_cycle();
    end
    avail = avail_bit(0, 1, 1);
    limit = now + 400;
    while (owed[0][1][1] > 13 && now < limit) begin
      next_cycle();
    end
    req_sent[1]                = 1'b1;
    req_sent_slice[3*1 +: 3]   = 3'd1;
    owed[1][1][0]              += 256;
    req_sent[0]                = 1'b1;
    req_sent_slice[3*0 +: 3]   = 3'd2;
    owed[0][2][0]              += 256;
    avail = avail_bit(0, 1, 0) | avail_bit(0, 1, 1) | avail_bit(1, 1, 0) | avail_bit(0, 2, 0);
    rise  = now;
    if (owed[0][1][0] < 8 || owed[0][1][1] < 8 || owed[0][1][0] > 15 || owed[0][1][1] > 15) begin
      $display("BENCH FAIL pair_soon: set-up left %0d and %0d beats owed", owed[0][1][0], owed[0][1][1]);
      errors++;
    end
    kept  = 0;
    limit = now + 100;
    while (owed[0][1][0] + owed[0][1][1] > 0 && now < limit) begin
      next_cycle();
      if (now - rise >= 2) begin
        if (!granted_now[8*0 + 1]) begin
          $display("BENCH FAIL pair_soon: slice 1 not granted on channel 0 with %0d and %0d beats owed there at %0t",
                   owed[0][1][0], owed[0][1][1], $time);
          errors++;
          break;
        end
        kept++;
      end
    end
    repeat (8) next_cycle();
    $display("pair_soon: pair kept for %0d grants, slices 1 and 2 on channels 1 and 0 afterwards: %0d", kept,
             granted_now[8*1 + 1] && granted_now[8*0 + 2]);
    if (!(granted_now[8*1 + 1] && granted_now[8*0 + 2])) begin
      $display("BENCH FAIL pair_soon: no perfect pairing after the pair ended");
      errors++;
    end
  endtask

  // Slice 3 owes about 100 beats in each window on channel 4, more than 128
  // together, and a whole page of window 0 on channel 2. With the slice and
  // both channels free, the search takes the pair in which one window owes
  // 128 beats or more.
  task automatic test_pair_heavy();
    int limit;
    int channel;
    reset_dut();
    send_page(4, 3, 0);
    send_page(4, 3, 1);
    avail = avail_bit(4, 3, 0);
    limit = now + 400;
    while (owed[4][3][0] > 102 && now < limit) begin
      next_cycle();
    end
    avail = avail_bit(4, 3, 1);
    limit = now + 400;
    while (owed[4][3][1] > 102 && now < limit) begin
      next_cycle();
    end
    avail = '0;
    repeat (4) next_cycle();
    chan_flush = 8'b0001_0000;
    repeat (4) next_cycle();
    chan_flush = '0;
    send_page(2, 3, 0);
    repeat (4) next_cycle();
    if (owed[4][3][0] < 90 || owed[4][3][1] < 90 || owed[4][3][0] >= 128 || owed[4][3][1] >= 128) begin
      $display("BENCH FAIL pair_heavy: set-up left %0d and %0d beats owed", owed[4][3][0], owed[4][3][1]);
      errors++;
    end
    avail   = avail_bit(4, 3, 0) | avail_bit(4, 3, 1) | avail_bit(2, 3, 0);
    limit   = now + 20;
    channel = -1;
    while (channel < 0 && now < limit) begin
      next_cycle();
      for (int c = 0; c < 8; c++) begin
        if (granted_now[8*c + 3]) begin
          channel = c;
        end
      end
    end
    $display("pair_heavy: slice 3 first granted on channel %0d", channel);
    if (channel != 2) begin
      $display("BENCH FAIL pair_heavy: slice 3 took channel %0d, not the channel where it owes a whole page", channel);
      errors++;
    end
  endtask

  // Slice 0 owes a page of window 0 on channel 0 and pages of window 1 on
  // channels 0 and 1, and channel 1 also reports a beat of window 0 ready.
  // Window 0 owes nothing on channel 1, so it is never granted there.
  task automatic test_owed_per_window();
    int limit;
    reset_dut();
    send_page(0, 0, 0);
    send_page(0, 0, 1);
    send_page(1, 0, 1);
    avail = avail_bit(0, 0, 0) | avail_bit(0, 0, 1) | avail_bit(1, 0, 1) | avail_bit(1, 0, 0);
    limit = now + 1000;
    while (owed[0][0][0] + owed[0][0][1] + owed[1][0][1] > 0 && now < limit) begin
      next_cycle();
    end
    avail = avail_bit(1, 0, 0);
    repeat (20) next_cycle();
    $display("owed per window: %0d grants of window 0 and %0d of window 1 for slice 0", grants_of[0][0], grants_of[0][1]);
    if (grants_of[0][0] != 256 || grants_of[0][1] != 512) begin
      $display("BENCH FAIL owed per window: %0d and %0d grants", grants_of[0][0], grants_of[0][1]);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Random eligible sets against the reference maximum
  // --------------------------------------------------------------------------

  // Both windows are open with no beat to arrive, so where both can be
  // granted the grant names window 0.
  task automatic test_random();
    logic [127:0] graph;
    logic [63:0]  pairs;
    logic [63:0]  top_up;
    int           density;
    int           expected;
    int           reached;
    int           worst;
    int           checked;
    int           settled;
    logic [63:0]  last;
    reset_dut();
    random_idle = 1'b1;
    worst       = 0;
    checked     = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      density = $urandom_range(10, 70);
      graph   = '0;
      for (int i = 0; i < 128; i++) begin
        graph[i] = ($urandom_range(0, 199) < density);
      end
      avail      = graph;
      chan_flush = ($urandom_range(0, 9) == 0) ? 8'(1 << $urandom_range(0, 7)) : 8'd0;
      for (int w = 0; w < 2; w++) begin
        top_up = '0;
        for (int c = 0; c < 8; c++) begin
          for (int s = 0; s < 8; s++) begin
            if (owed[c][s][w] == 0 && $urandom_range(0, 3) == 0) begin
              top_up |= pair_bit(c, s);
            end
          end
        end
        send_pages(top_up, 1, w);
      end
      settled = 0;
      reached = -1;
      last    = '0;
      for (int cycle = 16; cycle < HOLD_CYCLES; cycle++) begin
        next_cycle();
        // A pair whose beats owed ran out, even for a cycle before an idle
        // answer gave one back, has stopped being eligible.
        pairs = eligible_set(avail_history[2], flush_history[1]);
        if (pairs != last || owed_emptied) begin
          settled = 0;
          reached = -1;
        end
        last         = pairs;
        owed_emptied = 1'b0;
        expected     = max_matching(pairs);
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
  // Window priority and arrival count
  // --------------------------------------------------------------------------

  // Slice 2 has one page of each window on channel 2, window 0 awaiting two
  // pages and window 1 one page, so window 1 goes first. Slice 4 awaits one
  // page in each window, a tie, so window 0 goes first. Slice 5 awaits one
  // page on channel 5 with a fifth of its grants answered idle: the window
  // must stay open until every beat has arrived.
  task automatic test_window_priority();
    int limit;
    reset_dut();
    track_arrivals = 1'b1;
    idle_percent   = 0;
    load_count(2, 0, 2);
    load_count(2, 1, 1);
    load_count(4, 0, 1);
    load_count(4, 1, 1);
    send_page(2, 2, 0);
    send_page(2, 2, 1);
    send_page(4, 4, 1);
    send_page(4, 4, 0);
    avail = avail_bit(2, 2, 0) | avail_bit(2, 2, 1) | avail_bit(4, 4, 0) | avail_bit(4, 4, 1);
    limit = now + 700;
    while ((owed[2][2][0] > 0 || owed[4][4][1] > 0) && now < limit) begin
      next_cycle();
      if (owed[2][2][1] > 0 && grants_of[2][0] > 0) begin
        $display("BENCH FAIL priority: slice 2 granted window 0 with window 1 awaiting fewer beats");
        errors++;
        break;
      end
      if (owed[4][4][0] > 0 && grants_of[4][1] > 0) begin
        $display("BENCH FAIL priority: slice 4 granted window 1 before window 0 on a tie");
        errors++;
        break;
      end
    end
    repeat (8) next_cycle();
    if (grants_of[2][0] != 256 || grants_of[2][1] != 256 || grants_of[4][0] != 256 || grants_of[4][1] != 256) begin
      $display("BENCH FAIL priority: grants %0d %0d %0d %0d", grants_of[2][0], grants_of[2][1], grants_of[4][0], grants_of[4][1]);
      errors++;
    end
    if (open_now[2][1] || open_now[4][0] || open_now[4][1] || !open_now[2][0]) begin
      $display("BENCH FAIL priority: window state after the pages");
      errors++;
    end

    // Idle answers leave the count, so the window stays open for them. The
    // grants of the last beat are answered idle four times, after all the
    // other beats have arrived.
    idle_percent = 20;
    tail_idles   = 4;
    load_count(5, 0, 1);
    send_page(5, 5, 0);
    avail = avail_bit(5, 5, 0);
    limit = now + 1000;
    while (open_now[5][0] && now < limit) begin
      next_cycle();
    end
    repeat (8) next_cycle();
    $display("arrival count: %0d grants for 256 arrivals with a fifth answered idle", grants_of[5][0]);
    if (arrivals_of[5][0] != 256 || grants_of[5][0] <= 256 || owed[5][5][0] != 0 || tail_idles != 0) begin
      $display("BENCH FAIL arrival count: %0d arrivals, %0d grants, %0d owed", arrivals_of[5][0], grants_of[5][0], owed[5][5][0]);
      errors++;
    end
    track_arrivals = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Pages requested ahead wait for the release
  // --------------------------------------------------------------------------

  // Window 0 of slice 3 is closed, its next page is ready on channel 3 and
  // owed, and nothing else runs. No beat may be granted before the release,
  // and the first grant follows the window open by at most four cycles. A
  // pair whose ready bit falls is dropped, and it forms again and is granted
  // five cycles after the bit rises.
  task automatic test_request_ahead();
    int release_cycle;
    int rise_cycle;
    reset_dut();
    track_arrivals = 1'b1;
    idle_percent   = 0;
    close_windows(8'b0000_1000, 0);
    load_count(3, 0, 1);
    send_page(3, 3, 0);
    avail = avail_bit(3, 3, 0);
    repeat (40) next_cycle();
    if (grants_of[3][0] != 0) begin
      $display("BENCH FAIL request ahead: %0d grants before the release", grants_of[3][0]);
      errors++;
    end
    win_release[6] = 1'b1;
    release_cycle  = now;
    repeat (12) next_cycle();
    $display("request ahead: first grant %0d cycles after the release reached the scheduler", first_grant[3][0] - release_cycle);
    if (first_grant[3][0] < 0 || first_grant[3][0] - (release_cycle + 1) > 4) begin
      $display("BENCH FAIL request ahead: first grant in cycle %0d, window open in cycle %0d", first_grant[3][0], release_cycle + 1);
      errors++;
    end

    avail = '0;
    repeat (6) next_cycle();
    avail      = avail_bit(3, 3, 0);
    rise_cycle = now;
    begin
      int grants_before;
      grants_before = grants_of[3][0];
      repeat (7) begin
        next_cycle();
        if (grants_of[3][0] != grants_before && now - rise_cycle != 6) begin
          $display("BENCH FAIL request ahead: grant %0d cycles after flash_rsp_avail rose", now - rise_cycle);
          errors++;
          break;
        end
        if (grants_of[3][0] != grants_before) begin
          break;
        end
      end
      if (grants_of[3][0] == grants_before) begin
        $display("BENCH FAIL request ahead: no grant 7 cycles after flash_rsp_avail rose");
        errors++;
      end
    end
    repeat (300) next_cycle();
    if (arrivals_of[3][0] != 256 || open_now[3][0]) begin
      $display("BENCH FAIL request ahead: %0d arrivals", arrivals_of[3][0]);
      errors++;
    end
    track_arrivals = 1'b0;
  endtask

  // Every slice's window 0 is closed with its next page ready on channel s,
  // and all eight releases reach the scheduler in one cycle. Several pairs
  // form in one cycle, so each first grant follows the open by at most four.
  task automatic test_open_together();
    int release_cycle;
    int worst;
    logic [63:0] diagonal;
    reset_dut();
    track_arrivals = 1'b1;
    idle_percent   = 0;
    close_windows(8'hFF, 0);
    diagonal = '0;
    for (int s = 0; s < 8; s++) begin
      first_valid[s]        = 1'b1;
      first_pages[2*s +: 2] = 2'd0;
      diagonal |= pair_bit(s, s);
    end
    next_cycle();
    send_pages(diagonal, 1);
    avail = avail_of(diagonal);
    repeat (20) next_cycle();
    win_release   = 16'h5555;
    release_cycle = now;
    repeat (12) next_cycle();
    worst = 0;
    for (int s = 0; s < 8; s++) begin
      if (first_grant[s][0] < 0 || first_grant[s][0] - (release_cycle + 1) > 4) begin
        $display("BENCH FAIL open together: slice %0d first grant in cycle %0d, window open in cycle %0d", s, first_grant[s][0], release_cycle + 1);
        errors++;
      end else if (first_grant[s][0] - (release_cycle + 1) > worst) begin
        worst = first_grant[s][0] - (release_cycle + 1);
      end
    end
    $display("open together: eight first grants at most %0d cycles after the windows opened", worst);
    repeat (300) next_cycle();
    track_arrivals = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Pages of closed windows change no grant
  // --------------------------------------------------------------------------

  // Both schedulers run the sustained set on window 0 with page ends, avail
  // dropouts and idle answers. The second also owes a page of window 1,
  // ready, on each of those pairs from the second round on, with window 1
  // closed. Its grants must match the first's in every cycle. A window owes
  // at most one page on a channel, so a pair gets its next page of window 0
  // only once the last is granted.
  task automatic test_closed_pages();
    logic [63:0] pairs;
    reset_dut();
    close_windows(8'hFF, 1);
    pairs = sustained_set();
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        if (pairs[8*c + s]) begin
          avail_extra |= avail_bit(c, s, 1);
        end
      end
    end
    shadow_compare = 1'b1;
    random_idle    = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 8 && round == 1; s++) begin
        for (int c = 0; c < 8; c++) begin
          if (pairs[8*c + s]) begin
            extra_sent[c]         = 1'b1;
            extra_slice[3*c +: 3] = 3'(s);
          end
        end
        next_cycle();
      end
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 8; c++) begin
          if (pairs[8*c + s] && owed[c][s][0] == 0 && (round == 0 || $urandom_range(0, 1) == 0)) begin
            req_sent[c]              = 1'b1;
            req_sent_slice[3*c +: 3] = 3'(s);
            owed[c][s][0]            += 256;
          end
        end
        next_cycle();
      end
      for (int i = 0; i < 500; i++) begin
        avail = avail_of(pairs);
        if (i % 40 < 3) begin
          avail &= ~avail_of(pair_bit($urandom_range(0, 7), $urandom_range(0, 7)));
        end
        next_cycle();
      end
    end
    shadow_compare = 1'b0;
    random_idle    = 1'b0;
    $display("closed pages: grants compared in %0d cycles", shadow_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Slices sharing a channel
  // --------------------------------------------------------------------------

  // Every slice in the mask streams commands of PAGES pages whose first page
  // maps to channel c, alternating windows. A window's next command is
  // requested ahead 12 cycles after its fill completes, its pages are ready
  // 8 cycles after their request, and the core's read and release bring the
  // window open again 276 cycles after the fill. Fills are counted over the
  // last MEASURE cycles, and the wait is the longest run of cycles in which
  // a slice has a beat it could be granted and gets none. A hand-over is
  // short when the slice before held the channel for fewer than 4 cycles
  // and still owes 16 beats or more there.
  task automatic stream_channel(input int c, input logic [7:0] slices, input int pages, input int warm, input int measure,
                                output int fills [8], output int worst_wait, output int handovers, output int short);
    int  ready_at [8][8][2];
    int  request_at [8][2];
    int  release_at [8][2];
    int  sending [8][2];
    bit  filling [8][2];
    int  waited [8];
    bit  first_used [8];
    bit  eligible_now;
    int  start;
    int  pick;
    int  channel;
    int  holder [2];
    int  held [2];
    reset_dut();
    track_arrivals = 1'b1;
    idle_percent   = 0;
    worst_wait     = 0;
    handovers      = 0;
    short          = 0;
    holder         = '{-1, -1};
    held           = '{0, 0};
    for (int s = 0; s < 8; s++) begin
      fills[s]  = 0;
      waited[s] = 0;
      for (int w = 0; w < 2; w++) begin
        request_at[s][w] = slices[s] ? w : -1;
        release_at[s][w] = -1;
        sending[s][w]    = 0;
        filling[s][w]    = 1'b0;
        for (int k = 0; k < 8; k++) begin
          ready_at[k][s][w] = 0;
        end
      end
    end
    start = now;
    while (now - start < warm + measure) begin

      // requests, one a channel and one first page a slice each cycle
      for (int s = 0; s < 8; s++) begin
        first_used[s] = 1'b0;
        for (int w = 0; w < 2; w++) begin
          if (request_at[s][w] >= 0 && now - start >= request_at[s][w]) begin
            request_at[s][w] = -1;
            sending[s][w]    = pages;
          end
        end
      end
      for (int k = 0; k < pages; k++) begin
        channel = (c + k) % 8;
        pick    = -1;
        for (int i = 0; i < 16 && pick < 0; i++) begin
          if (sending[((now + i) % 16) / 2][(now + i) % 2] == pages - k &&
              (k > 0 || !first_used[((now + i) % 16) / 2])) begin
            pick = (now + i) % 16;
          end
        end
        if (pick >= 0) begin
          req_sent[channel]              = 1'b1;
          req_sent_slice[3*channel +: 3] = 3'(pick / 2);
          req_sent_win[channel]          = 1'(pick % 2);
          owed[channel][pick / 2][pick % 2]    += 256;
          added_at[channel][pick / 2][pick % 2] = now;
          ready_at[channel][pick / 2][pick % 2] = now + 8;
          sending[pick / 2][pick % 2]--;
          if (k == 0) begin
            first_used[pick / 2]          = 1'b1;
            first_valid[pick / 2]         = 1'b1;
            first_win[pick / 2]           = 1'(pick % 2);
            first_pages[2*(pick / 2) +: 2] = 2'(pages - 1);
            filling[pick / 2][pick % 2]   = 1'b1;
          end
        end
      end

      // releases and ready pages
      for (int s = 0; s < 8; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (release_at[s][w] >= 0 && now - start >= release_at[s][w]) begin
            release_at[s][w]  = -1;
            win_release[2*s + w] = 1'b1;
          end
        end
      end
      avail = '0;
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 8; s++) begin
          for (int w = 0; w < 2; w++) begin
            avail[16*k + 2*s + w] = owed[k][s][w] > 0 && now >= ready_at[k][s][w];
          end
        end
      end

      next_cycle();

      // hand-overs on the shared channels
      for (int k = 0; k < pages; k++) begin
        channel = (c + k) % 8;
        if (grant[channel] && int'(grant_slice[3*channel +: 3]) != holder[k]) begin
          if (holder[k] >= 0 && now - start > warm) begin
            handovers++;
            short += (held[k] < 4 && owed[channel][holder[k]][0] + owed[channel][holder[k]][1] >= 16);
          end
          holder[k] = int'(grant_slice[3*channel +: 3]);
          held[k]   = 0;
        end
        held[k] += grant[channel];
      end

      // fills that completed, and waits
      for (int s = 0; s < 8; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (filling[s][w] && to_arrive[s][w] == 0) begin
            filling[s][w]    = 1'b0;
            request_at[s][w] = now - start + 12;
            release_at[s][w] = now - start + 276;
            if (now - start > warm) begin
              fills[s]++;
            end
          end
        end
        eligible_now = 1'b0;
        for (int k = 0; k < 8; k++) begin
          for (int w = 0; w < 2; w++) begin
            if (open_now[s][w] && owed[k][s][w] > 0 && avail_history[2][16*k + 2*s + w]) begin
              eligible_now = 1'b1;
            end
          end
        end
        if ((granted_now >> s) & 64'h0101_0101_0101_0101) begin
          waited[s] = 0;
        end else if (eligible_now) begin
          waited[s]++;
          if (waited[s] > worst_wait && now - start > warm) begin
            worst_wait = waited[s];
          end
        end else begin
          waited[s] = 0;
        end
      end
    end
    avail          = '0;
    track_arrivals = 1'b0;
    repeat (8) next_cycle();
  endtask

  // Each slice completes at least half the mean number of fills, waits no
  // longer than the bound, and few hand-overs are short.
  task automatic test_shared_channel(input string name, input int c, input logic [7:0] slices, input int pages,
                                     input int measure);
    int    fills [8];
    int    worst_wait;
    int    handovers;
    int    short;
    int    total;
    int    fewest;
    string text;
    stream_channel(c, slices, pages, 4000, measure, fills, worst_wait, handovers, short);
    total  = 0;
    fewest = measure;
    text   = "";
    for (int s = 0; s < 8; s++) begin
      if (slices[s]) begin
        total += fills[s];
        text   = {text, $sformatf(" %0d", fills[s])};
        if (fills[s] < fewest) begin
          fewest = fills[s];
        end
      end
    end
    $display("%s: fills per slice%s in %0d cycles, longest wait %0d cycles, %0d hand-overs, %0d short",
             name, text, measure, worst_wait, handovers, short);
    if (2 * fewest * $countones(slices) < total || total == 0) begin
      $display("BENCH FAIL %s: a slice completed %0d fills of %0d", name, fewest, total);
      errors++;
    end
    if (worst_wait > WAIT_BOUND) begin
      $display("BENCH FAIL %s: a slice waited %0d cycles, bound %0d", name, worst_wait, WAIT_BOUND);
      errors++;
    end
    if (4 * short > handovers) begin
      $display("BENCH FAIL %s: %0d of %0d hand-overs after fewer than 4 cycles", name, short, handovers);
      errors++;
    end
  endtask

  // Slice b is granted part of its page on channel c, whose ready bit then
  // falls for pause cycles, or is cleared from the channel by a flush. Slice
  // a then owes 256 beats there and slice b fewer than 128, and the channel
  // must take slice a first, also when b's bit rises up to two cycles later.
  task automatic channel_choice(input int c, input int a, input int b, input int left, input int pause, input int lag,
                                input bit flush, output int first);
    int limit;
    reset_dut();
    send_page(c, b, 0);
    avail = avail_bit(c, b, 0);
    limit = now + 400;
    while (owed[c][b][0] > left && now < limit) begin
      next_cycle();
    end
    avail = '0;
    repeat (4) next_cycle();
    if (flush) begin
      chan_flush[c] = 1'b1;
      repeat (4) next_cycle();
      chan_flush[c] = 1'b0;
    end
    send_page(c, a, 0);
    repeat (pause) next_cycle();
    avail = avail_bit(c, a, 0);
    if (lag == 0) begin
      avail |= avail_bit(c, b, 0);
    end
    first = -1;
    for (int i = 0; i < 12 && first < 0; i++) begin
      next_cycle();
      if (i + 1 == lag) begin
        avail |= avail_bit(c, b, 0);
      end
      if (grant[c]) begin
        first = int'(grant_slice[3*c +: 3]);
      end
    end
  endtask

  task automatic test_pause_choice();
    int c;
    int a;
    int b;
    int first;
    int wrong;
    wrong = 0;
    for (int trial = 0; trial < 48; trial++) begin
      c = $urandom_range(0, 7);
      a = (c + $urandom_range(1, 7)) % 8;
      b = (a + $urandom_range(1, 7)) % 8;
      channel_choice(c, a, b, 256 - $urandom_range(129, 240), (trial == 0) ? 2000 : $urandom_range(40, 200),
                     trial % 3, 1'b0, first);
      if (first != a) begin
        wrong++;
        if (wrong <= 3) begin
          $display("BENCH FAIL pause choice: channel %0d first granted to slice %0d, not slice %0d", c, first, a);
          errors++;
        end
      end
    end
    $display("pause choice: %0d of 48 first grants to the slice that owes more", 48 - wrong);
  endtask

  task automatic test_free_choice();
    int c;
    int a;
    int b;
    int ka;
    int kb;
    int first;
    int wrong;
    wrong = 0;
    for (int trial = 0; trial < 72; trial++) begin
      c  = $urandom_range(0, 7);
      ka = $urandom_range(2, 7);
      kb = $urandom_range(1, ka - 1);
      a  = (c + ka) % 8;
      b  = (c + kb) % 8;
      channel_choice(c, a, b, $urandom_range(16, 127), 20, 0, 1'b1, first);
      if (first != a) begin
        wrong++;
        if (wrong <= 3) begin
          $display("BENCH FAIL free choice: channel %0d first granted to slice %0d, not slice %0d", c, first, a);
          errors++;
        end
      end
    end
    $display("free choice: %0d of 72 first grants to the slice that owes more", 72 - wrong);
  endtask

  // Every slice owes pages of both windows on channel c, and a window that
  // owes nothing there is given its next page at once, so the matched pair
  // never ends. Every slice must still be granted within the wait bound.
  task automatic test_wait_bound(input int c);
    int  waited [8];
    int  worst;
    int  served;
    bit  eligible_now;
    int  pick;
    reset_dut();
    worst = 0;
    for (int s = 0; s < 8; s++) begin
      waited[s] = 0;
    end
    for (int cycle = 0; cycle < 30000; cycle++) begin
      pick = -1;
      for (int i = 0; i < 16 && pick < 0; i++) begin
        if (owed[c][((cycle + i) % 16) / 2][(cycle + i) % 2] == 0) begin
          pick = (cycle + i) % 16;
        end
      end
      if (pick >= 0) begin
        req_sent[c]              = 1'b1;
        req_sent_slice[3*c +: 3] = 3'(pick / 2);
        req_sent_win[c]          = 1'(pick % 2);
        owed[c][pick / 2][pick % 2]    += 256;
        added_at[c][pick / 2][pick % 2] = now;
      end
      avail = '0;
      for (int s = 0; s < 8; s++) begin
        for (int w = 0; w < 2; w++) begin
          avail[16*c + 2*s + w] = owed[c][s][w] > 0;
        end
      end
      next_cycle();
      for (int s = 0; s < 8; s++) begin
        eligible_now = avail_history[2][16*c + 2*s] || avail_history[2][16*c + 2*s + 1];
        if (granted_now[8*c + s]) begin
          waited[s] = 0;
        end else if (eligible_now) begin
          waited[s]++;
          if (waited[s] > worst) begin
            worst = waited[s];
          end
        end
      end
    end
    served = 0;
    for (int s = 0; s < 8; s++) begin
      served += (grants_of[s][0] + grants_of[s][1] > 0);
    end
    avail = '0;
    repeat (8) next_cycle();
    $display("wait bound: %0d slices granted, longest wait %0d cycles with a pair that never ends", served, worst);
    if (served != 8 || worst > WAIT_BOUND) begin
      $display("BENCH FAIL wait bound: %0d slices granted, a slice waited %0d cycles, bound %0d", served, worst, WAIT_BOUND);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Late slices behind pairs near their end
  // --------------------------------------------------------------------------

  // Slice blocker holds channel c with pages of both windows, topped up as
  // they drain. Every other slice first drains its own pages there to
  // first_left beats of window 0 and second_left of window 1, then all
  // eight want c together. The seven light slices turn late in the same
  // cycle and take c in turn order, the victim last. A late pair is kept
  // for 64 cycles and then owes fewer than 16 beats in each window, so the
  // next late slice also waits out that tail.
  task automatic test_late_tail(input int c, input int blocker, input int victim, input int first_left,
                                input int second_left, output int victim_wait, output int worst);
    int waited [8];
    int target [2];
    int limit;
    bit eligible_now;
    reset_dut();
    target = '{first_left, second_left};
    for (int s = 0; s < 8; s++) begin
      waited[s] = 0;
      if (s != blocker) begin
        for (int w = 0; w < 2; w++) begin
          if (target[w] > 0) begin
            send_page(c, s, w);
            avail = avail_bit(c, s, w);
            limit = now + 600;
            while (owed[c][s][w] > target[w] + 1 && now < limit) begin
              next_cycle();
            end
            avail = '0;
            repeat (6) next_cycle();
          end
        end
      end
    end
    send_page(c, blocker, 0);
    send_page(c, blocker, 1);
    victim_wait = 0;
    worst       = 0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      for (int w = 0; w < 2; w++) begin
        if (owed[c][blocker][w] == 0 && !req_sent[c]) begin
          req_sent[c]              = 1'b1;
          req_sent_slice[3*c +: 3] = 3'(blocker);
          req_sent_win[c]          = 1'(w);
          owed[c][blocker][w]     += 256;
          added_at[c][blocker][w]  = now;
        end
      end
      avail = '0;
      for (int s = 0; s < 8; s++) begin
        for (int w = 0; w < 2; w++) begin
          avail[16*c + 2*s + w] = owed[c][s][w] > 0;
        end
      end
      next_cycle();
      for (int s = 0; s < 8; s++) begin
        eligible_now = avail_history[2][16*c + 2*s] || avail_history[2][16*c + 2*s + 1];
        if (granted_now[8*c + s]) begin
          waited[s] = 0;
        end else if (eligible_now) begin
          waited[s]++;
          if (waited[s] > worst) begin
            worst = waited[s];
          end
          if (s == victim && waited[s] > victim_wait) begin
            victim_wait = waited[s];
          end
        end
      end
    end
    avail = '0;
    repeat (8) next_cycle();
  endtask

  task automatic test_late_behind_tails();
    int victim_wait;
    int worst;
    test_late_tail(3, 1, 0, 79, 15, victim_wait, worst);
    $display("late tails: slice 0 waited %0d cycles behind six late pairs owing 79 and 15 beats, longest wait %0d", victim_wait, worst);
    if (victim_wait > WAIT_BOUND || worst > WAIT_BOUND) begin
      $display("BENCH FAIL late tails: a slice waited %0d cycles, bound %0d", worst, WAIT_BOUND);
      errors++;
    end
  endtask

  // Slices 2 and 3 each owe 100 beats of window 0 on channel c while
  // slice 1 holds it with pages of both windows. Both turn late together,
  // and slice 2 takes c first. Slice 3's ready bit then falls for two
  // cycles inside the 64 cycles that slice 2's pair is kept. A late slice
  // stays late until its next grant, so slice 3 must take c once the kept
  // period ends, well within 128 cycles of its bit rising again.
  task automatic test_late_gap(input int c, output int formed_at, output int gap_at, output int served_at);
    int limit;
    reset_dut();
    for (int s = 2; s < 4; s++) begin
      send_page(c, s, 0);
      avail = avail_bit(c, s, 0);
      limit = now + 600;
      while (owed[c][s][0] > 101 && now < limit) begin
        next_cycle();
      end
      avail = '0;
      repeat (6) next_cycle();
    end
    send_page(c, 1, 0);
    send_page(c, 1, 1);
    formed_at = -1;
    gap_at    = -1;
    served_at = -1;
    for (int cycle = 0; cycle < 2000 && served_at < 0; cycle++) begin
      for (int w = 0; w < 2; w++) begin
        if (owed[c][1][w] == 0 && !req_sent[c]) begin
          req_sent[c]              = 1'b1;
          req_sent_slice[3*c +: 3] = 3'd1;
          req_sent_win[c]          = 1'(w);
          owed[c][1][w]           += 256;
          added_at[c][1][w]        = now;
        end
      end
      avail = '0;
      for (int s = 1; s < 4; s++) begin
        for (int w = 0; w < 2; w++) begin
          avail[16*c + 2*s + w] = owed[c][s][w] > 0;
        end
      end
      if (formed_at >= 0 && cycle >= formed_at + 20 && cycle < formed_at + 22) begin
        avail[16*c + 6] = 1'b0;
        gap_at          = formed_at + 22;
      end
      next_cycle();
      if (formed_at < 0 && granted_now[8*c + 2]) begin
        formed_at = cycle;
      end
      if (gap_at >= 0 && granted_now[8*c + 3]) begin
        served_at = cycle;
      end
    end
    avail = '0;
    repeat (8) next_cycle();
  endtask

  task automatic test_late_after_gap();
    int formed_at;
    int gap_at;
    int served_at;
    test_late_gap(4, formed_at, gap_at, served_at);
    $display("late gap: slice 2 late pair from cycle %0d, slice 3 ready again in cycle %0d and granted in cycle %0d",
             formed_at, gap_at, served_at);
    if (formed_at < 0 || served_at < 0 || served_at - gap_at > 128) begin
      $display("BENCH FAIL late gap: slice 3 granted %0d cycles after its ready bit rose again, bound 128", served_at - gap_at);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Window fill model
  // --------------------------------------------------------------------------

  // Every slice fills four-page windows from channels s to s + 3, the back
  // end holds each page ready 8 cycles after its request (1 to 8 with
  // jitter), and the next window is requested GAP cycles after a fill ends.
  // A fill can never be shorter than 1,024 cycles. Both windows stay open
  // with no beat to arrive, so this measures the matching alone.
  task automatic test_fill(input int windows, input bit jitter);
    localparam int GAP = 16;
    int   left [8];
    int   start [8];
    int   wait_until [8];
    int   done [8];
    int   ready_at [8][8];
    int   pending [8][8];
    int   cycle;
    int   total;
    int   count;
    int   worst;
    logic [127:0] graph;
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
    cycle = 0;
    total = 0;
    count = 0;
    worst = 0;
    while (count < 8 * windows && cycle < 40000) begin
      for (int s = 0; s < 8; s++) begin
        if (left[s] == 0 && cycle >= wait_until[s]) begin
          left[s]  = 1024;
          start[s] = cycle;
          for (int p = 0; p < 4; p++) begin
            pending[(s + p) % 8][s]++;
          end
        end
      end
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < 8; i++) begin
          if (pending[c][(c + i + cycle) % 8] > 0) begin
            pending[c][(c + i + cycle) % 8]--;
            ready_at[c][(c + i + cycle) % 8] = cycle + (jitter ? $urandom_range(1, 8) : 8);
            req_sent[c]              = 1'b1;
            req_sent_slice[3*c +: 3] = 3'((c + i + cycle) % 8);
            owed[c][(c + i + cycle) % 8][0] += 256;
            break;
          end
        end
      end
      graph = '0;
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 8; s++) begin
          graph[16*c + 2*s] = owed[c][s][0] > 0 && cycle >= ready_at[c][s];
        end
      end
      avail = graph;
      next_cycle();
      cycle++;
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 8; s++) begin
          if (granted_now[8*c + s] && left[s] > 0) begin
            left[s]--;
            if (left[s] == 0) begin
              wait_until[s] = cycle + GAP;
              if (done[s] >= 0) begin
                total += cycle - start[s];
                count++;
                if (cycle - start[s] > worst) begin
                  worst = cycle - start[s];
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
    errors        = 0;
    now           = 0;
    shadow_cycles = 0;
    idle_valid    = '0;
    idle_slice    = '0;
    idle_win      = '0;
    arrive_valid  = '0;
    arrive_win    = '0;
    for (int i = 0; i < 4; i++) begin
      grant_history[i] = '0;
    end
    next_cycle();
    test_six_of_eight();
    test_pair_end();
    test_pair_soon();
    test_pair_heavy();
    test_owed_per_window();
    test_random();
    test_window_priority();
    test_request_ahead();
    test_open_together();
    test_closed_pages();
    test_fill(6, 1'b0);
    test_fill(6, 1'b1);
    test_shared_channel("eight on one channel", 6, 8'hFF, 1, 60000);
    test_shared_channel("three on one channel", 5, 8'b1100_0001, 1, 40000);
    test_shared_channel("eight on two channels", 3, 8'hFF, 2, 80000);
    test_pause_choice();
    test_free_choice();
    test_wait_bound(2);
    test_late_behind_tails();
    test_late_after_gap();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
