// ============================================================================
// ctrl_top_smoke_tb.sv  One command and one MBIST run through fse_top
// ============================================================================

`timescale 1ns/1ps

module ctrl_top_smoke_tb;

  localparam int  S         = 8;
  localparam int  C         = 8;
  localparam int  SLICE     = 5;
  localparam int  WINDOW    = 1;
  localparam real CLK_HALF  = 0.4444;
  localparam real PCLK_HALF = 5.0;
  localparam real TCK_HALF  = 20.0;

  logic           clk;
  logic           rst_n;
  logic           pclk;
  logic           presetn;
  logic           tck;
  logic           trst_n;
  logic [35:0]    scan_out;
  logic [S-1:0]   core_cmd_valid;
  logic [S-1:0]   core_cmd_ready;
  logic [64*S-1:0]  core_cmd_data;
  logic [2*S-1:0]   core_win_ready;
  logic [S-1:0]     core_rd_en;
  logic [11*S-1:0]  core_rd_addr;
  logic [128*S-1:0] core_rd_data;
  logic [S-1:0]     core_rel_valid;
  logic [S-1:0]     core_rel_ready;
  logic [S-1:0]     core_rel_win;
  logic [C-1:0]     flash_req_valid;
  logic [48*C-1:0]  flash_req_data;
  logic [C-1:0]     flash_req_credit;
  logic [16*C-1:0]  flash_rsp_avail;
  logic [C-1:0]     flash_rsp_grant;
  logic [3*C-1:0]   flash_rsp_grant_slice;
  logic [C-1:0]     flash_rsp_grant_win;
  logic [C-1:0]     flash_rsp_valid;
  logic [12*C-1:0]  flash_rsp_tag;
  logic [128*C-1:0] flash_rsp_data;
  logic [C-1:0]     flash_flush;
  logic [C-1:0]     flash_flush_done;
  logic             psel;
  logic             penable;
  logic             pwrite;
  logic [11:0]      paddr;
  logic [31:0]      pwdata;
  logic [31:0]      prdata;
  logic             pready;
  logic             pslverr;
  logic             tms;
  logic             tdi;
  logic             tdo;

  int errors;

  fse_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .tck                   (tck),
    .trst_n                (trst_n),
    .scan_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (36'd0),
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
    .apb_psel              (psel),
    .apb_penable           (penable),
    .apb_pwrite            (pwrite),
    .apb_paddr             (paddr),
    .apb_pwdata            (pwdata),
    .apb_prdata            (prdata),
    .apb_pready            (pready),
    .apb_pslverr           (pslverr),
    .jtag_tms              (tms),
    .jtag_tdi              (tdi),
    .jtag_tdo              (tdo)
  );

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF) tck = ~tck;
  end

  initial begin
    #200_000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s", what);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Back end
  // ==========================================================================

  // Each channel keeps one page at a time, ready four cycles after its
  // request, answers a grant of its slice and window two cycles later and
  // frees the request slot with a credit once the page is sent.
  logic [47:0] page_word   [C];
  logic        page_held   [C];
  int          page_wait   [C];
  int          page_beat   [C];
  logic        flushing    [C];
  int          credit_owed [C];
  logic [C-1:0] grant_seen;
  logic [2:0]   grant_slice_seen [C];
  logic         grant_win_seen [C];
  logic [47:0]  slot_word    [4];
  int           slot_channel [4];
  int           requests;

  always @(posedge clk) begin
    flash_req_credit <= '0;
    flash_rsp_valid  <= '0;
    for (int c = 0; c < C; c++) begin
      grant_seen[c]       <= flash_rsp_grant[c];
      grant_slice_seen[c] <= flash_rsp_grant_slice[3*c +: 3];
      grant_win_seen[c]   <= flash_rsp_grant_win[c];

      // flush and credits
      flash_flush_done[c] <= flash_flush[c];
      if (flash_flush_done[c] && !flash_flush[c]) begin
        credit_owed[c] <= 4;
        page_held[c]   <= 1'b0;
      end else if (credit_owed[c] > 0 && !flash_flush[c]) begin
        flash_req_credit[c] <= 1'b1;
        credit_owed[c]      <= credit_owed[c] - 1;
      end

      // requests
      if (flash_req_valid[c]) begin
        if (page_held[c]) begin
          $display("ERROR second page on channel %0d", c);
          errors = errors + 1;
        end
        page_word[c] <= flash_req_data[48*c +: 48];
        page_held[c] <= 1'b1;
        page_wait[c] <= 4;
        page_beat[c] <= 0;
        requests     = requests + 1;
        slot_word[flash_req_data[48*c + 6 +: 2]]    <= flash_req_data[48*c +: 48];
        slot_channel[flash_req_data[48*c + 6 +: 2]] <= c;
      end else if (page_held[c] && page_wait[c] > 0) begin
        page_wait[c] <= page_wait[c] - 1;
      end

      // beats
      if (grant_seen[c] && page_held[c] && page_wait[c] == 0
          && grant_slice_seen[c] == page_word[c][11:9] && grant_win_seen[c] == page_word[c][8]) begin
        flash_rsp_valid[c]            <= 1'b1;
        flash_rsp_tag[12*c +: 12]     <= page_word[c][11:0];
        flash_rsp_data[128*c +: 128]  <= {page_word[c], 16'(page_beat[c]), 64'hA5A5_0000_0000_0000 | 64'(c)};
        page_beat[c]                  <= page_beat[c] + 1;
        if (page_beat[c] == 255) begin
          page_held[c]   <= 1'b0;
          credit_owed[c] <= credit_owed[c] + 1;
        end
      end
    end
  end

  always_comb begin
    flash_rsp_avail = '0;
    for (int c = 0; c < C; c++) begin
      if (page_held[c] && page_wait[c] == 0 && !flash_flush[c]) begin
        flash_rsp_avail[16*c + 2*page_word[c][11:9] + page_word[c][8]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // APB and JTAG
  // ==========================================================================

  task automatic apb(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = is_write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    read_data = prdata;
    check(pslverr === 1'b0, $sformatf("pslverr at %h", address));
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_scan(input bit is_ir, input int length, input logic [127:0] data,
                           output logic [127:0] captured);
    logic bit_out;
    jtag_step(1'b1, 1'b0, bit_out);
    if (is_ir) begin
      jtag_step(1'b1, 1'b0, bit_out);
    end
    jtag_step(1'b0, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    jtag_step(1'b1, 1'b0, bit_out);
    jtag_step(1'b0, 1'b0, bit_out);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0]  data;
  logic [127:0] scan_data;
  logic         tdo_seen;
  logic [127:0] expected;
  int           cycles;

  initial begin
    errors           = 0;
    requests         = 0;
    rst_n            = 1'b1;
    presetn          = 1'b1;
    trst_n           = 1'b1;
    core_cmd_valid   = '0;
    core_cmd_data    = '0;
    core_rd_en       = '0;
    core_rd_addr     = '0;
    core_rel_valid   = '0;
    core_rel_win     = '0;
    flash_req_credit = '0;
    flash_rsp_valid  = '0;
    flash_rsp_tag    = '0;
    flash_rsp_data   = '0;
    flash_flush_done = '0;
    grant_seen       = '0;
    psel             = 1'b0;
    penable          = 1'b0;
    pwrite           = 1'b0;
    paddr            = '0;
    pwdata           = '0;
    tms              = 1'b1;
    tdi              = 1'b0;
    for (int c = 0; c < C; c++) begin
      page_held[c]        = 1'b0;
      page_wait[c]        = 0;
      page_beat[c]        = 0;
      credit_owed[c]      = 0;
      grant_slice_seen[c] = '0;
      grant_win_seen[c]   = 1'b0;
    end
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #60;
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;

    // ready after flush and namespace load
    cycles = 0;
    while (core_cmd_ready[SLICE] !== 1'b1 && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    check(core_cmd_ready[SLICE] === 1'b1, "core_cmd_ready never rose");
    $display("INFO core_cmd_ready after %0d cycles", cycles);

    // Icarus 13 gets !$isunknown() of a concatenation wrong, so a reduction
    // XOR is used instead.
    check((^{core_cmd_ready, core_win_ready, core_rel_ready, flash_req_valid, flash_rsp_grant,
             flash_rsp_grant_slice, flash_rsp_grant_win, flash_flush, pready, pslverr, tdo, scan_out}) !== 1'bx,
          "control output unknown after reset");
    apb(1'b0, 12'h000, 32'd0, data);
    check(data === 32'h4653_4501, $sformatf("APB ID %h", data));
    jtag_step(1'b0, 1'b0, tdo_seen);
    jtag_scan(1'b0, 32, 128'd0, scan_data);
    check(scan_data[31:0] === 32'h1F5E_0001, $sformatf("IDCODE %h", scan_data[31:0]));

    // one four-page command on slice 5, window 1
    @(posedge clk);
    #0.1;
    core_cmd_valid[SLICE]           = 1'b1;
    core_cmd_data[64*SLICE +: 64]   = {37'd0, 4'd0, 1'(WINDOW), 2'd3, 20'h00010};
    do begin
      @(posedge clk);
    end while (core_cmd_ready[SLICE] !== 1'b1);
    #0.1;
    core_cmd_valid[SLICE] = 1'b0;
    cycles = 0;
    while (core_win_ready[2*SLICE + WINDOW] !== 1'b1 && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    check(core_win_ready[2*SLICE + WINDOW] === 1'b1, "window never ready");
    check(requests == 4, $sformatf("%0d requests", requests));
    $display("INFO window ready %0d cycles after the command", cycles);
    for (int p = 0; p < 4; p++) begin
      check(slot_channel[p] == p, $sformatf("page %0d on channel %0d", p, slot_channel[p]));
      check(slot_word[p][11:8] == {3'(SLICE), 1'(WINDOW)}, $sformatf("tag %h of page %0d", slot_word[p][11:0], p));
      check(slot_word[p][15:12] == 4'd0 && slot_word[p][44:16] == 29'd2,
            $sformatf("request word %h of page %0d", slot_word[p], p));
    end

    // read the window back, data four cycles after the address
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 256; i++) begin
        @(posedge clk);
        #0.1;
        core_rd_en[SLICE]             = 1'b1;
        core_rd_addr[11*SLICE +: 11]  = {1'(WINDOW), 2'(p), 8'(i)};
        @(posedge clk);
        #0.1;
        core_rd_en[SLICE] = 1'b0;
        repeat (3) @(posedge clk);
        #0.1;
        expected = {slot_word[p], 16'(i), 64'hA5A5_0000_0000_0000 | 64'(slot_channel[p])};
        if (core_rd_data[128*SLICE +: 128] !== expected) begin
          $display("ERROR page %0d word %0d read %h", p, i, core_rd_data[128*SLICE +: 128]);
          errors = errors + 1;
        end
      end
    end

    // release
    @(posedge clk);
    #0.1;
    core_rel_valid[SLICE] = 1'b1;
    core_rel_win[SLICE]   = 1'(WINDOW);
    do begin
      @(posedge clk);
    end while (core_rel_ready[SLICE] !== 1'b1);
    check(core_win_ready[2*SLICE + WINDOW] === 1'b0, "window ready at release");
    #0.1;
    core_rel_valid[SLICE] = 1'b0;

    // scoreboard entry of the first page
    apb(1'b1, 12'h030, 32'(SLICE), data);
    do begin
      apb(1'b0, 12'h00C, 32'd0, data);
    end while (data[2] === 1'b1);
    apb(1'b0, 12'h034, 32'd0, data);
    check(data[31] === 1'b1 && data[19:0] === 20'h00010 && data[25:20] === {1'(WINDOW), 2'd0, 3'd0},
          $sformatf("SB_DATA %h", data));

    // MBIST from APB, results by snapshot and by the TAP
    apb(1'b1, 12'h004, 32'd1, data);
    repeat (200) @(posedge clk);
    jtag_scan(1'b1, 4, 128'h9, scan_data);
    cycles = 0;
    do begin
      repeat (2000) @(posedge clk);
      cycles += 2000;
      jtag_scan(1'b0, 89, 128'd0, scan_data);
    end while (scan_data[88] === 1'b1 && cycles < 40000);
    check(scan_data[88:0] === {1'b0, 8'h00, 8'hFF, 72'd0}, $sformatf("MBIST_STATUS %h", scan_data[88:0]));
    apb(1'b1, 12'h010, 32'd0, data);
    do begin
      apb(1'b0, 12'h00C, 32'd0, data);
    end while (data[1] === 1'b1);
    apb(1'b0, 12'h020, 32'd0, data);
    check(data === 32'h0000_00FF, $sformatf("BIST %h", data));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
