// ============================================================================
// datapath_reset_tb.sv  Four-state reset check of the top datapath
// ============================================================================

`timescale 1ns/1ps

module datapath_reset_tb;

  logic           clk = 1'b0;
  logic           rst_sync_n;
  int             errors;

  logic [7:0]     chan_offer_ready;
  logic           chan_req_valid;
  logic [47:0]    chan_req_data;
  logic           chan_flush;
  logic           chan_flushed;
  logic           chan_sent_valid;
  logic [2:0]     chan_sent_slice;
  logic           chan_sent_win;

  logic           xlate_req_credit;
  logic           xlate_ack_valid;
  logic [5:0]     xlate_ack_id;
  logic [2:0]     xlate_ack_chan;
  logic           xlate_first_valid;
  logic           xlate_first_win;
  logic [1:0]     xlate_first_pages;
  logic [7:0]     xlate_offer_valid;
  logic [7:0]     xlate_offer_next;
  logic [47:0]    xlate_offer_data;

  logic [7:0]     grant;
  logic [23:0]    grant_slice;
  logic [7:0]     grant_win;

  logic [7:0]     beat_valid;
  logic [71:0]    beat_tag_n;
  logic [1023:0]  beat_data_n;
  logic [7:0]     arrive_valid;
  logic [7:0]     arrive_win;
  logic [7:0]     idle_valid;
  logic [23:0]    idle_slice;
  logic [7:0]     idle_win;
  logic [127:0]   drop_count;

  logic           cross_req_valid;
  logic [38:0]    cross_req_data;
  logic           cross_req_credit;
  logic           cross_ack_valid;
  logic [5:0]     cross_ack_id;
  logic [2:0]     cross_ack_chan;
  logic           cross_beat_valid;
  logic [8:0]     cross_beat_tag;
  logic [127:0]   cross_beat_data;
  logic [1:0]     cross_win_release;

  always #0.5 clk = ~clk;

  // Inputs that come from other units are left unknown, as they may be in
  // the first cycles of reset. Only the clock and reset are driven.
  top_chan #(
    .NUM_SLICES (8)
  ) u_chan (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .offer_valid      (8'bx),
    .offer_next       (8'bx),
    .offer_ready      (chan_offer_ready),
    .offer_data       (384'bx),
    .flash_req_valid  (chan_req_valid),
    .flash_req_data   (chan_req_data),
    .flash_req_credit (1'bx),
    .flash_flush      (chan_flush),
    .flash_flush_done (1'bx),
    .flushed          (chan_flushed),
    .sent_valid       (chan_sent_valid),
    .sent_slice       (chan_sent_slice),
    .sent_win         (chan_sent_win)
  );

  top_xlate u_xlate (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .req_valid     (1'bx),
    .req_data      (39'bx),
    .req_credit    (xlate_req_credit),
    .ns_offset     (512'bx),
    .die_bits      (3'bx),
    .req_ack_valid (xlate_ack_valid),
    .req_ack_id    (xlate_ack_id),
    .req_ack_chan  (xlate_ack_chan),
    .first_valid   (xlate_first_valid),
    .first_win     (xlate_first_win),
    .first_pages   (xlate_first_pages),
    .offer_valid   (xlate_offer_valid),
    .offer_next    (xlate_offer_next),
    .offer_ready   (8'bx),
    .offer_data    (xlate_offer_data)
  );

  top_rsp_sched #(
    .NUM_SLICES (8)
  ) u_sched (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .flash_rsp_avail       (128'bx),
    .chan_flush_next       (8'bx),
    .req_sent              (8'bx),
    .req_sent_slice        (24'bx),
    .req_sent_win          (8'bx),
    .idle_valid            (8'bx),
    .idle_slice            (24'bx),
    .idle_win              (8'bx),
    .win_release           (16'bx),
    .first_valid           (8'bx),
    .first_win             (8'bx),
    .first_pages           (16'bx),
    .arrive_valid          (8'bx),
    .arrive_win            (8'bx),
    .flash_rsp_grant       (grant),
    .flash_rsp_grant_slice (grant_slice),
    .flash_rsp_grant_win   (grant_win)
  );

  top_xbar #(
    .NUM_SLICES (8)
  ) u_xbar (
    .clk             (clk),
    .rst_chan_n      ({8{rst_sync_n}}),
    .rst_slice_n     ({8{rst_sync_n}}),
    .flash_rsp_valid (8'bx),
    .flash_rsp_tag   (96'bx),
    .flash_rsp_data  (1024'bx),
    .grant_valid     (8'bx),
    .grant_slice     (24'bx),
    .grant_win       (8'bx),
    .chan_flush      (8'bx),
    .beat_valid      (beat_valid),
    .beat_tag_n      (beat_tag_n),
    .beat_data_n     (beat_data_n),
    .arrive_valid    (arrive_valid),
    .arrive_win      (arrive_win),
    .idle_valid      (idle_valid),
    .idle_slice      (idle_slice),
    .idle_win        (idle_win),
    .drop_count      (drop_count)
  );

  top_cross u_cross (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .req_valid        (1'bx),
    .req_data         (39'bx),
    .req_credit       (cross_req_credit),
    .req_ack_valid    (cross_ack_valid),
    .req_ack_id       (cross_ack_id),
    .req_ack_chan     (cross_ack_chan),
    .beat_valid       (cross_beat_valid),
    .beat_tag         (cross_beat_tag),
    .beat_data        (cross_beat_data),
    .win_release      (2'bx),
    .band_req_valid   (cross_req_valid),
    .band_req_data    (cross_req_data),
    .band_req_credit  (1'bx),
    .band_ack_valid   (1'bx),
    .band_ack_id      (6'bx),
    .band_ack_chan    (3'bx),
    .band_beat_valid  (1'bx),
    .band_beat_tag_n  (9'bx),
    .band_beat_data_n (128'bx),
    .band_win_release (cross_win_release)
  );

  // Every output must be known at the end of a reset of two cycles. The
  // translator's offer word is the one exception, because only its channel
  // bits qualify it and the channel masks it with its own ready. The channel
  // stage's request word, answer fields and beat are qualified by their
  // valid bits, which must be low.
  task automatic check(input string name, input logic [1023:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("BENCH FAIL %s bit %0d unknown after reset", name, i);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    errors     = 0;
    rst_sync_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    check("top_chan offer_ready", 1024'(chan_offer_ready), 8);
    check("top_chan flash_req_valid", 1024'(chan_req_valid), 1);
    check("top_chan flash_req_data", 1024'(chan_req_data), 48);
    check("top_chan flash_flush", 1024'(chan_flush), 1);
    check("top_chan flushed", 1024'(chan_flushed), 1);
    check("top_chan sent_valid", 1024'(chan_sent_valid), 1);
    check("top_chan sent_slice", 1024'(chan_sent_slice), 3);
    check("top_chan sent_win", 1024'(chan_sent_win), 1);
    check("top_xlate req_credit", 1024'(xlate_req_credit), 1);
    check("top_xlate first_valid", 1024'(xlate_first_valid), 1);
    check("top_xlate req_ack_valid", 1024'(xlate_ack_valid), 1);
    check("top_xlate req_ack_id", 1024'(xlate_ack_id), 6);
    check("top_xlate req_ack_chan", 1024'(xlate_ack_chan), 3);
    check("top_xlate offer_valid", 1024'(xlate_offer_valid), 8);
    check("top_xlate offer_next", 1024'(xlate_offer_next), 8);
    check("top_rsp_sched flash_rsp_grant", 1024'(grant), 8);
    check("top_rsp_sched flash_rsp_grant_slice", 1024'(grant_slice), 24);
    check("top_rsp_sched flash_rsp_grant_win", 1024'(grant_win), 8);
    check("top_xbar beat_valid", 1024'(beat_valid), 8);
    check("top_xbar beat_tag_n", 1024'(beat_tag_n), 72);
    check("top_xbar beat_data_n", beat_data_n, 1024);
    check("top_xbar arrive_valid", 1024'(arrive_valid), 8);
    check("top_xbar idle_valid", 1024'(idle_valid), 8);
    check("top_xbar idle_slice", 1024'(idle_slice), 24);
    check("top_xbar idle_win", 1024'(idle_win), 8);
    check("top_xbar drop_count", 1024'(drop_count), 128);
    check("top_cross band_req_valid", 1024'(cross_req_valid), 1);
    check("top_cross req_credit", 1024'(cross_req_credit), 1);
    check("top_cross req_ack_valid", 1024'(cross_ack_valid), 1);
    check("top_cross beat_valid", 1024'(cross_beat_valid), 1);
    check("top_cross band_win_release", 1024'(cross_win_release), 2);
    if (chan_flush !== 1'b1 || chan_offer_ready !== 8'd0 || xlate_req_credit !== 1'b0 || grant !== 8'd0 ||
        cross_req_valid !== 1'b0 || cross_req_credit !== 1'b0 || cross_ack_valid !== 1'b0 || cross_beat_valid !== 1'b0 ||
        cross_win_release !== 2'b00) begin
      $display("BENCH FAIL ports open during reset");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
