// ============================================================================
// fse_tb_core.svh  Model of the eight compute cores
// ============================================================================

  localparam int TRAFFIC_FEED     = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_ALIGNED  = 2;
  localparam int TRAFFIC_RANDOM   = 3;
  localparam int TRAFFIC_STREAM   = 4;
  localparam int TRAFFIC_ONE      = 5;
  localparam int TRAFFIC_CHAN     = 6;

  localparam int READ_DATA = 1;
  localparam int READ_ZERO = 2;
  localparam int READ_ANY  = 3;

  // ==========================================================================
  // Core state
  // ==========================================================================

  logic [63:0] feed          [S][$];
  int          traffic_mode  [S];
  int          traffic_left  [S];
  int          traffic_index [S];
  int          traffic_base;
  int          traffic_chan  [S];
  int          traffic_pages;

  bit          cmd_valid_out [S];
  logic [63:0] cmd_data_out  [S];
  bit          rd_en_out     [S];
  logic [10:0] rd_addr_out   [S];
  bit          rel_valid_out [S];
  bit          rel_win_out   [S];

  int req_count      [S];
  bit win_prev       [S][2];
  longint rel_due    [S];
  int rel_due_win    [S];
  longint rel_start  [S];
  bit rel_start_ready [S];
  int rel_at_ready   [S];
  bit ready_prev     [S];
  int ready_q        [S][$];
  int rd_cmd         [S];
  int rd_list        [S][$];
  int rel_manual     [S][$];
  bit rel_expect_err [S];
  bit auto_read      [S];
  bit rd_random;
  bit rd_gaps;
  bit junk_inputs;

  int           expect_kind   [S][8];
  int           expect_cmd    [S][8];
  int           expect_addr   [S][8];
  logic [127:0] last_rd       [S];
  bit           last_rd_valid [S];

  longint first_release [S][2];
  longint rise_times    [S][$];
  int     rise_windows  [S][$];
  int     reads_checked;
  int     cmds_total;
  int     ahead_total;
  int     fill_count    [S];

  // Window loop: last beat of a fill to the first beat of the window's next fill, at the flash port
  longint fill_end      [S][2];
  bit     drain_prompt  [S][2];
  bit     check_loop;
  int     loop_worst;
  int     loop_count;
  longint loop_sum;

  function automatic void core_init();
    traffic_base  = 0;
    rd_random     = 0;
    rd_gaps       = 0;
    junk_inputs   = 0;
    reads_checked = 0;
    cmds_total    = 0;
    ahead_total   = 0;
    traffic_pages = 1;
    cmd_next      = 0;
    check_loop    = 0;
    loop_worst    = 0;
    loop_count    = 0;
    loop_sum      = 0;
    for (int s = 0; s < S; s++) begin
      traffic_mode[s]   = TRAFFIC_FEED;
      traffic_left[s]   = 0;
      traffic_index[s]  = 0;
      traffic_chan[s]   = 0;
      fill_count[s]     = 0;
      cmd_valid_out[s]  = 0;
      cmd_data_out[s]   = '0;
      rd_en_out[s]      = 0;
      rd_addr_out[s]    = '0;
      rel_valid_out[s]  = 0;
      rel_win_out[s]    = 0;
      req_count[s]      = 0;
      win_prev[s][0]    = 0;
      win_prev[s][1]    = 0;
      rel_due[s]        = -1;
      rel_due_win[s]    = 0;
      rel_start[s]      = -1;
      rel_start_ready[s] = 0;
      rel_at_ready[s]   = -99;
      ready_prev[s]     = 0;
      fill_end[s]       = '{-1, -1};
      drain_prompt[s]   = '{0, 0};
      rd_cmd[s]         = -1;
      rel_expect_err[s] = 0;
      auto_read[s]      = 1;
      last_rd[s]        = '0;
      last_rd_valid[s]  = 0;
      first_release[s]  = '{0, 0};
      for (int k = 0; k < 8; k++) begin
        expect_kind[s][k] = 0;
        expect_cmd[s][k]  = 0;
        expect_addr[s][k] = 0;
      end
    end
    for (int id = 0; id < POOL; id++) cmd_state[id] = CMD_RELEASED;
  endfunction

  function automatic logic [63:0] command_word(input int start, input int count, input int win, input int ns);
    return {37'h0, 4'(ns), 1'(win), 2'(count - 1), 20'(start)};
  endfunction

  function automatic void feed_push(input int s, input int start, input int count, input int win, input int ns);
    feed[s].push_back(command_word(start, count, win, ns));
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic bit next_command(input int s, output logic [63:0] word);
    int          k;
    logic [31:0] offset;
    if (feed[s].size() > 0) begin
      word = feed[s].pop_front();
      return 1;
    end
    if (traffic_left[s] <= 0) return 0;
    traffic_left[s]--;
    k = traffic_base + traffic_index[s]++;
    case (traffic_mode[s])
      TRAFFIC_WORKLOAD: word = command_word(8 * k + s, 4, k % 2, 0);
      TRAFFIC_ALIGNED:  word = command_word(8 * k + 4 * (k % 2), 4, k % 2, 0);
      TRAFFIC_RANDOM:   word = command_word(random_range(0, 32'hFFFFF), random_range(1, 4), random_range(0, 1), random_range(0, 15));
      TRAFFIC_STREAM:   word = command_word(random_range(0, 32'hFFFFF), 4, k % 2, 0);
      TRAFFIC_ONE:      word = command_word(8 * k + s, 2, 0, 0);
      TRAFFIC_CHAN: begin
        offset = ns_offset_history[version_high % HISTORY][0];
        word   = command_word(8 * k + int'(3'(traffic_chan[s]) - offset[2:0]), traffic_pages, k % 2, 0);
      end
      default:      return 0;
    endcase
    return 1;
  endfunction

  function automatic void command_accept(input int s);
    int          id;
    logic [63:0] word;
    int          chan;
    logic [3:0]  die;
    logic [28:0] flash_page;
    bit          quiet;

    word = cmd_data_out[s];
    id   = cmd_next % POOL;

    // A command of a slice that waits long for the channel can still hold
    // its entry when the numbering comes round, so the next free one is taken.
    for (int k = 0; k < POOL && cmd_state[id] != CMD_RELEASED; k++) begin
      cmd_next++;
      id = cmd_next % POOL;
    end
    cmd_next++;
    cmds_total++;
    if (cmd_state[id] != CMD_RELEASED) fail("bench: command pool overrun");

    cmd_slice[id]    = s;
    cmd_start[id]    = word[19:0];
    cmd_count[id]    = int'(word[21:20]) + 1;
    cmd_win[id]      = int'(word[22]);
    cmd_ns[id]       = word[26:23];
    cmd_state[id]    = CMD_QUEUED;
    cmd_transfer_cycle[id]     = cycle;
    cmd_base[id]     = req_count[s];
    cmd_version_low[id]       = version_low;
    cmd_candidates[id]     = '0;
    cmd_candidates_set[id] = 0;
    cmd_seen[id]     = '0;
    cmd_done[id]     = '0;
    cmd_last[id]     = 0;
    cmd_first[id]    = -1;
    cmd_rise[id]     = -1;
    cmd_req_first[id] = -1;
    cmd_req_last[id] = 0;
    cmd_was_ahead[id] = 0;
    req_count[s]    += cmd_count[id];

    // Quiet means the command can leave at once: empty queue, a window that
    // owes no page, no earlier request still on the link and a credit on its
    // first channel.
    quiet = 1;
    foreach (slice_cmds[s][k]) begin
      int x;
      x = slice_cmds[s][k];
      if (cmd_state[x] == CMD_QUEUED) quiet = 0;
      if (cmd_win[x] == cmd_win[id] && cmd_state[x] inside {CMD_FILLING, CMD_AHEAD}) quiet = 0;
      if (cmd_seen[x] != 4'((1 << cmd_count[x]) - 1) || cycle - cmd_req_last[x] < 8) quiet = 0;
    end
    xlate(version_high, cmd_ns[id], cmd_start[id], chan, die, flash_page);
    if (backend_credits[chan] < 1 || flush_state[chan] != 0 || flush_expected[chan]) quiet = 0;
    cmd_quiet[id] = quiet;
    slice_cmds[s].push_back(id);
    if (trace) note($sformatf("slice %0d command %0d: start %05h count %0d window %0d ns %0d", s, id, cmd_start[id],
                              cmd_count[id], cmd_win[id], cmd_ns[id]));
  endfunction

  // ==========================================================================
  // Windows
  // ==========================================================================

  function automatic int window_cmd(input int s, input int w, input int state);
    foreach (slice_cmds[s][k]) begin
      int x;
      x = slice_cmds[s][k];
      if (cmd_win[x] == w && cmd_state[x] == state) return x;
    end
    return -1;
  endfunction

  // Commands transferred by cycle `upto` that cannot have started by the
  // cycle before this one: queued behind a head whose window still owes the
  // pages of another command and has not been ready at the port.
  function automatic int held_behind(input int s, input longint upto);
    int head;
    int count;
    head  = -1;
    count = 0;
    foreach (slice_cmds[s][k]) begin
      int x;
      x = slice_cmds[s][k];
      if (cmd_state[x] != CMD_QUEUED) continue;
      if (head < 0) head = x;
      if (cmd_transfer_cycle[x] <= upto) count++;
    end
    if (head < 0) return 0;
    foreach (slice_cmds[s][k]) begin
      int x;
      x = slice_cmds[s][k];
      if (x != head && cmd_win[x] == cmd_win[head] && cmd_state[x] inside {CMD_FILLING, CMD_AHEAD}) return count;
    end
    return 0;
  endfunction

  // First request of a command at the flash port. A window owes the pages
  // of one command at most, and a command for a ready window is requested ahead.
  function automatic void command_started(input int id);
    int s;
    int w;
    s = cmd_slice[id];
    w = cmd_win[id];
    foreach (slice_cmds[s][k]) begin
      int x;
      x = slice_cmds[s][k];
      if (x != id && cmd_win[x] == w && cmd_state[x] inside {CMD_FILLING, CMD_AHEAD})
        fail($sformatf("slice %0d window %0d: command %0d requested while command %0d still owes pages", s, w, id, x));
    end
    if (win_left[s][w] != 0)
      fail($sformatf("slice %0d window %0d: command %0d requested while %0d beats of the window are still to arrive at the top",
                     s, w, id, win_left[s][w]));
    win_left[s][w]    = 256 * cmd_count[id];
    cmd_req_first[id] = cycle;
    if (window_cmd(s, w, CMD_READY) >= 0) begin
      cmd_state[id]     = CMD_AHEAD;
      cmd_was_ahead[id] = 1;
      ahead_total++;
    end else begin
      cmd_state[id] = CMD_FILLING;
    end
    if (trace) note($sformatf("slice %0d command %0d: started, %s", s, id, cmd_state[id] == CMD_AHEAD ? "ahead" : "filling"));
  endfunction

  function automatic void command_first_beat(input int id, input longint port_cycle);
    int s;
    int w;
    int loop;
    s = cmd_slice[id];
    w = cmd_win[id];
    if (cmd_first[id] >= 0) return;
    cmd_first[id] = port_cycle;
    if (cmd_state[id] != CMD_FILLING)
      fail($sformatf("slice %0d window %0d: beat of command %0d, which is not filling", s, w, id));
    // Only rounds whose drain began in the cycle after the window was ready follow the loop of the specification.
    if (check_loop && fill_end[s][w] >= 0 && drain_prompt[s][w]) begin
      loop = int'(port_cycle - fill_end[s][w]) - 1025;
      loop_count++;
      loop_sum += loop;
      if (loop > loop_worst) loop_worst = loop;
      if (loop > 24) fail($sformatf("slice %0d window %0d: loop of %0d cycles, limit 24", s, w, loop));
    end
  endfunction

  // The last beat of a command at the flash port. A release can be placed
  // relative to the window-ready rise that follows it.
  function automatic void fill_complete(input int id, input longint port_cycle);
    int s;
    s = cmd_slice[id];
    if (rel_at_ready[s] > -99 && rel_due[s] < 0 && !rel_valid_out[s]) begin
      rel_due[s]      = port_cycle + 7 + rel_at_ready[s] - 1;
      rel_due_win[s]  = cmd_win[id];
      rel_at_ready[s] = -99;
    end
  endfunction

  function automatic void window_rise(input int s, input int w);
    int         id;
    logic [3:0] full;
    id = window_cmd(s, w, CMD_FILLING);
    if (id < 0) begin
      fail($sformatf("slice %0d window %0d ready with no filling command", s, w));
      return;
    end
    full = 4'((1 << cmd_count[id]) - 1);
    if (cmd_done[id] != full)
      fail($sformatf("slice %0d window %0d ready with pages %b of %b sent", s, w, cmd_done[id], full));
    else if (cycle - cmd_last[id] != 7)
      fail($sformatf("slice %0d window %0d ready %0d cycles after its last beat at the flash port, expected 7",
                     s, w, cycle - cmd_last[id]));
    fill_end[s][w] = cmd_last[id];
    cmd_rise[id]   = cycle;
    cmd_state[id]  = CMD_READY;
    fill_count[s]++;
    ready_q[s].push_back(id);
    if (trace) note($sformatf("slice %0d command %0d: window %0d ready", s, id, w));
    rise_times[s].push_back(cycle);
    rise_windows[s].push_back(w);
  endfunction

  function automatic void core_reset(input int s);
    foreach (slice_cmds[s][k]) cmd_state[slice_cmds[s][k]] = CMD_RELEASED;
    slice_cmds[s].delete();
    ready_q[s].delete();
    rd_list[s].delete();
    rel_manual[s].delete();
    rd_cmd[s]        = -1;
    rd_en_out[s]     = 0;
    rel_valid_out[s] = 0;
    rel_due[s]       = -1;
    rel_start[s]     = -1;
    ready_prev[s]    = 0;
    fill_end[s]      = '{-1, -1};
    req_count[s]     = 0;
    win_prev[s][0]   = 0;
    win_prev[s][1]   = 0;
    last_rd_valid[s] = 0;
    for (int k = 0; k < 8; k++) expect_kind[s][k] = 0;
  endfunction

  // ==========================================================================
  // Reads
  // ==========================================================================

  function automatic void read_check(input int s);
    int           slot;
    logic [127:0] got;
    logic [127:0] want;
    int           addr;
    slot = int'(cycle % 8);
    got  = core_rd_data[128*s +: 128];
    addr = expect_addr[s][slot];
    case (expect_kind[s][slot])
      READ_DATA: begin
        want = expected_word(expect_cmd[s][slot], (addr >> 8) & 3, addr & 255);
        reads_checked++;
        if (got !== want)
          fail($sformatf("slice %0d read %03h: data %032h, expected %032h", s, addr, got, want));
      end
      READ_ZERO: begin
        if (got !== '0) fail($sformatf("slice %0d read %03h of a window not ready: data %032h, expected zero", s, addr, got));
      end
      READ_ANY: ;
      default: begin
        // MBIST drives the read path of its slice, and the core has nothing to read then.
        if (bist_mask[s]) last_rd_valid[s] = 0;
        else if (last_rd_valid[s] && got !== last_rd[s])
          fail($sformatf("slice %0d: core_rd_data changed with no read", s));
      end
    endcase
    if (expect_kind[s][slot] != 0) begin
      last_rd[s]       = got;
      last_rd_valid[s] = 1;
    end
    expect_kind[s][slot] = 0;
  endfunction

  function automatic void read_start(input int s);
    int id;
    int count;
    int addr  [$];
    id        = ready_q[s].pop_front();
    rd_cmd[s] = id;
    drain_prompt[s][cmd_win[id]] = (cmd_rise[id] == cycle) && !rd_gaps;
    for (int p = 0; p < cmd_count[id]; p++)
      for (int i = 0; i < 256; i++) addr.push_back((cmd_win[id] << 10) | (p << 8) | i | (READ_DATA << 12));
    if (rd_random) begin
      count = addr.size();
      for (int k = count - 1; k > 0; k--) begin
        int j;
        int x;
        j = random_range(0, k);
        x = addr[k];
        addr[k] = addr[j];
        addr[j] = x;
      end
    end
    foreach (addr[k]) rd_list[s].push_back(addr[k]);
  endfunction

  function automatic void read_issue(input int s);
    int entry;
    int kind;
    int addr;
    int slot;
    int id;
    rd_en_out[s] = 0;
    if (rd_list[s].size() == 0) return;
    if (rd_gaps && random_range(0, 3) == 0) return;
    entry = rd_list[s].pop_front();
    kind  = entry >> 12;
    addr  = entry & 12'hFFF;
    slot  = int'((cycle + 5) % 8);
    id    = window_cmd(s, (addr >> 10) & 1, CMD_READY);
    if (kind == READ_DATA && id < 0) fail($sformatf("bench: slice %0d reads window %0d that is not ready", s, (addr >> 10) & 1));
    if (kind == READ_ZERO) expect_read_errors[s]++;
    rd_en_out[s]         = 1;
    rd_addr_out[s]       = 11'(addr);
    expect_kind[s][slot] = kind;
    expect_cmd[s][slot]  = id;
    expect_addr[s][slot] = addr & 11'h7FF;

    // Release in the cycle after the data of the last read
    if (auto_read[s] && rd_cmd[s] >= 0 && rd_list[s].size() == 0 && rel_due[s] < 0) begin
      rel_due[s]     = cycle + 5;
      rel_due_win[s] = cmd_win[rd_cmd[s]];
      rd_cmd[s]      = -1;
    end
  endfunction

  // ==========================================================================
  // One clock edge of the cores
  // ==========================================================================

  function automatic void core_step();
    for (int s = 0; s < S; s++) begin
      bit win_now [2];
      int w;

      if (rst_n !== 1'b1) begin
        if (judge && in_reset()) begin
          if (cmd_valid_out[s] && core_cmd_ready[s] !== 1'b0) fail($sformatf("slice %0d: core_cmd_ready high in reset", s));
          if (core_win_ready[2*s +: 2] !== 2'b00) fail($sformatf("slice %0d: core_win_ready high in reset", s));
          if (rel_valid_out[s] && core_rel_ready[s] !== 1'b0) fail($sformatf("slice %0d: core_rel_ready high in reset", s));
        end
        core_reset(s);
        continue;
      end
      if (!judge) continue;

      // Command port
      if (cmd_valid_out[s]) begin
        if (core_cmd_ready[s] === 1'b1) begin
          command_accept(s);
          cmd_valid_out[s] = 0;
        end else if (core_cmd_ready[s] !== 1'b0) begin
          fail($sformatf("slice %0d: core_cmd_ready is unknown", s));
        end
      end
      if (!cmd_valid_out[s]) begin
        logic [63:0] word;
        if (next_command(s, word)) begin
          cmd_valid_out[s] = 1;
          cmd_data_out[s]  = word;
        end
      end

      // Read data of the read four cycles back
      read_check(s);

      // Release port
      if (rel_valid_out[s] && rel_start[s] < 0) begin
        rel_start[s]       = cycle;
        rel_start_ready[s] = core_win_ready[2*s + rel_win_out[s]] === 1'b1;
      end
      if (rel_valid_out[s] && core_rel_ready[s] === 1'b1) begin
        int id;
        int ahead;
        w  = rel_win_out[s];
        id = window_cmd(s, w, CMD_READY);
        if (core_win_ready[2*s + w] !== 1'b0)
          fail($sformatf("slice %0d: core_rel_ready high while window %0d is still ready", s, w));
        if (trace) note($sformatf("slice %0d: release of window %0d, command %0d", s, w, id));
        if (first_release[s][w] < 0) first_release[s][w] = cycle;

        // A release counts as one of a ready window when the window was ready at the port in the cycle before.
        if (win_prev[s][w] && id >= 0) begin
          if (rel_start_ready[s] && cycle - rel_start[s] != 2)
            fail($sformatf("slice %0d: core_rel_ready %0d cycles after core_rel_valid for ready window %0d, expected 2",
                           s, cycle - rel_start[s], w));
          // A release whose input register holds it in the cycle before the rise meets the rise.
          if (cmd_rise[id] == rel_start[s] + 2 && cycle - rel_start[s] != 3)
            fail($sformatf("slice %0d: core_rel_ready %0d cycles after a core_rel_valid that met the rise of window %0d, expected 3",
                           s, cycle - rel_start[s], w));
          cmd_state[id] = CMD_RELEASED;
          foreach (slice_cmds[s][k]) if (slice_cmds[s][k] == id) begin
            slice_cmds[s].delete(k);
            break;
          end
          ahead = window_cmd(s, w, CMD_AHEAD);
          if (ahead >= 0) cmd_state[ahead] = CMD_FILLING;
          window_release_arrives(s, w, cycle);
        end else if (id >= 0 && !rel_expect_err[s]) begin
          fail($sformatf("slice %0d: core_win_ready of window %0d fell before core_rel_ready of its release", s, w));
        end else begin
          if (!rel_expect_err[s]) fail($sformatf("slice %0d: bench released window %0d that is not ready", s, w));
          expect_release_errors[s]++;
        end
        rel_valid_out[s] = 0;
        rel_start[s]     = -1;
      end

      // Window ready
      for (w = 0; w < 2; w++) begin
        win_now[w] = core_win_ready[2*s + w];
        if (core_win_ready[2*s + w] !== 1'b0 && core_win_ready[2*s + w] !== 1'b1)
          fail($sformatf("slice %0d: core_win_ready[%0d] is unknown", s, w));
        if (bist_mask[s] && win_now[w]) fail($sformatf("slice %0d: window ready during MBIST", s));
        if (win_now[w] && !win_prev[s][w]) window_rise(s, w);
        if (!win_now[w] && win_prev[s][w] && window_cmd(s, w, CMD_READY) >= 0 && !(rel_valid_out[s] && rel_win_out[s] == w))
          fail($sformatf("slice %0d: window %0d ready fell without a release", s, w));
        win_prev[s][w] = win_now[w];
      end

      // Release after the data of the last read, then the next ready window
      if (!rel_valid_out[s]) begin
        if (rel_due[s] >= 0 && cycle >= rel_due[s]) begin
          rel_valid_out[s] = 1;
          rel_win_out[s]   = rel_due_win[s];
          rel_due[s]       = -1;
        end else if (rel_manual[s].size() > 0 && rel_due[s] < 0) begin
          rel_valid_out[s] = 1;
          rel_win_out[s]   = rel_manual[s].pop_front();
        end
      end
      // core_cmd_ready in this cycle only if the commands held in the cycle
      // before, with one more if ready was high then, are at most one
      if (core_cmd_ready[s] === 1'b1 && held_behind(s, cycle - 2) + int'(ready_prev[s]) >= 2)
        fail($sformatf("slice %0d: core_cmd_ready high after a cycle with %0d commands held behind a window that owes pages%s",
                       s, held_behind(s, cycle - 2), ready_prev[s] ? " and core_cmd_ready high" : ""));
      ready_prev[s] = core_cmd_ready[s] === 1'b1;

      if (auto_read[s] && rd_cmd[s] < 0 && rel_due[s] < 0 && !rel_valid_out[s] && ready_q[s].size() > 0) read_start(s);
      else if (!auto_read[s]) ready_q[s].delete();
      read_issue(s);
    end
  endfunction

  // ==========================================================================
  // Window period
  // ==========================================================================

  function automatic void rise_mark();
    for (int s = 0; s < S; s++) begin
      rise_times[s].delete();
      rise_windows[s].delete();
    end
  endfunction

  // Mean over slices of the spacing of window-ready rises, leaving out each
  // slice's first two windows. Whole pairs of windows only, since the two
  // windows of a slice can settle at different fill times.
  function automatic real window_period(output bit valid);
    real total;
    int  slices;
    total  = 0.0;
    slices = 0;
    valid  = 1;
    for (int s = 0; s < S; s++) begin
      int n;
      n = rise_times[s].size();
      if (n % 2 == 0) n--;
      if (n < 5) begin
        valid = 0;
        continue;
      end
      total += real'(rise_times[s][n - 1] - rise_times[s][2]) / real'(n - 3);
      slices++;
    end
    if (slices == 0) return 0.0;
    return total / real'(slices);
  endfunction

  // ==========================================================================
  // Master clock edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      rst_low_edges = 0;
      rst_high_edges++;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
    end
    if (in_reset()) begin
      for (int c = 0; c < C; c++) flush_expected[c] = 1;
      windows_reset();
    end
    if (rst_n !== 1'b1) ready_seen = '0;
    else ready_seen = ready_seen | (core_cmd_ready & ~bist_mask);
    if (!judge && rst_low_edges >= 8) judge = 1;
    if (in_reset()) begin
      for (int c = 0; c < C; c++) expect_drop[c] = 0;
      for (int s = 0; s < S; s++) begin
        expect_stale[s]          = 0;
        expect_read_errors[s]    = 0;
        expect_release_errors[s] = 0;
      end
    end

    backend_step();
    core_step();

    for (int s = 0; s < S; s++) begin
      core_cmd_valid[s]         <= cmd_valid_out[s];
      core_cmd_data[64*s +: 64] <= cmd_data_out[s];
      core_rd_en[s]             <= rd_en_out[s];
      core_rd_addr[11*s +: 11]  <= (rd_en_out[s] || !junk_inputs) ? rd_addr_out[s] : 11'($urandom);
      core_rel_valid[s]         <= rel_valid_out[s];
      core_rel_win[s]           <= rel_win_out[s];
    end
    for (int c = 0; c < C; c++) begin
      flash_req_credit[c]          <= drive_credit[c];
      flash_rsp_valid[c]           <= drive_valid[c];
      flash_rsp_tag[12*c +: 12]    <= (drive_valid[c] || !junk_inputs) ? drive_tag[c] : 12'($urandom);
      flash_rsp_data[128*c +: 128] <= (drive_valid[c] || !junk_inputs) ? drive_data[c] : {4{$urandom}};
      flash_flush_done[c]          <= drive_done[c];
      for (int s = 0; s < S; s++)
        for (int w = 0; w < 2; w++) flash_rsp_avail[16*c + 2*s + w] <= drive_avail[c][s][w];
    end
  end
