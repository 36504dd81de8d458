// ------------------------------------------------------------------------------------------------
// sched_components.sv : build components of a job from its window rectangles
// Specification, section Lane scheduling, builders and normalizer (Stripe builders, O stage)
// ------------------------------------------------------------------------------------------------
// Keeps two sets (O builder, D stage) of up to BUILD_COMPONENTS rectangles of rows and SDRAM
// words; each window names its set. A window taken is held pending, and the entries of its set
// are scanned, one issued a cycle through a three-stage pipeline: the differences of the entry
// to the pending rectangle, then a merge or a distance, then the nearest entry so far. An entry
// that shares a row and a word with the pending rectangle is merged into it and freed. A scan
// that merged and left another entry in use is repeated, since the grown rectangle may now
// overlap that entry; a later entry of the same scan is tested against the rectangle before the
// merge, which only grows, so an overlap found is real and one missed is found by the repeated
// scan. Otherwise the pending rectangle fills the first free entry, or, with every entry in use
// and none merged, it is merged with the nearest entry, which is freed, and the scan is
// repeated. The distance of two rectangles is the largest of first word of one minus last word
// of the other and first row of one minus last row of the other, taken both ways; it is at
// most 0 exactly when they share a row and a word, and on shared rows it is one more than the
// words between them. The first entry wins a tie. So no two entries share a row and a word,
// and every window lies inside one entry. A window takes BUILD_COMPONENTS + 4 cycles when it
// fills a free entry (also after merges that leave no other entry in use), BUILD_COMPONENTS + 3
// more for each repeated scan and one more for each merge with the nearest entry.

module sched_components
  import surf_pkg::*;
  import sched_pkg::*;
(
  input  logic                                     clk_core_i,
  input  logic                                     rst_core_n_i,

  input  logic                                     clear_i,      // empty both sets
  input  build_component_t                         window_i,     // rows and words; valid unused
  input  logic                                     window_set_i, // set of the window
  input  logic                                     window_valid_i,
  output logic                                     ready_o,      // idle: window taken, sets final
  output build_component_t [1:0][BUILD_COMPONENTS-1:0] components_o
);

  localparam int unsigned K = BUILD_COMPONENTS;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SCAN,
    STATE_DRAIN,
    STATE_PLACE,
    STATE_MERGE
  } state_e;

  typedef logic signed [10:0] distance_t;

  state_e                        state_q;
  build_component_t [1:0][K-1:0] set_q;
  logic                          set_index_q;    // set of the pending window
  build_component_t              pending_q;
  logic             [1:0]        scan_q;         // entry issued
  logic             [1:0]        drain_q;        // cycles left in the pipeline
  logic                          merged_q;       // the scan merged an entry
  logic                          kept_q;         // the scan left an entry in use
  logic                          free_q;         // the scan found a free entry
  logic             [1:0]        free_index_q;   // the first free entry
  distance_t                     best_q;
  logic             [1:0]        best_index_q;   // nearest entry of the scan
  logic                          best_valid_q;

  // Stage 1: the entry issued and its four differences to the pending rectangle
  logic                          stage1_valid_q;
  logic             [1:0]        stage1_index_q;
  build_component_t              stage1_entry_q;
  distance_t        [3:0]        stage1_difference_q;
  logic             [3:0]        stage1_apart_q;      // difference k above 0

  // Stage 2: the entry's distance, when it is in use and apart from the pending rectangle, as
  // the larger word and row differences, whose larger one stage 3 takes
  logic                          stage2_valid_q;
  logic             [1:0]        stage2_index_q;
  distance_t                     stage2_low_q;
  distance_t                     stage2_high_q;

  build_component_t              issued;
  logic                          stage1_overlap;
  distance_t                     distance_low;
  distance_t                     distance_high;
  distance_t                     distance;
  build_component_t              merge_entry;
  build_component_t              grown;
  logic                          best_take;

  // The distance is below the nearest so far when both of its parts are, so the comparisons
  // run side by side with the choice of the larger part
  assign distance  = stage2_low_q > stage2_high_q ? stage2_low_q : stage2_high_q;
  assign best_take = stage2_valid_q
                     && (!best_valid_q || (stage2_low_q < best_q && stage2_high_q < best_q));

  // The scan index reads the entry issued while scanning and, loaded in the drain state with
  // the nearest entry so far, the nearest entry in the place state, so one entry select serves
  // both
  assign issued = set_q[set_index_q][scan_q];

  always_comb begin
    // Every difference at most 0 exactly when the two share a row and a word
    stage1_overlap = stage1_entry_q.valid && stage1_apart_q == 4'b0000;
    distance_low  = stage1_difference_q[0] > stage1_difference_q[1] ? stage1_difference_q[0]
                                                                     : stage1_difference_q[1];
    distance_high = stage1_difference_q[2] > stage1_difference_q[3] ? stage1_difference_q[2]
                                                                     : stage1_difference_q[3];

    // Union of the pending rectangle and the entry in stage 1, which holds the nearest entry
    // in the merge state
    merge_entry      = stage1_entry_q;
    grown.valid      = 1'b1;
    grown.row_first  = merge_entry.row_first < pending_q.row_first ? merge_entry.row_first
                                                                   : pending_q.row_first;
    grown.row_last   = merge_entry.row_last > pending_q.row_last ? merge_entry.row_last
                                                                 : pending_q.row_last;
    grown.word_first = merge_entry.word_first < pending_q.word_first ? merge_entry.word_first
                                                                     : pending_q.word_first;
    grown.word_last  = merge_entry.word_last > pending_q.word_last ? merge_entry.word_last
                                                                   : pending_q.word_last;
  end

  assign ready_o      = state_q == STATE_IDLE && rst_core_n_i;
  assign components_o = set_q;

  // The entry merged is in use, so its valid bit is not needed
  logic unused_bits;
  assign unused_bits = merge_entry.valid;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q             <= STATE_IDLE;
      set_index_q         <= 1'b0;
      pending_q           <= '0;
      scan_q              <= '0;
      drain_q             <= '0;
      merged_q            <= 1'b0;
      kept_q              <= 1'b0;
      free_q              <= 1'b0;
      free_index_q        <= '0;
      best_q              <= '0;
      best_index_q        <= '0;
      best_valid_q        <= 1'b0;
      stage1_valid_q      <= 1'b0;
      stage1_index_q      <= '0;
      stage1_entry_q      <= '0;
      stage1_difference_q <= '0;
      stage1_apart_q      <= '0;
      stage2_valid_q      <= 1'b0;
      stage2_index_q      <= '0;
      stage2_low_q        <= '0;
      stage2_high_q       <= '0;
    end else begin
      // Stage 1: issue an entry while scanning
      stage1_valid_q      <= state_q == STATE_SCAN;
      stage1_index_q      <= scan_q;
      // In the place state the entry issued is the nearest one, final there and taken for the
      // merge state, so no entry select lies before the merge's comparators. No stage-1 entry
      // is valid there.
      stage1_entry_q      <= issued;
      stage1_difference_q[0] <= distance_t'({3'b000, issued.word_first})
                                - distance_t'({3'b000, pending_q.word_last});
      stage1_difference_q[1] <= distance_t'({3'b000, pending_q.word_first})
                                - distance_t'({3'b000, issued.word_last});
      stage1_difference_q[2] <= distance_t'({2'b00, issued.row_first})
                                - distance_t'({2'b00, pending_q.row_last});
      stage1_difference_q[3] <= distance_t'({2'b00, pending_q.row_first})
                                - distance_t'({2'b00, issued.row_last});
      // The signs of the differences, compared directly so the overlap is one level of logic
      stage1_apart_q[0] <= issued.word_first > pending_q.word_last;
      stage1_apart_q[1] <= pending_q.word_first > issued.word_last;
      stage1_apart_q[2] <= issued.row_first > pending_q.row_last;
      stage1_apart_q[3] <= pending_q.row_first > issued.row_last;

      // Stage 2: merge an overlapping entry, note a free one, or pass the distance on
      stage2_valid_q    <= 1'b0;
      stage2_index_q    <= stage1_index_q;
      stage2_low_q      <= distance_low;
      stage2_high_q     <= distance_high;
      if (stage1_valid_q) begin
        if (stage1_overlap) begin
          pending_q <= grown;
          merged_q  <= 1'b1;
        end else if (stage1_entry_q.valid) begin
          stage2_valid_q <= 1'b1;
          kept_q         <= 1'b1;
        end
        if (!stage1_entry_q.valid || stage1_overlap) begin
          if (!free_q) begin
            free_q       <= 1'b1;
            free_index_q <= stage1_index_q;
          end
        end
      end

      // Stage 3: the nearest entry so far
      if (best_take) begin
        best_valid_q <= 1'b1;
        best_q       <= distance;
        best_index_q <= stage2_index_q;
      end

      case (state_q)
        STATE_IDLE: begin
          scan_q       <= '0;
          merged_q     <= 1'b0;
          kept_q       <= 1'b0;
          free_q       <= 1'b0;
          best_valid_q <= 1'b0;
          if (!clear_i && window_valid_i) begin
            pending_q       <= window_i;
            pending_q.valid <= 1'b1;
            set_index_q     <= window_set_i;
            state_q         <= STATE_SCAN;
          end
        end

        STATE_SCAN: begin
          if (32'(scan_q) == K - 1) begin
            scan_q  <= '0;
            drain_q <= 2'd2;
            state_q <= STATE_DRAIN;
          end else begin
            scan_q <= scan_q + 2'd1;
          end
        end

        // The last entry passes stages 2 and 3; the scan index follows the nearest entry
        STATE_DRAIN: begin
          scan_q  <= best_take ? stage2_index_q : best_index_q;
          drain_q <= drain_q - 2'd1;
          if (drain_q == 2'd1) state_q <= STATE_PLACE;
        end

        // Scan again after a merge that left an entry in use, else fill a free entry, else
        // merge with the nearest one
        STATE_PLACE: begin
          scan_q       <= '0;
          merged_q     <= 1'b0;
          kept_q       <= 1'b0;
          free_q       <= 1'b0;
          best_valid_q <= 1'b0;
          if (merged_q && kept_q) begin
            state_q <= STATE_SCAN;
          end else if (free_q) begin
            state_q <= STATE_IDLE;
          end else begin
            state_q <= STATE_MERGE;
          end
        end

        // The nearest entry into the pending rectangle, freed
        STATE_MERGE: begin
          pending_q <= grown;
          state_q   <= STATE_SCAN;
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // Entries: the pending rectangle fills the free entry in the place state; an entry merged in
  // stage 2 or in the merge state is freed, and a clear frees every entry. Only the valid bits
  // are cleared: the fields of an entry are written whole when it is filled and are not used
  // while it is free, so each field register has its enable and no select.
  logic place_write;

  assign place_write = state_q == STATE_PLACE && !(merged_q && kept_q) && free_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      set_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < int'(K); k++) begin
          if (place_write && set_index_q == 1'(s) && free_index_q == 2'(k)) begin
            set_q[s][k] <= pending_q;
          end
          if ((state_q == STATE_IDLE && clear_i)
              || (set_index_q == 1'(s)
                  && ((stage1_valid_q && stage1_overlap && stage1_index_q == 2'(k))
                      || (state_q == STATE_MERGE && best_index_q == 2'(k))))) begin
            set_q[s][k].valid <= 1'b0;
          end
        end
      end
    end
  end

endmodule
