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

  logic           xlate_req_ready;
  logic           xlate_ack_valid;
  logic [5:0]     xlate_ack_id;
  logic [2:0]     xlate_ack_chan;
  logic [7:0]     xlate_offer_valid;
  logic [7:0]     xlate_offer_next;
  logic [47:0]    xlate_offer_data;

  logic [7:0]     grant;
  logic [23:0]    grant_slice;

  logic [7:0]     beat_valid;
  logic [95:0]    beat_tag;
  logic [1023:0]  beat_data;
  logic [7:0]     idle_valid;
  logic [23:0]    idle_slice;
  logic [127:0]   drop_count;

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
    .sent_slice       (chan_sent_slice)
  );

  top_xlate u_xlate (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .req_valid     (1'bx),
    .req_ready     (xlate_req_ready),
    .req_data      (37'bx),
    .ns_offset     (512'bx),
    .die_bits      (3'bx),
    .req_ack_valid (xlate_ack_valid),
    .req_ack_id    (xlate_ack_id),
    .req_ack_chan  (xlate_ack_chan),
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
    .flash_rsp_avail       (64'bx),
    .chan_flush            (8'bx),
    .req_sent              (8'bx),
    .req_sent_slice        (24'bx),
    .idle_valid            (8'bx),
    .idle_slice            (24'bx),
    .flash_rsp_grant       (grant),
    .flash_rsp_grant_slice (grant_slice)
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
    .chan_flush      (8'bx),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_data       (beat_data),
    .idle_valid      (idle_valid),
    .idle_slice      (idle_slice),
    .drop_count      (drop_count)
  );

  // Every output must be known at the end of a reset of two cycles. The
  // translator's offer word is the one exception, because only its channel
  // bits qualify it and the channel masks it with its own ready.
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
    check("top_xlate req_ready", 1024'(xlate_req_ready), 1);
    check("top_xlate req_ack_valid", 1024'(xlate_ack_valid), 1);
    check("top_xlate req_ack_id", 1024'(xlate_ack_id), 6);
    check("top_xlate req_ack_chan", 1024'(xlate_ack_chan), 3);
    check("top_xlate offer_valid", 1024'(xlate_offer_valid), 8);
    check("top_xlate offer_next", 1024'(xlate_offer_next), 8);
    check("top_rsp_sched flash_rsp_grant", 1024'(grant), 8);
    check("top_rsp_sched flash_rsp_grant_slice", 1024'(grant_slice), 24);
    check("top_xbar beat_valid", 1024'(beat_valid), 8);
    check("top_xbar beat_tag", 1024'(beat_tag), 96);
    check("top_xbar beat_data", beat_data, 1024);
    check("top_xbar idle_valid", 1024'(idle_valid), 8);
    check("top_xbar idle_slice", 1024'(idle_slice), 24);
    check("top_xbar drop_count", 1024'(drop_count), 128);
    if (chan_flush !== 1'b1 || chan_offer_ready !== 8'd0 || xlate_req_ready !== 1'b0) begin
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
