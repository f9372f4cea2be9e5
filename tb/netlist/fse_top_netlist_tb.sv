// ============================================================================
// fse_top_netlist_tb.sv  Scan shift and MBIST bench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module fse_top_netlist_tb;

  localparam int  SCAN_PORTS   = 36;
  localparam int  MBIST_CYCLES = 21120;
  localparam real CLK_NS       = 0.8888;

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
  wire  [35:0] scan_out;

  wire  [7:0]    core_cmd_ready;
  wire  [15:0]   core_win_ready;
  wire  [7:0]    core_rel_ready;
  wire  [7:0]    flash_flush;
  logic [7:0]    flash_flush_done;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        jtag_tms;
  logic        jtag_tdi;
  wire         jtag_tdo;

  // Cores and back end stay quiet, except that the back end answers flushes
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
    .core_cmd_valid        (8'h0),
    .core_cmd_ready        (core_cmd_ready),
    .core_cmd_data         (512'h0),
    .core_win_ready        (core_win_ready),
    .core_rd_en            (8'h0),
    .core_rd_addr          (88'h0),
    .core_rd_data          (),
    .core_rel_valid        (8'h0),
    .core_rel_ready        (core_rel_ready),
    .core_rel_win          (8'h0),
    .flash_req_valid       (),
    .flash_req_data        (),
    .flash_req_credit      (8'h0),
    .flash_rsp_avail       (128'h0),
    .flash_rsp_grant       (),
    .flash_rsp_grant_slice (),
    .flash_rsp_grant_win   (),
    .flash_rsp_valid       (8'h0),
    .flash_rsp_tag         (96'h0),
    .flash_rsp_data        (1024'h0),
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
  // Clocks and back end
  // ==========================================================================

  // In scan shift clk and pclk both follow the shift clock
  logic shift_clk;
  logic core_clk;
  logic apb_clk;
  bit   shifting;

  initial begin
    core_clk = 1'b0;
    forever #(CLK_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    tck = 1'b0;
    #11.3;
    forever #20.0 tck = ~tck;
  end

  assign clk  = shifting ? shift_clk : core_clk;
  assign pclk = shifting ? shift_clk : apb_clk;

  logic [7:0] flush_delay [4];

  always @(posedge core_clk) begin
    flush_delay[0] <= flash_flush;
    for (int k = 1; k < 4; k++) flush_delay[k] <= flush_delay[k - 1];
  end

  assign flash_flush_done = flush_delay[3];

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================

  localparam logic [11:0] A_ID     = 12'h000;
  localparam logic [11:0] A_CTRL   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_SNAP   = 12'h010;
  localparam logic [11:0] A_BIST   = 12'h020;
  localparam logic [11:0] A_FAIL0  = 12'h024;

  // Inputs change 1 ns after a falling edge, and apb_pready is read there
  // too, so nothing the bench does meets a rising pclk edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge apb_clk);
    #1;
    apb_penable = 1'b1;
    for (waits = 0; apb_pready !== 1'b1 && waits < 400; waits++) begin
      @(negedge apb_clk);
      #1;
    end
    if (waits == 400) fail($sformatf("APB access to %03h never completed", addr));
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to %03h ended with pslverr", addr));
    rdata = apb_prdata;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    apb_access(1'b0, addr, 32'h0, data);
    if (data !== want) fail($sformatf("%s: APB %03h reads %08h, expected %08h", what, addr, data, want));
  endtask

  task automatic snapshot();
    logic [31:0] data;
    apb_access(1'b1, A_SNAP, 32'h1, data);
    for (int k = 0; k < 200; k++) begin
      apb_access(1'b0, A_STATUS, 32'h0, data);
      if (data[1] == 1'b0) return;
    end
    fail("snapshot still busy after 200 reads");
  endtask

  // ==========================================================================
  // JTAG
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // TMS and TDI change after the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    #1;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit         tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], tdo);
      captured[k] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR capture %b, expected 01 in the low bits", captured));
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #63.3;
    presetn = 1'b1;
    #7.1;
    trst_n = 1'b1;
    #4.9;
    rst_n = 1'b1;
    for (int k = 0; k < 2000 && core_cmd_ready !== 8'hFF; k++) @(posedge core_clk);
    if (core_cmd_ready !== 8'hFF) fail($sformatf("core_cmd_ready %b after reset", core_cmd_ready));
  endtask

  task automatic wait_mbist(input string what);
    int length;
    for (int k = 0; k < 2000 && core_cmd_ready !== 8'h00; k++) @(posedge core_clk);
    if (core_cmd_ready !== 8'h00) begin
      fail($sformatf("%s: MBIST did not start, core_cmd_ready %b", what, core_cmd_ready));
      return;
    end
    length = 0;
    while (core_cmd_ready !== 8'hFF && length < MBIST_CYCLES + 2000) begin
      @(posedge core_clk);
      length++;
      if (core_win_ready !== 16'h0 || core_rel_ready !== 8'h0) fail($sformatf("%s: ready output high during MBIST", what));
      if (core_cmd_ready !== 8'h00 && core_cmd_ready !== 8'hFF) begin
        fail($sformatf("%s: slices finished apart, core_cmd_ready %b", what, core_cmd_ready));
        return;
      end
    end
    $display("NOTE  %s: MBIST held the slices for %0d cycles", what, length);
    if (length < MBIST_CYCLES || length >= MBIST_CYCLES + 2000)
      fail($sformatf("%s: MBIST took %0d cycles, expected %0d to %0d", what, length, MBIST_CYCLES, MBIST_CYCLES + 2000));
  endtask

  // Fail bits, done bits and busy through the TAP, then the APB mirror
  task automatic expect_results(input logic [71:0] fails, input string what);
    logic [127:0] out;
    logic [88:0]  want;
    want = {1'b0, 8'h00, 8'hFF, fails};
    tap_ir(IR_MBIST_STATUS);
    tap_dr(89, 128'h0, out);
    $display("NOTE  %s: MBIST_STATUS busy %b refused %02h done %02h fail %018h", what, out[88], out[87:80],
             out[79:72], out[71:0]);
    if (out[88:0] !== want) fail($sformatf("%s: MBIST_STATUS %023h, expected %023h", what, out[88:0], want));
    snapshot();
    apb_expect(A_BIST, 32'h0000_00FF, what);
    apb_expect(A_FAIL0, fails[31:0], what);
    apb_expect(A_FAIL0 + 12'h4, fails[63:32], what);
    apb_expect(A_FAIL0 + 12'h8, {24'h0, fails[71:64]}, what);
  endtask

  task automatic run_mbist();
    logic [127:0] out;
    logic [71:0]  fails;
    int           fault_bit;
    logic [31:0]  data;

    fails = '0;
    if ($value$plusargs("fault_bit=%d", fault_bit)) begin
      if (fault_bit < 0 || fault_bit > 71) fail($sformatf("+fault_bit=%0d is not a macro", fault_bit));
      else fails[fault_bit] = 1'b1;
      $display("NOTE  expecting exactly fail bit %0d (slice %0d, macro %0d)", fault_bit, fault_bit / 9, fault_bit % 9);
    end

    power_on();
    tap_reset();
    tap_ir(IR_IDCODE);
    tap_dr(32, 128'h0, out);
    if (out[31:0] !== 32'h1F5E_0001) fail($sformatf("IDCODE %08h", out[31:0]));
    apb_expect(A_ID, 32'h4653_4501, "ID");

    tap_ir(IR_MBIST_START);
    tap_dr(1, 128'h1, out);
    wait_mbist("TAP start");
    expect_results(fails, "TAP start");

    apb_access(1'b1, A_CTRL, 32'h1, data);
    wait_mbist("APB start");
    expect_results(fails, "APB start");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "scan_shift.svh"

  initial begin
    string test;
    bit    passed;

    if (!$value$plusargs("test=%s", test)) test = "";
    shifting    = test == "scan";
    shift_clk   = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b1;
    presetn     = 1'b1;
    trst_n      = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;

    if (test == "scan") begin
      shift_chains(passed);
    end else if (test == "mbist") begin
      run_mbist();
      if (errors == 0) $display("MBIST PASS");
      else $display("MBIST FAIL: %0d error(s)", errors);
    end else begin
      $display("ERROR: +test must be scan or mbist");
    end
    $finish;
  end

endmodule
