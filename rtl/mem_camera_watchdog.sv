// ------------------------------------------------------------------------------------------------
// mem_camera_watchdog.sv : assigned frames, frame ends, drop and rejoin of one camera
// ------------------------------------------------------------------------------------------------

// Open assignments stay in the place where they were accepted; an age matrix gives their order,
// so an entry is never moved. Only the oldest entry's deadline and frame number and the closed
// entry's frame number and slot are read, each at one place, so they sit in small distributed
// RAMs written at acceptance (frame_q and slot_q keep the copies that are compared or sent).
module mem_camera_watchdog
  import surf_pkg::*;
  import mem_pkg::*;
#(
  parameter int unsigned ENTRIES       = 4,
  parameter int unsigned CLOCK_TIMEOUT = 2048
) (
  input  logic            clk_core_i,
  input  logic            rst_core_n_i,

  input  logic [31:0]     now_i,
  input  logic [31:0]     deadline_i,       // registered now_i + FRAME_TIMEOUT
  input  logic            camera_enable_i,
  input  logic            sdram_ready_i,
  input  logic            pix_reset_i,
  input  logic            fv_i,
  input  logic            activity_i,

  // assignment from the ring manager
  input  logic            assign_valid_i,
  output logic            assign_ready_o,
  input  frame_t          assign_frame_i,
  input  slot_t           assign_slot_i,
  input  logic            assign_store_i,

  // assignment to the capture
  output logic            send_valid_o,
  input  logic            send_ready_i,
  output assignment_t     send_o,

  // frame end seen by the writer
  input  logic            report_valid_i,
  input  writer_report_t  report_i,

  // frame end
  output logic            end_valid_o,
  output frame_t          end_frame_o,
  output slot_t           end_slot_o,
  output logic            end_store_o,      // the frame was to be stored
  output logic            end_committed_o,
  output fault_e          end_fault_o,

  // camera health
  output logic            dropped_o,
  output fault_e          fault_o,
  output logic            drop_o,
  output logic            rejoin_o,
  output logic            stored_o
);

  localparam int unsigned INDEX_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

  typedef logic [ENTRIES-1:0] entry_mask_t;

  // ----------------------------------------------------------------------------------------------
  // Entry table
  // ----------------------------------------------------------------------------------------------
  entry_mask_t                valid_q;
  entry_mask_t                sent_q;
  entry_mask_t                fv_seen_q;
  entry_mask_t                disturbed_q;    // the SDRAM was not ready at some time in its life
  entry_mask_t                closing_q;
  entry_mask_t                committed_q;
  entry_mask_t                clean_q;
  frame_t [ENTRIES-1:0]       frame_q;
  slot_t  [ENTRIES-1:0]       slot_q;
  entry_mask_t                store_q;
  fault_e [ENTRIES-1:0]       fault_q;
  logic   [31:0]              deadline_ram [ENTRIES];
  frame_t                     oldest_frame_ram [ENTRIES];
  logic   [$bits(slot_t)+$bits(frame_t)-1:0] emit_ram [ENTRIES];   // {slot, frame}

  // older_q[i][j], i < j: entry i was accepted before entry j
  logic [ENTRIES-1:0][ENTRIES-1:0] older_q;

  logic                 alive_q;
  logic                 timeout_q;
  logic                 ready_q;
  logic                 ready_prev_q;
  logic                 fv_q;
  logic                 fv_prev_q;
  logic                 activity_q;
  logic [11:0]          idle_q;
  logic                 stopped_q;
  logic                 cancel_q;
  frame_t               cancel_frame_q;
  logic                 stop_q;
  logic                 enable_q;
  logic                 dropped_q;
  fault_e               camera_fault_q;
  logic                 drop_q;
  logic                 rejoin_q;
  logic                 stored_q;
  logic                 end_valid_q;
  frame_t               end_frame_q;
  slot_t                end_slot_q;
  logic                 end_store_q;
  logic                 end_committed_q;
  logic                 end_clean_q;
  fault_e               end_fault_q;

  logic                 sdram_fall;
  logic                 fv_rise;
  logic                 stopped;
  logic                 stop_now;
  logic                 timed_out;
  logic                 timeout_close;
  logic                 accept;
  entry_mask_t          oldest;
  entry_mask_t          send_pick;
  entry_mask_t          emit_pick;
  entry_mask_t          newest_sent;
  entry_mask_t          insert;
  entry_mask_t          close;
  entry_mask_t          report_hit;
  logic                 emit;
  logic [INDEX_BITS-1:0] oldest_index;
  logic [INDEX_BITS-1:0] oldest_index_q;
  entry_mask_t          oldest_q;
  logic [INDEX_BITS-1:0] emit_index;
  logic [INDEX_BITS-1:0] insert_index;
  logic [31:0]          oldest_deadline;
  fault_e               timeout_fault;
  frame_t               oldest_frame;
  frame_t               emit_frame;
  slot_t                emit_slot;
  logic                 emit_store;
  logic                 emit_committed;
  logic                 emit_clean;
  fault_e               emit_fault;

  assign sdram_fall = ready_prev_q && !ready_q;
  assign fv_rise    = fv_q && !fv_prev_q;
  // The clock check runs while the camera's reset is held too: a pixel reset releases on its own
  // clock, so a camera whose clock is dead stays in reset and is flagged by the check alone
  assign stopped    = stopped_q;
  assign stop_now   = !stopped_q && (activity_i == activity_q)
                      && (idle_q == 12'(CLOCK_TIMEOUT - 1));
  assign accept     = assign_valid_i && assign_ready_o;

  // entry j was accepted before entry i
  function automatic logic earlier(input int unsigned j, input int unsigned i);
    if (j < i) return older_q[j][i];
    else       return !older_q[i][j];
  endfunction

  // The oldest (or newest) entry of a set
  function automatic entry_mask_t first_of(input entry_mask_t set, input logic newest);
    entry_mask_t pick;
    for (int i = 0; i < int'(ENTRIES); i++) begin
      pick[i] = set[i];
      for (int j = 0; j < int'(ENTRIES); j++) begin
        if (j != i && set[j] && (earlier(j, i) != newest)) pick[i] = 1'b0;
      end
    end
    return pick;
  endfunction

  function automatic fault_e camera_fault(input fault_e fault);
    return (fault == FAULT_OVERFLOW) ? FAULT_NONE : fault;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Order: oldest entry, oldest unsent, oldest closed, newest sent
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    oldest      = first_of(valid_q, 1'b0);
    send_pick   = first_of(valid_q & ~sent_q & ~closing_q, 1'b0);
    emit_pick   = first_of(valid_q & closing_q, 1'b0);
    newest_sent = first_of(valid_q & sent_q, 1'b1);
    emit        = |emit_pick;

    // new entry in the lowest free place
    insert       = '0;
    insert_index = '0;
    for (int i = int'(ENTRIES) - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        insert       = '0;
        insert[i]    = accept;
        insert_index = INDEX_BITS'(i);
      end
    end

    // the picks are one-hot or zero, since the age matrix orders the entries totally
    oldest_index = '0;
    emit_index   = '0;
    for (int i = 0; i < int'(ENTRIES); i++) begin
      if (oldest[i]) oldest_index = oldest_index | INDEX_BITS'(i);
      if (emit_pick[i]) emit_index = emit_index | INDEX_BITS'(i);
    end
  end

  // Frame timeout of the oldest entry, counted from its acceptance, which follows the trigger by
  // the ring manager's response time. The comparison is registered; the oldest entry of the
  // cycle before is still the oldest, since an entry leaves only a cycle after it closes. The
  // deadline is read at the oldest place of the cycle before (oldest_index_q), so the age order
  // and the RAM read are not in one cycle with the 32-bit compare; it counts only while that place
  // is still the oldest. A place holds one entry from its acceptance until a cycle after it
  // closes and is written again only when free, so the same place two cycles running is the same
  // entry, and the timeout comes at most one cycle after the deadline.
  assign oldest_deadline = deadline_ram[oldest_index_q];
  assign timed_out       = timeout_q && |(oldest & ~closing_q);

  // oldest_index_q needs no reset: its read counts only while oldest_q, which is reset, matches
  always_ff @(posedge clk_core_i) begin
    oldest_index_q <= oldest_index;
    if (accept) begin
      deadline_ram[insert_index]     <= deadline_i;
      oldest_frame_ram[insert_index] <= assign_frame_i;
      emit_ram[insert_index]         <= {assign_slot_i, assign_frame_i};
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Closing causes, one entry each
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < int'(ENTRIES); i++) begin
      report_hit[i] = report_valid_i && (report_i.frame == frame_q[i])
                      && (report_i.slot == slot_q[i]);
      close[i]      = valid_q[i] && !closing_q[i]
                      && (pix_reset_i || sdram_fall || stopped || report_hit[i]
                          || (oldest[i] && timed_out));
    end
  end

  // the timeout is the cause only when nothing else closes the oldest entry
  assign timeout_close = timed_out && !pix_reset_i && !sdram_fall && !stopped
                         && !(|(oldest & report_hit));

  always_comb begin
    if (|(oldest & disturbed_q) || !ready_q) timeout_fault = FAULT_NONE;
    else if (|(oldest & fv_seen_q) || fv_rise) timeout_fault = FAULT_FRAME_TIMEOUT;
    else                                     timeout_fault = FAULT_NO_FRAME;
  end

  // Fields of the picked entries; the RAM reads are used only when their pick is not zero, and
  // a picked entry is valid, so it was written at its acceptance
  always_comb begin
    oldest_frame   = oldest_frame_ram[oldest_index];
    emit_frame     = emit_ram[emit_index][$bits(frame_t)-1:0];
    emit_slot      = emit_ram[emit_index][$bits(slot_t)+$bits(frame_t)-1:$bits(frame_t)];
    emit_store     = 1'b0;
    emit_committed = 1'b0;
    emit_clean     = 1'b0;
    emit_fault     = FAULT_NONE;
    send_valid_o   = 1'b0;
    send_o         = '0;
    for (int i = 0; i < int'(ENTRIES); i++) begin
      if (emit_pick[i]) begin
        emit_store     = emit_store | store_q[i];
        emit_committed = emit_committed | committed_q[i];
        emit_clean     = emit_clean | clean_q[i];
        emit_fault     = fault_e'(emit_fault | fault_q[i]);
      end
      if (send_pick[i]) begin
        send_valid_o = 1'b1;
        send_o.store = send_o.store | store_q[i];
        send_o.slot  = send_o.slot | slot_q[i];
        send_o.frame = send_o.frame | frame_q[i];
      end
    end
    // a cancel when no entry is waiting to be sent
    if (!(|send_pick) && cancel_q) begin
      send_valid_o  = 1'b1;
      send_o.cancel = 1'b1;
      send_o.frame  = cancel_frame_q;
    end
  end

  // A full table refuses; the ring manager then holds the assignment
  assign assign_ready_o = alive_q && !(&valid_q);

  // ----------------------------------------------------------------------------------------------
  // Entry registers
  // ----------------------------------------------------------------------------------------------
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      valid_q     <= '0;
      sent_q      <= '0;
      fv_seen_q   <= '0;
      disturbed_q <= '0;
      closing_q   <= '0;
      committed_q <= '0;
      clean_q     <= '0;
      frame_q     <= '0;
      slot_q      <= '0;
      store_q     <= '0;
      fault_q     <= '{default: FAULT_NONE};
      older_q     <= '0;
    end else begin
      for (int i = 0; i < int'(ENTRIES); i++) begin
        if (insert[i]) begin
          valid_q[i]     <= 1'b1;
          sent_q[i]      <= 1'b0;
          fv_seen_q[i]   <= 1'b0;
          disturbed_q[i] <= !ready_q;
          closing_q[i]   <= pix_reset_i || stopped;
          committed_q[i] <= 1'b0;
          clean_q[i]     <= 1'b0;
          fault_q[i]     <= stopped ? FAULT_CLOCK_STOPPED : FAULT_NONE;
          frame_q[i]     <= assign_frame_i;
          slot_q[i]      <= assign_slot_i;
          store_q[i]     <= assign_store_i && camera_enable_i && ready_q;
          for (int j = 0; j < int'(ENTRIES); j++) begin
            if (j < i) older_q[j][i] <= 1'b1;
            if (j > i) older_q[i][j] <= 1'b0;
          end
        end else begin
          if (emit_pick[i]) valid_q[i] <= 1'b0;
          if (send_pick[i] && send_ready_i) sent_q[i] <= 1'b1;
          if (fv_rise && newest_sent[i]) fv_seen_q[i] <= 1'b1;
          if (!ready_q) disturbed_q[i] <= 1'b1;
          if (close[i]) begin
            closing_q[i]   <= 1'b1;
            committed_q[i] <= 1'b0;
            clean_q[i]     <= 1'b0;
            if (stopped) begin
              fault_q[i] <= FAULT_CLOCK_STOPPED;
            end else if (pix_reset_i || sdram_fall) begin
              fault_q[i] <= FAULT_NONE;
            end else if (report_hit[i]) begin
              // a camera disabled between the assignment and its frame start stores nothing
              store_q[i]     <= store_q[i] && report_i.store;
              committed_q[i] <= report_i.committed;
              clean_q[i]     <= report_i.clean;
              fault_q[i]     <= report_i.fault;
            end else begin
              fault_q[i] <= timeout_fault;
            end
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------------------------
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      alive_q        <= 1'b0;
      timeout_q      <= 1'b0;
      oldest_q       <= '0;
      ready_q        <= 1'b0;
      ready_prev_q   <= 1'b0;
      fv_q           <= 1'b0;
      fv_prev_q      <= 1'b0;
      activity_q     <= 1'b0;
      idle_q         <= '0;
      stopped_q      <= 1'b0;
      cancel_q       <= 1'b0;
      cancel_frame_q <= '0;
      stop_q         <= 1'b0;
      enable_q       <= 1'b0;
      dropped_q      <= 1'b0;
      camera_fault_q <= FAULT_NONE;
      drop_q         <= 1'b0;
      rejoin_q       <= 1'b0;
      stored_q       <= 1'b0;
      end_valid_q    <= 1'b0;
    end else begin
      alive_q      <= 1'b1;
      oldest_q     <= oldest;
      timeout_q    <= |(oldest & oldest_q & ~closing_q) && deadline_passed(now_i, oldest_deadline);
      ready_q      <= sdram_ready_i;
      ready_prev_q <= ready_q;
      fv_q         <= fv_i;
      fv_prev_q    <= fv_q;
      activity_q   <= activity_i;
      drop_q       <= 1'b0;
      rejoin_q     <= 1'b0;
      end_valid_q  <= emit;
      stored_q     <= emit && emit_committed;

      // a timed-out entry already sent is cancelled at the capture
      if (send_ready_i && (|send_pick || cancel_q)) cancel_q <= 1'b0;
      if (timeout_close && |(oldest & sent_q)) begin
        cancel_q       <= 1'b1;
        cancel_frame_q <= oldest_frame;
      end

      // pixel clock activity
      if (activity_i != activity_q) begin
        idle_q    <= '0;
        stopped_q <= 1'b0;
      end else if (stop_now) begin
        stopped_q <= 1'b1;
      end else if (!stopped_q) begin
        idle_q <= idle_q + 1'b1;
      end

      // Drop and rejoin, decided a cycle after their causes from registered copies (the stop,
      // the enable and the end fields of the entry emitted), in the same order as the causes,
      // so the age order and the emitted entry's fields are not in one cycle with the decision
      stop_q   <= stop_now;
      enable_q <= camera_enable_i;
      if (enable_q) begin
        if (stop_q) begin
          camera_fault_q <= FAULT_CLOCK_STOPPED;
          dropped_q      <= 1'b1;
          drop_q         <= !dropped_q;
        end else if (end_valid_q && end_fault_q != FAULT_NONE) begin
          camera_fault_q <= end_fault_q;
          if (camera_fault(end_fault_q) != FAULT_NONE) begin
            dropped_q <= 1'b1;
            drop_q    <= !dropped_q;
          end
        end else if (end_valid_q && end_clean_q && dropped_q) begin
          dropped_q <= 1'b0;
          rejoin_q  <= 1'b1;
        end
      end
    end
  end

  // The end fields are loaded with each end event and held between them
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      end_frame_q     <= '0;
      end_slot_q      <= '0;
      end_store_q     <= 1'b0;
      end_committed_q <= 1'b0;
      end_clean_q     <= 1'b0;
      end_fault_q     <= FAULT_NONE;
    end else if (emit) begin
      end_frame_q     <= emit_frame;
      end_slot_q      <= emit_slot;
      end_store_q     <= emit_store;
      end_committed_q <= emit_committed;
      end_clean_q     <= emit_clean;
      end_fault_q     <= emit_fault;
    end
  end

  // The deadline has passed when now - deadline, taken modulo 2^32, is below 2^31
  function automatic logic deadline_passed(input logic [31:0] now, input logic [31:0] deadline);
    return (now - deadline) < 32'h8000_0000;
  endfunction

  assign end_valid_o     = end_valid_q;
  assign end_frame_o     = end_frame_q;
  assign end_slot_o      = end_slot_q;
  assign end_store_o     = end_store_q;
  assign end_committed_o = end_committed_q;
  assign end_fault_o     = end_fault_q;
  assign dropped_o       = dropped_q;
  assign fault_o         = camera_fault_q;
  assign drop_o          = drop_q;
  assign rejoin_o        = rejoin_q;
  assign stored_o        = stored_q;

endmodule
