// ============================================================================
// fse_tb_tests.svh  Runs of the top-level bench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  real watchdog_us;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Every slice must have shown core_cmd_ready since the last reset, though a waiting command may take it at once.
  task automatic wait_cmd_ready(input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (ready_seen == '1) return;
      @(posedge clk);
    end
    fail($sformatf("%s: core_cmd_ready seen high on slices %b only, in %0d cycles", what, ready_seen, limit));
  endtask

  function automatic bit traffic_done();
    for (int s = 0; s < S; s++) begin
      if (feed[s].size() > 0 || traffic_left[s] > 0 || cmd_valid_out[s]) return 0;
      if (slice_cmds[s].size() > 0 || rd_list[s].size() > 0 || rel_valid_out[s]) return 0;
    end
    return 1;
  endfunction

  // Waits until every command has been read and released, in one process for all callers.
  bit    drain_request;
  bit    drain_answer;
  int    drain_limit;
  string drain_what;

  task automatic wait_drain(input int limit, input string what);
    drain_limit   = limit;
    drain_what    = what;
    drain_request = 1'b1;
    wait (drain_answer);
    drain_request = 1'b0;
    wait (!drain_answer);
  endtask

  initial begin
    drain_request = 1'b0;
    drain_answer  = 1'b0;
    forever begin
      wait (drain_request);
      drain_run(drain_limit, drain_what);
      drain_answer = 1'b1;
      wait (!drain_request);
      drain_answer = 1'b0;
    end
  end

  task automatic drain_run(input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      if (traffic_done()) begin
        wait_cycles(4);
        return;
      end
    end
    for (int s = 0; s < S; s++)
      if (slice_cmds[s].size() > 0 || feed[s].size() > 0 || traffic_left[s] > 0)
        note($sformatf("slice %0d: %0d commands open, %0d to send, first state %0d, pages seen %b, done %b", s,
                       slice_cmds[s].size(), feed[s].size() + traffic_left[s],
                       slice_cmds[s].size() > 0 ? cmd_state[slice_cmds[s][0]] : -1,
                       slice_cmds[s].size() > 0 ? cmd_seen[slice_cmds[s][0]] : 4'h0,
                       slice_cmds[s].size() > 0 ? cmd_done[slice_cmds[s][0]] : 4'h0));
    for (int c = 0; c < C; c++)
      for (int k = 0; k < PAGE_SLOTS; k++)
        if (page_used[c][k])
          note($sformatf("channel %0d holds tag %03h: %0d beats ready, %0d promised, %0d sent", c, page_tag[c][k],
                         page_ready[c][k], page_promised[c][k], page_sent[c][k]));
    fail($sformatf("%s: traffic not finished after %0d cycles", what, limit));
  endtask

  task automatic start_traffic(input int mode, input int commands);
    for (int s = 0; s < S; s++) begin
      traffic_mode[s] = mode;
      traffic_left[s] = commands;
    end
  endtask

  // All three resets from time zero, released at odd times.
  task automatic power_on();
    #63.3;
    presetn = 1'b1;
    #7.1;
    trst_n = 1'b1;
    #4.9;
    rst_n = 1'b1;
    wait_cmd_ready(400, "power-on");
    ns_sync();
  endtask

  task automatic print_figure(input string name);
    bit  valid;
    real period;
    period = window_period(valid);
    if (!valid) fail($sformatf("%s: too few windows to measure the period", name));
    $display("FIGURE %s %.1f", name, period);
  endtask

  task automatic print_summary();
    $display("SUMMARY run %s: %0d cycles, %0d commands, %0d requests, %0d grants (%0d answered idle), %0d beats, %0d reads checked, worst first-request latency %0d",
             test_name, cycle, cmds_total, reqs_total, grants_total, idle_answers, beats_total, reads_checked, worst_latency);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  // The sustained workload: every core keeps its queue full and reads each
  // window from the cycle after it is ready, and the back end has every page
  // ready within eight cycles and eight request slots a channel.
  task automatic test_workload();
    bit  valid;
    real period;
    int  peak;
    die_bits_write(2);
    ns_sync();
    backend_latency_min = 1;
    backend_latency_max = 8;
    for (int c = 0; c < C; c++)
      if (backend_slots[c] != 8) fail($sformatf("workload: channel %0d has %0d request slots, expected 8", c, backend_slots[c]));
    check_loop        = 1;
    check_first_grant = 1;
    start_traffic(TRAFFIC_WORKLOAD, 10);
    wait_drain(16000, "workload");
    check_loop        = 0;
    check_first_grant = 0;
    print_figure("window_cycles");
    period = window_period(valid);
    if (period > 1036.0) fail($sformatf("sustained window period %.1f cycles, limit 1,036", period));
    if (loop_count == 0) fail("workload: no window loop was measured");
    else $display("FIGURE loop_cycles %.2f", real'(loop_sum) / real'(loop_count));
    $display("FIGURE loop_cycles_worst %0d", loop_worst);
    $display("FIGURE first_grant_cycles_worst %0d", first_grant_worst);
    peak = 0;
    for (int c = 0; c < C; c++) if (backend_peak[c] > peak) peak = backend_peak[c];
    $display("FIGURE backend_slots_peak %0d", peak);
    if (ahead_total == 0) fail("workload: no command was requested ahead");
    check_counters();
  endtask

  // ==========================================================================
  // aligned
  // ==========================================================================

  task automatic test_aligned();
    bit  valid;
    real period;
    start_traffic(TRAFFIC_ALIGNED, 8);
    wait_drain(20000, "aligned");
    print_figure("aligned_window_cycles");
    period = window_period(valid);
    // Fixed striping bounds this workload at 1,550 cycles. Slices that fall
    // out of phase do better, down to the full rate of 1,024.
    if (period < 1024.0 || period > 1550.0)
      fail($sformatf("aligned window period %.1f cycles, outside 1,024 to 1,550", period));
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic random_namespaces();
    for (int n = 0; n < 16; n++) ns_write(n, $urandom);
    die_bits_write(random_range(0, 4));
  endtask

  task automatic test_random();
    random_namespaces();
    ns_sync();
    backend_latency_min = 1;
    backend_latency_max = 60;
    backend_chunk       = 64;
    backend_interleave  = 1;
    rd_random           = 1;
    rd_gaps             = 1;
    junk_inputs         = 1;

    // Window 1 completes first while window 0 still fills. The late page of slice s goes to
    // channel s, so that no channel runs out of request slots.
    for (int s = 0; s < S; s++) begin
      int          ns;
      logic [31:0] offset;
      ns     = random_range(0, 15);
      offset = ns_offset_history[version_high % HISTORY][ns];
      backend_extra[s][0] = 2000;
      feed_push(s, 8 * random_range(0, 32'h1FFFF) + int'((3'(s) - offset[2:0])), 1, 0, ns);
      feed_push(s, random_range(0, 32'hFFFFF), random_range(1, 4), 1, random_range(0, 15));
    end
    wait_drain(6000, "window 1 first");
    for (int s = 0; s < S; s++) begin
      int n;
      n = rise_times[s].size();
      backend_extra[s][0] = 0;
      if (n < 2) fail($sformatf("slice %0d: %0d windows ready, expected 2", s, n));
      else if (rise_windows[s][0] != 1) fail($sformatf("slice %0d: window 0 was ready before window 1", s));
    end

    // Random commands, with a namespace change in mid-traffic
    start_traffic(TRAFFIC_RANDOM, 6);
    wait_cycles(1500);
    random_namespaces();
    for (int s = 0; s < S; s++) traffic_left[s] += 6;
    ns_sync();
    wait_drain(20000, "random");
    check_counters();

    // Four-page windows at random pages, as the reference model's random
    // workload, for the period. Channels with fewer than eight request slots
    // get more credits, as the model has eight slots a channel.
    backend_latency_max = 8;
    backend_chunk       = 0;
    backend_interleave  = 0;
    rd_random           = 0;
    rd_gaps             = 0;
    for (int c = 0; c < C; c++)
      if (backend_slots[c] < 8) begin
        backend_credits_due[c] += 8 - backend_slots[c];
        backend_slots[c]        = 8;
      end
    rise_mark();
    start_traffic(TRAFFIC_STREAM, 8);
    wait_drain(24000, "random four-page windows");
    print_figure("random_window_cycles");
    check_counters();
  endtask

  // ==========================================================================
  // lockstep
  // ==========================================================================

  task automatic test_lockstep();
    int channel_of [S][2];
    int start;

    // Eight commands in one cycle
    check_latency = 1;
    wait_cycles(20);
    for (int s = 0; s < S; s++) feed_push(s, 8 * (traffic_base + 1) + s, 4, 0, 0);
    wait_cycles(2);
    start_traffic(TRAFFIC_WORKLOAD, 5);
    wait_drain(14000, "lockstep");
    check_latency = 0;
    if (worst_latency == 0) fail("no first request was timed");
    print_figure("lockstep_window_cycles");

    // A demand that greedy matching serves with six pairs, and a maximum matching with eight
    for (int s = 0; s < S; s++) begin
      channel_of[s][0] = -1;
      channel_of[s][1] = -1;
    end
    channel_of[0][0] = 0;
    channel_of[1][0] = 3;
    channel_of[2][0] = 1;
    channel_of[3][0] = 4;
    channel_of[4][0] = 5;
    channel_of[5][0] = 0;
    channel_of[5][1] = 6;
    channel_of[6][0] = 1;
    channel_of[6][1] = 7;
    channel_of[7][0] = 2;
    backend_hold     = 1;
    start            = reqs_total;
    for (int s = 0; s < S; s++)
      for (int w = 0; w < 2; w++)
        if (channel_of[s][w] >= 0) feed_push(s, 8 * (traffic_base + 64 + w) + channel_of[s][w], 1, w, 0);
    for (int k = 0; k < 400 && reqs_total < start + 10; k++) @(posedge clk);
    if (reqs_total != start + 10) fail($sformatf("matching case: %0d of 10 requests sent", reqs_total - start));
    wait_cycles(4);
    backend_hold = 0;
    wait_cycles(32);
    full_grant_cycles = 0;
    count_full_grants = 1;
    wait_cycles(200);
    count_full_grants = 0;
    $display("NOTE  matching case: all eight channels granted in %0d of 200 cycles", full_grant_cycles);
    if (full_grant_cycles != 200)
      fail($sformatf("matching case: all eight channels granted in only %0d of 200 cycles", full_grant_cycles));
    wait_drain(3000, "matching case");

    // Augmenting paths over two to eight slices, each slice at the head once
    for (int r = 0; r < S; r++) augmenting_path(r, (r + 2) % 7 + 1, (5 * r + 1) % C);

    // Page ends with the next slice waiting on the channel
    page_handover(0, 6);
    page_handover(4, 6);
    page_handover(0, 2);
    page_handover(4, 2);

    // Requests that meet idle answers of their own pair
    request_in_idle(7);
    request_in_idle(3);
  endtask

  // Logical page of namespace 0 on channel c
  function automatic int page_on(input int c, input int k);
    logic [31:0] offset;
    offset = ns_offset_history[version_high % HISTORY][0];
    return 8 * (traffic_base + k) + int'(3'(c) - offset[2:0]);
  endfunction

  // The head slice wants only the first channel of the path. Each later
  // slice holds the channel before its own and has a second page waiting on
  // its own, and the last channel is free. Only the whole path, over
  // length + 1 slices, gives every channel a slice.
  task automatic augmenting_path(input int head, input int length, input int first_chan);
    int    slice_at [S];
    int    chan_at  [C];
    bit    offered;
    int    settle;
    string what;

    what = $sformatf("path of %0d slices from slice %0d", length + 1, head);
    for (int j = 0; j < S; j++) begin
      slice_at[j]                   = (head + j) % S;
      chan_at[j]                    = (first_chan + j) % C;
      backend_extra[slice_at[j]][1] = 60;
    end
    for (int j = 1; j < S; j++) feed_push(slice_at[j], page_on(j <= length ? chan_at[j - 1] : chan_at[j], 500 + j), 1, 0, 0);
    feed_push(head, page_on(chan_at[0], 510), 1, 1, 0);
    for (int j = 1; j <= length; j++) feed_push(slice_at[j], page_on(chan_at[j], 520 + j), 1, 1, 0);

    // Every second page offered
    offered = 0;
    for (int k = 0; k < 400 && !offered; k++) begin
      @(posedge clk);
      offered = 1;
      for (int j = 0; j <= length; j++) if (!drive_avail[chan_at[j]][slice_at[j]][1]) offered = 0;
    end
    if (!offered) fail($sformatf("%s: second pages never offered", what));

    // Perfect within 40 cycles, then held
    settle = -1;
    for (int k = 0; k < 40 && settle < 0; k++) begin
      @(posedge clk);
      if (flash_rsp_grant === 8'hFF) settle = k;
    end
    wait_cycles(40 - settle);
    full_grant_cycles = 0;
    count_full_grants = 1;
    wait_cycles(120);
    count_full_grants = 0;
    note($sformatf("%s: all eight channels granted %0d cycles after the offer", what, settle));
    if (settle < 0 || full_grant_cycles != 120)
      fail($sformatf("%s: all eight channels granted in only %0d of 120 cycles", what, full_grant_cycles));
    wait_drain(3000, what);
    for (int s = 0; s < S; s++) backend_extra[s][1] = 0;
  endtask

  // Two slices on each of four channels, the second page offered while the
  // first streams. The channel passes to the second slice at the page end
  // without a lost cycle, so its 512 grants follow in a row.
  task automatic page_handover(input int first_chan, input int shift, input bit drain = 1);
    int     granted [C];
    longint first   [C];
    longint last    [C];
    bit     done;

    for (int c = first_chan; c < first_chan + 4; c++) begin
      backend_extra[(c + shift + 4) % S][0] = 60;
      feed_push((c + shift) % S, page_on(c, 600 + c), 1, 0, 0);
      feed_push((c + shift + 4) % S, page_on(c, 610 + c), 1, 0, 0);
      granted[c] = 0;
      first[c]   = 0;
      last[c]    = 0;
    end

    done = 0;
    for (int k = 0; k < 1500 && !done; k++) begin
      @(posedge clk);
      done = 1;
      for (int c = first_chan; c < first_chan + 4; c++) begin
        if (flash_rsp_grant[c] === 1'b1 && granted[c] < 512) begin
          if (granted[c] == 0) first[c] = cycle;
          last[c] = cycle;
          granted[c]++;
        end
        if (granted[c] < 512) done = 0;
      end
    end
    for (int c = first_chan; c < first_chan + 4; c++)
      if (granted[c] != 512 || last[c] - first[c] != 511)
        fail($sformatf("handover on channel %0d from slice %0d to %0d: %0d grants over %0d cycles, expected 512 in a row",
                       c, (c + shift) % S, (c + shift + 4) % S, granted[c], last[c] - first[c] + 1));
    if (drain) wait_drain(3000, "page handover");
    for (int s = 0; s < S; s++) backend_extra[s][0] = 0;
  endtask

  // Slice s streams a page from channel s + shift when a second page of the
  // same pair is requested, and the back end answers the pair's grants idle
  // meanwhile. A request, an idle answer and a grant of one pair then meet
  // in one cycle, and both pages must still arrive whole.
  task automatic request_in_idle(input int shift);
    bit streaming;

    for (int s = 0; s < S; s++) feed_push(s, page_on((s + shift) % C, 700 + s), 1, 0, 0);
    streaming = 0;
    for (int k = 0; k < 400 && !streaming; k++) begin
      @(posedge clk);
      streaming = (flash_rsp_grant === 8'hFF);
    end
    if (!streaming) fail("idle answers case: not every channel streams");
    wait_cycles(20);

    for (int c = 0; c < C; c++) answer_idle[c] = 24;
    for (int s = 0; s < S; s++) feed_push(s, page_on((s + shift) % C, 710 + s), 1, 1, 0);
    wait_drain(3000, $sformatf("requests in idle answers, channel s + %0d", shift));
    for (int c = 0; c < C; c++) if (answer_idle[c] != 0) fail($sformatf("channel %0d: %0d idle answers not given", c, answer_idle[c]));
  endtask

  // ==========================================================================
  // backend
  // ==========================================================================

  function automatic int injections_left();
    int left;
    left = 0;
    for (int c = 0; c < C; c++) left += inject_late[c] + inject_ungranted[c] + inject_wrong[c] + inject_stale[c];
    return left;
  endfunction

  task automatic test_backend();
    // Late and ungranted beats leave every page whole
    start_traffic(TRAFFIC_WORKLOAD, 4);
    wait_cycles(300);
    for (int c = 0; c < C; c++) begin
      inject_late[c]      = 5;
      inject_ungranted[c] = 6;
    end
    wait_drain(8000, "late and ungranted beats");
    if (injections_left() != 0) fail("not every late or ungranted beat was sent");
    check_counters();

    // Beats of another slice and stale beats take a grant, so their pages may stay short until rst_n.
    start_traffic(TRAFFIC_WORKLOAD, 2);
    wait_cycles(300);
    for (int c = 0; c < C; c++) begin
      inject_wrong[c] = 2;
      inject_stale[c] = 2;
    end
    for (int k = 0; k < 3000 && injections_left() != 0; k++) @(posedge clk);
    if (injections_left() != 0) fail("not every wrong-slice or stale beat was sent");
    wait_cycles(100);
    check_counters();
    #0.4;
    pulse_rst_n();
    reset_recover("rst_n after wrong-slice and stale beats");
    start_traffic(TRAFFIC_WORKLOAD, 2);
    wait_drain(6000, "after wrong-slice and stale beats");
    check_counters();

    for (int w = 0; w < 2; w++) stale_slots(w);
    start_traffic(TRAFFIC_WORKLOAD, 1);
    wait_drain(4000, "after stale beats at every slot");
    check_counters();
  endtask

  task automatic wait_stale_sent(input int limit, input string what);
    bit left;
    for (int k = 0; k < limit; k++) begin
      left = 0;
      for (int s = 0; s < S; s++) if (stale_tags[s].size() > 0) left = 1;
      if (!left) return;
      @(posedge clk);
    end
    fail($sformatf("%s: not every stale beat was sent", what));
  endtask

  // Beats carrying the tags of a ready window, of the same window once free,
  // and of the filling window with the other epoch. Each takes a grant of the
  // filling window, which therefore stays short until rst_n.
  task automatic stale_slots(input int ready_window);
    int    kept    [S];
    int    filling [S];
    bit    done;
    string what;

    what = $sformatf("stale beats around window %0d", ready_window);

    // Ready window, unread
    backend_chunk = 2;
    for (int s = 0; s < S; s++) begin
      auto_read[s] = 0;
      feed_push(s, 8 * (traffic_base + 400 + ready_window) + s, 4, ready_window, 0);
    end
    for (int s = 0; s < S; s++) wait_window(s, ready_window, 4000);
    for (int s = 0; s < S; s++) kept[s] = window_cmd(s, ready_window, CMD_READY);

    // Other window filling, stale beats aimed at the ready one
    for (int s = 0; s < S; s++) feed_push(s, 8 * (traffic_base + 410 + ready_window) + s, 4, 1 - ready_window, 0);
    for (int s = 0; s < S; s++)
      if (kept[s] >= 0) for (int p = 0; p < 4; p++) stale_tags[s].push_back(slot_tag(s, kept[s], p));
    wait_stale_sent(3000, what);
    backend_hold = 1;
    wait_cycles(20);

    // Read the ready window in full, then release it
    for (int s = 0; s < S; s++) begin
      filling[s]   = window_cmd(s, 1 - ready_window, CMD_FILLING);
      auto_read[s] = 1;
      if (kept[s] >= 0) ready_q[s].push_back(kept[s]);
    end
    for (int k = 0; k < 3000; k++) begin
      done = 1;
      for (int s = 0; s < S; s++) if (kept[s] >= 0 && cmd_state[kept[s]] != CMD_RELEASED) done = 0;
      if (done) break;
      @(posedge clk);
    end
    if (!done) fail($sformatf("%s: ready window not released", what));

    // Free window and stale epoch
    for (int s = 0; s < S; s++) begin
      if (kept[s] >= 0) for (int p = 0; p < 4; p++) stale_tags[s].push_back(slot_tag(s, kept[s], p));
      if (filling[s] >= 0) for (int p = 0; p < 4; p++) stale_tags[s].push_back(slot_tag(s, filling[s], p) ^ 12'h020);
      else fail($sformatf("%s: slice %0d has no filling window", what, s));
    end
    backend_hold = 0;
    wait_stale_sent(3000, what);
    wait_cycles(40);
    check_counters();

    #0.3;
    pulse_rst_n();
    backend_chunk = 0;
    reset_recover(what);
  endtask

  // ==========================================================================
  // rst_core
  // ==========================================================================

  task automatic wait_all_channels_busy(input int limit);
    for (int k = 0; k < limit; k++) begin
      bit all;
      @(posedge clk);
      all = 1;
      for (int c = 0; c < C; c++) if (backend_used[c] == 0) all = 0;
      if (all) return;
    end
    fail("not every channel holds a request");
  endtask

  task automatic wait_streaming_grant(input int limit, output int channel);
    bit [C-1:0] last;
    last    = '0;
    channel = -1;
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      for (int c = 0; c < C; c++) if (channel < 0 && last[c] && flash_rsp_grant[c] === 1'b1) channel = c;
      if (channel >= 0) return;
      last = flash_rsp_grant;
    end
    fail("no channel streams beats");
  endtask

  task automatic reset_recover(input string what);
    wait_cmd_ready(600, what);
    version_low = version_high;
  endtask

  task automatic test_rst_core();
    int channel;
    flush_junk = 1;
    random_namespaces();
    ns_sync();

    // Requests outstanding on every channel, and commands waiting through the reset
    backend_hold = 1;
    start_traffic(TRAFFIC_WORKLOAD, 6);
    wait_all_channels_busy(400);
    #0.3;
    pulse_rst_n();
    backend_hold        = 0;
    backend_flush_delay = 7;
    reset_recover("reset with requests held");
    wait_drain(12000, "after reset with requests held");

    // Reset in each cycle from a grant to its beat
    for (int offset = 0; offset < 3; offset++) begin
      backend_flush_delay = offset;
      check_latency       = 1;
      start_traffic(TRAFFIC_WORKLOAD, 6);
      wait_streaming_grant(2000, channel);
      wait_cycles(offset);
      #0.2;
      pulse_rst_n();
      reset_recover($sformatf("reset %0d cycles after a grant", offset + 1));
      wait_drain(12000, $sformatf("after reset %0d cycles after a grant", offset + 1));
    end
    check_latency = 0;

    // Beats during a flush that outlasts rst_n are neither taken nor counted
    backend_flush_delay = 80;
    start_traffic(TRAFFIC_WORKLOAD, 2);
    wait_cycles(400);
    #0.2;
    pulse_rst_n();
    reset_recover("reset with a long flush");
    wait_drain(8000, "after a long flush");
    check_counters();
  endtask

  // ==========================================================================
  // rst_apb
  // ==========================================================================

  task automatic one_command_each(input int ns);
    for (int s = 0; s < S; s++) feed_push(s, random_range(0, 32'hFFFFF), random_range(1, 4), random_range(0, 1), ns);
  endtask

  task automatic test_rst_apb();
    logic [31:0] offsets [16];

    // rst_n alone after odd and even numbers of writes
    for (int writes = 1; writes <= 4; writes++) begin
      for (int k = 0; k < writes; k++) ns_write(5, $urandom);
      die_bits_write(writes);
      ns_sync();
      one_command_each(5);
      #0.3;
      pulse_rst_n();
      reset_recover($sformatf("rst_n after %0d writes", writes + 1));
      wait_drain(8000, $sformatf("command after rst_n, %0d writes", writes + 1));
      apb_expect(A_NS_OFF + 12'(4 * 5), ns_offset_history[version_high % HISTORY][5]);
    end

    // presetn alone after odd and even numbers of writes
    for (int writes = 1; writes <= 4; writes++) begin
      for (int k = 0; k < writes; k++) ns_write(9, $urandom);
      die_bits_write(3);
      ns_sync();
      #1.1;
      pulse_presetn();
      one_command_each(9);
      apb_expect(A_NS_OFF + 12'(4 * 9), 32'h0);
      apb_expect(A_DIE_BITS, 32'h0);
      ns_sync();
      one_command_each(9);
      wait_drain(8000, $sformatf("command after presetn, %0d writes", writes + 1));
    end

    // Namespace updates while four-page commands translate
    for (int s = 0; s < S; s++) begin
      traffic_mode[s] = TRAFFIC_RANDOM;
      traffic_left[s] = 4;
    end
    // The bench follows at most 64 versions between two STATUS reads.
    for (int k = 0; k < 12; k++) begin
      for (int n = 0; n < 4; n++) ns_write(random_range(0, 15), $urandom);
      if (k % 4 == 3) die_bits_write(random_range(0, 4));
    end
    ns_sync();
    wait_drain(12000, "namespace updates in traffic");
    check_counters();

    // Every namespace on every slice, each offset bit at both values, and
    // every slice on every channel
    die_bits_write(random_range(0, 4));
    for (int n = 0; n < 16; n++) offsets[n] = $urandom;
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int n = 0; n < 16; n++) ns_write(n, polarity ? ~offsets[n] : offsets[n]);
      ns_sync();
      for (int s = 0; s < S; s++)
        for (int n = 0; n < 16; n++) begin
          int          ns;
          logic [31:0] offset;
          ns     = (n + s) % 16;
          offset = ns_offset_history[version_high % HISTORY][ns];
          feed_push(s, 8 * random_range(0, 32'h1FFFF) + int'(3'(s + n) - offset[2:0]), 1, n % 2, ns);
        end
      wait_drain(14000, $sformatf("every namespace, polarity %0d", polarity));
    end
    check_counters();
  endtask

  // ==========================================================================
  // mbist
  // ==========================================================================

  localparam int MBIST_CYCLES = 21120;

  task automatic wait_mbist(input logic [7:0] running, input int limit, input string what);
    int          length;
    logic [15:0] pair_mask;
    length = 0;
    for (int s = 0; s < S; s++) pair_mask[2*s +: 2] = {2{running[s]}};
    for (int k = 0; k < 200 && (core_cmd_ready & running) != 8'h00; k++) @(posedge clk);
    if ((core_cmd_ready & running) != 8'h00) fail($sformatf("%s: MBIST did not start, core_cmd_ready %b", what, core_cmd_ready));
    while ((core_cmd_ready & running) != running && length < limit) begin
      @(posedge clk);
      length++;
      if ((core_win_ready & pair_mask) != 0 || (core_rel_ready & running) != 0)
        fail($sformatf("%s: ready output high during MBIST", what));
      if ((core_cmd_ready & running) != 8'h00 && (core_cmd_ready & running) != running && length < MBIST_CYCLES) begin
        fail($sformatf("%s: core_cmd_ready %b part way through MBIST", what, core_cmd_ready));
        break;
      end
    end
    bist_mask = '0;
    $display("NOTE  %s: MBIST held the slices for %0d cycles", what, length);
    if (length >= limit) fail($sformatf("%s: MBIST did not finish in %0d cycles", what, limit));
    else if (length < MBIST_CYCLES) fail($sformatf("%s: MBIST took %0d cycles, expected at least %0d", what, length, MBIST_CYCLES));
  endtask

  task automatic expect_bist_apb(input logic [7:0] done, input logic [7:0] refused);
    snapshot();
    apb_expect(A_BIST, {15'h0, 1'b0, refused, done});
    apb_expect(A_FAIL0, 32'h0);
    apb_expect(A_FAIL1, 32'h0);
    apb_expect(A_FAIL2, 32'h0, 32'hFF);
  endtask

  task automatic expect_bist_tap(input logic [7:0] done, input logic [7:0] refused);
    logic [88:0] status;
    tap_mbist_status(status);
    if (status[71:0] !== 72'h0) fail($sformatf("MBIST fail bits %018h through the TAP", status[71:0]));
    if (status[79:72] !== done) fail($sformatf("MBIST done bits %b through the TAP, expected %b", status[79:72], done));
    if (status[87:80] !== refused) fail($sformatf("MBIST refused bits %b through the TAP, expected %b", status[87:80], refused));
    if (status[88] !== 1'b0) fail("MBIST busy through the TAP after the run");
  endtask

  task automatic test_mbist();
    int kept [S];
    int next [S];
    tap_reset();

    // Start from APB with every slice busy: all refuse, data intact
    backend_hold = 1;
    start_traffic(TRAFFIC_WORKLOAD, 3);
    wait_all_channels_busy(400);
    apb_write(A_CTRL, 32'h1);
    wait_cycles(100);
    backend_hold = 0;
    wait_drain(8000, "traffic after a refused start");
    expect_bist_apb(8'h00, 8'hFF);

    // Start from the TAP with slices 0 to 3 each holding a ready window with
    // its next command requested ahead, and 4 to 7 idle
    fill_and_keep(8'h0F, 0, 4, 0, 90, kept);
    request_ahead(8'h0F, 0, 4, 0, 91, next, "MBIST with commands requested ahead");
    bist_mask = 8'hF0;
    tap_mbist_start();
    fork
      begin
        wait_cycles(400);
        read_kept(8'h0F);
      end
    join_none
    wait_mbist(8'hF0, MBIST_CYCLES + 2000, "TAP start");
    for (int s = 4; s < S; s++) feed_push(s, 8 * (traffic_base + 100) + s, 4, 1, 0);
    wait_drain(12000, "traffic after the TAP start");
    expect_bist_tap(8'hF0, 8'h0F);
    expect_bist_apb(8'hF0, 8'h0F);

    // Start from APB when idle, with a command waiting for the first cycle after done
    bist_mask = 8'hFF;
    apb_write(A_CTRL, 32'h1);
    for (int k = 0; k < 200 && core_cmd_ready !== 8'h00; k++) @(posedge clk);
    for (int s = 0; s < S; s++) feed_push(s, 8 * (traffic_base + 200) + s, 4, 0, 0);
    wait_mbist(8'hFF, MBIST_CYCLES + 2000, "APB start");
    wait_drain(4000, "command after MBIST");
    expect_bist_apb(8'hFF, 8'h00);
    expect_bist_tap(8'hFF, 8'h00);
    check_counters();
  endtask

  // ==========================================================================
  // mbist_fault
  // ==========================================================================

  localparam string FAULT_SCOREBOARD = "g_slice[0].u_slice.u_mem_sb:13:0";
  localparam string FAULT_WINDOW     = "g_slice[5].u_slice.u_mem_w1_p2:77:1";

  task automatic watch_no_mbist(input int count, input string what);
    for (int k = 0; k < count; k++) begin
      @(posedge clk);
      if (core_cmd_ready !== 8'hFF) begin
        fail($sformatf("%s: core_cmd_ready %b, an MBIST run started", what, core_cmd_ready));
        return;
      end
    end
  endtask

  task automatic expect_fail_bits(input logic [71:0] fails, input string what);
    logic [88:0] status;
    tap_mbist_status(status);
    if (status !== {1'b0, 8'h00, 8'hFF, fails})
      fail($sformatf("%s: MBIST_STATUS %023h, expected %023h", what, status, {1'b0, 8'h00, 8'hFF, fails}));
    snapshot();
    apb_expect(A_BIST, 32'h0000_00FF);
    apb_expect(A_FAIL0, fails[31:0]);
    apb_expect(A_FAIL1, fails[63:32]);
    apb_expect(A_FAIL2, {24'h0, fails[71:64]});
  endtask

  // One bit stuck in the scoreboard macro of slice 0 and in window 1 page 2
  // of slice 5, set by the macro models from the run's plusargs.
  task automatic test_mbist_fault();
    string        fault0;
    string        fault1;
    logic [71:0]  fails;
    logic [127:0] out;

    if (!$value$plusargs("mem_fault0=%s", fault0)) fault0 = "";
    if (!$value$plusargs("mem_fault1=%s", fault1)) fault1 = "";
    if (fault0 != FAULT_SCOREBOARD || fault1 != FAULT_WINDOW)
      fail($sformatf("run needs +mem_fault0=%s +mem_fault1=%s", FAULT_SCOREBOARD, FAULT_WINDOW));
    fails             = '0;
    fails[9 * 0 + 8]  = 1'b1;
    fails[9 * 5 + 6]  = 1'b1;

    // Run from the TAP
    tap_reset();
    bist_mask = 8'hFF;
    tap_mbist_start();
    wait_mbist(8'hFF, MBIST_CYCLES + 2000, "faulty macros");
    expect_fail_bits(fails, "faulty macros");

    // The Update-DR that started the run must not start another
    watch_no_mbist(1500, "after the TAP run");
    tap_ir(IR_MBIST_START);
    tap_dr(1, 128'h0, out);
    watch_no_mbist(600, "MBIST_START with a 0 shifted in");

    // trst_n right after the launch edge, before the clk side can sample it
    tap_ir(IR_MBIST_START);
    tap_dr(1, 128'h1, out);
    @(posedge tck);
    #0.001;
    pulse_trst_n();
    tap_idle();
    watch_no_mbist(2000, "start request cut by trst_n");
    expect_fail_bits(fails, "after trst_n");
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic test_resets();
    logic [127:0] out;
    real          wait_rst;
    real          wait_pre;
    real          wait_trst;
    int           written;

    random_namespaces();
    ns_sync();
    start_traffic(TRAFFIC_RANDOM, 16);
    wait_cycles(600);

    // presetn alone, then an APB access in its first cycle
    pulse_presetn();
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_NS_OFF + 12'h4, 32'h0);
    ns_sync();

    // trst_n alone, then a TMS edge in the first tck cycle
    @(posedge tck);
    #3.0;
    jtag_tms = 1'b1;
    pulse_trst_n();
    tap_idle();
    tap_dr(32, 128'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h after trst_n", out[31:0]));

    // rst_n alone, with commands waiting
    #0.7;
    pulse_rst_n();
    reset_recover("rst_n in traffic");
    wait_cycles(400);

    // All three together from a random state
    wait_rst  = real'(random_range(0, 200)) / 10.0;
    wait_pre  = real'(random_range(0, 200)) / 10.0;
    wait_trst = real'(random_range(0, 200)) / 10.0;
    fork
      begin #(wait_rst);  pulse_rst_n(RESET_NS + real'(random_range(0, 200)) / 10.0); end
      begin #(wait_pre);  pulse_presetn(RESET_NS + real'(random_range(0, 200)) / 10.0); end
      begin #(wait_trst); pulse_trst_n(RESET_NS + real'(random_range(0, 200)) / 10.0); end
    join
    tap_idle();
    tap_dr(32, 128'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h after all resets", out[31:0]));
    reset_recover("all resets");
    ns_sync();
    wait_drain(30000, "traffic after all resets");

    // trst_n with tck stopped, and rst_n meanwhile: no MBIST run may start
    tck_run = 0;
    #100;
    trst_n = 1'b0;
    #300;
    pulse_rst_n();
    #600;
    trst_n = 1'b1;
    reset_recover("rst_n with tck stopped");
    for (int k = 0; k < 300; k++) begin
      @(posedge clk);
      if (core_cmd_ready !== 8'hFF) begin
        fail("core_cmd_ready fell after rst_n with tck stopped");
        break;
      end
    end
    expect_bist_apb(8'h00, 8'h00);
    tck_run = 1;
    @(posedge tck);
    tap_idle();
    tap_dr(32, 128'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h after trst_n with tck stopped", out[31:0]));

    // Each reset at its minimum length across the namespace transfer
    for (int offset = 0; offset < 48; offset += 3) begin
      written = $urandom;
      ns_write(7, written);
      wait_cycles(offset);
      pulse_rst_n();
      reset_recover($sformatf("rst_n %0d cycles into a namespace transfer", offset));
      feed_push(offset % S, random_range(0, 32'hFFFFF), 1, 0, 7);
      wait_drain(2000, "command after rst_n in a namespace transfer");
    end
    for (int offset = 0; offset < 60; offset += 5) begin
      ns_write(7, $urandom);
      #(real'(offset) + 0.37);
      pulse_presetn();
      ns_sync();
      feed_push(offset % S, random_range(0, 32'hFFFFF), 1, 1, 7);
      wait_drain(2000, "command after presetn in a namespace transfer");
    end

    // scan_mode with rst_n high bypasses the reset synchronizers to rst_n, so
    // no state is lost, and the macros are not accessed meanwhile
    for (int s = 0; s < S; s++) begin
      auto_read[s] = 0;
      feed_push(s, random_range(0, 32'hFFFFF), 4, 0, random_range(0, 15));
    end
    for (int s = 0; s < S; s++) wait_window(s, 0, 3000);
    wait_cycles(10);
    scan_mode = 1'b1;
    wait_cycles(30);
    scan_mode = 1'b0;
    wait_cycles(10);
    for (int s = 0; s < S; s++) begin
      int id;
      id           = window_cmd(s, 0, CMD_READY);
      auto_read[s] = 1;
      if (id >= 0) ready_q[s].push_back(id);
    end
    wait_drain(3000, "windows kept through scan_mode");
    check_counters();
  endtask

  // ==========================================================================
  // release
  // ==========================================================================

  task automatic wait_window(input int s, input int w, input int limit);
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      if (window_cmd(s, w, CMD_READY) >= 0) return;
    end
    fail($sformatf("slice %0d window %0d never ready", s, w));
  endtask

  task automatic wait_released(input int s, input int limit);
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      if (!rel_valid_out[s] && rel_manual[s].size() == 0) return;
    end
    fail($sformatf("slice %0d release never completed", s));
  endtask

  task automatic read_some(input int s, input int w, input int count, input int kind);
    for (int k = 0; k < count; k++) rd_list[s].push_back((w << 10) | random_range(0, 1023) | (kind << 12));
    for (int k = 0; k < count + 8 && rd_list[s].size() > 0; k++) @(posedge clk);
    wait_cycles(5);
  endtask

  // Both windows held, then three commands: the queue takes two and the
  // third waits until the head starts, which it does, requested ahead, once
  // its window is ready.
  task automatic queue_full();
    int mark;
    int taken [S][$];
    int head  [S];
    bit all;

    // One command per window, both held while filling
    backend_hold = 1;
    for (int s = 0; s < S; s++) begin
      feed_push(s, 8 * (traffic_base + 300) + s, 1, 0, 0);
      feed_push(s, 8 * (traffic_base + 301) + s, 1, 1, 0);
    end
    for (int k = 0; k < 400; k++) begin
      all = 1;
      for (int s = 0; s < S; s++)
        if (window_cmd(s, 0, CMD_FILLING) < 0 || window_cmd(s, 1, CMD_FILLING) < 0) all = 0;
      if (all) break;
      @(posedge clk);
    end
    if (!all) fail("queue case: windows not filling");
    for (int s = 0; s < S; s++) head[s] = window_cmd(s, 0, CMD_FILLING);
    wait_cycles(4);

    // Two queued, the third waits
    mark = cmd_next;
    for (int s = 0; s < S; s++) begin
      feed_push(s, 8 * (traffic_base + 302) + s, 1, 0, 0);
      feed_push(s, 8 * (traffic_base + 303) + s, 1, 1, 0);
      feed_push(s, 8 * (traffic_base + 304) + s, 1, 0, 0);
    end
    wait_cycles(60);
    for (int id = mark; id < cmd_next; id++) taken[cmd_slice[id % POOL]].push_back(id % POOL);
    for (int s = 0; s < S; s++) begin
      if (taken[s].size() != 2)
        fail($sformatf("queue case: slice %0d took %0d commands with both windows busy, expected 2", s, taken[s].size()));
      if (core_cmd_ready[s] !== 1'b0) fail($sformatf("queue case: slice %0d core_cmd_ready high with two commands held", s));
    end

    // Window 0 ready lets the head start ahead, and the third follows
    backend_hold = 0;
    wait_drain(6000, "queue case");
    for (int s = 0; s < S; s++) taken[s].delete();
    for (int id = mark; id < cmd_next; id++) taken[cmd_slice[id % POOL]].push_back(id % POOL);
    for (int s = 0; s < S; s++) begin
      if (taken[s].size() != 3 || head[s] < 0 || cmd_rise[head[s]] < 0) begin
        fail($sformatf("queue case: slice %0d took %0d commands", s, taken[s].size()));
      end else if (cmd_transfer_cycle[taken[s][2]] < cmd_rise[head[s]] - 1) begin
        fail($sformatf("queue case: slice %0d took a third command before window 0 was ready", s));
      end else if (cmd_transfer_cycle[taken[s][2]] > cmd_rise[head[s]] + 12) begin
        fail($sformatf("queue case: slice %0d took its third command %0d cycles after window 0 was ready, limit 12",
                       s, cmd_transfer_cycle[taken[s][2]] - cmd_rise[head[s]]));
      end
      if (taken[s].size() == 3 && !cmd_was_ahead[taken[s][0]])
        fail($sformatf("queue case: slice %0d did not request the head command ahead", s));
    end
  endtask

  task automatic test_release();
    int s;
    queue_full();
    s = 2;
    auto_read[s] = 0;

    // Ready window: a few reads, then the release
    feed_push(s, 8 * traffic_base + 3, 4, 0, 0);
    wait_window(s, 0, 3000);
    rd_list[s].push_back((0 << 10) | 12'h000 | (READ_DATA << 12));
    for (int k = 0; k < 64; k++) rd_list[s].push_back((0 << 10) | random_range(0, 1023) | (READ_DATA << 12));
    wait_cycles(80);

    // Read of a free window
    read_some(s, 1, 6, READ_ZERO);

    // Release and command for the same window in one cycle
    feed_push(s, 8 * traffic_base + 11, 2, 0, 0);
    rel_manual[s].push_back(0);
    wait_released(s, 200);
    wait_window(s, 0, 3000);
    for (int k = 0; k < 512; k++) rd_list[s].push_back((0 << 10) | k | (READ_DATA << 12));
    wait_cycles(530);
    rel_manual[s].push_back(0);
    wait_released(s, 200);

    // Release of a free window
    rel_expect_err[s] = 1;
    rel_manual[s].push_back(1);
    wait_released(s, 200);

    // Release and read of a filling window
    backend_hold = 1;
    feed_push(s, 8 * traffic_base + 19, 4, 1, 0);
    for (int k = 0; k < 200 && window_cmd(s, 1, CMD_FILLING) < 0; k++) @(posedge clk);
    wait_cycles(10);
    rel_manual[s].push_back(1);
    wait_released(s, 200);
    read_some(s, 1, 5, READ_ZERO);
    backend_hold      = 0;
    rel_expect_err[s] = 0;
    wait_window(s, 1, 3000);
    for (int k = 0; k < 1024; k++) rd_list[s].push_back((1 << 10) | k | (READ_DATA << 12));
    wait_cycles(1040);
    rel_manual[s].push_back(1);
    wait_released(s, 200);

    // Reads and releases of free windows on every slice
    for (int t = 0; t < S; t++) begin
      rel_expect_err[t] = 1;
      for (int k = 0; k < 13; k++) rd_list[t].push_back(((k % 2) << 10) | random_range(0, 1023) | (READ_ZERO << 12));
      for (int k = 0; k < 7; k++) rel_manual[t].push_back(k % 2);
    end
    for (int t = 0; t < S; t++) wait_released(t, 400);
    wait_cycles(10);
    for (int t = 0; t < S; t++) rel_expect_err[t] = 0;

    // Other slices stream meanwhile, with the release rule checked on each
    auto_read[s] = 1;
    start_traffic(TRAFFIC_WORKLOAD, 2);
    wait_drain(5000, "release");
    check_counters();
  endtask

  // ==========================================================================
  // regs
  // ==========================================================================

  task automatic sb_expect(input int s, input int id, input int p, input int status);
    int          chan;
    logic [3:0]  die;
    logic [28:0] flash_page;
    logic [31:0] data;
    logic [31:0] want;
    int          index;
    index = (cmd_base[id] + p) % 64;
    xlate(cmd_version(id), cmd_ns[id], cmd_start[id] + 20'(p), chan, die, flash_page);
    want = {1'b1, 3'b0, 2'(status), 1'(cmd_win[id]), 2'(p), 3'(chan), cmd_start[id] + 20'(p)};
    sb_read(s, index, data);
    if (data !== want)
      fail($sformatf("slice %0d scoreboard entry %0d: %08h, expected %08h", s, index, data, want));
  endtask

  // Both windows of every slice with four pages each, so that every slot
  // meets every channel over the slices. Entries are read while sent and
  // again when complete.
  task automatic sb_sweep(input logic [1:0] high, input int shift);
    int requests;
    int ids [S][2];

    backend_hold = 1;
    requests     = reqs_total;
    for (int s = 0; s < S; s++) begin
      auto_read[s] = 0;
      for (int w = 0; w < 2; w++) begin
        int          ns;
        logic [31:0] offset;
        int          low;
        ns     = random_range(0, 15);
        offset = ns_offset_history[version_high % HISTORY][ns];
        low    = 8 * random_range(0, 32'h7FFD) + int'(3'(s + 4 * w + shift) - offset[2:0]);
        feed_push(s, {high, 18'(low)}, 4, w, ns);
      end
    end
    for (int k = 0; k < 800 && reqs_total < requests + 64; k++) @(posedge clk);
    if (reqs_total != requests + 64) fail($sformatf("scoreboard sweep: %0d of 64 requests sent", reqs_total - requests));
    wait_cycles(30);

    // Sent
    for (int s = 0; s < S; s++)
      for (int w = 0; w < 2; w++) begin
        ids[s][w] = window_cmd(s, w, CMD_FILLING);
        if (ids[s][w] < 0) fail($sformatf("scoreboard sweep: slice %0d window %0d not filling", s, w));
        else for (int p = 0; p < 4; p++) sb_expect(s, ids[s][w], p, 1);
      end

    // Complete
    backend_hold = 0;
    for (int s = 0; s < S; s++)
      for (int w = 0; w < 2; w++) if (ids[s][w] >= 0) wait_window(s, w, 6000);
    for (int s = 0; s < S; s++)
      for (int w = 0; w < 2; w++) if (ids[s][w] >= 0) for (int p = 0; p < 4; p++) sb_expect(s, ids[s][w], p, 2);

    for (int s = 0; s < S; s++) begin
      auto_read[s] = 1;
      for (int w = 0; w < 2; w++) if (ids[s][w] >= 0 && cmd_state[ids[s][w]] == CMD_READY) ready_q[s].push_back(ids[s][w]);
    end
    wait_drain(6000, "scoreboard sweep");
  endtask

  // Each slot in turn holds the last request of its slice, whose ID then
  // stays on the answer port, and the entry is read once complete.
  task automatic sb_last_slot();
    int ids [S];
    for (int w = 0; w < 2; w++)
      for (int count = 1; count <= 4; count++) begin
        for (int s = 0; s < S; s++) begin
          auto_read[s] = 0;
          feed_push(s, random_range(0, 32'hFFFFF), count, w, random_range(0, 15));
        end
        for (int s = 0; s < S; s++) wait_window(s, w, 3000);
        for (int s = 0; s < S; s++) begin
          ids[s] = window_cmd(s, w, CMD_READY);
          if (ids[s] >= 0) sb_expect(s, ids[s], count - 1, 2);
        end
        for (int s = 0; s < S; s++) begin
          auto_read[s] = 1;
          if (ids[s] >= 0) ready_q[s].push_back(ids[s]);
        end
        wait_drain(3000, $sformatf("last request in slot %0d", 4 * w + count - 1));
      end
  endtask

  // A SNAP write while a snapshot runs: once STATUS[1] falls, the read
  // error count of slice 1 must be no older than that write.
  task automatic snap_twice();
    int          low;
    int          high;
    logic [31:0] data;
    for (int k = 0; k < 240; k++) rd_list[1].push_back(random_range(0, 2047) | (READ_ZERO << 12));
    wait_cycles(20);
    apb_write(A_SNAP, 32'h1);
    apb_write(A_SNAP, 32'h1);
    low = expect_read_errors[1];
    apb_poll(A_STATUS, 32'h2, 32'h0, 200, "second snapshot");
    high = expect_read_errors[1];
    apb_read(A_SLICE_ERR + 12'h4, data);
    if (int'(data[23:16]) < low - 8 || int'(data[23:16]) > high)
      fail($sformatf("snapshot after a second SNAP write: %0d read errors, expected %0d to %0d", data[23:16], low - 8, high));
    wait_cycles(260);
  endtask

  // clk stops after the first snapshot and six more read errors of slice 2,
  // before the clk side sees the request fall, as with a clk much slower
  // than pclk. The snapshot of a SNAP write made meanwhile must hold all six.
  task automatic snap_clk_held();
    logic [31:0] data;

    apb_write(A_SNAP, 32'h1);
    #18.0;
    for (int k = 0; k < 6; k++) rd_list[2].push_back(random_range(0, 2047) | (READ_ZERO << 12));
    wait_cycles(14);
    clk_held = 1;
    apb_write(A_SNAP, 32'h1);
    repeat (10) @(posedge pclk);
    clk_held = 0;
    apb_poll(A_STATUS, 32'h2, 32'h0, 200, "snapshot with clk held");
    apb_read(A_SLICE_ERR + 12'h8, data);
    if (int'(data[23:16]) != expect_read_errors[2])
      fail($sformatf("snapshot after a SNAP write with clk held: %0d read errors of slice 2, expected %0d",
                     data[23:16], expect_read_errors[2]));
  endtask

  task automatic test_regs();
    logic [31:0]  data;
    logic [127:0] out;
    logic [88:0]  status;
    int           id;
    int           chan;
    logic [3:0]   die;
    logic [28:0]  flash_page;
    logic [11:0]  unmapped   [9];

    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h0C0, 12'h100, 12'h7F0, 12'hFFC};

    // Identity and reset values
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_ID | 12'h3, ID_VALUE);
    apb_expect(A_DIE_BITS, 32'h0);
    apb_expect(A_STATUS, 32'h1, 32'h7);
    apb_expect(A_CTRL, 32'h0);
    for (int n = 0; n < 16; n++) apb_expect(A_NS_OFF + 12'(4 * n), 32'h0);
    snapshot();
    apb_expect(A_BIST, 32'h0);
    apb_expect(A_FAIL0, 32'h0);
    apb_expect(A_FAIL1, 32'h0);
    apb_expect(A_FAIL2, 32'h0);
    for (int c = 0; c < C; c++) apb_expect(A_CHAN_DROP + 12'(4 * c), 32'h0);
    for (int s = 0; s < S; s++) apb_expect(A_SLICE_ERR + 12'(4 * s), 32'h0);

    // Unmapped addresses
    for (int k = 0; k < 9; k++) begin
      logic [11:0] addr;
      addr = unmapped[k];
      apb_expect(addr, 32'h0, '1, 1);
      apb_write(addr, 32'hFFFF_FFFF, 1);
    end
    apb_expect(A_DIE_BITS, 32'h0);

    // DIE_BITS limits and namespace offsets
    for (int value = 5; value < 8; value++) die_bits_write(value);
    apb_expect(A_DIE_BITS, 32'h0);
    die_bits_write(4);
    apb_expect(A_DIE_BITS, 32'h4);
    for (int n = 0; n < 16; n++) ns_write(n, $urandom);
    for (int n = 0; n < 16; n++) apb_expect(A_NS_OFF + 12'(4 * n), ns_offset_history[version_high % HISTORY][n]);
    ns_sync();

    // Scoreboard entries while sent and when complete
    backend_hold = 1;
    feed_push(3, random_range(0, 32'hFFFFF), 4, 1, 6);
    for (int k = 0; k < 200 && slice_cmds[3].size() == 0; k++) @(posedge clk);
    wait_cycles(30);
    if (slice_cmds[3].size() == 0) fail("scoreboard case: no command");
    else begin
      id = slice_cmds[3][0];
      for (int phase = 0; phase < 2; phase++) begin
        for (int p = 0; p < 4; p++) begin
          xlate(cmd_version(id), cmd_ns[id], cmd_start[id] + 20'(p), chan, die, flash_page);
          sb_read(3, (cmd_base[id] + p) % 64, data);
          if (data !== {1'b1, 3'b0, 2'(phase + 1), 1'b1, 2'(p), 3'(chan), cmd_start[id] + 20'(p)})
            fail($sformatf("scoreboard entry %0d: %08h, expected %08h", (cmd_base[id] + p) % 64, data,
                           {1'b1, 3'b0, 2'(phase + 1), 1'b1, 2'(p), 3'(chan), cmd_start[id] + 20'(p)}));
        end
        if (phase == 0) begin
          backend_hold = 0;
          auto_read[3] = 0;
          wait_window(3, 1, 3000);
        end
      end
      auto_read[3] = 1;
      ready_q[3].push_back(id);
    end
    wait_drain(3000, "scoreboard case");
    sb_sweep(2'b11, 0);
    sb_sweep(2'b00, 3);
    sb_last_slot();
    snap_twice();
    snap_clk_held();

    // TAP: IDCODE after Test-Logic-Reset, IDCODE, BYPASS and unused codes
    tap_reset();
    tap_dr(32, 128'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h after Test-Logic-Reset", out[31:0]));
    tap_idcode();
    tap_bypass(IR_BYPASS);
    tap_bypass(4'b0000);
    tap_bypass(4'b0101);
    tap_bypass(4'b1010);
    tap_mbist_status(status);
    if (status !== 89'h0) fail($sformatf("MBIST_STATUS %023h after reset, expected zero", status));
    check_counters();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // A run names one test or several, separated by commas. Each test after
  // the first starts from rst_n alone, with the bench's settings at their
  // defaults and the namespace registers as the test before left them.
  function automatic void split_tests(input string list, output string names [$]);
    int from;
    names.delete();
    from = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        if (k > from) names.push_back(list.substr(from, k - 1));
        from = k + 1;
      end
  endfunction

  task automatic settings_default();
    backend_latency_min = 1;
    backend_latency_max = 8;
    backend_chunk       = 0;
    backend_hold        = 0;
    backend_interleave  = 0;
    backend_flush_delay = 3;
    flush_junk          = 0;
    rd_random           = 0;
    rd_gaps             = 0;
    junk_inputs         = 0;
    check_latency       = 0;
    check_loop          = 0;
    check_first_grant   = 0;
    for (int c = 0; c < C; c++) begin
      credit_hold[c]      = 0;
      inject_late[c]      = 0;
      inject_late_last[c] = 0;
      inject_ungranted[c] = 0;
      inject_wrong[c]     = 0;
      inject_other_win[c] = 0;
      inject_stale[c]     = 0;
      answer_idle[c]      = 0;
    end
    for (int s = 0; s < S; s++) begin
      auto_read[s]      = 1;
      rel_expect_err[s] = 0;
      rel_at_ready[s]   = -99;
      cap_release[s]    = -1;
      stale_tags[s].delete();
      for (int w = 0; w < 2; w++) begin
        backend_extra[s][w] = 0;
        for (int p = 0; p < 4; p++) begin
          backend_page_extra[s][w][p] = 0;
          backend_page_cap[s][w][p]   = 256;
        end
      end
    end
    for (int c = 0; c < C; c++) idle_last[c] = 0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":         test_workload();
      "aligned":          test_aligned();
      "random":           test_random();
      "lockstep":         test_lockstep();
      "backend":          test_backend();
      "rst_core":         test_rst_core();
      "rst_apb":          test_rst_apb();
      "mbist":            test_mbist();
      "mbist_fault":      test_mbist_fault();
      "resets":           test_resets();
      "release":          test_release();
      "regs":             test_regs();
      "ahead_ready":      test_ahead_ready();
      "open_together":    test_open_together();
      "ahead_filling":    test_ahead_filling();
      "one_window":       test_one_window();
      "release_at_ready": test_release_at_ready();
      "rst_ahead":        test_rst_ahead();
      "late_page":        test_late_page();
      "ahead_ending":     test_ahead_ending();
      "idle_answers":     test_idle_answers();
      "other_window":     test_other_window();
      "queue_stream":     test_queue_stream();
      "owed_window":      test_owed_window();
      "idle_last":        test_idle_last();
      "pages_close":      test_pages_close();
      "slice_handover":   test_slice_handover();
      "link_starved":     test_link_starved();
      "chan_eight":       test_chan_eight();
      "chan_three":       test_chan_three();
      "chan_pairs":       test_chan_pairs();
      "paused_pair":      test_paused_pair();
      "most_owed":        test_most_owed();
      "owed_both":        test_owed_both();
      "pair_kept":        test_pair_kept();
      "path_eight":       test_path_eight();
      "snap_rst":         test_snap_rst();
      "sb_rst":           test_sb_rst();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];
    int    slots;

    errors         = 0;
    finished       = 0;
    cycle          = 0;
    judge          = 0;
    bist_mask      = '0;
    ready_seen     = '0;
    check_latency  = 0;
    worst_latency  = 0;
    rst_low_edges  = 0;
    rst_high_edges = 0;
    apb_accesses   = 0;
    watchdog_us    = 60.0;
    seed           = 1;
    tck_run        = 1;
    version_high   = 0;
    version_low    = 0;
    for (int n = 0; n < 16; n++) ns_offset_history[0][n] = 32'h0;
    ns_die_bits_history[0] = 0;
    backend_init();
    core_init();

    rst_n            = 1'b0;
    presetn          = 1'b0;
    trst_n           = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = '0;
    apb_pwdata       = '0;
    jtag_tms         = 1'b1;
    jtag_tdi         = 1'b0;
    core_cmd_valid   = '0;
    core_cmd_data    = '0;
    core_rd_en       = '0;
    core_rd_addr     = '0;
    core_rel_valid   = '0;
    core_rel_win     = '0;
    flash_req_credit = '0;
    flash_rsp_avail  = '0;
    flash_rsp_valid  = '0;
    flash_rsp_tag    = '0;
    flash_rsp_data   = '0;
    flash_flush_done = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = 0;
    void'($value$plusargs("trace=%d", trace));
    $timeformat(-9, 1, " ns", 10);
    void'($urandom(seed));
    salt         = $urandom;
    traffic_base = int'($urandom % 4096) * 16;

    split_tests(test_name, names);
    if (names.size() == 0) fail($sformatf("no test in run %s", test_name));
    if (names[0] == "random") begin
      backend_flush_delay = random_range(0, 12);
      for (int c = 0; c < C; c++) backend_slots[c] = random_range(2, 12);
    end
    if ($value$plusargs("slots=%d", slots)) begin
      if (slots < 1 || slots > PAGE_SLOTS) fail($sformatf("+slots=%0d outside 1 to %0d", slots, PAGE_SLOTS));
      else for (int c = 0; c < C; c++) backend_slots[c] = slots;
    end
    watchdog_us = 0.0;
    foreach (names[k]) watchdog_us += (names[k] inside {"mbist", "mbist_fault", "resets", "regs", "snap_rst", "chan_eight",
                                                        "chan_pairs"}) ? 150.0 : 60.0;

    power_on();
    foreach (names[k]) begin
      if (k > 0) begin
        #0.3;
        pulse_rst_n();
        settings_default();
        reset_recover($sformatf("rst_n before test %s", names[k]));
      end
      note($sformatf("test %s", names[k]));
      run_test(names[k]);
    end
    print_summary();
    finish_run();
  end

  // Watchdog, and a stop once the errors no longer tell anything new
  initial begin
    #1;
    while (!finished && $realtime < watchdog_us * 1000.0 && errors < 40) #100;
    if (!finished && errors >= 40) finish_run();
    else if (!finished) finish_run($sformatf("watchdog: no verdict after %.0f us", watchdog_us));
  end
