// ============================================================================
// slice_bist.sv  March C- engine for the nine slice macros
// ============================================================================

module slice_bist (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         bist_start,
  input  logic         slice_idle,
  output logic         bist_busy,
  output logic         bist_hold,
  output logic         bist_done,
  output logic         bist_refused,
  output logic [8:0]   bist_fail,
  output logic         bist_sel,
  output logic [8:0]   mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_wbit,
  output logic         bist_read,
  output logic [2:0]   bist_macro,
  input  logic [127:0] window_rdata,
  input  logic [27:0]  sb_rdata
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SETTLE = 2'd1;
  localparam logic [1:0] RUN    = 2'd2;
  localparam logic [1:0] DRAIN  = 2'd3;

  localparam logic [3:0] SB_MACRO = 4'd8;

  logic       start;
  logic [1:0] state;
  logic [1:0] wait_count;
  logic [3:0] macro;
  logic [2:0] element;
  logic       phase;
  logic [7:0] addr;
  logic [7:0] addr_last;
  logic       down;
  logic       two_op;
  logic       addr_end;
  logic       step;
  logic       op_write;
  logic       op_value;
  logic       op_expect;
  logic       op_expect_q;
  logic [2:0] op_macro;

  // ==========================================================================
  // Start, idle check and run control
  // ==========================================================================

  // The start drops core_cmd_ready in the same cycle as bist_busy rises. The
  // idle check waits until a command that transferred just before has reached
  // the queue.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start <= 1'b0;
    end else begin
      start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state        <= IDLE;
      wait_count   <= 2'd0;
      bist_busy    <= 1'b0;
      bist_sel     <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
      case (state)
        IDLE: begin
          wait_count <= 2'd0;
          if (start) begin
            state     <= SETTLE;
            bist_busy <= 1'b1;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if ((wait_count == 2'd2) & slice_idle) begin
            state    <= RUN;
            bist_sel <= 1'b1;
          end else if (wait_count == 2'd2) begin
            state        <= IDLE;
            bist_busy    <= 1'b0;
            bist_refused <= 1'b1;
          end
        end
        RUN: begin
          wait_count <= 2'd0;
          if (step & addr_end & (element == 3'd5) & (macro == SB_MACRO)) begin
            state <= DRAIN;
          end
        end
        default: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state     <= IDLE;
            bist_busy <= 1'b0;
            bist_sel  <= 1'b0;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
  // up(r0), one operation a cycle. The two-operation elements use phase.
  assign addr_last = (macro == SB_MACRO) ? 8'd63 : 8'd255;
  assign down      = (element == 3'd3) | (element == 3'd4);
  assign two_op    = (element != 3'd0) & (element != 3'd5);
  assign addr_end  = down ? (addr == 8'd0) : (addr == addr_last);
  assign step      = ~two_op | phase;
  assign op_write  = (element == 3'd0) | (two_op & phase);
  assign op_value  = (element == 3'd1) | (element == 3'd3);
  assign op_expect = (element == 3'd2) | (element == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      macro   <= 4'd0;
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= 8'd0;
    end else if (state != RUN) begin
      macro   <= 4'd0;
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= 8'd0;
    end else if (step & addr_end & (element == 3'd5)) begin
      macro   <= macro + 4'd1;
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= 8'd0;
    end else if (step & addr_end) begin
      element <= element + 3'd1;
      phase   <= 1'b0;
      addr    <= ((element == 3'd2) | (element == 3'd3)) ? addr_last : 8'd0;
    end else if (step) begin
      phase <= 1'b0;
      addr  <= down ? addr - 8'd1 : addr + 8'd1;
    end else begin
      phase <= 1'b1;
    end
  end

  // ==========================================================================
  // Operation registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mem_ce      <= 9'd0;
      mem_we      <= 1'b0;
      mem_addr    <= 8'd0;
      mem_wbit    <= 1'b0;
      op_expect_q <= 1'b0;
      op_macro    <= 3'd0;
    end else begin
      mem_ce      <= (state == RUN) ? (9'd1 << macro) : 9'd0;
      mem_we      <= op_write;
      mem_addr    <= addr;
      mem_wbit    <= op_value;
      op_expect_q <= op_expect;
      op_macro    <= macro[2:0];
    end
  end

  assign bist_hold  = bist_busy | start;
  assign bist_read  = (|mem_ce[7:0]) & ~mem_we;
  assign bist_macro = op_macro;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Scoreboard words come straight from the macro and are compared in the
  // second stage. Window words pass the read chain's two registers and are
  // compared in the third.
  logic       check1_valid;
  logic       check1_sb;
  logic       check1_expect;
  logic [2:0] check1_macro;
  logic       check2_valid;
  logic       check2_sb;
  logic       check2_expect;
  logic [2:0] check2_macro;
  logic       check3_valid;
  logic       check3_expect;
  logic [2:0] check3_macro;
  logic       sb_mismatch;
  logic       sb_fail;
  logic       window_mismatch;
  logic       window_fail;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check1_valid  <= 1'b0;
      check1_sb     <= 1'b0;
      check1_expect <= 1'b0;
      check1_macro  <= 3'd0;
      check2_valid  <= 1'b0;
      check2_sb     <= 1'b0;
      check2_expect <= 1'b0;
      check2_macro  <= 3'd0;
      check3_valid  <= 1'b0;
      check3_expect <= 1'b0;
      check3_macro  <= 3'd0;
      sb_mismatch   <= 1'b0;
    end else begin
      check1_valid  <= (|mem_ce) & ~mem_we;
      check1_sb     <= mem_ce[8];
      check1_expect <= op_expect_q;
      check1_macro  <= op_macro;
      check2_valid  <= check1_valid;
      check2_sb     <= check1_sb;
      check2_expect <= check1_expect;
      check2_macro  <= check1_macro;
      check3_valid  <= check2_valid & ~check2_sb;
      check3_expect <= check2_expect;
      check3_macro  <= check2_macro;
      sb_mismatch   <= check1_expect ? ~(&sb_rdata) : |sb_rdata;
    end
  end

  assign sb_fail         = check2_valid & check2_sb & sb_mismatch;
  assign window_mismatch = check3_expect ? ~(&window_rdata) : |window_rdata;
  assign window_fail     = check3_valid & window_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_fail <= 9'd0;
    end else if ((state == SETTLE) & (wait_count == 2'd2) & slice_idle) begin
      bist_fail <= 9'd0;
    end else begin
      bist_fail[8]   <= bist_fail[8] | sb_fail;
      bist_fail[7:0] <= bist_fail[7:0] | ({7'd0, window_fail} << check3_macro);
    end
  end

endmodule
