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
  logic       next_window;
  logic [1:0] next_page;
  logic [3:0] select_w0;
  logic [3:0] select_w1;

  assign read_window = read_addr[10];
  assign read_page   = read_addr[9:8];
  assign read_ok     = read_valid & window_ready[read_window];
  assign mem_addr    = read_addr[7:0];

  for (genvar m = 0; m < 8; m++) begin : gen_access
    assign mem_ce[m] = read_ok & ({read_window, read_page} == m);
  end

  // An MBIST read of a window macro goes through the same chain and output
  // register, where the engine compares it. Core reads are then all errors.
  assign next_window = bist_sel ? bist_macro[2]   : read_window;
  assign next_page   = bist_sel ? bist_macro[1:0] : read_page;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_valid <= 1'b0;
      select_zero  <= 1'b0;
      stat_rd_err  <= 1'b0;
    end else begin
      stat_rd_err <= read_valid & ~window_ready[read_window];
      if (bist_sel) begin
        select_valid <= bist_read;
        select_zero  <= 1'b0;
      end else begin
        select_valid <= read_valid;
        select_zero  <= ~read_ok;
      end
    end
  end

  // Each column has its own one-hot select pair, registered next to its
  // gates in the pin channel. A shared select reached the far column and
  // came back through the chain in one cycle, 600 ps over at the slow corner.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_w0 <= 4'b0001;
      select_w1 <= 4'b0000;
    end else begin
      for (int p = 0; p < 4; p++) begin
        select_w0[p] <= (next_page == 2'(p)) & ~next_window;
        select_w1[p] <= (next_page == 2'(p)) & next_window;
      end
    end
  end

  // ==========================================================================
  // Read mux chain
  // ==========================================================================

  // The chain follows the macro columns, and each column gates its selected
  // window. Columns 3 and 2 merge into the pair register in channel 2, and
  // columns 1 and 0 each into a register of their own in channels 1 and 0.
  // The cycle after, the pair word ORs with column 1's word in channel 1 and
  // with column 0's in channel 0 on its way to the output register. One read
  // word then crosses each macro column: with columns 1 and 0 merged in one
  // register in channel 0, column 1's word and the pair word both crossed
  // column 0 (run S13, global-route overflow 7,979).
  logic [3:0][127:0] window_word;
  logic [127:0]      pair_word;
  logic [1:0][127:0] column_word;
  logic [127:0]      east_word;
  logic              pair_valid;
  logic              pair_zero;

  for (genvar p = 0; p < 4; p++) begin : gen_column
    assign window_word[p] = ({128{select_w1[p]}} & mem_rdata[4+p]) | ({128{select_w0[p]}} & mem_rdata[p]);
  end

  always_ff @(posedge clk) begin
    pair_word      <= window_word[3] | window_word[2];
    column_word[1] <= window_word[1];
    column_word[0] <= window_word[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pair_valid <= 1'b0;
      pair_zero  <= 1'b0;
    end else begin
      pair_valid <= select_valid;
      pair_zero  <= select_zero;
    end
  end

  // The pair word and column 1's word merge in channel 1, so that one word
  // crosses column 0. The merge is a module of its own, which synthesis
  // keeps (flow/slice/synth_keep.tcl), since it otherwise folded the three words
  // into one gate at the output register, and the pair word and column 1's
  // word both crossed column 0 (run S14, global-route overflow 2,134, most
  // of it over column 0). A kept wire did not stop that.
  slice_rd_merge u_east_merge (
    .a (pair_word),
    .b (column_word[1]),
    .y (east_word)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_rd_data <= 128'd0;
    end else if (pair_valid & pair_zero) begin
      core_rd_data <= 128'd0;
    end else if (pair_valid) begin
      core_rd_data <= east_word | column_word[0];
    end
  end

endmodule

// ============================================================================
// slice_rd_merge  OR of two read words, kept as a module through synthesis
// ============================================================================

module slice_rd_merge (
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic [127:0] y
);

  assign y = a | b;

endmodule
