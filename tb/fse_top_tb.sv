// ============================================================================
// fse_top_tb.sv  Self-checking top-level testbench of Cinclodes-FSE
// ============================================================================

`timescale 1ns/1ps

module fse_top_tb;

  localparam int S          = 8;
  localparam int C          = 8;
  localparam int PAGE_SLOTS = 16;
  localparam int POOL       = 256;
  localparam int HISTORY    = 256;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        tck;
  logic        trst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  logic [7:0]    core_cmd_valid;
  logic [7:0]    core_cmd_ready;
  logic [511:0]  core_cmd_data;
  logic [15:0]   core_win_ready;
  logic [7:0]    core_rd_en;
  logic [87:0]   core_rd_addr;
  logic [1023:0] core_rd_data;
  logic [7:0]    core_rel_valid;
  logic [7:0]    core_rel_ready;
  logic [7:0]    core_rel_win;

  logic [7:0]    flash_req_valid;
  logic [383:0]  flash_req_data;
  logic [7:0]    flash_req_credit;
  logic [127:0]  flash_rsp_avail;
  logic [7:0]    flash_rsp_grant;
  logic [23:0]   flash_rsp_grant_slice;
  logic [7:0]    flash_rsp_grant_win;
  logic [7:0]    flash_rsp_valid;
  logic [95:0]   flash_rsp_tag;
  logic [1023:0] flash_rsp_data;
  logic [7:0]    flash_flush;
  logic [7:0]    flash_flush_done;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;

  fse_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .tck                   (tck),
    .trst_n                (trst_n),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .core_cmd_valid        (core_cmd_valid),
    .core_cmd_ready        (core_cmd_ready),
    .core_cmd_data         (core_cmd_data),
    .core_win_ready        (core_win_ready),
    .core_rd_en            (core_rd_en),
    .core_rd_addr          (core_rd_addr),
    .core_rd_data          (core_rd_data),
    .core_rel_valid        (core_rel_valid),
    .core_rel_ready        (core_rel_ready),
    .core_rel_win          (core_rel_win),
    .flash_req_valid       (flash_req_valid),
    .flash_req_data        (flash_req_data),
    .flash_req_credit      (flash_req_credit),
    .flash_rsp_avail       (flash_rsp_avail),
    .flash_rsp_grant       (flash_rsp_grant),
    .flash_rsp_grant_slice (flash_rsp_grant_slice),
    .flash_rsp_grant_win   (flash_rsp_grant_win),
    .flash_rsp_valid       (flash_rsp_valid),
    .flash_rsp_tag         (flash_rsp_tag),
    .flash_rsp_data        (flash_rsp_data),
    .flash_flush           (flash_flush),
    .flash_flush_done      (flash_flush_done),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .jtag_tms              (jtag_tms),
    .jtag_tdi              (jtag_tdi),
    .jtag_tdo              (jtag_tdo)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name;
  int          seed;
  int          errors;
  bit          finished;
  longint      cycle;
  logic [31:0] salt;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  at %0t, cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run(input string reason = "");
    if (finished) return;
    finished = 1;
    if (reason != "") fail(reason);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d error(s) in run %s", errors, test_name);
    $finish;
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  bit  tck_run;
  bit  clk_held = 1'b0;

  // clk_held stops clk low after its next falling edge.
  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_held) clk = ~clk;
    end
  end

  // pclk and tck start at odd offsets so that no edge lines up with clk.
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    #11.3;
    forever #20.0 tck = tck_run ? ~tck : 1'b0;
  end

  `include "fse_tb_state.svh"
  `include "fse_tb_host.svh"
  `include "fse_tb_backend.svh"
  `include "fse_tb_core.svh"
  `include "fse_tb_tests.svh"
  `include "fse_tb_ahead.svh"
  `include "fse_tb_share.svh"
  `include "fse_tb_snap.svh"

endmodule
