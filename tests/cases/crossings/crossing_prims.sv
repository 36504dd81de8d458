// ------------------------------------------------------------------------------------------------
// crossing_prims.sv : port-only device primitives of the crossing case
// ------------------------------------------------------------------------------------------------

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNDRIVEN */
module MULT18X18D #(
  parameter string REG_INPUTA_CLK = "NONE",
  parameter string REG_INPUTB_CLK = "NONE",
  parameter string REG_OUTPUT_CLK = "NONE"
) (
  input  logic A0,
  input  logic B0,
  input  logic CLK0,
  input  logic CE0,
  output logic P0
);
endmodule

module OFS1P3DX (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
endmodule
