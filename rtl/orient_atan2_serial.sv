// ------------------------------------------------------------------------------------------------
// orient_atan2_serial.sv : multicycle CORDIC arctangent of window sums
// ------------------------------------------------------------------------------------------------

// Specification, section Algorithm in fixed point, Fixed-point arctangent: the same steps as
// atan2_cordic on one input at a time. The half-plane negation of x and y is taken before the
// normalization, which gives the same words since the normalization is an exact left shift
// (|x| | |y| ends at bit 23 of the 27-bit words); the half-plane cycle then only sets z. The
// normalization shifts by 8 while the magnitude bits stay below 2^16 and then by 1 until bit 23
// is set, which gives the shift 24 - n in at most nine cycles. Each rotation takes two cycles,
// the shifted operands being registered first. The shift v >>> step is formed by multipliers as
// (v 2^(15 - step)) >>> 15, with v split into its top 18 bits (signed) and low 9 bits: the two
// products occupy disjoint bits, so the rotation joins their registered parts with an OR, in
// the same LUT as the sign of the rotation. From start_i to done_o takes 36 to 45 cycles.
module orient_atan2_serial
  import surf_pkg::*;
  import orient_pkg::*;
(
  input  logic     clk_core_i,
  input  logic     rst_core_n_i,
  input  logic     start_i,
  input  bin_sum_t y_i,
  input  bin_sum_t x_i,
  output logic     done_o,
  output angle_t   angle_o
);

  localparam int unsigned MSB = CORDIC_BITS - 1;

  typedef logic signed [CORDIC_BITS-1:0] word_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MAGNITUDE,
    STATE_NORMALIZE,
    STATE_HALF,
    STATE_SHIFT,
    STATE_ROTATE
  } state_e;

  state_e              state_q;
  logic                done_q;
  logic [3:0]          step_q;
  logic                zero_q;
  logic [BIN_BITS-1:0] magnitude_q;
  bin_sum_t            start_x_q;
  bin_sum_t            start_y_q;
  word_t               x_q;
  word_t               y_q;
  angle_t              z_q;

  logic [15:0]         scale_q;        // 2^(15 - step)
  logic signed [34:0]  x_high_product;
  logic signed [34:0]  y_high_product;
  logic [24:0]         x_low_product;
  logic [24:0]         y_low_product;
  word_t               x_high_q;         // bits 26..0 of x >>> step from the top 18 bits of x
  word_t               y_high_q;
  logic [8:0]          x_low_q;          // bits 8..0 from the low 9 bits of x
  logic [8:0]          y_low_q;
  word_t               x_shifted;
  word_t               y_shifted;
  logic [BIN_BITS-1:0] abs_x;
  logic [BIN_BITS-1:0] abs_y;
  logic signed [BIN_BITS:0] y_half;     // y negated when x < 0, one bit wider for -(-2^23)
  logic                zero;
  logic                normal;
  logic                coarse;

  assign abs_x  = start_x_q[BIN_BITS-1] ? BIN_BITS'(-start_x_q) : BIN_BITS'(start_x_q);
  assign abs_y  = start_y_q[BIN_BITS-1] ? BIN_BITS'(-start_y_q) : BIN_BITS'(start_y_q);
  assign y_half = start_x_q[BIN_BITS-1] ? -(BIN_BITS+1)'(start_y_q) : (BIN_BITS+1)'(start_y_q);
  assign zero   = (magnitude_q == '0);
  assign normal = magnitude_q[BIN_BITS-1] || zero;
  assign coarse = (magnitude_q[BIN_BITS-1:16] == '0);

  // v >>> step by MULT18X18D: v 2^(15 - step) = high 2^(24 - step) + low 2^(15 - step), where
  // low 2^(15 - step) < 2^(24 - step), so the sum is the OR of the two parts; bits 41..15 of it
  // are bits 32..6 of the high product and bits 23..15 of the low one
  assign x_high_product = $signed(x_q[MSB:9]) * $signed({1'b0, scale_q});
  assign y_high_product = $signed(y_q[MSB:9]) * $signed({1'b0, scale_q});
  assign x_low_product  = x_q[8:0] * scale_q;
  assign y_low_product  = y_q[8:0] * scale_q;
  assign x_shifted      = x_high_q | word_t'(x_low_q);
  assign y_shifted      = y_high_q | word_t'(y_low_q);

  // sequence
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q <= STATE_IDLE;
      done_q  <= 1'b0;
      step_q  <= 4'd0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        STATE_IDLE:      if (start_i) state_q <= STATE_MAGNITUDE;
        STATE_MAGNITUDE: state_q <= STATE_NORMALIZE;
        STATE_NORMALIZE: if (normal) state_q <= STATE_HALF;
        STATE_HALF: begin
          state_q <= STATE_SHIFT;
          step_q  <= 4'd0;
        end
        STATE_SHIFT:     state_q <= STATE_ROTATE;
        STATE_ROTATE: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'(CORDIC_STEPS - 1)) begin
            state_q <= STATE_IDLE;
            done_q  <= 1'b1;
          end else begin
            state_q <= STATE_SHIFT;
          end
        end
        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // normalization
  always_ff @(posedge clk_core_i) begin
    if ((state_q == STATE_IDLE) && start_i) begin
      start_x_q <= x_i;
      start_y_q <= y_i;
    end
    if (state_q == STATE_MAGNITUDE) begin
      magnitude_q <= abs_x | abs_y;
    end else if ((state_q == STATE_NORMALIZE) && !normal) begin
      magnitude_q <= coarse ? (magnitude_q << 8) : (magnitude_q << 1);
    end
    if (state_q == STATE_NORMALIZE) zero_q <= zero;
  end

  // datapath
  always_ff @(posedge clk_core_i) begin
    case (state_q)
      STATE_MAGNITUDE: begin
        x_q <= word_t'(abs_x);
        y_q <= word_t'(y_half);
      end
      STATE_NORMALIZE: begin
        if (!normal) begin
          x_q <= x_q <<< (coarse ? 8 : 1);
          y_q <= y_q <<< (coarse ? 8 : 1);
        end
      end
      STATE_HALF: begin
        z_q     <= start_x_q[BIN_BITS-1] ? 16'h8000 : 16'h0000;
        scale_q <= 16'h8000;
      end
      STATE_SHIFT: begin
        x_high_q <= word_t'(x_high_product >>> 6);
        y_high_q <= word_t'(y_high_product >>> 6);
        x_low_q  <= 9'(x_low_product >> 15);
        y_low_q  <= 9'(y_low_product >> 15);
      end
      STATE_ROTATE: begin
        scale_q <= scale_q >> 1;
        if (!y_q[MSB]) begin
          x_q <= x_q + y_shifted;
          y_q <= y_q - x_shifted;
          z_q <= z_q + cordic_angle(step_q);
        end else begin
          x_q <= x_q - y_shifted;
          y_q <= y_q + x_shifted;
          z_q <= z_q - cordic_angle(step_q);
        end
      end
      default: ;
    endcase
  end

  assign done_o  = done_q;
  assign angle_o = zero_q ? 16'h0000 : z_q;

endmodule
