// ------------------------------------------------------------------------------------------------
// d_job_setup.sv : cell job intake and first grid point
// ------------------------------------------------------------------------------------------------

// One multiplier forms, in eight steps, the products of descriptor step 4 that fix the first
// sample of a cell and the two grid steps; the sample generator then only adds. A product is
// ready three cycles after its operands, in time for the steps that use A2 sc and B2 sc.
module d_job_setup
  import surf_pkg::*;
  import d_pkg::*;
(
  input  logic          clk_core_i,
  input  logic          rst_core_n_i,

  input  cell_job_t     job_i,
  input  logic          job_valid_i,
  output logic          job_ready_o,

  output logic          ready_o,
  input  logic          take_i,
  output position_t     start_x_o,     // x16 2^17 + 2^20 + A2 SC - B2 SS of sample (-4, -4)
  output position_t     start_y_o,     // y16 2^17 + 2^20 + A2 SS + B2 SC
  output position_t     step_x_o,      // 2 SC
  output position_t     step_y_o,      // 2 SS
  output logic [1:0]    half_o,
  output job_info_t     info_o
);

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_RUN,
    SETUP_DONE
  } setup_state_e;

  setup_state_e         state_q;
  logic                 active_q;
  logic [3:0]           step_q;
  cell_job_t            job_q;

  logic signed [5:0]    along_q;         // A2 of k = -4
  logic signed [5:0]    across_q;        // B2 of l = -4
  logic signed [13:0]   along_scaled_q;  // A2 sc
  logic signed [13:0]   across_scaled_q; // B2 sc
  logic signed [PRODUCT_BITS-1:0] product;
  logic [2:0][2:0]      product_step_q;
  logic [2:0]           product_valid_q;

  position_t            start_x_q;
  position_t            start_x_next;
  position_t            start_y_q;
  position_t            step_x_q;
  position_t            step_y_q;

  logic                 accept;
  logic signed [13:0]   scale;
  logic signed [13:0]   operand_a;
  logic signed [15:0]   operand_b;

  assign job_ready_o = active_q & (state_q == SETUP_IDLE);
  assign accept      = job_valid_i & job_ready_o;
  assign ready_o     = state_q == SETUP_DONE;
  assign scale       = 14'(job_q.scale);

  // A2 or B2 of the first sample: 10 i - 15 - 8
  function automatic logic signed [5:0] first_offset(input logic [1:0] index);
    unique case (index)
      2'd0:    return -6'sd23;
      2'd1:    return -6'sd13;
      2'd2:    return -6'sd3;
      default: return 6'sd7;
    endcase
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------------------------
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q         <= SETUP_IDLE;
      active_q        <= 1'b0;
      step_q          <= '0;
      product_valid_q <= '0;
    end else begin
      active_q        <= 1'b1;
      product_valid_q <= {product_valid_q[1:0], (state_q == SETUP_RUN) & (step_q < 4'd8)};
      unique case (state_q)
        SETUP_IDLE: begin
          if (accept) begin
            state_q <= SETUP_RUN;
            step_q  <= '0;
          end
        end
        SETUP_RUN: begin
          if (step_q != 4'd10) step_q <= step_q + 4'd1;
          else                 state_q <= SETUP_DONE;
        end
        default: begin
          if (take_i) state_q <= SETUP_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Products: A2 sc, B2 sc, SC, SS, then A2 sc C, A2 sc S, B2 sc C, B2 sc S
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    unique case (step_q[2:0])
      3'd0:    begin operand_a = 14'(along_q);   operand_b = 16'(job_q.scale);  end
      3'd1:    begin operand_a = 14'(across_q);  operand_b = 16'(job_q.scale);  end
      3'd2:    begin operand_a = scale;          operand_b = job_q.cosine;      end
      3'd3:    begin operand_a = scale;          operand_b = job_q.sine;        end
      3'd4:    begin operand_a = along_scaled_q;  operand_b = job_q.cosine;     end
      3'd5:    begin operand_a = along_scaled_q;  operand_b = job_q.sine;       end
      3'd6:    begin operand_a = across_scaled_q; operand_b = job_q.cosine;     end
      default: begin operand_a = across_scaled_q; operand_b = job_q.sine;       end
    endcase
  end

  always_ff @(posedge clk_core_i) begin
    if (accept) begin
      job_q    <= job_i;
      along_q  <= first_offset(job_i.cell_index[1:0]);
      across_q <= first_offset(job_i.cell_index[3:2]);
    end

    product_step_q <= {product_step_q[1:0], step_q[2:0]};

    if (state_q == SETUP_RUN && step_q == 4'd0) begin
      start_x_q <= position_t'({job_q.x, 17'd0}) + position_t'(32'sd1 << 20);
      start_y_q <= position_t'({job_q.y, 17'd0}) + position_t'(32'sd1 << 20);
    end

    if (product_valid_q[2]) begin
      unique case (product_step_q[2])
        3'd0:    along_scaled_q  <= 14'(product);
        3'd1:    across_scaled_q <= 14'(product);
        3'd2:    step_x_q        <= position_t'(product) <<< 1;
        3'd3:    step_y_q        <= position_t'(product) <<< 1;
        3'd4:    start_x_q       <= start_x_next;
        3'd5:    start_y_q       <= start_y_q + position_t'(product);
        3'd6:    start_y_q       <= start_y_q + position_t'(product);
        default: start_x_q       <= start_x_next;
      endcase
    end
  end

  // start_x + A2 sc C in step 4, start_x - B2 sc S in step 7, one carry chain
  d_step_add #(.WIDTH (POSITION_BITS), .NEGATE (1'b1)) u_start_x (
    .a_i      (start_x_q),
    .b_i      (position_t'(product)),
    .d_i      (position_t'(product)),
    .select_i (product_step_q[2][0]),
    .sum_o    (start_x_next)
  );

  d_multiplier #(.A_BITS(14), .B_BITS(16), .P_BITS(PRODUCT_BITS)) u_multiplier (
    .clk_core_i (clk_core_i),
    .a_i        (operand_a),
    .b_i        (operand_b),
    .product_o  (product)
  );

  // ----------------------------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------------------------
  assign start_x_o = start_x_q;
  assign start_y_o = start_y_q;
  assign step_x_o  = step_x_q;
  assign step_y_o  = step_y_q;
  assign half_o    = 2'((job_q.scale + 8'd32) >> 6);

  always_comb begin
    info_o.cosine     = job_q.cosine;
    info_o.sine       = job_q.sine;
    info_o.slot       = job_q.slot;
    info_o.cell_index = job_q.cell_index;
    if ((job_q.cell_index[1:0] == 2'd1 || job_q.cell_index[1:0] == 2'd2)
        && (job_q.cell_index[3:2] == 2'd1 || job_q.cell_index[3:2] == 2'd2)) begin
      info_o.cell_class = 2'd2;
    end else if ((job_q.cell_index[1:0] == 2'd0 || job_q.cell_index[1:0] == 2'd3)
        && (job_q.cell_index[3:2] == 2'd0 || job_q.cell_index[3:2] == 2'd3)) begin
      info_o.cell_class = 2'd0;
    end else begin
      info_o.cell_class = 2'd1;
    end
  end

endmodule
