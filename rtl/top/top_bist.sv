// ============================================================================
// top_bist.sv  MBIST start broadcast and result collection
// ============================================================================

module top_bist #(
  parameter int NUM_SLICES  = 8,
  parameter int START_GUARD = 8
) (
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    tap_start,
  input  logic                    apb_start,
  output logic                    bist_start,
  input  logic [NUM_SLICES-1:0]   slice_busy,
  input  logic [NUM_SLICES-1:0]   slice_done,
  input  logic [NUM_SLICES-1:0]   slice_refused,
  input  logic [9*NUM_SLICES-1:0] slice_fail,
  output logic                    busy,
  output logic [NUM_SLICES-1:0]   done,
  output logic [NUM_SLICES-1:0]   refused,
  output logic [9*NUM_SLICES-1:0] fail
);

  // ==========================================================================
  // Slice status registers
  // ==========================================================================

  logic [NUM_SLICES-1:0]   busy_in;
  logic [NUM_SLICES-1:0]   done_in;
  logic [NUM_SLICES-1:0]   refused_in;
  logic [9*NUM_SLICES-1:0] fail_in;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy_in    <= '0;
      done_in    <= '0;
      refused_in <= '0;
    end else begin
      busy_in    <= slice_busy;
      done_in    <= slice_done;
      refused_in <= slice_refused;
    end
  end

  always_ff @(posedge clk) begin
    fail_in <= slice_fail;
  end

  // ==========================================================================
  // Start and busy
  // ==========================================================================

  logic       accept;
  logic [3:0] guard;

  assign accept = (tap_start | apb_start) & ~busy;

  // Busy is held for a few cycles after a start even if no slice answers.
  // A slice that is still in its own reset never raises bist_busy, and the
  // guard then lets the run end instead of waiting for it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_start <= 1'b0;
      guard      <= '0;
      busy       <= 1'b0;
    end else begin
      bist_start <= accept;
      if (accept) begin
        guard <= 4'(START_GUARD);
      end else if (guard != '0) begin
        guard <= guard - 4'd1;
      end
      busy <= accept | (guard != '0) | (|busy_in) | (|done_in) | (|refused_in);
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done    <= '0;
      refused <= '0;
      fail    <= '0;
    end else if (accept) begin
      done    <= '0;
      refused <= '0;
      fail    <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (done_in[s]) begin
          done[s]         <= 1'b1;
          fail[9*s +: 9]  <= fail_in[9*s +: 9];
        end
        if (refused_in[s]) begin
          refused[s] <= 1'b1;
        end
      end
    end
  end

endmodule
