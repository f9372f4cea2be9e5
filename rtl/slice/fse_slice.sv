// ============================================================================
// fse_slice.sv  Staging slice of one compute core
// ============================================================================

module fse_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_enable,
  output logic         req_valid,
  input  logic         req_credit,
  output logic [38:0]  req_data,
  input  logic         req_ack_valid,
  input  logic [5:0]   req_ack_id,
  input  logic [2:0]   req_ack_chan,
  input  logic         beat_valid,
  input  logic [11:0]  beat_tag,
  input  logic [127:0] beat_data,
  output logic [1:0]   win_release,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_refused,
  output logic [8:0]   bist_fail,
  input  logic         sb_rd_valid,
  input  logic [5:0]   sb_rd_index,
  output logic         sb_rd_done,
  output logic [27:0]  sb_rd_data,
  output logic         stat_stale,
  output logic         stat_rd_err,
  output logic         stat_rel_err,
  input  logic         core_cmd_valid,
  output logic         core_cmd_ready,
  input  logic [63:0]  core_cmd_data,
  output logic [1:0]   core_win_ready,
  input  logic         core_rd_en,
  input  logic [10:0]  core_rd_addr,
  output logic [127:0] core_rd_data,
  input  logic         core_rel_valid,
  output logic         core_rel_ready,
  input  logic         core_rel_win
);

  logic              rst_sync_n;

  logic              page_valid;
  logic              page_ready;
  logic [19:0]       page_lpn;
  logic [3:0]        page_namespace;
  logic [2:0]        page_slot;
  logic              page_first;
  logic [1:0]        page_count;
  logic              issue_valid;
  logic [2:0]        issue_slot;
  logic [1:0]        window_start;
  logic [1:0]        window_ready;
  logic [1:0]        window_filling;
  logic [7:0]        slot_done;
  logic [7:0]        page_done;
  logic [7:0]        slot_writing;
  logic [7:0][5:0]   slot_id;
  logic [7:0][19:0]  slot_lpn;
  logic [7:0][2:0]   slot_chan;
  logic              ack_write_valid;
  logic [5:0]        ack_write_index;
  logic [27:0]       ack_write_data;
  logic              request_idle;
  logic              scoreboard_idle;
  logic              slice_idle;

  logic              bist_hold;
  logic              bist_sel;
  logic [8:0]        bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_wbit;
  logic              bist_read;
  logic [2:0]        bist_macro;

  logic [7:0]        beat_we;
  logic [7:0]        beat_wsel;
  logic [7:0]        mem_we;
  logic [7:0][7:0]   beat_addr;
  logic [127:0]      beat_wdata;
  logic [7:0]        read_ce;
  logic [7:0]        read_addr;
  logic [7:0]        mem_ce;
  logic [7:0][7:0]   mem_addr;
  logic [7:0][127:0] mem_rdata;

  logic              sb_ce;
  logic              sb_we;
  logic [5:0]        sb_addr;
  logic [27:0]       sb_wdata;
  logic [27:0]       sb_rdata;

  // chains stitched by the flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ==========================================================================
  // Control units
  // ==========================================================================

  slice_cmd u_cmd (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .req_enable      (req_enable),
    .core_cmd_valid  (core_cmd_valid),
    .core_cmd_ready  (core_cmd_ready),
    .core_cmd_data   (core_cmd_data),
    .core_win_ready  (core_win_ready),
    .core_rel_valid  (core_rel_valid),
    .core_rel_ready  (core_rel_ready),
    .core_rel_win    (core_rel_win),
    .win_release     (win_release),
    .stat_rel_err    (stat_rel_err),
    .page_valid      (page_valid),
    .page_ready      (page_ready),
    .page_lpn        (page_lpn),
    .page_namespace  (page_namespace),
    .page_slot       (page_slot),
    .page_first      (page_first),
    .page_count      (page_count),
    .window_start    (window_start),
    .window_filling  (window_filling),
    .slot_done       (slot_done),
    .slot_writing    (slot_writing),
    .window_ready    (window_ready),
    .bist_hold       (bist_hold),
    .request_idle    (request_idle),
    .scoreboard_idle (scoreboard_idle),
    .slice_idle      (slice_idle)
  );

  slice_req u_req (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .page_valid      (page_valid),
    .page_ready      (page_ready),
    .page_lpn        (page_lpn),
    .page_namespace  (page_namespace),
    .page_slot       (page_slot),
    .page_first      (page_first),
    .page_count      (page_count),
    .req_valid       (req_valid),
    .req_credit      (req_credit),
    .req_data        (req_data),
    .req_ack_valid   (req_ack_valid),
    .req_ack_id      (req_ack_id),
    .req_ack_chan    (req_ack_chan),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .slot_id         (slot_id),
    .slot_lpn        (slot_lpn),
    .slot_chan       (slot_chan),
    .ack_write_valid (ack_write_valid),
    .ack_write_index (ack_write_index),
    .ack_write_data  (ack_write_data),
    .request_idle    (request_idle)
  );

  slice_beat u_beat (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .window_start   (window_start),
    .window_filling (window_filling),
    .slot_id        (slot_id),
    .mem_we         (beat_we),
    .mem_wsel       (beat_wsel),
    .mem_addr       (beat_addr),
    .mem_wdata      (beat_wdata),
    .slot_done      (slot_done),
    .page_done      (page_done),
    .stat_stale     (stat_stale)
  );

  slice_sb u_sb (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .sb_rd_valid     (sb_rd_valid),
    .sb_rd_index     (sb_rd_index),
    .sb_rd_done      (sb_rd_done),
    .sb_rd_data      (sb_rd_data),
    .ack_write_valid (ack_write_valid),
    .ack_write_index (ack_write_index),
    .ack_write_data  (ack_write_data),
    .page_done       (page_done),
    .slot_id         (slot_id),
    .slot_lpn        (slot_lpn),
    .slot_chan       (slot_chan),
    .slot_writing    (slot_writing),
    .bist_sel        (bist_sel),
    .mem_ce          (sb_ce),
    .mem_we          (sb_we),
    .mem_addr        (sb_addr),
    .mem_wdata       (sb_wdata),
    .mem_rdata       (sb_rdata),
    .scoreboard_idle (scoreboard_idle)
  );

  slice_rd u_rd (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .core_rd_en   (core_rd_en),
    .core_rd_addr (core_rd_addr),
    .core_rd_data (core_rd_data),
    .stat_rd_err  (stat_rd_err),
    .window_ready (window_ready),
    .bist_sel     (bist_sel),
    .bist_read    (bist_read),
    .bist_macro   (bist_macro),
    .mem_ce       (read_ce),
    .mem_addr     (read_addr),
    .mem_rdata    (mem_rdata)
  );

  slice_bist u_bist (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .bist_start   (bist_start),
    .slice_idle   (slice_idle),
    .bist_busy    (bist_busy),
    .bist_hold    (bist_hold),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_fail    (bist_fail),
    .bist_sel     (bist_sel),
    .mem_ce       (bist_ce),
    .mem_we       (bist_we),
    .mem_addr     (bist_addr),
    .mem_wbit     (bist_wbit),
    .bist_read    (bist_read),
    .bist_macro   (bist_macro),
    .window_rdata (core_rd_data),
    .sb_rdata     (sb_rdata)
  );

  // ==========================================================================
  // Window memories
  // ==========================================================================

  // Beats and reads never meet on one macro, because beats go only to a
  // filling window and reads only to a ready one. A dropped beat can still
  // select the data of a macro under read, so a read masks it.
  for (genvar m = 0; m < 8; m++) begin : gen_port
    assign mem_ce[m]   = beat_we[m] | read_ce[m];
    assign mem_we[m]   = beat_wsel[m] & ~read_ce[m];
    assign mem_addr[m] = beat_we[m] ? beat_addr[m] : read_addr;
  end

  sram_256x128 u_mem_w0_p0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[0]),
    .we         (mem_we[0]),
    .addr       (mem_addr[0]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[0])
  );

  sram_256x128 u_mem_w0_p1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[1]),
    .we         (mem_we[1]),
    .addr       (mem_addr[1]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[1])
  );

  sram_256x128 u_mem_w0_p2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[2]),
    .we         (mem_we[2]),
    .addr       (mem_addr[2]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[2])
  );

  sram_256x128 u_mem_w0_p3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[3]),
    .we         (mem_we[3]),
    .addr       (mem_addr[3]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[3])
  );

  sram_256x128 u_mem_w1_p0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[4]),
    .we         (mem_we[4]),
    .addr       (mem_addr[4]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[4]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[4])
  );

  sram_256x128 u_mem_w1_p1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[5]),
    .we         (mem_we[5]),
    .addr       (mem_addr[5]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[5]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[5])
  );

  sram_256x128 u_mem_w1_p2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[6]),
    .we         (mem_we[6]),
    .addr       (mem_addr[6]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[6]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[6])
  );

  sram_256x128 u_mem_w1_p3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (mem_ce[7]),
    .we         (mem_we[7]),
    .addr       (mem_addr[7]),
    .wdata      (beat_wdata),
    .bist_ce    (bist_ce[7]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wbit}}),
    .rdata      (mem_rdata[7])
  );

  // ==========================================================================
  // Scoreboard memory
  // ==========================================================================

  sram_64x28 u_mem_sb (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .ce         (sb_ce),
    .we         (sb_we),
    .addr       (sb_addr),
    .wdata      (sb_wdata),
    .bist_ce    (bist_ce[8]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata ({28{bist_wbit}}),
    .rdata      (sb_rdata)
  );

endmodule
