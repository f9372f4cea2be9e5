// ============================================================================
// fse_top_xcheck_tb.sv  Four-state reset simulation of fse_top
// ============================================================================

`timescale 1ns/1ps

module fse_top_xcheck_tb;

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          tck;
  logic          trst_n;
  logic          scan_mode;
  logic          scan_en;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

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

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          jtag_tms;
  logic          jtag_tdi;
  logic          jtag_tdo;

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
  // Clocks
  // ==========================================================================

  bit tck_run;
  int errors;

  initial begin
    clk = 1'b0;
    forever #0.4444 clk = ~clk;
  end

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

  // ==========================================================================
  // Flush answer
  // ==========================================================================

  int credits_due [8];

  always @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      flash_req_credit[c] <= 1'b0;
      if (flash_flush[c] === 1'b1) begin
        flash_flush_done[c] <= 1'b1;
      end else if (flash_flush_done[c]) begin
        flash_flush_done[c] <= 1'b0;
        credits_due[c] = 8;
      end else if (credits_due[c] > 0) begin
        flash_req_credit[c] <= 1'b1;
        credits_due[c]--;
      end
    end
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  bit clk_checked;
  bit pclk_checked;
  bit tck_checked;
  int reported;

  task automatic complain(input string name);
    errors++;
    if (reported < 20) $display("ERROR at %0t: %s is unknown", $time, name);
    reported++;
  endtask

  always @(posedge clk) begin
    if (clk_checked) begin
      if (^core_cmd_ready === 1'bx)        complain("core_cmd_ready");
      if (^core_win_ready === 1'bx)        complain("core_win_ready");
      if (^core_rel_ready === 1'bx)        complain("core_rel_ready");
      if (^flash_req_valid === 1'bx)       complain("flash_req_valid");
      if (^flash_rsp_grant === 1'bx)       complain("flash_rsp_grant");
      if (^flash_rsp_grant_slice === 1'bx) complain("flash_rsp_grant_slice");
      if (^flash_rsp_grant_win === 1'bx)   complain("flash_rsp_grant_win");
      if (^flash_flush === 1'bx)           complain("flash_flush");
      for (int c = 0; c < 8; c++)
        if (flash_req_valid[c] === 1'b1 && ^flash_req_data[48*c +: 48] === 1'bx) complain("flash_req_data of a request");
    end
  end

  always @(posedge pclk) begin
    if (pclk_checked) begin
      if (^apb_pready === 1'bx) complain("apb_pready");
      if (apb_psel && apb_penable && ^apb_pslverr === 1'bx) complain("apb_pslverr");
    end
  end

  always @(posedge tck) begin
    if (tck_checked && ^jtag_tdo === 1'bx) complain("jtag_tdo");
  end

  // ==========================================================================
  // APB and JTAG
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 200) begin
      waits++;
      @(posedge pclk);
    end
    if (waits >= 200) begin
      errors++;
      $display("ERROR at %0t: APB access to %03h never completed", $time, addr);
    end
    rdata = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  // From Test-Logic-Reset the data register must be IDCODE.
  task automatic tap_idcode_from_reset();
    bit          tdo;
    logic [31:0] code;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int k = 0; k < 32; k++) begin
      tap_step(k == 31, 1'b0, tdo);
      code[k] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (code !== 32'h1F5E_0001) begin
      errors++;
      $display("ERROR at %0t: IDCODE %08h after trst_n, expected 1f5e0001", $time, code);
    end
  endtask

  task automatic expect_no_mbist(input string when);
    logic [31:0] data;
    for (int k = 0; k < 400; k++) begin
      @(posedge clk);
      if (core_cmd_ready !== 8'hFF) begin
        errors++;
        $display("ERROR at %0t: %s: core_cmd_ready %b, a run may have started", $time, when, core_cmd_ready);
        break;
      end
    end
    apb_access(1'b1, 12'h010, 32'h1, data);
    repeat (20) @(posedge pclk);
    apb_access(1'b0, 12'h020, 32'h0, data);
    if (data !== 32'h0) begin
      errors++;
      $display("ERROR at %0t: %s: BIST register %08h, expected zero", $time, when, data);
    end
  endtask

  task automatic wait_ready(input string when);
    for (int k = 0; k < 2000 && core_cmd_ready !== 8'hFF; k++) @(posedge clk);
    if (core_cmd_ready !== 8'hFF) begin
      errors++;
      $display("ERROR at %0t: %s: core_cmd_ready %b", $time, when, core_cmd_ready);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 10);
    errors       = 0;
    reported     = 0;
    clk_checked  = 0;
    pclk_checked = 0;
    tck_checked  = 0;
    for (int c = 0; c < 8; c++) credits_due[c] = 0;

    rst_n     = 1'b0;
    presetn   = 1'b0;
    trst_n    = 1'b0;
    tck_run   = 0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    core_cmd_valid   = '0;
    core_cmd_data    = '0;
    core_rd_en       = '0;
    core_rd_addr     = '0;
    core_rel_valid   = '0;
    core_rel_win     = '0;
    flash_req_credit = '0;
    flash_rsp_avail  = '0;
    flash_rsp_valid  = '0;
    flash_rsp_tag    = '0;
    flash_rsp_data   = '0;
    flash_flush_done = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;

    // Power-up with tck stopped and trst_n low for 1 us, then rst_n released
    #103.3;
    presetn = 1'b1;
    pclk_checked = 1;
    #896.7;
    rst_n = 1'b1;
    #50.0;
    clk_checked = 1;
    if (^jtag_tdo === 1'bx) complain("jtag_tdo with tck stopped");
    wait_ready("power-up with tck stopped");
    expect_no_mbist("power-up with tck stopped");

    // Leave Test-Logic-Reset
    trst_n = 1'b1;
    tck_run = 1;
    @(posedge tck);
    tck_checked = 1;
    tap_idcode_from_reset();

    // One command, whose request must be fully known
    @(posedge clk);
    core_cmd_valid[0] <= 1'b1;
    core_cmd_data[63:0] <= 64'h0000_0000_0000_1230;
    @(posedge clk);
    for (int k = 0; k < 200 && core_cmd_ready[0] !== 1'b1; k++) @(posedge clk);
    core_cmd_valid[0] <= 1'b0;
    repeat (40) @(posedge clk);

    // All three resets again at their minimum length, tck running
    #0.3;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #40.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    wait_ready("after all resets");
    expect_no_mbist("after all resets");
    tap_idcode_from_reset();

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown values or errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR: xcheck watchdog after 200 us");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
