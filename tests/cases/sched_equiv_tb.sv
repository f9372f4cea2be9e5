// ============================================================================
// sched_equiv_tb.sv  The return scheduler against its version before the
//                    retiming of commit e1dc2e2, cycle for cycle
// ============================================================================
//
// Both versions take the same random inputs, with resets among them, and
// their grants, grant slices and grant windows are compared in every cycle.
// The present scheduler registers flash_rsp_avail before it forms
// readiness from it, so the reference takes that input through a register
// that clears with the scheduler's reset. The present scheduler takes the
// channel flush of the next cycle, which the reference gets through a plain
// register.
// The inputs follow no protocol, since the retiming must hold for any input.
// make sched-equiv extracts the reference from the repository's history and
// names it top_rsp_sched_ref. Late slices and kept pairs are rare on such
// inputs, so a difference confined to them can pass unseen.

`timescale 1ns/1ps

module sched_equiv_tb;

  localparam int PHASES = 40;
  localparam int CYCLES = 5000;

  logic         clk = 1'b0;
  logic         rst_sync_n;
  logic [127:0] avail;
  logic [7:0]   flush;
  logic [7:0]   sent;
  logic [23:0]  sent_slice;
  logic [7:0]   sent_win;
  logic [7:0]   idle_valid;
  logic [23:0]  idle_slice;
  logic [7:0]   idle_win;
  logic [15:0]  release_win;
  logic [7:0]   first_valid;
  logic [7:0]   first_win;
  logic [15:0]  first_pages;
  logic [7:0]   arrive_valid;
  logic [7:0]   arrive_win;
  logic [7:0]   flush_q;
  logic [127:0] avail_q;
  logic [7:0]   grant [2];
  logic [23:0]  grant_slice [2];
  logic [7:0]   grant_win [2];

  always #0.5 clk = ~clk;

  top_rsp_sched #(.NUM_SLICES (8)) dut (
    .clk (clk), .rst_sync_n (rst_sync_n), .flash_rsp_avail (avail), .chan_flush_next (flush),
    .req_sent (sent), .req_sent_slice (sent_slice), .req_sent_win (sent_win),
    .idle_valid (idle_valid), .idle_slice (idle_slice), .idle_win (idle_win),
    .win_release (release_win), .first_valid (first_valid), .first_win (first_win),
    .first_pages (first_pages), .arrive_valid (arrive_valid), .arrive_win (arrive_win),
    .flash_rsp_grant (grant[0]), .flash_rsp_grant_slice (grant_slice[0]), .flash_rsp_grant_win (grant_win[0])
  );

  // Inputs registered for the reference
  always @(posedge clk) begin
    flush_q <= flush;
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      avail_q <= '0;
    end else begin
      avail_q <= avail;
    end
  end

  top_rsp_sched_ref #(.NUM_SLICES (8)) ref_sched (
    .clk (clk), .rst_sync_n (rst_sync_n), .flash_rsp_avail (avail_q), .chan_flush (flush_q),
    .req_sent (sent), .req_sent_slice (sent_slice), .req_sent_win (sent_win),
    .idle_valid (idle_valid), .idle_slice (idle_slice), .idle_win (idle_win),
    .win_release (release_win), .first_valid (first_valid), .first_win (first_win),
    .first_pages (first_pages), .arrive_valid (arrive_valid), .arrive_win (arrive_win),
    .flash_rsp_grant (grant[1]), .flash_rsp_grant_slice (grant_slice[1]), .flash_rsp_grant_win (grant_win[1])
  );

  // Cycles compared, mismatches and grants seen, counted at each clock
  // edge from the outputs of the cycle before it; a run without grants
  // cannot pass.
  logic running = 1'b0;
  int   cycle = 0;
  int   mismatches = 0;
  int   granted = 0;

  always @(posedge clk) begin
    if (running) begin
      cycle   <= cycle + 1;
      granted <= granted + $countones(grant[0]);
      if ({grant[0], grant_slice[0], grant_win[0]} !== {grant[1], grant_slice[1], grant_win[1]}) begin
        mismatches <= mismatches + 1;
        if (mismatches < 4) begin
          $display("mismatch in cycle %0d: %h against %h", cycle,
                   {grant[0], grant_slice[0], grant_win[0]}, {grant[1], grant_slice[1], grant_win[1]});
        end
      end
    end
  end

  function automatic logic [7:0] bits(input int percent);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = ($urandom % 100) < percent;
    end
    return result;
  endfunction

  int seed;
  int avail_percent;
  int flush_percent;
  int sent_percent;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int phase = 0; phase < PHASES; phase++) begin
      avail_percent = 20 + $urandom % 75;
      flush_percent = $urandom % 3;
      sent_percent  = 1 + $urandom % 20;
      for (int k = 0; k < CYCLES; k++) begin
        @(negedge clk);
        rst_sync_n = !(phase == 0 && k < 4) && !(k == CYCLES / 2 && phase % 13 == 5);
        for (int i = 0; i < 16; i++) begin
          avail[8*i +: 8] = bits(avail_percent);
        end
        flush        = bits(flush_percent);
        sent         = bits(sent_percent);
        sent_slice   = 24'($urandom);
        sent_win     = 8'($urandom);
        idle_valid   = bits(sent_percent / 2);
        idle_slice   = 24'($urandom);
        idle_win     = 8'($urandom);
        release_win  = {bits(3), bits(3)};
        first_valid  = bits(5);
        first_win    = 8'($urandom);
        first_pages  = 16'($urandom);
        arrive_valid = bits(30);
        arrive_win   = 8'($urandom);
        running      = 1'b1;
      end
    end
    @(negedge clk);
    $display("seed %0d: %0d cycles, %0d grants, %0d mismatches", seed, cycle, granted, mismatches);
    if (mismatches == 0 && granted > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
