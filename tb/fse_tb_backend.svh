// ============================================================================
// fse_tb_backend.svh  Model of the eight flash back-end channels
// ============================================================================

  // ==========================================================================
  // Pages held by each channel
  // ==========================================================================

  bit          page_used       [C][PAGE_SLOTS];
  int          page_slice      [C][PAGE_SLOTS];
  int          page_win        [C][PAGE_SLOTS];
  logic [11:0] page_tag        [C][PAGE_SLOTS];
  logic [3:0]  page_die        [C][PAGE_SLOTS];
  logic [28:0] page_flash      [C][PAGE_SLOTS];
  int          page_cmd        [C][PAGE_SLOTS];
  int          page_slot       [C][PAGE_SLOTS];
  longint      page_order      [C][PAGE_SLOTS];
  longint      page_ready_at   [C][PAGE_SLOTS];
  int          page_ready      [C][PAGE_SLOTS];
  int          page_promised   [C][PAGE_SLOTS];
  int          page_sent       [C][PAGE_SLOTS];
  longint      page_order_next;

  // ==========================================================================
  // Channel state and settings
  // ==========================================================================

  int backend_slots       [C];
  int backend_credits     [C];
  int backend_credits_due [C];
  int backend_used        [C];
  int backend_peak        [C];
  bit data_seen           [C];
  bit credit_hold         [C];
  int flush_state         [C];
  int flush_count         [C];
  bit flush_expected      [C];
  int backend_latency_min;
  int backend_latency_max;
  int backend_chunk;
  bit backend_hold;
  bit backend_interleave;
  int backend_extra       [S][2];
  int backend_page_extra  [S][2][4];
  int backend_page_cap    [S][2][4];
  int cap_release         [S];
  int backend_flush_delay;
  bit flush_junk;

  int           pipe_kind  [C];
  int           pipe_page  [C];
  int           pipe_beat  [C];
  int           pipe_slice [C];
  int           pipe_win   [C];
  int           pipe_lost  [C];
  logic [11:0]  pipe_tag   [C];
  logic [127:0] pipe_data  [C];
  bit           grant_prev [C];
  int           gap_count  [C];

  bit           drive_credit [C];
  bit           drive_valid  [C];
  logic [11:0]  drive_tag    [C];
  logic [127:0] drive_data   [C];
  bit           drive_done   [C];
  bit           drive_avail  [C][S][2];

  // Offers as they stood at the port, by cycle
  bit           avail_at     [8][C][S][2];

  // Error injection and the counts that the design must report
  int inject_late           [C];
  int inject_late_last      [C];
  int inject_ungranted      [C];
  int inject_wrong          [C];
  int inject_other_win      [C];
  int idle_last             [C];
  int inject_stale          [C];
  int answer_idle           [C];
  int expect_drop           [C];
  int expect_stale          [S];
  int expect_read_errors    [S];
  int expect_release_errors [S];

  logic [11:0] stale_tags [S][$];

  // Beats that the top owes each channel, slice and window, as the back end sees them
  int owed [C][S][2];

  // The top's window-open state as the ports imply it: open from reset and
  // from the arrival of a release, closed once every beat has arrived.
  longint win_open_at  [S][2];
  longint win_close_at [S][2];
  int     win_left     [S][2];
  longint win_first    [S][2];
  bit     win_offered  [S][2];
  int     first_grant_worst;
  bit     check_first_grant;

  // Activity seen at the ports
  int grants_total;
  int idle_answers;
  int beats_total;
  int reqs_total;
  int full_grant_cycles;
  bit count_full_grants;
  int other_win_sent;
  int late_last_sent;
  int idle_last_sent;

  // Cycle at the flash port of the last beat of each page slot of each slice's latest command
  longint page_end [S][4];

  localparam int PIPE_IDLE  = 0;
  localparam int PIPE_BEAT  = 1;
  localparam int PIPE_DROP  = 2;
  localparam int PIPE_STALE = 3;

  function automatic void backend_init();
    page_order_next     = 0;
    backend_latency_min = 1;
    backend_latency_max = 8;
    backend_chunk       = 0;
    backend_hold        = 0;
    backend_interleave  = 0;
    backend_flush_delay = 3;
    flush_junk          = 0;
    grants_total        = 0;
    idle_answers        = 0;
    beats_total         = 0;
    reqs_total          = 0;
    full_grant_cycles   = 0;
    count_full_grants   = 0;
    other_win_sent      = 0;
    late_last_sent      = 0;
    idle_last_sent      = 0;
    first_grant_worst   = 0;
    check_first_grant   = 0;
    for (int c = 0; c < C; c++) begin
      backend_slots[c]       = 8;
      backend_credits[c]     = 0;
      backend_credits_due[c] = 0;
      backend_used[c]        = 0;
      backend_peak[c]        = 0;
      data_seen[c]           = 0;
      credit_hold[c]         = 0;
      flush_state[c]         = 0;
      flush_count[c]         = 0;
      flush_expected[c]      = 1;
      pipe_kind[c]           = PIPE_IDLE;
      pipe_page[c]           = 0;
      pipe_beat[c]           = 0;
      pipe_slice[c]          = 0;
      pipe_win[c]            = 0;
      pipe_lost[c]           = -1;
      pipe_tag[c]            = '0;
      pipe_data[c]           = '0;
      grant_prev[c]          = 0;
      gap_count[c]           = 0;
      drive_credit[c]        = 0;
      drive_valid[c]         = 0;
      drive_tag[c]           = '0;
      drive_data[c]          = '0;
      drive_done[c]          = 0;
      inject_late[c]         = 0;
      inject_late_last[c]    = 0;
      inject_ungranted[c]    = 0;
      inject_wrong[c]        = 0;
      inject_other_win[c]    = 0;
      idle_last[c]           = 0;
      inject_stale[c]        = 0;
      answer_idle[c]         = 0;
      expect_drop[c]         = 0;
      for (int s = 0; s < S; s++)
        for (int w = 0; w < 2; w++) begin
          drive_avail[c][s][w] = 0;
          owed[c][s][w]        = 0;
          for (int k = 0; k < 8; k++) avail_at[k][c][s][w] = 0;
        end
      for (int k = 0; k < PAGE_SLOTS; k++) begin
        page_used[c][k]     = 0;
        page_slice[c][k]    = 0;
        page_win[c][k]      = 0;
        page_tag[c][k]      = '0;
        page_die[c][k]      = '0;
        page_flash[c][k]    = '0;
        page_cmd[c][k]      = 0;
        page_slot[c][k]     = 0;
        page_order[c][k]    = 0;
        page_ready_at[c][k] = 0;
        page_ready[c][k]    = 0;
        page_promised[c][k] = 0;
        page_sent[c][k]     = 0;
      end
    end
    for (int s = 0; s < S; s++) begin
      for (int w = 0; w < 2; w++) begin
        backend_extra[s][w] = 0;
        for (int p = 0; p < 4; p++) begin
          backend_page_extra[s][w][p] = 0;
          backend_page_cap[s][w][p]   = 256;
        end
      end
      for (int p = 0; p < 4; p++) page_end[s][p] = -1;
      cap_release[s]           = -1;
      expect_stale[s]          = 0;
      expect_read_errors[s]    = 0;
      expect_release_errors[s] = 0;
      stale_tags[s].delete();
    end
    windows_reset();
  endfunction

  function automatic logic [11:0] slot_tag(input int s, input int id, input int p);
    return {3'(s), 1'(cmd_win[id]), 2'(p), 6'((cmd_base[id] + p) % 64)};
  endfunction

  // ==========================================================================
  // Window-open state at the top
  // ==========================================================================

  function automatic void windows_reset();
    for (int s = 0; s < S; s++)
      for (int w = 0; w < 2; w++) begin
        win_open_at[s][w]  = cycle;
        win_close_at[s][w] = -1;
        win_left[s][w]     = 0;
        win_first[s][w]    = -1;
        win_offered[s][w]  = 0;
      end
  endfunction

  // Opening and closing can be known up to two cycles ahead of the cycle asked about.
  function automatic bit window_open(input int s, input int w, input longint at);
    longint opened;
    longint closed;
    opened = win_open_at[s][w];
    closed = win_close_at[s][w];
    if (opened <= at && closed <= at) return opened > closed;
    if (opened <= at) return 1;
    if (closed <= at) return 0;
    return opened > closed ? 0 : 1;
  endfunction

  // A ready window's release reaches the window-open register two cycles after core_rel_ready.
  function automatic void window_release_arrives(input int s, input int w, input longint rel_cycle);
    if (window_open(s, w, rel_cycle) && win_left[s][w] != 0)
      fail($sformatf("slice %0d window %0d released while %0d of its beats have not arrived at the top", s, w,
                     win_left[s][w]));
    win_open_at[s][w] = rel_cycle + 2;
    win_first[s][w]   = -1;
    win_offered[s][w] = 0;
    for (int c = 0; c < C; c++) if (drive_avail[c][s][w]) win_offered[s][w] = 1;
  endfunction

  // A beat of the window answering a grant of it enters the top's input register one cycle after the port.
  function automatic void window_arrival(input int s, input int w, input longint port_cycle);
    if (win_left[s][w] <= 0) begin
      fail($sformatf("slice %0d window %0d: beat at the top with no beat of the window to arrive", s, w));
      return;
    end
    win_left[s][w]--;
    if (win_left[s][w] == 0) win_close_at[s][w] = port_cycle + 2;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  function automatic void backend_drop_all(input int c);
    for (int k = 0; k < PAGE_SLOTS; k++) page_used[c][k] = 0;
    backend_used[c]        = 0;
    backend_credits[c]     = 0;
    backend_credits_due[c] = 0;
    pipe_kind[c]           = PIPE_IDLE;
    pipe_lost[c]           = -1;
    drive_valid[c]         = 0;
    drive_credit[c]        = 0;
    for (int s = 0; s < S; s++)
      for (int w = 0; w < 2; w++) begin
        drive_avail[c][s][w] = 0;
        owed[c][s][w]        = 0;
      end
  endfunction

  // Returns 1 while the channel is flushing.
  function automatic bit backend_flush(input int c);
    bit flush;
    flush = flash_flush[c];
    if (!judge) return flush;
    if (in_reset() && flush !== 1'b1) fail($sformatf("flash_flush[%0d] is low in reset", c));
    case (flush_state[c])
      0: begin
        if (flush) begin
          if (!flush_expected[c] && rst_low_edges == 0) fail($sformatf("flash_flush[%0d] rose without rst_n", c));
          backend_drop_all(c);
          if (trace && c == 0) note("flush seen on channel 0");
          flush_state[c] = 1;
          flush_count[c] = backend_flush_delay;
        end
      end
      1: begin
        if (!flush) fail($sformatf("flash_flush[%0d] fell before flash_flush_done", c));
        if (flush_count[c] > 0) flush_count[c]--;
        else begin
          drive_done[c]  = 1;
          flush_state[c] = 2;
        end
      end
      2: begin
        if (!flush && !in_reset()) begin
          if (trace && c == 0) note("flush ended on channel 0");
          drive_done[c]          = 0;
          flush_state[c]         = 0;
          flush_expected[c]      = 0;
          backend_credits[c]     = 0;
          backend_credits_due[c] = backend_slots[c];
        end
      end
      default: ;
    endcase
    return flush_state[c] != 0 || flush;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void backend_request(input int c, input logic [47:0] word);
    logic [11:0] tag;
    int          s;
    int          w;
    int          p;
    int          id;
    int          slot;
    int          chan;
    logic [3:0]  die;
    logic [28:0] flash_page;
    logic [63:0] keep;
    int          top;

    reqs_total++;
    if (trace) note($sformatf("request ch %0d word %012h", c, word));
    if (backend_credits[c] <= 0) fail($sformatf("request on channel %0d without a credit", c));
    else backend_credits[c]--;
    if (word[47:45] != 3'b000) fail($sformatf("request on channel %0d has reserved bits %b", c, word[47:45]));

    tag = word[11:0];
    s   = int'(tag[11:9]);
    w   = int'(tag[8]);
    p   = int'(tag[7:6]);

    id = -1;
    foreach (slice_cmds[s][k]) begin
      int x;
      x = slice_cmds[s][k];
      if (id < 0 && cmd_win[x] == w && p < cmd_count[x] && !cmd_seen[x][p] && cmd_state[x] != CMD_RELEASED) id = x;
    end
    if (id < 0) begin
      fail($sformatf("request on channel %0d with tag %03h matches no command of slice %0d", c, tag, s));
      return;
    end

    if (int'(tag[5:0]) != (cmd_base[id] + p) % 64)
      fail($sformatf("slice %0d page %0d: request ID %0d, expected %0d", s, p, tag[5:0], (cmd_base[id] + p) % 64));

    // The first page of a command fixes which namespace version it used.
    if (!cmd_candidates_set[id]) begin
      top                    = version_high - cmd_version_low[id];
      cmd_candidates[id]     = (top >= 63) ? '1 : ((64'd1 << (top + 1)) - 64'd1);
      cmd_candidates_set[id] = 1;
    end
    keep = '0;
    for (int k = 0; k < 64; k++) begin
      if (cmd_candidates[id][k] && cmd_version_low[id] + k <= version_high) begin
        xlate(cmd_version_low[id] + k, cmd_ns[id], cmd_start[id] + 20'(p), chan, die, flash_page);
        if (chan == c && die == word[15:12] && flash_page == word[44:16]) keep[k] = 1'b1;
      end
    end
    if (keep == '0) begin
      xlate(cmd_version(id), cmd_ns[id], cmd_start[id] + 20'(p), chan, die, flash_page);
      fail($sformatf("slice %0d page %0d (logical %05h ns %0d): request on channel %0d die %0d page %0h, expected channel %0d die %0d page %0h",
                     s, p, cmd_start[id] + 20'(p), cmd_ns[id], c, word[15:12], word[44:16], chan, die, flash_page));
    end else begin
      cmd_candidates[id] = keep;
    end

    if (cmd_seen[id] == '0) command_started(id);
    cmd_seen[id][p] = 1'b1;
    cmd_req_last[id] = cycle;

    if (p == 0 && check_latency && cmd_quiet[id]) begin
      if (cycle - cmd_transfer_cycle[id] > 10)
        fail($sformatf("slice %0d: first request %0d cycles after the command, limit 10", s, cycle - cmd_transfer_cycle[id]));
      if (int'(cycle - cmd_transfer_cycle[id]) > worst_latency) worst_latency = int'(cycle - cmd_transfer_cycle[id]);
    end

    slot = -1;
    for (int k = 0; k < PAGE_SLOTS; k++) if (slot < 0 && !page_used[c][k]) slot = k;
    if (slot < 0 || backend_used[c] >= backend_slots[c]) begin
      fail($sformatf("channel %0d has no free request slot", c));
      return;
    end
    backend_used[c]++;
    if (backend_used[c] > backend_peak[c]) backend_peak[c] = backend_used[c];
    owed[c][s][w] += 256;
    page_used[c][slot]     = 1;
    page_slice[c][slot]    = s;
    page_win[c][slot]      = w;
    page_tag[c][slot]      = tag;
    page_die[c][slot]      = word[15:12];
    page_flash[c][slot]    = word[44:16];
    page_cmd[c][slot]      = id;
    page_slot[c][slot]     = p;
    page_order[c][slot]    = page_order_next++;
    page_ready_at[c][slot] = cycle + longint'(random_range(backend_latency_min, backend_latency_max) + backend_extra[s][w]
                                             + backend_page_extra[s][w][p]);
    page_ready[c][slot]    = 0;
    page_promised[c][slot] = 0;
    page_sent[c][slot]     = 0;
  endfunction

  // ==========================================================================
  // Grants and answers
  // ==========================================================================

  function automatic int pick_page(input int c, input int s, input int w);
    int     found;
    int     count;
    longint oldest;
    found  = -1;
    count  = 0;
    oldest = 0;
    for (int k = 0; k < PAGE_SLOTS; k++) begin
      if (page_used[c][k] && page_slice[c][k] == s && page_win[c][k] == w && page_ready[c][k] > page_promised[c][k]) begin
        count++;
        if (backend_interleave) begin
          if (random_range(1, count) == 1) found = k;
        end else if (found < 0 || page_order[c][k] < oldest) begin
          found  = k;
          oldest = page_order[c][k];
        end
      end
    end
    return found;
  endfunction

  // A beat with a chosen tag in place of the granted one. The top drops it
  // and owes the beat again unless its slice and window match the grant.
  // If they match, the top counts it as arrived and the slice drops it as stale.
  function automatic void send_foreign(input int c, input int s, input int w, input logic [11:0] tag,
                                       input logic [127:0] data, input int lost = -1);
    pipe_tag[c]   = tag;
    pipe_data[c]  = data;
    pipe_slice[c] = s;
    pipe_win[c]   = w;
    pipe_lost[c]  = lost;
    if (int'(tag[11:9]) != s || int'(tag[8]) != w) begin
      expect_drop[c]++;
      owed[c][s][w]++;
      pipe_kind[c] = PIPE_DROP;
    end else begin
      expect_stale[s]++;
      pipe_kind[c] = PIPE_STALE;
    end
  endfunction

  function automatic void backend_grant(input int c, input int s, input int w);
    int k;
    int other;
    grants_total++;
    if (!avail_at[(cycle + 5) % 8][c][s][w])
      fail($sformatf("grant of channel %0d to slice %0d window %0d, which flash_rsp_avail did not offer three cycles before",
                     c, s, w));
    if (owed[c][s][w] <= 0) fail($sformatf("grant of channel %0d to slice %0d window %0d, which is owed no beat", c, s, w));
    if (!window_open(s, w, cycle))
      fail($sformatf("grant of channel %0d to slice %0d window %0d while the window is not open at the top", c, s, w));
    if (win_first[s][w] < 0) begin
      win_first[s][w] = cycle;
      if (check_first_grant && win_offered[s][w] && win_open_at[s][w] > 0) begin
        if (int'(cycle - win_open_at[s][w]) > first_grant_worst) first_grant_worst = int'(cycle - win_open_at[s][w]);
        if (cycle - win_open_at[s][w] > 4)
          fail($sformatf("slice %0d window %0d: first grant %0d cycles after the window opened, limit 4", s, w,
                         cycle - win_open_at[s][w]));
      end
    end
    owed[c][s][w]--;
    k = pick_page(c, s, w);
    pipe_kind[c] = PIPE_IDLE;
    if (k >= 0 && answer_idle[c] > 0) begin
      answer_idle[c]--;
      k = -1;
    end
    if (k >= 0 && idle_last[c] > 0 && page_promised[c][k] == 255 && cmd_count[page_cmd[c][k]] == 1) begin
      idle_last[c]--;
      idle_last_sent++;
      k = -1;
    end
    if (k < 0) begin
      idle_answers++;
      owed[c][s][w]++;
      return;
    end

    // Stale beats with a chosen tag, each in place of a beat of the granted page
    if (stale_tags[s].size() > 0) begin
      send_foreign(c, s, w, stale_tags[s].pop_front(), {4{$urandom}});
      return;
    end

    if (inject_stale[c] > 0) begin
      inject_stale[c]--;
      send_foreign(c, s, w, page_tag[c][k] ^ 12'h001, {4{$urandom}});
      return;
    end

    if (inject_wrong[c] > 0) begin
      other = -1;
      for (int j = 0; j < PAGE_SLOTS; j++) if (other < 0 && page_used[c][j] && page_slice[c][j] != s) other = j;
      inject_wrong[c]--;
      send_foreign(c, s, w, (other >= 0) ? page_tag[c][other] : {3'(s ^ 1), page_tag[c][k][8:0]}, {4{$urandom}});
      return;
    end

    // The next beat of a page of the slice's other window. It leaves that
    // page, which therefore never completes.
    if (inject_other_win[c] > 0 && w == 0) begin
      other = -1;
      for (int j = 0; j < PAGE_SLOTS; j++)
        if (other < 0 && page_used[c][j] && page_slice[c][j] == s && page_win[c][j] != w && page_ready[c][j] > page_promised[c][j])
          other = j;
      if (other >= 0) begin
        inject_other_win[c]--;
        other_win_sent++;
        send_foreign(c, s, w, page_tag[c][other],
                     beat_word(c, page_die[c][other], page_flash[c][other], page_promised[c][other]), other);
        page_promised[c][other]++;
        return;
      end
    end

    pipe_kind[c]  = PIPE_BEAT;
    pipe_page[c]  = k;
    pipe_beat[c]  = page_promised[c][k];
    pipe_slice[c] = s;
    pipe_win[c]   = w;
    page_promised[c][k]++;
  endfunction

  function automatic void backend_drive(input int c, input bit grant_now);
    int k;
    drive_valid[c] = 0;
    case (pipe_kind[c])
      PIPE_BEAT: begin
        k = pipe_page[c];
        // A late answer is sent one cycle after its slot, which is free only if nothing was granted now.
        if (!grant_now && (inject_late[c] > 0 || (inject_late_last[c] > 0 && win_left[pipe_slice[c]][pipe_win[c]] == 1))) begin
          if (inject_late[c] > 0) inject_late[c]--;
          else begin
            inject_late_last[c]--;
            late_last_sent++;
          end
          expect_drop[c]++;
          owed[c][pipe_slice[c]][pipe_win[c]]++;
          page_promised[c][k]--;
          drive_valid[c] = 0;
          pipe_kind[c]   = PIPE_DROP;
          pipe_tag[c]    = page_tag[c][k];
          pipe_data[c]   = beat_word(c, page_die[c][k], page_flash[c][k], pipe_beat[c]);
          return;
        end
        if (page_sent[c][k] != pipe_beat[c]) fail($sformatf("bench: channel %0d beat order", c));
        drive_valid[c] = 1;
        drive_tag[c]   = page_tag[c][k];
        drive_data[c]  = beat_word(c, page_die[c][k], page_flash[c][k], pipe_beat[c]);
        beats_total++;
        page_sent[c][k]++;
        window_arrival(page_slice[c][k], page_win[c][k], cycle + 1);
        if (page_sent[c][k] == 1) command_first_beat(page_cmd[c][k], cycle + 1);
        if (page_slot[c][k] == 0 && cap_release[page_slice[c][k]] == 256 - page_sent[c][k]) begin
          backend_page_cap[page_slice[c][k]][page_win[c][k]][1] = 256;
          cap_release[page_slice[c][k]]                         = -1;
        end
        if (page_sent[c][k] == 256) page_finished(c, k, cycle + 1);
      end
      PIPE_DROP: begin
        drive_valid[c] = 1;
        drive_tag[c]   = pipe_tag[c];
        drive_data[c]  = pipe_data[c];
        if (pipe_lost[c] >= 0) begin
          k = pipe_lost[c];
          page_sent[c][k]++;
          if (page_sent[c][k] == 256) page_finished(c, k, cycle + 1);
        end
        pipe_lost[c] = -1;
      end
      PIPE_STALE: begin
        drive_valid[c] = 1;
        drive_tag[c]   = pipe_tag[c];
        drive_data[c]  = pipe_data[c];
        window_arrival(pipe_slice[c], pipe_win[c], cycle + 1);
      end
      default: begin
        if (inject_ungranted[c] > 0 && !grant_prev[c]) begin
          k = -1;
          for (int j = 0; j < PAGE_SLOTS; j++) if (k < 0 && page_used[c][j]) k = j;
          if (k >= 0) begin
            inject_ungranted[c]--;
            expect_drop[c]++;
            drive_valid[c] = 1;
            drive_tag[c]   = page_tag[c][k];
            drive_data[c]  = {4{$urandom}};
          end
        end
      end
    endcase
    pipe_kind[c] = PIPE_IDLE;
  endfunction

  function automatic void page_finished(input int c, input int k, input longint port_cycle);
    int id;
    id                                          = page_cmd[c][k];
    cmd_done[id][page_slot[c][k]]               = 1'b1;
    page_end[page_slice[c][k]][page_slot[c][k]] = port_cycle;
    if (port_cycle > cmd_last[id]) cmd_last[id] = port_cycle;
    if (cmd_done[id] == 4'((1 << cmd_count[id]) - 1)) fill_complete(id, port_cycle);
    page_used[c][k] = 0;
    backend_used[c]--;
    backend_credits_due[c]++;
  endfunction

  // ==========================================================================
  // One clock edge of the back end
  // ==========================================================================

  function automatic void backend_step();
    bit [S-1:0] granted_slices;
    int         grant_count;
    granted_slices = '0;
    grant_count    = 0;

    for (int c = 0; c < C; c++) begin
      bit          grant;
      int          s;
      int          w;
      bit          flushing;
      logic [47:0] word;

      grant    = flash_rsp_grant[c];
      s        = int'(flash_rsp_grant_slice[3*c +: 3]);
      w        = int'(flash_rsp_grant_win[c]);
      word     = flash_req_data[48*c +: 48];
      flushing = backend_flush(c);

      if (judge && in_reset() && (flash_req_valid[c] || grant))
        fail($sformatf("channel %0d: request or grant while rst_n holds the design in reset", c));
      if (judge && grant !== 1'b1 && (flash_rsp_grant_slice[3*c +: 3] !== 3'd0 || flash_rsp_grant_win[c] !== 1'b0))
        fail($sformatf("channel %0d: grant slice %0d window %0d without a grant", c, flash_rsp_grant_slice[3*c +: 3],
                       flash_rsp_grant_win[c]));
      if (judge && flash_req_valid[c] !== 1'b1 && word !== 48'h0 && !data_seen[c]) begin
        fail($sformatf("channel %0d: flash_req_data %012h in a cycle without a request (reported once)", c, word));
        data_seen[c] = 1;
      end

      if (flushing || !judge) begin
        if (judge && (flash_req_valid[c] || grant)) fail($sformatf("channel %0d: request or grant during flush", c));
        drive_valid[c]  = 0;
        // Beats sent before flash_flush_done are ignored by the top and never counted.
        if (judge && flush_junk && flush_state[c] == 1 && flush_count[c] > 0) begin
          drive_valid[c] = 1;
          drive_tag[c]   = 12'($urandom);
          drive_data[c]  = {4{$urandom}};
        end
        drive_credit[c] = 0;
        pipe_kind[c]    = PIPE_IDLE;
        grant_prev[c]   = 0;
        for (int t = 0; t < S; t++)
          for (int v = 0; v < 2; v++) begin
            drive_avail[c][t][v] = 0;
            for (int k = 0; k < 8; k++) avail_at[k][c][t][v] = 0;
          end
        continue;
      end

      if (flush_expected[c] && (flash_req_valid[c] || grant))
        fail($sformatf("channel %0d: request or grant before the flush after rst_n", c));

      // Request of the cycle that just ended
      if (flash_req_valid[c] === 1'b1) backend_request(c, word);
      else if (flash_req_valid[c] !== 1'b0) fail($sformatf("flash_req_valid[%0d] is unknown", c));

      // Credit pulse of the cycle that just ended
      if (drive_credit[c]) backend_credits[c]++;
      if (backend_credits[c] > 63) fail($sformatf("channel %0d: bench credit count over 63", c));

      // Grant of the cycle that just ended, answered two cycles later
      backend_drive(c, grant);
      if (grant === 1'b1) begin
        if (trace > 1) note($sformatf("grant ch %0d slice %0d window %0d", c, s, w));
        if (granted_slices[s]) fail($sformatf("slice %0d granted by two channels in one cycle", s));
        granted_slices[s] = 1'b1;
        grant_count++;
        if (pipe_kind[c] != PIPE_IDLE) fail("bench: answer slot taken twice");
        else backend_grant(c, s, w);
      end else if (grant !== 1'b0) begin
        fail($sformatf("flash_rsp_grant[%0d] is unknown", c));
      end
      grant_prev[c] = (grant === 1'b1);

      // Credits and readiness for the next cycle
      drive_credit[c] = 0;
      if (backend_credits_due[c] > 0 && !credit_hold[c]) begin
        drive_credit[c] = 1;
        backend_credits_due[c]--;
      end
      for (int k = 0; k < PAGE_SLOTS; k++) begin
        if (page_used[c][k] && !backend_hold && cycle >= page_ready_at[c][k] && page_ready[c][k] < 256) begin
          int cap;
          cap = backend_page_cap[page_slice[c][k]][page_win[c][k]][page_slot[c][k]];
          if (backend_chunk == 0) page_ready[c][k] = 256;
          else if (random_range(0, 3) != 0) page_ready[c][k] = (page_ready[c][k] + random_range(1, backend_chunk) > 256) ? 256
                                                         : page_ready[c][k] + random_range(1, backend_chunk);
          if (page_ready[c][k] > cap) page_ready[c][k] = cap;
        end
      end
      for (int t = 0; t < S; t++)
        for (int v = 0; v < 2; v++) drive_avail[c][t][v] = 0;
      for (int k = 0; k < PAGE_SLOTS; k++)
        if (page_used[c][k] && page_ready[c][k] > page_promised[c][k]) drive_avail[c][page_slice[c][k]][page_win[c][k]] = 1;

      // A pause in the offers leaves free answer slots for late and ungranted beats.
      if (gap_count[c] == 0 && inject_late[c] + inject_ungranted[c] > 0 && cycle % 61 == 7 * c) gap_count[c] = 6;
      if (gap_count[c] > 0) begin
        gap_count[c]--;
        for (int t = 0; t < S; t++)
          for (int v = 0; v < 2; v++) drive_avail[c][t][v] = 0;
      end
      for (int t = 0; t < S; t++)
        for (int v = 0; v < 2; v++) avail_at[(cycle + 1) % 8][c][t][v] = drive_avail[c][t][v];
    end
    if (count_full_grants && grant_count == C) full_grant_cycles++;
  endfunction
