// ------------------------------------------------------------------------------------------------
// ring_manager_gold.sv : reference form of the ring manager for the equivalence proof
// ------------------------------------------------------------------------------------------------
// The ring manager before the camera match was registered with the frame compare: the hits
// decode the event's camera number after its register. A proof-only signal (marked below) names
// that match as the register of rtl/ring_manager.sv. Used by tests/cases/equiv/run.sh only.

// Specification, section Frame ring, subsection Pipeline. One event every two cycles, three
// after a trigger: the arbiter registers it (load), the compare cycle compares its frame number
// with the table, the decide cycle reads the slot table and registers what to change, and the
// apply cycle writes it while the next event is compared. Frame ends, registered on entry, and
// the SDRAM ready level act on the table in every cycle. The slot flags for the dispatcher are
// registered and look one cycle ahead (subsection Slot flags).
module ring_manager
  import surf_pkg::*;
(
  input  logic                                clk_core_i,
  input  logic                                rst_core_n_i,
  input  logic [CAMERAS-1:0]                  camera_enable_i,
  input  logic                                sdram_ready_i,

  // trigger and slot assignment
  input  logic                                trigger_valid_i,
  input  frame_t                              trigger_frame_i,
  output logic   [CAMERAS-1:0]                assign_valid_o,
  input  logic   [CAMERAS-1:0]                assign_ready_i,
  output frame_t [CAMERAS-1:0]                assign_frame_o,
  output slot_t  [CAMERAS-1:0]                assign_slot_o,
  output logic   [CAMERAS-1:0]                assign_store_o,
  output logic   [CAMERAS-1:0]                frame_dropped_o,
  output frame_t [CAMERAS-1:0]                frame_dropped_frame_o,

  // frame ends from the camera watchdogs
  input  logic   [CAMERAS-1:0]                end_valid_i,
  input  frame_t [CAMERAS-1:0]                end_frame_i,
  input  slot_t  [CAMERAS-1:0]                end_slot_i,
  input  logic   [CAMERAS-1:0]                end_committed_i,

  // list query from the list parser
  input  logic                                query_valid_i,
  output logic                                query_ready_o,
  input  camera_t                             query_camera_i,
  input  frame_t                              query_frame_i,
  output logic                                answer_valid_o,
  output logic                                answer_accepted_o,
  output slot_t                               answer_slot_o,
  output status_e                             answer_status_o,

  // slot state for the dispatcher
  output logic [CAMERAS-1:0][RING_SLOTS-1:0]  slot_ready_o,
  output logic [CAMERAS-1:0][RING_SLOTS-1:0]  slot_failed_o,

  // job releases: D pass done from the lanes, abort scan end from the dispatcher; only the
  // camera, slot and frame of a released job are used
  input  logic [LANES-1:0]                    d_done_valid_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_job_t [LANES-1:0]               d_done_job_i,
  input  logic                                job_release_valid_i,
  output logic                                job_release_ready_o,
  input  lane_job_t                           job_release_i,
  /* verilator lint_on UNUSEDSIGNAL */

  // replay query from the host link, replay end from the memory system
  input  logic                                replay_query_valid_i,
  output logic                                replay_query_ready_o,
  input  camera_t                             replay_query_camera_i,
  input  frame_t                              replay_query_frame_i,
  output logic                                replay_answer_valid_o,
  output logic                                replay_answer_accepted_o,
  output slot_t                               replay_answer_slot_o,
  input  logic                                replay_done_i,

  // sticky faults: [0] event overrun, [1] replay done without a reader, [2] trigger number
  // out of sequence, [3] two live slots with one frame number
  output logic [3:0]                          error_o
);

  localparam int unsigned REPLAY_READERS = 2;

  // The high bit of the state is the failed flag of the slot (FREE or INVALID)
  typedef enum logic [1:0] {
    SLOT_WRITING   = 2'b00,
    SLOT_COMMITTED = 2'b01,
    SLOT_FREE      = 2'b10,
    SLOT_INVALID   = 2'b11
  } slot_state_e;

  typedef enum logic [2:0] {
    EVENT_NONE,
    EVENT_TRIGGER,
    EVENT_REPLAY_DONE,
    EVENT_RELEASE,
    EVENT_QUERY,
    EVENT_REPLAY_QUERY
  } event_e;

  typedef logic [RING_SLOTS-1:0] slots_t;

  // ----------------------------------------------------------------------------------------------
  // Slot table
  // ----------------------------------------------------------------------------------------------
  slot_state_e state_q  [CAMERAS][RING_SLOTS];
  frame_t      frame_q  [CAMERAS][RING_SLOTS];
  logic        taken_q  [CAMERAS][RING_SLOTS];
  logic        held_q   [CAMERAS][RING_SLOTS];
  logic [1:0]  replay_q [CAMERAS][RING_SLOTS];     // replay readers of the slot
  slots_t      older_q  [CAMERAS][RING_SLOTS];     // older_q[c][i][j]: i was assigned before j

  slot_state_e state_d  [CAMERAS][RING_SLOTS];
  frame_t      frame_d  [CAMERAS][RING_SLOTS];
  logic        taken_d  [CAMERAS][RING_SLOTS];
  logic        held_d   [CAMERAS][RING_SLOTS];
  logic [1:0]  replay_d [CAMERAS][RING_SLOTS];
  slots_t      older_d  [CAMERAS][RING_SLOTS];

  // The SDRAM ready level is registered on entry, so that the slot flags see its loss one cycle
  // before the table does
  logic sdram_ready_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) sdram_ready_q <= 1'b0;
    else               sdram_ready_q <= sdram_ready_i;
  end

  // replay readers in acceptance order, since a replay end names no slot
  logic    [REPLAY_READERS-1:0] reader_valid_q;
  camera_t [REPLAY_READERS-1:0] reader_camera_q;
  slot_t   [REPLAY_READERS-1:0] reader_slot_q;
  logic    [REPLAY_READERS-1:0] reader_valid_d;
  camera_t [REPLAY_READERS-1:0] reader_camera_d;
  slot_t   [REPLAY_READERS-1:0] reader_slot_d;

  // ----------------------------------------------------------------------------------------------
  // Pending pulse events
  // ----------------------------------------------------------------------------------------------
  logic                  trigger_pending_q;
  frame_t                trigger_frame_q;
  logic                  trigger_seen_q;
  logic [1:0]            done_pending_q;
  logic    [LANES-1:0]   d_done_pending_q;
  camera_t [LANES-1:0]   d_done_camera_q;
  slot_t   [LANES-1:0]   d_done_slot_q;
  frame_t  [LANES-1:0]   d_done_frame_q;

  // ----------------------------------------------------------------------------------------------
  // Outputs held until taken
  // ----------------------------------------------------------------------------------------------
  logic   [CAMERAS-1:0] assign_valid_q;
  frame_t [CAMERAS-1:0] assign_frame_q;
  slot_t  [CAMERAS-1:0] assign_slot_q;
  logic   [CAMERAS-1:0] assign_store_q;
  logic   [CAMERAS-1:0] dropped_q;
  frame_t [CAMERAS-1:0] dropped_frame_q;
  logic                 answer_valid_q;
  logic                 answer_accepted_q;
  slot_t                answer_slot_q;
  status_e              answer_status_q;
  logic                 replay_answer_valid_q;
  logic                 replay_answer_accepted_q;
  slot_t                replay_answer_slot_q;
  logic [3:0]           error_q;

  // ----------------------------------------------------------------------------------------------
  // Arbiter, fixed priority: pulses first, then the handshake ports. An event is taken only
  // while no event is in its compare cycle, so that it is decided after every earlier event is
  // applied, and not while a trigger is decided, because the event's frame is compared with the
  // table in the cycle after it is taken, the trigger's apply cycle, and a trigger writes frame
  // numbers. The event's fields are registered before the comparison, so that no source reaches
  // the 24 comparators in the cycle it is taken.
  // ----------------------------------------------------------------------------------------------
  event_e      load_q;                          // event in its compare cycle
  camera_t     load_camera_q;
  slot_t       load_slot_q;
  frame_t      load_frame_q;
  event_e      event_q;                         // event in its decide cycle
  camera_t     event_camera_q;
  slot_t       event_slot_q;
  frame_t      event_frame_q;
  slots_t      frame_eq_q [CAMERAS];            // frame numbers equal to the event's
  event_e      event_d;
  camera_t     event_camera_d;
  slot_t       event_slot_d;
  frame_t      event_frame_d;
  logic        take_d_done;
  int unsigned d_done_lane;

  // kind of the event taken this cycle
  always_comb begin
    event_d     = EVENT_NONE;
    take_d_done = 1'b0;
    d_done_lane = d_done_pending_q[0] ? 0 : 1;
    if (load_q != EVENT_NONE || event_q == EVENT_TRIGGER) begin
      event_d = EVENT_NONE;
    end else if (trigger_pending_q) begin
      event_d = EVENT_TRIGGER;
    end else if (done_pending_q != 2'd0) begin
      event_d = EVENT_REPLAY_DONE;
    end else if (d_done_pending_q != '0) begin
      event_d     = EVENT_RELEASE;
      take_d_done = 1'b1;
    end else if (job_release_valid_i) begin
      event_d = EVENT_RELEASE;
    end else if (query_valid_i) begin
      event_d = EVENT_QUERY;
    end else if (replay_query_valid_i) begin
      event_d = EVENT_REPLAY_QUERY;
    end
  end

  // Operands of the first waiting source, whether or not an event is taken this cycle; a replay
  // end has none
  always_comb begin
    event_camera_d = replay_query_camera_i;
    event_slot_d   = '0;
    event_frame_d  = replay_query_frame_i;
    if (trigger_pending_q) begin
      event_camera_d = '0;
      event_frame_d  = trigger_frame_q;
    end else if (d_done_pending_q[0]) begin
      event_camera_d = d_done_camera_q[0];
      event_slot_d   = d_done_slot_q[0];
      event_frame_d  = d_done_frame_q[0];
    end else if (d_done_pending_q[LANES-1]) begin
      event_camera_d = d_done_camera_q[LANES-1];
      event_slot_d   = d_done_slot_q[LANES-1];
      event_frame_d  = d_done_frame_q[LANES-1];
    end else if (job_release_valid_i) begin
      event_camera_d = job_release_i.camera;
      event_slot_d   = job_release_i.slot;
      event_frame_d  = job_release_i.frame;
    end else if (query_valid_i) begin
      event_camera_d = query_camera_i;
      event_frame_d  = query_frame_i;
    end
  end

  assign job_release_ready_o  = (event_d == EVENT_RELEASE) && !take_d_done;
  assign query_ready_o        = (event_d == EVENT_QUERY);
  assign replay_query_ready_o = (event_d == EVENT_REPLAY_QUERY);

  // ----------------------------------------------------------------------------------------------
  // Decide: slot views, one-hot so that no slot number is decoded on the way to the table
  // ----------------------------------------------------------------------------------------------
  slots_t             unread    [CAMERAS];
  slots_t             empty     [CAMERAS];
  slots_t             reusable  [CAMERAS];
  slots_t             oldest    [CAMERAS];
  slots_t             pick      [CAMERAS];
  slots_t             live_hit  [CAMERAS];
  slots_t             done_hit  [CAMERAS];
  slots_t             free_hit  [CAMERAS];
  slots_t             aged      [CAMERAS];
  logic [CAMERAS-1:0] pick_valid;
  logic [CAMERAS-1:0] event_camera;

  // Writer slot choice: the lowest free or invalid slot without a reader, else the committed
  // slot without a reader that was assigned first
  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        unread[c][s]   = !held_q[c][s] && replay_q[c][s] == 2'd0;
        empty[c][s]    = unread[c][s]
                         && (state_q[c][s] == SLOT_FREE || state_q[c][s] == SLOT_INVALID);
        reusable[c][s] = unread[c][s] && state_q[c][s] == SLOT_COMMITTED;
      end
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        oldest[c][s] = reusable[c][s];
        for (int t = 0; t < int'(RING_SLOTS); t++) begin
          if (t != s && reusable[c][t] && !older_q[c][s][t]) oldest[c][s] = 1'b0;
        end
      end
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        pick[c][s] = empty[c][s];
        for (int t = 0; t < s; t++) begin
          if (empty[c][t]) pick[c][s] = 1'b0;
        end
        if (empty[c] == '0) pick[c][s] = oldest[c][s];
      end
      pick_valid[c] = (empty[c] != '0) || (reusable[c] != '0);
    end
  end

  // Slots of the event's camera and frame. Frame numbers of one camera are unique among live
  // slots, so each hit vector has at most one bit set. A committed slot whose frame number
  // equals a new trigger's is 65,536 triggers old and ages out.
  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      event_camera[c] = (event_camera_q == camera_t'(c));
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        live_hit[c][s] = event_camera[c] && frame_eq_q[c][s]
                         && (state_q[c][s] == SLOT_WRITING || state_q[c][s] == SLOT_COMMITTED);
        done_hit[c][s] = event_camera[c] && frame_eq_q[c][s] && state_q[c][s] == SLOT_COMMITTED;
        free_hit[c][s] = event_camera[c] && frame_eq_q[c][s] && event_slot_q == slot_t'(s)
                         && held_q[c][s] && state_q[c][s] != SLOT_FREE;
        aged[c][s]     = frame_eq_q[c][s] && state_q[c][s] == SLOT_COMMITTED;
      end
    end
  end

  // Proof only: the camera match of each slot under the name of the register of the design
  // under proof, so that it is matched and proved.
  (* keep *) slots_t camera_eq_q [CAMERAS];
  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        camera_eq_q[c][s] = event_camera[c] && frame_eq_q[c][s];
      end
    end
  end

  logic  live_found;
  logic  live_taken;
  slot_t live_slot;
  logic  committed_found;
  slot_t committed_slot;

  always_comb begin
    live_found      = 1'b0;
    live_taken      = 1'b0;
    live_slot       = '0;
    committed_found = 1'b0;
    committed_slot  = '0;
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        live_found      = live_found | live_hit[c][s];
        live_taken      = live_taken | (live_hit[c][s] & taken_q[c][s]);
        live_slot       = live_slot | (live_hit[c][s] ? slot_t'(s) : slot_t'(0));
        committed_found = committed_found | done_hit[c][s];
        committed_slot  = committed_slot | (done_hit[c][s] ? slot_t'(s) : slot_t'(0));
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Decision registers
  // ----------------------------------------------------------------------------------------------
  logic [CAMERAS-1:0] apply_assign_q;
  logic [CAMERAS-1:0] apply_store_q;
  logic [CAMERAS-1:0] apply_drop_q;
  slots_t             apply_pick_q  [CAMERAS];
  slots_t             apply_aged_q  [CAMERAS];
  frame_t             apply_frame_q;
  slots_t             apply_take_q  [CAMERAS];    // accepted list: taken and held
  slots_t             apply_free_q  [CAMERAS];    // release: held cleared
  slots_t             apply_read_q  [CAMERAS];    // accepted replay: one more reader
  logic               apply_push_q;
  camera_t            apply_push_camera_q;
  slot_t              apply_push_slot_q;
  logic               apply_pop_q;
  slots_t             checked_hit_q [CAMERAS];    // live slots of the last list query

  logic [CAMERAS-1:0] assign_now;
  logic [CAMERAS-1:0] store_now;
  logic [CAMERAS-1:0] drop_now;
  logic               query_accept;
  status_e            query_status;
  logic               replay_accept;

  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      assign_now[c] = (event_q == EVENT_TRIGGER) && !assign_valid_q[c];
      store_now[c]  = assign_now[c] && camera_enable_i[c] && sdram_ready_q && pick_valid[c];
      drop_now[c]   = (event_q == EVENT_TRIGGER) && camera_enable_i[c]
                      && (assign_valid_q[c] || (sdram_ready_q && !pick_valid[c]));
    end
    query_accept  = (event_q == EVENT_QUERY) && live_found && !live_taken;
    query_status  = !live_found ? STATUS_FRAME_NA : live_taken ? STATUS_DUPLICATE : STATUS_OK;
    replay_accept = (event_q == EVENT_REPLAY_QUERY) && committed_found && sdram_ready_q
                    && !reader_valid_q[REPLAY_READERS-1];
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      apply_assign_q      <= '0;
      apply_store_q       <= '0;
      apply_drop_q        <= '0;
      apply_frame_q       <= '0;
      apply_push_q        <= 1'b0;
      apply_push_camera_q <= '0;
      apply_push_slot_q   <= '0;
      apply_pop_q         <= 1'b0;
      for (int c = 0; c < int'(CAMERAS); c++) begin
        checked_hit_q[c] <= '0;
        apply_pick_q[c] <= '0;
        apply_aged_q[c] <= '0;
        apply_take_q[c] <= '0;
        apply_free_q[c] <= '0;
        apply_read_q[c] <= '0;
      end
    end else begin
      apply_assign_q      <= assign_now;
      apply_store_q       <= store_now;
      apply_drop_q        <= drop_now;
      apply_frame_q       <= event_frame_q;
      apply_push_q        <= replay_accept;
      apply_push_camera_q <= event_camera_q;
      apply_push_slot_q   <= committed_slot;
      apply_pop_q         <= (event_q == EVENT_REPLAY_DONE);
      for (int c = 0; c < int'(CAMERAS); c++) begin
        checked_hit_q[c] <= (event_q == EVENT_QUERY) ? live_hit[c] : '0;
        apply_pick_q[c] <= pick[c];
        apply_aged_q[c] <= (event_q == EVENT_TRIGGER) ? aged[c] : '0;
        apply_take_q[c] <= query_accept ? live_hit[c] : '0;
        apply_free_q[c] <= (event_q == EVENT_RELEASE) ? free_hit[c] : '0;
        apply_read_q[c] <= replay_accept ? done_hit[c] : '0;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Apply, together with the frame ends and the SDRAM ready level
  // ----------------------------------------------------------------------------------------------
  slots_t      end_hit [CAMERAS];
  slot_t       pick_slot [CAMERAS];
  logic        pop_valid;
  int unsigned reader_free;

  // Frame ends are registered on entry, together with the comparison of their frame number with
  // the slot's (below); a frame end acts on the table one cycle after the watchdog gives it
  logic   [CAMERAS-1:0] end_valid_q;
  slot_t  [CAMERAS-1:0] end_slot_q;
  logic   [CAMERAS-1:0] end_committed_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      end_valid_q     <= '0;
      end_slot_q      <= '0;
      end_committed_q <= '0;
    end else begin
      end_valid_q     <= end_valid_i;
      end_slot_q      <= end_slot_i;
      end_committed_q <= end_committed_i;
    end
  end

  // No event is decided in an apply cycle, so a push and a pop never meet
  always_comb begin
    reader_free = 0;
    for (int r = int'(REPLAY_READERS) - 1; r >= 0; r--) begin
      if (!reader_valid_q[r]) reader_free = r;
    end
  end

  assign pop_valid = apply_pop_q && reader_valid_q[0];

  // Frame number of a frame end's slot. Each camera keeps a copy of its slots' frame numbers in
  // distributed RAM, written with frame_q at a store and read at the slot of the arriving frame
  // end; a store in the same cycle is passed around the RAM. The comparison is registered with
  // the end, so end_frame_eq_q equals (frame_q[c][end_slot_q[c]] == the end's frame number).
  // The copy is not cleared by the reset, but it differs from frame_q only in a FREE slot (not
  // stored since the reset), and a frame end acts only on a WRITING slot. A store picks exactly
  // one slot, so the encoded pick_slot addresses the slot that frame_q writes.
  logic [CAMERAS-1:0] end_frame_eq_q;

  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_frame_copy
    (* ram_style = "distributed" *) frame_t frame_copy_q [2**$bits(slot_t)];
    frame_t end_slot_frame;

    always_ff @(posedge clk_core_i) begin
      if (apply_store_q[c]) frame_copy_q[pick_slot[c]] <= apply_frame_q;
    end

    assign end_slot_frame = (apply_store_q[c] && pick_slot[c] == end_slot_i[c])
                            ? apply_frame_q : frame_copy_q[end_slot_i[c]];

    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) end_frame_eq_q[c] <= 1'b0;
      else               end_frame_eq_q[c] <= (end_slot_frame == end_frame_i[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        end_hit[c][s] = end_valid_q[c] && end_slot_q[c] == slot_t'(s)
                        && state_q[c][s] == SLOT_WRITING && end_frame_eq_q[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        state_d[c][s]  = state_q[c][s];
        frame_d[c][s]  = frame_q[c][s];
        taken_d[c][s]  = taken_q[c][s];
        held_d[c][s]   = held_q[c][s];
        replay_d[c][s] = replay_q[c][s];
        older_d[c][s]  = older_q[c][s];

        // trigger
        if (apply_aged_q[c][s]) state_d[c][s] = SLOT_INVALID;
        if (apply_store_q[c] && apply_pick_q[c][s]) begin
          state_d[c][s] = SLOT_WRITING;
          frame_d[c][s] = apply_frame_q;
          taken_d[c][s] = 1'b0;
          older_d[c][s] = '0;
        end
        for (int t = 0; t < int'(RING_SLOTS); t++) begin
          if (apply_store_q[c] && apply_pick_q[c][t] && t != s) older_d[c][s][t] = 1'b1;
        end

        // list and release
        if (apply_take_q[c][s]) begin
          taken_d[c][s] = 1'b1;
          held_d[c][s]  = 1'b1;
        end
        if (apply_free_q[c][s]) held_d[c][s] = 1'b0;

        // replay readers
        if (apply_read_q[c][s]) replay_d[c][s] = replay_q[c][s] + 2'd1;
        if (pop_valid && reader_camera_q[0] == camera_t'(c) && reader_slot_q[0] == slot_t'(s))
        begin
          replay_d[c][s] = replay_q[c][s] - 2'd1;
        end

        // frame end
        if (end_hit[c][s]) state_d[c][s] = end_committed_q[c] ? SLOT_COMMITTED : SLOT_INVALID;

        // While the SDRAM is not ready every stored frame is lost, a slot assigned now included,
        // and no replay can run
        if (!sdram_ready_q) begin
          if (state_d[c][s] != SLOT_FREE) state_d[c][s] = SLOT_INVALID;
          replay_d[c][s] = 2'd0;
        end
      end
    end

    reader_valid_d  = reader_valid_q;
    reader_camera_d = reader_camera_q;
    reader_slot_d   = reader_slot_q;
    if (pop_valid) begin
      for (int r = 0; r < int'(REPLAY_READERS) - 1; r++) begin
        reader_valid_d[r]  = reader_valid_q[r+1];
        reader_camera_d[r] = reader_camera_q[r+1];
        reader_slot_d[r]   = reader_slot_q[r+1];
      end
      reader_valid_d[REPLAY_READERS-1] = 1'b0;
    end
    if (apply_push_q) begin
      reader_valid_d[reader_free]  = 1'b1;
      reader_camera_d[reader_free] = apply_push_camera_q;
      reader_slot_d[reader_free]   = apply_push_slot_q;
    end
    if (!sdram_ready_q) reader_valid_d = '0;
  end

  // ----------------------------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------------------------
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      for (int c = 0; c < int'(CAMERAS); c++) begin
        for (int s = 0; s < int'(RING_SLOTS); s++) begin
          state_q[c][s]  <= SLOT_FREE;
          frame_q[c][s]  <= '0;
          taken_q[c][s]  <= 1'b0;
          held_q[c][s]   <= 1'b0;
          replay_q[c][s] <= '0;
          older_q[c][s]  <= '0;
        end
      end
      reader_valid_q  <= '0;
      reader_camera_q <= '0;
      reader_slot_q   <= '0;
      load_q          <= EVENT_NONE;
      load_camera_q   <= '0;
      load_slot_q     <= '0;
      load_frame_q    <= '0;
      event_q         <= EVENT_NONE;
      event_camera_q  <= '0;
      event_slot_q    <= '0;
      event_frame_q   <= '0;
      for (int c = 0; c < int'(CAMERAS); c++) frame_eq_q[c] <= '0;
    end else begin
      state_q         <= state_d;
      frame_q         <= frame_d;
      taken_q         <= taken_d;
      held_q          <= held_d;
      replay_q        <= replay_d;
      older_q         <= older_d;
      reader_valid_q  <= reader_valid_d;
      reader_camera_q <= reader_camera_d;
      reader_slot_q   <= reader_slot_d;
      load_q          <= event_d;
      load_camera_q   <= event_camera_d;
      load_slot_q     <= event_slot_d;
      load_frame_q    <= event_frame_d;
      event_q         <= load_q;
      event_camera_q  <= load_camera_q;
      event_slot_q    <= load_slot_q;
      event_frame_q   <= load_frame_q;
      for (int c = 0; c < int'(CAMERAS); c++) begin
        for (int s = 0; s < int'(RING_SLOTS); s++) begin
          frame_eq_q[c][s] <= (frame_q[c][s] == load_frame_q);
        end
      end
    end
  end

  // pending pulses and faults
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      trigger_pending_q <= 1'b0;
      trigger_frame_q   <= '0;
      trigger_seen_q    <= 1'b0;
      done_pending_q    <= '0;
      d_done_pending_q  <= '0;
      d_done_camera_q   <= '0;
      d_done_slot_q     <= '0;
      d_done_frame_q    <= '0;
      error_q           <= '0;
    end else begin
      if (event_d == EVENT_TRIGGER) trigger_pending_q <= 1'b0;
      if (trigger_valid_i) begin
        trigger_pending_q <= 1'b1;
        trigger_frame_q   <= trigger_frame_i;
        trigger_seen_q    <= 1'b1;
        if (trigger_pending_q && event_d != EVENT_TRIGGER) error_q[0] <= 1'b1;
        if (trigger_seen_q && trigger_frame_i != trigger_frame_q + 16'd1) error_q[2] <= 1'b1;
      end

      // replay ends are counted, since they carry no data
      if (!sdram_ready_q) begin
        done_pending_q <= '0;
      end else if (replay_done_i && event_d != EVENT_REPLAY_DONE) begin
        if (done_pending_q == 2'd3) error_q[0] <= 1'b1;
        else                        done_pending_q <= done_pending_q + 2'd1;
      end else if (!replay_done_i && event_d == EVENT_REPLAY_DONE) begin
        done_pending_q <= done_pending_q - 2'd1;
      end
      if (apply_pop_q && !reader_valid_q[0] && sdram_ready_q) error_q[1] <= 1'b1;

      for (int l = 0; l < int'(LANES); l++) begin
        if (take_d_done && d_done_lane == l) d_done_pending_q[l] <= 1'b0;
        if (d_done_valid_i[l]) begin
          d_done_pending_q[l] <= 1'b1;
          d_done_camera_q[l]  <= d_done_job_i[l].camera;
          d_done_slot_q[l]    <= d_done_job_i[l].slot;
          d_done_frame_q[l]   <= d_done_job_i[l].frame;
          if (d_done_pending_q[l] && !(take_d_done && d_done_lane == l)) error_q[0] <= 1'b1;
        end
      end

      for (int c = 0; c < int'(CAMERAS); c++) begin
        if ((checked_hit_q[c] & (checked_hit_q[c] - 1'b1)) != '0) error_q[3] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Assignments and drop events at the apply cycle, answers at the decide cycle
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      pick_slot[c] = '0;
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        if (apply_pick_q[c][s]) pick_slot[c] = pick_slot[c] | slot_t'(s);
      end
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      assign_valid_q           <= '0;
      assign_frame_q           <= '0;
      assign_slot_q            <= '0;
      assign_store_q           <= '0;
      dropped_q                <= '0;
      dropped_frame_q          <= '0;
      answer_valid_q           <= 1'b0;
      answer_accepted_q        <= 1'b0;
      answer_slot_q            <= '0;
      answer_status_q          <= STATUS_FRAME_NA;
      replay_answer_valid_q    <= 1'b0;
      replay_answer_accepted_q <= 1'b0;
      replay_answer_slot_q     <= '0;
    end else begin
      for (int c = 0; c < int'(CAMERAS); c++) begin
        if (assign_valid_q[c] && assign_ready_i[c]) assign_valid_q[c] <= 1'b0;
        if (apply_assign_q[c]) begin
          assign_valid_q[c] <= 1'b1;
          assign_frame_q[c] <= apply_frame_q;
          assign_slot_q[c]  <= apply_store_q[c] ? pick_slot[c] : slot_t'(0);
          assign_store_q[c] <= apply_store_q[c];
        end
        dropped_q[c] <= apply_drop_q[c];
        if (apply_drop_q[c]) dropped_frame_q[c] <= apply_frame_q;
      end

      answer_valid_q <= (event_q == EVENT_QUERY);
      if (event_q == EVENT_QUERY) begin
        answer_accepted_q <= query_accept;
        answer_slot_q     <= live_slot;
        answer_status_q   <= query_status;
      end

      replay_answer_valid_q <= (event_q == EVENT_REPLAY_QUERY);
      if (event_q == EVENT_REPLAY_QUERY) begin
        replay_answer_accepted_q <= replay_accept;
        replay_answer_slot_q     <= committed_slot;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Slot flags, registered. A slot is shown ready only if it is COMMITTED in this cycle and in
  // the next, so that the dispatcher can register its offer on it. A slot leaves COMMITTED only
  // at the apply of a trigger (age-out, reuse by the writer) or on the registered ready level,
  // and both are decided in the cycle before the change. The failed flag (FREE or INVALID) is
  // the high bit of the registered state.
  // ----------------------------------------------------------------------------------------------
  slots_t                             leave_next [CAMERAS];
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_ready_q;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_failed;

  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        leave_next[c][s] = ((event_q == EVENT_TRIGGER) && aged[c][s])
                           || (store_now[c] && pick[c][s]) || !sdram_ready_i;
      end
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      slot_ready_q <= '0;
    end else begin
      for (int c = 0; c < int'(CAMERAS); c++) begin
        for (int s = 0; s < int'(RING_SLOTS); s++) begin
          slot_ready_q[c][s] <= (state_d[c][s] == SLOT_COMMITTED) && !leave_next[c][s];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        slot_failed[c][s] = (state_q[c][s] == SLOT_INVALID || state_q[c][s] == SLOT_FREE);
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------------------------
  assign slot_ready_o             = slot_ready_q;
  assign slot_failed_o            = slot_failed;

  assign assign_valid_o           = assign_valid_q;
  assign assign_frame_o           = assign_frame_q;
  assign assign_slot_o            = assign_slot_q;
  assign assign_store_o           = assign_store_q;
  assign frame_dropped_o          = dropped_q;
  assign frame_dropped_frame_o    = dropped_frame_q;
  assign answer_valid_o           = answer_valid_q;
  assign answer_accepted_o        = answer_accepted_q;
  assign answer_slot_o            = answer_slot_q;
  assign answer_status_o          = answer_status_q;
  assign replay_answer_valid_o    = replay_answer_valid_q;
  assign replay_answer_accepted_o = replay_answer_accepted_q;
  assign replay_answer_slot_o     = replay_answer_slot_q;
  assign error_o                  = error_q;

endmodule
