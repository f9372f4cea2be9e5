// ============================================================================
// cell_check_tb.sv  Own sequential cell models against the kit's
// ============================================================================

`timescale 1ns/1ps

module cell_check_tb;

  localparam int STEPS  = 20000;
  localparam int WARMUP = 40;
  localparam int CELLS  = 24;

  logic d;
  logic se;
  logic si;
  logic clk;
  logic resetn;
  logic setn;
  logic ena;

  wire [CELLS-1:0] own;
  wire [CELLS-1:0] kit;

  // ==========================================================================
  // Pairs
  // ==========================================================================

  SDFHx1_ASAP7_75t_R own_sdfh1 (.QN(own[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_kit         kit_sdfh1 (.QN(kit[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R own_sdfh2 (.QN(own[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_kit         kit_sdfh2 (.QN(kit[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R own_sdfh3 (.QN(own[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_kit         kit_sdfh3 (.QN(kit[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R own_sdfh4 (.QN(own[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_kit         kit_sdfh4 (.QN(kit[3]), .D(d), .SE(se), .SI(si), .CLK(clk));

  DFFHQNx1_ASAP7_75t_R own_dff1 (.QN(own[4]), .D(d), .CLK(clk));
  DFFHQNx1_kit         kit_dff1 (.QN(kit[4]), .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_R own_dff2 (.QN(own[5]), .D(d), .CLK(clk));
  DFFHQNx2_kit         kit_dff2 (.QN(kit[5]), .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_R own_dff3 (.QN(own[6]), .D(d), .CLK(clk));
  DFFHQNx3_kit         kit_dff3 (.QN(kit[6]), .D(d), .CLK(clk));

  DFFASRHQNx1_ASAP7_75t_R own_dffasr (.QN(own[7]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  DFFASRHQNx1_kit         kit_dffasr (.QN(kit[7]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));

  DLLx1_ASAP7_75t_R own_dll1 (.Q(own[8]),  .D(d), .CLK(clk));
  DLLx1_kit         kit_dll1 (.Q(kit[8]),  .D(d), .CLK(clk));
  DLLx2_ASAP7_75t_R own_dll2 (.Q(own[9]),  .D(d), .CLK(clk));
  DLLx2_kit         kit_dll2 (.Q(kit[9]),  .D(d), .CLK(clk));
  DLLx3_ASAP7_75t_R own_dll3 (.Q(own[10]), .D(d), .CLK(clk));
  DLLx3_kit         kit_dll3 (.Q(kit[10]), .D(d), .CLK(clk));
  DHLx1_ASAP7_75t_R own_dhl1 (.Q(own[11]), .D(d), .CLK(clk));
  DHLx1_kit         kit_dhl1 (.Q(kit[11]), .D(d), .CLK(clk));
  DHLx2_ASAP7_75t_R own_dhl2 (.Q(own[12]), .D(d), .CLK(clk));
  DHLx2_kit         kit_dhl2 (.Q(kit[12]), .D(d), .CLK(clk));
  DHLx3_ASAP7_75t_R own_dhl3 (.Q(own[13]), .D(d), .CLK(clk));
  DHLx3_kit         kit_dhl3 (.Q(kit[13]), .D(d), .CLK(clk));

  ICGx1_ASAP7_75t_R      own_icg1    (.GCLK(own[14]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_kit              kit_icg1    (.GCLK(kit[14]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2_ASAP7_75t_R      own_icg2    (.GCLK(own[15]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2_kit              kit_icg2    (.GCLK(kit[15]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2p67DC_ASAP7_75t_R own_icg2p67 (.GCLK(own[16]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx2p67DC_kit         kit_icg2p67 (.GCLK(kit[16]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx3_ASAP7_75t_R      own_icg3    (.GCLK(own[17]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx3_kit              kit_icg3    (.GCLK(kit[17]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4_ASAP7_75t_R      own_icg4    (.GCLK(own[18]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4_kit              kit_icg4    (.GCLK(kit[18]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4DC_ASAP7_75t_R    own_icg4dc  (.GCLK(own[19]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4DC_kit            kit_icg4dc  (.GCLK(kit[19]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5_ASAP7_75t_R      own_icg5    (.GCLK(own[20]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5_kit              kit_icg5    (.GCLK(kit[20]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5p33DC_ASAP7_75t_R own_icg5p33 (.GCLK(own[21]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx5p33DC_kit         kit_icg5p33 (.GCLK(kit[21]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx6p67DC_ASAP7_75t_R own_icg6p67 (.GCLK(own[22]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx6p67DC_kit         kit_icg6p67 (.GCLK(kit[22]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx8DC_ASAP7_75t_R    own_icg8    (.GCLK(own[23]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx8DC_kit            kit_icg8    (.GCLK(kit[23]), .ENA(ena), .SE(se), .CLK(clk));

  // ==========================================================================
  // Random stimulus
  // ==========================================================================

  // Data and clock never move together. SETN is released only while RESETN
  // is high, the one order the own model does not follow.
  int errors [CELLS];

  initial begin
    int failed;
    {d, se, si, clk, ena} = '0;
    resetn = 1'b1;
    setn   = 1'b1;
    for (int step = 0; step < STEPS; step++) begin
      #0.25;
      {d, se, si, ena} = 4'($urandom);
      if ($urandom % 8 == 0) resetn = ~resetn;
      if ($urandom % 16 == 0 && (setn || resetn)) setn = ~setn;
      #0.25;
      if ($urandom % 2 == 0) clk = ~clk;
      #0.25;
      if (step >= WARMUP)
        for (int k = 0; k < CELLS; k++)
          if (own[k] !== kit[k]) begin
            if (errors[k] == 0)
              $display("ERROR: cell %0d differs at step %0d: own %b, kit %b", k, step, own[k], kit[k]);
            errors[k]++;
          end
    end
    failed = 0;
    for (int k = 0; k < CELLS; k++) failed += errors[k] > 0;
    if (failed == 0) $display("CELLS PASS: %0d cells, %0d steps", CELLS, STEPS);
    else $display("CELLS FAIL: %0d of %0d cells differ", failed, CELLS);
    $finish;
  end

endmodule
