// ============================================================================
// slice_sb.sv  Page scoreboard on the 64x28 macro
// ============================================================================

module slice_sb (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             sb_rd_valid,
  input  logic [5:0]       sb_rd_index,
  output logic             sb_rd_done,
  output logic [27:0]      sb_rd_data,
  input  logic             ack_write_valid,
  input  logic [5:0]       ack_write_index,
  input  logic [27:0]      ack_write_data,
  input  logic [7:0]       page_done,
  input  logic [7:0][5:0]  slot_id,
  input  logic [7:0][19:0] slot_lpn,
  input  logic [7:0][2:0]  slot_chan,
  output logic [7:0]       slot_writing,
  input  logic             bist_sel,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [5:0]       mem_addr,
  output logic [27:0]      mem_wdata,
  input  logic [27:0]      mem_rdata,
  output logic             scoreboard_idle
);

  localparam logic [1:0] COMPLETE = 2'd2;

  logic        clear_active;
  logic [5:0]  clear_addr;
  logic [7:0]  pending;
  logic        pick_valid;
  logic [2:0]  pick_slot;
  logic        ack_write;
  logic        done_write;
  logic        write;
  logic [27:0] done_word;
  logic        read_valid;
  logic [5:0]  read_index;
  logic        read_pending;
  logic [5:0]  read_pending_index;
  logic        read_issue;
  logic        read_return;

  // ==========================================================================
  // Clear after reset
  // ==========================================================================

  // Every entry is written with zero after reset to give a read of an unused
  // index a known word.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clear_active <= 1'b1;
      clear_addr   <= 6'd0;
    end else if (clear_active) begin
      clear_active <= ~(&clear_addr);
      clear_addr   <= clear_addr + 6'd1;
    end
  end

  // ==========================================================================
  // Completion writes
  // ==========================================================================

  // A completion waits here while an answer of the top is written, since
  // both can fall in one cycle.
  always_comb begin
    pick_valid = 1'b0;
    pick_slot  = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (pending[s]) begin
        pick_valid = 1'b1;
        pick_slot  = 3'(s);
      end
    end
  end

  assign slot_writing = pending;
  assign ack_write    = ack_write_valid & ~clear_active & ~bist_sel;
  assign done_write   = pick_valid & ~ack_write & ~clear_active & ~bist_sel;
  assign write        = clear_active | ack_write | done_write;
  assign done_word    = {COMPLETE, pick_slot, slot_chan[pick_slot], slot_lpn[pick_slot]};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (page_done[s]) begin
          pending[s] <= 1'b1;
        end else if (done_write & (pick_slot == 3'(s))) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      read_index <= 6'd0;
    end else begin
      read_valid <= sb_rd_valid;
      read_index <= sb_rd_index;
    end
  end

  assign read_issue = read_pending & ~write & ~bist_sel;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pending       <= 1'b0;
      read_pending_index <= 6'd0;
      read_return        <= 1'b0;
    end else begin
      read_return <= read_issue;
      if (read_valid) begin
        read_pending       <= 1'b1;
        read_pending_index <= read_index;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sb_rd_done <= 1'b0;
      sb_rd_data <= 28'd0;
    end else begin
      sb_rd_done <= read_return;
      if (read_return) begin
        sb_rd_data <= mem_rdata;
      end
    end
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================

  always_comb begin
    mem_ce    = write | read_issue;
    mem_we    = write;
    mem_addr  = read_pending_index;
    mem_wdata = 28'd0;
    if (clear_active) begin
      mem_addr = clear_addr;
    end else if (ack_write) begin
      mem_addr  = ack_write_index;
      mem_wdata = ack_write_data;
    end else if (done_write) begin
      mem_addr  = slot_id[pick_slot];
      mem_wdata = done_word;
    end
  end

  assign scoreboard_idle = ~clear_active & ~(|pending) & ~ack_write_valid;

endmodule
