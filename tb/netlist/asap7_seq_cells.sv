// ============================================================================
// asap7_seq_cells.sv  Sequential ASAP7 cells for netlist simulation
// ============================================================================

// The kit's models are built from sequential UDPs, which Verilator updates
// in the active region, so a chain of flops on one clock shifts through in
// a single edge. These models update in the NBA region instead, and the
// cell check compares each with the kit's model in Icarus. ICGx1 is the
// project's own model and is not repeated here.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

// SETN wins when both are low, as in the kit's model. A release of SETN
// while RESETN is low is not modelled, because SETN is tied high.
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
  end
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DHLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx4DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module ICGx8DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
