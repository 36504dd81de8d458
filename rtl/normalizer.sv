// ------------------------------------------------------------------------------------------------
// normalizer.sv : descriptor normalization and record packets
// Specification, section Lane scheduling, builders and normalizer (Normalizer)
// ------------------------------------------------------------------------------------------------

module normalizer
  import surf_pkg::*;
  import sched_pkg::*;
(
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,

  input  partial_slot_t                     complete_slot_i,
  input  logic                              complete_valid_i,
  output logic                              complete_ready_o,

  output partial_slot_t                     read_slot_o,
  output cell_index_t                       read_cell_o,
  output logic                              read_enable_o,
  input  logic [3:0][CELL_VALUE_BITS-1:0]   read_value_i,

  output partial_slot_t                     info_slot_o,
  output logic                              info_request_o,
  input  logic                              info_ready_i,
  input  record_info_t                      info_i,
  input  logic                              info_valid_i,

  input  camera_t                           camera_i,
  input  frame_t                            frame_i,

  input  list_done_t                        list_done_i,
  input  logic                              list_done_valid_i,
  output logic                              list_done_ready_o,

  output logic                              slot_free_valid_o,
  output partial_slot_t                     slot_free_o,
  output logic                              record_sent_valid_o,
  output kp_index_t                         record_sent_index_o,

  output stream_word_t                      packet_o,
  output logic                              packet_valid_o,
  input  logic                              packet_ready_i
);

  localparam int unsigned Q_BITS = 41;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_START,
    STATE_SUMS,
    STATE_SCALE,
    STATE_BYTES,
    STATE_INFO,
    STATE_RECORD,
    STATE_LIST_DONE,
    STATE_DRAIN
  } state_e;

  state_e              state_q;
  partial_slot_t       slot_q;
  logic                info_asked_q;
  logic                info_have_q;
  record_info_t        info_q;
  logic [Q_BITS-1:0]   sum_squares_q;
  logic [2:0]          scale_step_q;
  logic [4:0]          half_exponent_q;
  logic [9:0]          table_index_q;
  logic [16:0]         rsqrt;
  logic [20:0]         round_bias_q;      // 2^e: the rounding bit 2^(7 + e) over 2^7
  logic [4:0]          round_shift_q;     // shift beyond the fixed 8 bits: the half exponent
  logic [4:0]          word_count_q;
  logic                packet_valid_q;
  stream_word_t        packet_q;
  logic                packet_record_q;
  kp_index_t           sent_index_q;

  // ----------------------------------------------------------------------------------------------
  // Value loop: 64 values, one a cycle, in both passes
  // ----------------------------------------------------------------------------------------------
  logic        loop_active_q;
  logic [5:0]  loop_item_q;
  logic        loop_start;
  logic        loop_busy;

  logic        stage1_valid_q;
  logic [5:0]  stage1_item_q;
  logic        stage_wait_valid_q;
  logic [5:0]  stage_wait_item_q;
  logic        stage2_valid_q;
  logic [5:0]  stage2_item_q;
  logic signed [CELL_VALUE_BITS-1:0] stage2_value_q;
  logic        stage3_valid_q;
  logic [5:0]  stage3_item_q;
  logic signed [35:0] stage3_product_q;
  logic        stage4_valid_q;
  logic [5:0]  stage4_item_q;
  logic signed [28:0] stage4_rounded_q;   // product plus 2^(7 + e), over 2^7
  logic        stage5_valid_q;
  logic [5:0]  stage5_item_q;
  logic signed [35:0] stage5_shifted_q;
  logic [16:0] rsqrt_q;
  logic        pass_bytes_q;

  logic signed [17:0] multiplier_b;
  logic signed [35:0] shifted;
  logic signed [7:0]  clamped;
  logic [3:0][7:0]    byte_word_q;
  logic [31:0]        descriptor_q [16];

  assign loop_busy = loop_active_q || stage1_valid_q || stage_wait_valid_q || stage2_valid_q
                     || stage3_valid_q || stage4_valid_q || stage5_valid_q;

  assign read_slot_o   = slot_q;
  assign read_cell_o   = loop_item_q[5:2];
  assign read_enable_o = loop_active_q && loop_item_q[1:0] == 2'd0;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      loop_active_q      <= 1'b0;
      loop_item_q        <= '0;
      stage1_valid_q     <= 1'b0;
      stage_wait_valid_q <= 1'b0;
      stage2_valid_q     <= 1'b0;
      stage3_valid_q     <= 1'b0;
      stage4_valid_q     <= 1'b0;
      stage5_valid_q     <= 1'b0;
    end else begin
      if (loop_start) begin
        loop_active_q <= 1'b1;
        loop_item_q   <= '0;
      end else if (loop_active_q) begin
        loop_item_q <= loop_item_q + 6'd1;
        if (loop_item_q == 6'd63) loop_active_q <= 1'b0;
      end
      stage1_valid_q     <= loop_active_q;
      stage_wait_valid_q <= stage1_valid_q;
      stage2_valid_q     <= stage_wait_valid_q;
      stage3_valid_q     <= stage2_valid_q;
      stage4_valid_q     <= stage3_valid_q && pass_bytes_q;
      stage5_valid_q     <= stage4_valid_q;
    end
  end

  assign multiplier_b = pass_bytes_q ? $signed({1'b0, rsqrt_q}) : stage2_value_q;

  always_ff @(posedge clk_core_i) begin
    stage1_item_q     <= loop_item_q;
    stage_wait_item_q <= stage1_item_q;
    stage2_item_q     <= stage_wait_item_q;
    stage2_value_q    <= read_value_i[stage_wait_item_q[1:0]];
    stage3_item_q    <= stage2_item_q;
    stage3_product_q <= stage2_value_q * multiplier_b;
    stage4_item_q    <= stage3_item_q;
    // The product's low 7 bits carry nothing into bit 8 and up of (product + 2^(7 + e)), as
    // 2^(7 + e) has none: the sum is formed over 2^7 and its last bit dropped with the shift
    stage4_rounded_q <= 29'(stage3_product_q >>> 7) + 29'(round_bias_q);
    stage5_item_q    <= stage4_item_q;
    stage5_shifted_q <= (36'(stage4_rounded_q) >>> 1) >>> round_shift_q;
  end

  // Byte: saturate the value shifted by 8 + e to -127..127. It fits a signed byte when bits 35..7
  // all equal the sign, which takes two reductions and no comparator; -128 saturates too.
  logic shifted_fits;

  always_comb begin
    shifted      = stage5_shifted_q;
    shifted_fits = shifted[35] ? &shifted[34:7] : ~|shifted[34:7];
    if (shifted_fits && shifted[7:0] != 8'h80) clamped = shifted[7:0];
    else if (shifted[35])                       clamped = -8'sd127;
    else                                        clamped = 8'sd127;
  end

  always_ff @(posedge clk_core_i) begin
    if (stage5_valid_q) begin
      byte_word_q[stage5_item_q[1:0]] <= clamped;
      if (stage5_item_q[1:0] == 2'd3) begin
        descriptor_q[stage5_item_q[5:2]] <= {clamped, byte_word_q[2], byte_word_q[1],
                                             byte_word_q[0]};
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Sum of squares and the table scale
  // ----------------------------------------------------------------------------------------------
  logic [5:0]  bit_length;
  logic [5:0]  bit_length_q;
  logic [2:0]  coarse_step;
  logic [63:0] index_coarse;
  logic [15:0] index_coarse_q;
  logic [15:0] index_shifted;

  // Bit length of Q over two cycles: each byte's length, then the highest nonzero byte
  logic [47:0]     sum_padded;
  logic [5:0][3:0] chunk_length;
  logic [5:0][3:0] chunk_length_q;

  assign sum_padded = 48'(sum_squares_q);

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      chunk_length[c] = '0;
      for (int i = 0; i < 8; i++) begin
        if (sum_padded[8 * c + i]) chunk_length[c] = 4'(i + 1);
      end
    end
    bit_length = '0;
    for (int c = 0; c < 6; c++) begin
      if (chunk_length_q[c] != '0) bit_length = 6'(8 * c) + 6'(chunk_length_q[c]);
    end
  end

  // Table index: bits 2e + 9 .. 2e of {Q, 8'd0}, with e = 4 e1 + e0 shifted in two steps, by
  // 8 e1 bits from the bit length in the exponent step and by 2 e0 bits in the index step
  assign coarse_step   = 3'((bit_length_q - 6'd1) >> 3);
  assign index_coarse  = 64'({sum_squares_q, 8'd0}) >> {coarse_step, 3'd0};
  assign index_shifted = index_coarse_q >> {half_exponent_q[1:0], 1'b0};

  logic unused_bits;
  assign unused_bits = ^{index_coarse[63:16], index_shifted[15:10], byte_word_q[3]};

  norm_rsqrt_table u_rsqrt_table (
    .clk_core_i (clk_core_i),
    .enable_i   (state_q == STATE_SCALE),
    .index_i    (table_index_q),
    .value_o    (rsqrt)
  );

  // ----------------------------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------------------------
  logic record_zero;
  logic record_zero_q;

  logic packet_take;

  assign record_zero = record_zero_q;
  assign packet_take = !packet_valid_q || packet_ready_i;
  assign loop_start  = state_q == STATE_START
                       || (state_q == STATE_SCALE && scale_step_q == 3'd6 && !record_zero);

  // Ready is gated by the reset itself, so no slot is taken during reset and one can be taken
  // in the first cycle after it
  assign complete_ready_o  = rst_core_n_i && state_q == STATE_IDLE && !list_done_valid_i;
  assign list_done_ready_o = state_q == STATE_DRAIN && packet_ready_i && !packet_record_q;
  assign info_slot_o       = slot_q;
  assign info_request_o    = !info_asked_q && (state_q == STATE_START || state_q == STATE_SUMS
                                               || state_q == STATE_SCALE
                                               || state_q == STATE_BYTES
                                               || state_q == STATE_INFO);

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q             <= STATE_IDLE;
      slot_q              <= '0;
      info_asked_q        <= 1'b0;
      info_have_q         <= 1'b0;
      pass_bytes_q        <= 1'b0;
      scale_step_q        <= '0;
      word_count_q        <= '0;
      packet_valid_q      <= 1'b0;
      packet_record_q     <= 1'b0;
      sent_index_q        <= '0;
      slot_free_valid_o   <= 1'b0;
      record_sent_valid_o <= 1'b0;
    end else begin
      slot_free_valid_o   <= 1'b0;
      record_sent_valid_o <= 1'b0;
      if (info_request_o && info_ready_i) info_asked_q <= 1'b1;
      if (info_valid_i) info_have_q <= 1'b1;
      if (packet_valid_q && packet_ready_i) packet_valid_q <= 1'b0;

      case (state_q)
        STATE_IDLE: begin
          if (list_done_valid_i) begin
            state_q      <= STATE_LIST_DONE;
            word_count_q <= '0;
          end else if (complete_valid_i) begin
            state_q      <= STATE_START;
            slot_q       <= complete_slot_i;
            info_asked_q <= 1'b0;
            info_have_q  <= 1'b0;
            pass_bytes_q <= 1'b0;
          end
        end

        STATE_START: state_q <= STATE_SUMS;

        STATE_SUMS: begin
          if (!loop_busy && !loop_start) begin
            state_q      <= STATE_SCALE;
            scale_step_q <= '0;
          end
        end

        // Steps: byte lengths, bit length, exponent, table index, table read, table value,
        // then the bytes
        STATE_SCALE: begin
          scale_step_q <= scale_step_q + 3'd1;
          if (scale_step_q == 3'd6) begin
            pass_bytes_q <= 1'b1;
            state_q      <= record_zero ? STATE_INFO : STATE_BYTES;
          end
        end

        STATE_BYTES: begin
          if (!loop_busy && !loop_start) state_q <= STATE_INFO;
        end

        STATE_INFO: begin
          if (info_have_q) begin
            state_q           <= STATE_RECORD;
            word_count_q      <= '0;
            slot_free_valid_o <= 1'b1;
          end
        end

        STATE_RECORD: begin
          if (packet_take) begin
            packet_valid_q <= 1'b1;
            word_count_q   <= word_count_q + 5'd1;
            if (word_count_q == 5'(RECORD_WORDS)) begin
              state_q         <= STATE_DRAIN;
              packet_record_q <= 1'b1;
              sent_index_q    <= info_q.index;
            end
          end
        end

        STATE_LIST_DONE: begin
          if (packet_take) begin
            packet_valid_q <= 1'b1;
            word_count_q   <= word_count_q + 5'd1;
            if (word_count_q == 5'd1) begin
              state_q         <= STATE_DRAIN;
              packet_record_q <= 1'b0;
            end
          end
        end

        // Last word of the packet waits here, so each sent event marks an accepted word
        STATE_DRAIN: begin
          if (packet_ready_i) begin
            state_q             <= STATE_IDLE;
            record_sent_valid_o <= packet_record_q;
          end
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // Exponent, table index and shift of the record
  always_ff @(posedge clk_core_i) begin
    if (state_q == STATE_START) sum_squares_q <= '0;
    else if (stage3_valid_q && !pass_bytes_q) begin
      sum_squares_q <= sum_squares_q + Q_BITS'(unsigned'(stage3_product_q));
    end

    if (state_q == STATE_SCALE) begin
      case (scale_step_q)
        3'd0: begin
          chunk_length_q <= chunk_length;
          record_zero_q  <= sum_squares_q == '0;
        end
        3'd1:    bit_length_q    <= bit_length;
        3'd2: begin
          half_exponent_q <= 5'((bit_length_q - 6'd1) >> 1);
          index_coarse_q  <= index_coarse[15:0];
        end
        3'd3:    table_index_q   <= index_shifted[9:0];
        3'd5:    rsqrt_q         <= rsqrt;
        default: ;
      endcase
      round_bias_q  <= 21'd1 << half_exponent_q;
      round_shift_q <= half_exponent_q;
    end

    if (info_valid_i) info_q <= info_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Packet words
  // ----------------------------------------------------------------------------------------------
  record_header_t header;
  logic [31:0]    record_word;
  logic [3:0]     descriptor_index;

  always_comb begin
    header            = '0;
    header.id         = info_q.keypoint.id;
    header.frame      = frame_i;
    header.camera     = 8'(camera_i);
    header.flags      = '0;
    header.status     = record_zero ? STATUS_NO_GRADIENT : STATUS_OK;
    header.scale      = info_q.keypoint.scale;
    header.x          = 16'(info_q.keypoint.x);
    header.y          = 16'(info_q.keypoint.y);
    header.angle      = info_q.angle;
    header.list_index = 16'(info_q.index);

    descriptor_index = 4'(word_count_q - 5'd5);
    case (word_count_q)
      5'd0:    record_word = {PACKET_RECORD, 8'd0, 16'(RECORD_WORDS)};
      5'd1:    record_word = header[31:0];
      5'd2:    record_word = header[63:32];
      5'd3:    record_word = header[95:64];
      5'd4:    record_word = header[127:96];
      default: record_word = record_zero ? 32'd0 : descriptor_q[descriptor_index];
    endcase
  end

  always_ff @(posedge clk_core_i) begin
    if (packet_take) begin
      if (state_q == STATE_LIST_DONE) begin
        packet_q.data <= word_count_q == 5'd0
                         ? {PACKET_LIST_DONE, 6'd0, list_done_i.camera, list_done_i.entries}
                         : {16'd0, list_done_i.frame};
        packet_q.last <= word_count_q == 5'd1;
      end else begin
        packet_q.data <= record_word;
        packet_q.last <= word_count_q == 5'(RECORD_WORDS);
      end
    end
  end

  assign packet_o            = packet_q;
  assign packet_valid_o      = packet_valid_q;
  assign slot_free_o         = slot_q;
  assign record_sent_index_o = sent_index_q;

endmodule
