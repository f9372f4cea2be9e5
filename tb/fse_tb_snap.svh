// ============================================================================
// fse_tb_snap.svh  Runs for snapshot and scoreboard reads across rst_n
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // rst_n held low for length ns, with a SNAP write, an SB_CMD write or both
  // made from offset ns into it. The reset is held longer when the writes
  // need it, so that each write completes while rst_n is low.
  task automatic rst_n_with_writes(input real length, input real offset, input bit snap, input bit sb,
                                   input logic [31:0] sb_word, input string what);
    realtime start;
    realtime held;
    rst_n = 1'b0;
    start = $realtime;
    #(offset);
    if (snap) apb_write(A_SNAP, 32'h1);
    if (sb) apb_write(A_SB_CMD, sb_word);
    held = $realtime - start;
    if (held < length) #(length - held);
    else #0.5;
    rst_n = 1'b1;
    reset_recover(what);
  endtask

  // Every snapshot register must read zero.
  task automatic snap_zero(input string what);
    logic [31:0] data;
    logic [31:0] slice_any;
    logic [31:0] drop_any;
    logic [31:0] bist;
    logic [31:0] fails [3];
    slice_any = '0;
    drop_any  = '0;
    for (int s = 0; s < S; s++) begin
      apb_read(A_SLICE_ERR + 12'(4 * s), data);
      slice_any |= data;
    end
    for (int c = 0; c < C; c++) begin
      apb_read(A_CHAN_DROP + 12'(4 * c), data);
      drop_any |= data;
    end
    apb_read(A_BIST, bist);
    apb_read(A_FAIL0, fails[0]);
    apb_read(A_FAIL1, fails[1]);
    apb_read(A_FAIL2, fails[2]);
    if (slice_any != 0 || drop_any != 0 || bist != 0 || fails[0] != 0 || fails[1] != 0 || fails[2] != 0)
      fail($sformatf("%s: SLICE_ERR %08h and CHAN_DROP %08h (OR over the registers), BIST %08h, FAIL0 to FAIL2 %08h %08h %08h, expected zero",
                     what, slice_any, drop_any, bist, fails[0], fails[1], fails[2]));
  endtask

  task automatic read_errors_everywhere(input int base);
    for (int s = 0; s < S; s++)
      for (int k = 0; k < base + s; k++) rd_list[s].push_back(random_range(0, 2047) | (READ_ZERO << 12));
    wait_cycles(base + S + 20);
  endtask

  // ==========================================================================
  // snap_rst
  // ==========================================================================

  // A snapshot asked while rst_n holds the clk side must hold values taken
  // after the reset, which clears the counters and the MBIST results. The
  // first part needs a design with no snapshot or scoreboard read asked
  // since power-up, so the test must open its run.
  task automatic test_snap_rst();
    logic [31:0] data;
    real         lengths [4];
    real         offsets [4];
    string       what;

    // First reads after power-up
    if (clk_reads_asked) fail("snap_rst: a snapshot or scoreboard read was asked before the test, which must open its run");
    snap_zero("no snapshot since power-up");
    apb_expect(A_SB_DATA, 32'h0);
    what = "SNAP and SB_CMD written while rst_n is low, nothing asked since power-up";
    rst_n_with_writes(52.0, 3.0, 1, 1, {18'h0, 6'd9, 5'h0, 3'd5}, what);
    apb_poll(A_STATUS, 32'h6, 32'h0, 200, what);
    snap_zero(what);
    apb_read(A_SB_DATA, data);
    if (data[31] !== 1'b0) fail($sformatf("%s: SB_DATA %08h with its valid bit set, expected it low", what, data));

    // A completed MBIST run
    bist_mask = 8'hFF;
    apb_write(A_CTRL, 32'h1);
    wait_mbist(8'hFF, MBIST_CYCLES + 2000, "MBIST before rst_n");

    // Read errors on every slice, shown by a snapshot, then rst_n with a SNAP write
    lengths = '{40.0, 80.0, 55.0, 67.0};
    offsets = '{2.0, 5.0, 30.0, 45.0};
    for (int trial = 0; trial < 4; trial++) begin
      read_errors_everywhere(3 + trial);
      check_counters();
      if (trial == 0) apb_expect(A_BIST, 32'h0000_00FF);
      what = $sformatf("SNAP written %.0f ns into a %.0f ns rst_n", offsets[trial], lengths[trial]);
      rst_n_with_writes(lengths[trial], offsets[trial], 1, 0, 32'h0, what);
      apb_poll(A_STATUS, 32'h2, 32'h0, 200, what);
      snap_zero(what);
    end
    check_counters();
  endtask

  // ==========================================================================
  // sb_rst
  // ==========================================================================

  // After presetn, one or two scoreboard reads of slice s complete, presetn
  // is pulsed alone, and rst_n is asserted with SB_CMD written for another
  // slice and index while it is low. The read is cut by rst_n, so it must
  // end with the valid bit low. One trial leaves out the second presetn.
  task automatic test_sb_rst();
    logic [31:0] earlier;
    logic [31:0] data;
    string       what;
    for (int trial = 0; trial < 4; trial++) begin
      int s;
      int other;
      int index;
      int reads;
      s     = (3 * trial + 1) % S;
      other = (s + 1 + trial) % S;
      index = (5 + 13 * trial) % 64;
      reads = (trial == 1) ? 2 : 1;
      #1.3;
      pulse_presetn();
      ns_sync();
      feed_push(s, random_range(0, 32'hFFFFF), 1, trial % 2, 0);
      wait_drain(3000, "command before the scoreboard read");
      for (int k = 0; k < reads; k++) begin
        sb_read(s, 0, earlier);
        if (earlier[31] !== 1'b1) fail($sformatf("scoreboard read of slice %0d index 0 ended with SB_DATA %08h, not valid", s, earlier));
      end
      if (trial != 2) begin
        #1.3;
        pulse_presetn();
      end
      what = $sformatf("SB_CMD for slice %0d index %0d written while rst_n is low, after %0d completed reads", other, index, reads);
      if (trial != 2) what = {what, " and presetn"};
      rst_n_with_writes(40.0 + 13.0 * real'(trial), 2.0 + 7.0 * real'(trial), 0, 1, {18'h0, 6'(index), 5'h0, 3'(other)}, what);
      apb_poll(A_STATUS, 32'h4, 32'h0, 200, what);
      apb_read(A_SB_DATA, data);
      if (data[31] !== 1'b0)
        fail($sformatf("%s: SB_DATA %08h with its valid bit set, expected it low (the read before gave %08h)", what, data, earlier));
      ns_sync();
    end
    check_counters();
  endtask
