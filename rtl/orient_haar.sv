// ------------------------------------------------------------------------------------------------
// orient_haar.sv : three-beat corner reads and weighted Haar responses
// ------------------------------------------------------------------------------------------------

// Specification, section Algorithm in fixed point, Haar response and Orientation, steps 4 to 6,
// and section O stripe and orientation engine. A sample is read in three beats, one corner row
// a beat (T, N, B) with the columns L, M, R on three read lanes. The three corners of a row are
// one word or lie in three distinct banks, so a beat never meets a bank conflict. Every
// orientation box sum is below 2^15, so the responses are formed modulo 2^16 from the low 16
// bits of the stripe and are exact.
module orient_haar
  import surf_pkg::*;
  import orient_pkg::*;
(
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,
  input  logic                              sample_valid_i,   // at most one in three cycles
  input  sample_t                           sample_i,
  output stripe_addr_t [STRIPE_BANKS-1:0]   read_address_o,
  input  integral_t    [STRIPE_BANKS-1:0]   read_data_i,
  output logic                              response_valid_o,
  output response_t                         response_x_o,
  output response_t                         response_y_o,
  output logic                              response_bank_o,
  output logic                              response_first_o,
  output logic                              response_last_o
);

  typedef lane_bank_t [READ_LANES-1:0]              lanes_t;
  typedef logic [READ_LANES-1:0][STRIPE_BANKS-1:0] select_t;

  typedef struct packed {
    logic [7:0] weight;
    logic       bank;
    logic       first;
    logic       last;
  } meta_t;

  // Beat record, carried while the banks read
  typedef struct packed {
    logic [1:0] beat;
    logic       zero;      // row above the frame, the beat reads 0
    meta_t      meta;
  } beat_t;

  // ----------------------------------------------------------------------------------------------
  // Sample register and beat counter: beats T, N, B in the three cycles after the sample
  // ----------------------------------------------------------------------------------------------
  sample_t    sample_q;
  logic       beat_run_q;
  logic [1:0] beat_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      beat_run_q <= 1'b0;
      beat_q     <= 2'd0;
    end else if (sample_valid_i) begin
      beat_run_q <= 1'b1;
      beat_q     <= 2'd0;
    end else begin
      if (beat_q == 2'd2) beat_run_q <= 1'b0;
      beat_q <= (beat_q == 2'd2) ? 2'd0 : beat_q + 2'd1;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (sample_valid_i) sample_q <= sample_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage A: word of the reference column in the beat's row, and the next word
  // ----------------------------------------------------------------------------------------------
  logic                    valid_a_q;
  beat_t                   beat_a_q;
  stripe_addr_t            word_a_q;
  stripe_addr_t            next_a_q;
  logic [WRAP_BANKS-1:0]   wrap_a_q;
  lanes_t                  lanes_a_q;
  stripe_addr_t            beat_base;

  assign beat_base = sample_q.row_base[beat_q];

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) valid_a_q <= 1'b0;
    else               valid_a_q <= beat_run_q;
  end

  always_ff @(posedge clk_core_i) begin
    beat_a_q.beat <= beat_q;
    beat_a_q.zero <= sample_q.row_zero[beat_q];
    beat_a_q.meta <= '{weight: sample_q.weight, bank: sample_q.bank, first: sample_q.first,
                       last: sample_q.last};
    word_a_q      <= beat_base + stripe_addr_t'(sample_q.quotient);
    next_a_q      <= beat_base + stripe_addr_t'(sample_q.quotient) + 10'd1;
    wrap_a_q      <= sample_q.wrap;
    lanes_a_q     <= sample_q.lane;
  end

  // ----------------------------------------------------------------------------------------------
  // Stage B: bank addresses; a bank left of the reference residue holds the next word
  // ----------------------------------------------------------------------------------------------
  // A bank from WRAP_BANKS up never holds a read column of the next 29 (section O stripe and
  // orientation engine, Stripe), so it takes the reference word; when it is not read its
  // address does not matter.
  stripe_addr_t [STRIPE_BANKS-1:0] read_address_q;
  logic                            valid_q3 [3];    // stages B, C, D
  beat_t                           beat_q3 [3];
  lanes_t                          lanes_q3 [3];

  for (genvar b = 0; b < STRIPE_BANKS; b++) begin : g_address
    if (b < WRAP_BANKS) begin : g_wrap
      always_ff @(posedge clk_core_i) read_address_q[b] <= wrap_a_q[b] ? next_a_q : word_a_q;
    end else begin : g_plain
      always_ff @(posedge clk_core_i) read_address_q[b] <= word_a_q;
    end
  end

  assign read_address_o = read_address_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      for (int s = 0; s < 3; s++) valid_q3[s] <= 1'b0;
    end else begin
      valid_q3[0] <= valid_a_q;
      for (int s = 1; s < 3; s++) valid_q3[s] <= valid_q3[s-1];
    end
  end

  always_ff @(posedge clk_core_i) begin
    beat_q3[0]  <= beat_a_q;
    lanes_q3[0] <= lanes_a_q;
    for (int s = 1; s < 3; s++) begin
      beat_q3[s]  <= beat_q3[s-1];
      lanes_q3[s] <= lanes_q3[s-1];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stages E and F: read crossbar on the bank data, two cycles after the address
  // ----------------------------------------------------------------------------------------------
  // Stage E registers each bank word once and decodes every lane's bank into a one-hot select,
  // no bit set when the lane reads no bank. Stage F takes each lane's word as an AND-OR of the
  // 29 words with its select.
  haar_word_t [STRIPE_BANKS-1:0]                 word_e_q;
  select_t                                       select_e_q;
  logic                                          valid_e_q;
  beat_t                                         beat_e_q;
  haar_word_t [READ_LANES-1:0]                   corner_f_q;
  logic                                          valid_f_q;
  logic [1:0]                                    beat_f_q;
  meta_t                                         meta_f_q;
  haar_word_t [READ_LANES-1:0]                   corner_or;

  always_ff @(posedge clk_core_i) begin
    for (int b = 0; b < int'(STRIPE_BANKS); b++) word_e_q[b] <= read_data_i[b][HAAR_BITS-1:0];
    for (int k = 0; k < int'(READ_LANES); k++) begin
      for (int b = 0; b < int'(STRIPE_BANKS); b++) begin
        select_e_q[k][b] <= lanes_q3[2][k].read && (lanes_q3[2][k].bank == 5'(b));
      end
    end
  end

  always_comb begin
    corner_or = '0;
    for (int k = 0; k < int'(READ_LANES); k++) begin
      for (int b = 0; b < int'(STRIPE_BANKS); b++) begin
        corner_or[k] |= word_e_q[b] & {HAAR_BITS{select_e_q[k][b]}};
      end
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      valid_e_q <= 1'b0;
      valid_f_q <= 1'b0;
    end else begin
      valid_e_q <= valid_q3[2];
      valid_f_q <= valid_e_q;
    end
  end

  always_ff @(posedge clk_core_i) begin
    beat_e_q      <= beat_q3[2];
    beat_f_q      <= beat_e_q.beat;
    meta_f_q      <= beat_e_q.meta;
    for (int k = 0; k < int'(READ_LANES); k++) begin
      if (beat_e_q.zero) corner_f_q[k] <= '0;
      else               corner_f_q[k] <= corner_or[k];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stages G and H: row terms and the responses modulo 2^16
  // ----------------------------------------------------------------------------------------------
  // With f = 2 M - L - R and g = R - L of each row, dx = f(T) - f(B) and
  // dy = g(T) - 2 g(N) + g(B).
  haar_t      f_g_q;
  haar_t      g_g_q;
  logic       valid_g_q;
  logic [1:0] beat_g_q;
  meta_t      meta_g_q;
  haar_t  dx_sum_q;
  haar_t  dy_sum_q;
  haar_t  dx_h_q;
  haar_t  dy_h_q;
  logic   valid_h_q;
  meta_t  meta_h_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      valid_g_q <= 1'b0;
      valid_h_q <= 1'b0;
    end else begin
      valid_g_q <= valid_f_q;
      valid_h_q <= valid_g_q && (beat_g_q == 2'd2);
    end
  end

  always_ff @(posedge clk_core_i) begin
    f_g_q         <= haar_t'({corner_f_q[1], 1'b0} - corner_f_q[0] - corner_f_q[2]);
    g_g_q         <= haar_t'(corner_f_q[2] - corner_f_q[0]);
    beat_g_q      <= beat_f_q;
    meta_g_q      <= meta_f_q;

    case (beat_g_q)
      2'd0: begin
        dx_sum_q <= f_g_q;
        dy_sum_q <= g_g_q;
      end
      2'd1: begin
        dy_sum_q <= dy_sum_q - (g_g_q <<< 1);
      end
      default: begin
        dx_h_q   <= dx_sum_q - f_g_q;
        dy_h_q   <= dy_sum_q + g_g_q;
        meta_h_q <= meta_g_q;
      end
    endcase
  end

  // ----------------------------------------------------------------------------------------------
  // Stage I: weighted responses px = (dx wo) >> 6 (MULT18X18D)
  // ----------------------------------------------------------------------------------------------
  logic signed [24:0] product_x_q;
  logic signed [24:0] product_y_q;
  logic               valid_i_q;
  logic               bank_i_q;
  logic               first_i_q;
  logic               last_i_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) valid_i_q <= 1'b0;
    else               valid_i_q <= valid_h_q;
  end

  always_ff @(posedge clk_core_i) begin
    bank_i_q    <= meta_h_q.bank;
    first_i_q   <= meta_h_q.first;
    last_i_q    <= meta_h_q.last;
    product_x_q <= dx_h_q * $signed({1'b0, meta_h_q.weight});
    product_y_q <= dy_h_q * $signed({1'b0, meta_h_q.weight});
  end

  assign response_valid_o = valid_i_q;
  assign response_x_o     = response_t'(product_x_q >>> 6);
  assign response_y_o     = response_t'(product_y_q >>> 6);
  assign response_bank_o  = bank_i_q;
  assign response_first_o = first_i_q;
  assign response_last_o  = last_i_q;

endmodule
