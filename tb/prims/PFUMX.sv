// ------------------------------------------------------------------------------------------------
// PFUMX.sv : behavioural slice multiplexer for simulation only
// ------------------------------------------------------------------------------------------------

`timescale 1ps / 1ps
module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
