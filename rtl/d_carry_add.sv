// ------------------------------------------------------------------------------------------------
// d_carry_add.sv : adder with a forced first operand and an inverted second one, one carry chain
// ------------------------------------------------------------------------------------------------

// Specification: D stripe and sample pipes, sections Sample pipes and Resources and timing
// (merge of split samples, cell sums). The sum is
//   (gate ? FORCE : a) + (b ^ {invert} below bit INVERT_BITS) + carry
// modulo 2^WIDTH. Each half of a CCU2C takes one bit, and its LUT4 (A a, B gate, C b, D invert)
// forms both operand bits and their sum bit, so neither the choice nor the inversion takes a
// logic cell of its own. The carry generate term is INIT[3:0], the LUT4 at C = D = 0 read with
// A and B alone; there the second operand bit is 0, so it is the first operand bit, which is
// the generate term wherever the LUT4 is 0 (both operand bits equal). With CARRY_IN set, a
// first half injects carry_i as its carry out (D high, LUT4 0, generate A).
module d_carry_add #(
  parameter int unsigned       WIDTH       = 8,
  parameter logic [WIDTH-1:0]  FORCE       = '0,
  parameter int unsigned       INVERT_BITS = 0,
  parameter bit                CARRY_IN    = 1'b0
) (
  input  logic [WIDTH-1:0]     a_i,
  input  logic [WIDTH-1:0]     b_i,
  input  logic                 gate_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 invert_i,     // used only with INVERT_BITS above 0
  input  logic                 carry_i,      // used only with CARRY_IN
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0]     sum_o
);

  localparam int unsigned FIRST       = CARRY_IN ? 1 : 0;     // half of bit 0
  localparam int unsigned HALVES      = WIDTH + FIRST;
  localparam int unsigned CARRY_CELLS = (HALVES + 1) / 2;
  localparam logic [15:0] INJECT      = 16'h000A;

  // LUT4 of a bit, index {D, C, B, A}: (B ? force_bit : A) ^ C ^ D
  function automatic logic [15:0] bit_init(input logic force_bit);
    logic [15:0] init;
    for (int i = 0; i < 16; i++) begin
      logic a;
      logic b;
      logic c;
      logic d;
      {d, c, b, a} = 4'(i);
      init[i] = (b ? force_bit : a) ^ c ^ d;
    end
    return init;
  endfunction

  function automatic logic [15:0] half_init(input int unsigned h);
    if (CARRY_IN && h == 0) return INJECT;
    if (h < HALVES)         return bit_init(FORCE[h - FIRST]);
    return 16'h0000;
  endfunction

  logic [2*CARRY_CELLS-1:0] a;
  logic [2*CARRY_CELLS-1:0] b;
  logic [2*CARRY_CELLS-1:0] c;
  logic [2*CARRY_CELLS-1:0] d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CARRY_CELLS-1:0] sum;    // the injecting half and any idle last half have no sum
  logic [CARRY_CELLS:0]     carry;  // the last carry out is not used
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    a = '0;
    b = '0;
    c = '0;
    d = '0;
    if (CARRY_IN) begin
      a[0] = carry_i;
      d[0] = 1'b1;
    end
    for (int k = 0; k < int'(WIDTH); k++) begin
      a[k + FIRST] = a_i[k];
      b[k + FIRST] = gate_i;
      c[k + FIRST] = b_i[k];
      d[k + FIRST] = (k < int'(INVERT_BITS)) ? invert_i : 1'b0;
    end
  end

  assign carry[0] = 1'b0;

  for (genvar n = 0; n < int'(CARRY_CELLS); n++) begin : g_cell
    CCU2C #(
      .INIT0     (half_init(2*n)),
      .INIT1     (half_init(2*n + 1)),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[n]),
      .A0   (a[2*n]),
      .B0   (b[2*n]),
      .C0   (c[2*n]),
      .D0   (d[2*n]),
      .A1   (a[2*n+1]),
      .B1   (b[2*n+1]),
      .C1   (c[2*n+1]),
      .D1   (d[2*n+1]),
      .S0   (sum[2*n]),
      .S1   (sum[2*n+1]),
      .COUT (carry[n+1])
    );
  end

  assign sum_o = sum[WIDTH + FIRST - 1:FIRST];

endmodule
