// =============================================================================
// scan_cells.v  Zero-delay scan flop models and bank stub
// =============================================================================

// The kit's sequential models do not compile in Icarus. A flop that updates
// in the active region, as their primitives do, would also race in a
// zero-delay netlist, because behind a clock gate or a clock buffer the
// capturing flop sees its clock some delta cycles late and takes the new
// value. These models update in the nonblocking region, as a flop does in RTL.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Bank macros are not in the chains. Their read data is unknown here.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  assign rd_out = 128'bx;
endmodule
