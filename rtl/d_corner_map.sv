// ------------------------------------------------------------------------------------------------
// d_corner_map.sv : clamped Haar corners to stripe bank and address
// ------------------------------------------------------------------------------------------------

module d_corner_map
  import surf_pkg::*;
  import d_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic                         clk_core_i,
  input  logic                         rst_core_n_i,

  input  logic                         valid_i,
  input  logic signed [10:0]           u_i,
  input  logic signed [10:0]           v_i,
  input  logic [1:0]                   half_i,
  input  sample_tag_t                  tag_i,

  output logic                         valid_o,
  output logic [CORNERS-1:0][4:0]      bank_o,
  output stripe_addr_t [2:0]           row_address_o,  // word of column L in rows T, N, B
  output logic [2:1]                   column_high_o,  // M, R in the chunk after L's
  output logic [CORNERS-1:0]           zero_o,
  output logic [CORNERS-1:0][CORNERS-1:0] same_word_o,   // [j][i], j < i: clamped onto one word
  output sample_tag_t                  tag_o
);

  localparam int unsigned LAST_COLUMN = FRAME_WIDTH - 1;
  localparam int unsigned LAST_ROW    = FRAME_LINES - 1;

  // ----------------------------------------------------------------------------------------------
  // Stage 0: grid point and corner offsets, registered next to the stages that use them
  // ----------------------------------------------------------------------------------------------
  logic                  s0_valid_q;
  edge_t                 s0_u_q;
  edge_t                 s0_v_q;
  edge_t                 s0_before_q;     // 1 + h
  edge_t                 s0_after_q;      // h - 1
  sample_tag_t           s0_tag_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s0_valid_q <= 1'b0;
    else               s0_valid_q <= valid_i;
  end

  always_ff @(posedge clk_core_i) begin
    s0_u_q      <= edge_t'(u_i);
    s0_v_q      <= edge_t'(v_i);
    s0_before_q <= edge_t'({1'b0, half_i}) + 12'sd1;
    s0_after_q  <= edge_t'({1'b0, half_i}) - 12'sd1;
    s0_tag_q    <= tag_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 1: corner columns L, M, R and rows T, N, B
  // ----------------------------------------------------------------------------------------------
  logic                  s1_valid_q;
  edge_t [2:0]           s1_column_q;
  edge_t [2:0]           s1_row_q;
  sample_tag_t           s1_tag_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s1_valid_q <= 1'b0;
    else               s1_valid_q <= s0_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    s1_column_q[0] <= s0_u_q - s0_before_q;
    s1_column_q[1] <= s0_u_q - 12'sd1;
    s1_column_q[2] <= s0_u_q + s0_after_q;
    s1_row_q[0]    <= s0_v_q - s0_before_q;
    s1_row_q[1]    <= s0_v_q - 12'sd1;
    s1_row_q[2]    <= s0_v_q + s0_after_q;
    s1_tag_q       <= s0_tag_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 2: clamp (left and top read 0, right and bottom read the last column and row)
  // ----------------------------------------------------------------------------------------------
  logic                  s2_valid_q;
  logic [2:0]            s2_column_zero_q;
  logic [2:0]            s2_row_zero_q;
  logic [2:0]            s2_column_last_q;
  logic [2:0]            s2_row_last_q;
  logic [2:0][9:0]       s2_column_q;
  logic [2:0][8:0]       s2_row_q;
  sample_tag_t           s2_tag_q;

  logic [2:0]            column_last;
  logic [2:0]            row_last;

  // Clamp tests against constants, in LUTs
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      column_last[a] = ~s1_column_q[a][11] & at_least(s1_column_q[a], LAST_COLUMN);
      row_last[a]    = ~s1_row_q[a][11] & at_least(s1_row_q[a], LAST_ROW);
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s2_valid_q <= 1'b0;
    else               s2_valid_q <= s1_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    for (int a = 0; a < 3; a++) begin
      s2_column_zero_q[a] <= s1_column_q[a][11];
      s2_column_last_q[a] <= column_last[a];
      if (column_last[a])                    s2_column_q[a] <= 10'(LAST_COLUMN);
      else if (a == 0 && s1_column_q[a][11]) s2_column_q[a] <= '0;
      else                                   s2_column_q[a] <= s1_column_q[a][9:0];
      s2_row_zero_q[a]    <= s1_row_q[a][11];
      s2_row_last_q[a]    <= row_last[a];
      s2_row_q[a]         <= row_last[a] ? 9'(LAST_ROW) : s1_row_q[a][8:0];
    end
    s2_tag_q <= s1_tag_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 3: partial sums for the residues
  // ----------------------------------------------------------------------------------------------
  logic                  s3_valid_q;
  logic [2:0]            s3_column_zero_q;
  logic [2:0]            s3_row_zero_q;
  logic [2:0]            s3_column_last_q;
  logic [2:0]            s3_row_last_q;
  logic [2:0][4:0]       s3_column_high_q;
  partial29_t [2:0]      s3_column_partial_q;
  partial29_t [2:0]      s3_row_partial29_q;
  partial44_t [2:0]      s3_row_partial44_q;
  sample_tag_t           s3_tag_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s3_valid_q <= 1'b0;
    else               s3_valid_q <= s2_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    for (int a = 0; a < 3; a++) begin
      s3_column_high_q[a]    <= s2_column_q[a][9:5];
      s3_column_partial_q[a] <= column_partial(s2_column_q[a]);
      s3_row_partial29_q[a]  <= row_partial29(s2_row_q[a]);
      s3_row_partial44_q[a]  <= row_partial44(s2_row_q[a]);
    end
    s3_column_zero_q <= s2_column_zero_q;
    s3_row_zero_q    <= s2_row_zero_q;
    s3_column_last_q <= s2_column_last_q;
    s3_row_last_q    <= s2_row_last_q;
    s3_tag_q         <= s2_tag_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 4: column div and mod 29, row mod 29 and mod 44
  // ----------------------------------------------------------------------------------------------
  logic                  s4_valid_q;
  logic [2:0]            s4_column_zero_q;
  logic [2:0]            s4_row_zero_q;
  logic [2:0]            s4_column_last_q;
  logic [2:0]            s4_row_last_q;
  logic [2:0][4:0]       s4_column_high_q;
  logic [2:0][2:0]       s4_quotient_q;
  logic [2:0][4:0]       s4_offset_q;
  logic [2:0][4:0]       s4_row29_q;
  logic [2:0][5:0]       s4_row44_q;
  sample_tag_t           s4_tag_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s4_valid_q <= 1'b0;
    else               s4_valid_q <= s3_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    for (int a = 0; a < 3; a++) begin
      s4_quotient_q[a] <= quotient29(s3_column_partial_q[a]);
      s4_offset_q[a]   <= remainder29(s3_column_partial_q[a]);
      s4_row29_q[a]    <= remainder29(s3_row_partial29_q[a]);
      s4_row44_q[a]    <= remainder44(s3_row_partial44_q[a]);
    end
    s4_column_high_q <= s3_column_high_q;
    s4_column_zero_q <= s3_column_zero_q;
    s4_row_zero_q    <= s3_row_zero_q;
    s4_column_last_q <= s3_column_last_q;
    s4_row_last_q    <= s3_row_last_q;
    s4_tag_q         <= s3_tag_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 5: column chunk, row bank offset (3 y) mod 29 and row word offset
  // ----------------------------------------------------------------------------------------------
  logic                  s5_valid_q;
  logic [2:0]            s5_column_zero_q;
  logic [2:0]            s5_row_zero_q;
  logic [2:0]            s5_column_last_q;
  logic [2:0]            s5_row_last_q;
  logic [2:0][4:0]       s5_chunk_q;
  logic [2:0][4:0]       s5_offset_q;
  logic [2:0][4:0]       s5_row_bank_q;
  stripe_addr_t [2:0]    s5_row_base_q;
  sample_tag_t           s5_tag_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s5_valid_q <= 1'b0;
    else               s5_valid_q <= s4_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    for (int a = 0; a < 3; a++) begin
      s5_chunk_q[a]    <= s4_column_high_q[a] + 5'(s4_quotient_q[a]);
      s5_row_bank_q[a] <= TRIPLE29[s4_row29_q[a]];
      s5_row_base_q[a] <= row_base(s4_row44_q[a]);
    end
    s5_offset_q      <= s4_offset_q;
    s5_column_zero_q <= s4_column_zero_q;
    s5_row_zero_q    <= s4_row_zero_q;
    s5_column_last_q <= s4_column_last_q;
    s5_row_last_q    <= s4_row_last_q;
    s5_tag_q         <= s4_tag_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 6: the eight corners
  // ----------------------------------------------------------------------------------------------
  // Column L is clamped to 0 on the left for its chunk, so the clamped columns L <= M <= R lie
  // within six columns and M and R are in L's chunk or the next. A corner's word is the word of
  // L in its row plus one when its column is in the next chunk.
  logic                  s6_valid_q;
  logic [2:0][2:0]       column_equal;
  logic [2:0][2:0]       row_equal;

  // L < M < R before the clamp, so two corner columns meet only where the lower one clamps
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int c = 0; c < 3; c++) begin
        column_equal[a][c] = (a == c) | s5_column_last_q[(a < c) ? a : c];
        row_equal[a][c]    = (a == c) | s5_row_last_q[(a < c) ? a : c];
      end
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s6_valid_q <= 1'b0;
    else               s6_valid_q <= s5_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    for (int i = 0; i < int'(CORNERS); i++) begin
      bank_o[i]    <= add29(s5_offset_q[CORNER_COLUMN[i]], s5_row_bank_q[CORNER_ROW[i]]);
      zero_o[i]    <= s5_column_zero_q[CORNER_COLUMN[i]] | s5_row_zero_q[CORNER_ROW[i]];
      for (int j = 0; j < int'(CORNERS); j++) begin
        same_word_o[j][i] <= column_equal[CORNER_COLUMN[j]][CORNER_COLUMN[i]]
                           & row_equal[CORNER_ROW[j]][CORNER_ROW[i]];
      end
    end
    for (int r = 0; r < 3; r++) begin
      row_address_o[r] <= s5_row_base_q[r] + stripe_addr_t'(s5_chunk_q[0]);
    end
    for (int a = 1; a < 3; a++) column_high_o[a] <= s5_chunk_q[a][0] ^ s5_chunk_q[0][0];
    tag_o <= s5_tag_q;
  end

  assign valid_o = s6_valid_q;

endmodule
