// ------------------------------------------------------------------------------------------------
// d_stripe_writer.sv : D stripe row staging and bank writes
// ------------------------------------------------------------------------------------------------

// Values are staged per bank in two chunk buffers. A chunk is the 29 columns 29k..29k+28 of
// one row, one value in every bank at one address, so a complete chunk is written to all banks
// through port A in a single cycle. The write and its address are announced one cycle ahead
// from registers, and pipe 0 drives that address on port A in the write cycle.
module d_stripe_writer
  import surf_pkg::*;
  import d_pkg::*;
(
  input  logic                         clk_core_i,
  input  logic                         rst_core_n_i,

  input  stripe_write_t                write_i,
  input  logic                         write_valid_i,
  output logic                         write_ready_o,

  output logic                         row_done_valid_o,
  output row_t                         row_done_row_o,

  output logic                         bank_write_next_o,     // chunk write in the next cycle
  output stripe_addr_t                 bank_address_next_o,   // address of that write
  output bank_mask_t                   bank_enable_o,
  output corner_value_t [BANKS-1:0]    bank_data_o
);

  typedef struct packed {
    row_t                            row;
    logic                            last;
    logic [3:0][CORNER_BITS-1:0]     value;
  } word_t;

  typedef struct packed {
    row_t                            row;
    logic                            last;
    stripe_addr_t [1:0]              address;    // chunk address for each buffer
    logic [1:0]                      used;       // buffers the group writes
    logic [1:0]                      open;       // buffers in which the group opens a chunk
    logic [1:0]                      complete;   // buffers whose chunk the group completes
    bank_mask_t [1:0]                touch;      // banks that take a column, per buffer
    logic [4:0]                      first;      // bank of the group's first column
    logic [3:0][CORNER_BITS-1:0]     value;
  } staged_t;

  // Fields of a queued group that steer the chunk buffers, and those that are only carried
  typedef struct packed {
    logic                            last;
    logic [1:0]                      used;
    logic [1:0]                      open;
    logic [1:0]                      complete;
    logic [4:0]                      first;
  } control_t;

  typedef struct packed {
    row_t                            row;
    stripe_addr_t [1:0]              address;
    bank_mask_t [1:0]                touch;
    logic [3:0][CORNER_BITS-1:0]     value;
  } carried_t;

  // ----------------------------------------------------------------------------------------------
  // Input buffer
  // ----------------------------------------------------------------------------------------------
  // Stages 0 to 4 move together whenever the queue in front of the chunk buffers has room, so
  // their enable is a register compare rather than the chunk buffer decision.
  logic          active_q;
  logic          hold_valid_q;
  word_t         hold_q;
  logic [7:0]    hold_word_q;
  logic          accept;
  logic          go;

  logic          s0_valid_q;
  word_t         s0_q;
  logic [7:0]    s0_word_q;
  word_t         incoming;

  always_comb begin
    incoming.row  = write_i.row;
    incoming.last = write_i.last;
    for (int j = 0; j < 4; j++) incoming.value[j] = write_i.value[j][CORNER_BITS-1:0];
  end

  assign write_ready_o = active_q & ~hold_valid_q;
  assign accept        = write_valid_i & write_ready_o;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      active_q     <= 1'b0;
      hold_valid_q <= 1'b0;
      s0_valid_q   <= 1'b0;
    end else begin
      active_q <= 1'b1;
      if (go) begin
        s0_valid_q   <= hold_valid_q | accept;
        hold_valid_q <= 1'b0;
      end else if (accept) begin
        hold_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (go) begin
      s0_q      <= hold_valid_q ? hold_q : incoming;
      s0_word_q <= hold_valid_q ? hold_word_q : write_i.word;
    end
    if (accept && !go) begin
      hold_q      <= incoming;
      hold_word_q <= write_i.word;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 1: partial sums for the residues of the first column and the row
  // ----------------------------------------------------------------------------------------------
  logic          s1_valid_q;
  word_t         s1_q;
  logic [4:0]    s1_column_high_q;
  partial29_t    s1_column_partial_q;
  partial29_t    s1_row_partial29_q;
  partial44_t    s1_row_partial44_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s1_valid_q <= 1'b0;
    else if (go)       s1_valid_q <= s0_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    if (go) begin
      s1_q                <= s0_q;
      s1_column_high_q    <= s0_word_q[7:3];
      s1_column_partial_q <= column_partial({s0_word_q, 2'b00});
      s1_row_partial29_q  <= row_partial29(s0_q.row);
      s1_row_partial44_q  <= row_partial44(s0_q.row);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 2: column div and mod 29, row mod 29 and mod 44
  // ----------------------------------------------------------------------------------------------
  logic          s2_valid_q;
  word_t         s2_q;
  logic [4:0]    s2_column_high_q;
  logic [2:0]    s2_quotient_q;
  logic [4:0]    s2_offset_q;
  logic [4:0]    s2_row29_q;
  logic [5:0]    s2_row44_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s2_valid_q <= 1'b0;
    else if (go)       s2_valid_q <= s1_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    if (go) begin
      s2_q             <= s1_q;
      s2_column_high_q <= s1_column_high_q;
      s2_quotient_q    <= quotient29(s1_column_partial_q);
      s2_offset_q      <= remainder29(s1_column_partial_q);
      s2_row29_q       <= remainder29(s1_row_partial29_q);
      s2_row44_q       <= remainder44(s1_row_partial44_q);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 3: chunk span, row bank offset and row word offset
  // ----------------------------------------------------------------------------------------------
  logic          s3_valid_q;
  word_t         s3_q;
  logic [4:0]    s3_chunk_q;
  logic [4:0]    s3_chunk_next_q;
  logic [4:0]    s3_offset_q;
  logic          s3_straddle_q;
  logic [3:0]    s3_column_high_q;
  logic [4:0]    s3_row_bank_q;
  stripe_addr_t  s3_row_base_q;
  logic [3:0]    s2_column_high;

  always_comb begin
    for (int j = 0; j < 4; j++) s2_column_high[j] = (6'(s2_offset_q) + 6'(j)) >= 6'd29;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s3_valid_q <= 1'b0;
    else if (go)       s3_valid_q <= s2_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    if (go) begin
      s3_q             <= s2_q;
      s3_chunk_q       <= s2_column_high_q + 5'(s2_quotient_q);
      s3_chunk_next_q  <= s2_column_high_q + 5'(s2_quotient_q) + 5'd1;
      s3_offset_q      <= s2_offset_q;
      s3_straddle_q    <= s2_offset_q >= 5'd26;
      s3_column_high_q <= s2_column_high;
      s3_row_bank_q    <= TRIPLE29[s2_row29_q];
      s3_row_base_q    <= ROW_BASE[s2_row44_q];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 4: first bank and the addresses of the two chunks
  // ----------------------------------------------------------------------------------------------
  logic          s4_valid_q;
  word_t         s4_q;
  logic [4:0]    s4_chunk_low_q;
  logic [4:0]    s4_chunk_high_q;
  logic          s4_straddle_q;
  logic [3:0]    s4_column_high_q;
  logic [4:0]    s4_bank_q;
  stripe_addr_t  s4_address_low_q;
  stripe_addr_t  s4_address_high_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) s4_valid_q <= 1'b0;
    else if (go)       s4_valid_q <= s3_valid_q;
  end

  always_ff @(posedge clk_core_i) begin
    if (go) begin
      s4_q              <= s3_q;
      s4_chunk_low_q    <= s3_chunk_q;
      s4_chunk_high_q   <= s3_straddle_q ? s3_chunk_next_q : s3_chunk_q;
      s4_straddle_q     <= s3_straddle_q;
      s4_column_high_q  <= s3_column_high_q;
      s4_bank_q         <= add29(s3_offset_q, s3_row_bank_q);
      s4_address_low_q  <= s3_row_base_q + stripe_addr_t'(s3_chunk_q);
      s4_address_high_q <= s3_row_base_q
                         + (s3_straddle_q ? stripe_addr_t'(s3_chunk_next_q)
                                          : stripe_addr_t'(s3_chunk_q));
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Bank masks, buffer use and rotated values into a two-entry queue
  // ----------------------------------------------------------------------------------------------
  // Groups of a row arrive in increasing word order, so a group either continues the chunk in
  // which the previous group ended, in the buffer that holds it, or opens a new chunk. That is
  // decided here against the previous group, and the buffer decision needs no tag compare.
  staged_t       staged;
  bank_mask_t    first_bank;
  bank_mask_t    high;
  staged_t       head;
  control_t      head_q;
  control_t      tail_q;
  control_t      staged_control;
  carried_t      head_carried;
  logic          carried_write_q;
  logic          carried_read_q;
  logic [1:0]    queue_count_q;
  logic          push;
  logic          head_load;
  logic          tail_load;
  logic          consume;
  logic          previous_valid_q;
  logic          previous_last_q;
  row_t          previous_row_q;
  logic [4:0]    previous_chunk_q;
  logic          continuing;
  logic          set_low;
  logic          set_high;

  assign continuing = previous_valid_q & ~previous_last_q & (previous_row_q == s4_q.row)
                    & (previous_chunk_q == s4_chunk_low_q);
  assign set_low    = s4_chunk_low_q[0];
  assign set_high   = s4_chunk_high_q[0];

  // Column j of the word lands in bank (first + j) mod 29
  always_comb begin
    staged.row  = s4_q.row;
    staged.last = s4_q.last;
    for (int b = 0; b < int'(BANKS); b++) first_bank[b] = s4_bank_q == 5'(b);
    for (int b = 0; b < int'(BANKS); b++) begin
      staged.touch[0][b] = 1'b0;
      staged.touch[1][b] = 1'b0;
      high[b]            = 1'b0;
      for (int j = 0; j < 4; j++) begin
        high[b] = high[b] | (first_bank[(b - j + int'(BANKS)) % int'(BANKS)]
                             & s4_column_high_q[j]);
      end
      for (int j = 0; j < 4; j++) begin
        staged.touch[0][b] = staged.touch[0][b] | first_bank[(b - j + int'(BANKS)) % int'(BANKS)];
      end
      staged.touch[1][b] = staged.touch[0][b] & ((high[b] ? set_high : set_low) == 1'b1);
      staged.touch[0][b] = staged.touch[0][b] & ((high[b] ? set_high : set_low) == 1'b0);
    end
    for (int p = 0; p < 2; p++) begin
      staged.address[p]  = (set_low == 1'(p)) ? s4_address_low_q : s4_address_high_q;
      staged.open[p]     = ((set_low == 1'(p)) & ~continuing)
                         | (s4_straddle_q & (set_high == 1'(p)));
      staged.used[p]     = (set_low == 1'(p)) | (s4_straddle_q & (set_high == 1'(p)));
      staged.complete[p] = s4_q.last | (s4_straddle_q & (set_low == 1'(p)));
    end
    staged.first = s4_bank_q;
    staged.value = s4_q.value;
  end

  // The head's control fields load from the tail when the queue is full and from stage 4
  // otherwise, so the buffer decision only enables the load. The carried fields sit in LUT RAM
  // at one-bit write and read places, written at the clock edge and read without a clock, so the
  // head's fields leave in the same cycle as from the head register. With the queue empty they
  // are those of an older group than the register would hold, and nothing takes them then.
  always_comb begin
    staged_control = '{last: staged.last, used: staged.used, open: staged.open,
                       complete: staged.complete, first: staged.first};
    head = '{row: head_carried.row, last: head_q.last, address: head_carried.address,
             used: head_q.used, open: head_q.open, complete: head_q.complete,
             touch: head_carried.touch, first: head_q.first, value: head_carried.value};
  end

  assign go        = queue_count_q != 2'd2;
  assign push      = go & s4_valid_q;
  assign head_load = consume | (push & (queue_count_q == 2'd0));
  assign tail_load = push & (consume ? (queue_count_q == 2'd2) : (queue_count_q == 2'd1));

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      queue_count_q    <= '0;
      previous_valid_q <= 1'b0;
      carried_write_q  <= 1'b0;
      carried_read_q   <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + 2'(push) - 2'(consume);
      if (push) previous_valid_q <= 1'b1;
      if (push)    carried_write_q <= ~carried_write_q;
      if (consume) carried_read_q  <= ~carried_read_q;
    end
  end

  (* ram_style = "distributed" *) carried_t carried_q [2];

  always_ff @(posedge clk_core_i) begin
    if (push) begin
      carried_q[carried_write_q] <= '{row: staged.row, address: staged.address,
                                      touch: staged.touch, value: staged.value};
    end
  end

  assign head_carried = carried_q[carried_read_q];

  always_ff @(posedge clk_core_i) begin
    if (push) begin
      previous_last_q  <= s4_q.last;
      previous_row_q   <= s4_q.row;
      previous_chunk_q <= s4_chunk_high_q;
    end
    if (head_load) head_q <= (queue_count_q == 2'd2) ? tail_q : staged_control;
    if (tail_load) tail_q <= staged_control;
  end

  // ----------------------------------------------------------------------------------------------
  // Chunk buffers
  // ----------------------------------------------------------------------------------------------
  corner_value_t [BANKS-1:0] buffer_data;
  bank_mask_t                filled_q [2];
  logic [1:0]                busy_q;
  logic [1:0]                finished_q;
  stripe_addr_t              address_q [2];

  logic                      drain_q;
  logic                      drain_set_q;
  bank_mask_t                drain_enable_q;

  logic                      flush_q;
  row_t                      flush_row_q;
  logic                      row_done_q;
  row_t                      row_done_row_q;

  logic                      head_valid;
  logic [1:0]                draining;
  logic [1:0]                usable;
  logic [1:0]                load;
  logic [1:0]                busy_next;
  logic [1:0]                finished_next;
  logic [1:0]                candidate;
  logic [1:0]                candidate_q;
  logic [1:0]                candidate_next;
  logic [1:0]                draining_next;
  logic                      drain_set_next;
  logic                      write_next_q;
  stripe_addr_t              write_address_q;
  stripe_addr_t [1:0]        address_next;
  logic                      store_q;
  bank_mask_t [1:0]          store_touch_q;
  logic [WRITE_LANES-1:0][CORNER_BITS-1:0] store_lane_q;

  // A new chunk needs an empty buffer; one being drained this cycle is empty after the edge
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      draining[p] = drain_q & (drain_set_q == 1'(p));
      usable[p]   = ~head.open[p] | ~busy_q[p] | draining[p];
    end
  end

  assign head_valid = queue_count_q != 2'd0;
  assign consume    = head_valid & ~flush_q & usable[0] & usable[1];

  // Once a group is in, every chunk but its highest one is complete, and a row's last group
  // completes both. A buffer that a new chunk needs is closed if nothing has closed it yet.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      load[p]      = consume & head.used[p];
      busy_next[p] = load[p] | (busy_q[p] & ~draining[p]);
      if (load[p]) begin
        finished_next[p] = head.complete[p];
      end else if (busy_q[p] && !draining[p]) begin
        finished_next[p] = finished_q[p] | consume
                         | (head_valid & ~flush_q & head.open[p]);
      end else begin
        finished_next[p] = 1'b0;
      end
    end
    drain_set_next = ~candidate[0];
  end

  // A buffer is a drain candidate when it is busy, finished and not being drained. The flag is
  // kept in a register, formed from the next state, so that the write announced to pipe 0 and
  // its address leave the writer from flip-flops.
  assign candidate = candidate_q;

  always_comb begin
    draining_next[0] = candidate[0];
    draining_next[1] = candidate[1] & ~candidate[0];
    for (int p = 0; p < 2; p++) begin
      candidate_next[p] = busy_next[p] & finished_next[p] & ~draining_next[p];
      address_next[p]   = load[p] ? head.address[p] : address_q[p];
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      busy_q       <= '0;
      finished_q   <= '0;
      candidate_q  <= '0;
      write_next_q <= 1'b0;
      drain_q      <= 1'b0;
      flush_q      <= 1'b0;
      row_done_q   <= 1'b0;
    end else begin
      busy_q       <= busy_next;
      finished_q   <= finished_next;
      candidate_q  <= candidate_next;
      write_next_q <= |candidate_next;
      drain_q      <= |candidate;
      row_done_q   <= flush_q & ~busy_next[0] & ~busy_next[1];
      if (consume && head.last)                           flush_q <= 1'b1;
      else if (flush_q && !busy_next[0] && !busy_next[1]) flush_q <= 1'b0;
    end
  end

  // Each lane takes one of the group's four values: two LUT4s choose by bit 0 of the column
  // and a PFUMX by bit 1, so the four-way choice costs two logic cells a bit
  logic [WRITE_LANES-1:0][1:0]              lane_column;
  logic [WRITE_LANES-1:0][CORNER_BITS-1:0]  store_lane;

  always_comb begin
    for (int l = 0; l < int'(WRITE_LANES); l++) lane_column[l] = LANE_SOURCE[head.first][l];
  end

  for (genvar l = 0; l < int'(WRITE_LANES); l++) begin : g_lane
    for (genvar k = 0; k < int'(CORNER_BITS); k++) begin : g_bit
      logic first_pair;     // values 0 and 1
      logic second_pair;    // values 2 and 3

      assign first_pair  = lane_column[l][0] ? head.value[1][k] : head.value[0][k];
      assign second_pair = lane_column[l][0] ? head.value[3][k] : head.value[2][k];

      PFUMX u_column (
        .ALUT (second_pair),
        .BLUT (first_pair),
        .C0   (lane_column[l][1]),
        .Z    (store_lane[l][k])
      );
    end
  end

  // The values land one cycle after their group is taken. A buffer is drained two cycles after
  // it is found complete at the earliest, so a drain always sees them.
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) store_q <= 1'b0;
    else               store_q <= consume;
  end

  always_ff @(posedge clk_core_i) begin
    store_touch_q <= head.touch;
    // Write lanes: each bank's chunk values load from its one lane
    store_lane_q <= store_lane;
    for (int p = 0; p < 2; p++) begin
      filled_q[p] <= ((busy_q[p] && !draining[p]) ? filled_q[p] : '0)
                   | (head.touch[p] & {BANKS{consume}});
      if (load[p]) address_q[p] <= head.address[p];
    end
    drain_set_q     <= drain_set_next;
    write_address_q <= address_next[~candidate_next[0]];
    drain_enable_q  <= |candidate ? filled_q[drain_set_next] : '0;
    if (consume && head.last) flush_row_q <= head.row;
    row_done_row_q <= flush_row_q;
  end

  // Each bank's two chunk values sit in LUT RAM at the buffer number, written at the clock edge
  // and read without a clock at drain_set_q, as a register pair and its multiplexer would be. A
  // group's banks in the two buffers are disjoint (touch is split by the chunk parity), so a bank
  // takes at most one write a cycle.
  for (genvar b = 0; b < int'(BANKS); b++) begin : g_buffer
    (* ram_style = "distributed" *) corner_value_t value_q [2];

    always_ff @(posedge clk_core_i) begin
      if (store_q && (store_touch_q[0][b] || store_touch_q[1][b])) begin
        value_q[store_touch_q[1][b]] <= store_lane_q[BANK_LANE[b]];
      end
    end

    assign buffer_data[b] = value_q[drain_set_q];
  end

  // ----------------------------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------------------------
  assign bank_write_next_o   = write_next_q;
  assign bank_address_next_o = write_address_q;
  assign bank_enable_o       = drain_enable_q & {BANKS{drain_q}};
  assign bank_data_o         = buffer_data;
  assign row_done_valid_o    = row_done_q;
  assign row_done_row_o      = row_done_row_q;

endmodule
