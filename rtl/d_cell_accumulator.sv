// ------------------------------------------------------------------------------------------------
// d_cell_accumulator.sv : Haar, rotation, weights and cell sums
// ------------------------------------------------------------------------------------------------

// Corner values are the integral modulo 2^13. Every box sum lies in 0..4,590, so the four box
// sums are formed modulo 2^13 and read as unsigned, and each response is the 14-bit difference
// of two of them.
module d_cell_accumulator
  import surf_pkg::*;
  import d_pkg::*;
(
  input  logic                          clk_core_i,
  input  logic                          rst_core_n_i,

  input  logic                          job_push_i,
  input  job_info_t                     job_info_i,

  input  logic                          valid_i,
  input  corner_value_t [CORNERS-1:0]   corner_i,
  input  read_tag_t                     read_tag_i,

  output cell_result_t                  result_o,
  output logic                          result_valid_o,
  input  logic                          result_ready_i
);

  typedef logic signed [RESPONSE_BITS-1:0] response_t;
  typedef logic signed [14:0]              rotated_t;
  typedef logic signed [PRODUCT_BITS-1:0]  product_t;
  typedef logic signed [SUM_BITS-1:0]      sum_t;

  typedef struct packed {
    partial_slot_t slot;
    cell_index_t   cell_index;
  } job_name_t;

  typedef struct packed {
    logic first;
    logic last;
  } bounds_t;

  // ----------------------------------------------------------------------------------------------
  // Job information, one entry per job between the generator and the rotation
  // ----------------------------------------------------------------------------------------------
  // Both queues sit in LUT RAM, written at the clock edge and read without a clock at a one-bit
  // pointer, so an entry leaves in the same cycle as from a register pair and its multiplexer
  (* ram_style = "distributed" *) job_info_t job_fifo_q [2];
  logic        job_write_q;
  logic        job_read_q;
  logic        job_pop;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      job_write_q <= 1'b0;
      job_read_q  <= 1'b0;
    end else begin
      if (job_push_i) job_write_q <= ~job_write_q;
      if (job_pop)    job_read_q  <= ~job_read_q;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (job_push_i) job_fifo_q[job_write_q] <= job_info_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Haar box sums
  // ----------------------------------------------------------------------------------------------
  // Corners 0 LT, 1 MT, 2 RT, 3 LN, 4 RN, 5 LB, 6 MB, 7 RB. The boxes of dx are
  // (c7 - c2) + (c1 - c6) and (c0 - c5) - (c1 - c6), those of dy are (c7 - c5) + (c3 - c4) and
  // (c0 - c2) - (c3 - c4).
  logic                      h1_valid_q;
  read_tag_t                 h1_tag_q;
  corner_value_t [5:0]       h1_difference_q;

  logic                      h2_valid_q;
  read_tag_t                 h2_tag_q;
  corner_value_t [3:0]       h2_box_q;

  always_ff @(posedge clk_core_i) begin
    h1_tag_q           <= read_tag_i;
    h1_difference_q[0] <= corner_i[7] - corner_i[2];
    h1_difference_q[1] <= corner_i[1] - corner_i[6];
    h1_difference_q[2] <= corner_i[0] - corner_i[5];
    h1_difference_q[3] <= corner_i[7] - corner_i[5];
    h1_difference_q[4] <= corner_i[3] - corner_i[4];
    h1_difference_q[5] <= corner_i[0] - corner_i[2];

    h2_tag_q    <= h1_tag_q;
    h2_box_q[0] <= h1_difference_q[0] + h1_difference_q[1];
    h2_box_q[1] <= h1_difference_q[2] - h1_difference_q[1];
    h2_box_q[2] <= h1_difference_q[3] + h1_difference_q[4];
    h2_box_q[3] <= h1_difference_q[5] - h1_difference_q[4];
  end

  // ----------------------------------------------------------------------------------------------
  // Merge of the two read phases of a split sample, then dx and dy
  // ----------------------------------------------------------------------------------------------
  // Each corner is read in one phase and reads 0 in the other, so the box sums of the two phases
  // add up modulo 2^13.
  logic                      h3_valid_q;
  sample_tag_t               h3_tag_q;
  response_t                 h3_dx_q;
  response_t                 h3_dy_q;
  job_info_t                 h3_job_q;
  corner_value_t [3:0]       stash_q;
  corner_value_t [3:0]       merged;
  logic                      complete;

  assign complete = h2_valid_q & h2_tag_q.read_last;
  assign job_pop  = complete & h2_tag_q.tag.first;

  // merged = box + (read_first ? 0 : stash), the choice inside the adder's carry cells
  for (genvar n = 0; n < 4; n++) begin : g_merge
    d_carry_add #(.WIDTH (CORNER_BITS)) u_merge (
      .a_i      (stash_q[n]),
      .b_i      (h2_box_q[n]),
      .gate_i   (h2_tag_q.read_first),
      .invert_i (1'b0),
      .carry_i  (1'b0),
      .sum_o    (merged[n])
    );
  end

  always_ff @(posedge clk_core_i) begin
    if (h2_valid_q && h2_tag_q.read_first && !h2_tag_q.read_last) stash_q <= h2_box_q;
    h3_tag_q <= h2_tag_q.tag;
    h3_dx_q  <= response_t'(merged[0]) - response_t'(merged[1]);
    h3_dy_q  <= response_t'(merged[2]) - response_t'(merged[3]);
    if (job_pop) h3_job_q <= job_fifo_q[job_read_q];
  end

  // ----------------------------------------------------------------------------------------------
  // Rotation products, three cycles
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned MULTIPLY_CYCLES = 3;

  // The weight table is read at the end of the three cycles, so they carry its 6-bit index
  logic [MULTIPLY_CYCLES-1:0][5:0]       r1_weight_index_q;
  product_t                              r1_dx_cos;
  product_t                              r1_dy_sin;
  product_t                              r1_dy_cos;
  product_t                              r1_dx_sin;

  d_multiplier #(.A_BITS(RESPONSE_BITS), .B_BITS(16), .P_BITS(PRODUCT_BITS)) u_dx_cos (
    .clk_core_i (clk_core_i), .a_i (h3_dx_q), .b_i (h3_job_q.cosine), .product_o (r1_dx_cos)
  );
  d_multiplier #(.A_BITS(RESPONSE_BITS), .B_BITS(16), .P_BITS(PRODUCT_BITS)) u_dy_sin (
    .clk_core_i (clk_core_i), .a_i (h3_dy_q), .b_i (h3_job_q.sine), .product_o (r1_dy_sin)
  );
  d_multiplier #(.A_BITS(RESPONSE_BITS), .B_BITS(16), .P_BITS(PRODUCT_BITS)) u_dy_cos (
    .clk_core_i (clk_core_i), .a_i (h3_dy_q), .b_i (h3_job_q.cosine), .product_o (r1_dy_cos)
  );
  d_multiplier #(.A_BITS(RESPONSE_BITS), .B_BITS(16), .P_BITS(PRODUCT_BITS)) u_dx_sin (
    .clk_core_i (clk_core_i), .a_i (h3_dx_q), .b_i (h3_job_q.sine), .product_o (r1_dx_sin)
  );

  always_ff @(posedge clk_core_i) begin
    r1_weight_index_q[0] <= {h3_job_q.cell_class, h3_tag_q.rank};
    for (int n = 1; n < int'(MULTIPLY_CYCLES); n++) begin
      r1_weight_index_q[n] <= r1_weight_index_q[n-1];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Job name and sample bounds from the merge stage to the magnitude stage
  // ----------------------------------------------------------------------------------------------
  // They pass the rotation products, the ra, rb stage and the weight products, 2 x 3 + 1 cycles,
  // in a delay line of eight places in LUT RAM. The place written advances every cycle; the
  // place read, one ahead of it, holds the entry of seven cycles before, and the magnitude stage
  // registers it. The reset restarts the place written and leaves the places as they are; the
  // magnitude stage is not valid in the first ten cycles after the release, and from the seventh
  // on every place read was written after it.
  typedef struct packed {
    bounds_t   bounds;
    job_name_t name;
  } carried_t;

  localparam int unsigned DELAY_PLACES = 2 * MULTIPLY_CYCLES + 2;

  (* ram_style = "distributed" *) carried_t delay_q [DELAY_PLACES];
  logic [2:0]                            delay_write_q;
  logic [2:0]                            delay_read;
  carried_t                              delayed;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) delay_write_q <= '0;
    else               delay_write_q <= delay_write_q + 3'd1;
  end

  always_ff @(posedge clk_core_i) begin
    delay_q[delay_write_q] <= '{bounds: '{first: h3_tag_q.first, last: h3_tag_q.last},
                                name: '{slot: h3_job_q.slot, cell_index: h3_job_q.cell_index}};
  end

  assign delay_read = delay_write_q + 3'd1;
  assign delayed    = delay_q[delay_read];

  // ----------------------------------------------------------------------------------------------
  // Rotated responses ra, rb
  // ----------------------------------------------------------------------------------------------
  rotated_t       r2_along_q;
  rotated_t       r2_across_q;
  logic signed [WEIGHT_BITS:0] r2_weight_q;
  // Bits 13:0 fall to the shift, and bit 29 only repeats bit 28 since |ra|, |rb| < 2^14
  /* verilator lint_off UNUSEDSIGNAL */
  product_t       along_sum;
  product_t       across_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign along_sum  = r1_dx_cos + r1_dy_sin + product_t'(1 << 13);
  assign across_sum = r1_dy_cos - r1_dx_sin + product_t'(1 << 13);

  always_ff @(posedge clk_core_i) begin
    r2_along_q  <= along_sum[28:14];
    r2_across_q <= across_sum[28:14];
    r2_weight_q <= {1'b0, WEIGHT_TABLE[r1_weight_index_q[MULTIPLY_CYCLES-1]]};
  end

  // ----------------------------------------------------------------------------------------------
  // Weighted responses, G folded in, three cycles
  // ----------------------------------------------------------------------------------------------
  product_t                              w_along;
  product_t                              w_across;

  d_multiplier #(.A_BITS(15), .B_BITS(WEIGHT_BITS + 1), .P_BITS(PRODUCT_BITS)) u_along (
    .clk_core_i (clk_core_i), .a_i (r2_along_q), .b_i (r2_weight_q), .product_o (w_along)
  );
  d_multiplier #(.A_BITS(15), .B_BITS(WEIGHT_BITS + 1), .P_BITS(PRODUCT_BITS)) u_across (
    .clk_core_i (clk_core_i), .a_i (r2_across_q), .b_i (r2_weight_q), .product_o (w_across)
  );

  // ----------------------------------------------------------------------------------------------
  // Magnitudes
  // ----------------------------------------------------------------------------------------------
  logic           a1_valid_q;
  logic           a1_first_q;
  logic           a1_last_q;
  job_name_t      a1_name_q;
  product_t [1:0] a1_term_q;
  logic [1:0]     a1_negative_q;

  always_ff @(posedge clk_core_i) begin
    a1_first_q   <= delayed.bounds.first;
    a1_last_q    <= delayed.bounds.last;
    a1_name_q    <= delayed.name;
    a1_term_q[0] <= w_along;
    a1_term_q[1] <= w_across;
    a1_negative_q[0] <= w_along[PRODUCT_BITS-1];
    a1_negative_q[1] <= w_across[PRODUCT_BITS-1];
  end

  // ----------------------------------------------------------------------------------------------
  // Cell sums G SA, G SB, G UA, G UB
  // ----------------------------------------------------------------------------------------------
  // Each sum starts at 2^16, the rounding term of the cell value. A magnitude is added as its
  // ones' complement plus a carry in, so no separate negation is needed.
  logic           a2_last_q;
  job_name_t      a2_name_q;
  sum_t [3:0]     a2_sum_q;

  // Each sum is (first ? 2^16 : sum) + term, and a magnitude is the term's ones' complement
  // (bits 29:0) plus a carry in; the choice and the complement sit inside the adder's carry cells
  sum_t [3:0]     a2_next;

  for (genvar n = 0; n < 2; n++) begin : g_sum
    d_carry_add #(.WIDTH (SUM_BITS), .FORCE (sum_t'(1 << 16))) u_signed (
      .a_i      (a2_sum_q[n]),
      .b_i      (sum_t'(a1_term_q[n])),
      .gate_i   (a1_first_q),
      .invert_i (1'b0),
      .carry_i  (1'b0),
      .sum_o    (a2_next[n])
    );
    d_carry_add #(
      .WIDTH       (SUM_BITS),
      .FORCE       (sum_t'(1 << 16)),
      .INVERT_BITS (PRODUCT_BITS),
      .CARRY_IN    (1'b1)
    ) u_magnitude (
      .a_i      (a2_sum_q[n + 2]),
      .b_i      ({{(SUM_BITS - PRODUCT_BITS){1'b0}}, a1_term_q[n]}),
      .gate_i   (a1_first_q),
      .invert_i (a1_negative_q[n]),
      .carry_i  (a1_negative_q[n]),
      .sum_o    (a2_next[n + 2])
    );
  end

  always_ff @(posedge clk_core_i) begin
    if (a1_valid_q) begin
      a2_sum_q  <= a2_next;
      a2_name_q <= a1_name_q;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage valids: rotation products and the ra, rb stage, then the weight products
  // ----------------------------------------------------------------------------------------------
  logic [MULTIPLY_CYCLES:0]   rotate_valid_q;
  logic [MULTIPLY_CYCLES-1:0] weight_valid_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      h1_valid_q     <= 1'b0;
      h2_valid_q     <= 1'b0;
      h3_valid_q     <= 1'b0;
      rotate_valid_q <= '0;
      weight_valid_q <= '0;
      a1_valid_q     <= 1'b0;
      a2_last_q      <= 1'b0;
    end else begin
      h1_valid_q     <= valid_i;
      h2_valid_q     <= h1_valid_q;
      h3_valid_q     <= complete;
      rotate_valid_q <= {rotate_valid_q[MULTIPLY_CYCLES-1:0], h3_valid_q};
      weight_valid_q <= {weight_valid_q[MULTIPLY_CYCLES-2:0], rotate_valid_q[MULTIPLY_CYCLES]};
      a1_valid_q     <= weight_valid_q[MULTIPLY_CYCLES-1];
      a2_last_q      <= a1_valid_q & a1_last_q;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Cell values V = (G sum + 2^16) >> 17 and result queue
  // ----------------------------------------------------------------------------------------------
  (* ram_style = "distributed" *) cell_result_t result_fifo_q [RESULT_DEPTH];
  logic           result_write_q;
  logic           result_read_q;
  logic [1:0]     result_count_q;
  cell_result_t   finished;
  logic           result_pop;

  always_comb begin
    finished.slot       = a2_name_q.slot;
    finished.cell_index = a2_name_q.cell_index;
    for (int n = 0; n < 4; n++) finished.value[n] = a2_sum_q[n][CELL_VALUE_BITS+16:17];
  end

  assign result_pop = result_valid_o & result_ready_i;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      result_write_q <= 1'b0;
      result_read_q  <= 1'b0;
      result_count_q <= '0;
    end else begin
      if (a2_last_q)  result_write_q <= ~result_write_q;
      if (result_pop) result_read_q  <= ~result_read_q;
      result_count_q <= result_count_q + 2'(a2_last_q) - 2'(result_pop);
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (a2_last_q) result_fifo_q[result_write_q] <= finished;
  end

  assign result_o       = result_fifo_q[result_read_q];
  assign result_valid_o = result_count_q != 2'd0;

endmodule
