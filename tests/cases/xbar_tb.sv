// ============================================================================
// xbar_tb.sv  Return crossbar unit testbench
// ============================================================================

`timescale 1ns/1ps

module xbar_tb;

  localparam int CYCLES = 4000;
  localparam int DEPTH  = 8;

  logic            clk = 1'b0;
  logic            rst_sync_n;
  logic [7:0]      rsp_valid;
  logic [95:0]     rsp_tag;
  logic [1023:0]   rsp_data;
  logic [7:0]      grant_valid;
  logic [23:0]     grant_slice;
  logic [7:0]      grant_win;
  logic [7:0]      chan_flush;
  logic [7:0]      beat_valid;
  logic [71:0]     beat_tag_n;
  logic [1023:0]   beat_data_n;
  logic [7:0]      arrive_valid;
  logic [7:0]      arrive_win;
  logic [7:0]      idle_valid;
  logic [23:0]     idle_slice;
  logic [7:0]      idle_win;
  logic [127:0]    drop_count;

  always #0.5 clk = ~clk;

  top_xbar #(
    .NUM_SLICES (8)
  ) dut (
    .clk             (clk),
    .rst_chan_n      ({8{rst_sync_n}}),
    .rst_slice_n     ({8{rst_sync_n}}),
    .flash_rsp_valid (rsp_valid),
    .flash_rsp_tag   (rsp_tag),
    .flash_rsp_data  (rsp_data),
    .grant_valid     (grant_valid),
    .grant_slice     (grant_slice),
    .grant_win       (grant_win),
    .chan_flush      (chan_flush),
    .beat_valid      (beat_valid),
    .beat_tag_n      (beat_tag_n),
    .beat_data_n     (beat_data_n),
    .arrive_valid    (arrive_valid),
    .arrive_win      (arrive_win),
    .idle_valid      (idle_valid),
    .idle_slice      (idle_slice),
    .idle_win        (idle_win),
    .drop_count      (drop_count)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // Entries are kept by cycle number modulo DEPTH.
  int           granted [DEPTH][8];
  logic         granted_win [DEPTH][8];
  bit           want_valid [DEPTH][8];
  bit           want_arrive [DEPTH][8];
  logic         want_arrive_win [DEPTH][8];
  logic         want_idle_win [DEPTH][8];
  logic [11:0]  want_tag [DEPTH][8];
  logic [127:0] want_data [DEPTH][8];
  bit           want_idle [DEPTH][8];
  int           want_idle_slice [DEPTH][8];
  int           drops [8];
  int           errors;
  int           cycle;
  int           delivered;
  int           idles;
  int           wrong_window;

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic clear_slot(input int slot);
    for (int i = 0; i < 8; i++) begin
      granted[slot][i]         = -1;
      granted_win[slot][i]     = 1'b0;
      want_valid[slot][i]      = 1'b0;
      want_arrive[slot][i]     = 1'b0;
      want_arrive_win[slot][i] = 1'b0;
      want_idle_win[slot][i]   = 1'b0;
      want_tag[slot][i]        = '0;
      want_data[slot][i]       = '0;
      want_idle[slot][i]       = 1'b0;
      want_idle_slice[slot][i] = 0;
    end
  endtask

  // A beat answering a grant of its slice and window is counted as arrived
  // in the cycle after the port and reaches the slice side one cycle later.
  task automatic check_arrivals(input int slot);
    for (int s = 0; s < 8; s++) begin
      if (arrive_valid[s] !== want_arrive[slot][s] || (arrive_valid[s] && arrive_win[s] !== want_arrive_win[slot][s])) begin
        $display("BENCH FAIL cycle %0d slice %0d: arrival %b window %b, expected %b window %b", cycle, s,
                 arrive_valid[s], arrive_win[s], want_arrive[slot][s], want_arrive_win[slot][s]);
        errors++;
      end
    end
  endtask

  task automatic check_outputs(input int slot);
    for (int s = 0; s < 8; s++) begin
      if (beat_valid[s] !== want_valid[slot][s]) begin
        $display("BENCH FAIL cycle %0d slice %0d: beat_valid %b, expected %b", cycle, s, beat_valid[s], want_valid[slot][s]);
        errors++;
      end else if (want_valid[slot][s] && (~beat_tag_n[9*s +: 9] !== want_tag[slot][s][8:0] || ~beat_data_n[128*s +: 128] !== want_data[slot][s])) begin
        $display("BENCH FAIL cycle %0d slice %0d: wrong beat", cycle, s);
        errors++;
      end
      if (beat_valid[s]) begin
        delivered++;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (idle_valid[c] !== want_idle[slot][c] ||
          (idle_valid[c] && (int'(idle_slice[3*c +: 3]) != want_idle_slice[slot][c] || idle_win[c] !== want_idle_win[slot][c]))) begin
        $display("BENCH FAIL cycle %0d channel %0d: idle report %b, expected %b", cycle, c, idle_valid[c], want_idle[slot][c]);
        errors++;
      end
      if (idle_valid[c]) begin
        idles++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  // Grants go to distinct slices and name a window. The back end answers two
  // cycles later with the granted slice's beat of the granted window, an
  // idle cycle, a beat of another slice or of the other window, and now and
  // then sends a beat that was never granted.
  task automatic drive_cycle(input bit allow_errors);
    int   order [8];
    int   swap;
    int   other;
    int   pick;
    int   slot;
    int   report_slot;
    int   arrive_slot;
    logic [11:0] tag;

    slot        = cycle % DEPTH;
    report_slot = (cycle + 2) % DEPTH;
    arrive_slot = (cycle + 1) % DEPTH;
    clear_slot((cycle + 2) % DEPTH);

    for (int i = 0; i < 8; i++) begin
      order[i] = i;
    end
    for (int i = 7; i > 0; i--) begin
      pick        = $urandom_range(0, i);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end

    for (int c = 0; c < 8; c++) begin
      granted[(cycle + 2) % DEPTH][c] = (!chan_flush[c] && $urandom_range(0, 9) < 8) ? order[c] : -1;
      grant_valid[c]           = granted[(cycle + 2) % DEPTH][c] >= 0;
      grant_slice[3*c +: 3]    = grant_valid[c] ? 3'(order[c]) : 3'($urandom_range(0, 7));
      granted_win[(cycle + 2) % DEPTH][c] = 1'($urandom());
      grant_win[c]             = grant_valid[c] ? granted_win[(cycle + 2) % DEPTH][c] : 1'($urandom());
    end

    // Answer the grant of two cycles ago; it shows at the slice port and in
    // the idle report two cycles from now.
    for (int c = 0; c < 8; c++) begin
      int roll;
      roll         = $urandom_range(0, 99);
      rsp_valid[c] = 1'b0;
      tag          = 12'($urandom());
      if (granted[slot][c] >= 0) begin
        tag[8] = granted_win[slot][c];
        if (roll < 80 || !allow_errors) begin
          rsp_valid[c] = (roll < 90);
          tag[11:9]    = 3'(granted[slot][c]);
        end else if (roll < 90) begin
          rsp_valid[c] = 1'b1;
          tag[11:9]    = 3'(granted[slot][c]);
          tag[8]       = !granted_win[slot][c];
          wrong_window++;
        end else begin
          other        = (granted[slot][c] + $urandom_range(1, 7)) % 8;
          rsp_valid[c] = 1'b1;
          tag[11:9]    = 3'(other);
        end
        if (rsp_valid[c] && int'(tag[11:9]) == granted[slot][c] && tag[8] == granted_win[slot][c]) begin
          want_valid[(cycle + 2) % DEPTH][granted[slot][c]]      = 1'b1;
          want_tag[(cycle + 2) % DEPTH][granted[slot][c]]        = tag;
          want_arrive[arrive_slot][granted[slot][c]]             = 1'b1;
          want_arrive_win[arrive_slot][granted[slot][c]]         = tag[8];
        end else begin
          want_idle[report_slot][c]       = 1'b1;
          want_idle_slice[report_slot][c] = granted[slot][c];
          want_idle_win[report_slot][c]   = granted_win[slot][c];
          if (rsp_valid[c]) begin
            drops[c]++;
          end
        end
      end else if (allow_errors && roll < 5) begin
        rsp_valid[c] = 1'b1;
        if (!chan_flush[c]) begin
          drops[c]++;
        end
      end
      rsp_tag[12*c +: 12]    = tag;
      rsp_data[128*c +: 128] = random_data();
      if (rsp_valid[c] && granted[slot][c] >= 0 && int'(tag[11:9]) == granted[slot][c]) begin
        want_data[(cycle + 2) % DEPTH][granted[slot][c]] = rsp_data[128*c +: 128];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    errors      = 0;
    delivered   = 0;
    idles       = 0;
    wrong_window = 0;
    rst_sync_n  = 1'b0;
    rsp_valid   = '0;
    rsp_tag     = '0;
    rsp_data    = '0;
    grant_valid = '0;
    grant_slice = '0;
    grant_win   = '0;
    chan_flush  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      clear_slot(i);
    end
    for (int c = 0; c < 8; c++) begin
      drops[c] = 0;
    end
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;

    // Grants and beats, with protocol errors and flushes.
    cycle = 0;
    while (cycle < CYCLES) begin
      @(negedge clk);
      if (cycle >= 3) begin
        check_outputs(cycle % DEPTH);
      end
      if (cycle >= 2) begin
        check_arrivals(cycle % DEPTH);
      end
      // Drop counting follows the flush of the cycle after the beat, so
      // protocol errors are kept away from flush edges.
      if (cycle % 500 == 250) begin
        chan_flush = 8'(1 << $urandom_range(0, 7));
      end else if (cycle % 500 == 300) begin
        chan_flush = '0;
      end
      #0.1;
      drive_cycle(cycle < CYCLES - 8 && cycle % 50 > 3 && cycle % 50 < 47);
      cycle++;
    end

    // Drain, then compare the drop counters.
    grant_valid = '0;
    rsp_valid   = '0;
    repeat (6) @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if (int'(drop_count[16*c +: 16]) != drops[c]) begin
        $display("BENCH FAIL channel %0d: %0d drops counted, %0d expected", c, drop_count[16*c +: 16], drops[c]);
        errors++;
      end
    end

    // Stray beats on channel 3 until the counter saturates.
    rsp_valid[3] = 1'b1;
    repeat (66000) @(negedge clk);
    rsp_valid[3] = 1'b0;
    repeat (3) @(negedge clk);
    if (drop_count[48 +: 16] !== 16'hFFFF) begin
      $display("BENCH FAIL drop counter not saturated: %h", drop_count[48 +: 16]);
      errors++;
    end

    $display("xbar: %0d beats delivered, %0d idle reports, %0d beats of the other window, drops per channel %0d %0d %0d %0d %0d %0d %0d %0d",
             delivered, idles, wrong_window, drops[0], drops[1], drops[2], drops[3], drops[4], drops[5], drops[6], drops[7]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
