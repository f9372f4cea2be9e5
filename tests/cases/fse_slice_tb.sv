// ============================================================================
// fse_slice_tb.sv  Slice test of request ahead, fill, read, release, MBIST
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Macro pin monitor
// ============================================================================

// The macro clock gating, the held macro inputs and the MBIST order are
// specified at the macro pins, and no slice port shows them, so a monitor is
// bound to each macro model. The models keep their instance names when the
// slice is flattened, and the macro number of the MBIST order is taken from
// that name.
package fse_slice_tb_pins;
  int unsigned clock_edges [9];
  bit          enabled     [9];
  bit          addressed   [9];
  bit          has_data    [9];
endpackage

module fse_slice_tb_macro_pins (
  input logic clk,
  input logic ce,
  input logic addr_set,
  input logic data_set
);

  import fse_slice_tb_pins::*;

  int number = -1;

  initial begin
    string name;
    name = $sformatf("%m");
    for (int i = 0; i + 11 <= name.len(); i++) begin
      if (name.substr(i, i + 7) == "u_mem_sb") begin
        number = 8;
      end else if (name.substr(i, i + 6) == "u_mem_w" && name.substr(i + 8, i + 9) == "_p") begin
        number = 4 * (int'(name[i + 7]) - 48) + int'(name[i + 10]) - 48;
      end
    end
    if (number < 0 || number > 8) begin
      $fatal(1, "no macro number in %s", name);
    end
  end

  always @(posedge clk) begin
    if (number >= 0) begin
      clock_edges[number]++;
    end
  end

  always @* begin
    if (number >= 0) begin
      enabled[number]   = ce;
      addressed[number] = addr_set;
      has_data[number]  = data_set;
    end
  end

endmodule

module fse_slice_tb;

  import fse_slice_tb_pins::*;

  localparam int LINK_CREDITS = 6;
  localparam int STREAM_CMDS  = 36;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [3:0]   scan_out;
  logic         req_enable;
  logic         req_valid;
  logic         req_credit;
  logic [38:0]  req_data;
  logic         req_ack_valid;
  logic [5:0]   req_ack_id;
  logic [2:0]   req_ack_chan;
  logic         beat_valid;
  logic [11:0]  beat_tag;
  logic [127:0] beat_data;
  logic [1:0]   win_release;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic [8:0]   bist_fail;
  logic         sb_rd_valid;
  logic [5:0]   sb_rd_index;
  logic         sb_rd_done;
  logic [27:0]  sb_rd_data;
  logic         stat_stale;
  logic         stat_rd_err;
  logic         stat_rel_err;
  logic         core_cmd_valid;
  logic         core_cmd_ready;
  logic [63:0]  core_cmd_data;
  logic [1:0]   core_win_ready;
  logic         core_rd_en;
  logic [10:0]  core_rd_addr;
  logic [127:0] core_rd_data;
  logic         core_rel_valid;
  logic         core_rel_ready;
  logic         core_rel_win;

  always #0.5 clk = ~clk;

  fse_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .req_enable     (req_enable),
    .req_valid      (req_valid),
    .req_credit     (req_credit),
    .req_data       (req_data),
    .req_ack_valid  (req_ack_valid),
    .req_ack_id     (req_ack_id),
    .req_ack_chan   (req_ack_chan),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .win_release    (win_release),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .sb_rd_valid    (sb_rd_valid),
    .sb_rd_index    (sb_rd_index),
    .sb_rd_done     (sb_rd_done),
    .sb_rd_data     (sb_rd_data),
    .stat_stale     (stat_stale),
    .stat_rd_err    (stat_rd_err),
    .stat_rel_err   (stat_rel_err),
    .core_cmd_valid (core_cmd_valid),
    .core_cmd_ready (core_cmd_ready),
    .core_cmd_data  (core_cmd_data),
    .core_win_ready (core_win_ready),
    .core_rd_en     (core_rd_en),
    .core_rd_addr   (core_rd_addr),
    .core_rd_data   (core_rd_data),
    .core_rel_valid (core_rel_valid),
    .core_rel_ready (core_rel_ready),
    .core_rel_win   (core_rel_win)
  );

  bind fakeram_256x128 fse_slice_tb_macro_pins u_pins (.clk(clk), .ce(ce_in), .addr_set(|addr_in), .data_set(|wd_in));
  bind fakeram7_64x28  fse_slice_tb_macro_pins u_pins (.clk(clk), .ce(ce_in), .addr_set(|addr_in), .data_set(|wd_in));

  // ==========================================================================
  // Shared state
  // ==========================================================================

  // Everything runs in one process at the falling edge: the outputs of cycle
  // n are read first, then the inputs of cycle n are driven. A transfer in
  // cycle n is therefore known in the same pass. The sequence acts 0.2 ns
  // after the edge, so its requests take effect from the next cycle.
  localparam int FREE       = 0;
  localparam int FILLING    = 1;
  localparam int READY      = 2;
  localparam int READY_NEXT = 3;

  typedef struct {
    logic        window;
    logic [19:0] lpn;
    int          count;
    logic [3:0]  space;
    int          late;
    int          transfer;
    int          first_req;
    int          last_req;
    int          sent;
    int          done;
    int          expect_first;
    logic [11:0] first_tag;
  } command_t;

  typedef struct {
    int          cmd;
    int          page;
    logic [11:0] tag;
    logic [19:0] lpn;
    logic        window;
    int          ready_at;
    int          granted;
    int          delivered;
  } page_t;

  typedef struct {
    logic        window;
    logic [19:0] lpn;
    int          count;
    logic [3:0]  space;
    int          late;
  } request_t;

  typedef struct {
    logic        window;
    logic [1:0]  page;
    logic [7:0]  word;
  } read_t;

  int           cycle = 0;
  int           errors = 0;

  command_t     cmds [$];
  page_t        pages [$];
  request_t     cmd_fifo [$];
  logic         rel_fifo [$];
  read_t        read_fifo [$];
  logic [11:0]  inject_tag [$];
  logic [127:0] inject_data [$];

  int           state [2];
  int           filling_cmd [2];
  int           ahead_cmd [2];
  int           ready_cmd [2];
  int           ready_due [2];
  int           last_beat [2];
  int           ready_rise [2];
  int           state_prev [2];

  int           next_start = 0;
  int           next_page_cmd = 0;
  logic [5:0]   next_id = 6'd0;
  int           requests_total = 0;
  int           req_cycles [$];
  int           in_hand = LINK_CREDITS;
  bit           credit_driven [16];
  int           credit_due [$];
  bit           credit_hold = 1'b0;
  int           credits_held = 0;
  int           first_free_credit = -1;
  int           ack_due [$];
  logic [5:0]   ack_id_queue [$];
  logic [2:0]   ack_chan_queue [$];

  bit           top_open [2];
  int           top_count [2];
  int           load_due [2];
  int           load_value [2];
  int           open_due [2];
  bit           pipe_valid [16];
  logic [11:0]  pipe_tag [16];
  logic [7:0]   pipe_word [16];
  logic [19:0]  pipe_lpn [16];
  bit           arrive_valid [16];
  logic         arrive_win [16];
  int           grant_rotor = 0;

  bit           rel_active = 1'b0;
  logic         rel_window;
  int           rel_first;
  bit           rel_check_latency;
  bit           rel_good_expect;
  int           cmd_present_from = 0;

  bit           rd_expect_valid [16];
  logic [127:0] rd_expect [16];

  bit           enable_hist [16];
  bit           bist_hist [16];
  int           bist_at = -1;
  int           bist_start_cycle = -1;
  int           bist_end_cycle = -1;

  int           stale_count = 0;
  int           rd_err_count = 0;
  int           rel_err_count = 0;
  int           rel_err_expected = 0;
  int           rise_releases = 0;
  int           refused_count = 0;
  int           done_count = 0;
  int           release_count [2];
  int           transfers = 0;
  int           firsts = 0;
  int           ready_checked = 0;
  int           ready_lenient = 0;
  int           next_checked = 0;
  int           first_checked = 0;
  int           refused_base = 0;
  int           done_base = 0;
  logic [1:0]   core_win_ready_prev = 2'b00;
  bit           transfer_prev = 1'b0;
  bit           cmd_ready_prev = 1'b0;
  bit           bist_window_seen = 1'b0;

  int unsigned  edges_seen [9];
  bit           macro_on [9];
  bit           clock_reported [9];
  bit           data_reported [9];
  bit           addr_reported [9];
  bit           beat_prev_valid = 1'b0;
  logic [2:0]   beat_prev_slot = 3'd0;
  int           bist_macros [$];
  int           bist_cycles [$];
  int           bist_overlap = 0;
  int           bist_orders = 0;

  function automatic logic [127:0] word_of(input logic [19:0] lpn, input int word);
    return {12'hC1C, lpn, 24'(word), 8'h5A, ~lpn, 12'd0, 32'(word * 3 + 1)};
  endfunction

  function automatic string state_name(input int value);
    case (value)
      FREE    : return "free";
      FILLING : return "filling";
      READY   : return "ready";
      default : return "ready with its next command requested";
    endcase
  endfunction

  function automatic bit owes_none(input int value);
    return value == FREE || value == READY;
  endfunction

  // A window that owes no page takes a command at once, unless it became
  // ready so recently that its completion entries may still be waiting for
  // the scoreboard port.
  function automatic bit takes_now(input int w);
    return state[w] == FREE || (state[w] == READY && cycle - ready_rise[w] >= 12);
  endfunction

  function automatic bit recent(input bit history [16], input int span);
    for (int i = 0; i < span; i++) begin
      if (history[(cycle - i + 16) % 16]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // ==========================================================================
  // Outputs of cycle n
  // ==========================================================================

  task automatic check_release();
    logic [1:0] expected;
    expected = 2'b00;
    if (core_rel_ready && rel_active) begin
      rel_good_expect = core_win_ready_prev[rel_window];
      if (rel_check_latency && cycle - rel_first != 2) begin
        fail($sformatf("core_rel_ready %0d cycles after core_rel_valid of a ready window", cycle - rel_first));
      end

      // A release whose core_rel_ready would fall in the cycle in which
      // core_win_ready rises waits one cycle and finds the window ready.
      if (!rel_check_latency && ready_rise[rel_window] == rel_first + 2) begin
        rise_releases++;
        if (cycle - rel_first != 3 || !rel_good_expect) begin
          fail($sformatf("release meeting the ready rise: core_rel_ready %0d cycles after core_rel_valid, window %s",
                         cycle - rel_first, rel_good_expect ? string'("ready") : string'("not ready")));
        end
      end
      if (!rel_good_expect) begin
        rel_err_expected++;
      end else begin
        expected = rel_window ? 2'b10 : 2'b01;
        release_count[rel_window]++;
        case (state[rel_window])
          READY      : state[rel_window] = FREE;
          READY_NEXT : begin
            state[rel_window]       = FILLING;
            filling_cmd[rel_window] = ahead_cmd[rel_window];
          end
          default    : fail($sformatf("window %0d released while %s", rel_window, state_name(state[rel_window])));
        endcase
      end
    end
    if (win_release !== expected) begin
      fail($sformatf("win_release %b, expected %b", win_release, expected));
    end
  endtask

  task automatic check_windows();
    for (int w = 0; w < 2; w++) begin
      if (core_win_ready[w] && !core_win_ready_prev[w]) begin
        if (state[w] != FILLING || ready_due[w] < 0) begin
          fail($sformatf("window %0d ready while %s with its fill incomplete", w, state_name(state[w])));
        end else if (cycle != ready_due[w]) begin
          fail($sformatf("window %0d ready %0d cycles after its last beat", w, cycle - last_beat[w]));
        end
        state[w]      = READY;
        ready_cmd[w]  = filling_cmd[w];
        ready_due[w]  = -1;
        ready_rise[w] = cycle;
      end else if (ready_due[w] == cycle && !core_win_ready[w]) begin
        fail($sformatf("window %0d not ready 4 cycles after its last beat", w));
      end
      if (core_win_ready[w] && !(state[w] == READY || state[w] == READY_NEXT)) begin
        fail($sformatf("core_win_ready of window %0d high while %s", w, state_name(state[w])));
      end
      if (!core_win_ready[w] && core_win_ready_prev[w] && (state[w] == READY || state[w] == READY_NEXT) &&
          !(rel_active && rel_window == w) && !recent(bist_hist, 8)) begin
        fail($sformatf("window %0d lowered its ready bit without a release", w));
      end
    end
    if (core_rel_ready && rel_active && core_win_ready[rel_window]) begin
      fail("core_rel_ready high with core_win_ready of the released window");
    end
  endtask

  task automatic check_request();
    int in_hand_before;

    in_hand += int'(credit_driven[(cycle - 2 + 16) % 16]);
    credit_driven[(cycle - 2 + 16) % 16] = 1'b0;

    // pages of a started command leave at one a cycle with a credit in hand
    if (next_page_cmd < cmds.size() && cmds[next_page_cmd].sent > 0 &&
        cmds[next_page_cmd].sent < cmds[next_page_cmd].count &&
        cmds[next_page_cmd].last_req == cycle - 1 && in_hand > 0 && !req_valid) begin
      fail($sformatf("page %0d of a command not requested in the cycle after page %0d", cmds[next_page_cmd].sent, cmds[next_page_cmd].sent - 1));
    end

    // the next command's first page follows the last page of the one before
    if (next_page_cmd > 0 && next_page_cmd < cmds.size() && cmds[next_page_cmd].sent == 0 &&
        cmds[next_page_cmd - 1].last_req == cycle - 1 && cmds[next_page_cmd].transfer <= cycle - 2 &&
        takes_now(cmds[next_page_cmd].window) && in_hand > 0 && !recent(bist_hist, 8)) begin
      next_checked++;
      if (!(req_valid && req_data[36])) begin
        fail("first page of a queued command not requested in the cycle after the last page of the command before");
      end
    end

    in_hand_before = in_hand;
    if (req_valid) begin
      take_request();
    end

    for (int i = 0; i < cmds.size(); i++) begin
      if (cmds[i].expect_first == cycle && in_hand_before > 0 && !recent(bist_hist, 8)) begin
        first_checked++;
        if (cmds[i].first_req != cycle) begin
          fail($sformatf("first request of a command not 2 cycles after its transfer in cycle %0d", cmds[i].transfer));
        end
      end
    end
  endtask

  task automatic take_request();
    command_t    command;
    int          index;
    logic [11:0] tag;
    page_t       page;

    req_cycles.push_back(cycle);
    requests_total++;
    if (in_hand < 1) begin
      fail("request without a link credit in hand");
    end
    in_hand--;
    credit_due.push_back(cycle + 4);
    tag = req_data[11:0];

    if (next_page_cmd >= cmds.size()) begin
      fail($sformatf("request %h with no command", req_data));
      return;
    end
    index   = next_page_cmd;
    command = cmds[index];

    if (tag[11:9] != 3'd0) begin
      fail("slice bits of the tag are not zero");
    end
    if (tag[5:0] != next_id) begin
      fail($sformatf("request ID %0d, expected %0d", tag[5:0], next_id));
    end
    next_id = next_id + 6'd1;
    if (req_data[36] != (command.sent == 0) || req_data[38:37] != 2'(command.count - 1) ||
        req_data[35:32] != command.space || req_data[31:12] != command.lpn + 20'(command.sent) ||
        tag[8] != command.window || tag[7:6] != 2'(command.sent)) begin
      fail($sformatf("request %h, expected page %0d of window %0d at %h, count %0d", req_data, command.sent, command.window, command.lpn, command.count));
    end

    if (command.sent == 0) begin
      if (!owes_none(state[command.window])) begin
        fail($sformatf("command for window %0d started while %s", command.window, state_name(state[command.window])));
      end
      if (state[command.window] == READY) begin
        state[command.window]     = READY_NEXT;
        ahead_cmd[command.window] = index;
      end else begin
        state[command.window]       = FILLING;
        filling_cmd[command.window] = index;
      end
      command.first_req = cycle;
      command.first_tag = tag;
      next_start++;
      firsts++;
      load_due[command.window]   = cycle + 2;
      load_value[command.window] = 256 * command.count;
    end

    page.cmd       = index;
    page.page      = command.sent;
    page.tag       = tag;
    page.lpn       = req_data[31:12];
    page.window    = command.window;
    page.ready_at  = cycle + 8 + ((command.sent == 1) ? command.late : 0);
    page.granted   = 0;
    page.delivered = 0;
    pages.push_back(page);

    ack_due.push_back(cycle + 5);
    ack_id_queue.push_back(tag[5:0]);
    ack_chan_queue.push_back(req_data[14:12]);

    command.sent++;
    command.last_req = cycle;
    cmds[index] = command;
    if (command.sent == command.count) begin
      next_page_cmd++;
    end
  endtask

  // core_cmd_ready in cycle n is checked against the commands held at the
  // end of cycle n - 1 that transferred before it, plus one if ready was
  // high in n - 1. A command counts as started in the cycle before its first
  // request. The head command may count as started earlier while its window
  // owes no page but the request port is still busy, so in that case the
  // check allows either count. Ready is not required in any cycle, and the
  // sequence checks that two commands transfer while both windows owe pages.
  task automatic check_cmd_ready();
    int  held;
    bit  ambiguous;
    held = transfers - firsts - int'(transfer_prev) + int'(cmd_ready_prev);
    ambiguous = 1'b0;
    if (next_start < cmds.size() && cmds[next_start].transfer <= cycle - 2 &&
        (owes_none(state[cmds[next_start].window]) || owes_none(state_prev[cmds[next_start].window]))) begin
      ambiguous = 1'b1;
      ready_lenient++;
    end
    if (!enable_hist[(cycle - 2 + 16) % 16] && core_cmd_ready) begin
      fail("core_cmd_ready high two cycles after req_enable low");
    end
    if (core_cmd_ready && held - int'(ambiguous) >= 2) begin
      fail($sformatf("core_cmd_ready high with %0d commands held that have not started, ready counted", held));
    end
    ready_checked++;
  endtask

  task automatic check_read();
    if (rd_expect_valid[cycle % 16]) begin
      if (core_rd_data !== rd_expect[cycle % 16]) begin
        fail($sformatf("read data %h, expected %h", core_rd_data, rd_expect[cycle % 16]));
      end
      rd_expect_valid[cycle % 16] = 1'b0;
    end
  endtask

  task automatic check_bist_hold();
    if (bist_start_cycle >= 0 && cycle >= bist_start_cycle + 2 && bist_end_cycle < 0) begin
      if (bist_refused || bist_done) begin
        bist_end_cycle = cycle;
        if (bist_done && bist_window_seen) begin
          fail("core_win_ready high during the MBIST run");
        end
      end else if (core_cmd_ready || core_rel_ready) begin
        fail("command or release taken from the second cycle after bist_start");
      end else if (bist_busy && (|core_win_ready)) begin
        bist_window_seen = 1'b1;
      end
    end
  endtask

  // A macro's clock rises at the end of exactly the cycles in which its chip
  // enable is high. Outside MBIST, write data reaches a window macro only in
  // the cycle after a beat for its page slot, and the scoreboard macro only
  // with its chip enable. A dropped beat counts, because the wrapper's write
  // data follows the slot select rather than the chip enable.
  task automatic check_macros();
    int edges;
    for (int m = 0; m < 9; m++) begin
      edges = int'(clock_edges[m] - edges_seen[m]);
      if (edges != int'(macro_on[m]) && !clock_reported[m]) begin
        clock_reported[m] = 1'b1;
        fail($sformatf("clock of macro %0d rose %0d times in a cycle with its chip enable %0b", m, edges, macro_on[m]));
      end
      if (addressed[m] && !enabled[m] && !addr_reported[m]) begin
        addr_reported[m] = 1'b1;
        fail($sformatf("address at macro %0d while it is not accessed", m));
      end
    end
    if (!bist_busy) begin
      for (int m = 0; m < 8; m++) begin
        if (has_data[m] && !(beat_prev_valid && beat_prev_slot == 3'(m)) && !data_reported[m]) begin
          data_reported[m] = 1'b1;
          fail($sformatf("write data at macro %0d without a beat for its page slot", m));
        end
      end
      if (has_data[8] && !enabled[8] && !data_reported[8]) begin
        data_reported[8] = 1'b1;
        fail("write data at the scoreboard macro while it is not accessed");
      end
    end
  endtask

  // An accepted run enables one macro at a time, 0 to 8, each for its
  // March C- length. The cycles of a refused start are not judged, since
  // the core may still read a ready window then.
  task automatic check_bist_order();
    int    count;
    int    which;
    bit    good;
    string order;

    if (bist_busy) begin
      count = 0;
      which = -1;
      for (int m = 0; m < 9; m++) begin
        if (enabled[m]) begin
          count++;
          which = m;
        end
      end
      if (count > 1) begin
        bist_overlap++;
      end else if (bist_macros.size() != 0 && bist_macros[$] == which) begin
        bist_cycles[$]++;
      end else begin
        bist_macros.push_back(which);
        bist_cycles.push_back(1);
      end
    end

    if (bist_done) begin
      while (bist_macros.size() != 0 && bist_macros[0] < 0) begin
        void'(bist_macros.pop_front());
        void'(bist_cycles.pop_front());
      end
      while (bist_macros.size() != 0 && bist_macros[$] < 0) begin
        void'(bist_macros.pop_back());
        void'(bist_cycles.pop_back());
      end
      if (bist_overlap != 0) begin
        fail($sformatf("MBIST enabled more than one macro in %0d cycles", bist_overlap));
      end
      good  = bist_macros.size() == 9;
      order = "";
      for (int i = 0; i < bist_macros.size(); i++) begin
        order = {order, $sformatf(" %0d:%0d", bist_macros[i], bist_cycles[i])};
        good &= bist_macros[i] == i && bist_cycles[i] == ((i == 8) ? 640 : 2560);
      end
      if (!good) begin
        fail($sformatf("MBIST macro:cycles%s, expected macros 0 to 8, 2560 cycles each and 640 for the scoreboard", order));
      end
      bist_orders++;
    end

    if (!bist_busy) begin
      bist_macros.delete();
      bist_cycles.delete();
      bist_overlap = 0;
    end
  endtask

  task automatic sample_macros();
    for (int m = 0; m < 9; m++) begin
      edges_seen[m] = clock_edges[m];
      macro_on[m]   = enabled[m];
    end
    beat_prev_valid = beat_valid;
    beat_prev_slot  = beat_tag[8:6];
  endtask

  // ==========================================================================
  // Inputs of cycle n: top, back end and core
  // ==========================================================================

  task automatic drive_link();
    req_credit = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      if (credit_hold) begin
        credits_held++;
      end else begin
        req_credit = 1'b1;
      end
    end else if (!credit_hold && credits_held > 0) begin
      credits_held--;
      req_credit = 1'b1;
      if (first_free_credit < 0) begin
        first_free_credit = cycle;
      end
    end
    credit_driven[cycle % 16] = req_credit;

    req_ack_valid = 1'b0;
    if (ack_due.size() != 0 && ack_due[0] <= cycle) begin
      void'(ack_due.pop_front());
      req_ack_valid = 1'b1;
      req_ack_id    = ack_id_queue.pop_front();
      req_ack_chan  = ack_chan_queue.pop_front();
    end
  endtask

  // The top's window state: open from reset and two cycles after
  // win_release, closed when its last beat reaches the input register,
  // three cycles after the grant. A beat reaches the slice pin five cycles
  // after its grant.
  task automatic drive_beats();
    int slot;
    int found;
    slot = cycle % 16;

    for (int w = 0; w < 2; w++) begin
      if (load_due[w] == cycle) begin
        if (top_count[w] != 0) begin
          fail($sformatf("window %0d count loaded with %0d beats still awaited", w, top_count[w]));
        end
        top_count[w] = load_value[w];
        load_due[w]  = -1;
      end
    end
    if (arrive_valid[slot]) begin
      top_count[arrive_win[slot]]--;
      if (top_count[arrive_win[slot]] == 0) begin
        top_open[arrive_win[slot]] = 1'b0;
      end
      arrive_valid[slot] = 1'b0;
    end
    for (int w = 0; w < 2; w++) begin
      if (open_due[w] == cycle) begin
        top_open[w] = 1'b1;
        open_due[w] = -1;
      end
      if (win_release[w]) begin
        open_due[w] = cycle + 2;
      end
    end

    // grant one beat of a ready page of an open window
    found = -1;
    for (int i = 0; i < pages.size() && found < 0; i++) begin
      int k;
      k = (grant_rotor + i) % pages.size();
      if (top_open[pages[k].window] && pages[k].ready_at <= cycle && pages[k].granted < 256) begin
        found = k;
      end
    end
    if (found >= 0) begin
      grant_rotor                       = found + 1;
      pipe_valid[(cycle + 5) % 16]      = 1'b1;
      pipe_tag[(cycle + 5) % 16]        = pages[found].tag;
      pipe_word[(cycle + 5) % 16]       = 8'(pages[found].granted);
      pipe_lpn[(cycle + 5) % 16]        = pages[found].lpn;
      arrive_valid[(cycle + 3) % 16]    = 1'b1;
      arrive_win[(cycle + 3) % 16]      = pages[found].window;
      pages[found].granted++;
    end

    // deliver the beat granted five cycles ago, or an injected one
    beat_valid = 1'b0;
    beat_tag   = 12'($urandom());
    beat_data  = {4{$urandom()}};
    if (pipe_valid[slot]) begin
      beat_valid       = 1'b1;
      beat_tag         = pipe_tag[slot];
      beat_tag[11:9]   = 3'($urandom());
      beat_data        = word_of(pipe_lpn[slot], int'(pipe_word[slot]));
      pipe_valid[slot] = 1'b0;
      for (int i = 0; i < pages.size(); i++) begin
        if (pages[i].tag == pipe_tag[slot]) begin
          pages[i].delivered++;
          if (pages[i].delivered == 256) begin
            cmds[pages[i].cmd].done++;
            if (cmds[pages[i].cmd].done == cmds[pages[i].cmd].count) begin
              last_beat[pages[i].window] = cycle;
              ready_due[pages[i].window] = cycle + 4;
            end
            pages.delete(i);
          end
          break;
        end
      end
    end else if (inject_tag.size() != 0) begin
      beat_valid = 1'b1;
      beat_tag   = inject_tag.pop_front();
      beat_data  = inject_data.pop_front();
    end
  endtask

  task automatic drive_core();
    request_t request;
    read_t    read;
    bit       clear;

    core_cmd_valid = cmd_fifo.size() != 0 && cycle >= cmd_present_from;
    if (core_cmd_valid) begin
      request       = cmd_fifo[0];
      core_cmd_data = {37'd0, request.space, request.window, 2'(request.count - 1), request.lpn};
      if (core_cmd_ready) begin
        command_t command;
        command.window       = request.window;
        command.lpn          = request.lpn;
        command.count        = request.count;
        command.space        = request.space;
        command.late         = request.late;
        command.transfer     = cycle;
        command.first_req    = -1;
        command.last_req     = -1;
        command.sent         = 0;
        command.done         = 0;
        command.expect_first = -1;
        command.first_tag    = 12'd0;
        // no command ahead of it, every earlier page sent, window owing none
        clear = next_start == cmds.size() && takes_now(request.window) && ack_due.size() == 0;
        for (int i = 0; i < cmds.size(); i++) begin
          clear &= cmds[i].sent == cmds[i].count;
        end
        if (clear) begin
          command.expect_first = cycle + 2;
        end
        cmds.push_back(command);
        void'(cmd_fifo.pop_front());
        transfers++;
        transfer_prev = 1'b1;
      end
    end

    // valid stays high through the transfer cycle and falls after it
    if (rel_active && core_rel_ready) begin
      rel_active = 1'b0;
    end else if (rel_active) begin
      core_rel_valid = 1'b1;
    end else begin
      core_rel_valid = 1'b0;
      if (rel_fifo.size() != 0 && !core_rel_ready) begin
        rel_active        = 1'b1;
        rel_window        = rel_fifo.pop_front();
        rel_first         = cycle;
        rel_check_latency = (state[rel_window] == READY || state[rel_window] == READY_NEXT) && !recent(bist_hist, 8);
        core_rel_valid    = 1'b1;
        core_rel_win      = rel_window;
      end
    end

    core_rd_en = 1'b0;
    if (read_fifo.size() != 0) begin
      read         = read_fifo.pop_front();
      core_rd_en   = 1'b1;
      core_rd_addr = {read.window, read.page, read.word};
      rd_expect_valid[(cycle + 4) % 16] = 1'b1;
      if (state[read.window] == READY || state[read.window] == READY_NEXT) begin
        rd_expect[(cycle + 4) % 16] = word_of(cmds[ready_cmd[read.window]].lpn + 20'(read.page), int'(read.word));
      end else begin
        rd_expect[(cycle + 4) % 16] = 128'd0;
      end
    end

    bist_start = (cycle == bist_at);
    if (bist_start) begin
      bist_start_cycle = cycle;
      bist_end_cycle   = -1;
      refused_base     = refused_count;
      done_base        = done_count;
      bist_window_seen = 1'b0;
    end
    bist_hist[cycle % 16] = bist_start | bist_busy | bist_done | bist_refused;
  endtask

  always @(negedge clk) begin
    cycle++;
    enable_hist[(cycle - 1) % 16] = req_enable;
    if (rst_n) begin
      check_release();
      check_windows();
      check_request();
      check_cmd_ready();
      check_read();
      check_bist_hold();
      check_macros();
      check_bist_order();
      stale_count   += int'(stat_stale);
      rd_err_count  += int'(stat_rd_err);
      rel_err_count += int'(stat_rel_err);
      refused_count += int'(bist_refused);
      done_count    += int'(bist_done);
    end
    core_win_ready_prev = core_win_ready;
    cmd_ready_prev      = core_cmd_ready;
    transfer_prev       = 1'b0;
    drive_link();
    drive_beats();
    drive_core();
    sample_macros();
    state_prev = state;
  end

  // Every output comes from a flop, so none may move between clock edges
  // while the inputs change at the falling edge.
  logic [255:0] outputs;
  logic [255:0] outputs_early;

  assign outputs = {scan_out, req_valid, req_data, win_release, bist_busy, bist_done, bist_refused,
                    bist_fail, sb_rd_done, sb_rd_data, stat_stale, stat_rd_err, stat_rel_err,
                    core_cmd_ready, core_win_ready, core_rd_data, core_rel_ready, 34'd0};

  always @(posedge clk) begin
    #0.3;
    outputs_early = outputs;
    #0.6;
    if (rst_n && outputs !== outputs_early) begin
      fail($sformatf("outputs moved between clock edges: %h", outputs ^ outputs_early));
    end
  end

  // ==========================================================================
  // Core actions
  // ==========================================================================

  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      #0.2;
    end
  endtask

  task automatic command(input logic window, input logic [19:0] lpn, input int count, input int late = 0);
    request_t request;
    request.window = window;
    request.lpn    = lpn;
    request.count  = count;
    request.space  = 4'(3 + count);
    request.late   = late;
    cmd_fifo.push_back(request);
  endtask

  task automatic inject(input logic [11:0] tag, input logic [127:0] data);
    int limit;
    inject_tag.push_back(tag);
    inject_data.push_back(data);
    limit = cycle + 400;
    while (inject_tag.size() != 0 && cycle < limit) begin
      step();
    end
    step(6);
  endtask

  task automatic wait_transfers(input int total);
    int limit;
    limit = cycle + 200;
    while (transfers < total && cycle < limit) begin
      step();
    end
    if (transfers < total) begin
      fail($sformatf("%0d commands transferred, expected %0d", transfers, total));
    end
  endtask

  task automatic read_window(input logic window, input int count);
    read_t read;
    for (int p = 0; p < count; p++) begin
      for (int i = 0; i < 256; i++) begin
        read.window = window;
        read.page   = 2'(p);
        read.word   = 8'(i);
        read_fifo.push_back(read);
      end
    end
    while (read_fifo.size() != 0) begin
      step();
    end
    step(5);
  endtask

  task automatic release_window(input logic window);
    int limit;
    rel_fifo.push_back(window);
    limit = cycle + 100;
    while ((rel_fifo.size() != 0 || rel_active) && cycle < limit) begin
      step();
    end
    if (rel_active) begin
      fail($sformatf("release of window %0d not taken", window));
    end
  endtask

  task automatic wait_ready(input logic window);
    int limit;
    limit = cycle + 4000;
    while (!core_win_ready[window] && cycle < limit) begin
      step();
    end
    if (!core_win_ready[window]) begin
      fail($sformatf("window %0d never ready", window));
    end
  endtask

  task automatic wait_started(input int index);
    int limit;
    limit = cycle + 200;
    while ((index >= cmds.size() || cmds[index].first_req < 0) && cycle < limit) begin
      step();
    end
    if (index >= cmds.size() || cmds[index].first_req < 0) begin
      fail($sformatf("command %0d never requested", index));
    end
  endtask

  task automatic expect_count(input string name, input int value, input int expected);
    if (value != expected) begin
      fail($sformatf("%s %0d, expected %0d", name, value, expected));
    end
  endtask

  // rst_n drops every command, page, credit, answer and beat in flight, so
  // the model starts again from its reset state.
  task automatic model_reset();
    cmds.delete();
    pages.delete();
    cmd_fifo.delete();
    rel_fifo.delete();
    read_fifo.delete();
    inject_tag.delete();
    inject_data.delete();
    credit_due.delete();
    ack_due.delete();
    ack_id_queue.delete();
    ack_chan_queue.delete();
    next_start        = 0;
    next_page_cmd     = 0;
    next_id           = 6'd0;
    in_hand           = LINK_CREDITS;
    credits_held      = 0;
    first_free_credit = -1;
    transfers         = 0;
    firsts            = 0;
    rel_active        = 1'b0;
    for (int w = 0; w < 2; w++) begin
      state[w]       = FREE;
      state_prev[w]  = FREE;
      filling_cmd[w] = -1;
      ahead_cmd[w]   = -1;
      ready_cmd[w]   = -1;
      ready_due[w]   = -1;
      top_open[w]    = 1'b1;
      top_count[w]   = 0;
      load_due[w]    = -1;
      open_due[w]    = -1;
    end
    for (int i = 0; i < 16; i++) begin
      credit_driven[i]   = 1'b0;
      pipe_valid[i]      = 1'b0;
      arrive_valid[i]    = 1'b0;
      rd_expect_valid[i] = 1'b0;
    end
  endtask

  // bist_start in cycle at. The outcome is checked against what transferred
  // by the cycle after it.
  task automatic run_bist(input int at, input bit expect_refused);
    int limit;
    bist_at = at;
    limit   = at + 22000;
    while (cycle < at) begin
      step();
    end
    while (refused_count == refused_base && done_count == done_base && cycle < limit) begin
      step();
    end
    if (expect_refused && (refused_count != refused_base + 1 || done_count != done_base)) begin
      fail("MBIST start not refused");
    end
    if (!expect_refused) begin
      if (done_count != done_base + 1 || refused_count != refused_base) begin
        fail("MBIST start not accepted");
      end else begin
        $display("MBIST start to done: %0d cycles", cycle - at);
        if (cycle - at < 21120 || cycle - at > 21140) begin
          fail("MBIST run length");
        end
        if (bist_fail != 9'd0) begin
          fail($sformatf("MBIST fail bits %b", bist_fail));
        end
      end
    end
    step(4);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int base;
    int at;
    int expected;
    int index;
    bit taken;

    for (int w = 0; w < 2; w++) begin
      state[w]         = FREE;
      state_prev[w]    = FREE;
      filling_cmd[w]   = -1;
      ahead_cmd[w]     = -1;
      ready_cmd[w]     = -1;
      ready_due[w]     = -1;
      last_beat[w]     = -1;
      ready_rise[w]    = -1;
      top_open[w]      = 1'b1;
      top_count[w]     = 0;
      load_due[w]      = -1;
      open_due[w]      = -1;
      release_count[w] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      credit_driven[i]   = 1'b0;
      pipe_valid[i]      = 1'b0;
      arrive_valid[i]    = 1'b0;
      rd_expect_valid[i] = 1'b0;
      enable_hist[i]     = 1'b0;
      bist_hist[i]       = 1'b0;
    end

    rst_n          = 1'b0;
    req_enable     = 1'b0;
    req_credit     = 1'b0;
    req_ack_valid  = 1'b0;
    req_ack_id     = 6'd0;
    req_ack_chan   = 3'd0;
    beat_valid     = 1'b0;
    beat_tag       = 12'd0;
    beat_data      = 128'd0;
    bist_start     = 1'b0;
    sb_rd_valid    = 1'b0;
    sb_rd_index    = 6'd0;
    core_cmd_valid = 1'b0;
    core_cmd_data  = 64'd0;
    core_rd_en     = 1'b0;
    core_rd_addr   = 11'd0;
    core_rel_valid = 1'b0;
    core_rel_win   = 1'b0;
    repeat (50) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    step(80);
    if (core_cmd_ready) begin
      fail("core_cmd_ready high before req_enable");
    end
    req_enable = 1'b1;
    step(10);

    // ------------------------------------------------------------------------
    // Six link credits after reset, next request two cycles after a credit
    // ------------------------------------------------------------------------

    credit_hold = 1'b1;
    command(1'b0, 20'h12345, 4);
    command(1'b1, 20'hFFFFE, 4);
    step(60);
    expect_count("requests on the credits held after reset", requests_total, LINK_CREDITS);
    credit_hold = 1'b0;
    step(20);
    if (requests_total < LINK_CREDITS + 1) begin
      fail("no request after credits returned");
    end else if (req_cycles[LINK_CREDITS] != first_free_credit + 2) begin
      fail($sformatf("request %0d cycles after the first returned credit", req_cycles[LINK_CREDITS] - first_free_credit));
    end
    wait_ready(1'b0);
    wait_ready(1'b1);

    // ------------------------------------------------------------------------
    // Request ahead on a ready window
    // ------------------------------------------------------------------------

    // The command is requested while window 0 is still ready. A beat for its
    // slot before the release is stale and must leave the data untouched.
    command(1'b0, 20'h00777, 1);
    wait_started(2);
    if (state[0] != READY_NEXT || !core_win_ready[0]) begin
      fail("window 0 not ready with its next command requested");
    end
    inject(cmds[2].first_tag, 128'hBAD0);
    expect_count("stale beats after a beat for a slot requested ahead", stale_count, 1);

    // Both windows owe pages now or hold the next command, so the two
    // commands behind wait, and the second waits behind the first.
    base = requests_total;
    command(1'b0, 20'h00300, 2, 400);
    command(1'b1, 20'h00500, 1);
    wait_transfers(5);
    step(40);
    expect_count("requests while the head command waits", requests_total, base);
    read_window(1'b0, 4);
    read_window(1'b1, 4);
    expect_count("requests while the head command waits", requests_total, base);

    release_window(1'b0);
    wait_ready(1'b0);
    wait_started(4);
    if (state[1] != READY_NEXT) begin
      fail("window 1 not requested ahead");
    end
    read_window(1'b0, 1);

    // Page 1 of the next fill of window 0 is held back 400 cycles, so a beat
    // for its completed page 0 arrives while the window fills.
    release_window(1'b0);
    release_window(1'b1);
    begin
      int limit;
      limit = cycle + 1000;
      while (cmds[3].done == 0 && cycle < limit) begin
        step();
      end
    end
    if (cmds[3].done != 1 || state[0] != FILLING) begin
      fail("page 0 of window 0 not complete ahead of page 1");
    end
    if (state[0] != FILLING) begin
      fail("window 0 not filling before the beat for its complete page");
    end
    inject(cmds[3].first_tag, 128'hBAD1);
    expect_count("stale beats after a beat for a complete page", stale_count, 2);
    wait_ready(1'b0);
    read_window(1'b0, 2);
    wait_ready(1'b1);
    read_window(1'b1, 1);
    release_window(1'b0);
    release_window(1'b1);
    expect_count("win_release pulses of window 0", release_count[0], 3);
    expect_count("win_release pulses of window 1", release_count[1], 2);

    // ------------------------------------------------------------------------
    // Release and read errors, stale request ID
    // ------------------------------------------------------------------------

    release_window(1'b0);
    read_window(1'b0, 1);
    step(4);
    expect_count("release errors", rel_err_count, 1);
    expect_count("read errors", rd_err_count, 256);
    expect_count("win_release pulses of window 0", release_count[0], 3);

    command(1'b0, 20'h00100, 1);
    wait_started(5);
    inject({cmds[5].first_tag[11:6], cmds[5].first_tag[5:0] + 6'd1}, 128'hBAD2);
    wait_ready(1'b0);
    expect_count("stale beats after a beat with the wrong request ID", stale_count, 3);

    // ------------------------------------------------------------------------
    // Scoreboard entry of request 0: page 0x12345 on channel 5, complete
    // ------------------------------------------------------------------------

    sb_rd_valid = 1'b1;
    sb_rd_index = 6'd0;
    step();
    sb_rd_valid = 1'b0;
    expected = 0;
    repeat (6) begin
      step();
      if (sb_rd_done) begin
        if (sb_rd_data !== {2'd2, 3'd0, 3'd5, 20'h12345}) begin
          fail($sformatf("scoreboard entry %h", sb_rd_data));
        end
        expected = -1;
      end
    end
    if (expected != -1) begin
      fail("no scoreboard answer");
    end

    // ------------------------------------------------------------------------
    // MBIST
    // ------------------------------------------------------------------------

    // refused with window 0 ready, and with a command requested ahead
    run_bist(cycle + 2, 1'b1);
    command(1'b0, 20'h00200, 1);
    wait_started(6);
    run_bist(cycle + 2, 1'b1);
    read_window(1'b0, 1);
    release_window(1'b0);
    wait_ready(1'b0);
    read_window(1'b0, 1);
    release_window(1'b0);
    step(20);

    // A command that transfers in the cycle after bist_start is taken into
    // the idle check and the start is refused. If the slice holds it off,
    // the start is accepted and the command waits for the end of the run.
    at = cycle + 3;
    while (cycle < at) begin
      step();
    end
    bist_at = cycle + 1;
    cmd_present_from = cycle + 2;
    command(1'b1, 20'h00444, 1);
    step(3);
    taken = transfers == 8 && cmds[7].transfer <= bist_at + 1;
    $display("MBIST start with a command in the next cycle: command %s", taken ? string'("taken, start refused") : string'("held off, start accepted"));
    run_bist(bist_at, taken);
    wait_ready(1'b1);
    read_window(1'b1, 1);

    // A release in the cycle after bist_start that frees the last ready
    // window lets the start be accepted, and win_release still pulses.
    rel_fifo.push_back(1'b1);
    while (!rel_active) begin
      step();
    end
    bist_at = rel_first + 1;
    step(3);
    taken = state[1] == FREE;
    $display("MBIST start with a release in the next cycle: release %s", taken ? string'("taken, start accepted") : string'("held off, start refused"));
    expect_count("win_release pulses of window 1", release_count[1], taken ? 3 : 2);
    run_bist(bist_at, !taken);
    while (rel_active) begin
      step();
    end
    expect_count("win_release pulses of window 1", release_count[1], 3);

    // service after MBIST
    command(1'b1, 20'h0ABCD, 3);
    wait_ready(1'b1);
    read_window(1'b1, 3);
    release_window(1'b1);

    // ------------------------------------------------------------------------
    // Streaming with the command queue kept full, over the epoch wrap
    // ------------------------------------------------------------------------

    base = cmds.size();
    for (int k = 0; k < STREAM_CMDS; k++) begin
      command(1'(k % 2), 20'($urandom()), $urandom_range(1, 4));
    end
    index = base;
    for (int k = 0; k < STREAM_CMDS; k++) begin
      wait_ready(1'(k % 2));
      while (cmds.size() <= base + k) begin
        step();
      end
      read_window(1'(k % 2), cmds[base + k].count);
      release_window(1'(k % 2));
    end
    if (requests_total < 80) begin
      fail("too few requests to pass the wrap of the request ID and epoch");
    end
    expect_count("stale beats", stale_count, 3);

    // ------------------------------------------------------------------------
    // Release meeting the window's ready rise
    // ------------------------------------------------------------------------

    // core_rel_ready of a release presented two cycles earlier would fall
    // from one cycle before to three cycles after core_win_ready rises. Only
    // a release after the rise counts as one of a ready window, and an early
    // one is an error that leaves the new fill ready.
    for (int offset = -1; offset <= 3; offset++) begin
      int limit;
      command(1'b0, 20'h06000 + 20'(offset + 1), 1);
      limit = cycle + 400;
      while (ready_due[0] < 0 && cycle < limit) begin
        step();
      end
      at = ready_due[0] + offset - 2;
      while (cycle < at - 1) begin
        step();
      end
      rel_fifo.push_back(1'b0);
      limit = cycle + 100;
      while ((rel_fifo.size() != 0 || rel_active) && cycle < limit) begin
        step();
      end
      step(8);
      if (core_win_ready[0]) begin
        read_window(1'b0, 1);
        release_window(1'b0);
      end
    end
    step(4);
    expect_count("release errors", rel_err_count, rel_err_expected);
    expect_count("releases meeting the ready rise", rise_releases, 1);
    $display("releases at the ready rise: %0d release errors", rel_err_expected - 1);

    // ------------------------------------------------------------------------
    // rst_n with a command requested ahead and a window filling
    // ------------------------------------------------------------------------

    base = cmds.size();
    command(1'b0, 20'h00A00, 2);
    wait_ready(1'b0);
    command(1'b0, 20'h00B00, 2);
    command(1'b1, 20'h00C00, 4, 600);
    wait_started(base + 2);
    if (state[0] != READY_NEXT || state[1] != FILLING) begin
      fail("window states before the reset");
    end
    @(negedge clk);
    #0.1;
    rst_n      = 1'b0;
    req_enable = 1'b0;
    model_reset();
    repeat (50) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    step(80);
    if (core_cmd_ready || core_win_ready != 2'b00) begin
      fail("core_cmd_ready or core_win_ready high after the reset");
    end
    req_enable = 1'b1;
    step(10);
    base        = requests_total;
    credit_hold = 1'b1;
    command(1'b0, 20'h00D00, 4);
    command(1'b1, 20'h00E00, 4);
    step(60);
    expect_count("requests on the credits held after the second reset", requests_total - base, LINK_CREDITS);
    credit_hold = 1'b0;
    wait_ready(1'b0);
    wait_ready(1'b1);
    read_window(1'b0, 4);
    read_window(1'b1, 4);
    release_window(1'b0);
    release_window(1'b1);

    // ------------------------------------------------------------------------
    // Two commands transfer while both windows owe pages, a third waits
    // ------------------------------------------------------------------------

    base = cmds.size();
    command(1'b0, 20'h01000, 4, 300);
    command(1'b1, 20'h02000, 4, 300);
    wait_started(base + 1);
    command(1'b0, 20'h03000, 1);
    command(1'b1, 20'h04000, 1);
    command(1'b0, 20'h05000, 1);
    step(40);
    expect_count("commands taken while both windows owe pages", cmds.size() - base, 4);
    wait_ready(1'b0);
    wait_started(base + 2);
    step(10);
    expect_count("commands taken once a queued command started", cmds.size() - base, 5);
    if (cmds.size() == base + 5 && cmds[base + 4].transfer < cmds[base + 2].first_req - 1) begin
      fail("third command taken before a queued command started");
    end
    read_window(1'b0, 4);
    release_window(1'b0);
    wait_ready(1'b1);
    read_window(1'b1, 4);
    release_window(1'b1);
    wait_ready(1'b0);
    read_window(1'b0, 1);
    release_window(1'b0);
    wait_ready(1'b1);
    read_window(1'b1, 1);
    release_window(1'b1);
    wait_ready(1'b0);
    read_window(1'b0, 1);
    release_window(1'b0);

    $display("requests %0d, stale %0d, read errors %0d, release errors %0d, core_cmd_ready checked in %0d cycles (%0d with the head possibly started)",
             requests_total, stale_count, rd_err_count, rel_err_count, ready_checked, ready_lenient);
    $display("first requests checked 2 cycles after the transfer: %0d, next commands checked in the cycle after the last page: %0d",
             first_checked, next_checked);
    if (first_checked < 3 || next_checked < 3) begin
      fail("too few commands met the conditions of the request latency checks");
    end
    $display("MBIST runs checked for the macro order: %0d", bist_orders);
    if (bist_orders == 0) begin
      fail("no accepted MBIST run to check the macro order");
    end

    // The sign-off reads the last line as a bench verdict, and the unit
    // target looks for TEST PASS, so both are printed.
    if (errors == 0) begin
      $display("TEST PASS");
      $display("BENCH PASS");
    end else begin
      $display("TEST FAIL");
      $display("BENCH FAIL: %0d error(s)", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("TEST FAIL");
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
