// ============================================================================
// top_xlate.sv  Page request translation by namespace striping
// ============================================================================

module top_xlate (
  input  logic         clk,
  input  logic         rst_sync_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [36:0]  req_data,

  input  logic [511:0] ns_offset,
  input  logic [2:0]   die_bits,

  output logic         req_ack_valid,
  output logic [5:0]   req_ack_id,
  output logic [2:0]   req_ack_chan,

  output logic [7:0]   offer_valid,
  input  logic [7:0]   offer_ready,
  output logic [47:0]  offer_data
);

  localparam int DEPTH = 2;

  // --------------------------------------------------------------------------
  // Offset select
  // --------------------------------------------------------------------------

  logic        take;
  logic        first_page;
  logic [3:0]  namespace_id;
  logic [31:0] ns_value;

  logic        s1_valid_q;
  logic        s1_new_q;
  logic        s1_free;
  logic [11:0] s1_tag_q;
  logic [19:0] s1_page_q;
  logic [31:0] s1_offset_q;
  logic [2:0]  s1_die_bits_q;

  assign take         = req_valid && req_ready;
  assign first_page   = req_data[36];
  assign namespace_id = req_data[35:32];

  // One-hot select, which maps to fewer gates than a mux tree
  logic [15:0] namespace_onehot;

  always_comb begin
    namespace_onehot = 16'(1) << namespace_id;
    ns_value         = '0;
    for (int n = 0; n < 16; n++) begin
      ns_value = ns_value | (ns_offset[32*n +: 32] & {32{namespace_onehot[n]}});
    end
  end

  // The offset and die bits load only with the first page of a command, so
  // the later pages reuse the values sampled for it. These registers carry
  // no reset, because a slice's first request after reset is always the
  // first page of a command and s1_valid_q qualifies the rest.
  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_tag_q  <= req_data[11:0];
      s1_page_q <= req_data[31:12];
    end
    if (take && first_page) begin
      s1_offset_q   <= ns_value;
      s1_die_bits_q <= die_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Sum, die and flash page
  // --------------------------------------------------------------------------

  logic [31:0] sum;
  logic [28:0] quotient;
  logic [3:0]  die_mask;
  logic [3:0]  die;
  logic [28:0] flash_page;
  logic [47:0] word;
  logic [7:0]  chan_onehot;

  assign sum         = s1_offset_q + {12'd0, s1_page_q};
  assign quotient    = sum[31:3];
  assign die_mask    = (s1_die_bits_q >= 3'd4) ? 4'hF : (4'(1) << s1_die_bits_q) - 4'd1;
  assign die         = quotient[3:0] & die_mask;

  // DIE_BITS refuses values above four, so the shift has five cases.
  always_comb begin
    case (s1_die_bits_q)
      3'd0    : flash_page = quotient;
      3'd1    : flash_page = quotient >> 1;
      3'd2    : flash_page = quotient >> 2;
      3'd3    : flash_page = quotient >> 3;
      default : flash_page = quotient >> 4;
    endcase
  end

  assign word        = {3'b000, flash_page, die, s1_tag_q};
  assign chan_onehot = 8'(1) << sum[2:0];

  // --------------------------------------------------------------------------
  // Offer queue
  // --------------------------------------------------------------------------

  // Entry 0 is the offer to the channels. Each entry carries its channel one
  // hot, all zero when empty, so offer_valid comes straight from a flop. The
  // translation stage waits while the queue is full and nothing leaves.
  logic [47:0] queue_word_q [DEPTH];
  logic [7:0]  queue_chan_q [DEPTH];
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
    s1_free       = !s1_valid_q || push;
    s1_valid_next = take || (s1_valid_q && !push);
  end

  // The words carry no reset, since an empty entry has no channel bit set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && slot == 2'(i)) begin
        queue_word_q[i] <= word;
      end else if (pop && i < DEPTH - 1) begin
        queue_word_q[i] <= queue_word_q[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_q    <= 2'd0;
      s1_valid_q <= 1'b0;
      s1_new_q   <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_chan_q[i] <= 8'd0;
      end
    end else begin
      count_q    <= count_next;
      s1_valid_q <= s1_valid_next;
      s1_new_q   <= take;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && slot == 2'(i)) begin
          queue_chan_q[i] <= chan_onehot;
        end else if (pop && i < DEPTH - 1) begin
          queue_chan_q[i] <= queue_chan_q[i+1];
        end else if (pop) begin
          queue_chan_q[i] <= 8'd0;
        end
      end
    end
  end

  assign offer_valid = queue_chan_q[0];
  assign offer_data  = queue_word_q[0];

  // --------------------------------------------------------------------------
  // Ready and answer to the slice
  // --------------------------------------------------------------------------

  // Ready is a flop. It is set when the next cycle will find the translation
  // stage empty or the queue with room, so one request a cycle flows while
  // the offers are taken. The answer leaves two cycles after the request,
  // whether or not the translation stage then waits.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_ready     <= 1'b0;
      req_ack_valid <= 1'b0;
      req_ack_id    <= 6'd0;
      req_ack_chan  <= 3'd0;
    end else begin
      req_ready     <= !s1_valid_next || (count_next != 2'(DEPTH));
      req_ack_valid <= s1_new_q;
      if (s1_new_q) begin
        req_ack_id   <= s1_tag_q[5:0];
        req_ack_chan <= sum[2:0];
      end
    end
  end

endmodule
