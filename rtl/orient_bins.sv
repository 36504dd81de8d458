// ------------------------------------------------------------------------------------------------
// orient_bins.sv : double-buffered 72-bin accumulators and magnitude totals
// ------------------------------------------------------------------------------------------------

// Specification, section Algorithm in fixed point, Orientation, steps 7 and 8. Keypoints
// alternate between two banks of 72 (BX, BY) pairs in distributed RAM. The window stage reads
// a full bank and clears each bin on its last read, so a bank is all zero when it is filled
// again. After reset both banks are cleared before they are handed out. A window stage read
// requested in one cycle is made in the next, from registered addresses. Samples arrive at
// least three cycles apart, so a sample's sum is written before the next sample reads.
module orient_bins
  import surf_pkg::*;
  import orient_pkg::*;
(
  input  logic                  clk_core_i,
  input  logic                  rst_core_n_i,
  input  logic                  sample_valid_i,
  input  angle_t                sample_angle_i,
  input  response_t             sample_x_i,
  input  response_t             sample_y_i,
  input  logic                  sample_bank_i,
  input  logic                  sample_first_i,
  input  logic                  sample_last_i,
  input  logic                  fill_start_i,
  input  logic                  fill_bank_i,
  output logic [1:0]            bank_free_o,
  output logic                  bank_done_o,
  output logic                  bank_done_bank_o,
  output total_t [1:0]          total_o,
  input  logic                  window_read_i,
  input  logic                  window_bank_i,
  input  bin_t                  window_bin_i,
  input  logic                  window_clear_i,
  input  logic                  window_release_i,
  output bin_sum_t              window_x_o,
  output bin_sum_t              window_y_o
);

  typedef logic [2*BIN_BITS-1:0] pair_t;   // {BX, BY}

  // ----------------------------------------------------------------------------------------------
  // Stage 1: bin b = (72 a) >> 16 and |px| + |py|
  // ----------------------------------------------------------------------------------------------
  logic                valid1_q;
  bin_t                bin1_q;
  pair_t               sample1_q;
  logic [18:0]         size1_q;
  logic                bank1_q;
  logic                first1_q;
  logic                last1_q;
  logic [22:0]         scaled_angle;
  logic [17:0]         abs_x;
  logic [17:0]         abs_y;

  assign scaled_angle = ({7'd0, sample_angle_i} << 6) + ({7'd0, sample_angle_i} << 3);
  assign abs_x        = sample_x_i[17] ? 18'(-sample_x_i) : 18'(sample_x_i);
  assign abs_y        = sample_y_i[17] ? 18'(-sample_y_i) : 18'(sample_y_i);

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) valid1_q <= 1'b0;
    else               valid1_q <= sample_valid_i;
  end

  always_ff @(posedge clk_core_i) begin
    bin1_q    <= 7'(scaled_angle >> 16);
    sample1_q <= {bin_sum_t'(sample_x_i), bin_sum_t'(sample_y_i)};
    size1_q   <= {1'b0, abs_x} + {1'b0, abs_y};
    bank1_q   <= sample_bank_i;
    first1_q  <= sample_first_i;
    last1_q   <= sample_last_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Bank memories
  // ----------------------------------------------------------------------------------------------
  logic  [1:0] write_enable;
  bin_t  [1:0] write_bin;
  pair_t [1:0] write_data;
  bin_t  [1:0] read_bin_q;
  pair_t [1:0] read_data;
  logic        window_bank_q;
  bin_t        window_bin_q;
  logic  [1:0] window_clear_q;   // bank m cleared by the window stage this cycle
  logic  [1:0] accumulate_q;     // bank m written with a sum this cycle

  for (genvar m = 0; m < 2; m++) begin : g_bank
    (* ram_style = "distributed" *) pair_t memory_q [ORIENT_BINS];

    always_ff @(posedge clk_core_i) begin
      if (write_enable[m]) memory_q[write_bin[m]] <= write_data[m];
    end

    assign read_data[m] = memory_q[read_bin_q[m]];

    always_ff @(posedge clk_core_i) begin
      read_bin_q[m] <= (window_read_i && (window_bank_i == 1'(m))) ? window_bin_i
                                                                   : 7'(scaled_angle >> 16);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 2: read the bin
  // ----------------------------------------------------------------------------------------------
  // Each bank has its own operand registers, held at 0 (synchronous reset) unless the sample
  // goes to that bank, so the sum of a bank not being accumulated is 0, which is the value its
  // clearing writes need.
  logic         valid2_q;
  bin_t         bin2_q;
  pair_t  [1:0] sample2_q;
  pair_t  [1:0] stored2_q;
  logic         bank2_q;
  logic         last2_q;
  pair_t  [1:0] sum;
  total_t [1:0] total_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) valid2_q <= 1'b0;
    else               valid2_q <= valid1_q;
  end

  always_ff @(posedge clk_core_i) begin
    bin2_q     <= bin1_q;
    for (int m = 0; m < 2; m++) begin
      if (!(valid1_q && (bank1_q == 1'(m)))) begin
        sample2_q[m] <= '0;
        stored2_q[m] <= '0;
      end else begin
        sample2_q[m] <= sample1_q;
        stored2_q[m] <= read_data[m];
      end
    end
    bank2_q    <= bank1_q;
    last2_q    <= last1_q;
    if (valid1_q) begin
      total_q[bank1_q] <= (first1_q ? '0 : total_q[bank1_q]) + total_t'(size1_q);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 3: accumulate and write back
  // ----------------------------------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_sum
    assign sum[m] = {stored2_q[m][2*BIN_BITS-1:BIN_BITS] + sample2_q[m][2*BIN_BITS-1:BIN_BITS],
                     stored2_q[m][BIN_BITS-1:0] + sample2_q[m][BIN_BITS-1:0]};
  end

  // ----------------------------------------------------------------------------------------------
  // Clearing after reset
  // ----------------------------------------------------------------------------------------------
  logic clear_q;
  bin_t clear_bin_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      clear_q     <= 1'b1;
      clear_bin_q <= '0;
    end else if (clear_q) begin
      clear_bin_q <= clear_bin_q + 7'd1;
      if (clear_bin_q == 7'(ORIENT_BINS - 1)) clear_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Memory ports
  // ----------------------------------------------------------------------------------------------
  // The write enables of each bank are decoded a cycle early into registers, so that only the
  // choice between clearing and accumulating is left in front of the memories.
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      window_clear_q <= 2'b00;
      accumulate_q   <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        window_clear_q[m] <= window_read_i && window_clear_i && (window_bank_i == 1'(m));
        accumulate_q[m]   <= valid1_q && (bank1_q == 1'(m));
      end
    end
  end

  always_ff @(posedge clk_core_i) begin
    window_bank_q <= window_bank_i;
    window_bin_q  <= window_bin_i;
  end

  // The window stage owns a bank from its done pulse until its release, and the sequencer starts
  // filling a bank only after the release, so the two never meet in one bank: a bank being
  // cleared has no sample in stage 2 and its sum is 0. During the clearing after reset no sample
  // is in stage 2 either, and the operand registers were set to 0 by the clock edges during
  // reset (the reset synchronizer holds rst_core_n_i low for three of them).
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_data[m] = sum[m];
      if (clear_q) begin
        write_enable[m] = 1'b1;
        write_bin[m]    = clear_bin_q;
      end else if (window_clear_q[m]) begin
        write_enable[m] = 1'b1;
        write_bin[m]    = window_bin_q;
      end else begin
        write_enable[m] = accumulate_q[m];
        write_bin[m]    = bin2_q;
      end
    end
  end

  assign window_x_o = read_data[window_bank_q][2*BIN_BITS-1:BIN_BITS];
  assign window_y_o = read_data[window_bank_q][BIN_BITS-1:0];

  // ----------------------------------------------------------------------------------------------
  // Bank state
  // ----------------------------------------------------------------------------------------------
  logic [1:0] free_q;
  logic       done_q;
  logic       done_bank_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      free_q <= 2'b00;
      done_q <= 1'b0;
    end else begin
      done_q <= valid2_q && last2_q;
      if (clear_q && (clear_bin_q == 7'(ORIENT_BINS - 1))) begin
        free_q <= 2'b11;
      end else begin
        if (fill_start_i)     free_q[fill_bank_i]   <= 1'b0;
        if (window_release_i) free_q[window_bank_i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core_i) begin
    done_bank_q <= bank2_q;
  end

  assign bank_free_o      = free_q;
  assign bank_done_o      = done_q;
  assign bank_done_bank_o = done_bank_q;
  assign total_o          = total_q;

endmodule
