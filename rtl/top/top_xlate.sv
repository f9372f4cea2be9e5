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

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Offset select
  // --------------------------------------------------------------------------

  logic        take;
  logic        first_page;
  logic [3:0]  namespace_id;
  logic [31:0] ns_value;

  logic        s1_valid_q;
  logic [11:0] s1_tag_q;
  logic [19:0] s1_page_q;
  logic [31:0] s1_offset_q;
  logic [2:0]  s1_die_bits_q;

  assign take         = req_valid && req_ready;
  assign first_page   = req_data[36];
  assign namespace_id = req_data[35:32];
  assign ns_value     = ns_offset[32*namespace_id +: 32];

  // The offset and die bits load only with the first page of a command, so
  // the later pages reuse the values sampled for it.
  always_ff @(posedge clk) begin
    if (take) begin
      s1_tag_q  <= req_data[11:0];
      s1_page_q <= req_data[31:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid_q    <= 1'b0;
      s1_offset_q   <= '0;
      s1_die_bits_q <= 3'd0;
    end else begin
      s1_valid_q <= take;
      if (take && first_page) begin
        s1_offset_q   <= ns_value;
        s1_die_bits_q <= die_bits;
      end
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
  assign flash_page  = quotient >> s1_die_bits_q;
  assign word        = {3'b000, flash_page, die, s1_tag_q};
  assign chan_onehot = 8'(1) << sum[2:0];

  // --------------------------------------------------------------------------
  // Offer queue
  // --------------------------------------------------------------------------

  // Entry 0 is the offer to the channels. Each entry carries its channel one
  // hot, all zero when empty, so offer_valid comes straight from a flop.
  logic [47:0] queue_word_q [DEPTH];
  logic [7:0]  queue_chan_q [DEPTH];
  logic [2:0]  count_q;
  logic        push;
  logic        pop;
  logic [2:0]  slot;
  logic [2:0]  count_next;
  logic [2:0]  in_flight_bound;

  always_comb begin
    push            = s1_valid_q;
    pop             = |(offer_valid & offer_ready);
    slot            = count_q - 3'(pop);
    count_next      = count_q + 3'(push) - 3'(pop);
    in_flight_bound = count_q + 3'(s1_valid_q) + 3'(take);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_q <= 3'd0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_word_q[i] <= '0;
        queue_chan_q[i] <= 8'd0;
      end
    end else begin
      count_q <= count_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && slot == 3'(i)) begin
          queue_word_q[i] <= word;
          queue_chan_q[i] <= chan_onehot;
        end else if (pop && i < DEPTH - 1) begin
          queue_word_q[i] <= queue_word_q[i+1];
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

  // Ready is a flop, and its bound leaves out this cycle's pop to keep the
  // channel's acceptance off the path. Four entries still take one request
  // a cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_ready     <= 1'b0;
      req_ack_valid <= 1'b0;
      req_ack_id    <= 6'd0;
      req_ack_chan  <= 3'd0;
    end else begin
      req_ready     <= (in_flight_bound < 3'(DEPTH));
      req_ack_valid <= s1_valid_q;
      if (s1_valid_q) begin
        req_ack_id   <= s1_tag_q[5:0];
        req_ack_chan <= sum[2:0];
      end
    end
  end

endmodule
