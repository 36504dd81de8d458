// ------------------------------------------------------------------------------------------------
// stripe_builder.sv : fetches frame rows and integrates them for a stripe
// ------------------------------------------------------------------------------------------------

module stripe_builder
  import surf_pkg::*;
  import sched_pkg::*;
(
  input  logic           clk_core_i,
  input  logic           rst_core_n_i,
  input  epoch_t         epoch_i,

  input  build_run_t     run_i,
  input  logic           run_valid_i,
  output logic           run_ready_o,
  input  logic [9:0]     row_limit_i,
  input  logic           stop_i,
  output logic           busy_o,

  output fetch_request_t fetch_request_o,
  output logic           fetch_request_valid_o,
  input  logic           fetch_request_ready_i,
  input  fetch_data_t    fetch_data_i,
  input  logic           fetch_data_valid_i,
  output logic           fetch_data_ready_o,

  output stripe_write_t  write_o,
  output logic           write_valid_o,
  input  logic           write_ready_i
);

  localparam int unsigned ROWS_IN_FLIGHT = 2;

  // ----------------------------------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------------------------------
  build_run_t  run_q;
  logic        running_q;
  logic        stopping_q;
  logic [9:0]  request_row_q;
  logic [9:0]  data_row_q;
  logic [1:0]  rows_open_q;
  word_index_t data_word_q;
  logic        first_row_q;
  logic        request_valid_q;

  logic        request_fire;
  logic        data_take;
  logic        data_row_end;
  logic        may_request;
  logic        run_end;
  logic        advance;

  assign request_fire = request_valid_q && fetch_request_ready_i;
  assign data_take    = fetch_data_valid_i && fetch_data_ready_o && running_q
                        && fetch_data_i.epoch == epoch_i && rows_open_q != 2'd0;
  assign data_row_end = data_take && data_word_q == run_q.word_last;

  assign may_request = running_q && !stopping_q && !stop_i && !request_valid_q
                       && request_row_q <= 10'(run_q.row_last) && request_row_q <= row_limit_i
                       && 32'(rows_open_q) < ROWS_IN_FLIGHT;

  assign run_end = running_q && !request_valid_q && rows_open_q == 2'd0
                   && (stopping_q || stop_i || request_row_q > 10'(run_q.row_last));

  // Readies are gated by the reset itself, so no run or word is taken during reset
  assign run_ready_o = !running_q && rst_core_n_i;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      running_q       <= 1'b0;
      stopping_q      <= 1'b0;
      request_valid_q <= 1'b0;
      request_row_q   <= '0;
      data_row_q      <= '0;
      rows_open_q     <= '0;
      data_word_q     <= '0;
      first_row_q     <= 1'b0;
      run_q           <= '0;
    end else begin
      if (!running_q) begin
        if (run_valid_i) begin
          run_q         <= run_i;
          running_q     <= 1'b1;
          stopping_q    <= 1'b0;
          request_row_q <= 10'(run_i.row_first);
          data_row_q    <= 10'(run_i.row_first);
          data_word_q   <= run_i.word_first;
          first_row_q   <= 1'b1;
        end
      end else begin
        if (stop_i) stopping_q <= 1'b1;
        if (run_end) running_q <= 1'b0;

        if (may_request) request_valid_q <= 1'b1;
        else if (request_fire) request_valid_q <= 1'b0;
        if (request_fire) request_row_q <= request_row_q + 10'd1;

        case ({request_fire, data_row_end})
          2'b10:   rows_open_q <= rows_open_q + 2'd1;
          2'b01:   rows_open_q <= rows_open_q - 2'd1;
          default: rows_open_q <= rows_open_q;
        endcase

        if (data_take) begin
          if (data_row_end) begin
            data_word_q <= run_q.word_first;
            data_row_q  <= data_row_q + 10'd1;
            first_row_q <= 1'b0;
          end else begin
            data_word_q <= data_word_q + 8'd1;
          end
        end
      end
    end
  end

  always_comb begin
    fetch_request_o            = '0;
    fetch_request_o.epoch      = epoch_i;
    fetch_request_o.camera     = run_q.camera;
    fetch_request_o.slot       = run_q.slot;
    fetch_request_o.row        = row_t'(request_row_q);
    fetch_request_o.word_first = run_q.word_first;
    fetch_request_o.word_count = run_q.word_last - run_q.word_first + 8'd1;
  end
  assign fetch_request_valid_o = request_valid_q;

  // ----------------------------------------------------------------------------------------------
  // Integration pipeline, one word of four pixels a cycle
  // ----------------------------------------------------------------------------------------------
  // Words of another epoch, or arriving with no row open, are taken and dropped.
  assign advance            = !write_valid_o || write_ready_i;
  assign fetch_data_ready_o = advance && rst_core_n_i;

  typedef struct packed {
    row_t        row;
    word_index_t word;
    logic        first_word;
    logic        last_word;
    logic        first_row;
  } word_tag_t;

  logic                           stage1_valid_q;
  word_tag_t                      stage1_tag_q;
  logic [3:0][9:0]                stage1_prefix_q;
  logic                           stage2_valid_q;
  word_tag_t                      stage2_tag_q;
  logic [3:0][INTEGRAL_BITS-1:0]  stage2_sum_q;
  logic                           stage3_valid_q;
  word_tag_t                      stage3_tag_q;
  logic [3:0][INTEGRAL_BITS-1:0]  stage3_sum_q;
  logic [INTEGRAL_BITS-1:0]       row_carry_q;
  logic [4*INTEGRAL_BITS-1:0]     above_read_q;
  logic [4*INTEGRAL_BITS-1:0]     above_q;
  logic [3:0][INTEGRAL_BITS-1:0]  above;
  logic [3:0][INTEGRAL_BITS-1:0]  integral;
  logic                           out_valid_q;
  stripe_write_t                  out_q;
  stripe_write_t                  previous_q;
  logic                           forward_out_q;
  logic                           forward_previous_q;

  // Previous row of the hull, one 72-bit word per SDRAM word
  logic [4*INTEGRAL_BITS-1:0] row_buffer_q [WORDS_PER_LINE];

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      stage1_valid_q   <= 1'b0;
      stage2_valid_q   <= 1'b0;
      stage3_valid_q   <= 1'b0;
      out_valid_q      <= 1'b0;
    end else if (advance) begin
      stage1_valid_q   <= data_take;
      stage2_valid_q   <= stage1_valid_q;
      stage3_valid_q   <= stage2_valid_q;
      out_valid_q      <= stage3_valid_q;
    end
  end

  // Pixel prefix sums of the word
  always_ff @(posedge clk_core_i) begin
    if (advance) begin
      stage1_tag_q.row        <= row_t'(data_row_q);
      stage1_tag_q.word       <= data_word_q;
      stage1_tag_q.first_word <= data_word_q == run_q.word_first;
      stage1_tag_q.last_word  <= data_word_q == run_q.word_last;
      stage1_tag_q.first_row  <= first_row_q;
      stage1_prefix_q[0] <= 10'(fetch_data_i.data[7:0]);
      stage1_prefix_q[1] <= 10'(fetch_data_i.data[7:0]) + 10'(fetch_data_i.data[15:8]);
      stage1_prefix_q[2] <= 10'(fetch_data_i.data[7:0]) + 10'(fetch_data_i.data[15:8])
                            + 10'(fetch_data_i.data[23:16]);
      stage1_prefix_q[3] <= 10'(fetch_data_i.data[7:0]) + 10'(fetch_data_i.data[15:8])
                            + 10'(fetch_data_i.data[23:16]) + 10'(fetch_data_i.data[31:24]);
    end
  end

  // Row prefix; the row above is read from the buffer and registered twice
  logic [INTEGRAL_BITS-1:0] row_base;
  assign row_base = stage1_tag_q.first_word ? '0 : row_carry_q;

  always_ff @(posedge clk_core_i) begin
    if (advance) begin
      stage2_tag_q <= stage1_tag_q;
      for (int k = 0; k < 4; k++) begin
        stage2_sum_q[k] <= row_base + INTEGRAL_BITS'(stage1_prefix_q[k]);
      end
      if (stage1_valid_q) row_carry_q <= row_base + INTEGRAL_BITS'(stage1_prefix_q[3]);
      above_read_q <= row_buffer_q[stage1_tag_q.word];
      stage3_tag_q <= stage2_tag_q;
      stage3_sum_q <= stage2_sum_q;
      above_q      <= above_read_q;
      forward_out_q      <= stage3_valid_q && stage3_tag_q.word == stage2_tag_q.word;
      forward_previous_q <= out_valid_q && out_q.word == stage2_tag_q.word;
    end
  end

  // A word of the row above that was written after its read was issued is taken from the
  // output registers instead, which happens when the hull is one or two words wide.
  always_comb begin
    above = above_q;
    if (forward_previous_q) above = previous_q.value;
    if (forward_out_q) above = out_q.value;
    if (stage3_tag_q.first_row) above = '0;
    for (int k = 0; k < 4; k++) integral[k] = above[k] + stage3_sum_q[k];
  end

  always_ff @(posedge clk_core_i) begin
    if (advance) begin
      out_q.row   <= stage3_tag_q.row;
      out_q.word  <= stage3_tag_q.word;
      out_q.last  <= stage3_tag_q.last_word;
      out_q.value <= integral;
      previous_q  <= out_q;
      if (stage3_valid_q) row_buffer_q[stage3_tag_q.word] <= integral;
    end
  end

  // The word count marks a row's end, so the returned last flag is not needed
  logic unused_bits;
  assign unused_bits = ^{fetch_data_i.last, run_q.row_first, stage3_tag_q.first_word,
                         previous_q.row, previous_q.word, previous_q.last};

  assign write_o       = out_q;
  assign write_valid_o = out_valid_q;
  assign busy_o        = running_q || stage1_valid_q || stage2_valid_q || stage3_valid_q
                         || out_valid_q;

endmodule
