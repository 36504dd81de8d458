// ------------------------------------------------------------------------------------------------
// d_sample_generator.sv : grid points of the 81 samples of a cell
// ------------------------------------------------------------------------------------------------

// Samples leave in rows of constant l, k running from -4 to 4. Along a row the grid point
// moves by (2 SC, 2 SS), and each new row starts (-2 SS, 2 SC) from the previous row start.
// A sample leaves only when the sample queue in front of the read stage has a free entry.
module d_sample_generator
  import surf_pkg::*;
  import d_pkg::*;
(
  input  logic          clk_core_i,
  input  logic          rst_core_n_i,

  input  logic          setup_ready_i,
  input  logic          credit_i,
  output logic          take_o,
  input  position_t     start_x_i,
  input  position_t     start_y_i,
  input  position_t     step_x_i,
  input  position_t     step_y_i,
  input  logic [1:0]    half_i,

  input  logic          space_i,
  output logic          valid_o,
  output logic signed [10:0] u_o,
  output logic signed [10:0] v_o,
  output logic [1:0]    half_o,
  output sample_tag_t   tag_o
);

  logic         valid_q;
  position_t    x_q;
  position_t    y_q;
  position_t    row_x_q;
  position_t    row_y_q;
  position_t    step_x_q;
  position_t    step_y_q;
  logic [1:0]   half_q;
  logic [3:0]   k_q;
  logic [3:0]   l_q;
  logic         row_end_q;
  logic         cell_end_q;
  logic [2:0]   k_size;
  logic [2:0]   l_size;
  logic         emit;

  assign emit   = valid_q & space_i;
  assign take_o = setup_ready_i & credit_i & (~valid_q | (emit & cell_end_q));

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i)           valid_q <= 1'b0;
    else if (take_o)             valid_q <= 1'b1;
    else if (emit && cell_end_q) valid_q <= 1'b0;
  end

  // Next grid point: at a row end the next row start (row_x - SS, row_y + SC), else the next
  // point of the row (x + SC, y + SS); the step choice sits inside each adder's carry cells
  position_t    base_x;
  position_t    base_y;
  position_t    next_x;
  position_t    next_y;

  assign base_x = row_end_q ? row_x_q : x_q;
  assign base_y = row_end_q ? row_y_q : y_q;

  d_step_add #(.WIDTH (POSITION_BITS), .NEGATE (1'b1)) u_next_x (
    .a_i      (base_x),
    .b_i      (step_y_q),
    .d_i      (step_x_q),
    .select_i (row_end_q),
    .sum_o    (next_x)
  );

  d_step_add #(.WIDTH (POSITION_BITS), .NEGATE (1'b0)) u_next_y (
    .a_i      (base_y),
    .b_i      (step_x_q),
    .d_i      (step_y_q),
    .select_i (row_end_q),
    .sum_o    (next_y)
  );

  always_ff @(posedge clk_core_i) begin
    if (take_o) begin
      x_q        <= start_x_i;
      y_q        <= start_y_i;
      row_x_q    <= start_x_i;
      row_y_q    <= start_y_i;
      step_x_q   <= step_x_i;
      step_y_q   <= step_y_i;
      half_q     <= half_i;
      k_q        <= '0;
      l_q        <= '0;
      row_end_q  <= 1'b0;
      cell_end_q <= 1'b0;
    end else if (emit) begin
      row_end_q  <= k_q == 4'd7;
      cell_end_q <= (k_q == 4'd7) & (l_q == 4'd8);
      x_q        <= next_x;
      y_q        <= next_y;
      if (row_end_q) begin
        row_x_q <= next_x;
        row_y_q <= next_y;
        k_q     <= '0;
        l_q     <= l_q + 4'd1;
      end else begin
        k_q <= k_q + 4'd1;
      end
    end
  end

  // |k| and |l| from the indices 0..8
  assign k_size = (k_q >= 4'd4) ? 3'(k_q - 4'd4) : 3'(4'd4 - k_q);
  assign l_size = (l_q >= 4'd4) ? 3'(l_q - 4'd4) : 3'(4'd4 - l_q);

  assign valid_o     = emit;
  assign u_o         = x_q[31:21];
  assign v_o         = y_q[31:21];
  assign half_o      = half_q;
  assign tag_o.first = (k_q == 4'd0) & (l_q == 4'd0);
  assign tag_o.last  = cell_end_q;
  assign tag_o.rank  = distance_rank(k_size, l_size);

endmodule
