// Zero-delay models of the ASAP7 sequential cells that the netlists use.

// SCAN FLOPS
// The kit's own flop models are built on UDP tables, and a Verilator build of
// them passes data through two flops in one clock. These follow the Liberty
// functions instead.
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= SE ? !SI : !D;
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= SE ? !SI : !D;
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= SE ? !SI : !D;
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= SE ? !SI : !D;
endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= !D;
endmodule

// SETN clears the inverted state and wins when both are low.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
