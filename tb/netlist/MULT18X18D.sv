// ------------------------------------------------------------------------------------------------
// MULT18X18D.sv : behavioural 18 x 18 multiplier for netlist simulation only
// ------------------------------------------------------------------------------------------------

// The ECP5 cell library of yosys declares MULT18X18D as a black box, so the synthesized netlist
// gets its multipliers from this model. It covers what the synthesis maps: every register
// bypassed (REG_*_CLK "NONE"), operands from A and B (SOURCEA and SOURCEB low), each signed or
// unsigned by SIGNEDA and SIGNEDB, and the 36-bit product on P. Another parameter set stops the
// elaboration; a shift source selected at run time prints a FAIL line.
`timescale 1ps / 1ps
module MULT18X18D #(
  parameter string REG_INPUTA_CLK   = "NONE",
  parameter string REG_INPUTA_CE    = "CE0",
  parameter string REG_INPUTA_RST   = "RST0",
  parameter string REG_INPUTB_CLK   = "NONE",
  parameter string REG_INPUTB_CE    = "CE0",
  parameter string REG_INPUTB_RST   = "RST0",
  parameter string REG_INPUTC_CLK   = "NONE",
  parameter string REG_INPUTC_CE    = "CE0",
  parameter string REG_INPUTC_RST   = "RST0",
  parameter string REG_PIPELINE_CLK = "NONE",
  parameter string REG_PIPELINE_CE  = "CE0",
  parameter string REG_PIPELINE_RST = "RST0",
  parameter string REG_OUTPUT_CLK   = "NONE",
  parameter string REG_OUTPUT_CE    = "CE0",
  parameter string REG_OUTPUT_RST   = "RST0",
  parameter string CLK0_DIV         = "ENABLED",
  parameter string CLK1_DIV         = "ENABLED",
  parameter string CLK2_DIV         = "ENABLED",
  parameter string CLK3_DIV         = "ENABLED",
  parameter string HIGHSPEED_CLK    = "NONE",
  parameter string GSR              = "ENABLED",
  parameter string CAS_MATCH_REG    = "FALSE",
  parameter string SOURCEB_MODE     = "B_SHIFT",
  parameter string MULT_BYPASS      = "DISABLED",
  parameter string RESETMODE        = "SYNC"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CE3, CE2, CE1, CE0, CLK3, CLK2, CLK1, CLK0, RST3, RST2, RST1, RST0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
               P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output logic SIGNEDP
);

  logic [17:0]        a;
  logic [17:0]        b;
  logic signed [18:0] a_extended;
  logic signed [18:0] b_extended;
  logic signed [37:0] product;

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE"
        || MULT_BYPASS != "DISABLED") begin
      $fatal(1, "MULT18X18D %m: registers or bypass not modelled");
    end
  end

  assign a          = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1,
                       A0};
  assign b          = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1,
                       B0};
  assign a_extended = {SIGNEDA && a[17], a};
  assign b_extended = {SIGNEDB && b[17], b};
  assign product    = a_extended * b_extended;
  assign SIGNEDP    = SIGNEDA || SIGNEDB;
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1,
          P0} = product[35:0];

  always @(SOURCEA or SOURCEB) begin
    if (SOURCEA || SOURCEB) $display("FAIL MULT18X18D %m: shift source selected, not modelled");
  end

endmodule
