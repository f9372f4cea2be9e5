// ============================================================================
// slice_beat.sv  Beat input, slot check and page completion
// ============================================================================

module slice_beat (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            beat_valid,
  input  logic [11:0]     beat_tag,
  input  logic [127:0]    beat_data,
  input  logic            issue_valid,
  input  logic [2:0]      issue_slot,
  input  logic [1:0]      window_start,
  input  logic [1:0]      window_filling,
  input  logic [7:0][5:0] slot_id,
  output logic [7:0]      mem_we,
  output logic [7:0]      mem_wsel,
  output logic [7:0][7:0] mem_addr,
  output logic [127:0]    mem_wdata,
  output logic [7:0]      slot_done,
  output logic [7:0]      page_done,
  output logic            stat_stale
);

  // ==========================================================================
  // Beat input register
  // ==========================================================================

  // The slice field of the tag (bits 11:9) was checked by the top and is not
  // registered here.
  logic         beat_in_valid;
  logic [8:0]   beat_in_tag;
  logic [127:0] beat_in_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_in_valid <= 1'b0;
      beat_in_tag   <= 9'd0;
    end else begin
      beat_in_valid <= beat_valid;
      beat_in_tag   <= beat_tag[8:0];
    end
  end

  always_ff @(posedge clk) begin
    beat_in_data <= beat_data;
  end

  // ==========================================================================
  // Slot check and bank enable
  // ==========================================================================

  logic [2:0]      slot;
  logic [7:0]      armed;
  logic [7:0]      slot_hit;
  logic            hit;
  logic [7:0][7:0] beat_count;
  logic [7:0]      page_end;

  assign slot      = beat_in_tag[8:6];
  assign hit       = |slot_hit;
  assign mem_wdata = beat_in_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stat_stale <= 1'b0;
      page_done  <= 8'd0;
    end else begin
      stat_stale <= beat_in_valid & ~hit;
      page_done  <= page_end;
    end
  end

  // ==========================================================================
  // Beat counters
  // ==========================================================================

  // Beats of a page arrive in order and the slot counter is the word address.
  // A slot requested ahead is armed with its new ID while its window is still
  // ready, and takes beats only once the window fills.
  for (genvar s = 0; s < 8; s++) begin : gen_slot
    assign slot_hit[s] = armed[s] & window_filling[s/4] & (slot == s) & (slot_id[s] == beat_in_tag[5:0]);
    assign mem_we[s]   = beat_in_valid & slot_hit[s];
    assign mem_wsel[s] = beat_in_valid & (slot == s);
    assign mem_addr[s] = beat_count[s];
    assign page_end[s] = mem_we[s] & (&beat_count[s]);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        armed[s]      <= 1'b0;
        beat_count[s] <= 8'd0;
      end else if (issue_valid & (issue_slot == s)) begin
        armed[s]      <= 1'b1;
        beat_count[s] <= 8'd0;
      end else if (mem_we[s]) begin
        armed[s]      <= ~page_end[s];
        beat_count[s] <= beat_count[s] + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slot_done[s] <= 1'b0;
      end else if (window_start[s/4]) begin
        slot_done[s] <= 1'b0;
      end else if (page_end[s]) begin
        slot_done[s] <= 1'b1;
      end
    end
  end

endmodule
