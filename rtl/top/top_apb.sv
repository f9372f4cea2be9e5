// ============================================================================
// top_apb.sv  APB3 register file and its clk-side copies
// ============================================================================

module top_apb #(
  parameter int NUM_SLICES = 8
) (
  input  logic                     pclk,
  input  logic                     pclk_rst_sync_n,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic                     req_enable,
  output logic [511:0]             ns_offset,
  output logic [2:0]               die_bits,
  output logic                     ns_loaded,
  output logic                     bist_start,
  input  logic                     bist_busy,
  input  logic [NUM_SLICES-1:0]    bist_done,
  input  logic [NUM_SLICES-1:0]    bist_refused,
  input  logic [9*NUM_SLICES-1:0]  bist_fail,
  input  logic [127:0]             chan_drop_count,
  input  logic [NUM_SLICES-1:0]    stat_stale,
  input  logic [NUM_SLICES-1:0]    stat_rd_err,
  input  logic [NUM_SLICES-1:0]    stat_rel_err,
  output logic [NUM_SLICES-1:0]    sb_rd_valid,
  output logic [5:0]               sb_rd_index,
  input  logic [NUM_SLICES-1:0]    sb_rd_done,
  input  logic [28*NUM_SLICES-1:0] sb_rd_data
);

  localparam int CHANNELS   = 8;
  localparam int NAMESPACES = 16;
  localparam int SNAP_BITS  = 16 * CHANNELS + 32 * NUM_SLICES + 11 * NUM_SLICES + 1;

  localparam logic [31:0] ID_VALUE = 32'h4653_4501;

  // Register words, byte address divided by four
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_DIE_BITS  = 10'h002;
  localparam logic [9:0] ADDR_STATUS    = 10'h003;
  localparam logic [9:0] ADDR_SNAP      = 10'h004;
  localparam logic [9:0] ADDR_BIST      = 10'h008;
  localparam logic [9:0] ADDR_FAIL0     = 10'h009;
  localparam logic [9:0] ADDR_FAIL1     = 10'h00A;
  localparam logic [9:0] ADDR_FAIL2     = 10'h00B;
  localparam logic [9:0] ADDR_SB_CMD    = 10'h00C;
  localparam logic [9:0] ADDR_SB_DATA   = 10'h00D;
  localparam logic [9:0] ADDR_NS_OFF    = 10'h010;
  localparam logic [9:0] ADDR_CHAN_DROP = 10'h020;
  localparam logic [9:0] ADDR_SLICE_ERR = 10'h028;

  // ==========================================================================
  // clk-side handshake outputs
  // ==========================================================================

  logic                 ns_ack;
  logic                 reload_request;
  logic                 start_ack;
  logic                 snap_ack;
  logic [SNAP_BITS-1:0] snap_held;
  logic                 sb_ack;
  logic [27:0]          sb_data_held;
  logic                 sb_sequence_held;

  // ==========================================================================
  // pclk reset and settle
  // ==========================================================================

  // The slave stays unready for three cycles after presetn, until every
  // acknowledge synchronizer shows the clk side again.
  logic [1:0] pclk_settle;
  logic       pclk_settled;

  assign pclk_settled = (pclk_settle == 2'd3);

  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      pclk_settle <= 2'd0;
    end else if (!pclk_settled) begin
      pclk_settle <= pclk_settle + 2'd1;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0] word;
  logic       access;
  logic       write;
  logic       hit_ns_off;
  logic       hit_chan_drop;
  logic       hit_slice_err;
  logic       hit_fixed;
  logic       address_error;
  logic       die_bits_error;
  logic       access_error;

  assign word          = apb_paddr[11:2];
  assign access        = apb_psel & apb_penable & apb_pready;
  assign hit_ns_off    = (word[9:4] == ADDR_NS_OFF[9:4]);
  assign hit_chan_drop = (word[9:3] == ADDR_CHAN_DROP[9:3]);
  assign hit_slice_err = (word[9:3] == ADDR_SLICE_ERR[9:3]) && (32'(word[2:0]) < NUM_SLICES);

  always_comb begin
    case (word)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_DIE_BITS,
      ADDR_STATUS,
      ADDR_SNAP,
      ADDR_BIST,
      ADDR_FAIL0,
      ADDR_FAIL1,
      ADDR_FAIL2,
      ADDR_SB_CMD,
      ADDR_SB_DATA : hit_fixed = 1'b1;
      default      : hit_fixed = 1'b0;
    endcase
  end

  assign address_error  = ~(hit_fixed | hit_ns_off | hit_chan_drop | hit_slice_err);
  assign die_bits_error = apb_pwrite & (word == ADDR_DIE_BITS) & (apb_pwdata[2:0] > 3'd4);
  assign access_error   = address_error | die_bits_error;
  assign write          = access & apb_pwrite & ~access_error;

  // ==========================================================================
  // Wait states
  // ==========================================================================

  // The namespace registers and the snapshot are the held data of their
  // crossings. A namespace write waits while the clk side may still take
  // an update, and a snapshot read waits until the value registered for it
  // in the cycle before was taken with no snapshot landing.
  logic ns_hit;
  logic snap_hit;
  logic ns_open;
  logic snap_stable;
  logic snap_stable_q;
  logic ns_wait;
  logic snap_wait;

  assign ns_hit     = hit_ns_off | (word == ADDR_DIE_BITS);
  assign snap_hit   = hit_chan_drop | hit_slice_err | (word == ADDR_BIST) | (word == ADDR_FAIL0)
                    | (word == ADDR_FAIL1) | (word == ADDR_FAIL2);
  assign ns_wait    = apb_psel & apb_pwrite & ns_hit & ~ns_open;
  assign snap_wait  = apb_psel & ~apb_pwrite & snap_hit & ~(snap_stable & snap_stable_q);
  assign apb_pready = pclk_settled & ~ns_wait & ~snap_wait;

  // ==========================================================================
  // Namespace registers
  // ==========================================================================

  logic         ns_req;
  logic         ns_ack_sync;
  logic         ns_stale;
  logic         ns_launch;
  logic         ns_clear;
  logic         ns_clear_pending;
  logic         ns_write;
  logic         reload_sync;
  logic [31:0]  ns_offset_reg [NAMESPACES];
  logic [2:0]   die_bits_reg;
  logic         reload_held;

  // The clk side copies these registers directly, so they change only while
  // no update is waiting to be taken: from a launch until the acknowledge is
  // seen, writes wait. presetn does not clear them at once, because it may
  // fall in mid-transfer. It sets ns_clear_pending instead, reads return
  // zero, and the clear follows once the acknowledge synchronizer has
  // settled and shows no update waiting.
  assign ns_open  = pclk_settled & ~(ns_req & ~ns_ack_sync) & ~ns_clear_pending;
  assign ns_clear = pclk_settled & ~(ns_req & ~ns_ack_sync) & ns_clear_pending;
  assign ns_write = write & ns_hit;

  // The clear goes through the write port as a write of zero to every
  // register, so it costs no gate per bit.
  logic [31:0] ns_data;

  assign ns_data = ns_clear ? 32'd0 : apb_pwdata;

  always_ff @(posedge pclk) begin
    for (int n = 0; n < NAMESPACES; n++) begin
      if (ns_clear || (ns_write && hit_ns_off && word[3:0] == 4'(n))) begin
        ns_offset_reg[n] <= ns_data;
      end
    end
    if (ns_clear || (ns_write && word == ADDR_DIE_BITS)) begin
      die_bits_reg <= ns_data[2:0];
    end
  end

  // ==========================================================================
  // Namespace copy, pclk side
  // ==========================================================================

  // Updates repeat while the clk side asks for a reload, because one that
  // reaches it during its reset or settle cycles is answered without a copy.
  assign ns_launch = ns_open & (ns_stale | reload_sync) & ~ns_req & ~ns_ack_sync;

  // ns_stale resets to one, so the reset values go across as one update.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      ns_req           <= 1'b0;
      ns_stale         <= 1'b1;
      ns_clear_pending <= 1'b1;
    end else begin
      if (ns_write) begin
        ns_stale <= 1'b1;
      end else if (ns_launch) begin
        ns_stale <= 1'b0;
      end
      if (ns_launch) begin
        ns_req <= 1'b1;
      end else if (ns_ack_sync) begin
        ns_req <= 1'b0;
      end
      if (ns_clear) begin
        ns_clear_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (ns_launch) begin
      reload_held <= reload_sync;
    end
  end

  sync_2ff u_sync_ns_ack (
    .clk        (pclk),
    .rst_sync_n (pclk_rst_sync_n),
    .async_in   (ns_ack),
    .sync_out   (ns_ack_sync)
  );

  sync_2ff u_sync_ns_reload (
    .clk        (pclk),
    .rst_sync_n (pclk_rst_sync_n),
    .async_in   (reload_request),
    .sync_out   (reload_sync)
  );

  // ==========================================================================
  // MBIST start, pclk side
  // ==========================================================================

  logic start_pending;
  logic start_req;
  logic start_ack_sync;
  logic start_launch;

  assign start_launch = start_pending & ~start_req & ~start_ack_sync;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      start_pending <= 1'b0;
      start_req     <= 1'b0;
    end else begin
      if (write && word == ADDR_CTRL && apb_pwdata[0]) begin
        start_pending <= 1'b1;
      end else if (start_launch) begin
        start_pending <= 1'b0;
      end
      if (start_launch) begin
        start_req <= 1'b1;
      end else if (start_ack_sync) begin
        start_req <= 1'b0;
      end
    end
  end

  sync_2ff u_sync_start_ack (
    .clk        (pclk),
    .rst_sync_n (pclk_rst_sync_n),
    .async_in   (start_ack),
    .sync_out   (start_ack_sync)
  );

  // ==========================================================================
  // Snapshot, pclk side
  // ==========================================================================

  logic                 snap_pending;
  logic                 snap_req;
  logic                 snap_ack_sync;
  logic                 snap_launch;
  logic                 snap_busy;
  logic                 snap_valid;
  logic [SNAP_BITS-1:0] snap_copy;

  assign snap_launch = snap_pending & ~snap_req & ~snap_ack_sync;
  assign snap_busy   = snap_pending | snap_req | snap_ack_sync;
  assign snap_stable = ~(snap_req & ~snap_ack_sync);

  // A SNAP write during a snapshot queues one more, so the values read once
  // STATUS[1] is low were taken after the last SNAP write.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      snap_pending  <= 1'b0;
      snap_req      <= 1'b0;
      snap_valid    <= 1'b0;
      snap_stable_q <= 1'b1;
    end else begin
      snap_stable_q <= snap_stable;
      if (write && word == ADDR_SNAP) begin
        snap_pending <= 1'b1;
      end else if (snap_launch) begin
        snap_pending <= 1'b0;
      end
      if (snap_launch) begin
        snap_req <= 1'b1;
      end else if (snap_req && snap_ack_sync) begin
        snap_req   <= 1'b0;
        snap_valid <= 1'b1;
      end
    end
  end

  // The clk side's held copy is read in place. Until the first snapshot
  // after presetn completes it reads as zero, which also hides a copy that
  // the clk side took while presetn cut its request.
  assign snap_copy = snap_held;

  sync_2ff u_sync_snap_ack (
    .clk        (pclk),
    .rst_sync_n (pclk_rst_sync_n),
    .async_in   (snap_ack),
    .sync_out   (snap_ack_sync)
  );

  logic [15:0] drop_copy      [CHANNELS];
  logic [15:0] stale_copy     [NUM_SLICES];
  logic [7:0]  rd_err_copy    [NUM_SLICES];
  logic [7:0]  rel_err_copy   [NUM_SLICES];
  logic [95:0] fail_copy;
  logic [7:0]  done_copy;
  logic [7:0]  refused_copy;
  logic        busy_copy;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      drop_copy[c] = snap_copy[16*c +: 16];
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      stale_copy[s]   = snap_copy[16*CHANNELS + 32*s      +: 16];
      rd_err_copy[s]  = snap_copy[16*CHANNELS + 32*s + 16 +: 8];
      rel_err_copy[s] = snap_copy[16*CHANNELS + 32*s + 24 +: 8];
    end
    fail_copy    = 96'(snap_copy[16*CHANNELS + 32*NUM_SLICES +: 9*NUM_SLICES]);
    done_copy    = 8'(snap_copy[16*CHANNELS + 41*NUM_SLICES +: NUM_SLICES]);
    refused_copy = 8'(snap_copy[16*CHANNELS + 42*NUM_SLICES +: NUM_SLICES]);
    busy_copy    = snap_copy[SNAP_BITS-1];
  end

  // ==========================================================================
  // Scoreboard read, pclk side
  // ==========================================================================

  logic        sb_req;
  logic        sb_ack_sync;
  logic        sb_busy;
  logic        sb_launch;
  logic        sb_sequence;
  logic [2:0]  sb_slice_held;
  logic [5:0]  sb_index_held;
  logic [27:0] sb_data;
  logic        sb_valid;
  logic        sb_answered;

  assign sb_busy     = sb_req | sb_ack_sync;
  assign sb_launch   = write & (word == ADDR_SB_CMD) & ~sb_busy;
  assign sb_answered = (sb_sequence_held == sb_sequence);

  // A read that meets rst_n is answered without data and with the inverse of
  // its sequence bit, so SB_DATA keeps reading zero with the valid bit low.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      sb_req      <= 1'b0;
      sb_sequence <= 1'b0;
      sb_data     <= '0;
      sb_valid    <= 1'b0;
    end else begin
      if (sb_launch) begin
        sb_req      <= 1'b1;
        sb_sequence <= ~sb_sequence;
        sb_data     <= '0;
        sb_valid    <= 1'b0;
      end else if (sb_req && sb_ack_sync) begin
        sb_req <= 1'b0;
        if (sb_answered) begin
          sb_data  <= sb_data_held;
          sb_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (sb_launch) begin
      sb_slice_held <= apb_pwdata[2:0];
      sb_index_held <= apb_pwdata[13:8];
    end
  end

  sync_2ff u_sync_sb_ack (
    .clk        (pclk),
    .rst_sync_n (pclk_rst_sync_n),
    .async_in   (sb_ack),
    .sync_out   (sb_ack_sync)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic        ns_current;

  assign ns_current = ~ns_stale & ~reload_sync & ~ns_req & ~ns_ack_sync;

  // Register arrays are read through one-hot selects, which map to fewer
  // gates than mux trees.
  logic [15:0] ns_select;
  logic [7:0]  entry_select;
  logic [31:0] ns_read;
  logic [15:0] drop_read;
  logic [31:0] slice_err_read;

  always_comb begin
    ns_select      = 16'(1) << word[3:0];
    entry_select   = 8'(1) << word[2:0];
    ns_read        = '0;
    drop_read      = '0;
    slice_err_read = '0;
    for (int n = 0; n < NAMESPACES; n++) begin
      ns_read = ns_read | (ns_offset_reg[n] & {32{ns_select[n]}});
    end
    for (int c = 0; c < CHANNELS; c++) begin
      drop_read = drop_read | (drop_copy[c] & {16{entry_select[c]}});
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_err_read = slice_err_read
                     | ({rel_err_copy[s], rd_err_copy[s], stale_copy[s]} & {32{entry_select[s]}});
    end
  end

  always_comb begin
    read_value = '0;
    if (hit_ns_off) begin
      read_value = ns_clear_pending ? 32'd0 : ns_read;
    end else if (hit_chan_drop) begin
      read_value = {16'd0, drop_read};
    end else if (hit_slice_err) begin
      read_value = slice_err_read;
    end else begin
      case (word)
        ADDR_ID       : read_value = ID_VALUE;
        ADDR_DIE_BITS : read_value = ns_clear_pending ? 32'd0 : {29'd0, die_bits_reg};
        ADDR_STATUS   : read_value = {29'd0, sb_busy, snap_busy, ns_current};
        ADDR_BIST     : read_value = {15'd0, busy_copy, refused_copy, done_copy};
        ADDR_FAIL0    : read_value = fail_copy[31:0];
        ADDR_FAIL1    : read_value = fail_copy[63:32];
        ADDR_FAIL2    : read_value = fail_copy[95:64];
        ADDR_SB_DATA  : read_value = {sb_valid, 3'd0, sb_data};
        default       : read_value = '0;
      endcase
    end
    if (snap_hit && !snap_valid) begin
      read_value = '0;
    end
  end

  // Read data and the error flag are registered in every selected cycle, so
  // the access phase returns the value of the cycle before it completes.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata  <= access_error ? 32'd0 : read_value;
      apb_pslverr <= access_error;
    end
  end

  // ==========================================================================
  // clk reset and settle
  // ==========================================================================

  // A request still pending when rst_n ends is seen in the first three
  // cycles. A namespace update or MBIST start is then acknowledged without
  // acting and a scoreboard read without data, while a snapshot waits to be
  // taken once settled.
  logic [1:0] settle;
  logic       settled;

  assign settled = (settle == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // ==========================================================================
  // Namespace copy, clk side
  // ==========================================================================

  logic ns_req_sync;
  logic ns_take;

  assign ns_take = settled & ns_req_sync & ~ns_ack;

  // The copy itself has no reset. Commands are refused until ns_loaded
  // rises, so no translation reads it before the reload after rst_n.
  always_ff @(posedge clk) begin
    if (ns_take) begin
      for (int n = 0; n < NAMESPACES; n++) begin
        ns_offset[32*n +: 32] <= ns_offset_reg[n];
      end
      die_bits <= die_bits_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ns_ack         <= 1'b0;
      ns_loaded      <= 1'b0;
      reload_request <= 1'b1;
    end else begin
      ns_ack <= ns_req_sync;
      if (ns_take && reload_held) begin
        ns_loaded      <= 1'b1;
        reload_request <= 1'b0;
      end
    end
  end

  sync_2ff u_sync_ns_req (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .async_in   (ns_req),
    .sync_out   (ns_req_sync)
  );

  // ==========================================================================
  // MBIST start, clk side
  // ==========================================================================

  logic start_req_sync;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_ack  <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      start_ack  <= start_req_sync;
      bist_start <= settled & start_req_sync & ~start_ack;
    end
  end

  sync_2ff u_sync_start_req (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .async_in   (start_req),
    .sync_out   (start_req_sync)
  );

  // ==========================================================================
  // Slice error counters
  // ==========================================================================

  logic [NUM_SLICES-1:0] stale_pulse;
  logic [NUM_SLICES-1:0] rd_err_pulse;
  logic [NUM_SLICES-1:0] rel_err_pulse;
  logic [15:0]           stale_count   [NUM_SLICES];
  logic [7:0]            rd_err_count  [NUM_SLICES];
  logic [7:0]            rel_err_count [NUM_SLICES];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stale_pulse   <= '0;
      rd_err_pulse  <= '0;
      rel_err_pulse <= '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        stale_count[s]   <= '0;
        rd_err_count[s]  <= '0;
        rel_err_count[s] <= '0;
      end
    end else begin
      stale_pulse   <= stat_stale;
      rd_err_pulse  <= stat_rd_err;
      rel_err_pulse <= stat_rel_err;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (stale_pulse[s] && stale_count[s] != '1) begin
          stale_count[s] <= stale_count[s] + 16'd1;
        end
        if (rd_err_pulse[s] && rd_err_count[s] != '1) begin
          rd_err_count[s] <= rd_err_count[s] + 8'd1;
        end
        if (rel_err_pulse[s] && rel_err_count[s] != '1) begin
          rel_err_count[s] <= rel_err_count[s] + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Snapshot, clk side
  // ==========================================================================

  logic                 snap_req_sync;
  logic                 snap_take;
  logic [SNAP_BITS-1:0] snap_now;

  always_comb begin
    snap_now[16*CHANNELS-1:0] = chan_drop_count;
    for (int s = 0; s < NUM_SLICES; s++) begin
      snap_now[16*CHANNELS + 32*s +: 32] = {rel_err_count[s], rd_err_count[s], stale_count[s]};
    end
    snap_now[16*CHANNELS + 32*NUM_SLICES +: 11*NUM_SLICES + 1] = {bist_busy, bist_refused, bist_done, bist_fail};
  end

  assign snap_take = settled & snap_req_sync & ~snap_ack;

  // The acknowledge rises only with a copy, so a request that waits through
  // rst_n returns values taken after the reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // Held for the pclk side, so no reset.
  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_held <= snap_now;
    end
  end

  sync_2ff u_sync_snap_req (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .async_in   (snap_req),
    .sync_out   (snap_req_sync)
  );

  // ==========================================================================
  // Scoreboard read, clk side
  // ==========================================================================

  typedef enum logic [1:0] {
    SB_IDLE,
    SB_ISSUE,
    SB_WAIT
  } sb_state_t;

  sb_state_t             sb_state;
  logic                  sb_req_sync;
  logic                  sb_cut;
  logic                  sb_enable;
  logic [2:0]            sb_slice;
  logic [NUM_SLICES-1:0] sb_pick;
  logic                  sb_sequence_seen;
  logic [NUM_SLICES-1:0] sb_done_in;
  logic [27:0]           sb_data_in;

  assign sb_cut = ~settled & sb_req_sync & ~sb_ack;

  // A read is issued only once req_enable is high, because the slices and
  // the top leave reset through different synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sb_state    <= SB_IDLE;
      sb_ack      <= 1'b0;
      sb_enable   <= 1'b0;
      sb_rd_valid <= '0;
      sb_done_in  <= '0;
    end else begin
      sb_enable   <= req_enable;
      sb_rd_valid <= '0;
      sb_done_in  <= sb_rd_done;
      if (!settled) begin
        sb_ack <= sb_req_sync;
      end else if (!sb_req_sync) begin
        sb_ack <= 1'b0;
      end
      case (sb_state)
        SB_IDLE: begin
          if (settled && sb_req_sync && !sb_ack) begin
            sb_state <= SB_ISSUE;
          end
        end
        SB_ISSUE: begin
          if (sb_enable) begin
            sb_rd_valid[sb_slice] <= 1'b1;
            sb_state              <= SB_WAIT;
          end
        end
        SB_WAIT: begin
          if (sb_done_in[sb_slice]) begin
            sb_ack   <= 1'b1;
            sb_state <= SB_IDLE;
          end
        end
        default: sb_state <= SB_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sb_state == SB_IDLE && settled && sb_req_sync && !sb_ack) begin
      sb_slice         <= sb_slice_held;
      sb_pick          <= NUM_SLICES'(1) << sb_slice_held;
      sb_rd_index      <= sb_index_held;
      sb_sequence_seen <= sb_sequence;
    end
  end

  // The data select is one hot, one flop per slice, so that each flop can
  // sit near its slice and the read data crosses the die only once.
  logic [27:0] sb_picked;

  always_comb begin
    sb_picked = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      sb_picked = sb_picked | (sb_rd_data[28*s +: 28] & {28{sb_pick[s]}});
    end
  end

  always_ff @(posedge clk) begin
    sb_data_in <= sb_picked;
  end

  always_ff @(posedge clk) begin
    if (sb_state == SB_WAIT && sb_done_in[sb_slice]) begin
      sb_data_held <= sb_data_in;
    end
  end

  // Every acknowledge writes the sequence bit, because presetn clears the
  // pclk side's bit and a bit left from an older read could match it.
  always_ff @(posedge clk) begin
    if (sb_cut) begin
      sb_sequence_held <= ~sb_sequence;
    end else if (sb_state == SB_WAIT && sb_done_in[sb_slice]) begin
      sb_sequence_held <= sb_sequence_seen;
    end
  end

  sync_2ff u_sync_sb_req (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .async_in   (sb_req),
    .sync_out   (sb_req_sync)
  );

endmodule
