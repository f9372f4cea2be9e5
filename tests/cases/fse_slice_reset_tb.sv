// ============================================================================
// fse_slice_reset_tb.sv  Four-state check of slice outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fse_slice_reset_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         req_enable;
  logic         req_credit;
  logic         req_ack_valid;
  logic         beat_valid;
  logic         bist_start;
  logic         sb_rd_valid;
  logic         core_cmd_valid;
  logic         core_rd_en;
  logic         core_rel_valid;
  logic [3:0]   scan_out;
  logic         req_valid;
  logic [38:0]  req_data;
  logic [1:0]   win_release;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic [8:0]   bist_fail;
  logic         sb_rd_done;
  logic [27:0]  sb_rd_data;
  logic         stat_stale;
  logic         stat_rd_err;
  logic         stat_rel_err;
  logic         core_cmd_ready;
  logic [1:0]   core_win_ready;
  logic [127:0] core_rd_data;
  logic         core_rel_ready;
  logic [255:0] outputs;
  integer       errors = 0;

  always #0.5 clk = ~clk;

  // Data inputs stay unknown throughout, as an idle port may leave them.
  fse_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'bxxxx),
    .scan_out       (scan_out),
    .req_enable     (req_enable),
    .req_valid      (req_valid),
    .req_credit     (req_credit),
    .req_data       (req_data),
    .req_ack_valid  (req_ack_valid),
    .req_ack_id     (6'bx),
    .req_ack_chan   (3'bx),
    .beat_valid     (beat_valid),
    .beat_tag       (12'bx),
    .beat_data      (128'bx),
    .win_release    (win_release),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .sb_rd_valid    (sb_rd_valid),
    .sb_rd_index    (6'bx),
    .sb_rd_done     (sb_rd_done),
    .sb_rd_data     (sb_rd_data),
    .stat_stale     (stat_stale),
    .stat_rd_err    (stat_rd_err),
    .stat_rel_err   (stat_rel_err),
    .core_cmd_valid (core_cmd_valid),
    .core_cmd_ready (core_cmd_ready),
    .core_cmd_data  (64'bx),
    .core_win_ready (core_win_ready),
    .core_rd_en     (core_rd_en),
    .core_rd_addr   (11'bx),
    .core_rd_data   (core_rd_data),
    .core_rel_valid (core_rel_valid),
    .core_rel_ready (core_rel_ready),
    .core_rel_win   (1'bx)
  );

  assign outputs = {scan_out, req_valid, req_data, win_release, bist_busy, bist_done,
                    bist_refused, bist_fail, sb_rd_done, sb_rd_data, stat_stale,
                    stat_rd_err, stat_rel_err, core_cmd_ready, core_win_ready,
                    core_rd_data, core_rel_ready, 13'd0};

  initial begin
    rst_n          = 1'bx;
    req_enable     = 1'bx;
    req_credit     = 1'bx;
    req_ack_valid  = 1'bx;
    beat_valid     = 1'bx;
    bist_start     = 1'bx;
    sb_rd_valid    = 1'bx;
    core_cmd_valid = 1'bx;
    core_rd_en     = 1'bx;
    core_rel_valid = 1'bx;
    repeat (5) @(negedge clk);

    // minimum reset length, control inputs idle
    rst_n          = 1'b0;
    req_enable     = 1'b0;
    req_credit     = 1'b0;
    req_ack_valid  = 1'b0;
    beat_valid     = 1'b0;
    bist_start     = 1'b0;
    sb_rd_valid    = 1'b0;
    core_cmd_valid = 1'b0;
    core_rd_en     = 1'b0;
    core_rel_valid = 1'b0;
    repeat (45) @(negedge clk);
    rst_n = 1'b1;

    repeat (200) begin
      @(negedge clk);
      if ((^outputs) === 1'bx) begin
        $display("ERROR: unknown output bits %b at %0t", outputs, $time);
        errors = errors + 1;
      end
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
