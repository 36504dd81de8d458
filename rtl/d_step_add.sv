// ------------------------------------------------------------------------------------------------
// d_step_add.sv : grid step adder, the step choice inside one carry chain
// ------------------------------------------------------------------------------------------------

// Specification: D stripe and sample pipes, sections Sample pipes and Resources and timing
// (grid points of the sample generator, first grid point of the job setup). The sum is
// a + (select ? +-b : d) modulo 2^WIDTH, with -b when NEGATE is set. Each half of a CCU2C takes
// one bit: its LUT4 (A a, B b, C select, D d) forms the chosen step bit and the sum bit. At
// C = D = 0 the step bit is 0 and the LUT4 is A, so the carry generate term INIT[3:0] is the
// first operand bit, which is the generate term wherever the LUT4 is 0. The negation is ~b plus
// a carry in, which a first half injects (LUT4 0 for D high, generate A).
module d_step_add #(
  parameter int unsigned   WIDTH  = 32,
  parameter bit            NEGATE = 1'b0
) (
  input  logic [WIDTH-1:0] a_i,
  input  logic [WIDTH-1:0] b_i,
  input  logic [WIDTH-1:0] d_i,
  input  logic             select_i,
  output logic [WIDTH-1:0] sum_o
);

  localparam int unsigned FIRST       = NEGATE ? 1 : 0;       // half of bit 0
  localparam int unsigned HALVES      = WIDTH + FIRST;
  localparam int unsigned CARRY_CELLS = (HALVES + 1) / 2;
  localparam logic [15:0] INJECT      = 16'h000A;

  // LUT4 of a bit, index {D, C, B, A}: A ^ (C ? (NEGATE ? ~B : B) : D)
  function automatic logic [15:0] step_init();
    logic [15:0] init;
    for (int i = 0; i < 16; i++) begin
      logic a;
      logic b;
      logic c;
      logic d;
      {d, c, b, a} = 4'(i);
      init[i] = a ^ (c ? (NEGATE ? ~b : b) : d);
    end
    return init;
  endfunction

  function automatic logic [15:0] half_init(input int unsigned h);
    if (NEGATE && h == 0) return INJECT;
    if (h < HALVES)       return step_init();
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
    if (NEGATE) begin
      a[0] = select_i;
      d[0] = 1'b1;
    end
    for (int k = 0; k < int'(WIDTH); k++) begin
      a[k + FIRST] = a_i[k];
      b[k + FIRST] = b_i[k];
      c[k + FIRST] = select_i;
      d[k + FIRST] = d_i[k];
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
