`timescale 1ns / 1ps

// SCAN FLOPS
// The kit's models update their flops through UDP tables, which Verilator
// evaluates as blocking updates, so the bench would sample a flop's new value
// at the edge that loads it. These load with nonblocking assignments, as the
// RTL does. A sequential cell without a model here fails the build.
module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// RESET SYNCHRONIZER FLOP
// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

// The top's slice gates are ICGx4 (flow/rhe_top/cts_before.tcl).
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
