// ============================================================================
// chan_tb.sv  Flash channel arbiter unit testbench
// ============================================================================

`timescale 1ns/1ps

module chan_tb;

  logic         clk = 1'b0;
  logic         rst_sync_n;
  logic [7:0]   offer_valid;
  logic [7:0]   offer_next;
  logic [7:0]   offer_ready;
  logic [383:0] offer_data;
  logic         req_valid;
  logic [47:0]  req_data;
  logic         req_credit;
  logic         flush;
  logic         flush_done;
  logic         flushed;
  logic         sent_valid;
  logic [2:0]   sent_slice;
  logic         sent_win;

  always #0.5 clk = ~clk;

  top_chan #(
    .NUM_SLICES (8)
  ) dut (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .offer_valid      (offer_valid),
    .offer_next       (offer_next),
    .offer_ready      (offer_ready),
    .offer_data       (offer_data),
    .flash_req_valid  (req_valid),
    .flash_req_data   (req_data),
    .flash_req_credit (req_credit),
    .flash_flush      (flush),
    .flash_flush_done (flush_done),
    .flushed          (flushed),
    .sent_valid       (sent_valid),
    .sent_slice       (sent_slice),
    .sent_win         (sent_win)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // Offer words carry the slice in [11:9] and a sequence number in [47:16].
  int   next_seq [8];
  int   expect_seq [8];
  int   accepted_total;
  int   sent_total;
  int   credits;
  int   errors;
  int   since_accept [8];
  int   worst_wait;
  bit   traffic [8];
  bit   elsewhere [8];
  bit   full_load;
  logic [7:0] handshake;
  int   return_delay [$];

  function automatic logic [47:0] offer_word(input int s, input int seq);
    return {32'(seq), 4'h0, 3'(s), 9'(s * 37 + seq)};
  endfunction

  always @(negedge clk) begin
    handshake = offer_valid & offer_ready;
    if (rst_sync_n) begin
      if (sent_valid !== req_valid || (req_valid && (sent_slice !== req_data[11:9] || sent_win !== req_data[8]))) begin
        $display("BENCH FAIL sent report differs from the request port at %0t", $time);
        errors++;
      end
      if (flush && (req_valid || offer_ready != 8'd0)) begin
        $display("BENCH FAIL request or acceptance during flush at %0t", $time);
        errors++;
      end
      if (flushed === flush) begin
        $display("BENCH FAIL flushed status wrong at %0t", $time);
        errors++;
      end
      for (int s = 0; s < 8; s++) begin
        if (handshake[s]) begin
          accepted_total++;
          if (since_accept[s] > worst_wait) begin
            worst_wait = since_accept[s];
          end
          since_accept[s] = 0;
        end else if (offer_valid[s] && handshake != 8'd0) begin
          since_accept[s]++;
        end
      end
      if ($countones(handshake) > 1) begin
        $display("BENCH FAIL two offers taken in one cycle at %0t", $time);
        errors++;
      end
      if (req_valid) begin
        int s;
        s = int'(req_data[11:9]);
        sent_total++;
        credits--;
        if (credits < 0) begin
          $display("BENCH FAIL request without a credit at %0t", $time);
          errors++;
        end
        if (req_data !== offer_word(s, expect_seq[s])) begin
          $display("BENCH FAIL slice %0d: word %h, expected sequence %0d", s, req_data, expect_seq[s]);
          errors++;
        end
        expect_seq[s]++;
        return_delay.push_back($urandom_range(1, 30));
      end
    end
  end

  // Offers follow the valid/ready rule: a word stays until it is taken.
  // Each lane models a translator queue. Its head is offered here or to
  // another channel (elsewhere), and offer_next shows that the entry behind
  // the head is for this channel. A head elsewhere leaves at random.
  task automatic drive_offers();
    for (int s = 0; s < 8; s++) begin
      if (handshake[s]) begin
        next_seq[s]++;
        offer_valid[s] = offer_next[s];
        offer_next[s]  = 1'b0;
      end else if (elsewhere[s] && (full_load || $urandom_range(0, 2) == 0)) begin
        elsewhere[s]   = 1'b0;
        offer_valid[s] = offer_next[s];
        offer_next[s]  = 1'b0;
      end
      if (traffic[s] && !offer_valid[s] && !elsewhere[s]) begin
        case (full_load ? 1 : $urandom_range(0, 3))
          0       : ;
          1       : offer_valid[s] = 1'b1;
          default : elsewhere[s] = 1'b1;
        endcase
      end
      if (traffic[s] && (offer_valid[s] || elsewhere[s]) && !offer_next[s] && (full_load || $urandom_range(0, 1) == 0)) begin
        offer_next[s] = 1'b1;
      end
      offer_data[48*s +: 48] = offer_word(s, next_seq[s]);
    end
  endtask

  // The back end returns one credit per request after a random delay.
  task automatic drive_credits(input bit returning);
    req_credit = 1'b0;
    if (returning) begin
      for (int i = 0; i < return_delay.size(); i++) begin
        return_delay[i]--;
      end
      if (return_delay.size() > 0 && return_delay[0] <= 0) begin
        void'(return_delay.pop_front());
        req_credit = 1'b1;
        credits++;
      end
    end
  endtask

  task automatic step(input bit returning);
    @(posedge clk);
    #0.1;
    drive_offers();
    drive_credits(returning);
  endtask

  task automatic give_credits(input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
      drive_offers();
      req_credit = 1'b1;
      credits++;
    end
    step(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int cycles;
    errors         = 0;
    accepted_total = 0;
    sent_total     = 0;
    credits        = 0;
    worst_wait     = 0;
    rst_sync_n     = 1'b0;
    offer_valid    = '0;
    offer_next     = '0;
    offer_data     = '0;
    req_credit     = 1'b0;
    flush_done     = 1'b0;
    handshake      = '0;
    full_load      = 1'b0;
    for (int s = 0; s < 8; s++) begin
      next_seq[s]     = 0;
      expect_seq[s]   = 0;
      since_accept[s] = 0;
      traffic[s]      = 1'b0;
      elsewhere[s]    = 1'b0;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst_sync_n = 1'b1;

    // Flush: offers wait, credits before flush_done are ignored.
    repeat (5) step(1'b0);
    if (!flush) begin
      $display("BENCH FAIL flash_flush low before flush_done");
      errors++;
    end
    req_credit = 1'b1;
    step(1'b0);
    req_credit = 1'b1;
    flush_done = 1'b1;
    step(1'b0);
    req_credit = 1'b0;
    cycles = 0;
    while (flush && cycles < 8) begin
      step(1'b0);
      cycles++;
    end
    flush_done = 1'b0;
    if (flush) begin
      $display("BENCH FAIL flash_flush still high after flush_done");
      errors++;
    end
    repeat (10) step(1'b0);
    if (sent_total != 0) begin
      $display("BENCH FAIL %0d requests sent without credits", sent_total);
      errors++;
    end

    // Credits saturate at 63.
    give_credits(70);
    credits = 63;
    for (int s = 0; s < 8; s++) begin
      traffic[s] = 1'b1;
    end
    repeat (200) step(1'b0);
    if (sent_total != 63) begin
      $display("BENCH FAIL %0d requests on 63 credits", sent_total);
      errors++;
    end
    return_delay.delete();

    // Sustained traffic with credits coming back.
    give_credits(6);
    repeat (4000) step(1'b1);

    // Every lane offers in every cycle, and 63 credits cover the return
    // delay, so one request must leave in every cycle.
    full_load = 1'b1;
    repeat (100) step(1'b1);
    give_credits(63 - credits);
    repeat (40) step(1'b1);
    begin
      int sent_before;
      sent_before = sent_total;
      repeat (400) step(1'b1);
      $display("chan: %0d requests in 400 cycles at full load", sent_total - sent_before);
      if (sent_total - sent_before < 400) begin
        $display("BENCH FAIL full load gave %0d requests in 400 cycles", sent_total - sent_before);
        errors++;
      end
    end
    full_load = 1'b0;

    // Latency of a lone offer with a credit in hand.
    for (int s = 0; s < 8; s++) begin
      traffic[s] = 1'b0;
    end
    repeat (80) step(1'b1);
    if (credits == 0) begin
      give_credits(1);
    end
    @(posedge clk);
    #0.1;
    req_credit            = 1'b0;
    offer_valid[5]        = 1'b1;
    offer_data[240 +: 48] = offer_word(5, next_seq[5]);
    @(negedge clk);
    if (offer_ready[5]) begin
      $display("BENCH FAIL grant before the offer was seen");
      errors++;
    end
    step(1'b1);
    @(negedge clk);
    if (!offer_ready[5]) begin
      $display("BENCH FAIL lone offer not taken in the cycle after it appeared");
      errors++;
    end
    step(1'b1);
    @(negedge clk);
    if (!req_valid || req_data[11:9] != 3'd5) begin
      $display("BENCH FAIL lone offer not at the port in the cycle after it was taken");
      errors++;
    end
    repeat (40) step(1'b1);

    // Reset in mid-traffic brings the flush back.
    for (int s = 0; s < 8; s++) begin
      traffic[s] = 1'b1;
    end
    repeat (20) step(1'b1);
    rst_sync_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_sync_n = 1'b1;
    @(negedge clk);
    if (!flush || req_valid) begin
      $display("BENCH FAIL no flush after reset");
      errors++;
    end

    $display("chan: %0d offers taken, %0d requests sent, longest wait %0d other grants",
             accepted_total, sent_total, worst_wait);
    if (accepted_total < 1000 || worst_wait > 7) begin
      $display("BENCH FAIL throughput or fairness");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
