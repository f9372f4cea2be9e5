// ============================================================================
// slice_rd.sv  Core read port and read mux chain
// ============================================================================

module slice_rd (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              core_rd_en,
  input  logic [10:0]       core_rd_addr,
  output logic [127:0]      core_rd_data,
  output logic              stat_rd_err,
  input  logic [1:0]        window_ready,
  input  logic              bist_sel,
  input  logic              bist_read,
  input  logic [2:0]        bist_macro,
  output logic [7:0]        mem_ce,
  output logic [7:0]        mem_addr,
  input  logic [7:0][127:0] mem_rdata
);

  // ==========================================================================
  // Read input register
  // ==========================================================================

  logic        read_valid;
  logic [10:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      read_addr  <= 11'd0;
    end else begin
      read_valid <= core_rd_en;
      read_addr  <= core_rd_addr;
    end
  end

  // ==========================================================================
  // Window check and macro access
  // ==========================================================================

  logic       read_window;
  logic [1:0] read_page;
  logic       read_ok;
  logic       select_valid;
  logic       select_zero;
  logic       select_window;
  logic [1:0] select_page;

  assign read_window = read_addr[10];
  assign read_page   = read_addr[9:8];
  assign read_ok     = read_valid & window_ready[read_window];
  assign mem_addr    = read_addr[7:0];

  for (genvar m = 0; m < 8; m++) begin : gen_access
    assign mem_ce[m] = read_ok & ({read_window, read_page} == m);
  end

  // An MBIST read of a window macro goes through the same chain and output
  // register, where the engine compares it. Core reads are then all errors.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_valid  <= 1'b0;
      select_zero   <= 1'b0;
      select_window <= 1'b0;
      select_page   <= 2'd0;
      stat_rd_err   <= 1'b0;
    end else begin
      stat_rd_err <= read_valid & ~window_ready[read_window];
      if (bist_sel) begin
        select_valid  <= bist_read;
        select_zero   <= 1'b0;
        select_window <= bist_macro[2];
        select_page   <= bist_macro[1:0];
      end else begin
        select_valid  <= read_valid;
        select_zero   <= ~read_ok;
        select_window <= read_window;
        select_page   <= read_page;
      end
    end
  end

  // ==========================================================================
  // Read mux chain
  // ==========================================================================

  // The chain follows the macro columns. Each column picks its window and
  // merges with the word from the east, and one word crosses each channel.
  logic [4:0][127:0] column_word;

  assign column_word[4] = 128'd0;

  for (genvar p = 3; p >= 0; p--) begin : gen_column
    logic [127:0] window_word;

    assign window_word    = select_window ? mem_rdata[4+p] : mem_rdata[p];
    assign column_word[p] = (select_page == p) ? window_word : column_word[p+1];
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_rd_data <= 128'd0;
    end else if (select_valid & select_zero) begin
      core_rd_data <= 128'd0;
    end else if (select_valid) begin
      core_rd_data <= column_word[0];
    end
  end

endmodule
