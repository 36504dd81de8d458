// ------------------------------------------------------------------------------------------------
// atan2_cordic.sv : vectoring CORDIC arctangent on a five-stage ring
// ------------------------------------------------------------------------------------------------

// Specification, section Algorithm in fixed point, Fixed-point arctangent. Three front stages
// take the half-plane and normalize with two multipliers, X = |x| 2^(17-n) 2^7 and
// Y = +-y 2^(17-n) 2^7, which is x << (24 - n) when |x| and |y| are below 2^17. The rotations
// then run on a ring of CORDIC_RING = 5 stages that each vector passes three times, stage k
// rotating by step k + 5 p on pass p, steps 0 to 14. Step 15 adds angle 0 to z and only moves
// x and y, which the result does not use, so it is left out. Inputs must arrive a multiple of
// three cycles apart: a vector returns to stage 0 five and ten cycles after it entered, which
// is never the cycle of a new input, nor of another vector's return (5 and 10 differ mod 3).
// An output register after the ring keeps CORDIC_LATENCY at 3 + 16 cycles. Since every vector
// takes exactly that time, the tag bypasses the ring in a 16-entry distributed RAM that is
// written and read at one free-running pointer every cycle.
module atan2_cordic
  import surf_pkg::*;
  import orient_pkg::*;
#(
  parameter int unsigned IN_BITS  = 18,    // |x|, |y| below 2^17
  parameter int unsigned TAG_BITS = 1
) (
  input  logic                      clk_core_i,
  input  logic                      rst_core_n_i,
  input  logic                      valid_i,
  input  logic signed [IN_BITS-1:0] y_i,
  input  logic signed [IN_BITS-1:0] x_i,
  input  logic [TAG_BITS-1:0]       tag_i,
  output logic                      valid_o,
  output angle_t                    angle_o,
  output logic [TAG_BITS-1:0]       tag_o
);

  localparam int unsigned MSB = CORDIC_BITS - 1;

  typedef logic signed [CORDIC_BITS-1:0] word_t;
  typedef logic signed [17:0]            operand_t;

  typedef struct packed {
    logic [1:0]          pass;     // 0, 1, 2
    logic                zero;
    word_t               x;
    word_t               y;
    angle_t              z;
  } vector_t;

  // ----------------------------------------------------------------------------------------------
  // Stage 1: half-plane, x and y negated when x < 0, and the magnitude bits |x| | |y|
  // ----------------------------------------------------------------------------------------------
  logic                valid1_q;
  logic                half1_q;
  operand_t            x1_q;
  operand_t            y1_q;
  logic [16:0]         magnitude1_q;
  logic [TAG_BITS-1:0] tag1_q;
  operand_t            x_wide;
  operand_t            y_wide;
  operand_t            x_negated;
  operand_t            y_negated;
  operand_t            x_half;
  logic [16:0]         y_abs;

  assign x_wide    = operand_t'(x_i);
  assign y_wide    = operand_t'(y_i);
  assign x_negated = -x_wide;
  assign y_negated = -y_wide;
  assign x_half    = x_wide[17] ? x_negated : x_wide;
  assign y_abs     = y_wide[17] ? y_negated[16:0] : y_wide[16:0];

  always_ff @(posedge clk_core_i) begin
    half1_q      <= x_wide[17];
    x1_q         <= x_half;
    y1_q         <= x_wide[17] ? y_negated : y_wide;
    magnitude1_q <= x_half[16:0] | y_abs;
    tag1_q       <= tag_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 2: scale 2^(17-n) from the leading one of the magnitude, bit-reversed
  // ----------------------------------------------------------------------------------------------
  logic                valid2_q;
  logic                half2_q;
  logic                zero2_q;
  operand_t            x2_q;
  operand_t            y2_q;
  logic [16:0]         scale2_q;
  logic [TAG_BITS-1:0] tag2_q;
  logic [16:0]         leading;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int b = 16; b >= 0; b--) begin
      leading[b] = magnitude1_q[b] && !seen;
      seen       = seen || magnitude1_q[b];
    end
  end

  always_ff @(posedge clk_core_i) begin
    half2_q <= half1_q;
    zero2_q <= (magnitude1_q == '0);
    x2_q    <= x1_q;
    y2_q    <= y1_q;
    tag2_q  <= tag1_q;
    for (int b = 0; b < 17; b++) scale2_q[b] <= leading[16 - b];
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 3: normalized X and Y (MULT18X18D), the ring entry
  // ----------------------------------------------------------------------------------------------
  logic signed [19:0] product_x3_q;   // below 2^17 in magnitude
  logic signed [19:0] product_y3_q;
  logic               valid3_q;
  logic               half3_q;
  logic               zero3_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid1_q <= valid_i;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  // the products are held at 0 (synchronous reset) when no vector enters, see the ring
  always_ff @(posedge clk_core_i) begin
    if (!valid2_q) begin
      product_x3_q <= '0;
      product_y3_q <= '0;
    end else begin
      product_x3_q <= 20'(x2_q * $signed({1'b0, scale2_q}));
      product_y3_q <= 20'(y2_q * $signed({1'b0, scale2_q}));
    end
    half3_q      <= half2_q;
    zero3_q      <= zero2_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Ring: stage k rotates by step k + 5 pass
  // ----------------------------------------------------------------------------------------------
  vector_t entry;
  vector_t ring_in  [CORDIC_RING];
  vector_t ring_q   [CORDIC_RING];
  logic    valid_in [CORDIC_RING];
  logic    valid_q  [CORDIC_RING];
  logic    returning;

  assign entry = '{pass: 2'd0, zero: zero3_q,
                   x: word_t'(product_x3_q) <<< 7, y: word_t'(product_y3_q) <<< 7,
                   z: half3_q ? 16'h8000 : 16'h0000};

  assign returning = valid_q[CORDIC_RING-1] && (ring_q[CORDIC_RING-1].pass != 2'd2);

  always_comb begin
    ring_in[0]      = returning ? ring_q[CORDIC_RING-1] : entry;
    ring_in[0].pass = returning ? ring_q[CORDIC_RING-1].pass + 2'd1 : 2'd0;
    valid_in[0]     = returning || valid3_q;
    for (int k = 1; k < int'(CORDIC_RING); k++) begin
      ring_in[k]  = ring_q[k-1];
      valid_in[k] = valid_q[k-1];
    end
  end

  // Each stage also registers the shifted x and y that the next stage needs, once for each pass
  // with the shift of that pass: the copy of the vector's next pass takes the value and the
  // others are held at 0 (synchronous reset), so the next stage selects its shifted operand by
  // an OR. Stage 0 takes the entry, which is 0 when no vector enters, or the copies of pass 1
  // and 2 of the last stage.
  word_t gated_x_q [CORDIC_RING][3];
  word_t gated_y_q [CORDIC_RING][3];

  for (genvar k = 0; k < CORDIC_RING; k++) begin : g_stage
    localparam logic [3:0] FIRST_STEP  = 4'(k);
    localparam logic [3:0] SECOND_STEP = 4'(k + CORDIC_RING);
    localparam logic [3:0] THIRD_STEP  = 4'(k + 2 * CORDIC_RING);
    localparam int unsigned NEXT       = (k + 1) % CORDIC_RING;   // the next stage

    word_t      shifted_x;
    word_t      shifted_y;
    angle_t     angle;
    logic       negative;
    word_t      x_next;
    word_t      y_next;
    logic [1:0] next_pass;
    logic       next_valid;

    if (k == 0) begin : g_entry
      assign shifted_x = entry.x | gated_x_q[CORDIC_RING-1][1] | gated_x_q[CORDIC_RING-1][2];
      assign shifted_y = entry.y | gated_y_q[CORDIC_RING-1][1] | gated_y_q[CORDIC_RING-1][2];
    end else begin : g_inner
      assign shifted_x = gated_x_q[k-1][0] | gated_x_q[k-1][1] | gated_x_q[k-1][2];
      assign shifted_y = gated_y_q[k-1][0] | gated_y_q[k-1][1] | gated_y_q[k-1][2];
    end

    if (k == CORDIC_RING - 1) begin : g_return
      assign next_pass  = ring_in[k].pass + 2'd1;
      assign next_valid = valid_in[k] && (ring_in[k].pass != 2'd2);
    end else begin : g_forward
      assign next_pass  = ring_in[k].pass;
      assign next_valid = valid_in[k];
    end

    always_comb begin
      case (ring_in[k].pass)
        2'd0:    angle = cordic_angle(FIRST_STEP);
        2'd1:    angle = cordic_angle(SECOND_STEP);
        default: angle = cordic_angle(THIRD_STEP);
      endcase
    end

    // y < 0 rotates the other way: add the complement and one
    assign negative = ring_in[k].y[MSB];
    assign x_next   = ring_in[k].x + (shifted_y ^ {CORDIC_BITS{negative}}) + word_t'(negative);
    assign y_next   = ring_in[k].y + (shifted_x ^ {CORDIC_BITS{!negative}}) + word_t'(!negative);

    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) valid_q[k] <= 1'b0;
      else               valid_q[k] <= valid_in[k];
    end

    always_ff @(posedge clk_core_i) begin
      ring_q[k].pass <= ring_in[k].pass;
      ring_q[k].zero <= ring_in[k].zero;
      ring_q[k].x    <= x_next;
      ring_q[k].y    <= y_next;
      ring_q[k].z    <= ring_in[k].z + (angle ^ {16{negative}}) + angle_t'(negative);
      for (int p = 0; p < 3; p++) begin
        if (!(next_valid && (next_pass == 2'(p)))) begin
          gated_x_q[k][p] <= '0;
          gated_y_q[k][p] <= '0;
        end else begin
          gated_x_q[k][p] <= x_next >>> (NEXT + CORDIC_RING * p);
          gated_y_q[k][p] <= y_next >>> (NEXT + CORDIC_RING * p);
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Output register after the third pass
  // ----------------------------------------------------------------------------------------------
  logic                valid_out_q;
  angle_t              angle_out_q;

  // Tag delay: the entry at the pointer was written 16 cycles before, so the tag register takes
  // tag2 16 + 1 cycles late, 2 + 17 = CORDIC_LATENCY after tag_i, in every cycle whether or not
  // a vector is in the ring. Any pointer value gives that delay, so the pointer has no reset and
  // counts through reset, as a delay line of flip-flops shifts through it; its initial value
  // only keeps four-state simulation free of X (the configuration clears it as well).
  localparam int unsigned TAG_DEPTH = 3 * CORDIC_RING + 1;   // ring passes and output register

  /* verilator lint_off PROCASSINIT */
  logic [3:0]          tag_pointer_q = 4'd0;   // initial value, no reset: see above
  /* verilator lint_on PROCASSINIT */
  logic [TAG_BITS-1:0] tag_memory_q [TAG_DEPTH];
  logic [TAG_BITS-1:0] tag_out_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) valid_out_q <= 1'b0;
    else               valid_out_q <= valid_q[CORDIC_RING-1]
                                      && (ring_q[CORDIC_RING-1].pass == 2'd2);
  end

  always_ff @(posedge clk_core_i) begin
    angle_out_q <= ring_q[CORDIC_RING-1].zero ? 16'h0000 : ring_q[CORDIC_RING-1].z;
  end

  always_ff @(posedge clk_core_i) begin
    tag_pointer_q               <= tag_pointer_q + 4'd1;
    tag_memory_q[tag_pointer_q] <= tag2_q;
    tag_out_q                   <= tag_memory_q[tag_pointer_q];
  end

  assign valid_o = valid_out_q;
  assign angle_o = angle_out_q;
  assign tag_o   = tag_out_q;

endmodule
