// ============================================================================
// xlate_tb.sv  Request translator unit testbench
// ============================================================================

`timescale 1ns/1ps

module xlate_tb;

  localparam int REQUESTS = 3000;
  localparam int CREDITS  = 6;
  // A credit at the translator's port is in the slice's hand four cycles
  // later: channel stage, slice credit register, request register and the
  // channel stage again.
  localparam int CREDIT_LOOP = 4;

  logic         clk = 1'b0;
  logic         rst_sync_n;
  logic         req_valid;
  logic         req_credit;
  logic [38:0]  req_data;
  logic [511:0] ns_offset;
  logic [2:0]   die_bits;
  logic         ack_valid;
  logic [5:0]   ack_id;
  logic [2:0]   ack_chan;
  logic         first_valid;
  logic         first_win;
  logic [1:0]   first_pages;
  logic [7:0]   offer_valid;
  logic [7:0]   offer_next;
  logic [7:0]   offer_ready;
  logic [47:0]  offer_data;
  logic [7:0]   flash_valid;
  logic [383:0] flash_data;
  logic [7:0]   flash_credit;
  logic [7:0]   flash_flush;
  logic [7:0]   flash_flush_done;

  always #0.5 clk = ~clk;

  top_xlate dut (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .ns_offset     (ns_offset),
    .die_bits      (die_bits),
    .req_ack_valid (ack_valid),
    .req_ack_id    (ack_id),
    .req_ack_chan  (ack_chan),
    .first_valid   (first_valid),
    .first_win     (first_win),
    .first_pages   (first_pages),
    .offer_valid   (offer_valid),
    .offer_next    (offer_next),
    .offer_ready   (offer_ready),
    .offer_data    (offer_data)
  );

  // The translator's offer is lane 3 of every channel arbiter.
  for (genvar c = 0; c < 8; c++) begin : g_chan
    logic [7:0] ready_lanes;

    top_chan #(
      .NUM_SLICES (8)
    ) u_chan (
      .clk              (clk),
      .rst_sync_n       (rst_sync_n),
      .offer_valid      ({4'd0, offer_valid[c], 3'd0}),
      .offer_next       ({4'd0, offer_next[c], 3'd0}),
      .offer_ready      (ready_lanes),
      .offer_data       ({192'd0, offer_data, 144'd0}),
      .flash_req_valid  (flash_valid[c]),
      .flash_req_data   (flash_data[48*c +: 48]),
      .flash_req_credit (flash_credit[c]),
      .flash_flush      (flash_flush[c]),
      .flash_flush_done (flash_flush_done[c]),
      .flushed          (),
      .sent_valid       (),
      .sent_slice       (),
      .sent_win         ()
    );

    assign offer_ready[c] = ready_lanes[3];
  end

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  logic [31:0] offsets [16];
  int          cmd_namespace;
  logic [31:0] cmd_offset;
  int          cmd_die_bits;
  int          sent;
  int          acked;
  int          received [8];
  int          expect_chan [$];
  logic [11:0] expect_tag [$];
  logic [47:0] expect_word [8][$];
  int          sent_cycle [8][$];
  int          cycle;
  int          errors;
  int          worst_latency;
  int          last_issue;
  bit          starve;
  int          credit_due [8][$];
  int          credit_wait;
  bit          first_open;
  logic [5:0]  first_id;
  int          in_hand;
  int          outstanding;
  int          credit_usable [$];
  int          last_credit;
  int          last_ack;
  int          first_cycle [$];
  logic        first_window [$];
  logic [1:0]  first_count [$];
  logic [5:0]  first_tag_id [$];
  int          firsts_seen;

  function automatic void translate(input logic [31:0] offset, input int bits, input logic [19:0] page,
                                    input logic [11:0] tag, output int chan, output logic [47:0] word);
    logic [31:0] sum;
    logic [28:0] quotient;
    logic [28:0] flash_page;
    logic [3:0]  die;
    sum        = offset + {12'd0, page};
    quotient   = sum[31:3];
    die        = 4'(quotient & ((29'd1 << bits) - 29'd1));
    flash_page = quotient >> bits;
    chan       = int'(sum[2:0]);
    word       = {3'b000, flash_page, die, tag};
  endfunction

  always @(negedge clk) begin
    cycle++;
    while (credit_usable.size() != 0 && credit_usable[0] <= cycle) begin
      void'(credit_usable.pop_front());
      in_hand++;
    end
    if (rst_sync_n) begin
      if (req_credit) begin
        last_credit = cycle;
        outstanding--;
        credit_usable.push_back(cycle + CREDIT_LOOP);
        if (outstanding < 0) begin
          $display("BENCH FAIL credit returned without a request at cycle %0d", cycle);
          errors++;
        end
      end
      // The count of a window is loaded when its translator takes the first
      // page, which is after the request reaches the port and no later than
      // the page's answer.
      if (first_valid) begin
        if (first_cycle.size() == 0) begin
          $display("BENCH FAIL first-page report without a first page at cycle %0d", cycle);
          errors++;
        end else begin
          if (first_win !== first_window[0] || first_pages !== first_count[0] || cycle < first_cycle[0] + 1) begin
            $display("BENCH FAIL first-page report window %b pages %0d at cycle %0d, expected window %b pages %0d from cycle %0d",
                     first_win, first_pages, cycle, first_window[0], first_count[0], first_cycle[0] + 1);
            errors++;
          end
          void'(first_cycle.pop_front());
          void'(first_window.pop_front());
          void'(first_count.pop_front());
          void'(first_tag_id.pop_front());
          firsts_seen++;
        end
      end
      if (ack_valid) begin
        last_ack = cycle;
        if (first_tag_id.size() != 0 && ack_id == first_tag_id[0]) begin
          $display("BENCH FAIL first page answered at cycle %0d before its first-page report", cycle);
          errors++;
        end
        if (expect_chan.size() == 0) begin
          $display("BENCH FAIL answer without a request at cycle %0d", cycle);
          errors++;
        end else begin
          if (int'(ack_chan) != expect_chan[0] || ack_id != expect_tag[0][5:0]) begin
            $display("BENCH FAIL answer %0d/%0d, expected %0d/%0d", ack_id, ack_chan, expect_tag[0][5:0], expect_chan[0]);
            errors++;
          end
          if (first_open && ack_id == first_id) begin
            first_open = 1'b0;
          end
          void'(expect_chan.pop_front());
          void'(expect_tag.pop_front());
          acked++;
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (flash_valid[c]) begin
          if (expect_word[c].size() == 0) begin
            $display("BENCH FAIL unexpected request on channel %0d", c);
            errors++;
          end else begin
            if (flash_data[48*c +: 48] !== expect_word[c][0]) begin
              $display("BENCH FAIL channel %0d: word %h, expected %h", c, flash_data[48*c +: 48], expect_word[c][0]);
              errors++;
            end
            if (!starve && cycle - sent_cycle[c][0] > worst_latency) begin
              worst_latency = cycle - sent_cycle[c][0];
            end
            void'(expect_word[c].pop_front());
            void'(sent_cycle[c].pop_front());
            credit_due[c].push_back($urandom_range(1, 20));
            received[c]++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // The back end has four request slots a channel and frees each one 1 to
  // 20 cycles after its request, except on channel 6 while starve is set.
  task automatic drive_credits();
    starve = (cycle >= 2000 && cycle < 2600);
    for (int c = 0; c < 8; c++) begin
      flash_credit[c] = 1'b0;
      for (int i = 0; i < credit_due[c].size(); i++) begin
        credit_due[c][i]--;
      end
      if (credit_due[c].size() > 0 && credit_due[c][0] <= 0 && !(starve && c == 6)) begin
        void'(credit_due[c].pop_front());
        flash_credit[c] = 1'b1;
      end
    end
  endtask

  task automatic issue(input logic [19:0] page, input int namespace, input bit first, input logic [11:0] tag, input int count);
    int          chan;
    logic [47:0] word;
    if (first) begin
      cmd_namespace = namespace;
      cmd_offset    = offsets[namespace];
      cmd_die_bits  = int'(die_bits);
      first_open    = 1'b1;
      first_id      = tag[5:0];
    end
    // A request is sent only with a link credit in hand.
    while (in_hand == 0) begin
      credit_wait++;
      @(negedge clk);
      #0.1;
      drive_credits();
    end
    in_hand--;
    outstanding++;
    req_valid = 1'b1;
    req_data  = {2'(count - 1), first, 4'(namespace), page, tag};
    if (first) begin
      first_cycle.push_back(cycle);
      first_window.push_back(tag[8]);
      first_count.push_back(2'(count - 1));
      first_tag_id.push_back(tag[5:0]);
    end
    translate(cmd_offset, cmd_die_bits, page, tag, chan, word);
    expect_chan.push_back(chan);
    expect_tag.push_back(tag);
    expect_word[chan].push_back(word);
    sent_cycle[chan].push_back(cycle);
    sent++;
    last_issue = cycle;
    @(negedge clk);
    #0.1;
    drive_credits();
    req_valid = 1'b0;
    // Registers change between pages of a command, which must not matter.
    // The settings are sampled when the first page is translated, which the
    // answer to that page marks, so they hold still until then.
    if (!first_open && $urandom_range(0, 3) == 0) begin
      offsets[$urandom_range(0, 15)] = $urandom();
      ns_offset = {offsets[15], offsets[14], offsets[13], offsets[12], offsets[11], offsets[10], offsets[9], offsets[8],
                   offsets[7], offsets[6], offsets[5], offsets[4], offsets[3], offsets[2], offsets[1], offsets[0]};
    end
    if (!first_open && $urandom_range(0, 7) == 0) begin
      die_bits = 3'($urandom_range(0, 4));
    end
  endtask

  task automatic idle_cycle();
    req_valid = 1'b0;
    @(negedge clk);
    #0.1;
    drive_credits();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [19:0] page;
    int          count;
    int          namespace;
    int          id;
    int          lat;
    int          burst_low;
    errors        = 0;
    credit_wait   = 0;
    in_hand       = CREDITS;
    outstanding   = 0;
    last_credit   = -1;
    last_ack      = -1;
    firsts_seen   = 0;
    cycle         = 0;
    sent          = 0;
    acked         = 0;
    worst_latency = 0;
    starve        = 1'b0;
    first_open    = 1'b0;
    first_id      = 6'd0;
    id            = 0;
    rst_sync_n    = 1'b0;
    req_valid     = 1'b0;
    req_data      = '0;
    flash_credit  = '0;
    flash_flush_done = '0;
    die_bits      = 3'd2;
    for (int c = 0; c < 8; c++) begin
      received[c] = 0;
      for (int i = 0; i < 4; i++) begin
        credit_due[c].push_back(i + 1);
      end
    end
    for (int n = 0; n < 16; n++) begin
      offsets[n] = $urandom();
    end
    offsets[1] = 32'hFFFF_FFF0;
    ns_offset = {offsets[15], offsets[14], offsets[13], offsets[12], offsets[11], offsets[10], offsets[9], offsets[8],
                 offsets[7], offsets[6], offsets[5], offsets[4], offsets[3], offsets[2], offsets[1], offsets[0]};
    repeat (4) @(negedge clk);
    #0.1;
    rst_sync_n = 1'b1;
    repeat (3) @(negedge clk);
    #0.1;
    flash_flush_done = 8'hFF;
    repeat (3) @(negedge clk);
    #0.1;
    flash_flush_done = 8'h00;
    repeat (4) idle_cycle();

    // Lone request: its credit returns two cycles after it reaches the
    // port, its answer three and the flash request four.
    issue(20'h00012, 1, 1'b1, 12'h100, 3);
    lat = last_issue;
    idle_cycle();
    while (flash_valid == 8'd0 && cycle - lat < 20) begin
      @(negedge clk);
      #0.1;
    end
    if (cycle - lat != 4) begin
      $display("BENCH FAIL lone request took %0d cycles to the flash port", cycle - lat);
      errors++;
    end else begin
      $display("xlate: lone request at the flash port %0d cycles after the translator's port", cycle - lat);
    end
    if (last_credit - lat != 2 || last_ack - lat != 3) begin
      $display("BENCH FAIL lone request: credit after %0d cycles, answer after %0d", last_credit - lat, last_ack - lat);
      errors++;
    end
    repeat (8) idle_cycle();

    // Sixteen pages in a row land on eight channels with flash credits in
    // hand. Six link credits cover the loop, so no request waits for one.
    burst_low = credit_wait;
    for (int p = 0; p < 16; p++) begin
      issue(20'h00100 + 20'(p), 2, p % 4 == 0, {3'd3, 1'(p / 4), 2'(p % 4), 6'(id)}, 4);
      id = (id + 1) % 64;
    end
    if (credit_wait != burst_low) begin
      $display("BENCH FAIL sixteen requests in a row waited %0d cycles for link credits", credit_wait - burst_low);
      errors++;
    end
    repeat (20) idle_cycle();

    // Commands of one to four pages, back to back or with gaps, with the
    // modulo 2^32 wrap of namespace 1 and one channel starved for a while.
    while (sent < REQUESTS) begin
      count     = $urandom_range(1, 4);
      namespace = ($urandom_range(0, 7) == 0) ? 1 : $urandom_range(0, 15);
      page      = ($urandom_range(0, 3) == 0) ? 20'hFFFFF - 20'($urandom_range(0, 3)) : 20'($urandom());
      for (int p = 0; p < count; p++) begin
        issue(page + 20'(p), namespace, p == 0, {3'd3, 1'(id % 2), 2'(p), 6'(id)}, count);
        id = (id + 1) % 64;
      end
      if ($urandom_range(0, 2) == 0) begin
        idle_cycle();
      end
    end
    repeat (200) idle_cycle();

    for (int c = 0; c < 8; c++) begin
      if (expect_word[c].size() != 0) begin
        $display("BENCH FAIL channel %0d: %0d requests never sent", c, expect_word[c].size());
        errors++;
      end
    end
    if (acked != sent) begin
      $display("BENCH FAIL %0d answers for %0d requests", acked, sent);
      errors++;
    end
    if (outstanding != 0 || first_cycle.size() != 0) begin
      $display("BENCH FAIL %0d credits and %0d first-page reports missing", outstanding, first_cycle.size());
      errors++;
    end
    $display("xlate: %0d requests, %0d answers, %0d first pages, per channel %0d %0d %0d %0d %0d %0d %0d %0d, longest request wait %0d cycles (channel 6 without credits for 600 cycles), %0d cycles waiting for a link credit",
             sent, acked, firsts_seen, received[0], received[1], received[2], received[3], received[4], received[5], received[6], received[7], worst_latency, credit_wait);
    if (credit_wait == 0) begin
      $display("BENCH FAIL back-pressure never reached the link credits");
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
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
