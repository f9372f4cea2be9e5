// ============================================================================
// slice_req.sv  Page request port, link credits and request IDs
// ============================================================================

module slice_req (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             page_valid,
  output logic             page_ready,
  input  logic [19:0]      page_lpn,
  input  logic [3:0]       page_namespace,
  input  logic [2:0]       page_slot,
  input  logic             page_first,
  input  logic [1:0]       page_count,
  output logic             req_valid,
  input  logic             req_credit,
  output logic [38:0]      req_data,
  input  logic             req_ack_valid,
  input  logic [5:0]       req_ack_id,
  input  logic [2:0]       req_ack_chan,
  output logic             issue_valid,
  output logic [2:0]       issue_slot,
  output logic [7:0][5:0]  slot_id,
  output logic [7:0][19:0] slot_lpn,
  output logic [7:0][2:0]  slot_chan,
  output logic             ack_write_valid,
  output logic [5:0]       ack_write_index,
  output logic [27:0]      ack_write_data,
  output logic             request_idle
);

  localparam logic [1:0] SENT    = 2'd1;
  localparam logic [2:0] CREDITS = 3'd6;

  logic [5:0]  next_id;
  logic [38:0] page_word;
  logic        credit_in;
  logic [2:0]  credits;
  logic [7:0]  wait_ack;
  logic [7:0]  ack_match;
  logic        ack_valid;
  logic [5:0]  ack_id;
  logic [2:0]  ack_chan;
  logic [2:0]  ack_slot;
  logic [19:0] ack_lpn;

  // ==========================================================================
  // Link credits
  // ==========================================================================

  // A returned credit is spent in the cycle after its input register, so the
  // round trip is six cycles and six credits keep one request a cycle going.
  assign page_ready = credit_in | (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_in <= 1'b0;
      credits   <= CREDITS;
    end else begin
      credit_in <= req_credit;
      credits   <= credits + {2'd0, credit_in} - {2'd0, issue_valid};
    end
  end

  // ==========================================================================
  // Request ID and request register
  // ==========================================================================

  // {epoch, request ID} counts as one 6-bit value, and the epoch toggles when
  // the ID wraps. The slice bits of the tag are left zero for the top to fill.
  assign issue_valid = page_valid & page_ready;
  assign issue_slot  = page_slot;
  assign page_word   = {page_count, page_first, page_namespace, page_lpn, 3'd0, page_slot, next_id};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      next_id <= 6'd0;
    end else if (issue_valid) begin
      next_id <= next_id + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_valid <= 1'b0;
      req_data  <= 39'd0;
    end else begin
      req_valid <= issue_valid;
      if (issue_valid) begin
        req_data <= page_word;
      end
    end
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================

  for (genvar s = 0; s < 8; s++) begin : gen_slot
    logic issue_here;

    assign issue_here = issue_valid & (page_slot == s);

    always_ff @(posedge clk) begin
      if (issue_here) begin
        slot_id[s]  <= next_id;
        slot_lpn[s] <= page_lpn;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        wait_ack[s]  <= 1'b0;
        slot_chan[s] <= 3'd0;
      end else if (issue_here) begin
        wait_ack[s] <= 1'b1;
      end else if (ack_match[s]) begin
        wait_ack[s]  <= 1'b0;
        slot_chan[s] <= ack_chan;
      end
    end
  end

  // ==========================================================================
  // Translation answers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ack_valid <= 1'b0;
      ack_id    <= 6'd0;
      ack_chan  <= 3'd0;
    end else begin
      ack_valid <= req_ack_valid;
      ack_id    <= req_ack_id;
      ack_chan  <= req_ack_chan;
    end
  end

  // Requests in flight hold distinct IDs, so at most one slot matches.
  always_comb begin
    ack_slot = 3'd0;
    ack_lpn  = 20'd0;
    for (int s = 0; s < 8; s++) begin
      ack_match[s] = ack_valid & wait_ack[s] & (slot_id[s] == ack_id);
      if (ack_match[s]) begin
        ack_slot = ack_slot | 3'(s);
        ack_lpn  = ack_lpn | slot_lpn[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ack_write_valid <= 1'b0;
      ack_write_index <= 6'd0;
      ack_write_data  <= 28'd0;
    end else begin
      ack_write_valid <= |ack_match;
      ack_write_index <= ack_id;
      ack_write_data  <= {SENT, ack_slot, ack_chan, ack_lpn};
    end
  end

  assign request_idle = ~req_valid
                      & ~(|wait_ack)
                      & ~ack_valid
                      & ~ack_write_valid;

endmodule
