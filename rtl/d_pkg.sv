// ------------------------------------------------------------------------------------------------
// d_pkg.sv : D stripe and sample pipe types and tables
// ------------------------------------------------------------------------------------------------

package d_pkg;

  import surf_pkg::*;

  // ----------------------------------------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------------------------------------
  // Every box sum of a descriptor Haar window (2h x h pixels, h <= 3) lies in 0..4,590, below
  // 2^13, so the low 13 bits of each integral value give every box sum exactly and the D
  // stripe stores only those. A response, the difference of two boxes, needs 14 bits.
  localparam int unsigned CORNER_BITS   = 13;
  localparam int unsigned RESPONSE_BITS = 14;
  localparam int unsigned CORNERS       = 8;
  localparam int unsigned BANKS         = STRIPE_BANKS;
  localparam int unsigned POSITION_BITS = 32;
  localparam int unsigned WEIGHT_BITS   = 16;
  localparam int unsigned PRODUCT_BITS  = 30;
  localparam int unsigned SUM_BITS      = 35;
  localparam int unsigned RESULT_DEPTH  = 2;

  typedef logic [CORNER_BITS-1:0]          corner_value_t;
  typedef logic [BANKS-1:0]                bank_mask_t;
  typedef logic signed [POSITION_BITS-1:0] position_t;
  typedef logic signed [11:0]              edge_t;

  // ----------------------------------------------------------------------------------------------
  // Corner order: 0 LT, 1 MT, 2 RT, 3 LN, 4 RN, 5 LB, 6 MB, 7 RB (MN is unused)
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned CORNER_COLUMN [CORNERS] = '{0, 1, 2, 0, 2, 0, 1, 2};
  localparam int unsigned CORNER_ROW    [CORNERS] = '{0, 0, 0, 1, 1, 2, 2, 2};

  // ----------------------------------------------------------------------------------------------
  // Stream records inside a pipe
  // ----------------------------------------------------------------------------------------------
  typedef struct packed {
    logic       first;     // first sample of its job
    logic       last;      // last sample of its job
    logic [3:0] rank;      // rank of k^2 + l^2 in the sample weight table
  } sample_tag_t;

  typedef struct packed {
    sample_tag_t tag;
    logic        read_first;   // first read of its sample
    logic        read_last;    // last read of its sample
  } read_tag_t;

  typedef struct packed {
    trig_t         cosine;
    trig_t         sine;
    logic [1:0]    cell_class;   // 0 corner, 1 edge, 2 inner cell
    partial_slot_t slot;
    cell_index_t   cell_index;
  } job_info_t;

  // ----------------------------------------------------------------------------------------------
  // Weights (Specification, section Algorithm in fixed point, Descriptor, steps 7 and 9)
  // ----------------------------------------------------------------------------------------------
  // round(255 exp(-d / 12.5)) for d = k^2 + l^2 in 0, 1, 2, 4, 5, 8, 9, 10, 13, 16, 17, 18, 20,
  // 25, 32
  localparam int unsigned SAMPLE_WEIGHT [15] = '{
    255, 235, 217, 185, 171, 134, 124, 115, 90, 71, 65, 60, 51, 35, 20
  };

  // round(255 exp(-((ic - 1.5)^2 + (jc - 1.5)^2) / 4.5)) for corner, edge and inner cells
  localparam int unsigned CELL_WEIGHT [3] = '{94, 146, 228};

  // Rank of k^2 + l^2 from |k| and |l|, both 0..4
  function automatic logic [4:0] square(input logic [2:0] value);
    unique case (value)
      3'd0:    return 5'd0;
      3'd1:    return 5'd1;
      3'd2:    return 5'd4;
      3'd3:    return 5'd9;
      default: return 5'd16;
    endcase
  endfunction

  function automatic logic [3:0] distance_rank(input logic [2:0] k, input logic [2:0] l);
    logic [5:0] d;
    d = 6'(square(k)) + 6'(square(l));
    unique case (d)
      6'd0:    return 4'd0;
      6'd1:    return 4'd1;
      6'd2:    return 4'd2;
      6'd4:    return 4'd3;
      6'd5:    return 4'd4;
      6'd8:    return 4'd5;
      6'd9:    return 4'd6;
      6'd10:   return 4'd7;
      6'd13:   return 4'd8;
      6'd16:   return 4'd9;
      6'd17:   return 4'd10;
      6'd18:   return 4'd11;
      6'd20:   return 4'd12;
      6'd25:   return 4'd13;
      6'd32:   return 4'd14;
      default: return 4'd15;
    endcase
  endfunction

  // Product of sample and cell weight, indexed {cell_class, rank}; the cell weight G is folded
  // into each sample so that the cell sums need no multiplier
  typedef logic [WEIGHT_BITS-1:0] weight_table_t [64];

  function automatic weight_table_t weight_table();
    weight_table_t table_value;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 16; r++) begin
        if (c < 3 && r < 15) table_value[c*16+r] = WEIGHT_BITS'(SAMPLE_WEIGHT[r] * CELL_WEIGHT[c]);
        else                 table_value[c*16+r] = '0;
      end
    end
    return table_value;
  endfunction

  localparam weight_table_t WEIGHT_TABLE = weight_table();

  // ----------------------------------------------------------------------------------------------
  // Small modular arithmetic
  // ----------------------------------------------------------------------------------------------
  // Every reduction is split into a partial sum t and a reduction of t by parallel subtractions,
  // one pipeline stage each, and no constant product takes a multiplier.
  typedef logic [6:0] partial29_t;     // t <= 127
  typedef logic [7:0] partial44_t;     // t <= 203

  // 3 a for a <= 31, a table
  function automatic logic [6:0] triple(input logic [4:0] a);
    return {a, 1'b0} + 7'(a);
  endfunction

  typedef logic [6:0] triple_table_t [32];

  function automatic triple_table_t triple_table();
    triple_table_t table_value;
    for (int a = 0; a < 32; a++) table_value[a] = triple(5'(a));
    return table_value;
  endfunction

  localparam triple_table_t TRIPLE = triple_table();

  // Column x <= 1023, x = 32 a + b = 29 a + t with t = 3 a + b
  function automatic partial29_t column_partial(input logic [9:0] x);
    return TRIPLE[x[9:5]] + 7'(x[4:0]);
  endfunction

  // Row y <= 511 for mod 29, y = 32 a + b, t = 3 a + b
  function automatic partial29_t row_partial29(input logic [8:0] y);
    return TRIPLE[{1'b0, y[8:5]}] + 7'(y[4:0]);
  endfunction

  // Row y <= 511 for mod 44, y = 64 a + b and 64 = 20 (mod 44), t = 20 a + b
  function automatic partial44_t row_partial44(input logic [8:0] y);
    logic [7:0] twenty;
    unique case (y[8:6])
      3'd0:    twenty = 8'd0;
      3'd1:    twenty = 8'd20;
      3'd2:    twenty = 8'd40;
      3'd3:    twenty = 8'd60;
      3'd4:    twenty = 8'd80;
      3'd5:    twenty = 8'd100;
      3'd6:    twenty = 8'd120;
      default: twenty = 8'd140;
    endcase
    return twenty + 8'(y[5:0]);
  endfunction

  // x >= k for a constant k, as a chain of ANDs and ORs from the low bit up. Written this way
  // a comparison maps to a few LUTs instead of a carry chain.
  function automatic logic at_least(input logic [11:0] x, input int unsigned k);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 12; i++) result = k[i] ? (x[i] & result) : (x[i] | result);
    return result;
  endfunction

  // Quotient of t <= 127 by 29
  function automatic logic [2:0] quotient29(input partial29_t t);
    logic [3:0] above;
    for (int n = 0; n < 4; n++) above[n] = at_least(12'(t), 29 * (n + 1));
    unique case (above)
      4'b1111: return 3'd4;
      4'b0111: return 3'd3;
      4'b0011: return 3'd2;
      4'b0001: return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  // Remainder of t <= 127 by 29: t - 29 q modulo 32
  function automatic logic [4:0] remainder29(input partial29_t t);
    logic [2:0] quotient;
    logic [4:0] correction;
    quotient = quotient29(t);
    unique case (quotient)
      3'd0:    correction = 5'd0;
      3'd1:    correction = 5'd3;     // -29 mod 32
      3'd2:    correction = 5'd6;
      3'd3:    correction = 5'd9;
      default: correction = 5'd12;
    endcase
    return t[4:0] + correction;
  endfunction

  // Remainder of t <= 203 by 44: t - 44 q modulo 64
  function automatic logic [5:0] remainder44(input partial44_t t);
    logic [3:0] above;
    logic [5:0] correction;
    for (int n = 0; n < 4; n++) above[n] = at_least(12'(t), 44 * (n + 1));
    unique case (above)
      4'b1111: correction = 6'd16;    // -176 mod 64
      4'b0111: correction = 6'd60;
      4'b0011: correction = 6'd40;
      4'b0001: correction = 6'd20;
      default: correction = 6'd0;
    endcase
    return t[5:0] + correction;
  endfunction

  // (a + b) mod 29 for residues a, b <= 28
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] add29(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] sum;
    logic       wrap;
    sum  = 6'(a) + 6'(b);
    wrap = at_least(12'(sum), 29);             // lookup tables, not a carry chain
    return sum[4:0] + {3'd0, wrap, wrap};      // less 29, as plus 3 modulo 32
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // (3 m) mod 29 and the word offset (m mod 44) * 23 of a stripe row, tables
  typedef logic [4:0]   bank_table_t [32];
  typedef stripe_addr_t base_table_t [64];

  function automatic bank_table_t triple29_table();
    bank_table_t table_value;
    for (int m = 0; m < 32; m++) table_value[m] = 5'((3 * m) % 29);
    return table_value;
  endfunction

  function automatic base_table_t row_base_table();
    base_table_t table_value;
    for (int m = 0; m < 64; m++) table_value[m] = stripe_addr_t'((m % 44) * 23);
    return table_value;
  endfunction

  localparam bank_table_t TRIPLE29 = triple29_table();
  localparam base_table_t ROW_BASE = row_base_table();

  // Word offset 23 m of stripe row m <= 43, as 8 (3 m) - m modulo 2^10 in two carry chains
  function automatic stripe_addr_t row_base(input logic [5:0] m);
    logic [6:0] triple_m;
    triple_m = {m, 1'b0} + 7'(m);
    return {triple_m, 3'b000} - stripe_addr_t'(m);
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Write lanes of the stripe writer
  // ----------------------------------------------------------------------------------------------
  // The four columns of a write group go to four consecutive banks modulo 29. Bank b listens to
  // lane b mod 5, and banks 25 to 28 to lanes 0 to 3. Any four consecutive banks then have four
  // different lanes, so each bank's staging register loads from one fixed lane.
  localparam int unsigned WRITE_LANES = 5;

  typedef logic [BANKS-1:0][2:0]                bank_lane_table_t;
  typedef logic [31:0][WRITE_LANES-1:0][1:0]    lane_source_table_t;

  function automatic bank_lane_table_t bank_lane_table();
    bank_lane_table_t table_value;
    for (int b = 0; b < int'(BANKS); b++) table_value[b] = 3'((b < 25) ? b % 5 : b - 25);
    return table_value;
  endfunction

  localparam bank_lane_table_t BANK_LANE = bank_lane_table();

  // Column of the group that each lane carries, by the bank of the group's first column
  function automatic lane_source_table_t lane_source_table();
    lane_source_table_t table_value;
    table_value = '0;
    for (int f = 0; f < int'(BANKS); f++) begin
      for (int j = 0; j < 4; j++) table_value[f][BANK_LANE[(f + j) % int'(BANKS)]] = 2'(j);
    end
    return table_value;
  endfunction

  localparam lane_source_table_t LANE_SOURCE = lane_source_table();

endpackage
