// ============================================================================
// fse_tb_ahead.svh  Runs for request ahead and the window-open state
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic bit pages_ready(input int id);
    for (int c = 0; c < C; c++)
      for (int k = 0; k < PAGE_SLOTS; k++)
        if (page_used[c][k] && page_cmd[c][k] == id && page_ready[c][k] < 256) return 0;
    return cmd_seen[id] == 4'((1 << cmd_count[id]) - 1);
  endfunction

  function automatic int newest_cmd(input int s);
    if (slice_cmds[s].size() == 0) return -1;
    return slice_cmds[s][slice_cmds[s].size() - 1];
  endfunction

  // Window w of every slice in the mask filled by one command and kept ready, unread.
  task automatic fill_and_keep(input logic [7:0] mask, input int w, input int count, input int chan_shift, input int k,
                               output int kept [S]);
    for (int s = 0; s < S; s++) begin
      kept[s] = -1;
      if (!mask[s]) continue;
      auto_read[s] = 0;
      feed_push(s, page_on((s + chan_shift) % C, k), count, w, 0);
    end
    for (int s = 0; s < S; s++) if (mask[s]) wait_window(s, w, 4000);
    for (int s = 0; s < S; s++) if (mask[s]) kept[s] = window_cmd(s, w, CMD_READY);
  endtask

  // A command for each kept window, which must leave requested ahead and find its pages ready in the back end.
  task automatic request_ahead(input logic [7:0] mask, input int w, input int count, input int chan_shift, input int k,
                               output int next [S], input string what);
    bit done;
    for (int s = 0; s < S; s++) if (mask[s]) feed_push(s, page_on((s + chan_shift) % C, k), count, w, 0);
    wait_cycles(4);
    done = 0;
    for (int t = 0; t < 600 && !done; t++) begin
      @(posedge clk);
      done = 1;
      for (int s = 0; s < S; s++) if (mask[s] && (window_cmd(s, w, CMD_AHEAD) < 0 || !pages_ready(window_cmd(s, w, CMD_AHEAD)))) done = 0;
    end
    for (int s = 0; s < S; s++) begin
      next[s] = -1;
      if (!mask[s]) continue;
      next[s] = window_cmd(s, w, CMD_AHEAD);
      if (next[s] < 0) fail($sformatf("%s: slice %0d window %0d: command not requested ahead", what, s, w));
    end
  endtask

  // Reads of every ready window of the slices in the mask, oldest first, once the core reads on its own again.
  task automatic read_kept(input logic [7:0] mask);
    for (int s = 0; s < S; s++) begin
      if (!mask[s]) continue;
      auto_read[s] = 1;
      ready_q[s].delete();
      foreach (slice_cmds[s][k]) if (cmd_state[slice_cmds[s][k]] == CMD_READY) ready_q[s].push_back(slice_cmds[s][k]);
    end
  endtask

  // ==========================================================================
  // ahead_ready
  // ==========================================================================

  // A command for a ready window is requested ahead. The window stays ready
  // with its data untouched while the back end holds the next pages ready,
  // and their beats are granted only after the release has reached the top,
  // at most four cycles after it opens the window there. With every slice in
  // the mask the releases reach the top in one cycle and each slice's first
  // page lies on its own channel, so all eight pairs must form at once.
  task automatic ahead_round(input logic [7:0] mask, input int w, input string what);
    int kept [S];
    int next [S];

    fill_and_keep(mask, w, 4, 0, 820 + w, kept);
    request_ahead(mask, w, 4, 0, 830 + w, next, what);
    wait_cycles(150);
    for (int s = 0; s < S; s++) begin
      if (!mask[s]) continue;
      if (core_win_ready[2*s + w] !== 1'b1) fail($sformatf("%s: slice %0d window %0d not ready with its next command requested", what, s, w));
      if (next[s] >= 0 && cmd_first[next[s]] >= 0) fail($sformatf("%s: slice %0d beats granted before the release", what, s));
    end

    first_grant_worst = 0;
    check_first_grant = 1;
    read_kept(mask);
    wait_drain(5000, what);
    check_first_grant = 0;
    note($sformatf("%s: first grant at most %0d cycles after the window opened", what, first_grant_worst));
    for (int s = 0; s < S; s++)
      if (mask[s] && next[s] >= 0 && !cmd_was_ahead[next[s]]) fail($sformatf("%s: slice %0d command not requested ahead", what, s));
  endtask

  task automatic test_ahead_ready();
    ahead_round(8'h20, 0, "one slice requested ahead");
    ahead_round(8'h09, 1, "two slices requested ahead");
    check_counters();
  endtask

  task automatic test_open_together();
    ahead_round(8'hFF, 0, "eight windows opened in one cycle");
    check_counters();
  endtask

  // ==========================================================================
  // ahead_filling
  // ==========================================================================

  // A command for a filling window waits at the head of the queue, and the
  // command behind it, for the free window, waits too. Once the window is
  // ready the head is requested ahead, and the command behind it follows.
  task automatic test_ahead_filling();
    int mark;
    int first  [S];
    int taken  [S][$];

    backend_hold = 1;
    for (int s = 0; s < S; s++) feed_push(s, page_on(s, 840), 4, 0, 0);
    for (int t = 0; t < 400; t++) begin
      bit all;
      all = 1;
      for (int s = 0; s < S; s++) if (window_cmd(s, 0, CMD_FILLING) < 0) all = 0;
      if (all) break;
      @(posedge clk);
    end
    for (int s = 0; s < S; s++) first[s] = window_cmd(s, 0, CMD_FILLING);

    mark = cmd_next;
    for (int s = 0; s < S; s++) begin
      feed_push(s, page_on(s, 850), 4, 0, 0);
      feed_push(s, page_on((s + 4) % C, 860), 2, 1, 0);
    end
    wait_cycles(80);
    for (int id = mark; id < cmd_next; id++) taken[cmd_slice[id % POOL]].push_back(id % POOL);
    for (int s = 0; s < S; s++) begin
      if (first[s] < 0) fail($sformatf("filling case: slice %0d window 0 not filling", s));
      if (taken[s].size() != 2) begin
        fail($sformatf("filling case: slice %0d took %0d commands, expected 2", s, taken[s].size()));
        continue;
      end
      if (cmd_seen[taken[s][0]] != 0 || cmd_seen[taken[s][1]] != 0)
        fail($sformatf("filling case: slice %0d requested a page while the head's window fills", s));
      if (core_cmd_ready[s] !== 1'b0)
        fail($sformatf("filling case: slice %0d core_cmd_ready high with two commands held behind a filling window", s));
    end

    backend_hold = 0;
    wait_drain(8000, "filling case");
    for (int s = 0; s < S; s++) begin
      if (taken[s].size() != 2 || first[s] < 0) continue;
      if (!cmd_was_ahead[taken[s][0]]) fail($sformatf("filling case: slice %0d head command not requested ahead", s));
      if (cmd_was_ahead[taken[s][1]]) fail($sformatf("filling case: slice %0d command for the free window requested ahead", s));
      if (cmd_req_first[taken[s][0]] < cmd_rise[first[s]])
        fail($sformatf("filling case: slice %0d head requested before its window was ready", s));
      if (cmd_req_first[taken[s][1]] < cmd_req_first[taken[s][0]])
        fail($sformatf("filling case: slice %0d command behind the head requested first", s));
    end
    check_counters();
  endtask

  // ==========================================================================
  // one_window
  // ==========================================================================

  // Every core uses window 0 alone, so each command after the first waits for
  // the window and is requested ahead while the core drains it.
  task automatic test_one_window();
    int ahead;
    ahead = ahead_total;
    start_traffic(TRAFFIC_ONE, 3);
    wait_drain(9000, "one window");
    if (ahead_total - ahead != 2 * S)
      fail($sformatf("one window: %0d commands requested ahead, expected %0d", ahead_total - ahead, 2 * S));
    check_counters();
  endtask

  // ==========================================================================
  // release_at_ready
  // ==========================================================================

  // core_rel_valid reaches the port from four cycles before core_win_ready
  // rises up to the cycle of the rise. The slice classifies each release by
  // the port rule, which the core model applies, and counts the others as
  // release errors. A window still ready after an error release keeps its
  // next command's pages in the back end, ungranted, until a proper release.
  task automatic test_release_at_ready();
    int next [S];
    int mark;
    bit placed;
    for (int round = 0; round < 2; round++) begin
      mark = cmd_next;
      for (int s = 0; s < S; s++) begin
        auto_read[s]      = 0;
        rel_expect_err[s] = 1;
        rel_at_ready[s]   = -((s + 3 * round) % 5);
        feed_push(s, page_on(s, 870 + round), 1, 1, 0);
      end
      placed = 0;
      for (int t = 0; t < 3000 && !placed; t++) begin
        @(posedge clk);
        placed = 1;
        for (int s = 0; s < S; s++) if (rel_at_ready[s] != -99) placed = 0;
      end
      wait_cycles(20);
      for (int id = mark; id < cmd_next; id++)
        if (cmd_rise[id % POOL] < 0) fail($sformatf("meeting case: slice %0d window 1 never ready", cmd_slice[id % POOL]));
      for (int s = 0; s < S; s++) begin
        if (rel_at_ready[s] != -99) fail($sformatf("meeting case: slice %0d release not placed", s));
        rel_at_ready[s] = -99;
        feed_push(s, page_on((s + 2) % C, 875 + round), 1, 1, 0);
      end
      wait_cycles(80);
      for (int s = 0; s < S; s++) begin
        next[s] = window_cmd(s, 1, CMD_AHEAD);
        if (window_cmd(s, 1, CMD_READY) >= 0) begin
          if (next[s] < 0) fail($sformatf("meeting case: slice %0d next command not requested ahead", s));
          else if (cmd_first[next[s]] >= 0) fail($sformatf("meeting case: slice %0d beats granted after an error release", s));
          rel_manual[s].push_back(1);
        end
      end
      for (int s = 0; s < S; s++) wait_released(s, 200);
      for (int s = 0; s < S; s++) begin
        rel_expect_err[s] = 0;
        auto_read[s]      = 1;
      end
      wait_drain(3000, "meeting case");
    end
    check_counters();
  endtask

  // ==========================================================================
  // rst_ahead
  // ==========================================================================

  // rst_n alone while every slice has window 0 ready with its next command
  // requested ahead, window 1 filling and a command queued. The flush drops
  // every page, after which both windows are free and open, request IDs start
  // from zero and each slice holds all its link credits. Two queued commands
  // then send their eight pages on eight consecutive cycles, which five
  // credits could not do.
  task automatic test_rst_ahead();
    int kept [S];
    int next [S];
    int first;
    int last;

    flush_junk          = 1;
    backend_flush_delay = 20;
    fill_and_keep(8'hFF, 0, 4, 0, 880, kept);
    for (int s = 0; s < S; s++) backend_extra[s][1] = 3000;
    request_ahead(8'hFF, 0, 4, 0, 881, next, "reset case");
    for (int s = 0; s < S; s++) begin
      feed_push(s, page_on((s + 4) % C, 882), 4, 1, 0);
      feed_push(s, page_on(s, 883), 2, 0, 0);
    end
    wait_cycles(60);
    for (int s = 0; s < S; s++)
      if (window_cmd(s, 1, CMD_FILLING) < 0) fail($sformatf("reset case: slice %0d window 1 not filling", s));
    #0.3;
    pulse_rst_n();
    for (int s = 0; s < S; s++) begin
      backend_extra[s][1] = 0;
      auto_read[s]        = 1;
    end
    reset_recover("rst_n with pages requested ahead");

    // Eight requests of one slice with no other traffic
    first = reqs_total;
    check_latency = 1;
    feed_push(3, page_on(3, 890), 4, 0, 0);
    feed_push(3, page_on(7, 891), 4, 1, 0);
    for (int t = 0; t < 200 && reqs_total < first + 8; t++) @(posedge clk);
    if (reqs_total != first + 8) fail($sformatf("reset case: %0d of 8 requests after the reset", reqs_total - first));
    first = -1;
    last  = -1;
    foreach (slice_cmds[3][k]) begin
      int x;
      x = slice_cmds[3][k];
      if (cmd_base[x] == 0 && cmd_count[x] == 4 && cmd_req_first[x] >= 0) first = int'(cmd_req_first[x]);
      if (cmd_base[x] == 4 && cmd_count[x] == 4) last = int'(cmd_req_last[x]);
      if (cmd_req_last[x] - cmd_req_first[x] != 3)
        fail($sformatf("reset case: slice 3 sent the four pages of a command over %0d cycles, expected one a cycle",
                       cmd_req_last[x] - cmd_req_first[x] + 1));
    end
    if (first < 0 || last < 0) fail("reset case: request IDs of slice 3 did not start from zero");
    else if (last - first != 7)
      fail($sformatf("reset case: eight requests of slice 3 over %0d cycles at the flash ports, expected 8", last - first + 1));
    wait_drain(4000, "one slice after the reset");

    for (int s = 0; s < S; s++) begin
      feed_push(s, page_on(s, 892), 4, 0, 0);
      feed_push(s, page_on((s + 4) % C, 893), 4, 1, 0);
    end
    wait_drain(6000, "after rst_n with pages requested ahead");
    check_latency = 0;
    flush_junk    = 0;
    check_counters();
  endtask

  // ==========================================================================
  // late_page
  // ==========================================================================

  // Channel 3 returns no credit after the flush, so page 3 of a four-page
  // command of slice 0 leaves the top long after page 0 has finished. The
  // window must wait for it, since the top counts the command's pages.
  task automatic test_late_page();
    int id;
    credit_hold[3] = 1;
    #0.3;
    pulse_rst_n();
    reset_recover("late page");
    auto_read[0] = 0;
    feed_push(0, page_on(0, 900), 4, 0, 0);
    id = -1;
    for (int t = 0; t < 2000; t++) begin
      @(posedge clk);
      id = newest_cmd(0);
      if (id >= 0 && cmd_done[id][2:0] == 3'b111) break;
    end
    if (id < 0 || cmd_done[id][2:0] != 3'b111) fail("late page: pages 0 to 2 did not finish");
    else if (cmd_seen[id][3]) fail("late page: page 3 requested without a credit on its channel");
    wait_cycles(300);
    if (core_win_ready[0] !== 1'b0) fail("late page: window ready without its last page");
    credit_hold[3] = 0;
    wait_window(0, 0, 2000);
    auto_read[0] = 1;
    id = window_cmd(0, 0, CMD_READY);
    if (id >= 0) ready_q[0].push_back(id);
    wait_drain(3000, "late page");
    check_counters();
  endtask

  // ==========================================================================
  // ahead_ending
  // ==========================================================================

  // Page ends with the next slice waiting on the channel while the ending
  // slice also holds a page requested ahead on that channel, which must not
  // count toward the end of the page. The channel passes to the next slice
  // without a lost cycle, so its 512 grants follow in a row.
  task automatic ahead_handover(input int first_chan, input int shift);
    int          kept  [S];
    int          next  [S];
    logic [7:0]  mask;
    int          chan;

    mask = '0;
    for (int c = first_chan; c < first_chan + 4; c++) mask[(c + shift) % S] = 1'b1;
    chan = (C - shift) % C;
    fill_and_keep(mask, 1, 1, chan, 620, kept);
    request_ahead(mask, 1, 1, chan, 630, next, "page end with a page requested ahead");
    page_handover(first_chan, shift, 0);
    read_kept(mask);
    wait_drain(3000, "page end with a page requested ahead");
  endtask

  task automatic test_ahead_ending();
    ahead_handover(0, 6);
    ahead_handover(4, 2);
    check_counters();
  endtask

  // ==========================================================================
  // idle_answers
  // ==========================================================================

  // Pages made ready a beat at a time, so flash_rsp_avail falls while a pair
  // streams and the grants that follow the fall are answered idle. The last
  // beat of each window is sent a cycle late, dropped, counted and owed
  // again, and the window must still complete.
  task automatic test_idle_answers();
    int idle;
    idle          = idle_answers;
    backend_chunk = 1;
    for (int c = 0; c < C; c++) inject_late_last[c] = 1;
    feed_push(0, page_on(0, 910), 4, 0, 0);
    feed_push(4, page_on(4, 911), 4, 1, 0);
    wait_drain(8000, "idle answers");
    if (idle_answers == idle) fail("idle answers: no grant was answered idle");
    if (late_last_sent != 2) fail($sformatf("idle answers: %0d late last beats sent, expected 2", late_last_sent));
    note($sformatf("idle answers: %0d grants answered idle", idle_answers - idle));
    for (int c = 0; c < C; c++) inject_late_last[c] = 0;
    backend_chunk = 0;
    check_counters();
  endtask

  // ==========================================================================
  // other_window
  // ==========================================================================

  // Three grants of window 0 on each channel answered with beats of a page
  // of window 1 of the same slice on that channel, which the top must drop,
  // count and grant again. Slice 0 fills both windows at once, one page each
  // on channel 2. Slice 4 keeps window 1 ready with its next page requested
  // ahead on channel 6 while window 0 fills there. Window 0 completes, and
  // each window 1 page has lost three beats and never completes until rst_n.
  task automatic test_other_window();
    int kept [S];
    int next [S];
    int lost [S];
    bit sent;

    fill_and_keep(8'h10, 1, 1, 2, 920, kept);
    request_ahead(8'h10, 1, 1, 2, 921, next, "other window");
    backend_hold = 1;
    feed_push(0, page_on(2, 924), 1, 1, 0);
    feed_push(0, page_on(2, 922), 1, 0, 0);
    feed_push(4, page_on(6, 923), 1, 0, 0);
    wait_cycles(60);
    for (int c = 0; c < C; c++) inject_other_win[c] = 3;
    backend_hold = 0;
    auto_read[0] = 1;
    wait_window(0, 0, 3000);
    wait_window(4, 0, 3000);
    if (other_win_sent != 6) fail($sformatf("other window: %0d beats of the other window sent, expected 6", other_win_sent));
    for (int c = 0; c < C; c++) inject_other_win[c] = 0;
    read_kept(8'h10);

    // Every beat of both window 1 pages leaves the back end, and neither window becomes ready
    lost[0] = window_cmd(0, 1, CMD_FILLING);
    lost[4] = -1;
    sent    = 0;
    for (int t = 0; t < 3000 && !sent; t++) begin
      @(posedge clk);
      if (lost[4] < 0) lost[4] = window_cmd(4, 1, CMD_FILLING);
      sent = lost[0] >= 0 && lost[4] >= 0 && cmd_done[lost[0]][0] && cmd_done[lost[4]][0];
    end
    if (!sent) fail("other window: the window 1 pages were not sent");
    wait_cycles(60);
    if (core_win_ready[1] !== 1'b0 || core_win_ready[9] !== 1'b0)
      fail("other window: window 1 ready although three of its beats were dropped at the top");
    check_counters();
    #0.3;
    pulse_rst_n();
    reset_recover("other window");
    feed_push(0, page_on(2, 925), 1, 1, 0);
    feed_push(4, page_on(6, 926), 1, 1, 0);
    wait_drain(3000, "other window after rst_n");
  endtask

  // ==========================================================================
  // owed_window
  // ==========================================================================

  // Slice 0 has a one-page command for window 0 on channel 0 and then a
  // two-page command for window 1 on channels 0 and 1. Window 0 owes nothing
  // on channel 1, so a grant of it there is an error of the bench's owed count.
  task automatic test_owed_window();
    for (int round = 0; round < 2; round++) begin
      feed_push(0, page_on(0, 930 + round), 1, 0, 0);
      feed_push(0, page_on(0, 932 + round), 2, 1, 0);
      feed_push(3, page_on(3, 934 + round), 1, 1, 0);
      feed_push(3, page_on(3, 936 + round), 2, 0, 0);
      wait_drain(3000, "window owing nothing on a channel");
    end
    check_counters();
  endtask

  // ==========================================================================
  // idle_last
  // ==========================================================================

  // The grants of the last beat of one-page commands are answered idle four
  // times. Each window must stay open and the beat be granted again.
  task automatic test_idle_last();
    int idle;
    idle = idle_last_sent;
    for (int c = 0; c < C; c++) idle_last[c] = 4;
    feed_push(0, page_on(0, 940), 1, 0, 0);
    feed_push(5, page_on(3, 941), 1, 1, 0);
    wait_drain(3000, "last beat answered idle");
    if (idle_last_sent - idle != 8) fail($sformatf("last beat answered idle %0d times, expected 8", idle_last_sent - idle));
    for (int c = 0; c < C; c++) idle_last[c] = 0;
    check_counters();
  endtask

  // ==========================================================================
  // pages_close
  // ==========================================================================

  // Two-page commands whose page 1 streams first and stops one beat short,
  // and whose page 0 is ready later. Page 1's last beat is released while
  // page 0 streams, from 1 to 8 beats before its end, so the two pages can
  // complete on consecutive cycles. The window must still be ready exactly
  // seven cycles after the last beat at the flash port.
  task automatic test_pages_close();
    int hits;
    hits = 0;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < S; s += 2) begin
        backend_page_extra[s][0][0] = 300;
        backend_page_cap[s][0][1]   = 255;
        cap_release[s]              = 1 + s / 2 + 4 * round;
        feed_push(s, page_on(s, 950 + round), 2, 0, 0);
      end
      wait_drain(4000, "pages completing together");
      for (int s = 0; s < S; s += 2) begin
        backend_page_extra[s][0][0] = 0;
        backend_page_cap[s][0][1]   = 256;
        if (page_end[s][0] >= 0 && page_end[s][1] >= 0 && (page_end[s][0] - page_end[s][1] == 1 || page_end[s][1] - page_end[s][0] == 1))
          hits++;
      end
    end
    note($sformatf("pages completing together: %0d of 8 windows had their pages end on consecutive cycles", hits));
    if (hits == 0) fail("pages completing together: no window had its two pages end on consecutive cycles");
    check_counters();
  endtask

  // ==========================================================================
  // queue_stream
  // ==========================================================================

  // Every core keeps a command waiting at its port while it reads slowly, so
  // the queue stays full and core_cmd_ready is set from held commands for
  // most of the run. Each transfer must reach its slice once: the request IDs
  // and tags of every command are checked, and the reads of every window.
  task automatic test_queue_stream();
    int first_cmd;
    int full_cycles;
    first_cmd = cmds_total;
    rd_gaps = 1;
    start_traffic(TRAFFIC_ONE, 6);
    full_cycles = 0;
    for (int t = 0; t < 400; t++) begin
      @(posedge clk);
      for (int s = 0; s < S; s++) if (cmd_valid_out[s] && core_cmd_ready[s] === 1'b0) full_cycles++;
    end
    wait_drain(12000, "queue kept full");
    rd_gaps = 0;
    if (cmds_total - first_cmd != 6 * S) fail($sformatf("queue kept full: %0d commands taken, expected %0d", cmds_total - first_cmd, 6 * S));
    if (full_cycles < 400) fail($sformatf("queue kept full: a command waited at the port in only %0d slice cycles", full_cycles));
    check_counters();
  endtask

  // ==========================================================================
  // slice_handover
  // ==========================================================================

  // Every slice streams a two-page command whose second page becomes ready
  // while the first streams on the channel before it. The back end makes
  // every first page ready in the same cycle, so all first pages end together
  // and every slice moves to its second channel, which the slice after it
  // leaves in the same cycle. A perfect matching exists throughout, so each
  // slice is granted 512 beats in a row. The rounds put each slice's first
  // page on every channel, in both windows.
  task automatic slice_handover(input int w, input int shift);
    int     granted [S];
    longint first   [S];
    longint last    [S];
    bit     done;

    for (int s = 0; s < S; s++) begin
      backend_page_extra[s][w][1] = 60;
      feed_push(s, page_on((s + shift) % C, 960 + 16 * w + shift), 2, w, 0);
      granted[s] = 0;
      first[s]   = 0;
      last[s]    = 0;
    end
    done = 0;
    for (int k = 0; k < 1500 && !done; k++) begin
      @(posedge clk);
      for (int c = 0; c < C; c++)
        if (flash_rsp_grant[c] === 1'b1) begin
          int s;
          s = int'(flash_rsp_grant_slice[3*c +: 3]);
          if (granted[s] == 0) first[s] = cycle;
          last[s] = cycle;
          granted[s]++;
        end
      done = 1;
      for (int s = 0; s < S; s++) if (granted[s] < 512) done = 0;
    end
    for (int s = 0; s < S; s++)
      if (granted[s] != 512 || last[s] - first[s] != 511)
        fail($sformatf("slice %0d moving from channel %0d to %0d in window %0d: %0d grants over %0d cycles, expected 512 in a row",
                       s, (s + shift) % C, (s + shift + 1) % C, w, granted[s], last[s] - first[s] + 1));
    wait_drain(3000, "slices moving between channels");
    for (int s = 0; s < S; s++) backend_page_extra[s][w][1] = 0;
  endtask

  task automatic test_slice_handover();
    backend_latency_min = 4;
    backend_latency_max = 4;
    for (int w = 0; w < 2; w++)
      for (int shift = 0; shift < C; shift++) slice_handover(w, shift);
    backend_latency_min = 1;
    backend_latency_max = 8;
    check_counters();
  endtask

  // ==========================================================================
  // link_starved
  // ==========================================================================

  // One channel returns no credit after the flush, and slice 0 queues two
  // four-page commands whose page on that channel comes first, second or
  // third. The requests behind it wait in the link and the translator, which
  // hold all eight. Once the channel has credits every page must leave with
  // its own logical page, tag and request ID, in order.
  task automatic test_link_starved();
    int held;
    int first;
    for (int round = 0; round < 3; round++) begin
      held = (2 + round) % C;
      credit_hold[held] = 1;
      #0.3;
      pulse_rst_n();
      reset_recover($sformatf("link starved at page %0d", round));
      first = reqs_total;
      feed_push(0, page_on((held - round + C) % C, 970 + round), 4, 0, 0);
      feed_push(0, page_on((held - round + 4 + C) % C, 973 + round), 4, 1, 0);
      wait_cycles(200);
      note($sformatf("link starved at page %0d: %0d of 8 requests left while channel %0d had no credit", round,
                     reqs_total - first, held));
      credit_hold[held] = 0;
      wait_drain(4000, $sformatf("link starved at page %0d", round));
    end
    check_counters();
  endtask
