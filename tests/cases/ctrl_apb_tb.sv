// ============================================================================
// ctrl_apb_tb.sv  Unit test of the APB registers and crossings
// ============================================================================

`timescale 1ns/1ps

module ctrl_apb_tb;

  localparam int  NUM_SLICES = 8;
  localparam real PCLK_HALF  = 5.0;
  localparam real CLK_HALF   = 0.4444;

  localparam logic [11:0] ID        = 12'h000;
  localparam logic [11:0] CTRL      = 12'h004;
  localparam logic [11:0] DIE_BITS  = 12'h008;
  localparam logic [11:0] STATUS    = 12'h00C;
  localparam logic [11:0] SNAP      = 12'h010;
  localparam logic [11:0] BIST      = 12'h020;
  localparam logic [11:0] FAIL0     = 12'h024;
  localparam logic [11:0] FAIL1     = 12'h028;
  localparam logic [11:0] FAIL2     = 12'h02C;
  localparam logic [11:0] SB_CMD    = 12'h030;
  localparam logic [11:0] SB_DATA   = 12'h034;
  localparam logic [11:0] NS_OFF    = 12'h040;
  localparam logic [11:0] CHAN_DROP = 12'h080;
  localparam logic [11:0] SLICE_ERR = 12'h0A0;

  logic                     pclk;
  logic                     presetn;
  logic                     pclk_rst_sync_n;
  logic                     psel;
  logic                     penable;
  logic                     pwrite;
  logic [11:0]              paddr;
  logic [31:0]              pwdata;
  logic [31:0]              prdata;
  logic                     pready;
  logic                     pslverr;
  logic                     clk;
  logic                     rst_n;
  logic                     rst_sync_n;
  logic                     req_enable;
  logic [511:0]             ns_offset;
  logic [2:0]               die_bits;
  logic                     ns_loaded;
  logic                     bist_start;
  logic                     bist_busy;
  logic [NUM_SLICES-1:0]    bist_done;
  logic [NUM_SLICES-1:0]    bist_refused;
  logic [9*NUM_SLICES-1:0]  bist_fail;
  logic [127:0]             chan_drop_count;
  logic [NUM_SLICES-1:0]    stat_stale;
  logic [NUM_SLICES-1:0]    stat_rd_err;
  logic [NUM_SLICES-1:0]    stat_rel_err;
  logic [NUM_SLICES-1:0]    sb_rd_valid;
  logic [5:0]               sb_rd_index;
  logic [NUM_SLICES-1:0]    sb_rd_done;
  logic [28*NUM_SLICES-1:0] sb_rd_data;

  int errors;
  int starts;

  reset_sync u_reset_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_reset_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (1'b0),
    .rst_sync_n (pclk_rst_sync_n)
  );

  top_apb #(
    .NUM_SLICES (NUM_SLICES)
  ) dut (
    .pclk            (pclk),
    .pclk_rst_sync_n (pclk_rst_sync_n),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .req_enable      (req_enable),
    .ns_offset       (ns_offset),
    .die_bits        (die_bits),
    .ns_loaded       (ns_loaded),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .chan_drop_count (chan_drop_count),
    .stat_stale      (stat_stale),
    .stat_rd_err     (stat_rd_err),
    .stat_rel_err    (stat_rel_err),
    .sb_rd_valid     (sb_rd_valid),
    .sb_rd_index     (sb_rd_index),
    .sb_rd_done      (sb_rd_done),
    .sb_rd_data      (sb_rd_data)
  );

  // ==========================================================================
  // Clocks, watchdog and start counter
  // ==========================================================================

  real clk_half = CLK_HALF;

  initial begin
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #400_000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    if (bist_start === 1'b1) begin
      starts = starts + 1;
    end
  end

  // ==========================================================================
  // Scoreboard responder
  // ==========================================================================

  // Each slice answers a read three cycles later with {slice, index} in a
  // fixed pattern, and never while its answer is disabled.
  logic [NUM_SLICES-1:0] sb_pending [3];
  logic [5:0]            sb_index_d [3];
  bit                    sb_answer;

  function automatic logic [27:0] sb_entry(input int slice, input logic [5:0] index);
    return {2'b10, 3'(slice), 3'(slice + 1), index, 14'h2A5A ^ 14'(slice)};
  endfunction

  always @(posedge clk) begin
    sb_rd_done <= '0;
    if (sb_answer) begin
      sb_pending[0] <= sb_rd_valid;
      sb_index_d[0] <= sb_rd_index;
      sb_pending[1] <= sb_pending[0];
      sb_index_d[1] <= sb_index_d[0];
      sb_pending[2] <= sb_pending[1];
      sb_index_d[2] <= sb_index_d[1];
      sb_rd_done    <= sb_pending[2];
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (sb_pending[2][s]) begin
          sb_rd_data[28*s +: 28] <= sb_entry(s, sb_index_d[2]);
        end
      end
    end
  end

  // ==========================================================================
  // APB access
  // ==========================================================================

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("ERROR %s", what);
      errors = errors + 1;
    end
  endtask

  task automatic apb(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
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
    error     = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb(1'b1, address, data, unused, error);
    check(error == expect_error, $sformatf("write %h error %b", address, error));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb(1'b0, address, 32'd0, data, error);
    check(error == expect_error, $sformatf("read %h error %b", address, error));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] data;
    read_reg(address, data, expect_error);
    check(data === value, $sformatf("read %h = %h, expected %h", address, data, value));
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_reg(STATUS, data);
      polls++;
    end while (data[bit_index] !== value && polls < 200);
    check(data[bit_index] === value, $sformatf("STATUS[%0d] stuck at %b", bit_index, data[bit_index]));
  endtask

  task automatic pulse_stat(input int slice, input int kind, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.1;
      case (kind)
        0       : stat_stale[slice]   = 1'b1;
        1       : stat_rd_err[slice]  = 1'b1;
        default : stat_rel_err[slice] = 1'b1;
      endcase
      @(posedge clk);
      #0.1;
      stat_stale   = '0;
      stat_rd_err  = '0;
      stat_rel_err = '0;
    end
  endtask

  // Snapshot registers all zero
  task automatic expect_snapshot_zero(input string when);
    for (int c = 0; c < 8; c++) begin
      expect_reg(CHAN_DROP + 12'(4 * c), 32'd0);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_reg(SLICE_ERR + 12'(4 * s), 32'd0);
    end
    expect_reg(BIST, 32'd0);
    expect_reg(FAIL0, 32'd0);
    expect_reg(FAIL1, 32'd0);
    expect_reg(FAIL2, 32'd0);
    $display("INFO %0t snapshot registers checked %s", $time, when);
  endtask

  // rst_n is held low for the given time and the write is made while it is
  // low. The clk-side inputs return to their reset values with it.
  task automatic write_in_reset(input realtime length, input realtime offset,
                                input logic [11:0] address, input logic [31:0] value);
    rst_n           = 1'b0;
    chan_drop_count = '0;
    bist_busy       = 1'b0;
    bist_done       = '0;
    bist_refused    = '0;
    bist_fail       = '0;
    fork
      begin
        #(length);
        rst_n = 1'b1;
      end
      begin
        #(offset);
        write_reg(address, value);
        check(rst_n === 1'b0, $sformatf("write to %h ended after rst_n rose", address));
      end
    join
  endtask

  // ==========================================================================
  // Reference registers
  // ==========================================================================

  logic [31:0] ns_model [16];
  logic [2:0]  die_model;

  task automatic check_copy(input string when);
    logic [511:0] expected;
    for (int n = 0; n < 16; n++) begin
      expected[32*n +: 32] = ns_model[n];
    end
    check(ns_offset === expected, $sformatf("clk copy of offsets wrong %s", when));
    check(die_bits === die_model, $sformatf("clk copy of die_bits %0d, expected %0d %s", die_bits, die_model, when));
  endtask

  task automatic write_all_offsets(input int seed);
    for (int n = 0; n < 16; n++) begin
      ns_model[n] = 32'h9E37_79B9 * (n + 1) + 32'(seed);
      write_reg(NS_OFF + 12'(4 * n), ns_model[n]);
    end
  endtask

  // ==========================================================================
  // Held data monitors
  // ==========================================================================

  // Held data must be stable for two receiving cycles before it is taken,
  // whatever phase a reset of either side falls in.
  realtime ns_held_changed;
  realtime snap_held_changed;
  realtime sb_data_held_changed;
  realtime sb_command_held_changed;

  initial begin
    ns_held_changed         = 0;
    snap_held_changed       = 0;
    sb_data_held_changed    = 0;
    sb_command_held_changed = 0;
  end

  // The pclk registers are the held data of the namespace crossing.
  logic [511:0] ns_regs;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      ns_regs[32*n +: 32] = dut.ns_offset_reg[n];
    end
  end

  // Each held value is sampled half a cycle after the edges of the domain
  // that writes it, and a change is dated back to that edge.
  logic [515:0] ns_seen;
  logic [472:0] snap_seen;
  logic [28:0]  sb_data_seen;
  logic [9:0]   sb_command_seen;

  always @(negedge pclk) begin
    if ({dut.reload_held, dut.die_bits_reg, ns_regs} !== ns_seen) begin
      ns_held_changed = $realtime - PCLK_HALF;
      ns_seen         = {dut.reload_held, dut.die_bits_reg, ns_regs};
    end
    if ({dut.sb_sequence, dut.sb_slice_held, dut.sb_index_held} !== sb_command_seen) begin
      sb_command_held_changed = $realtime - PCLK_HALF;
      sb_command_seen         = {dut.sb_sequence, dut.sb_slice_held, dut.sb_index_held};
    end
  end

  always @(negedge clk) begin
    if (dut.snap_held !== snap_seen) begin
      snap_held_changed = $realtime - clk_half;
      snap_seen         = dut.snap_held;
    end
    if ({dut.sb_sequence_held, dut.sb_data_held} !== sb_data_seen) begin
      sb_data_held_changed = $realtime - clk_half;
      sb_data_seen         = {dut.sb_sequence_held, dut.sb_data_held};
    end
  end

  always @(posedge clk) begin
    if (dut.ns_take === 1'b1 && $realtime - ns_held_changed < 4 * clk_half) begin
      $display("ERROR namespace copy taken %0.3f ns after the held data changed", $realtime - ns_held_changed);
      errors = errors + 1;
    end
    if (dut.sb_state == dut.SB_IDLE && dut.settled && dut.sb_req_sync && !dut.sb_ack
        && $realtime - sb_command_held_changed < 4 * clk_half) begin
      $display("ERROR scoreboard command taken %0.3f ns after it changed", $realtime - sb_command_held_changed);
      errors = errors + 1;
    end
  end

  // Copies taken by the clk side
  int takes;
  int takes_before;

  initial takes = 0;

  always @(posedge clk) begin
    if (dut.ns_take === 1'b1) begin
      takes = takes + 1;
    end
  end

  // Held data changes only when no take can be under way.
  logic [515:0] ns_held_last;
  logic         ns_busy_last;
  logic [9:0]   sb_command_last;
  logic         sb_busy_last;
  logic [28:0]  sb_data_last;
  logic         sb_ack_last;

  always @(posedge pclk) begin
    if ({dut.reload_held, dut.die_bits_reg, ns_regs} !== ns_held_last && ns_busy_last) begin
      $display("ERROR namespace held data changed during an update at %0t", $time);
      errors = errors + 1;
    end
    if ({dut.sb_sequence, dut.sb_slice_held, dut.sb_index_held} !== sb_command_last && sb_busy_last) begin
      $display("ERROR scoreboard command changed during a read");
      errors = errors + 1;
    end
    ns_held_last    <= {dut.reload_held, dut.die_bits_reg, ns_regs};
    ns_busy_last    <= dut.ns_req & ~dut.ns_ack_sync;
    sb_command_last <= {dut.sb_sequence, dut.sb_slice_held, dut.sb_index_held};
    sb_busy_last    <= dut.sb_req | dut.sb_ack_sync;
  end

  logic [472:0] snap_last;
  logic         snap_ack_last;

  always @(posedge clk) begin
    if (dut.snap_held !== snap_last && snap_ack_last) begin
      $display("ERROR snapshot held data changed while acknowledged");
      errors = errors + 1;
    end
    snap_last     <= dut.snap_held;
    snap_ack_last <= dut.snap_ack;
  end

  always @(posedge clk) begin
    if ({dut.sb_sequence_held, dut.sb_data_held} !== sb_data_last && sb_ack_last) begin
      $display("ERROR scoreboard held data changed while acknowledged");
      errors = errors + 1;
    end
    sb_data_last <= {dut.sb_sequence_held, dut.sb_data_held};
    sb_ack_last  <= dut.sb_ack;
  end

  // A snapshot read returns the value registered one pclk cycle before it
  // completes. No snapshot may have been able to land in the cycle that
  // registered it, and the value must postdate the last change.
  logic snap_open_last;

  always @(posedge pclk) begin
    if (psel && penable && pready && !pwrite && dut.snap_hit && snap_open_last) begin
      $display("ERROR snapshot read registered while a snapshot could land");
      errors = errors + 1;
    end
    snap_open_last <= dut.snap_req & ~dut.snap_ack_sync;
  end

  always @(posedge pclk) begin
    if (psel && penable && pready && !pwrite && dut.snap_hit && dut.snap_valid
        && $realtime - snap_held_changed < 2 * PCLK_HALF + 1.0) begin
      $display("ERROR snapshot read completed %0.3f ns after the held data changed", $realtime - snap_held_changed);
      errors = errors + 1;
    end
    if (dut.sb_req === 1'b1 && dut.sb_ack_sync === 1'b1 && $realtime - sb_data_held_changed < 4 * PCLK_HALF) begin
      $display("ERROR scoreboard data copied %0.3f ns after the held data changed", $realtime - sb_data_held_changed);
      errors = errors + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic        error;
  int          baseline;

  initial begin
    errors          = 0;
    starts          = 0;
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'b0;
    paddr           = '0;
    pwdata          = '0;
    presetn         = 1'b1;
    rst_n           = 1'b1;
    req_enable      = 1'b0;
    bist_busy       = 1'b0;
    bist_done       = '0;
    bist_refused    = '0;
    bist_fail       = '0;
    chan_drop_count = '0;
    stat_stale      = '0;
    stat_rd_err     = '0;
    stat_rel_err    = '0;
    sb_answer       = 1'b1;
    sb_rd_data      = '0;
    for (int i = 0; i < 3; i++) begin
      sb_pending[i] = '0;
      sb_index_d[i] = '0;
    end
    for (int n = 0; n < 16; n++) begin
      ns_model[n] = '0;
    end
    die_model = '0;

    $display("INFO %0t ready low in reset, copy loaded after both resets", $time);
    #1;
    presetn = 1'b0;
    rst_n   = 1'b0;
    #100;
    check(pready === 1'b0, "pready high in reset");
    check(ns_loaded === 1'b0, "loaded in reset");

    // presetn ends first, and a snapshot and a scoreboard read are
    // requested while rst_n still holds the clk side
    presetn = 1'b1;
    write_reg(SNAP, 32'd0);
    write_reg(SB_CMD, {18'd0, 6'h05, 5'd0, 3'd4});
    check(rst_n === 1'b0, "power-up requests made after rst_n");
    rst_n = 1'b1;
    repeat (30) @(posedge pclk);
    check(pready === 1'b1, "pready low after reset");
    check(ns_loaded === 1'b1, "copy not loaded after reset");
    check_copy("after reset");
    req_enable = 1'b1;

    $display("INFO %0t requests made during rst_n after power-up", $time);
    wait_status(1, 1'b0);
    wait_status(2, 1'b0);
    expect_snapshot_zero("after power-up");
    expect_reg(SB_DATA, 32'd0);

    $display("INFO %0t ID, unlisted addresses, read-only and write-only registers", $time);
    expect_reg(ID, 32'h4653_4501);
    expect_reg(12'h014, 32'd0, 1'b1);
    expect_reg(12'h03C, 32'd0, 1'b1);
    expect_reg(12'h0C0, 32'd0, 1'b1);
    expect_reg(12'hFFC, 32'd0, 1'b1);
    write_reg(12'h018, 32'hFFFF_FFFF, 1'b1);
    write_reg(ID, 32'h0);
    expect_reg(ID, 32'h4653_4501);
    expect_reg(CTRL, 32'd0);
    expect_reg(SNAP, 32'd0);
    expect_reg(SB_CMD, 32'd0);
    expect_reg(ID + 12'h3, 32'h4653_4501);

    $display("INFO %0t DIE_BITS range", $time);
    write_reg(DIE_BITS, 32'd3);
    die_model = 3'd3;
    expect_reg(DIE_BITS, 32'd3);
    write_reg(DIE_BITS, 32'd5, 1'b1);
    write_reg(DIE_BITS, 32'd7, 1'b1);
    expect_reg(DIE_BITS, 32'd3);
    write_reg(DIE_BITS, 32'hFFFF_FFF4);
    die_model = 3'd4;
    expect_reg(DIE_BITS, 32'd4);

    $display("INFO %0t offsets and the clk copy", $time);
    write_all_offsets(1);
    expect_reg(STATUS, 32'd0);
    for (int n = 0; n < 16; n++) begin
      expect_reg(NS_OFF + 12'(4 * n), ns_model[n]);
    end
    wait_status(0, 1'b1);
    check_copy("after writes");

    $display("INFO %0t rst_n alone after odd and even write counts", $time);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i <= round; i++) begin
        ns_model[5] = ns_model[5] + 32'd1;
        write_reg(NS_OFF + 12'h14, ns_model[5]);
      end
      wait_status(0, 1'b1);
      check_copy("before rst_n");
      rst_n = 1'b0;
      #50;
      check(ns_loaded === 1'b0, "loaded during rst_n");
      takes_before = takes;
      rst_n = 1'b1;
      wait (ns_loaded === 1'b1);
      check(takes > takes_before, "no copy taken after rst_n");
      check_copy($sformatf("after rst_n, round %0d", round));
    end

    $display("INFO %0t rst_n in mid-update", $time);
    ns_model[9] = 32'h0BAD_F00D;
    write_reg(NS_OFF + 12'h24, ns_model[9]);
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    wait (ns_loaded === 1'b1);
    wait_status(0, 1'b1);
    check_copy("after rst_n in mid-update");

    $display("INFO %0t presetn alone sends the reset values as one update", $time);
    @(posedge pclk);
    presetn = 1'b0;
    #50;
    presetn = 1'b1;
    for (int n = 0; n < 16; n++) begin
      ns_model[n] = '0;
    end
    die_model = '0;
    expect_reg(NS_OFF + 12'h24, 32'd0);
    wait_status(0, 1'b1);
    check_copy("after presetn");
    check(ns_loaded === 1'b1, "presetn cleared loaded");

    $display("INFO %0t presetn in mid-update", $time);
    write_all_offsets(7);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    #50;
    presetn = 1'b1;
    for (int n = 0; n < 16; n++) begin
      ns_model[n] = '0;
    end
    wait_status(0, 1'b1);
    check_copy("after presetn in mid-update");

    $display("INFO %0t an access started while presetn is low completes once ready", $time);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    psel    = 1'b1;
    pwrite  = 1'b0;
    paddr   = ID;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    #40;
    presetn = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    check(prdata === 32'h4653_4501 && pslverr === 1'b0, $sformatf("first access after presetn read %h", prdata));
    #1;
    psel    = 1'b0;
    penable = 1'b0;

    $display("INFO %0t MBIST start from CTRL", $time);
    baseline = starts;
    write_reg(CTRL, 32'd0);
    repeat (10) @(posedge pclk);
    check(starts == baseline, "start for CTRL[0] = 0");
    write_reg(CTRL, 32'd1);
    repeat (10) @(posedge pclk);
    check(starts == baseline + 1, $sformatf("%0d starts for one CTRL write", starts - baseline));

    $display("INFO %0t snapshot of the clk-side counters", $time);
    chan_drop_count = {16'hFFFF, 16'h0007, 16'h1234, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0001};
    bist_busy       = 1'b1;
    bist_done       = 8'h5A;
    bist_refused    = 8'h81;
    bist_fail       = 72'hAB_CDEF_0123_4567_89AB;
    pulse_stat(2, 0, 5);
    pulse_stat(3, 1, 3);
    pulse_stat(7, 2, 260);
    expect_reg(SLICE_ERR + 12'h8, 32'd0);
    write_reg(SNAP, 32'd0);
    read_reg(STATUS, data);
    check(data[1] === 1'b1, "snapshot not busy after SNAP");
    wait_status(1, 1'b0);
    expect_reg(CHAN_DROP + 12'h0, 32'h0001);
    expect_reg(CHAN_DROP + 12'h14, 32'h1234);
    expect_reg(CHAN_DROP + 12'h18, 32'h0007);
    expect_reg(CHAN_DROP + 12'h1C, 32'hFFFF);
    expect_reg(SLICE_ERR + 12'h8, 32'h0000_0005);
    expect_reg(SLICE_ERR + 12'hC, 32'h0003_0000);
    expect_reg(SLICE_ERR + 12'h1C, 32'hFF00_0000);
    expect_reg(SLICE_ERR + 12'h0, 32'h0);
    expect_reg(BIST, 32'h0001_815A);
    expect_reg(FAIL0, 32'h4567_89AB);
    expect_reg(FAIL1, 32'hCDEF_0123);
    expect_reg(FAIL2, 32'h0000_00AB);

    $display("INFO %0t values hold until the next snapshot", $time);
    bist_busy = 1'b0;
    pulse_stat(2, 0, 1);
    expect_reg(SLICE_ERR + 12'h8, 32'h0000_0005);
    write_reg(SNAP, 32'd0);
    read_reg(SLICE_ERR + 12'h8, data);
    check(data === 32'h0000_0005 || data === 32'h0000_0006, $sformatf("read during a snapshot gave %h", data));
    wait_status(1, 1'b0);
    expect_reg(SLICE_ERR + 12'h8, 32'h0000_0006);
    expect_reg(BIST, 32'h0000_815A);

    $display("INFO %0t snapshot reads in every phase with clk slower than pclk", $time);
    clk_half = 7.0;
    for (int delay = 0; delay < 8; delay++) begin
      pulse_stat(4, 2, 1);
      write_reg(SNAP, 32'd0);
      repeat (delay) @(posedge pclk);
      read_reg(SLICE_ERR + 12'h10, data);
      wait_status(1, 1'b0);
    end
    expect_reg(SLICE_ERR + 12'h10, 32'h0800_0000);
    clk_half = CLK_HALF;

    $display("INFO %0t presetn hides the snapshot until the next one", $time);
    write_reg(SNAP, 32'd0);
    repeat (2) @(posedge pclk);
    #1;
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    expect_reg(CHAN_DROP + 12'h1C, 32'd0);
    expect_reg(SLICE_ERR + 12'h8, 32'd0);
    write_reg(SNAP, 32'd0);
    wait_status(1, 1'b0);
    expect_reg(CHAN_DROP + 12'h1C, 32'hFFFF);
    expect_reg(SLICE_ERR + 12'h8, 32'h0000_0006);
    for (int n = 0; n < 16; n++) begin
      ns_model[n] = '0;
    end
    die_model = '0;
    wait_status(0, 1'b1);
    check_copy("after presetn during a snapshot");

    $display("INFO %0t scoreboard reads", $time);
    write_reg(SB_CMD, {18'd0, 6'h2A, 5'd0, 3'd5});
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, {4'b1000, sb_entry(5, 6'h2A)});
    write_reg(SB_CMD, {18'd0, 6'h01, 5'd0, 3'd0});
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, {4'b1000, sb_entry(0, 6'h01)});

    $display("INFO %0t a read waits for req_enable", $time);
    req_enable = 1'b0;
    write_reg(SB_CMD, {18'd0, 6'h3F, 5'd0, 3'd7});
    repeat (20) @(posedge pclk);
    read_reg(STATUS, data);
    check(data[2] === 1'b1, "scoreboard read ended without req_enable");
    expect_reg(SB_DATA, 32'd0);
    req_enable = 1'b1;
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, {4'b1000, sb_entry(7, 6'h3F)});

    $display("INFO %0t a read that meets rst_n completes without valid data", $time);
    sb_answer = 1'b0;
    write_reg(SB_CMD, {18'd0, 6'h10, 5'd0, 3'd2});
    repeat (4) @(posedge pclk);
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    sb_answer = 1'b1;
    wait_status(2, 1'b0);
    read_reg(SB_DATA, data);
    check(data[31] === 1'b0, "scoreboard read across rst_n marked valid");
    write_reg(SB_CMD, {18'd0, 6'h11, 5'd0, 3'd2});
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, {4'b1000, sb_entry(2, 6'h11)});

    $display("INFO %0t resets of minimum length in every phase of an update", $time);
    for (int phase = 0; phase < 90; phase++) begin
      ns_model[phase % 16] = 32'hC001_0000 + 32'(phase);
      write_reg(NS_OFF + 12'(4 * (phase % 16)), ns_model[phase % 16]);
      #(0.9 * phase);
      if (phase % 2 == 0) begin
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        wait (ns_loaded === 1'b1);
      end else begin
        presetn = 1'b0;
        #40;
        presetn = 1'b1;
        for (int n = 0; n < 16; n++) begin
          ns_model[n] = '0;
        end
        die_model = '0;
      end
      wait_status(0, 1'b1);
      check_copy($sformatf("after a reset in phase %0d", phase));
    end

    $display("INFO %0t a snapshot written during rst_n shows the counters after it", $time);
    for (int round = 0; round < 3; round++) begin
      chan_drop_count = {8{16'h0101 * 16'(round + 1)}};
      bist_busy       = 1'b0;
      bist_done       = 8'hFF;
      bist_refused    = 8'h00;
      bist_fail       = 72'h80_0000_0000_0000_0001;
      for (int s = 0; s < NUM_SLICES; s++) begin
        pulse_stat(s, 1, 2 + s);
      end
      pulse_stat(round, 0, 3);
      pulse_stat(7 - round, 2, 4);
      write_reg(SNAP, 32'd0);
      wait_status(1, 1'b0);
      expect_reg(BIST, 32'h0000_00FF);
      read_reg(SLICE_ERR + 12'h10, data);
      check(data[23:16] == 8'd6, $sformatf("read errors of slice 4 before rst_n %h", data));
      write_in_reset(40.0 + 20.0 * round, 5.0 + 4.0 * round, SNAP, 32'd0);
      wait_status(1, 1'b0);
      expect_snapshot_zero($sformatf("after SNAP during rst_n, round %0d", round));
    end

    $display("INFO %0t a read written during rst_n after presetn ends invalid", $time);
    @(posedge pclk);
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    write_reg(SB_CMD, {18'd0, 6'h00, 5'd0, 3'd3});
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, {4'b1000, sb_entry(3, 6'h00)});
    @(posedge pclk);
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    write_in_reset(60.0, 0.0, SB_CMD, {18'd0, 6'h09, 5'd0, 3'd6});
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, 32'd0);
    write_reg(SB_CMD, {18'd0, 6'h09, 5'd0, 3'd6});
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, {4'b1000, sb_entry(6, 6'h09)});

    $display("INFO %0t a read cut by rst_n after presetn ends invalid", $time);
    @(posedge pclk);
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    write_reg(SB_CMD, {18'd0, 6'h02, 5'd0, 3'd1});
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, {4'b1000, sb_entry(1, 6'h02)});
    @(posedge pclk);
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    sb_answer = 1'b0;
    write_reg(SB_CMD, {18'd0, 6'h03, 5'd0, 3'd2});
    repeat (4) @(posedge pclk);
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    sb_answer = 1'b1;
    wait_status(2, 1'b0);
    expect_reg(SB_DATA, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
