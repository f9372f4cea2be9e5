// ============================================================================
// ctrl_tap_tb.sv  Unit test of the TAP and its MBIST registers
// ============================================================================

`timescale 1ns/1ps

module ctrl_tap_tb;

  localparam int    NUM_SLICES  = 8;
  localparam int    STATUS_BITS = 89;
  localparam real   TCK_HALF    = 20.0;
  localparam real   CLK_HALF    = 0.4444;

  // A capture in the first nine tck cycles after rst_n rises can show the
  // status from before the reset.
  localparam int    STATUS_BOUND = 9;

  logic                    tck;
  logic                    trst_n;
  logic                    tms;
  logic                    tdi;
  logic                    tdo;
  logic                    clk;
  logic                    rst_n;
  logic                    rst_sync_n;
  logic                    bist_start;
  logic                    bist_busy;
  logic [NUM_SLICES-1:0]   bist_done;
  logic [NUM_SLICES-1:0]   bist_refused;
  logic [9*NUM_SLICES-1:0] bist_fail;

  int errors;
  int starts;
  bit tck_run;
  bit copy_watch;
  bit copy_zero;
  bit copy_reported;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  top_tap #(
    .NUM_SLICES (NUM_SLICES)
  ) dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .jtag_tms     (tms),
    .jtag_tdi     (tdi),
    .jtag_tdo     (tdo),
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Clocks and start counter
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_HALF);
      if (tck_run) begin
        tck = ~tck;
      end
    end
  end

  always @(posedge clk) begin
    if (bist_start === 1'b1) begin
      starts = starts + 1;
    end else if (bist_start !== 1'b0 && rst_sync_n === 1'b1) begin
      $display("ERROR bist_start unknown at %0t", $time);
      errors = errors + 1;
    end
  end

  // The held status changes only while its acknowledge is low. This and the
  // start count are taken from the power-up reset on, because the flops start
  // unknown.
  logic [STATUS_BITS-1:0] held_last;
  logic                   ack_last;

  always @(posedge clk) begin
    if (copy_watch && dut.status_held !== held_last && ack_last === 1'b1) begin
      $display("ERROR held status changed while acknowledged at %0t", $time);
      errors = errors + 1;
    end
    held_last <= dut.status_held;
    ack_last  <= dut.status_ack;
  end

  // Nor may it change while the tck side can copy it: from the acknowledge
  // reaching the first synchronizer stage until the request falls.
  logic copy_open;

  assign copy_open = dut.status_req === 1'b1
                   && (dut.u_sync_tap_status_ack.meta === 1'b1 || dut.status_ack_sync === 1'b1);

  always @(dut.status_held) begin
    if (copy_watch && copy_open) begin
      $display("ERROR held status changed while the tck side could copy it at %0t", $time);
      errors = errors + 1;
    end
  end

  // Every Capture-DR of MBIST_STATUS loads the status copy, so it must never
  // be unknown, and it must read the reset state until the first results.
  always @(posedge tck) begin
    if (copy_watch && !copy_reported) begin
      if (^dut.status_copy === 1'bx) begin
        $display("ERROR status copy unknown at %0t", $time);
        errors        = errors + 1;
        copy_reported = 1'b1;
      end else if (copy_zero && dut.status_copy !== '0) begin
        $display("ERROR status copy %h before any results at %0t", dut.status_copy, $time);
        errors        = errors + 1;
        copy_reported = 1'b1;
      end
    end
  end

  initial begin
    #5_000_000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // JTAG access
  // ==========================================================================

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s", what);
      errors = errors + 1;
    end
  endtask

  // TMS and TDI change on the falling edge, TDO is sampled on the rising one.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // From Run-Test/Idle to Shift-IR, shift, and back to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data, output logic [127:0] captured);
    logic unused;
    logic bit_out;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Called as rst_n rises with MBIST_STATUS selected in Run-Test/Idle. The
  // capture falls on the given rising edge of tck after the rise.
  task automatic capture_after_reset(input int edge_count, output logic [127:0] captured);
    repeat (edge_count - 3) @(posedge tck);
    shift_dr(STATUS_BITS, 128'h0, captured);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [3:0]             ir_out;
  logic                   tdo_seen;
  logic [127:0]           dr_out;
  logic [STATUS_BITS-1:0] status;
  int                     baseline;
  real                    offsets [14] = '{0.5, 1.5, 2.5, 3.0, 3.5, 4.0, 4.5, 5.5, 8.0, 15.0, 25.0, 35.0, 38.0, 39.5};

  initial begin
    errors        = 0;
    starts        = 0;
    tck_run       = 1'b0;
    copy_watch    = 1'b0;
    copy_zero     = 1'b0;
    copy_reported = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    trst_n        = 1'b1;
    rst_n         = 1'b1;
    bist_busy     = 1'b0;
    bist_done     = '0;
    bist_refused  = '0;
    bist_fail     = '0;

    // Power-up with tck stopped, then trst_n released and tck running while
    // rst_n stays low
    #1;
    trst_n = 1'b0;
    rst_n  = 1'b0;
    #1000;
    check(tdo === 1'b0, "tdo unknown with trst_n low and tck stopped");
    starts     = 0;
    copy_watch = 1'b1;
    copy_zero  = 1'b1;
    trst_n     = 1'b1;
    tck_run    = 1'b1;
    idle(2);

    // IDCODE selected after Test-Logic-Reset
    shift_dr(32, 128'h0, dr_out);
    check(dr_out[31:0] == 32'h1F5E_0001, $sformatf("IDCODE read %h", dr_out[31:0]));

    // IR capture value and BYPASS
    shift_ir(4'b1111, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR capture %b", ir_out));
    shift_dr(9, 128'h155, dr_out);
    check(dr_out[0] == 1'b0, "BYPASS capture not zero");
    check(dr_out[8:1] == 8'h55, $sformatf("BYPASS delay %h", dr_out[8:0]));

    // unused codes select BYPASS
    shift_ir(4'b0110, ir_out);
    shift_dr(9, 128'h0AA, dr_out);
    check(dr_out[8:1] == 8'hAA && dr_out[0] == 1'b0, $sformatf("code 0110 %h", dr_out[8:0]));

    // rst_n released last. Every capture reads the reset state.
    shift_ir(4'b1001, ir_out);
    idle(20);
    shift_dr(STATUS_BITS, 128'h0, dr_out);
    check(dr_out[STATUS_BITS-1:0] === '0, $sformatf("MBIST_STATUS in rst_n after power-up %h", dr_out[STATUS_BITS-1:0]));
    @(posedge tck);
    #7.3;
    rst_n = 1'b1;
    capture_after_reset(6, dr_out);
    check(dr_out[STATUS_BITS-1:0] === '0, $sformatf("MBIST_STATUS 6 tck cycles after power-up %h", dr_out[STATUS_BITS-1:0]));
    shift_dr(STATUS_BITS, 128'h0, dr_out);
    check(dr_out[STATUS_BITS-1:0] === '0, $sformatf("MBIST_STATUS after power-up %h", dr_out[STATUS_BITS-1:0]));
    check(starts == 0, "start issued by reset");
    copy_zero = 1'b0;

    // MBIST_STATUS
    status = {1'b1, 8'hA5, 8'h3C, 72'hC3_5A5A_0F0F_1234_5678};
    {bist_busy, bist_refused, bist_done, bist_fail} = status;
    shift_ir(4'b1001, ir_out);
    idle(12);
    shift_dr(STATUS_BITS, 128'h0, dr_out);
    check(dr_out[STATUS_BITS-1:0] == status, $sformatf("MBIST_STATUS %h", dr_out[STATUS_BITS-1:0]));
    status = {1'b0, 8'h01, 8'h80, 72'h00_0000_0000_0000_0001};
    {bist_busy, bist_refused, bist_done, bist_fail} = status;
    idle(12);
    shift_dr(STATUS_BITS, 128'h0, dr_out);
    check(dr_out[STATUS_BITS-1:0] == status, $sformatf("MBIST_STATUS second %h", dr_out[STATUS_BITS-1:0]));

    // MBIST_START with a 0, then with a 1
    shift_ir(4'b1000, ir_out);
    baseline = starts;
    shift_dr(1, 128'h0, dr_out);
    idle(10);
    check(starts == baseline, "start issued for a 0");
    shift_dr(1, 128'h1, dr_out);
    idle(10);
    check(starts == baseline + 1, $sformatf("%0d starts for one update", starts - baseline));

    // two updates in a row give two starts
    shift_dr(1, 128'h1, dr_out);
    shift_dr(1, 128'h1, dr_out);
    idle(20);
    check(starts == baseline + 3, $sformatf("%0d starts for three updates", starts - baseline));

    // a start requested while clk is in reset is dropped
    rst_n = 1'b0;
    shift_dr(1, 128'h1, dr_out);
    idle(4);
    rst_n = 1'b1;
    idle(20);
    check(starts == baseline + 3, "start issued across rst_n");

    // Test-Logic-Reset by TMS selects IDCODE again
    for (int i = 0; i < 5; i++) begin
      step(1'b1, 1'b0, tdo_seen);
    end
    step(1'b0, 1'b0, tdo_seen);
    shift_dr(32, 128'h0, dr_out);
    check(dr_out[31:0] == 32'h1F5E_0001, "IDCODE after TMS reset");

    // trst_n in mid-scan, with tck stopped
    shift_ir(4'b1111, ir_out);
    step(1'b1, 1'b0, tdo_seen);
    step(1'b0, 1'b0, tdo_seen);
    tck_run = 1'b0;
    #100;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    tck_run = 1'b1;
    step(1'b0, 1'b0, tdo_seen);
    shift_dr(32, 128'h0, dr_out);
    check(dr_out[31:0] == 32'h1F5E_0001, "IDCODE after trst_n");
    check(starts == baseline + 3, "start issued by trst_n");

    // rst_n of minimum length in every phase of the status refresh
    shift_ir(4'b1001, ir_out);
    for (int phase = 0; phase < 60; phase++) begin
      status = {1'b0, 8'(phase), 8'(~phase), 72'(phase * 32'h0101_0101)};
      {bist_busy, bist_refused, bist_done, bist_fail} = status;
      #(1.0 * phase);
      rst_n = 1'b0;
      #40;
      rst_n = 1'b1;
      idle(12);
      shift_dr(STATUS_BITS, 128'h0, dr_out);
      check(dr_out[STATUS_BITS-1:0] == status, $sformatf("MBIST_STATUS after rst_n in phase %0d", phase));
    end
    check(starts == baseline + 3, "start issued by rst_n");

    // A run with results, then rst_n alone. rst_n clears the results, so from
    // the bound on every capture reads zero. Each pass takes new results and
    // resets at another point of the refresh, also with tck stopped through
    // the reset and with longer resets.
    shift_ir(4'b1000, ir_out);
    shift_dr(1, 128'h1, dr_out);
    idle(10);
    check(starts == baseline + 4, "start for the run before rst_n");
    bist_busy = 1'b1;
    idle(20);
    shift_ir(4'b1001, ir_out);
    for (int pass = 0; pass < 6 * (2 * $size(offsets) + 2); pass++) begin
      int  phase;
      int  group;
      real offset;
      real length;
      bit  stop;
      phase  = pass % 6;
      group  = pass / 6;
      offset = offsets[group % $size(offsets)];
      stop   = group >= $size(offsets) && group < 2 * $size(offsets);
      length = 40.0;
      if (group >= 2 * $size(offsets)) begin
        offset = 3.5;
        length = (group == 2 * $size(offsets)) ? 100.0 : 1000.0;
      end
      status = {1'b0, 8'(pass % 3 == 0), 8'hFF & ~8'(pass % 3 == 0), 72'(pass + 1) << (pass % 64)};
      {bist_busy, bist_refused, bist_done, bist_fail} = status;
      idle(12 + phase);
      check(dut.status_copy === status, $sformatf("status copy before rst_n in pass %0d", pass));
      @(posedge tck);
      #(offset);
      if (stop) begin
        tck_run = 1'b0;
      end
      rst_n = 1'b0;
      {bist_busy, bist_refused, bist_done, bist_fail} = '0;
      #(length);
      rst_n = 1'b1;
      if (stop) begin
        #100;
        tck_run = 1'b1;
      end
      capture_after_reset(STATUS_BOUND + 1, dr_out);
      check(dr_out[STATUS_BITS-1:0] === '0,
            $sformatf("MBIST_STATUS %0d tck cycles after rst_n in pass %0d (offset %.1f ns, %s, %.0f ns): %h",
                      STATUS_BOUND + 1, pass, offset, stop ? "tck stopped" : "tck running", length,
                      dr_out[STATUS_BITS-1:0]));
    end
    check(starts == baseline + 4, "start issued by rst_n after the run");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
