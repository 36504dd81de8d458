// ------------------------------------------------------------------------------------------------
// CCU2C.sv : behavioural carry cell for simulation only
// ------------------------------------------------------------------------------------------------

// Each half is a LUT4 (index {D, C, B, A} into INIT) whose value F gives the sum F ^ CIN and
// the carry out F ? CIN : G, where G is the LUT4 value at C = D = 0 (INIT[3:0]). A half with
// INJECT1 "YES" ignores its carry in and generates no carry.
`timescale 1ps / 1ps
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0,
  input  logic B0,
  input  logic C0,
  input  logic D0,
  input  logic A1,
  input  logic B1,
  input  logic C1,
  input  logic D1,
  output logic S0,
  output logic S1,
  output logic COUT
);

  logic f0;
  logic f1;
  logic g0;
  logic g1;
  logic carry0;
  logic carry_in0;
  logic carry_in1;

  assign f0        = INIT0[{D0, C0, B0, A0}];
  assign f1        = INIT1[{D1, C1, B1, A1}];
  assign g0        = (INJECT1_0 == "YES") ? 1'b0 : INIT0[{2'b00, B0, A0}];
  assign g1        = (INJECT1_1 == "YES") ? 1'b0 : INIT1[{2'b00, B1, A1}];
  assign carry_in0 = (INJECT1_0 == "YES") ? 1'b0 : CIN;
  assign carry_in1 = (INJECT1_1 == "YES") ? 1'b0 : carry0;
  assign S0        = f0 ^ carry_in0;
  assign carry0    = f0 ? CIN : g0;
  assign S1        = f1 ^ carry_in1;
  assign COUT      = f1 ? carry0 : g1;

endmodule
