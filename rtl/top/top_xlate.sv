// ============================================================================
// top_xlate.sv  Page request translation by namespace striping
// ============================================================================

module top_xlate (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic         req_valid,
  input  logic [38:0]  req_data,
  output logic         req_credit,

  input  logic [511:0] ns_offset,
  input  logic [2:0]   die_bits,

  output logic         req_ack_valid,
  output logic [5:0]   req_ack_id,
  output logic [2:0]   req_ack_chan,

  output logic         first_valid,
  output logic         first_win,
  output logic [1:0]   first_pages,

  output logic [7:0]   offer_valid,
  output logic [7:0]   offer_next,
  input  logic [7:0]   offer_ready,
  output logic [47:0]  offer_data
);

  localparam int DEPTH      = 2;
  localparam int LINK_DEPTH = 6;

  // --------------------------------------------------------------------------
  // Request link
  // --------------------------------------------------------------------------

  // The slice holds six credits, one for each entry, and sends only with
  // one in hand, so a request always finds an entry free. Each entry taken
  // returns its credit through one flop. The entries carry no reset,
  // because link_count_q qualifies them.
  logic [38:0] link_data_q [LINK_DEPTH];
  logic [2:0]  link_count_q;
  logic [2:0]  link_slot;
  logic        link_valid;
  logic [38:0] link_data;
  logic        stage_ready_q;
  logic        take;

  assign link_valid = link_count_q != 3'd0;
  assign link_data  = link_data_q[0];
  assign take       = link_valid && stage_ready_q;
  assign link_slot  = link_count_q - 3'(take);

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (req_valid && link_slot == 3'(i)) begin
        link_data_q[i] <= req_data;
      end else if (take && i < LINK_DEPTH - 1) begin
        link_data_q[i] <= link_data_q[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      link_count_q <= 3'd0;
      req_credit   <= 1'b0;
    end else begin
      link_count_q <= link_count_q + 3'(req_valid) - 3'(take);
      req_credit   <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Offset select
  // --------------------------------------------------------------------------

  logic        first_page;
  logic [3:0]  namespace_id;
  logic [31:0] ns_value;

  logic        s1_valid_q;
  logic        s1_new_q;
  logic [11:0] s1_tag_q;
  logic [31:0] s1_sum_q;
  logic [31:0] s1_offset_q;
  logic [2:0]  s1_die_bits_q;
  logic [2:0]  s1_chan_q;
  logic [2:0]  offset_low;

  assign first_page   = link_data[36];
  assign namespace_id = link_data[35:32];

  // One-hot select, which maps to fewer gates than a mux tree
  logic [15:0] namespace_onehot;

  always_comb begin
    namespace_onehot = 16'(1) << namespace_id;
    ns_value         = '0;
    for (int n = 0; n < 16; n++) begin
      ns_value = ns_value | (ns_offset[32*n +: 32] & {32{namespace_onehot[n]}});
    end
  end

  // A transfer always finds the stage free, because ready is set only when
  // the stage will be empty or will push. The offset and die bits load only
  // with the first page of a command, so the later pages reuse the values
  // sampled for it. These registers carry no reset, because a slice's first
  // request after reset is always the first page of a command and
  // s1_valid_q qualifies the rest.
  //
  // The sum is formed here, beside the slice's link, and the queue in the
  // west band receives it from a flop. Added after the crossing, it missed
  // setup by 138.7 ps (run T9). The channel is the sum's low three bits,
  // kept apart so that the offer's one-hot channel comes from a short path.
  logic [31:0] offset_now;

  assign offset_now = first_page ? ns_value : s1_offset_q;
  assign offset_low = offset_now[2:0];

  always_ff @(posedge clk) begin
    if (take) begin
      s1_tag_q  <= link_data[11:0];
      s1_sum_q  <= offset_now + {12'd0, link_data[31:12]};
      s1_chan_q <= offset_low + link_data[14:12];
    end
    if (take && first_page) begin
      s1_offset_q   <= ns_value;
      s1_die_bits_q <= die_bits;
      first_win     <= link_data[8];
      first_pages   <= link_data[38:37];
    end
  end

  // The first page of a command tells the scheduler how many beats its
  // window awaits.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= take && first_page;
    end
  end

  logic [7:0] chan_onehot;

  assign chan_onehot = 8'(1) << s1_chan_q;

  // --------------------------------------------------------------------------
  // Offer queue
  // --------------------------------------------------------------------------

  // Entry 0 is the offer to the channels. Each entry carries its channel one
  // hot, all zero when empty, so offer_valid comes straight from a flop. The
  // translation stage waits while the queue is full and nothing leaves.
  //
  // An entry holds the quotient and die bits, and the die and flash page are
  // formed at the head, which keeps the add and the shift in separate cycles.
  logic [28:0] queue_quotient_q [DEPTH];
  logic [2:0]  queue_die_bits_q [DEPTH];
  logic [11:0] queue_tag_q      [DEPTH];
  logic [7:0]  queue_chan_q     [DEPTH];
  logic [1:0]  count_q;
  logic        push;
  logic        pop;
  logic [1:0]  slot;
  logic [1:0]  count_next;
  logic        s1_valid_next;

  always_comb begin
    pop           = |(offer_valid & offer_ready);
    push          = s1_valid_q && (count_q != 2'(DEPTH) || pop);
    slot          = count_q - 2'(pop);
    count_next    = count_q + 2'(push) - 2'(pop);
    s1_valid_next = take || (s1_valid_q && !push);
  end

  // The entries carry no reset, since an empty entry has no channel bit set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && slot == 2'(i)) begin
        queue_quotient_q[i] <= s1_sum_q[31:3];
        queue_die_bits_q[i] <= s1_die_bits_q;
        queue_tag_q[i]      <= s1_tag_q;
      end else if (pop && i < DEPTH - 1) begin
        queue_quotient_q[i] <= queue_quotient_q[i+1];
        queue_die_bits_q[i] <= queue_die_bits_q[i+1];
        queue_tag_q[i]      <= queue_tag_q[i+1];
      end
    end
  end

  // The next offer is entry 1, or the request in translation while the queue
  // holds at most the head. It is registered from the next state, like the
  // offer itself, so that the channels see only flops.
  logic [7:0] queue_chan_next [DEPTH];
  logic [7:0] chan_onehot_next;
  logic [7:0] offer_next_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && slot == 2'(i)) begin
        queue_chan_next[i] = chan_onehot;
      end else if (pop && i < DEPTH - 1) begin
        queue_chan_next[i] = queue_chan_q[i+1];
      end else if (pop) begin
        queue_chan_next[i] = 8'd0;
      end else begin
        queue_chan_next[i] = queue_chan_q[i];
      end
    end

    chan_onehot_next = take ? 8'(1) << 3'(offset_low + link_data[14:12]) : chan_onehot;
    offer_next_next  = queue_chan_next[1] | ((s1_valid_next && count_next <= 2'd1) ? chan_onehot_next : 8'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_q    <= 2'd0;
      s1_valid_q <= 1'b0;
      s1_new_q   <= 1'b0;
      offer_next <= 8'd0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_chan_q[i] <= 8'd0;
      end
    end else begin
      count_q    <= count_next;
      s1_valid_q <= s1_valid_next;
      s1_new_q   <= take;
      offer_next <= offer_next_next;
      for (int i = 0; i < DEPTH; i++) begin
        queue_chan_q[i] <= queue_chan_next[i];
      end
    end
  end

  assign offer_valid = queue_chan_q[0];

  // --------------------------------------------------------------------------
  // Die and flash page of the head
  // --------------------------------------------------------------------------

  logic [28:0] head_quotient;
  logic [2:0]  head_die_bits;
  logic [3:0]  die_mask;
  logic [3:0]  die;
  logic [28:0] flash_page;

  assign head_quotient = queue_quotient_q[0];
  assign head_die_bits = queue_die_bits_q[0];
  assign die_mask      = (head_die_bits >= 3'd4) ? 4'hF : (4'(1) << head_die_bits) - 4'd1;
  assign die           = head_quotient[3:0] & die_mask;

  // DIE_BITS refuses values above four, so the shift has five cases.
  always_comb begin
    case (head_die_bits)
      3'd0    : flash_page = head_quotient;
      3'd1    : flash_page = head_quotient >> 1;
      3'd2    : flash_page = head_quotient >> 2;
      3'd3    : flash_page = head_quotient >> 3;
      default : flash_page = head_quotient >> 4;
    endcase
  end

  assign offer_data = {3'b000, flash_page, die, queue_tag_q[0]};

  // --------------------------------------------------------------------------
  // Stage ready and answer to the slice
  // --------------------------------------------------------------------------

  // The stage's ready is a flop. It is set when the next cycle will find the
  // translation stage empty or the queue with room, so one request a cycle
  // flows while the offers are taken. The answer leaves two cycles after the
  // link entry is taken, whether or not the translation stage then waits.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_ready_q <= 1'b0;
      req_ack_valid <= 1'b0;
      req_ack_id    <= 6'd0;
      req_ack_chan  <= 3'd0;
    end else begin
      stage_ready_q <= !s1_valid_next || (count_next != 2'(DEPTH));
      req_ack_valid <= s1_new_q;
      if (s1_new_q) begin
        req_ack_id   <= s1_tag_q[5:0];
        req_ack_chan <= s1_chan_q;
      end
    end
  end

endmodule
