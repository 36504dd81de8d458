// ------------------------------------------------------------------------------------------------
// atan2_cordic.sv : vectoring CORDIC arctangent on an eight-stage ring
// ------------------------------------------------------------------------------------------------

// Specification, section Algorithm in fixed point, Fixed-point arctangent. Three front stages
// take the half-plane and normalize with two multipliers, X = |x| 2^(17-n) 2^7 and
// Y = +-y 2^(17-n) 2^7, which is x << (24 - n) when |x| and |y| are below 2^17. The 16
// rotations then run on a ring of CORDIC_RING stages that each vector passes twice, stage k
// rotating by step k on the first pass and k + 8 on the second. Inputs must arrive a multiple
// of three cycles apart: a vector returns to stage 0 eight cycles after it entered, which is
// then never the cycle of a new input. Output CORDIC_LATENCY cycles after the input, the tag
// alongside.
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
    logic                pass;
    logic                zero;
    word_t               x;
    word_t               y;
    angle_t              z;
    logic [TAG_BITS-1:0] tag;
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
  logic [TAG_BITS-1:0] tag3_q;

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

  always_ff @(posedge clk_core_i) begin
    product_x3_q <= 20'(x2_q * $signed({1'b0, scale2_q}));
    product_y3_q <= 20'(y2_q * $signed({1'b0, scale2_q}));
    half3_q      <= half2_q;
    zero3_q      <= zero2_q;
    tag3_q       <= tag2_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Ring: stage k rotates by step k + 8 pass
  // ----------------------------------------------------------------------------------------------
  vector_t entry;
  vector_t ring_in  [CORDIC_RING];
  vector_t ring_q   [CORDIC_RING];
  logic    valid_in [CORDIC_RING];
  logic    valid_q  [CORDIC_RING];
  logic    returning;

  assign entry = '{pass: 1'b0, zero: zero3_q,
                   x: word_t'(product_x3_q) <<< 7, y: word_t'(product_y3_q) <<< 7,
                   z: half3_q ? 16'h8000 : 16'h0000, tag: tag3_q};

  assign returning = valid_q[CORDIC_RING-1] && !ring_q[CORDIC_RING-1].pass;

  always_comb begin
    ring_in[0]      = returning ? ring_q[CORDIC_RING-1] : entry;
    ring_in[0].pass = returning;
    valid_in[0]     = returning || valid3_q;
    for (int k = 1; k < int'(CORDIC_RING); k++) begin
      ring_in[k]  = ring_q[k-1];
      valid_in[k] = valid_q[k-1];
    end
  end

  for (genvar k = 0; k < CORDIC_RING; k++) begin : g_stage
    localparam logic [3:0] FIRST_STEP  = 4'(k);
    localparam logic [3:0] SECOND_STEP = 4'(k + CORDIC_RING);

    word_t  shifted_x;
    word_t  shifted_y;
    angle_t angle;
    logic   negative;

    // y < 0 rotates the other way: add the complement and one
    assign negative  = ring_in[k].y[MSB];
    assign shifted_x = ring_in[k].pass ? (ring_in[k].x >>> SECOND_STEP)
                                       : (ring_in[k].x >>> FIRST_STEP);
    assign shifted_y = ring_in[k].pass ? (ring_in[k].y >>> SECOND_STEP)
                                       : (ring_in[k].y >>> FIRST_STEP);
    assign angle     = ring_in[k].pass ? cordic_angle(SECOND_STEP) : cordic_angle(FIRST_STEP);

    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) valid_q[k] <= 1'b0;
      else               valid_q[k] <= valid_in[k];
    end

    always_ff @(posedge clk_core_i) begin
      ring_q[k].pass <= ring_in[k].pass;
      ring_q[k].zero <= ring_in[k].zero;
      ring_q[k].tag  <= ring_in[k].tag;
      ring_q[k].x    <= ring_in[k].x + (shifted_y ^ {CORDIC_BITS{negative}})
                        + word_t'(negative);
      ring_q[k].y    <= ring_in[k].y + (shifted_x ^ {CORDIC_BITS{!negative}})
                        + word_t'(!negative);
      ring_q[k].z    <= ring_in[k].z + (angle ^ {16{negative}}) + angle_t'(negative);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Output after the second pass
  // ----------------------------------------------------------------------------------------------
  assign valid_o = valid_q[CORDIC_RING-1] && ring_q[CORDIC_RING-1].pass;
  assign angle_o = ring_q[CORDIC_RING-1].zero ? 16'h0000 : ring_q[CORDIC_RING-1].z;
  assign tag_o   = ring_q[CORDIC_RING-1].tag;

endmodule
