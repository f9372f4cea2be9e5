// ============================================================================
// top_rsp_sched.sv  Return scheduler for flash beat grants
// ============================================================================

module top_rsp_sched #(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic [127:0] flash_rsp_avail,
  input  logic [7:0]   chan_flush_next,

  input  logic [7:0]   req_sent,
  input  logic [23:0]  req_sent_slice,
  input  logic [7:0]   req_sent_win,

  input  logic [7:0]   idle_valid,
  input  logic [23:0]  idle_slice,
  input  logic [7:0]   idle_win,

  input  logic [15:0]  win_release,
  input  logic [7:0]   first_valid,
  input  logic [7:0]   first_win,
  input  logic [15:0]  first_pages,
  input  logic [7:0]   arrive_valid,
  input  logic [7:0]   arrive_win,

  output logic [7:0]   flash_rsp_grant,
  output logic [23:0]  flash_rsp_grant_slice,
  output logic [7:0]   flash_rsp_grant_win
);

  localparam int CHANNELS   = 8;
  localparam int SLOTS      = 8;
  localparam int PAIRS      = CHANNELS * SLOTS;
  localparam int LEVELS     = SLOTS;
  // A pair is close to its end when each of its open windows owes fewer
  // than 16 beats on it, and heavy when one of them owes 128 or more.
  localparam int SOON_BITS  = 4;
  localparam int HEAVY_BITS = 7;
  // The pages of one command fall on distinct channels, and a window owes
  // pages of one command at a time, so a channel owes at most one page of
  // each window.
  localparam int OWED_BITS  = 9;
  // A window awaits up to four pages of 256 beats.
  localparam int LEFT_BITS  = 11;
  // A slice is late after WAIT_LIMIT cycles eligible without a grant. A
  // pair that a late slice forms is kept from other late slices for
  // KEEP_CYCLES.
  localparam int WAIT_LIMIT  = 512;
  localparam int WAIT_BITS   = 10;
  localparam int KEEP_CYCLES = 32;
  localparam int AGE_BITS    = 7;

  // First set bit at or after position start, wrapping
  function automatic logic [7:0] first_from(input logic [7:0] vector, input int start);
    logic [7:0] result;
    logic       found;
    logic [2:0] index;
    result = '0;
    found  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      index = 3'((start + i) % 8);
      if (vector[index] && !found) begin
        result[index] = 1'b1;
        found         = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        result = result | 3'(i);
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  // Window vectors are indexed 2*slice + window. A window opens when its
  // release arrives and closes when the last beat of its command has
  // arrived, counted from the page count of the command's first page. A
  // window open with nothing left to arrive stays open. Idle answers and
  // dropped beats do not arrive, so their beats are still awaited.
  logic [2*SLOTS-1:0] open_q;
  logic [2*SLOTS-1:0] open_next;
  logic [SLOTS-1:0]   fewer_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_window
    logic [LEFT_BITS-1:0] left_q    [2];
    logic [LEFT_BITS-1:0] left_next [2];

    for (genvar w = 0; w < 2; w++) begin : g_win
      logic load;
      logic arrive;
      logic last;

      assign load   = first_valid[s] && (first_win[s] == 1'(w));
      assign arrive = arrive_valid[s] && (arrive_win[s] == 1'(w));
      assign last   = arrive && (left_q[w] == LEFT_BITS'(1));

      assign left_next[w] = load ? {3'(first_pages[2*s +: 2]) + 3'd1, 8'd0} : left_q[w] - LEFT_BITS'(arrive);
      assign open_next[2*s + w] = win_release[2*s + w] || (open_q[2*s + w] && !last);

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          left_q[w]       <= '0;
          open_q[2*s + w] <= 1'b1;
        end else begin
          left_q[w]       <= left_next[w];
          open_q[2*s + w] <= open_next[2*s + w];
        end
      end
    end

    // When both windows can be granted, the one with fewer beats still to
    // arrive goes first, window 0 on a tie.
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        fewer_q[s] <= 1'b0;
      end else begin
        fewer_q[s] <= left_next[1] < left_next[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair state
  // --------------------------------------------------------------------------

  // Pair vectors are indexed 8*channel + slice, and the transposed ones
  // (suffix _t) 8*slice + channel. Beats owed are kept for each window,
  // indexed 16*channel + 2*slice + window like flash_rsp_avail, and only
  // the open windows count toward a pair.
  //
  // The pushes of a cycle start from flops of their own pair and the pages
  // sent and beats given back on their channel. Whether a pair is eligible
  // and how a matched, eligible pair would end are formed a cycle ahead from
  // the next state of the window-open, beats owed, match and channel flush
  // flops. flash_rsp_avail is registered at the input, and readiness is
  // formed from the registered availability, so it reaches the grants a
  // cycle later than it arrives.
  logic [2*PAIRS-1:0] avail_q;
  logic [2*PAIRS-1:0] owed_nz_q;
  logic [2*PAIRS-1:0] owing_next;
  logic [2*PAIRS-1:0] owed_one_next;
  logic [2*PAIRS-1:0] ready_q;
  logic [2*PAIRS-1:0] ready_next;
  logic [2*PAIRS-1:0] touch;
  logic [PAIRS-1:0]   eligible_q;
  logic [PAIRS-1:0]   stay_q;
  logic [PAIRS-1:0]   last0_q;
  logic [PAIRS-1:0]   last1_q;
  logic [PAIRS-1:0]   last_open_q;
  logic [PAIRS-1:0]   pick_win;
  logic [PAIRS-1:0]   soon_q;
  logic [PAIRS-1:0]   heavy_q;
  logic [2*PAIRS-1:0] weight_q;
  logic [PAIRS-1:0]   match_q;
  logic [PAIRS-1:0]   match_next;
  logic [PAIRS-1:0]   eligible;
  logic [PAIRS-1:0]   eligible_t;
  logic [PAIRS-1:0]   live;
  logic [PAIRS-1:0]   live_t;
  logic [PAIRS-1:0]   staying;
  logic [PAIRS-1:0]   staying_t;
  logic [PAIRS-1:0]   spare;
  logic [PAIRS-1:0]   spare_t;
  logic [PAIRS-1:0]   look_match;
  logic [PAIRS-1:0]   accept;
  logic [PAIRS-1:0]   accept_t;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan_pairs
    for (genvar s = 0; s < SLOTS; s++) begin : g_slice_pairs
      localparam int P = 8*c + s;

      logic [OWED_BITS-1:0] owed_q [2];

      // A window is ready when it is open, owes beats and its channel has
      // one available; it owes beats when it is open and owes any.
      assign pick_win[P]         = ready_q[2*P + 1] && (!ready_q[2*P] || fewer_q[s]);
      assign eligible[P]         = eligible_q[P];
      assign eligible_t[8*s + c] = eligible[P];
      assign live[P]             = match_q[P] && eligible[P];
      assign live_t[8*s + c]     = live[P];
      assign spare[P]            = eligible[P] && !match_q[P];
      assign spare_t[8*s + c]    = spare[P];
      assign look_match[P]       = live[P] && !soon_q[P];

      // A matched pair stays unless it grants the last beat owed by its
      // open windows. Only one window can then owe beats, so the test does
      // not wait for the pick. A page sent or a beat given back on an open
      // window in the same cycle keeps the pair. The flags, set only for a
      // matched and eligible pair, name the cases: more than the last beat
      // owed (stay_q), the last beat owed on window 0 with window 1 closed
      // (last0_q) or the reverse (last1_q), and the last beat owed on one
      // window with the other open and owing none (last_open_q).
      assign staying[P]         = stay_q[P] ||
                                  (last0_q[P] && touch[2*P]) ||
                                  (last1_q[P] && touch[2*P + 1]) ||
                                  (last_open_q[P] && (touch[2*P] || touch[2*P + 1]));
      assign staying_t[8*s + c] = staying[P];

      for (genvar w = 0; w < 2; w++) begin : g_win
        localparam int Q = 2*P + w;

        logic [OWED_BITS-1:0] owed_step;
        logic [OWED_BITS-1:0] owed_next;
        logic                 owed_nz_next;
        logic                 add;
        logic                 back;
        logic                 grant;

        assign add      = req_sent[c] && (req_sent_slice[3*c +: 3] == 3'(s)) && (req_sent_win[c] == 1'(w));
        assign back     = idle_valid[c] && (idle_slice[3*c +: 3] == 3'(s)) && (idle_win[c] == 1'(w));
        assign grant    = live[P] && (pick_win[P] == 1'(w));
        assign touch[Q] = add || back;

        // The zero and one flags have their own flops, predicted from the
        // adder inputs, because the push logic cannot wait for the sum. One
        // adder with a selected step: 256 a page sent, plus one for a beat
        // given back, less one for a beat granted.
        always_comb begin
          case ({add, back, grant})
            3'b010  : owed_step = OWED_BITS'(1);
            3'b001  : owed_step = '1;
            3'b110  : owed_step = OWED_BITS'(257);
            3'b101  : owed_step = OWED_BITS'(255);
            3'b100,
            3'b111  : owed_step = OWED_BITS'(256);
            default : owed_step = '0;
          endcase
        end

        assign owed_next        = owed_q[w] + owed_step;
        assign owed_nz_next     = grant ? !(owed_q[w] == OWED_BITS'(1) && !add && !back)
                                        : (owed_nz_q[Q] || add || back);
        assign owed_one_next[Q] = grant ? ((owed_q[w] == OWED_BITS'(2) && !add && !back) || (owed_q[w] == OWED_BITS'(1) && !add && back))
                                        : ((owed_q[w] == OWED_BITS'(1) && !add && !back) || (!owed_nz_q[Q] && !add && back));
        assign owing_next[Q]    = open_next[2*s + w] && owed_nz_next;
        assign ready_next[Q]    = owing_next[Q] && avail_q[Q];

        always_ff @(posedge clk) begin
          if (!rst_sync_n) begin
            avail_q[Q]   <= 1'b0;
            owed_q[w]    <= '0;
            owed_nz_q[Q] <= 1'b0;
            ready_q[Q]   <= 1'b0;
          end else begin
            avail_q[Q]   <= (s < NUM_SLICES) && flash_rsp_avail[Q];
            owed_q[w]    <= owed_next;
            owed_nz_q[Q] <= owed_nz_next;
            ready_q[Q]   <= ready_next[Q];
          end
        end
      end

      // The pair's eligibility and flags of the next cycle
      logic last_w0;
      logic last_w1;
      logic eligible_next;
      logic kept_next;

      assign last_w0       = owing_next[2*P] && owed_one_next[2*P] && !owing_next[2*P + 1];
      assign last_w1       = owing_next[2*P + 1] && owed_one_next[2*P + 1] && !owing_next[2*P];
      assign eligible_next = (ready_next[2*P] || ready_next[2*P + 1]) && !chan_flush_next[c];
      assign kept_next     = match_next[P] && eligible_next;

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          eligible_q[P] <= 1'b0;
          stay_q[P]       <= 1'b0;
          last0_q[P]      <= 1'b0;
          last1_q[P]      <= 1'b0;
          last_open_q[P]  <= 1'b0;
        end else begin
          eligible_q[P] <= eligible_next;
          stay_q[P]       <= kept_next && !last_w0 && !last_w1;
          last0_q[P]      <= kept_next && last_w0 && !open_next[2*s + 1];
          last1_q[P]      <= kept_next && last_w1 && !open_next[2*s];
          last_open_q[P]  <= kept_next && ((last_w0 && open_next[2*s + 1]) || (last_w1 && open_next[2*s]));
        end
      end

      // Beats owed by the open windows, in steps of 128 up to three
      logic [OWED_BITS:0] owed_sum;

      assign owed_sum = (open_q[2*s] ? {1'b0, owed_q[0]} : '0) + (open_q[2*s + 1] ? {1'b0, owed_q[1]} : '0);

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          soon_q[P]          <= 1'b0;
          heavy_q[P]         <= 1'b0;
          weight_q[2*P +: 2] <= '0;
        end else begin
          soon_q[P]          <= (!open_q[2*s] || owed_q[0][OWED_BITS-1:SOON_BITS] == '0) &&
                                (!open_q[2*s + 1] || owed_q[1][OWED_BITS-1:SOON_BITS] == '0);
          heavy_q[P]         <= (open_q[2*s] && owed_q[0][OWED_BITS-1:HEAVY_BITS] != '0) ||
                                (open_q[2*s + 1] && owed_q[1][OWED_BITS-1:HEAVY_BITS] != '0);
          weight_q[2*P +: 2] <= owed_sum[OWED_BITS] ? 2'd3 : owed_sum[OWED_BITS-1:HEAVY_BITS];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Distance labels
  // --------------------------------------------------------------------------

  // Bit 8*k + s of reach is set when slice s has an alternating path of at
  // most k + 1 slices to a free channel. Matched pairs close to their end
  // are left out of this graph, so the labels already point past them when
  // they end. A slice taken in by a channel loses its path through that
  // channel at once, so its label never claims that it can move back.
  logic [CHANNELS-1:0]        look_free_chan;
  logic [LEVELS*SLOTS-1:0]    reach_q;
  logic [LEVELS*SLOTS-1:0]    reach_next;
  logic [LEVELS*CHANNELS-1:0] chan_reach;
  logic [LEVELS*CHANNELS-1:0] chan_reach_t;
  logic [LEVELS*CHANNELS-1:0] chan_reach_t_q;
  logic [LEVELS*SLOTS-1:0]    level_t;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan_reach
    assign look_free_chan[c] = !(|look_match[8*c +: 8]);
    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      if (k == 0) begin : g_first
        assign chan_reach[8*k + c] = look_free_chan[c];
      end else begin : g_next
        assign chan_reach[8*k + c] = look_free_chan[c] || (|(look_match[8*c +: 8] & reach_q[8*(k-1) +: 8]));
      end
      assign chan_reach_t[LEVELS*c + k] = chan_reach[8*k + c];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slice_reach
    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      assign reach_next[8*k + s] = |(spare_t[8*s +: 8] & ~accept_t[8*s +: 8] & chan_reach[8*k +: 8]);
      if (k == 0) begin : g_first
        assign level_t[LEVELS*s + k] = reach_q[8*k + s];
      end else begin : g_next
        assign level_t[LEVELS*s + k] = reach_q[8*k + s] && !reach_q[8*(k-1) + s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Waiting slices
  // --------------------------------------------------------------------------

  // A slice waits while it is eligible on a channel without a grant, and
  // the count restarts when it is granted or stops being eligible. A slice
  // that has waited WAIT_LIMIT cycles is late until its next grant.
  logic [SLOTS-1:0] late_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_wait
    logic [WAIT_BITS-1:0] wait_q;
    logic                 waiting;

    assign waiting = (|eligible_t[8*s +: 8]) && !(|live_t[8*s +: 8]);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        wait_q    <= '0;
        late_q[s] <= 1'b0;
      end else begin
        wait_q    <= !waiting ? '0 : (late_q[s] ? wait_q : wait_q + WAIT_BITS'(1));
        late_q[s] <= !(|live_t[8*s +: 8]) && (late_q[s] || (waiting && wait_q == WAIT_BITS'(WAIT_LIMIT - 1)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  // Each channel counts the cycles since its pair formed, notes whether a
  // late slice formed it, and points its tie-break at the slice after the
  // last one it took.
  logic [CHANNELS-1:0]   formed;
  logic [CHANNELS-1:0]   late_formed;
  logic [CHANNELS-1:0]   late_pair_q;
  logic [CHANNELS-1:0]   kept;
  logic [3*CHANNELS-1:0] turn_q;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan_state
    logic [AGE_BITS-1:0] age_q;

    assign kept[c] = late_pair_q[c] && age_q < AGE_BITS'(KEEP_CYCLES);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        age_q            <= '0;
        late_pair_q[c]   <= 1'b0;
        turn_q[3*c +: 3] <= '0;
      end else if (formed[c]) begin
        age_q            <= '0;
        late_pair_q[c]   <= late_formed[c];
        turn_q[3*c +: 3] <= encode(accept[8*c +: 8]) + 3'd1;
      end else if (age_q != AGE_BITS'(KEEP_CYCLES)) begin
        age_q            <= age_q + AGE_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next hop of each slice
  // --------------------------------------------------------------------------

  // A late slice with no alternating path heads for a channel whose pair it
  // may take apart.
  logic [CHANNELS-1:0] late_open;
  logic [PAIRS-1:0]    candidate_t;
  logic [PAIRS-1:0]    heavy_candidate_t;
  logic [PAIRS-1:0]    late_candidate_t;
  logic [PAIRS-1:0]    hop_next_t;
  logic [PAIRS-1:0]    hop_t_q;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_late_open
    assign late_open[c] = !(|(match_q[8*c +: 8] & soon_q[8*c +: 8])) && !kept[c];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_hop
    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      assign candidate_t[8*s + c]       = spare[8*c + s] && (|(level_t[LEVELS*s +: LEVELS] & chan_reach_t_q[LEVELS*c +: LEVELS]));
      assign heavy_candidate_t[8*s + c] = candidate_t[8*s + c] && heavy_q[8*c + s];
      assign late_candidate_t[8*s + c]  = late_q[s] && spare[8*c + s] && late_open[c];
    end
    assign hop_next_t[8*s +: 8] = (|heavy_candidate_t[8*s +: 8]) ? first_from(heavy_candidate_t[8*s +: 8], s) :
                                  (|candidate_t[8*s +: 8])       ? first_from(candidate_t[8*s +: 8], s)
                                                                 : first_from(late_candidate_t[8*s +: 8], s);
  end

  // --------------------------------------------------------------------------
  // Pushes along the hops
  // --------------------------------------------------------------------------

  // A free slice proposes to the channel that its hop names. The channel
  // takes the proposer of highest rank: late first, then heavy, then the
  // beats owed in steps of 128, then its turn. A slice taken in displaces
  // the partner, which follows its own hop in the next cycle. A pair
  // granting its last beat counts as free already, so that neither side
  // loses a cycle at the end of a page.
  //
  // Hops are one or two cycles old when used, and a stale hop can name a
  // channel whose pair has just formed. A pair is therefore taken apart
  // only when its slice has a path of its own or the proposer is late. A
  // late slice does not displace a pair formed by another late slice within
  // KEEP_CYCLES. A partner with few beats left is never displaced, to avoid
  // leaving short remainders behind.
  logic [SLOTS-1:0]    slice_free;
  logic [SLOTS-1:0]    slice_reach;
  logic [PAIRS-1:0]    propose;
  logic [PAIRS-1:0]    allowed;
  logic [CHANNELS-1:0] chan_blocked;
  logic [CHANNELS-1:0] chan_held;
  logic [CHANNELS-1:0] partner_moves;

  // A slice's label set at one level is set at every level above it: this
  // holds after reset, when all are clear, and a channel's reach at a level
  // then includes its reach at the level below, so the next labels keep it.
  // The top level therefore tells whether the slice has any path.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slice_free
    assign slice_free[s]  = !(|staying_t[8*s +: 8]);
    assign slice_reach[s] = reach_q[8*(LEVELS-1) + s];
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_push
    logic [7*SLOTS-1:0]     rank;
    logic [SLOTS*SLOTS-1:0] ahead;
    logic [SLOTS-1:0]       offer;

    assign chan_blocked[c]  = |(staying[8*c +: 8] & soon_q[8*c +: 8]);
    assign chan_held[c]     = |staying[8*c +: 8];
    assign partner_moves[c] = |(match_q[8*c +: 8] & slice_reach);

    // Bit 8*j + i of ahead is set when slice i outranks slice j. The ranks
    // come from flops only.
    for (genvar s = 0; s < SLOTS; s++) begin : g_rank
      assign rank[7*s +: 7] = {late_q[s], heavy_q[8*c + s], weight_q[2*(8*c + s) +: 2], ~(3'(s) - turn_q[3*c +: 3])};
    end
    for (genvar j = 0; j < SLOTS; j++) begin : g_ahead
      for (genvar i = 0; i < SLOTS; i++) begin : g_other
        assign ahead[8*j + i] = rank[7*i +: 7] > rank[7*j +: 7];
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slice
      assign propose[8*c + s]  = hop_t_q[8*s + c] && slice_free[s] && eligible[8*c + s];
      assign allowed[8*c + s]  = !chan_held[c] || (!chan_blocked[c] && (late_q[s] ? !kept[c] : partner_moves[c]));
      assign offer[s]          = propose[8*c + s] && allowed[8*c + s];
      assign accept[8*c + s]   = offer[s] && !(|(offer & ahead[8*s +: 8]));
      assign accept_t[8*s + c] = accept[8*c + s];
    end

    // The ranks of a channel differ in their turn field, so one offer is
    // always accepted when there is any.
    assign formed[c]      = |offer;
    assign late_formed[c] = |(accept[8*c +: 8] & late_q);
  end

  // A pair that stops being eligible is dropped in that cycle.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_match
    for (genvar s = 0; s < SLOTS; s++) begin : g_slice
      localparam int P = 8*c + s;

      assign match_next[P] = accept[P] || (staying[P] && !formed[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      match_q        <= '0;
      reach_q        <= '0;
      chan_reach_t_q <= '0;
      hop_t_q        <= '0;
    end else begin
      match_q        <= match_next;
      reach_q        <= reach_next;
      chan_reach_t_q <= chan_reach_t;
      hop_t_q        <= hop_next_t;
    end
  end

  // --------------------------------------------------------------------------
  // Grant outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flash_rsp_grant       <= '0;
      flash_rsp_grant_slice <= '0;
      flash_rsp_grant_win   <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        flash_rsp_grant[c]              <= |live[8*c +: 8];
        flash_rsp_grant_slice[3*c +: 3] <= encode(live[8*c +: 8]);
        flash_rsp_grant_win[c]          <= |(live[8*c +: 8] & pick_win[8*c +: 8]);
      end
    end
  end

endmodule
