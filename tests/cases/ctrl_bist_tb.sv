// ============================================================================
// ctrl_bist_tb.sv  Unit test of MBIST start and result collection
// ============================================================================

`timescale 1ns/1ps

module ctrl_bist_tb;

  localparam int  NUM_SLICES = 8;
  localparam int  RUN_CYCLES = 40;
  localparam real CLK_HALF   = 0.4444;

  logic                    clk;
  logic                    rst_sync_n;
  logic                    tap_start;
  logic                    apb_start;
  logic                    bist_start;
  logic [NUM_SLICES-1:0]   slice_busy;
  logic [NUM_SLICES-1:0]   slice_done;
  logic [NUM_SLICES-1:0]   slice_refused;
  logic [9*NUM_SLICES-1:0] slice_fail;
  logic                    busy;
  logic [NUM_SLICES-1:0]   done;
  logic [NUM_SLICES-1:0]   refused;
  logic [9*NUM_SLICES-1:0] fail;

  int errors;
  int broadcasts;

  top_bist #(
    .NUM_SLICES (NUM_SLICES)
  ) dut (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .tap_start     (tap_start),
    .apb_start     (apb_start),
    .bist_start    (bist_start),
    .slice_busy    (slice_busy),
    .slice_done    (slice_done),
    .slice_refused (slice_refused),
    .slice_fail    (slice_fail),
    .busy          (busy),
    .done          (done),
    .refused       (refused),
    .fail          (fail)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #100_000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Slice models
  // ==========================================================================

  // A slice registers the start, refuses it when not idle, and otherwise
  // stays busy for a run whose length grows with its index. A dead slice
  // never answers.
  logic [NUM_SLICES-1:0] slice_idle;
  logic [NUM_SLICES-1:0] slice_dead;
  logic [8:0]            fail_pattern [NUM_SLICES];
  int                    remaining    [NUM_SLICES];
  logic                  start_in;

  always @(posedge clk) begin
    start_in      <= bist_start;
    slice_done    <= '0;
    slice_refused <= '0;
    if (bist_start) begin
      broadcasts = broadcasts + 1;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (start_in && !slice_dead[s]) begin
        if (slice_idle[s] && !slice_busy[s]) begin
          slice_busy[s] <= 1'b1;
          remaining[s]  <= RUN_CYCLES + 3 * s;
        end else if (!slice_busy[s]) begin
          slice_refused[s] <= 1'b1;
        end
      end else if (slice_busy[s]) begin
        if (remaining[s] == 0) begin
          slice_busy[s]             <= 1'b0;
          slice_done[s]             <= 1'b1;
          slice_fail[9*s +: 9]      <= fail_pattern[s];
        end else begin
          remaining[s] <= remaining[s] - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s", what);
      errors = errors + 1;
    end
  endtask

  task automatic pulse(input bit from_tap, input bit from_apb);
    @(posedge clk);
    #0.1;
    tap_start = from_tap;
    apb_start = from_apb;
    @(posedge clk);
    #0.1;
    tap_start = 1'b0;
    apb_start = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (busy !== 1'b0 && cycles < 1000);
    check(busy === 1'b0, "busy stuck");
  endtask

  logic [9*NUM_SLICES-1:0] expected_fail;
  int                      baseline;

  initial begin
    errors     = 0;
    broadcasts = 0;
    tap_start  = 1'b0;
    apb_start  = 1'b0;
    slice_busy = '0;
    slice_fail = '0;
    slice_idle = '1;
    slice_dead = '0;
    start_in   = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      fail_pattern[s] = 9'(9'h101 << (s % 9)) ^ 9'(s);
      remaining[s]    = 0;
    end
    rst_sync_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_sync_n = 1'b1;
    repeat (3) @(posedge clk);
    check(busy === 1'b0 && done === '0 && refused === '0 && fail === '0, "state after reset");

    // one run from the TAP, all slices accept
    pulse(1'b1, 1'b0);
    check(busy === 1'b1, "busy low after start");
    wait_idle();
    check(broadcasts == 1, $sformatf("%0d broadcasts for one start", broadcasts));
    check(done === '1 && refused === '0, $sformatf("done %h refused %h", done, refused));
    for (int s = 0; s < NUM_SLICES; s++) begin
      expected_fail[9*s +: 9] = fail_pattern[s];
    end
    check(fail === expected_fail, $sformatf("fail %h", fail));

    // starts while busy are ignored, starts from both sources merge
    baseline = broadcasts;
    pulse(1'b1, 1'b1);
    repeat (5) @(posedge clk);
    pulse(1'b0, 1'b1);
    pulse(1'b1, 1'b0);
    check(done === '0 && fail === '0, "start did not clear results");
    wait_idle();
    check(broadcasts == baseline + 1, $sformatf("%0d broadcasts for starts while busy", broadcasts - baseline));
    check(done === '1, "second run incomplete");

    // slices 1 and 6 refuse, slice 4 fails differently
    slice_idle[1]   = 1'b0;
    slice_idle[6]   = 1'b0;
    fail_pattern[4] = 9'h1FF;
    pulse(1'b0, 1'b1);
    wait_idle();
    check(done === 8'hBD, $sformatf("done %h with refusals", done));
    check(refused === 8'h42, $sformatf("refused %h", refused));
    check(fail[9*1 +: 9] === 9'h0 && fail[9*6 +: 9] === 9'h0, "refused slice kept fail bits");
    check(fail[9*4 +: 9] === 9'h1FF, "fail bits of slice 4");

    // a slice that never answers does not hold busy
    slice_idle = '1;
    slice_dead = 8'h01;
    pulse(1'b1, 1'b0);
    wait_idle();
    check(done === 8'hFE && refused === 8'h00, $sformatf("done %h refused %h with a dead slice", done, refused));

    // all refuse: busy still ends
    slice_dead = '0;
    slice_idle = '0;
    pulse(1'b1, 1'b0);
    wait_idle();
    check(done === 8'h00 && refused === 8'hFF, $sformatf("done %h refused %h all refused", done, refused));

    // reset in mid-run clears everything
    slice_idle = '1;
    pulse(1'b1, 1'b0);
    repeat (10) @(posedge clk);
    #0.1;
    rst_sync_n = 1'b0;
    @(posedge clk);
    #0.1;
    rst_sync_n = 1'b1;
    check(busy === 1'b0 && done === '0 && refused === '0 && fail === '0, "state after reset in mid-run");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
