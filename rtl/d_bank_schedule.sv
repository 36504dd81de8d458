// ------------------------------------------------------------------------------------------------
// d_bank_schedule.sv : bank conflicts, read phases and address crossbar
// ------------------------------------------------------------------------------------------------

// Corners of one sample fall in distinct banks unless clamping folds them together. Corners on
// the same word share one read. Where two distinct words meet in a bank (the bottom edge), the
// sample takes a second read cycle; no bank ever holds three distinct words of one sample.
// Samples wait in a queue in front of the select stage. The generator sends a sample only
// against a free queue entry, so every stage before the queue runs without a stall. A corner's
// word is the word of column L in its row, plus one when its column lies in the next chunk, so
// a bank's address is one of three row words and an increment.
module d_bank_schedule
  import surf_pkg::*;
  import d_pkg::*;
(
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,

  input  logic                              valid_i,
  input  logic [CORNERS-1:0][4:0]           bank_i,
  input  stripe_addr_t [2:0]                row_address_i,
  input  logic [2:1]                        column_high_i,
  input  logic [CORNERS-1:0]                zero_i,
  input  logic [CORNERS-1:0][CORNERS-1:0]   same_word_i,
  input  sample_tag_t                       tag_i,
  input  logic                              emit_i,
  output logic                              space_o,

  input  logic                              block_next_i,   // port A writes in the next cycle
  input  stripe_addr_t                      write_address_next_i,   // address of that write
  output stripe_addr_t [BANKS-1:0]          bank_address_o,
  output logic                              fire_o,
  output logic [CORNERS-1:0][4:0]           bank_o,         // bank of each corner
  output logic [CORNERS-1:0]                read_o,         // corner read in this phase
  output read_tag_t                         read_tag_o
);

  // ----------------------------------------------------------------------------------------------
  // Match stage: corners in one bank
  // ----------------------------------------------------------------------------------------------
  logic                               s6_valid_q;
  logic [CORNERS-1:0][4:0]            s6_bank_q;
  stripe_addr_t [2:0]                 s6_row_address_q;
  logic [2:1]                         s6_column_high_q;
  logic [CORNERS-1:0]                 s6_zero_q;
  logic [CORNERS-1:0][CORNERS-1:0]    s6_same_word_q;
  logic [CORNERS-1:0][CORNERS-1:0]    s6_same_bank_q;
  sample_tag_t                        s6_tag_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s6_valid_q <= 1'b0;
    else               s6_valid_q <= valid_i;
  end

  always_ff @(posedge clk_core_i) begin
    for (int j = 0; j < int'(CORNERS); j++) begin
      for (int i = 0; i < int'(CORNERS); i++) begin
        s6_same_bank_q[j][i] <= (j < i) & (bank_i[j] == bank_i[i]) & ~zero_i[j] & ~zero_i[i];
      end
    end
    s6_bank_q        <= bank_i;
    s6_row_address_q <= row_address_i;
    s6_column_high_q <= column_high_i;
    s6_zero_q        <= zero_i;
    s6_same_word_q   <= same_word_i;
    s6_tag_q         <= tag_i;
  end

  // ----------------------------------------------------------------------------------------------
  // Phase stage: read phase of each corner
  // ----------------------------------------------------------------------------------------------
  // A corner reads in the second phase when the first corner of its bank holds another word
  logic                               s7_valid_q;
  logic [CORNERS-1:0][4:0]            s7_bank_q;
  stripe_addr_t [2:0]                 s7_row_address_q;
  logic [2:1]                         s7_column_high_q;
  logic [CORNERS-1:0]                 s7_zero_q;
  logic [CORNERS-1:0]                 s7_second_q;
  sample_tag_t                        s7_tag_q;
  logic [CORNERS-1:0]                 leader;
  logic [CORNERS-1:0]                 second;

  always_comb begin
    for (int j = 0; j < int'(CORNERS); j++) begin
      leader[j] = 1'b1;
      for (int k = 0; k < j; k++) leader[j] = leader[j] & ~s6_same_bank_q[k][j];
    end
    for (int i = 0; i < int'(CORNERS); i++) begin
      second[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        second[i] = second[i] | (s6_same_bank_q[j][i] & ~s6_same_word_q[j][i] & leader[j]);
      end
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s7_valid_q <= 1'b0;
    else               s7_valid_q <= s6_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    s7_bank_q        <= s6_bank_q;
    s7_row_address_q <= s6_row_address_q;
    s7_column_high_q <= s6_column_high_q;
    s7_zero_q        <= s6_zero_q;
    s7_second_q      <= second;
    s7_tag_q         <= s6_tag_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Sample queue
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [CORNERS-1:0][4:0]    bank;
    stripe_addr_t [2:0]         row_address;
    logic [2:1]                 column_high;
    logic [CORNERS-1:0]         zero;
    logic [CORNERS-1:0]         second;
    sample_tag_t                tag;
  } queued_t;

  queued_t                            queue_q [QUEUE_DEPTH];
  logic [4:0]                         queue_write_q;
  logic [4:0]                         queue_read_q;
  logic [4:0]                         space_q;
  logic [4:0]                         space_next;
  logic                               space_ok_q;
  queued_t                            queue_head;
  logic                               queue_valid;
  logic                               pop;
  logic                               pop_q;

  assign queue_head  = queue_q[queue_read_q[3:0]];
  assign queue_valid = queue_write_q != queue_read_q;
  assign space_o     = space_ok_q;
  assign space_next  = space_q - 5'(emit_i) + 5'(pop_q);

  always_ff @(posedge clk_core_i) begin
    if (s7_valid_q) begin
      queue_q[queue_write_q[3:0]] <= '{bank: s7_bank_q, row_address: s7_row_address_q,
                                       column_high: s7_column_high_q, zero: s7_zero_q,
                                       second: s7_second_q, tag: s7_tag_q};
    end
  end

  // Space counts free entries less the samples already on their way. An entry is given back
  // one cycle after it leaves, which keeps the select stage out of the generator's path.
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      space_q       <= 5'(QUEUE_DEPTH);
      space_ok_q    <= 1'b0;
      pop_q         <= 1'b0;
    end else begin
      if (s7_valid_q) queue_write_q <= queue_write_q + 5'd1;
      if (pop)        queue_read_q  <= queue_read_q + 5'd1;
      space_q       <= space_next;
      space_ok_q    <= space_next != '0;
      pop_q         <= pop;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Select stage: bank selects of the head sample's current read phase
  // ----------------------------------------------------------------------------------------------
  // A split sample stays at the head for both of its phases, so one bank decode serves both.
  logic                               s8_valid_q;
  logic                               s8_first_q;
  logic                               s8_last_q;
  stripe_addr_t [2:0]                 s8_row_address_q;
  bank_mask_t [CORNERS-1:0]           s8_select_q;
  logic [CORNERS-1:0][4:0]            s8_bank_q;
  logic [CORNERS-1:0]                 s8_read_q;
  logic [2:1]                         s8_column_high_q;
  sample_tag_t                        s8_tag_q;
  logic                               head_phase_q;      // second phase of a split head
  logic                               head_split;
  logic                               issue;
  logic [CORNERS-1:0]                 enable;
  logic [CORNERS-1:0][3:0]            select_low;
  logic [CORNERS-1:0][7:0]            select_high;
  bank_mask_t [CORNERS-1:0]           select;

  assign head_split = |queue_head.second;

  // Bank numbers are predecoded in two and four bits, and one AND forms each select
  always_comb begin
    for (int i = 0; i < int'(CORNERS); i++) begin
      enable[i] = ~queue_head.zero[i] & (queue_head.second[i] == head_phase_q);
      for (int k = 0; k < 4; k++) begin
        select_low[i][k] = (queue_head.bank[i][1:0] == 2'(k)) & enable[i];
      end
      for (int m = 0; m < 8; m++) begin
        select_high[i][m] = queue_head.bank[i][4:2] == 3'(m);
      end
      for (int b = 0; b < int'(BANKS); b++) begin
        select[i][b] = select_low[i][b % 4] & select_high[i][b / 4];
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Issue: a read phase leaves the select stage for the read stage unless port A writes in the
  // next cycle. The writer announces the write a cycle ahead, and in the write cycle the read
  // stage drives the write address on every bank.
  // ----------------------------------------------------------------------------------------------
  logic                               x_valid_q;
  logic                               fire;

  assign fire   = x_valid_q;
  assign issue  = ~s8_valid_q | ~block_next_i;
  assign pop    = issue & queue_valid & (~head_split | head_phase_q);

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      s8_valid_q   <= 1'b0;
      head_phase_q <= 1'b0;
    end else if (issue) begin
      s8_valid_q   <= queue_valid;
      head_phase_q <= queue_valid & head_split & ~head_phase_q;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (issue) begin
      s8_first_q       <= ~head_phase_q;
      s8_last_q        <= ~head_split | head_phase_q;
      s8_row_address_q <= queue_head.row_address;
      s8_select_q      <= select;
      s8_bank_q        <= queue_head.bank;
      s8_read_q        <= enable;
      s8_column_high_q <= queue_head.column_high;
      s8_tag_q         <= queue_head.tag;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Read stage: per-bank addresses
  // ----------------------------------------------------------------------------------------------
  stripe_addr_t [BANKS-1:0]           x_address_q;
  logic [CORNERS-1:0][4:0]            x_bank_q;
  logic [CORNERS-1:0]                 x_read_q;
  read_tag_t                          x_tag_q;
  stripe_addr_t [BANKS-1:0]           crossbar;
  stripe_addr_t [BANKS-1:0]           lower_word;
  bank_mask_t                         row_middle;
  bank_mask_t                         row_bottom;
  bank_mask_t                         lower_row;
  bank_mask_t                         increment;

  stripe_addr_t                       top_word;

  // A bank that no corner reads in this phase takes any address. For a write cycle
  // every bank takes the write address in place of row T's word.
  always_comb begin
    top_word = block_next_i ? write_address_next_i : s8_row_address_q[0];
    for (int b = 0; b < int'(BANKS); b++) begin
      row_middle[b] = 1'b0;
      row_bottom[b] = 1'b0;
      increment[b]  = 1'b0;
      for (int i = 0; i < int'(CORNERS); i++) begin
        if (CORNER_ROW[i] == 1) row_middle[b] = row_middle[b] | s8_select_q[i][b];
        if (CORNER_ROW[i] == 2) row_bottom[b] = row_bottom[b] | s8_select_q[i][b];
        if (CORNER_COLUMN[i] != 0) begin
          increment[b] = increment[b] | (s8_select_q[i][b] & s8_column_high_q[CORNER_COLUMN[i]]);
        end
      end
      // Rows N and B first choose between themselves in one LUT4 a bit; the choice against
      // row T's word and the increment share one carry chain
      lower_row[b]  = (row_bottom[b] | row_middle[b]) & ~block_next_i;
      lower_word[b] = row_bottom[b] ? s8_row_address_q[2] : s8_row_address_q[1];
      if (block_next_i) increment[b] = 1'b0;
    end
  end

  for (genvar b = 0; b < int'(BANKS); b++) begin : g_bank
    d_bank_address u_address (
      .lower_word_i (lower_word[b]),
      .top_word_i   (top_word),
      .lower_i      (lower_row[b]),
      .increment_i  (increment[b]),
      .address_o    (crossbar[b])
    );
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) x_valid_q <= 1'b0;
    else               x_valid_q <= s8_valid_q & ~block_next_i;
  end

  always_ff @(posedge clk_core_i) begin
    x_address_q        <= crossbar;
    x_bank_q           <= s8_bank_q;
    x_read_q           <= s8_read_q;
    x_tag_q.tag        <= s8_tag_q;
    x_tag_q.read_first <= s8_first_q;
    x_tag_q.read_last  <= s8_last_q;
  end

  assign bank_address_o = x_address_q;
  assign fire_o         = fire;
  assign bank_o         = x_bank_q;
  assign read_o         = x_read_q;
  assign read_tag_o     = x_tag_q;

endmodule
