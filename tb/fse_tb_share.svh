// ============================================================================
// fse_tb_share.svh  Runs for slices that share a channel
// ============================================================================

  // ==========================================================================
  // Service of slices on a shared channel
  // ==========================================================================

  // Longest time a slice with a command waiting may go without a completed
  // fill, in cycles. A fair share of one channel among eight slices fills a
  // slice's one-page window every 8 x 256 = 2,048 cycles, as does a fair
  // share of two channels among eight slices with two-page windows. The
  // default allows four such spacings. +serve_gap sets the bound.
  localparam int SERVE_GAP = 8192;

  // Fraction of cycles in which every shared channel must grant a beat
  localparam real SHARE_BUSY = 0.95;

  function automatic bit slice_waiting(input int s);
    if (cmd_valid_out[s]) return 1;
    foreach (slice_cmds[s][k]) if (cmd_state[slice_cmds[s][k]] inside {CMD_QUEUED, CMD_FILLING, CMD_AHEAD}) return 1;
    return 0;
  endfunction

  // The slices in the mask stream commands of the given page count whose
  // first page maps to channel chan, alternating windows, with the queue
  // full and each window read from the cycle after it is ready. Each used
  // channel has 16 request slots, two for each slice. Fills are counted
  // over span cycles after a settling time.
  task automatic share_run(input logic [7:0] mask, input int chan, input int pages, input int span, input string name);
    int     slots_before [C];
    int     fills        [S];
    int     start_count  [S];
    int     gap          [S];
    int     gap_worst    [S];
    int     busy         [C];
    int     serve_gap;
    int     members;
    int     total;
    int     fewest;
    int     longest;
    real    mean;
    string  line;

    serve_gap = SERVE_GAP;
    void'($value$plusargs("serve_gap=%d", serve_gap));

    // Request slots
    for (int c = 0; c < C; c++) begin
      slots_before[c] = backend_slots[c];
      busy[c]         = 0;
    end
    for (int p = 0; p < pages; p++) begin
      int c;
      c = (chan + p) % C;
      if (backend_slots[c] < 16) begin
        backend_credits_due[c] += 16 - backend_slots[c];
        backend_slots[c]        = 16;
      end
    end

    // Traffic
    traffic_pages = pages;
    for (int s = 0; s < S; s++)
      if (mask[s]) begin
        traffic_mode[s] = TRAFFIC_CHAN;
        traffic_chan[s] = chan;
        traffic_left[s] = 100000;
      end
    wait_cycles(4000);

    // Steady state
    for (int s = 0; s < S; s++) begin
      start_count[s] = fill_count[s];
      fills[s]       = 0;
      gap[s]         = 0;
      gap_worst[s]   = 0;
    end
    for (int t = 0; t < span; t++) begin
      @(posedge clk);
      for (int p = 0; p < pages; p++) if (flash_rsp_grant[(chan + p) % C] === 1'b1) busy[(chan + p) % C]++;
      for (int s = 0; s < S; s++) begin
        if (!mask[s]) continue;
        if (fill_count[s] != start_count[s] + fills[s]) begin
          fills[s] = fill_count[s] - start_count[s];
          gap[s]   = 0;
        end else if (slice_waiting(s)) begin
          gap[s]++;
          if (gap[s] > gap_worst[s]) gap_worst[s] = gap[s];
        end
      end
    end
    for (int s = 0; s < S; s++) fills[s] = fill_count[s] - start_count[s];

    // Stop and drain
    for (int s = 0; s < S; s++) traffic_left[s] = 0;
    wait_drain(24000, name);
    for (int c = 0; c < C; c++) backend_slots[c] = slots_before[c];
    traffic_pages = 1;

    // Service of every slice
    members = 0;
    total   = 0;
    fewest  = -1;
    longest = 0;
    line    = "";
    for (int s = 0; s < S; s++) begin
      if (!mask[s]) continue;
      members++;
      total += fills[s];
      line   = {line, $sformatf(" %0d", fills[s])};
      if (fewest < 0 || fills[s] < fewest) fewest = fills[s];
      if (gap_worst[s] > longest) longest = gap_worst[s];
    end
    mean = real'(total) / real'(members);
    note($sformatf("%s: fills per slice in %0d cycles:%s", name, span, line));
    $display("FIGURE %s_fills_least %0d", name, fewest);
    $display("FIGURE %s_gap_worst %0d", name, longest);
    for (int s = 0; s < S; s++) begin
      if (!mask[s]) continue;
      if (real'(fills[s]) < mean / 2.0)
        fail($sformatf("%s: slice %0d completed %0d fills in %0d cycles, less than half the mean of %.1f", name, s, fills[s],
                       span, mean));
      if (gap_worst[s] > serve_gap)
        fail($sformatf("%s: slice %0d went %0d cycles without a completed fill while a command waited, limit %0d", name, s,
                       gap_worst[s], serve_gap));
    end
    for (int p = 0; p < pages; p++) begin
      int c;
      c = (chan + p) % C;
      if (real'(busy[c]) < SHARE_BUSY * real'(span))
        fail($sformatf("%s: channel %0d granted beats in %0d of %0d cycles, limit %.0f%%", name, c, busy[c], span,
                       100.0 * SHARE_BUSY));
    end
  endtask

  task automatic test_chan_eight();
    share_run(8'hFF, 6, 1, 60000, "chan_eight");
    check_counters();
  endtask

  task automatic test_chan_three();
    share_run(8'h61, 4, 1, 40000, "chan_three");
    check_counters();
  endtask

  task automatic test_chan_pairs();
    share_run(8'hFF, 3, 2, 80000, "chan_pairs");
    check_counters();
  endtask

  // ==========================================================================
  // First grant on a free channel
  // ==========================================================================

  function automatic int page_slot_of(input int c, input int s, input int w);
    for (int k = 0; k < PAGE_SLOTS; k++) if (page_used[c][k] && page_slice[c][k] == s && page_win[c][k] == w) return k;
    return -1;
  endfunction

  // Waits until slice s window w has a page requested on channel c and, for
  // a cap below 256, until that many of its beats have been sent.
  task automatic wait_page_sent(input int c, input int s, input int w, input int sent, input string what);
    int k;
    for (int t = 0; t < 3000; t++) begin
      k = page_slot_of(c, s, w);
      if (k >= 0 && page_sent[c][k] >= sent && cycle >= page_ready_at[c][k]) return;
      @(posedge clk);
    end
    fail($sformatf("%s: slice %0d window %0d never had %0d beats sent on channel %0d", what, s, w, sent, c));
  endtask

  // Slice granted first on channel c within 40 cycles, or -1
  task automatic first_grant_on(input int c, output int s, output int w);
    s = -1;
    w = -1;
    for (int t = 0; t < 40 && s < 0; t++) begin
      @(posedge clk);
      if (flash_rsp_grant[c] === 1'b1) begin
        s = int'(flash_rsp_grant_slice[3*c +: 3]);
        w = int'(flash_rsp_grant_win[c]);
      end
    end
  endtask

  // Slice b is granted part of a page on channel c and then finds its
  // remaining beats not ready. Slice a's page on c becomes ready after a
  // hold, and b's page again delay cycles later. b's pair went when it
  // stopped being eligible, and a owes more and 128 beats or more, so a
  // must take the channel.
  task automatic paused_trial(input int c, input int a, input int wa, input int b, input int wb, input int granted,
                              input int hold, input int delay, input int k);
    int    got_slice;
    int    got_win;
    string what;

    what = $sformatf("channel %0d, slice %0d paused after %0d beats for %0d cycles, slice %0d ready %0d cycles before it",
                     c, b, granted, hold, a, delay);
    backend_page_cap[b][wb][0] = granted;
    backend_page_cap[a][wa][0] = 0;
    feed_push(b, page_on(c, k), 1, wb, 0);
    feed_push(a, page_on(c, k + 1), 1, wa, 0);
    wait_page_sent(c, b, wb, granted, what);
    wait_page_sent(c, a, wa, 0, what);
    wait_cycles(hold);

    backend_page_cap[a][wa][0] = 256;
    wait_cycles(delay);
    backend_page_cap[b][wb][0] = 256;
    first_grant_on(c, got_slice, got_win);
    if (got_slice < 0) fail($sformatf("%s: no grant on channel %0d", what, c));
    else if (got_slice != a || got_win != wa)
      fail($sformatf("%s: first grant to slice %0d window %0d, expected slice %0d window %0d", what, got_slice, got_win, a, wa));
    wait_drain(4000, what);
  endtask

  task automatic test_paused_pair();
    int holds [6];
    holds = '{40, 2000, 120, 400, 61, 900};
    for (int trial = 0; trial < 6; trial++) begin
      int c;
      int a;
      int b;
      c = (3 * trial + 1) % C;
      b = (c + 1 + trial % 3) % S;
      a = (b + 1 + (5 * trial) % 6) % S;
      paused_trial(c, a, trial % 2, b, (trial / 2) % 2, 129 + (111 * trial) / 5, holds[trial], trial % 3, 980 + 2 * trial);
    end
    check_counters();
  endtask

  // Slice a owing 256 beats and slice b owing 16 to 127 become eligible on a
  // free channel c in the same cycle, b ahead of a in the order counted from
  // c. b's earlier pair on c has gone, since b left it for a page on another
  // channel. a owes more, so a must take the channel.
  task automatic owed_trial(input int c, input int ka, input int kb, input int owed_b, input int k);
    int    a;
    int    b;
    int    wa;
    int    wb;
    int    other;
    int    got_slice;
    int    got_win;
    string what;

    a     = (c + ka) % S;
    b     = (c + kb) % S;
    wa    = ka % 2;
    wb    = kb % 2;
    other = (c + 4) % C;
    what  = $sformatf("channel %0d, slice %0d owing 256 and slice %0d owing %0d", c, a, b, owed_b);
    backend_page_cap[b][wb][0]     = 256 - owed_b;
    backend_page_cap[b][1 - wb][0] = 0;
    backend_page_cap[a][wa][0]     = 0;
    feed_push(b, page_on(c, k), 1, wb, 0);
    feed_push(b, page_on(other, k + 1), 1, 1 - wb, 0);
    feed_push(a, page_on(c, k + 2), 1, wa, 0);
    wait_page_sent(c, b, wb, 256 - owed_b, what);
    wait_page_sent(c, a, wa, 0, what);
    wait_page_sent(other, b, 1 - wb, 0, what);
    wait_cycles(10);

    // b streams its page on the other channel to the end
    backend_page_cap[b][1 - wb][0] = 256;
    for (int t = 0; t < 1000 && window_cmd(b, 1 - wb, CMD_FILLING) >= 0; t++) @(posedge clk);
    if (window_cmd(b, 1 - wb, CMD_FILLING) >= 0) fail($sformatf("%s: page on channel %0d not complete", what, other));
    wait_cycles(20);

    backend_page_cap[a][wa][0] = 256;
    backend_page_cap[b][wb][0] = 256;
    first_grant_on(c, got_slice, got_win);
    if (got_slice < 0) fail($sformatf("%s: no grant on channel %0d", what, c));
    else if (got_slice != a || got_win != wa)
      fail($sformatf("%s: first grant to slice %0d window %0d, expected slice %0d window %0d", what, got_slice, got_win, a, wa));
    wait_drain(4000, what);
  endtask

  task automatic test_most_owed();
    for (int trial = 0; trial < 6; trial++) begin
      int c;
      int kb;
      int ka;
      c  = (5 * trial + 2) % C;
      kb = trial % 4;
      ka = kb + 1 + (3 * trial) % (7 - kb);
      owed_trial(c, ka, kb, 16 + (111 * trial) / 5, 990 + 3 * trial);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Beats owed by both windows
  // ==========================================================================

  // Slice a owes x0 beats on window 0 and x1 on window 1 of channel c, and
  // slice b owes owed_b on one window. The sum for a is a step of 128 above
  // b, although neither of a's windows alone reaches the next step, and a
  // formed the last pair on c, so b would win a tie. Both become eligible
  // in the same cycle, and a must take the channel.
  task automatic owed_sum_trial(input int c, input int a, input int x0, input int x1, input int b, input int wb,
                                input int owed_b, input int k);
    int    got_slice;
    int    got_win;
    string what;

    what = $sformatf("channel %0d, slice %0d owing %0d and %0d, slice %0d owing %0d", c, a, x0, x1, b, owed_b);
    backend_page_cap[b][wb][0] = 256 - owed_b;
    backend_page_cap[a][0][0]  = 256 - x0;
    backend_page_cap[a][1][0]  = 256 - x1;

    // b first, so that a is the last slice that c took
    feed_push(b, page_on(c, k), 1, wb, 0);
    wait_page_sent(c, b, wb, 256 - owed_b, what);
    feed_push(a, page_on(c, k + 1), 1, 0, 0);
    feed_push(a, page_on(c, k + 2), 1, 1, 0);
    wait_page_sent(c, a, 0, 256 - x0, what);
    wait_page_sent(c, a, 1, 256 - x1, what);
    wait_cycles(20);
    if (owed[c][a][0] != x0 || owed[c][a][1] != x1 || owed[c][b][wb] != owed_b)
      fail($sformatf("%s: slice %0d owes %0d and %0d and slice %0d owes %0d before the pages resume", what, a,
                     owed[c][a][0], owed[c][a][1], b, owed[c][b][wb]));

    backend_page_cap[a][0][0]  = 256;
    backend_page_cap[a][1][0]  = 256;
    backend_page_cap[b][wb][0] = 256;
    first_grant_on(c, got_slice, got_win);
    if (got_slice < 0) fail($sformatf("%s: no grant on channel %0d", what, c));
    else if (got_slice != a) fail($sformatf("%s: first grant to slice %0d, expected slice %0d", what, got_slice, a));
    wait_drain(4000, what);
  endtask

  task automatic test_owed_both();
    owed_sum_trial(7, 1, 1, 127, 4, 0, 100, 1100);
    owed_sum_trial(7, 1, 127, 129, 6, 1, 200, 1104);
    owed_sum_trial(7, 1, 129, 255, 0, 0, 256, 1108);
    owed_sum_trial(2, 6, 64, 64, 3, 1, 127, 1112);
    owed_sum_trial(4, 0, 200, 56, 5, 0, 255, 1116);
    check_counters();
  endtask

  // ==========================================================================
  // Pair kept while its slice has no other channel
  // ==========================================================================

  // Slice a, owing a whole page, and slice b, paused part way through its
  // page, are eligible on channel c alone, b at most one cycle after a. a
  // takes the channel. b then proposes with a hop formed while c was still
  // free, and c must refuse it because a has no other channel to go to.
  // Every grant on c goes to a until its page has been granted in full.
  task automatic kept_trial(input int c, input int a, input int wa, input int b, input int wb, input int granted,
                            input int delay, input int k);
    int    got_slice;
    int    got_win;
    int    given;
    string what;

    what = $sformatf("channel %0d, slices %0d and %0d offered at cycles 0 and %0d", c, a, b, delay);
    backend_page_cap[b][wb][0] = granted;
    backend_page_cap[a][wa][0] = 0;
    feed_push(b, page_on(c, k), 1, wb, 0);
    feed_push(a, page_on(c, k + 1), 1, wa, 0);
    wait_page_sent(c, b, wb, granted, what);
    wait_page_sent(c, a, wa, 0, what);
    wait_cycles(20);

    backend_page_cap[a][wa][0] = 256;
    wait_cycles(delay);
    backend_page_cap[b][wb][0] = 256;
    first_grant_on(c, got_slice, got_win);
    given = 0;
    if (got_slice < 0) fail($sformatf("%s: no grant on channel %0d", what, c));
    else if (got_slice != a) fail($sformatf("%s: first grant to slice %0d, expected slice %0d", what, got_slice, a));
    else given = 1;

    // Grants of a's page in a row
    for (int t = 0; t < 600 && given > 0 && given < 256; t++) begin
      @(posedge clk);
      if (flash_rsp_grant[c] !== 1'b1) continue;
      if (int'(flash_rsp_grant_slice[3*c +: 3]) == a) begin
        given++;
      end else begin
        fail($sformatf("%s: slice %0d took channel %0d after %0d of the 256 grants of slice %0d, which has no other channel",
                       what, int'(flash_rsp_grant_slice[3*c +: 3]), c, given, a));
        given = 0;
      end
    end
    if (given > 0 && given < 256) fail($sformatf("%s: slice %0d granted only %0d of 256 beats", what, a, given));
    wait_drain(4000, what);
  endtask

  task automatic test_pair_kept();
    kept_trial(0, 5, 0, 2, 1, 180, 0, 1130);
    kept_trial(0, 5, 1, 7, 0, 140, 1, 1132);
    kept_trial(3, 1, 0, 6, 0, 200, 0, 1134);
    kept_trial(6, 4, 1, 0, 1, 150, 1, 1136);
    check_counters();
  endtask

  // ==========================================================================
  // Augmenting paths over eight slices
  // ==========================================================================

  // Each slice heads one path, so every slice stands once at every distance
  // from the free channel.
  task automatic test_path_eight();
    for (int head = 0; head < S; head++) augmenting_path(head, S - 1, (3 * head + 3) % C);
    check_counters();
  endtask
