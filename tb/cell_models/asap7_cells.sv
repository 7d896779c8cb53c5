// Behavioural models of the kit cells that the RTL instantiates, for Verilator runs outside the sign-off.
// The kit's own models clock their UDPs from the delayed nets of $setuphold, which Verilator never drives.

module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);
  always @(posedge CLK) QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_latch;
  always_latch
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
