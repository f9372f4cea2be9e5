// ============================================================================
// top_chan.sv  Flash channel request arbiter, credits and flush
// ============================================================================

module top_chan #(
  parameter int NUM_SLICES = 8
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,

  input  logic [NUM_SLICES-1:0]      offer_valid,
  output logic [NUM_SLICES-1:0]      offer_ready,
  input  logic [48*NUM_SLICES-1:0]   offer_data,

  output logic                       flash_req_valid,
  output logic [47:0]                flash_req_data,
  input  logic                       flash_req_credit,
  output logic                       flash_flush,
  input  logic                       flash_flush_done,

  output logic                       flushed,
  output logic                       sent_valid,
  output logic [2:0]                 sent_slice
);

  localparam int DEPTH = 4;

  logic                  flushing_q;
  logic                  flush_done_q;
  logic                  credit_in_q;
  logic [5:0]            credit_q;
  logic [2:0]            count_q;
  logic [47:0]           queue_q [DEPTH];
  logic [NUM_SLICES-1:0] above_q;

  // --------------------------------------------------------------------------
  // Round robin over the translators
  // --------------------------------------------------------------------------

  logic [NUM_SLICES-1:0] upper;
  logic [NUM_SLICES-1:0] pool;
  logic [NUM_SLICES-1:0] pick;
  logic [NUM_SLICES-1:0] above_next;
  logic                  accept_ok;
  logic                  accepted;
  logic [47:0]           offer_word;

  always_comb begin
    upper = offer_valid & above_q;
    pool  = (|upper) ? upper : offer_valid;
    pick  = pool & (~pool + NUM_SLICES'(1));

    accept_ok   = !flushing_q && (count_q != 3'(DEPTH));
    offer_ready = accept_ok ? pick : '0;
    accepted    = |offer_ready;

    offer_word = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      offer_word = offer_word | (offer_data[48*s +: 48] & {48{offer_ready[s]}});
    end

    above_next = '0;
    for (int s = 1; s < NUM_SLICES; s++) begin
      above_next[s] = above_next[s-1] | pick[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Request queue and send
  // --------------------------------------------------------------------------

  logic       send;
  logic [2:0] slot;

  always_comb begin
    send = !flushing_q && (credit_q != 6'd0) && (count_q != 3'd0);
    slot = count_q - 3'(send);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accepted && slot == 3'(i)) begin
        queue_q[i] <= offer_word;
      end else if (send && i < DEPTH - 1) begin
        queue_q[i] <= queue_q[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_q         <= 3'd0;
      above_q         <= '0;
      flash_req_valid <= 1'b0;
      flash_req_data  <= '0;
    end else begin
      if (flushing_q) begin
        count_q <= 3'd0;
      end else begin
        count_q <= count_q + 3'(accepted) - 3'(send);
      end
      if (accepted) begin
        above_q <= above_next;
      end
      flash_req_valid <= send;
      if (send) begin
        flash_req_data <= queue_q[0];
      end
    end
  end

  assign sent_valid = flash_req_valid;
  assign sent_slice = flash_req_data[11:9];

  // --------------------------------------------------------------------------
  // Credits and flush
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flushing_q   <= 1'b1;
      flush_done_q <= 1'b0;
      credit_in_q  <= 1'b0;
      credit_q     <= 6'd0;
    end else begin
      flush_done_q <= flash_flush_done;
      credit_in_q  <= flash_req_credit;
      if (flushing_q && flush_done_q) begin
        flushing_q <= 1'b0;
      end
      // Credits stop at 63, the most the interface allows.
      if (flushing_q) begin
        credit_q <= 6'd0;
      end else begin
        credit_q <= credit_q + 6'(credit_in_q && (credit_q != 6'd63 || send)) - 6'(send);
      end
    end
  end

  assign flash_flush = flushing_q;
  assign flushed     = !flushing_q;

endmodule
