// ============================================================================
// fse_slice_tb.sv  Directed slice test of fill, read, release and MBIST
// ============================================================================

`timescale 1ns/1ps

module fse_slice_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [3:0]   scan_out;
  logic         req_enable;
  logic         req_valid;
  logic         req_ready;
  logic [36:0]  req_data;
  logic         req_ack_valid;
  logic [5:0]   req_ack_id;
  logic [2:0]   req_ack_chan;
  logic         beat_valid;
  logic [11:0]  beat_tag;
  logic [127:0] beat_data;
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
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_ack_valid  (req_ack_valid),
    .req_ack_id     (req_ack_id),
    .req_ack_chan   (req_ack_chan),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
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

  // ==========================================================================
  // Shared state
  // ==========================================================================

  // Inputs change at the falling edge, and the values seen at the falling
  // edge of cycle n are those of cycle n at the ports.
  int           cycle = 0;
  int           errors = 0;
  int           cmd_cycle = -1;
  logic         expect_first = 1'b0;
  logic [19:0]  window_lpn [0:7];
  int           last_beat_cycle [0:1];
  logic [1:0]   win_ready_seen = 2'b00;
  logic [1:0]   fill_ending = 2'b00;
  int           stale_count = 0;
  int           rd_err_count = 0;
  int           rel_err_count = 0;
  int           refused_count = 0;
  logic         drop_next_beat = 1'b0;

  typedef struct {
    logic [11:0] tag;
    logic [19:0] lpn;
    int          due;
    int          beats;
  } page_t;

  page_t        acks [$];
  page_t        pages [$];
  logic [127:0] read_expect [$];
  int           read_due [$];

  function automatic logic [127:0] word_of(input logic [19:0] lpn, input int word);
    return {12'hC1C, lpn, 24'(word), 8'h5A, ~lpn, 12'd0, 32'(word * 3 + 1)};
  endfunction

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // ==========================================================================
  // Top and back-end model
  // ==========================================================================

  always @(negedge clk) begin
    cycle++;

    req_ready     = (cycle % 17) != 3;
    req_ack_valid = 1'b0;
    beat_valid    = 1'b0;

    // command to request latency, checked only without contention
    if (req_valid & req_data[36] & expect_first) begin
      expect_first = 1'b0;
      if (cycle != cmd_cycle + 2) begin
        fail($sformatf("first request in cycle %0d, command in %0d", cycle, cmd_cycle));
      end
    end

    if (req_valid & req_ready) begin
      page_t page;
      page.tag   = req_data[11:0];
      page.lpn   = req_data[31:12];
      page.due   = cycle + 3;
      page.beats = 0;
      if (req_data[11:9] != 3'd0) begin
        fail("slice bits of the tag are not zero");
      end
      window_lpn[req_data[8:6]] = req_data[31:12];
      acks.push_back(page);
      page.due = cycle + 8;
      pages.push_back(page);
    end

    if ((acks.size() != 0) && (acks[0].due <= cycle)) begin
      req_ack_valid = 1'b1;
      req_ack_id    = acks[0].tag[5:0];
      req_ack_chan  = acks[0].lpn[2:0];
      void'(acks.pop_front());
    end

    // one beat a cycle, rotating over the pages in flight
    if ((pages.size() != 0) && (pages[0].due <= cycle)) begin
      page_t page;
      page = pages.pop_front();
      beat_valid = 1'b1;
      beat_tag   = page.tag;
      beat_data  = word_of(page.lpn, page.beats);
      if (drop_next_beat) begin
        beat_tag[5:0]  = beat_tag[5:0] + 6'd1;
        drop_next_beat = 1'b0;
      end else begin
        page.beats++;
      end
      if (page.beats == 256) begin
        last_beat_cycle[page.tag[8]] = cycle;
        fill_ending[page.tag[8]]     = 1'b1;
      end else begin
        pages.push_back(page);
      end
    end

    // window ready latency
    for (int w = 0; w < 2; w++) begin
      if (core_win_ready[w] & ~win_ready_seen[w] & fill_ending[w]) begin
        fill_ending[w] = 1'b0;
        if (cycle - last_beat_cycle[w] > 6) begin
          fail($sformatf("window %0d ready %0d cycles after its last beat", w, cycle - last_beat_cycle[w]));
        end
      end
    end
    win_ready_seen = core_win_ready;

    // reads
    if ((read_due.size() != 0) && (read_due[0] == cycle)) begin
      if (core_rd_data !== read_expect[0]) begin
        fail($sformatf("read data %h, expected %h", core_rd_data, read_expect[0]));
      end
      void'(read_due.pop_front());
      void'(read_expect.pop_front());
    end

    // release ordering
    if (core_rel_ready & core_win_ready[core_rel_win]) begin
      fail("core_rel_ready high with core_win_ready of the released window");
    end

    stale_count   += int'(stat_stale);
    rd_err_count  += int'(stat_rd_err);
    rel_err_count += int'(stat_rel_err);
    refused_count += int'(bist_refused);
  end

  // ==========================================================================
  // Core actions
  // ==========================================================================

  task automatic command(input logic window, input logic [19:0] lpn, input int count, input logic check);
    @(negedge clk);
    #0.1;
    core_cmd_valid = 1'b1;
    core_cmd_data  = {37'd0, 4'd3, window, 2'(count - 1), lpn};
    while (!core_cmd_ready) begin
      @(negedge clk);
      #0.1;
    end
    cmd_cycle    = cycle;
    expect_first = check;
    @(negedge clk);
    #0.1;
    core_cmd_valid = 1'b0;
  endtask

  task automatic read_window(input logic window, input int count, input logic zero);
    for (int p = 0; p < count; p++) begin
      for (int i = 0; i < 256; i++) begin
        @(negedge clk);
        #0.1;
        core_rd_en   = 1'b1;
        core_rd_addr = {window, 2'(p), 8'(i)};
        read_due.push_back(cycle + 3);
        read_expect.push_back(zero ? 128'd0 : word_of(window_lpn[{window, 2'(p)}], i));
      end
    end
    @(negedge clk);
    #0.1;
    core_rd_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic release_window(input logic window);
    @(negedge clk);
    #0.1;
    core_rel_valid = 1'b1;
    core_rel_win   = window;
    while (!core_rel_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    #0.1;
    core_rel_valid = 1'b0;
  endtask

  task automatic wait_ready(input logic window);
    int limit;
    limit = cycle + 4000;
    while (!core_win_ready[window] && (cycle < limit)) begin
      @(negedge clk);
    end
    if (!core_win_ready[window]) begin
      fail($sformatf("window %0d never ready", window));
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int bist_cycles;
    int expected;

    rst_n          = 1'b0;
    req_enable     = 1'b0;
    bist_start     = 1'b0;
    sb_rd_valid    = 1'b0;
    sb_rd_index    = 6'd0;
    core_cmd_valid = 1'b0;
    core_cmd_data  = 64'd0;
    core_rd_en     = 1'b0;
    core_rd_addr   = 11'd0;
    core_rel_valid = 1'b0;
    core_rel_win   = 1'b0;
    req_ack_id     = 6'd0;
    req_ack_chan   = 3'd0;
    beat_tag       = 12'd0;
    beat_data      = 128'd0;
    repeat (50) @(negedge clk);
    rst_n = 1'b1;
    repeat (80) @(negedge clk);
    req_enable = 1'b1;

    // fill both windows, read and release
    command(1'b0, 20'h12345, 4, 1'b1);
    command(1'b1, 20'hFFFFE, 2, 1'b0);
    wait_ready(1'b0);
    read_window(1'b0, 4, 1'b0);
    wait_ready(1'b1);
    read_window(1'b1, 2, 1'b0);
    release_window(1'b0);
    if (core_win_ready[0]) begin
      fail("window 0 still ready after release");
    end

    // refill window 0, so a plain write is needed for correct data
    command(1'b0, 20'h00777, 1, 1'b1);
    wait_ready(1'b0);
    read_window(1'b0, 1, 1'b0);

    // read and release errors, stale beat
    release_window(1'b0);
    read_window(1'b0, 1, 1'b1);
    release_window(1'b0);
    repeat (4) @(negedge clk);
    if (rel_err_count != 1) begin
      fail($sformatf("release errors %0d, expected 1", rel_err_count));
    end
    if (rd_err_count != 256) begin
      fail($sformatf("read errors %0d, expected 256", rd_err_count));
    end
    drop_next_beat = 1'b1;
    command(1'b0, 20'h00100, 1, 1'b1);
    wait_ready(1'b0);
    if (stale_count != 1) begin
      fail($sformatf("stale beats %0d, expected 1", stale_count));
    end

    // scoreboard entry of request 0: page 0x12345 on channel 5, slot 0, complete
    @(negedge clk);
    #0.1;
    sb_rd_valid = 1'b1;
    sb_rd_index = 6'd0;
    @(negedge clk);
    #0.1;
    sb_rd_valid = 1'b0;
    repeat (6) begin
      @(negedge clk);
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

    // MBIST refused with window 0 ready, then accepted
    @(negedge clk);
    #0.1;
    bist_start = 1'b1;
    @(negedge clk);
    #0.1;
    bist_start = 1'b0;
    repeat (10) @(negedge clk);
    if (refused_count != 1) begin
      fail("MBIST start not refused while window 0 is ready");
    end
    release_window(1'b1);
    release_window(1'b0);
    repeat (4) @(negedge clk);
    @(negedge clk);
    #0.1;
    bist_start  = 1'b1;
    bist_cycles = cycle;
    @(negedge clk);
    #0.1;
    bist_start = 1'b0;
    while (!bist_done && (cycle < bist_cycles + 30000)) begin
      @(negedge clk);
      if (bist_busy & (core_cmd_ready | (|core_win_ready) | core_rel_ready)) begin
        fail("ready output high during MBIST");
      end
    end
    bist_cycles = cycle - bist_cycles;
    $display("MBIST start to done: %0d cycles", bist_cycles);
    if (!bist_done || (bist_cycles < 21120) || (bist_cycles > 21140)) begin
      fail("MBIST run length");
    end
    if (bist_fail != 9'd0) begin
      fail($sformatf("MBIST fail bits %b", bist_fail));
    end

    // service after MBIST
    command(1'b1, 20'h0ABCD, 3, 1'b1);
    wait_ready(1'b1);
    read_window(1'b1, 3, 1'b0);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL");
    $fatal(1, "watchdog");
  end

endmodule
