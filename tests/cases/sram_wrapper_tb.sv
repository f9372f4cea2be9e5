// ============================================================================
// sram_wrapper_tb.sv  Directed test of the SRAM wrappers and models
// ============================================================================

`timescale 1ns/1ps

module sram_wrapper_tb;

  logic         clk = 1'b0;
  logic         scan_mode;
  logic         scan_en;
  logic         bist_sel;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [127:0] rdata;
  logic [27:0]  sb_rdata;
  logic         model_ce;
  logic         model_we;
  logic [7:0]   model_addr;
  logic [127:0] model_wdata;
  logic [127:0] model_rdata;
  int           errors = 0;

  localparam logic [127:0] WORD_A = {4{32'hF0F0_A5A5}};
  localparam logic [127:0] WORD_B = {4{32'h0F0F_1234}};
  localparam logic [127:0] WORD_C = {4{32'h5555_00FF}};
  localparam logic [127:0] WORD_D = {4{32'hDEAD_BEEF}};
  localparam logic [127:0] WORD_E = {4{32'h0123_4567}};

  always #0.5 clk = ~clk;

  sram_256x128 u_dut (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata)
  );

  sram_64x28 u_dut_sb (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (ce),
    .we         (we),
    .addr       (addr[5:0]),
    .wdata      (wdata[27:0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata[27:0]),
    .rdata      (sb_rdata)
  );

  // The model is also driven on the free-running clock, because the wrapper's
  // clock gate hides the model's own chip enable.
  fakeram_256x128 u_model (
    .rd_out  (model_rdata),
    .addr_in (model_addr),
    .we_in   (model_we),
    .wd_in   (model_wdata),
    .clk     (clk),
    .ce_in   (model_ce)
  );

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic idle();
    ce         = 1'b0;
    we         = 1'b0;
    addr       = 8'hA5;
    wdata      = WORD_D;
    bist_ce    = 1'b0;
    bist_we    = 1'b0;
    bist_addr  = 8'h5A;
    bist_wdata = WORD_E;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] data);
    ce    = 1'b1;
    we    = write;
    addr  = address;
    wdata = data;
    @(negedge clk);
    idle();
  endtask

  task automatic bist_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    bist_ce    = 1'b1;
    bist_we    = write;
    bist_addr  = address;
    bist_wdata = data;
    ce         = 1'b1;
    we         = 1'b1;
    addr       = address;
    wdata      = WORD_D;
    @(negedge clk);
    idle();
  endtask

  task automatic expect_word(input string what, input logic [127:0] want, input logic [27:0] want_sb);
    if (rdata !== want) begin
      $error("%s: rdata %h, expected %h", what, rdata, want);
      errors++;
    end
    if (sb_rdata !== want_sb) begin
      $error("%s: scoreboard rdata %h, expected %h", what, sb_rdata, want_sb);
      errors++;
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    bist_sel  = 1'b0;
    idle();
    @(negedge clk);

    // plain write
    access(1'b1, 8'd5, WORD_A);
    access(1'b1, 8'd5, WORD_B);
    access(1'b0, 8'd5, '0);
    expect_word("write A, write B, read B", WORD_B, WORD_B[27:0]);

    // read of the old word on a write cycle
    access(1'b1, 8'd5, WORD_C);
    expect_word("read on write cycle", WORD_B, WORD_B[27:0]);
    access(1'b0, 8'd5, '0);
    expect_word("read after write C", WORD_C, WORD_C[27:0]);

    // output held with the chip enable low
    repeat (3) begin
      addr  = addr + 8'd1;
      wdata = ~wdata;
      @(negedge clk);
    end
    expect_word("hold with ce low", WORD_C, WORD_C[27:0]);

    // MBIST port
    bist_sel = 1'b1;
    bist_access(1'b1, 8'd9, WORD_E);
    bist_access(1'b0, 8'd9, '0);
    expect_word("MBIST write and read", WORD_E, WORD_E[27:0]);
    bist_sel = 1'b0;
    access(1'b0, 8'd9, '0);
    expect_word("functional read of MBIST word", WORD_E, WORD_E[27:0]);

    // scan bypass
    access(1'b1, 8'd12, WORD_A);
    scan_mode = 1'b1;
    access(1'b1, 8'd12, WORD_D);
    expect_word("scan bypass", WORD_D ^ {118'd0, 1'b1, 1'b1, 8'd12}, WORD_D[27:0] ^ {20'd0, 1'b1, 1'b1, 6'd12});
    access(1'b0, 8'd12, WORD_C);
    expect_word("scan bypass read", WORD_C ^ {118'd0, 1'b0, 1'b1, 8'd12}, WORD_C[27:0] ^ {20'd0, 1'b0, 1'b1, 6'd12});
    scan_mode = 1'b0;
    access(1'b0, 8'd12, '0);
    expect_word("macro untouched in scan mode", WORD_A, WORD_A[27:0]);

    // model alone, chip enable low
    model_ce    = 1'b1;
    model_we    = 1'b1;
    model_addr  = 8'd3;
    model_wdata = WORD_A;
    @(negedge clk);
    model_we = 1'b0;
    @(negedge clk);
    model_ce    = 1'b0;
    model_we    = 1'b1;
    model_wdata = WORD_B;
    repeat (3) begin
      @(negedge clk);
      if (model_rdata !== WORD_A) begin
        $error("model hold with ce_in low: rd_out %h", model_rdata);
        errors++;
      end
      model_addr = model_addr + 8'd1;
    end
    model_ce   = 1'b1;
    model_we   = 1'b0;
    model_addr = 8'd3;
    @(negedge clk);
    if (model_rdata !== WORD_A) begin
      $error("model wrote with ce_in low: rd_out %h", model_rdata);
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #10000;
    $display("TEST FAIL");
    $fatal(1, "watchdog");
  end

endmodule
