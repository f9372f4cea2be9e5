// ============================================================================
// top_chan.sv  Flash channel request arbiter, credits and flush
// ============================================================================

module top_chan #(
  parameter int NUM_SLICES = 8
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,

  input  logic [NUM_SLICES-1:0]      offer_valid,
  input  logic [NUM_SLICES-1:0]      offer_next,
  output logic [NUM_SLICES-1:0]      offer_ready,
  input  logic [48*NUM_SLICES-1:0]   offer_data,

  output logic                       flash_req_valid,
  output logic [47:0]                flash_req_data,
  input  logic                       flash_req_credit,
  output logic                       flash_flush,
  output logic                       flush_next,
  input  logic                       flash_flush_done,

  output logic                       flushed,
  output logic                       sent_valid,
  output logic [2:0]                 sent_slice,
  output logic                       sent_win
);

  logic                  flushing_q;
  logic                  flush_done_q;
  logic                  credit_in_q;
  logic [5:0]            credit_q;
  logic [5:0]            credit_next;
  logic                  can_send_next;
  logic [NUM_SLICES-1:0] above_q;

  // --------------------------------------------------------------------------
  // Round robin over the translators
  // --------------------------------------------------------------------------

  // The grant for the next cycle is registered in offer_ready, so neither
  // side of the handshake waits on the other's logic. A grant is given only
  // with a credit set aside for it.
  //
  // A slice may also be granted on its next entry, when its head leaves now
  // or is offered to another channel. Standing offers go first, and a guess
  // that misses costs only an idle grant.
  logic [NUM_SLICES-1:0] take;
  logic [NUM_SLICES-1:0] certain;
  logic [NUM_SLICES-1:0] guess;
  logic [NUM_SLICES-1:0] candidates;
  logic [NUM_SLICES-1:0] upper;
  logic [NUM_SLICES-1:0] pool;
  logic [NUM_SLICES-1:0] pick;
  logic [NUM_SLICES-1:0] above_next;
  logic                  send;
  logic [47:0]           offer_word;

  // Reset asserts before the flops clear, so an offer is not taken in
  // reset. The word register then stays zero with flash_req_valid low.
  always_comb begin
    take = offer_valid & offer_ready & {NUM_SLICES{rst_sync_n}};
    send = |take;

    offer_word = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      offer_word = offer_word | (offer_data[48*s +: 48] & {48{take[s]}});
    end

    certain    = (offer_valid & ~take) | (offer_next & take);
    guess      = offer_next & ~offer_valid;
    candidates = (|certain) ? certain : guess;
    upper      = candidates & above_q;
    pool       = (|upper) ? upper : candidates;
    pick       = pool & (~pool + NUM_SLICES'(1));

    above_next = '0;
    for (int s = 1; s < NUM_SLICES; s++) begin
      above_next[s] = above_next[s-1] | pick[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      offer_ready <= '0;
      above_q     <= '0;
    end else begin
      offer_ready <= can_send_next ? pick : '0;
      if (can_send_next && |pick) begin
        above_q <= above_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request port
  // --------------------------------------------------------------------------

  // The word is zero in cycles without a request, so it needs no enable.
  // It is held inverted, because the kit's flip-flop has only an inverted
  // output and the inversion then folds into the select gates.
  logic [47:0] req_data_n_q;

  always_ff @(posedge clk) begin
    req_data_n_q <= ~offer_word;
  end

  assign flash_req_data = ~req_data_n_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flash_req_valid <= 1'b0;
    end else begin
      flash_req_valid <= send;
    end
  end

  assign sent_valid = flash_req_valid;
  assign sent_slice = flash_req_data[11:9];
  assign sent_win   = flash_req_data[8];

  // --------------------------------------------------------------------------
  // Credits and flush
  // --------------------------------------------------------------------------

  // Credits stop at 63, the most the interface allows. A grant is given only
  // when the count after this cycle's request is not zero, which also keeps
  // grants out of the flush.
  always_comb begin
    if (flushing_q) begin
      credit_next = 6'd0;
    end else begin
      credit_next = credit_q + 6'(credit_in_q && (credit_q != 6'd63 || send)) - 6'(send);
    end
    can_send_next = (credit_next != 6'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flushing_q   <= 1'b1;
      flush_done_q <= 1'b0;
      credit_in_q  <= 1'b0;
      credit_q     <= 6'd0;
    end else begin
      flush_done_q <= flash_flush_done;
      credit_in_q  <= flash_req_credit;
      credit_q     <= credit_next;
      if (flushing_q && flush_done_q) begin
        flushing_q <= 1'b0;
      end
    end
  end

  assign flash_flush = flushing_q;
  assign flush_next  = !rst_sync_n || (flushing_q && !flush_done_q);
  assign flushed     = !flushing_q;

endmodule
