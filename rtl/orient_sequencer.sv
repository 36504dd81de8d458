// ------------------------------------------------------------------------------------------------
// orient_sequencer.sv : job slot, sample sequence and corner addressing
// ------------------------------------------------------------------------------------------------

// Specification, section Algorithm in fixed point, Orientation, steps 1 to 5, and section O
// stripe and orientation engine. The sampler moves one sample every three cycles on a free-running
// phase, so every later stage sees samples exactly a multiple of three cycles apart. In phase p
// of a sample the corner column p (L, M, R) and corner row p (T, N, B) enter one clamp and
// divide pipeline, and the finished sample leaves as lane banks and row words.
module orient_sequencer
  import surf_pkg::*;
  import orient_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic       clk_core_i,
  input  logic       rst_core_n_i,
  input  logic       job_valid_i,     // accepted this cycle
  input  orient_job_t job_i,
  output logic       slot_free_o,
  input  logic [1:0] bank_free_i,
  output logic       start_o,
  output logic       start_bank_o,
  output kp_index_t  start_index_o,
  output logic       sample_valid_o,
  output sample_t    sample_o
);

  localparam logic [9:0] LAST_COLUMN_VALUE = 10'(LAST_COLUMN);
  localparam logic [8:0] LAST_ROW_VALUE    = 9'(FRAME_LINES - 1);

  typedef logic signed [16:0] position_t;
  typedef logic signed [10:0] coordinate_t;

  typedef struct packed {
    logic [7:0] weight;
    logic       bank;
    logic       first;
    logic       last;
  } meta_t;

  // ----------------------------------------------------------------------------------------------
  // Job slot and its setup: ho, u and v numerators 4 x16 + 32 + sc i for i = -5 and -3
  // ----------------------------------------------------------------------------------------------
  logic        slot_valid_q;
  logic        slot_ready_q;
  logic        slot_bank_q;
  logic        next_bank_q;
  orient_job_t job_q;
  logic [2:0]  setup_q;
  logic [9:0]  five_scale_q;
  logic [2:0]  slot_half_q;
  position_t   slot_u5_q;
  position_t   slot_v5_q;
  position_t   slot_u3_q;
  logic        start_now;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      slot_valid_q <= 1'b0;
      slot_ready_q <= 1'b0;
      next_bank_q  <= 1'b0;
      setup_q      <= 3'b000;
    end else begin
      setup_q <= {setup_q[1:0], job_valid_i};
      if (job_valid_i) begin
        slot_valid_q <= 1'b1;
        slot_ready_q <= 1'b0;
        next_bank_q  <= !next_bank_q;
      end else begin
        if (start_now)  slot_valid_q <= 1'b0;
        if (setup_q[2]) slot_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (job_valid_i) begin
      job_q       <= job_i;
      slot_bank_q <= next_bank_q;
    end
    if (setup_q[0]) begin
      five_scale_q <= {job_q.scale, 2'b00} + {2'b00, job_q.scale};
      slot_half_q  <= 3'(({1'b0, job_q.scale, 1'b0} + 10'd32) >> 6);
    end
    if (setup_q[1]) begin
      slot_u5_q <= position_t'({job_q.x, 2'b00}) + 17'sd32 - position_t'(five_scale_q);
      slot_v5_q <= position_t'({job_q.y, 2'b00}) + 17'sd32 - position_t'(five_scale_q);
    end
    if (setup_q[2]) begin
      slot_u3_q <= slot_u5_q + position_t'({job_q.scale, 1'b0});
    end
  end

  assign slot_free_o = !slot_valid_q;

  // ----------------------------------------------------------------------------------------------
  // Sample loop: rows j = -5..5, columns i = -reach(j)..reach(j), one sample every three cycles
  // ----------------------------------------------------------------------------------------------
  logic [1:0] phase_q;
  logic       run_q;
  logic       bank_q;
  logic       first_q;
  span_t      j_q;
  span_t      i_q;
  span_t      i_end_q;
  span_t      i_next_start_q;
  span_t      i_next_end_q;
  logic       last_row_q;
  logic [7:0] scale_q;
  logic [2:0] half_q;
  position_t  u5_q;
  position_t  u_q;
  position_t  v_q;
  logic       slot_end;
  logic       row_end_q;
  logic       sample_last;
  logic       can_start;
  logic [8:0] step;
  logic [8:0] step_q;
  position_t  u_base_q;

  // The row end, the step and the base of the next u are registered in the phases before the
  // slot end, where they are used; the sample state changes only at the slot end.
  assign slot_end    = (phase_q == 2'd2);
  assign sample_last = last_row_q && row_end_q;
  assign can_start   = slot_valid_q && slot_ready_q && bank_free_i[slot_bank_q];
  assign start_now   = slot_end && can_start && (!run_q || sample_last);

  // next u: u + sc along a row, u(-5) + (5 - reach) sc at a row change
  always_comb begin
    if (i_q != i_end_q)            step = {1'b0, scale_q};
    else if (i_next_start_q[1])    step = {scale_q, 1'b0};
    else if (i_next_start_q[0])    step = {1'b0, scale_q};
    else                           step = 9'd0;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      phase_q <= 2'd0;
      run_q   <= 1'b0;
      start_o <= 1'b0;
    end else begin
      phase_q <= slot_end ? 2'd0 : phase_q + 2'd1;
      start_o <= start_now;
      if (start_now)                    run_q <= 1'b1;
      else if (slot_end && sample_last) run_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core_i) begin
    row_end_q <= (i_q == i_end_q);
    step_q    <= step;
    u_base_q  <= (i_q == i_end_q) ? u5_q : u_q;
  end

  always_ff @(posedge clk_core_i) begin
    if (start_now) begin
      bank_q         <= slot_bank_q;
      start_bank_o   <= slot_bank_q;
      start_index_o  <= job_q.index;
      scale_q        <= job_q.scale;
      half_q         <= slot_half_q;
      u5_q           <= slot_u5_q;
      u_q            <= slot_u3_q;
      v_q            <= slot_v5_q;
      first_q        <= 1'b1;
      j_q            <= 4'd0;
      i_q            <= 4'd5 - sample_reach(4'd0);
      i_end_q        <= 4'd5 + sample_reach(4'd0);
      i_next_start_q <= 4'd5 - sample_reach(4'd1);
      i_next_end_q   <= 4'd5 + sample_reach(4'd1);
      last_row_q     <= 1'b0;
    end else if (slot_end && run_q) begin
      first_q <= 1'b0;
      u_q     <= u_base_q + position_t'(step_q);
      if (row_end_q) begin
        v_q            <= v_q + position_t'(scale_q);
        j_q            <= j_q + 4'd1;
        i_q            <= i_next_start_q;
        i_end_q        <= i_next_end_q;
        i_next_start_q <= 4'd5 - sample_reach(j_q + 4'd2);
        i_next_end_q   <= 4'd5 + sample_reach(j_q + 4'd2);
        last_row_q     <= (j_q == 4'(SPAN - 2));
      end else begin
        i_q <= i_q + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Corner pipeline, one column and one row a cycle: coordinates, clamps, partial products,
  // quotients, multiples, residues, entries
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned STAGES = 7;

  logic [2:0]   abs_i;
  logic [2:0]   abs_j;
  meta_t        meta;
  coordinate_t  offset;

  assign abs_i = (i_q >= 4'd5) ? 3'(i_q - 4'd5) : 3'(4'd5 - i_q);
  assign abs_j = (j_q >= 4'd5) ? 3'(j_q - 4'd5) : 3'(4'd5 - j_q);
  assign meta  = '{weight: sample_weight(abs_i, abs_j), bank: bank_q, first: first_q,
                   last: sample_last};

  always_comb begin
    case (phase_q)
      2'd0:    offset = -coordinate_t'(half_q);
      2'd1:    offset = 11'sd0;
      default: offset = coordinate_t'(half_q);
    endcase
  end

  logic [STAGES-1:0] valid_q;
  logic [1:0]   which_q [STAGES];
  meta_t        meta_q [STAGES];
  logic [5:0]   column_zero_q;   // stages 2 to 7
  logic [5:0]   row_zero_q;
  coordinate_t  column1_q;
  coordinate_t  row1_q;
  logic [9:0]   column_q [2:6];
  logic [8:0]   row_q [2:6];
  logic [19:0]  column_product3_q;
  logic [17:0]  row_product3_q;
  logic [4:0]   quotient_q [4:7];
  logic [3:0]   row_quotient4_q;
  logic [9:0]   multiple5_q;
  logic [8:0]   row_multiple5_q;
  logic [4:0]   residue_q [6:7];
  logic [5:0]   row_residue6_q;
  stripe_addr_t row_base7_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) valid_q <= '0;
    else               valid_q <= {valid_q[STAGES-2:0], run_q};
  end

  always_ff @(posedge clk_core_i) begin
    which_q[0] <= phase_q;
    meta_q[0]  <= meta;
    for (int s = 1; s < int'(STAGES); s++) begin
      which_q[s] <= which_q[s-1];
      meta_q[s]  <= meta_q[s-1];
    end

    // stage 1: corner column u - 1 + offset and row v - 1 + offset
    column1_q <= coordinate_t'(u_q >>> 6) - 11'sd1 + offset;
    row1_q    <= coordinate_t'(v_q >>> 6) - 11'sd1 + offset;

    // stage 2: clamps, negative coordinates to 0 with the zero flag
    column_zero_q <= {column_zero_q[4:0], column1_q[10]};
    row_zero_q    <= {row_zero_q[4:0], row1_q[10]};
    if (column1_q[10])                               column_q[2] <= 10'd0;
    else if (column1_q > coordinate_t'(LAST_COLUMN)) column_q[2] <= LAST_COLUMN_VALUE;
    else                                             column_q[2] <= column1_q[9:0];
    if (row1_q[10])                                  row_q[2] <= 9'd0;
    else if (row1_q > coordinate_t'(FRAME_LINES - 1)) row_q[2] <= LAST_ROW_VALUE;
    else                                             row_q[2] <= row1_q[8:0];
    for (int s = 3; s <= 6; s++) begin
      column_q[s] <= column_q[s-1];
      row_q[s]    <= row_q[s-1];
    end

    // stage 3: products c * 565 and r * 373
    column_product3_q <= times565(column_q[2]);
    row_product3_q    <= times373(row_q[2]);

    // stage 4: c div 29, r div 44
    quotient_q[4]   <= quotient29(column_product3_q);
    row_quotient4_q <= quotient44(row_product3_q);

    // stage 5: multiples
    quotient_q[5]   <= quotient_q[4];
    multiple5_q     <= times29(quotient_q[4]);
    row_multiple5_q <= times44(row_quotient4_q);

    // stage 6: residues
    quotient_q[6]  <= quotient_q[5];
    residue_q[6]   <= 5'(column_q[5] - multiple5_q);
    row_residue6_q <= 6'(row_q[5] - row_multiple5_q);

    // stage 7: row word base
    quotient_q[7] <= quotient_q[6];
    residue_q[7]  <= residue_q[6];
    row_base7_q   <= row_base(row_residue6_q);
  end

  // ----------------------------------------------------------------------------------------------
  // Sample assembly: L and T, then M and N, then R and B
  // ----------------------------------------------------------------------------------------------
  logic [WRAP_BANKS-1:0]   below;
  sample_t                 sample_q;
  logic                    sample_valid_q;

  always_comb begin
    // b < residue as residue >= b + 1, in lookup tables
    for (int b = 0; b < int'(WRAP_BANKS); b++) below[b] = not_below(16'(residue_q[7]), b + 1);
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) sample_valid_q <= 1'b0;
    else               sample_valid_q <= valid_q[STAGES-1] && (which_q[STAGES-1] == 2'd2);
  end

  always_ff @(posedge clk_core_i) begin
    if (valid_q[STAGES-1]) begin
      case (which_q[STAGES-1])
        2'd0: begin
          sample_q.quotient <= quotient_q[7];
          sample_q.wrap     <= below;
        end
        2'd2: begin
          sample_q.weight <= meta_q[STAGES-1].weight;
          sample_q.bank   <= meta_q[STAGES-1].bank;
          sample_q.first  <= meta_q[STAGES-1].first;
          sample_q.last   <= meta_q[STAGES-1].last;
        end
        default: ;
      endcase
      for (int p = 0; p < int'(READ_LANES); p++) begin
        if (which_q[STAGES-1] == 2'(p)) begin
          sample_q.lane[p]     <= '{read: !column_zero_q[5], bank: residue_q[7]};
          sample_q.row_zero[p] <= row_zero_q[5];
          sample_q.row_base[p] <= row_base7_q;
        end
      end
    end
  end

  assign sample_valid_o = sample_valid_q;
  assign sample_o       = sample_q;

endmodule
