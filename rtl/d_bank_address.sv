// ------------------------------------------------------------------------------------------------
// d_bank_address.sv : one bank's read address, row word choice and increment in one carry chain
// ------------------------------------------------------------------------------------------------

// Specification: D stripe and sample pipes, sections Sample pipes and Resources and timing.
// The address is (lower ? lower_word : top_word) + increment. Each half of a CCU2C takes one
// address bit: its LUT4 forms the choice (A lower_word, B top_word, C lower, D tied high) and
// the carry chain adds the increment, which the first half injects as its carry out. With D
// high the LUT4 is C ? A : B; the carry generate term, the LUT4 value at C = D = 0, is 0 for an
// address bit and A for the injecting half, so an address bit propagates the carry and never
// generates one.
module d_bank_address
  import surf_pkg::*;
(
  input  stripe_addr_t lower_word_i,   // word of row N or B
  input  stripe_addr_t top_word_i,     // word of row T, or the write address
  input  logic         lower_i,        // take lower_word_i
  input  logic         increment_i,
  output stripe_addr_t address_o
);

  localparam int unsigned BITS        = $bits(stripe_addr_t);
  localparam int unsigned CARRY_CELLS = (BITS + 2) / 2;   // the injecting half and BITS bits
  localparam logic [15:0] INJECT      = 16'h000A;         // F = 0 for D = 1, generate = A
  localparam logic [15:0] CHOOSE      = 16'hAC00;         // F = C ? A : B for D = 1

  logic [2*CARRY_CELLS-1:0] a;
  logic [2*CARRY_CELLS-1:0] b;
  logic [2*CARRY_CELLS-1:0] c;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CARRY_CELLS-1:0] sum;      // half 0 and any idle last half have no sum
  logic [CARRY_CELLS:0]     carry;    // the last carry out is not used
  /* verilator lint_on UNUSEDSIGNAL */

  // Half 0 injects the increment, halves 1 to BITS take the address bits, any last half is idle
  always_comb begin
    a = '0;
    b = '0;
    c = '0;
    a[0] = increment_i;
    for (int k = 0; k < int'(BITS); k++) begin
      a[k+1] = lower_word_i[k];
      b[k+1] = top_word_i[k];
      c[k+1] = lower_i;
    end
  end

  assign carry[0] = 1'b0;

  for (genvar n = 0; n < int'(CARRY_CELLS); n++) begin : g_cell
    CCU2C #(
      .INIT0     ((n == 0) ? INJECT : CHOOSE),
      .INIT1     ((2*n + 1 <= int'(BITS)) ? CHOOSE : 16'h0000),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[n]),
      .A0   (a[2*n]),
      .B0   (b[2*n]),
      .C0   (c[2*n]),
      .D0   (1'b1),
      .A1   (a[2*n+1]),
      .B1   (b[2*n+1]),
      .C1   (c[2*n+1]),
      .D1   (1'b1),
      .S0   (sum[2*n]),
      .S1   (sum[2*n+1]),
      .COUT (carry[n+1])
    );
  end

  assign address_o = sum[BITS:1];

endmodule
