// ------------------------------------------------------------------------------------------------
// orient_pkg.sv : orientation engine types, tables and stripe arithmetic
// ------------------------------------------------------------------------------------------------

package orient_pkg;

  import surf_pkg::*;

  // ----------------------------------------------------------------------------------------------
  // Sizes (Specification, section Algorithm in fixed point, Orientation)
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned READ_LANES     = 3;      // corner columns L, M, R of one row
  localparam int unsigned BEATS          = 3;      // corner rows T, N, B, one a cycle
  localparam int unsigned SPAN           = 11;     // offsets -5..5 on each axis
  localparam int unsigned CORDIC_STEPS   = 16;
  localparam int unsigned CORDIC_BITS    = 27;
  localparam int unsigned CORDIC_RING    = 5;      // rotation stages, each passed three times
  localparam int unsigned RESPONSE_BITS  = 18;
  localparam int unsigned HAAR_BITS      = 16;     // Haar responses, integral modulo 2^16
  localparam int unsigned BIN_BITS       = 24;
  localparam int unsigned TOTAL_BITS     = 25;
  localparam int unsigned MAGNITUDE_BITS = 36;
  localparam int unsigned WINDOW_READS   = ORIENT_BINS + ORIENT_WINDOW - 1;   // 83
  localparam int unsigned PEAK_READS     = ORIENT_BINS + 2;                   // 74
  localparam int unsigned RESULT_DEPTH   = 8;      // result FIFO, also the job credit
  localparam int unsigned LAST_COLUMN    = FRAME_WIDTH - 1;
  // Banks that can hold a read column past bank 28: the columns of a beat lie within 12 of the
  // reference column, so a column of the next 29 has c mod 29 <= 11
  localparam int unsigned WRAP_BANKS     = 12;

  typedef logic [6:0]                        bin_t;
  typedef logic signed [RESPONSE_BITS-1:0]   response_t;
  typedef logic signed [BIN_BITS-1:0]        bin_sum_t;
  typedef logic [TOTAL_BITS-1:0]             total_t;
  typedef logic [MAGNITUDE_BITS-1:0]         magnitude_t;
  typedef logic [3:0]                        span_t;   // offset + 5

  typedef logic [HAAR_BITS-1:0]              haar_word_t;
  typedef logic signed [HAAR_BITS-1:0]       haar_t;

  // Bank of one read lane: the corner column's c mod 29, and whether the lane reads it at all
  // (not when the column is left of the frame); a cleared record selects no bank
  typedef struct packed {
    logic       read;
    logic [4:0] bank;
  } lane_bank_t;

  // One sample's corners, sequencer to Haar stage. Bank b of the O stripe holds the columns
  // c with c mod 29 = b. The read columns lie within 12 of the reference column (L clamped
  // into the frame), so bank b reads word base + quotient, plus one where b < residue, which
  // is only ever needed for the banks below WRAP_BANKS.
  typedef struct packed {
    lane_bank_t [READ_LANES-1:0]             lane;       // banks of L, M, R
    logic [WRAP_BANKS-1:0]                   wrap;       // bank b < reference residue
    logic [4:0]                              quotient;   // reference column div 29
    logic [BEATS-1:0]                        row_zero;   // T, N, B above the frame
    stripe_addr_t [BEATS-1:0]                row_base;   // (r mod 44) * 23 of T, N, B
    logic [7:0]                              weight;
    logic                                    bank;       // bin bank of the keypoint
    logic                                    first;      // first sample of the keypoint
    logic                                    last;       // last sample of the keypoint
  } sample_t;

  // Window stage to peak stage
  typedef struct packed {
    kp_index_t  index;
    logic       half;
    logic [3:0] shift;
    bin_t       first;
    magnitude_t magnitude;
  } window_summary_t;

  // Peak stage to finish stage
  typedef struct packed {
    kp_index_t index;
    logic      zero_vector;
    bin_sum_t  first_x;
    bin_sum_t  first_y;
    logic      second_found;
    logic      second_valid;
    bin_sum_t  second_x;
    bin_sum_t  second_y;
  } peak_summary_t;

  // ----------------------------------------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------------------------------------

  // round(255 exp(-(i^2 + j^2) / 12.5)) by |i|, |j|
  function automatic logic [7:0] sample_weight(input logic [2:0] abs_i, input logic [2:0] abs_j);
    case ({abs_i, abs_j})
      6'o00: return 8'd255; 6'o01: return 8'd235; 6'o02: return 8'd185; 6'o03: return 8'd124;
      6'o04: return 8'd71;  6'o05: return 8'd35;
      6'o10: return 8'd235; 6'o11: return 8'd217; 6'o12: return 8'd171; 6'o13: return 8'd115;
      6'o14: return 8'd65;  6'o15: return 8'd32;
      6'o20: return 8'd185; 6'o21: return 8'd171; 6'o22: return 8'd134; 6'o23: return 8'd90;
      6'o24: return 8'd51;  6'o25: return 8'd25;
      6'o30: return 8'd124; 6'o31: return 8'd115; 6'o32: return 8'd90;  6'o33: return 8'd60;
      6'o34: return 8'd35;  6'o35: return 8'd17;
      6'o40: return 8'd71;  6'o41: return 8'd65;  6'o42: return 8'd51;  6'o43: return 8'd35;
      6'o44: return 8'd20;
      6'o50: return 8'd35;  6'o51: return 8'd32;  6'o52: return 8'd25;  6'o53: return 8'd17;
      default: return 8'd0;
    endcase
  endfunction

  // round(atan(2^-i) 65536 / (2 pi))
  function automatic angle_t cordic_angle(input logic [3:0] step);
    case (step)
      4'd0:  return 16'd8192;
      4'd1:  return 16'd4836;
      4'd2:  return 16'd2555;
      4'd3:  return 16'd1297;
      4'd4:  return 16'd651;
      4'd5:  return 16'd326;
      4'd6:  return 16'd163;
      4'd7:  return 16'd81;
      4'd8:  return 16'd41;
      4'd9:  return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // Largest |i| of the samples in row j_index - 5
  function automatic span_t sample_reach(input span_t j_index);
    case (j_index)
      4'd0, 4'd10: return 4'd3;
      4'd1, 4'd9:  return 4'd4;
      default:     return 4'd5;
    endcase
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Stripe arithmetic (Specification, section Banked stripe): each product is one registered
  // MULT18X18D, which costs no logic cells
  // ----------------------------------------------------------------------------------------------

  // Division by 29 and 44 as (v * 565) >> 14 and (v * 373) >> 14, exact for 10-bit and 9-bit v
  function automatic logic [19:0] times565(input logic [9:0] value);
    return 20'(value) * 20'd565;
  endfunction

  function automatic logic [17:0] times373(input logic [8:0] value);
    return 18'(value) * 18'd373;
  endfunction

  function automatic logic [4:0] quotient29(input logic [19:0] product);
    return 5'(product >> 14);
  endfunction

  function automatic logic [3:0] quotient44(input logic [17:0] product);
    return 4'(product >> 14);
  endfunction

  function automatic logic [9:0] times29(input logic [4:0] quotient);
    return 10'(quotient) * 10'd29;
  endfunction

  function automatic logic [8:0] times44(input logic [3:0] quotient);
    return 9'(quotient) * 9'd44;
  endfunction

  // (r mod 44) * 23
  function automatic stripe_addr_t row_base(input logic [5:0] residue);
    return stripe_addr_t'(residue) * stripe_addr_t'(23);
  endfunction

  // bitlen of a non-negative value of up to 25 bits
  function automatic logic [4:0] bit_length(input logic [24:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 25; i++) if (value[i]) length = 5'(i + 1);
    return length;
  endfunction

endpackage
