// ============================================================================
// fse_slice_scan_tb.sv  Scan shift bench of the slice netlist
// ============================================================================

`timescale 1ns/1ps

module fse_slice_scan_tb;

  localparam int SCAN_PORTS = 4;

  logic                  shift_clk;
  logic                  scan_mode;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  // Functional inputs are held low, and their outputs are left open
  fse_slice dut (
    .clk            (shift_clk),
    .rst_n          (1'b1),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_cmd_valid (1'b0),
    .core_cmd_ready (),
    .core_cmd_data  (64'h0),
    .core_win_ready (),
    .core_rd_en     (1'b0),
    .core_rd_addr   (11'h0),
    .core_rd_data   (),
    .core_rel_valid (1'b0),
    .core_rel_ready (),
    .core_rel_win   (1'b0),
    .req_enable     (1'b0),
    .req_valid      (),
    .req_credit     (1'b0),
    .req_data       (),
    .req_ack_valid  (1'b0),
    .req_ack_id     (6'h0),
    .req_ack_chan   (3'h0),
    .beat_valid     (1'b0),
    .beat_tag       (12'h0),
    .beat_data      (128'h0),
    .win_release    (),
    .bist_start     (1'b0),
    .bist_busy      (),
    .bist_done      (),
    .bist_refused   (),
    .bist_fail      (),
    .sb_rd_valid    (1'b0),
    .sb_rd_index    (6'h0),
    .sb_rd_done     (),
    .sb_rd_data     (),
    .stat_stale     (),
    .stat_rd_err    (),
    .stat_rel_err   ()
  );

  `include "scan_shift.svh"

  initial begin
    bit passed;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    shift_clk = 1'b0;
    shift_chains(passed);
    $finish;
  end

endmodule
