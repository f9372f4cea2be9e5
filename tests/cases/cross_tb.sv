// ============================================================================
// cross_tb.sv  Channel stage unit testbench
// ============================================================================

`timescale 1ns/1ps

module cross_tb;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_sync_n;

  logic         req_valid;
  logic [38:0]  req_data;
  logic         req_credit;
  logic         req_ack_valid;
  logic [5:0]   req_ack_id;
  logic [2:0]   req_ack_chan;
  logic         beat_valid;
  logic [8:0]   beat_tag;
  logic [127:0] beat_data;
  logic [1:0]   win_release;

  logic         band_req_valid;
  logic [38:0]  band_req_data;
  logic         band_req_credit;
  logic         band_ack_valid;
  logic [5:0]   band_ack_id;
  logic [2:0]   band_ack_chan;
  logic         band_beat_valid;
  logic [8:0]   band_beat_tag_n;
  logic [127:0] band_beat_data_n;
  logic [1:0]   band_win_release;

  always #0.5 clk = ~clk;

  top_cross dut (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .req_ack_valid    (req_ack_valid),
    .req_ack_id       (req_ack_id),
    .req_ack_chan     (req_ack_chan),
    .beat_valid       (beat_valid),
    .beat_tag         (beat_tag),
    .beat_data        (beat_data),
    .win_release      (win_release),
    .band_req_valid   (band_req_valid),
    .band_req_data    (band_req_data),
    .band_req_credit  (band_req_credit),
    .band_ack_valid   (band_ack_valid),
    .band_ack_id      (band_ack_id),
    .band_ack_chan    (band_ack_chan),
    .band_beat_valid  (band_beat_valid),
    .band_beat_tag_n  (band_beat_tag_n),
    .band_beat_data_n (band_beat_data_n),
    .band_win_release (band_win_release)
  );

  // --------------------------------------------------------------------------
  // Reference: every path is one register
  // --------------------------------------------------------------------------

  // Inputs change just after the falling edge and outputs are read at the
  // next falling edge, so each output must equal the input of one cycle
  // before. A cycle in reset drops every valid, credit and release.
  logic         last_rst;
  logic         last_req_valid;
  logic [38:0]  last_req_data;
  logic         last_credit;
  logic         last_ack_valid;
  logic [5:0]   last_ack_id;
  logic [2:0]   last_ack_chan;
  logic         last_beat_valid;
  logic [8:0]   last_beat_tag;
  logic [127:0] last_beat_data;
  logic [1:0]   last_release;
  int           errors;
  int           cycle;
  int           counts [6];
  bit           started;

  task automatic expect_bit(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      $display("BENCH FAIL cycle %0d: %s %b, expected %b", cycle, name, value, expected);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (started) begin
      expect_bit("band_req_valid", band_req_valid, last_rst & last_req_valid);
      expect_bit("req_credit", req_credit, last_rst & last_credit);
      expect_bit("req_ack_valid", req_ack_valid, last_rst & last_ack_valid);
      expect_bit("beat_valid", beat_valid, last_rst & last_beat_valid);
      expect_bit("band_win_release[0]", band_win_release[0], last_rst & last_release[0]);
      expect_bit("band_win_release[1]", band_win_release[1], last_rst & last_release[1]);
      if (band_req_valid && band_req_data !== last_req_data) begin
        $display("BENCH FAIL cycle %0d: request word %h, expected %h", cycle, band_req_data, last_req_data);
        errors++;
      end
      if (req_ack_valid && (req_ack_id !== last_ack_id || req_ack_chan !== last_ack_chan)) begin
        $display("BENCH FAIL cycle %0d: answer %0d/%0d, expected %0d/%0d", cycle, req_ack_id, req_ack_chan, last_ack_id, last_ack_chan);
        errors++;
      end
      if (beat_valid && (beat_tag !== last_beat_tag || beat_data !== last_beat_data)) begin
        $display("BENCH FAIL cycle %0d: beat %h/%h, expected %h/%h", cycle, beat_tag, beat_data, last_beat_tag, last_beat_data);
        errors++;
      end
      counts[0] += int'(band_req_valid);
      counts[1] += int'(req_credit);
      counts[2] += int'(req_ack_valid);
      counts[3] += int'(beat_valid);
      counts[4] += int'(|band_win_release);
      counts[5] += int'(!last_rst);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic drive();
    logic [1:0] release_bits;
    req_valid        = $urandom_range(0, 1);
    req_data         = {7'($urandom()), $urandom()};
    band_req_credit  = $urandom_range(0, 1);
    band_ack_valid   = $urandom_range(0, 1);
    band_ack_id      = 6'($urandom());
    band_ack_chan    = 3'($urandom());
    band_beat_valid  = $urandom_range(0, 3) != 0;
    band_beat_tag_n  = 9'($urandom());
    band_beat_data_n = {$urandom(), $urandom(), $urandom(), $urandom()};
    release_bits     = 2'($urandom_range(0, 7));
    win_release      = (release_bits == 2'b11) ? 2'b00 : release_bits;

    last_req_valid  = req_valid;
    last_req_data   = req_data;
    last_credit     = band_req_credit;
    last_ack_valid  = band_ack_valid;
    last_ack_id     = band_ack_id;
    last_ack_chan   = band_ack_chan;
    last_beat_valid = band_beat_valid;
    last_beat_tag   = ~band_beat_tag_n;
    last_beat_data  = ~band_beat_data_n;
    last_release    = win_release;
  endtask

  initial begin
    errors     = 0;
    started    = 1'b0;
    rst_sync_n = 1'b0;
    for (int i = 0; i < 6; i++) begin
      counts[i] = 0;
    end
    drive();
    repeat (3) @(negedge clk);
    #0.1;
    last_rst = rst_sync_n;
    started  = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      #0.1;
      rst_sync_n = !(cycle % 1000 >= 500 && cycle % 1000 < 503) && cycle > 2;
      last_rst   = rst_sync_n;
      drive();
    end
    @(negedge clk);
    $display("cross: %0d requests, %0d credits, %0d answers, %0d beats, %0d releases, %0d cycles in reset",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
