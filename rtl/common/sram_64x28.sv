// ============================================================================
// sram_64x28.sv  Scoreboard memory wrapper
// ============================================================================

module sram_64x28 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        bist_sel,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata,
  output logic [27:0] rdata
);

  logic        access;
  logic        write;
  logic [5:0]  access_addr;
  logic [27:0] access_wdata;
  logic        macro_clk;
  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;
  logic [27:0] macro_rdata;
  logic        bypass_clk;
  logic [27:0] bypass;

  // functional or MBIST port
  assign access       = bist_sel ? bist_ce : ce;
  assign write        = bist_sel ? bist_we : we;
  assign access_addr  = bist_sel ? bist_addr : addr;
  assign access_wdata = bist_sel ? bist_wdata : wdata;

  // macro pins, zero while idle
  // Write data follows we alone, which may rise without ce for a beat that is
  // then dropped. This keeps the beat's slot check off the data fanout.
  assign macro_ce    = access & ~scan_mode;
  assign macro_we    = macro_ce & write;
  assign macro_addr  = macro_ce ? access_addr : 6'd0;
  assign macro_wdata = (write & ~scan_mode) ? access_wdata : 28'd0;

  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (macro_ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // scan bypass
  clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (scan_mode),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= access_wdata ^ {20'd0, write, access, access_addr};
  end

  assign rdata = scan_mode ? bypass : macro_rdata;

endmodule
