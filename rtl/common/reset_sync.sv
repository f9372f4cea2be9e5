// ============================================================================
// reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Asynchronous assertion is kept here on purpose. These two flops are the
  // only ones in the slice without a synchronous reset and stay off the chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
