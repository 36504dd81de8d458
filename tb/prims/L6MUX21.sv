// ------------------------------------------------------------------------------------------------
// L6MUX21.sv : behavioural wide-function multiplexer for simulation only
// ------------------------------------------------------------------------------------------------

`timescale 1ps / 1ps
module L6MUX21 (
  input  logic D0,
  input  logic D1,
  input  logic SD,
  output logic Z
);

  assign Z = SD ? D1 : D0;

endmodule
