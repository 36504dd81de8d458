// ------------------------------------------------------------------------------------------------
// orient_window.sv : sliding window sums, lengths and the dominant window
// ------------------------------------------------------------------------------------------------

// Specification, section Algorithm in fixed point, Orientation, steps 9 to 11. The bins of a
// filled bank are read in the order 0..71, 0..10 (83 reads). A running sum with a 12-deep delay
// line gives window k after read k + 11. Each window pair goes to the window buffer for the
// peak stage, and its length m[k] is compared on the fly for the dominant window k1.
module orient_window
  import surf_pkg::*;
  import orient_pkg::*;
#(
  parameter int unsigned RELEASE_READ = 52    // read index at which the bank is released
) (
  input  logic                  clk_core_i,
  input  logic                  rst_core_n_i,
  input  logic                  bank_done_i,
  input  logic                  bank_done_bank_i,
  input  total_t [1:0]          total_i,
  input  kp_index_t [1:0]       index_i,
  output logic                  read_o,
  output logic                  read_bank_o,
  output bin_t                  read_bin_o,
  output logic                  read_clear_o,
  output logic                  release_o,
  input  bin_sum_t              bin_x_i,
  input  bin_sum_t              bin_y_i,
  output logic                  buffer_write_o,
  output logic [7:0]            buffer_address_o,
  output logic [2*BIN_BITS-1:0] buffer_data_o,
  output logic                  summary_valid_o,
  output window_summary_t       summary_o,
  input  logic                  summary_ready_i
);

  // ----------------------------------------------------------------------------------------------
  // Read sequence
  // ----------------------------------------------------------------------------------------------
  logic [1:0] full_q;
  logic       next_bank_q;
  logic       busy_q;        // from start until the summary is written
  logic       reading_q;
  logic       bank_q;
  logic [6:0] count_q;       // read index 0..82
  bin_t       bin_q;
  logic       clear_q;       // count >= 11
  logic [3:0] shift_q;
  kp_index_t  index_q;
  logic       start;
  logic       summary_valid_q;
  logic       finish;

  assign start = !busy_q && full_q[next_bank_q] && !summary_valid_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      full_q      <= 2'b00;
      next_bank_q <= 1'b0;
      busy_q      <= 1'b0;
      reading_q   <= 1'b0;
      count_q     <= '0;
      bin_q       <= '0;
      clear_q     <= 1'b0;
    end else begin
      if (bank_done_i) full_q[bank_done_bank_i] <= 1'b1;
      if (start) begin
        full_q[next_bank_q] <= 1'b0;
        next_bank_q <= !next_bank_q;
        busy_q      <= 1'b1;
        reading_q   <= 1'b1;
        count_q     <= '0;
        bin_q       <= '0;
        clear_q     <= 1'b0;
      end else begin
        if (reading_q) begin
          count_q <= count_q + 7'd1;
          if (count_q == 7'(ORIENT_WINDOW - 2)) clear_q <= 1'b1;
          bin_q   <= (bin_q == 7'(ORIENT_BINS - 1)) ? 7'd0 : bin_q + 7'd1;
          if (count_q == 7'(WINDOW_READS - 1)) reading_q <= 1'b0;
        end
        if (finish) busy_q <= 1'b0;
      end
    end
  end

  // sh = max(0, bitlen(T) - 17) = bitlen(T >> 17), formed every cycle for the next bank and
  // taken at the start
  logic [3:0] shift_next_q;

  always_ff @(posedge clk_core_i) begin
    shift_next_q <= 4'(bit_length(25'(total_i[next_bank_q] >> 17)));
    if (start) begin
      bank_q  <= next_bank_q;
      index_q <= index_i[next_bank_q];
      shift_q <= shift_next_q;
    end
  end

  // Each bin is cleared on its last read: bins 11..71 in the first pass, 0..10 in the second
  assign read_o       = reading_q;
  assign read_bank_o  = bank_q;
  assign read_bin_o   = bin_q;
  assign read_clear_o = clear_q;
  assign release_o    = reading_q && (count_q == 7'(RELEASE_READ));

  // ----------------------------------------------------------------------------------------------
  // Stage 1: bin pair; stage 2: pair less the one read 12 earlier; stage 3: running window sum
  // ----------------------------------------------------------------------------------------------
  // The bins are read in the cycle after the request, so the pair arrives two cycles after it.
  typedef logic [2*BIN_BITS-1:0] pair_t;

  logic       request_q;
  logic [6:0] count0_q;
  logic       valid1_q;
  logic [6:0] count1_q;
  pair_t      pair1_q;
  pair_t      delay_q [16];
  pair_t      delayed_q;
  logic       valid2_q;
  logic [6:0] count2_q;
  bin_sum_t   change_x2_q;
  bin_sum_t   change_y2_q;
  logic       valid3_q;
  bin_t       window3_q;
  bin_sum_t   sum_x3_q;
  bin_sum_t   sum_y3_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      request_q <= 1'b0;
      valid1_q  <= 1'b0;
      valid2_q  <= 1'b0;
      valid3_q  <= 1'b0;
    end else begin
      request_q <= reading_q;
      valid1_q  <= request_q;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q && (count2_q >= 7'(ORIENT_WINDOW - 1));
    end
  end

  always_ff @(posedge clk_core_i) begin
    count0_q <= count_q;
    count1_q <= count0_q;
    pair1_q  <= {bin_x_i, bin_y_i};
  end

  // 12-deep delay line in distributed RAM, indexed by the read index. The pair of read
  // index - 12 is read a cycle ahead, at index count0 + 4 = count0 - 12 (mod 16), which was
  // written 11 cycles before and is not the entry written in that cycle; its register is held
  // at 0 (synchronous reset) while fewer than 12 pairs have been read.
  always_ff @(posedge clk_core_i) begin
    if (valid1_q) delay_q[count1_q[3:0]] <= pair1_q;
  end

  always_ff @(posedge clk_core_i) begin
    if (count0_q < 7'(ORIENT_WINDOW)) delayed_q <= '0;
    // idiom-waiver: unsigned operands, so the cast wraps the sum mod 16 in simulation and synthesis
    else                              delayed_q <= delay_q[4'(count0_q[3:0] + 4'd4)];
  end

  always_ff @(posedge clk_core_i) begin
    count2_q    <= count1_q;
    change_x2_q <= pair1_q[2*BIN_BITS-1:BIN_BITS] - delayed_q[2*BIN_BITS-1:BIN_BITS];
    change_y2_q <= pair1_q[BIN_BITS-1:0] - delayed_q[BIN_BITS-1:0];
  end

  // The running sums are cleared (synchronous reset) in the cycle before the first pair of a
  // keypoint reaches stage 2, when no pair of the previous keypoint is left in stage 2 or 3.
  always_ff @(posedge clk_core_i) begin
    if (valid1_q && (count1_q == 7'd0)) begin
      sum_x3_q <= '0;
      sum_y3_q <= '0;
    end else if (valid2_q) begin
      sum_x3_q <= sum_x3_q + change_x2_q;
      sum_y3_q <= sum_y3_q + change_y2_q;
    end
    if (valid2_q) window3_q <= 7'(count2_q - 7'(ORIENT_WINDOW - 1));
  end

  // Window pairs to the buffer half of this keypoint
  assign buffer_write_o   = valid3_q;
  assign buffer_address_o = {bank_q, window3_q};
  assign buffer_data_o    = {sum_x3_q, sum_y3_q};

  // ----------------------------------------------------------------------------------------------
  // Stages 4 to 6: length m[k] = (WX >> sh)^2 + (WY >> sh)^2
  // ----------------------------------------------------------------------------------------------
  logic                      valid4_q;
  logic                      valid5_q;
  logic                      valid6_q;
  bin_t                      window_q [3];    // stages 4, 5, 6
  logic signed [17:0]        scaled_x4_q;
  logic signed [17:0]        scaled_y4_q;
  logic signed [35:0]        square_x5_q;
  logic signed [35:0]        square_y5_q;
  magnitude_t                magnitude6_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
      valid6_q <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
      valid6_q <= valid5_q;
    end
  end

  always_ff @(posedge clk_core_i) begin
    window_q[0] <= window3_q;
    for (int s = 1; s < 3; s++) window_q[s] <= window_q[s-1];
    scaled_x4_q  <= 18'(sum_x3_q >>> shift_q);
    scaled_y4_q  <= 18'(sum_y3_q >>> shift_q);
    square_x5_q  <= scaled_x4_q * scaled_x4_q;
    square_y5_q  <= scaled_y4_q * scaled_y4_q;
    magnitude6_q <= magnitude_t'(square_x5_q) + magnitude_t'(square_y5_q);
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 7: dominant window, the largest m and the lowest k on ties
  // ----------------------------------------------------------------------------------------------
  magnitude_t best_q;
  bin_t       best_window_q;
  logic       improve;

  assign improve = (window_q[2] == 7'd0) || (magnitude6_q > best_q);
  assign finish  = valid6_q && (window_q[2] == 7'(ORIENT_BINS - 1));

  always_ff @(posedge clk_core_i) begin
    if (valid6_q && improve) begin
      best_q        <= magnitude6_q;
      best_window_q <= window_q[2];
    end
  end

  // Summary to the peak stage, held until taken
  window_summary_t summary_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      summary_valid_q <= 1'b0;
    end else if (finish) begin
      summary_valid_q <= 1'b1;
    end else if (summary_ready_i) begin
      summary_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (finish) begin
      summary_q.index     <= index_q;
      summary_q.half      <= bank_q;
      summary_q.shift     <= shift_q;
      summary_q.first     <= improve ? window_q[2] : best_window_q;
      summary_q.magnitude <= improve ? magnitude6_q : best_q;
    end
  end

  assign summary_valid_o = summary_valid_q;
  assign summary_o       = summary_q;

endmodule
