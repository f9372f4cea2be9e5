// ============================================================================
// fse_top.sv  Cinclodes-FSE top level
// ============================================================================

module fse_top #(
  parameter int NUM_SLICES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      tck,
  input  logic                      trst_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [35:0]               scan_in,
  output logic [35:0]               scan_out,

  input  logic [NUM_SLICES-1:0]     core_cmd_valid,
  output logic [NUM_SLICES-1:0]     core_cmd_ready,
  input  logic [64*NUM_SLICES-1:0]  core_cmd_data,
  output logic [2*NUM_SLICES-1:0]   core_win_ready,
  input  logic [NUM_SLICES-1:0]     core_rd_en,
  input  logic [11*NUM_SLICES-1:0]  core_rd_addr,
  output logic [128*NUM_SLICES-1:0] core_rd_data,
  input  logic [NUM_SLICES-1:0]     core_rel_valid,
  output logic [NUM_SLICES-1:0]     core_rel_ready,
  input  logic [NUM_SLICES-1:0]     core_rel_win,

  output logic [7:0]                flash_req_valid,
  output logic [383:0]              flash_req_data,
  input  logic [7:0]                flash_req_credit,
  input  logic [127:0]              flash_rsp_avail,
  output logic [7:0]                flash_rsp_grant,
  output logic [23:0]               flash_rsp_grant_slice,
  output logic [7:0]                flash_rsp_grant_win,
  input  logic [7:0]                flash_rsp_valid,
  input  logic [95:0]               flash_rsp_tag,
  input  logic [1023:0]             flash_rsp_data,
  output logic [7:0]                flash_flush,
  input  logic [7:0]                flash_flush_done,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  input  logic                      jtag_tms,
  input  logic                      jtag_tdi,
  output logic                      jtag_tdo
);

  localparam int CHANNELS = 8;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_sync_n;
  logic pclk_rst_sync_n;

  reset_sync u_reset_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // The synchronized reset fans out through one flop per unit, or per
  // channel in the crossbar, so that no net carries it across the die in a
  // cycle. The keep attribute stops synthesis from merging the copies.
  // Assertion stays asynchronous, so the units enter reset at the first
  // clock as before. Release comes one cycle after the synchronizer. These
  // flops have an asynchronous clear and stay off the scan chains.
  //
  // Each slice has three groups: its translator in the west band, its
  // channel stage, and its port registers beside the slice. One flop for
  // all three reached the channel stage's resets 429.0 ps late at placement
  // (run T17), since its loads spread from the band to the slice.
  localparam int RESET_XLATE  = 0;
  localparam int RESET_CHAN   = NUM_SLICES;
  localparam int RESET_SCHED  = NUM_SLICES + CHANNELS;
  localparam int RESET_XBAR   = RESET_SCHED + 1;
  localparam int RESET_BIST   = RESET_XBAR + CHANNELS;
  localparam int RESET_APB    = RESET_BIST + 1;
  localparam int RESET_CROSS  = RESET_APB + 1;
  localparam int RESET_PORT   = RESET_CROSS + NUM_SLICES;
  localparam int RESET_GROUPS = RESET_PORT + NUM_SLICES;

  logic [RESET_GROUPS-1:0] rst_group_n;

  for (genvar g = 0; g < RESET_GROUPS; g++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        rst_group_n[g] <= 1'b0;
      end else begin
        rst_group_n[g] <= 1'b1;
      end
    end
  end

  reset_sync u_reset_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (pclk_rst_sync_n)
  );

  // ==========================================================================
  // Request enable
  // ==========================================================================

  logic [CHANNELS-1:0] chan_flushed;
  logic [CHANNELS-1:0] chan_flush_next;
  logic                ns_loaded;
  logic                req_enable;

  always_ff @(posedge clk) begin
    if (!rst_group_n[RESET_APB]) begin
      req_enable <= 1'b0;
    end else begin
      req_enable <= (&chan_flushed) & ns_loaded;
    end
  end

  // Each slice gets its own copy of req_enable, one cycle later, so that
  // the flop can stand beside the slice's pins. One flop for all eight
  // reached the east column 156 ps late (run T6), and copies that formed
  // the flush and load condition themselves missed by 290.2 ps (run T9).
  // The copies rise with the APB unit's own delayed copy, which holds back
  // scoreboard reads. The keep attribute stops synthesis from merging them.
  logic [NUM_SLICES-1:0] slice_req_enable;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_req_enable
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_group_n[RESET_PORT + s]) begin
        slice_req_enable[s] <= 1'b0;
      end else begin
        slice_req_enable[s] <= req_enable;
      end
    end
  end

  // ==========================================================================
  // Slices and translators
  // ==========================================================================

  logic [511:0] ns_offset;
  logic [2:0]   die_bits;

  logic [NUM_SLICES-1:0]     slice_req_valid;
  logic [38:0]               slice_req_data [NUM_SLICES];
  logic [NUM_SLICES-1:0]     slice_req_credit;
  logic [NUM_SLICES-1:0]     slice_ack_valid;
  logic [5:0]                slice_ack_id   [NUM_SLICES];
  logic [2:0]                slice_ack_chan [NUM_SLICES];
  logic [NUM_SLICES-1:0]     slice_beat_valid;
  logic [9*NUM_SLICES-1:0]   slice_beat_tag;
  logic [128*NUM_SLICES-1:0] slice_beat_data;
  logic [2*NUM_SLICES-1:0]   slice_win_release;

  logic [NUM_SLICES-1:0]   link_req_valid;
  logic [38:0]             link_req_data  [NUM_SLICES];
  logic [NUM_SLICES-1:0]   link_req_credit;
  logic [NUM_SLICES-1:0]   xlate_ack_valid;
  logic [5:0]              xlate_ack_id   [NUM_SLICES];
  logic [2:0]              xlate_ack_chan [NUM_SLICES];
  logic [NUM_SLICES-1:0]   xlate_first_valid;
  logic [NUM_SLICES-1:0]   xlate_first_win;
  logic [2*NUM_SLICES-1:0] xlate_first_pages;

  logic [CHANNELS-1:0]      xlate_offer_valid [NUM_SLICES];
  logic [CHANNELS-1:0]      xlate_offer_next  [NUM_SLICES];
  logic [CHANNELS-1:0]      xlate_offer_ready [NUM_SLICES];
  logic [48*NUM_SLICES-1:0] xlate_offer_data;

  logic [NUM_SLICES-1:0]     beat_valid;
  logic [9*NUM_SLICES-1:0]   beat_tag_n;
  logic [128*NUM_SLICES-1:0] beat_data_n;
  logic [2*NUM_SLICES-1:0]   win_release;

  logic                    bist_start;
  logic [NUM_SLICES-1:0]   slice_bist_busy;
  logic [NUM_SLICES-1:0]   slice_bist_done;
  logic [NUM_SLICES-1:0]   slice_bist_refused;
  logic [9*NUM_SLICES-1:0] slice_bist_fail;

  logic [NUM_SLICES-1:0]    sb_rd_valid;
  logic [5:0]               sb_rd_index;
  logic [NUM_SLICES-1:0]    sb_rd_done;
  logic [28*NUM_SLICES-1:0] sb_rd_data;
  logic [NUM_SLICES-1:0]    stat_stale;
  logic [NUM_SLICES-1:0]    stat_rd_err;
  logic [NUM_SLICES-1:0]    stat_rel_err;

  // The MBIST start and the scoreboard read are broadcast to every slice.
  // From one flop they missed setup at the far slices by up to 315.6 ps
  // (run T9), so each slice gets a register stage of its own. Both sides
  // wait for the slices' answers, so the extra cycle changes no result.
  logic [NUM_SLICES-1:0] slice_bist_start;
  logic [NUM_SLICES-1:0] slice_sb_rd_valid;
  logic [5:0]            slice_sb_rd_index [NUM_SLICES];

  // The index copies take their slice's reset as well. Without one, the
  // eight equal copies were merged into one register in synthesis.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_broadcast
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_group_n[RESET_PORT + s]) begin
        slice_bist_start[s]  <= 1'b0;
        slice_sb_rd_valid[s] <= 1'b0;
        slice_sb_rd_index[s] <= 6'd0;
      end else begin
        slice_bist_start[s]  <= bist_start;
        slice_sb_rd_valid[s] <= sb_rd_valid[s];
        slice_sb_rd_index[s] <= sb_rd_index;
      end
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    fse_slice u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4*s +: 4]),
      .scan_out       (scan_out[4*s +: 4]),
      .req_enable     (slice_req_enable[s]),
      .req_valid      (slice_req_valid[s]),
      .req_credit     (slice_req_credit[s]),
      .req_data       (slice_req_data[s]),
      .req_ack_valid  (slice_ack_valid[s]),
      .req_ack_id     (slice_ack_id[s]),
      .req_ack_chan   (slice_ack_chan[s]),
      .beat_valid     (slice_beat_valid[s]),
      .beat_tag       ({3'(s), slice_beat_tag[9*s +: 9]}),
      .beat_data      (slice_beat_data[128*s +: 128]),
      .win_release    (slice_win_release[2*s +: 2]),
      .bist_start     (slice_bist_start[s]),
      .bist_busy      (slice_bist_busy[s]),
      .bist_done      (slice_bist_done[s]),
      .bist_refused   (slice_bist_refused[s]),
      .bist_fail      (slice_bist_fail[9*s +: 9]),
      .sb_rd_valid    (slice_sb_rd_valid[s]),
      .sb_rd_index    (slice_sb_rd_index[s]),
      .sb_rd_done     (sb_rd_done[s]),
      .sb_rd_data     (sb_rd_data[28*s +: 28]),
      .stat_stale     (stat_stale[s]),
      .stat_rd_err    (stat_rd_err[s]),
      .stat_rel_err   (stat_rel_err[s]),
      .core_cmd_valid (core_cmd_valid[s]),
      .core_cmd_ready (core_cmd_ready[s]),
      .core_cmd_data  (core_cmd_data[64*s +: 64]),
      .core_win_ready (core_win_ready[2*s +: 2]),
      .core_rd_en     (core_rd_en[s]),
      .core_rd_addr   (core_rd_addr[11*s +: 11]),
      .core_rd_data   (core_rd_data[128*s +: 128]),
      .core_rel_valid (core_rel_valid[s]),
      .core_rel_ready (core_rel_ready[s]),
      .core_rel_win   (core_rel_win[s])
    );
  end

  // Every path between the west band and a slice crosses one register
  // stage, placed in a channel. Its reset group releases in the same
  // cycle as its slice's translator's.
  //
  // The slices are identical hardened blocks and leave the slice field of
  // the tag at zero, so each request word gets its slice number here. The
  // stage's flops for those constant bits are removed in synthesis.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_cross
    logic [38:0] req_data_tagged;

    assign req_data_tagged = {slice_req_data[s][38:12], 3'(s), slice_req_data[s][8:0]};

    top_cross u_cross (
      .clk              (clk),
      .rst_sync_n       (rst_group_n[RESET_CROSS + s]),
      .req_valid        (slice_req_valid[s]),
      .req_data         (req_data_tagged),
      .req_credit       (slice_req_credit[s]),
      .req_ack_valid    (slice_ack_valid[s]),
      .req_ack_id       (slice_ack_id[s]),
      .req_ack_chan     (slice_ack_chan[s]),
      .beat_valid       (slice_beat_valid[s]),
      .beat_tag         (slice_beat_tag[9*s +: 9]),
      .beat_data        (slice_beat_data[128*s +: 128]),
      .win_release      (slice_win_release[2*s +: 2]),
      .band_req_valid   (link_req_valid[s]),
      .band_req_data    (link_req_data[s]),
      .band_req_credit  (link_req_credit[s]),
      .band_ack_valid   (xlate_ack_valid[s]),
      .band_ack_id      (xlate_ack_id[s]),
      .band_ack_chan    (xlate_ack_chan[s]),
      .band_beat_valid  (beat_valid[s]),
      .band_beat_tag_n  (beat_tag_n[9*s +: 9]),
      .band_beat_data_n (beat_data_n[128*s +: 128]),
      .band_win_release (win_release[2*s +: 2])
    );
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_xlate
    top_xlate u_xlate (
      .clk           (clk),
      .rst_sync_n    (rst_group_n[RESET_XLATE + s]),
      .req_valid     (link_req_valid[s]),
      .req_data      (link_req_data[s]),
      .req_credit    (link_req_credit[s]),
      .ns_offset     (ns_offset),
      .die_bits      (die_bits),
      .req_ack_valid (xlate_ack_valid[s]),
      .req_ack_id    (xlate_ack_id[s]),
      .req_ack_chan  (xlate_ack_chan[s]),
      .first_valid   (xlate_first_valid[s]),
      .first_win     (xlate_first_win[s]),
      .first_pages   (xlate_first_pages[2*s +: 2]),
      .offer_valid   (xlate_offer_valid[s]),
      .offer_next    (xlate_offer_next[s]),
      .offer_ready   (xlate_offer_ready[s]),
      .offer_data    (xlate_offer_data[48*s +: 48])
    );
  end

  // The top's own chains 32 to 35 are stitched by the flow.
  assign scan_out[35:32] = 4'd0;

  // ==========================================================================
  // Flash channels
  // ==========================================================================

  logic [NUM_SLICES-1:0] chan_offer_valid [CHANNELS];
  logic [NUM_SLICES-1:0] chan_offer_next  [CHANNELS];
  logic [NUM_SLICES-1:0] chan_offer_ready [CHANNELS];
  logic [CHANNELS-1:0]   chan_sent_valid;
  logic [3*CHANNELS-1:0] chan_sent_slice;
  logic [CHANNELS-1:0]   chan_sent_win;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        chan_offer_valid[c][s] = xlate_offer_valid[s][c];
        chan_offer_next[c][s]  = xlate_offer_next[s][c];
        xlate_offer_ready[s][c] = chan_offer_ready[c][s];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    top_chan #(
      .NUM_SLICES (NUM_SLICES)
    ) u_chan (
      .clk              (clk),
      .rst_sync_n       (rst_group_n[RESET_CHAN + c]),
      .offer_valid      (chan_offer_valid[c]),
      .offer_next       (chan_offer_next[c]),
      .offer_ready      (chan_offer_ready[c]),
      .offer_data       (xlate_offer_data),
      .flash_req_valid  (flash_req_valid[c]),
      .flash_req_data   (flash_req_data[48*c +: 48]),
      .flash_req_credit (flash_req_credit[c]),
      .flash_flush      (flash_flush[c]),
      .flush_next       (chan_flush_next[c]),
      .flash_flush_done (flash_flush_done[c]),
      .flushed          (chan_flushed[c]),
      .sent_valid       (chan_sent_valid[c]),
      .sent_slice       (chan_sent_slice[3*c +: 3]),
      .sent_win         (chan_sent_win[c])
    );
  end

  // ==========================================================================
  // Return path
  // ==========================================================================

  logic [CHANNELS-1:0]   idle_valid;
  logic [3*CHANNELS-1:0] idle_slice;
  logic [CHANNELS-1:0]   idle_win;
  logic [NUM_SLICES-1:0] arrive_valid;
  logic [NUM_SLICES-1:0] arrive_win;
  logic [127:0]          chan_drop_count;

  top_rsp_sched #(
    .NUM_SLICES (NUM_SLICES)
  ) u_rsp_sched (
    .clk                   (clk),
    .rst_sync_n            (rst_group_n[RESET_SCHED]),
    .flash_rsp_avail       (flash_rsp_avail),
    .chan_flush_next       (chan_flush_next),
    .req_sent              (chan_sent_valid),
    .req_sent_slice        (chan_sent_slice),
    .req_sent_win          (chan_sent_win),
    .idle_valid            (idle_valid),
    .idle_slice            (idle_slice),
    .idle_win              (idle_win),
    .win_release           (win_release),
    .first_valid           (xlate_first_valid),
    .first_win             (xlate_first_win),
    .first_pages           (xlate_first_pages),
    .arrive_valid          (arrive_valid),
    .arrive_win            (arrive_win),
    .flash_rsp_grant       (flash_rsp_grant),
    .flash_rsp_grant_slice (flash_rsp_grant_slice),
    .flash_rsp_grant_win   (flash_rsp_grant_win)
  );

  top_xbar #(
    .NUM_SLICES (NUM_SLICES)
  ) u_xbar (
    .clk             (clk),
    .rst_chan_n      (rst_group_n[RESET_XBAR +: CHANNELS]),
    .rst_slice_n     (rst_group_n[RESET_XLATE +: NUM_SLICES]),
    .flash_rsp_valid (flash_rsp_valid),
    .flash_rsp_tag   (flash_rsp_tag),
    .flash_rsp_data  (flash_rsp_data),
    .grant_valid     (flash_rsp_grant),
    .grant_slice     (flash_rsp_grant_slice),
    .grant_win       (flash_rsp_grant_win),
    .chan_flush      (flash_flush),
    .beat_valid      (beat_valid),
    .beat_tag_n      (beat_tag_n),
    .beat_data_n     (beat_data_n),
    .arrive_valid    (arrive_valid),
    .arrive_win      (arrive_win),
    .idle_valid      (idle_valid),
    .idle_slice      (idle_slice),
    .idle_win        (idle_win),
    .drop_count      (chan_drop_count)
  );

  // ==========================================================================
  // MBIST control
  // ==========================================================================

  logic                    tap_bist_start;
  logic                    apb_bist_start;
  logic                    bist_busy;
  logic [NUM_SLICES-1:0]   bist_done;
  logic [NUM_SLICES-1:0]   bist_refused;
  logic [9*NUM_SLICES-1:0] bist_fail;

  top_bist #(
    .NUM_SLICES (NUM_SLICES)
  ) u_bist (
    .clk           (clk),
    .rst_sync_n    (rst_group_n[RESET_BIST]),
    .tap_start     (tap_bist_start),
    .apb_start     (apb_bist_start),
    .bist_start    (bist_start),
    .slice_busy    (slice_bist_busy),
    .slice_done    (slice_bist_done),
    .slice_refused (slice_bist_refused),
    .slice_fail    (slice_bist_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .refused       (bist_refused),
    .fail          (bist_fail)
  );

  top_tap #(
    .NUM_SLICES (NUM_SLICES)
  ) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .clk          (clk),
    .rst_sync_n   (rst_group_n[RESET_BIST]),
    .bist_start   (tap_bist_start),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  top_apb #(
    .NUM_SLICES (NUM_SLICES)
  ) u_apb (
    .pclk            (pclk),
    .pclk_rst_sync_n (pclk_rst_sync_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_sync_n      (rst_group_n[RESET_APB]),
    .req_enable      (req_enable),
    .ns_offset       (ns_offset),
    .die_bits        (die_bits),
    .ns_loaded       (ns_loaded),
    .bist_start      (apb_bist_start),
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

endmodule
