// ------------------------------------------------------------------------------------------------
// tb_ring_manager.sv : directed tests of the frame ring manager
// ------------------------------------------------------------------------------------------------

// Specification, section Frame ring. One test for each counterexample of the ring models and
// for each rule they led to, and tests of the outcomes of the interface specification's section
// Requests that meet. Every test starts from a core reset; expectations are written out in the
// test, since the ring has no bit-exact model.
module tb_ring_manager;
  import surf_pkg::*;

  // ----------------------------------------------------------------------------------------------
  // Clock, reset and checks
  // ----------------------------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.545 clk = ~clk;

  int unsigned passed = 0;
  int unsigned failed = 0;
  string       test_name = "";

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", test_name, what);
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // DUT
  // ----------------------------------------------------------------------------------------------
  logic [CAMERAS-1:0]                 camera_enable = '0;
  logic                               sdram_ready = 1'b1;
  logic                               trigger_valid = 1'b0;
  frame_t                             trigger_frame = '0;
  logic   [CAMERAS-1:0]               assign_valid;
  logic   [CAMERAS-1:0]               assign_ready = '1;
  frame_t [CAMERAS-1:0]               assign_frame;
  slot_t  [CAMERAS-1:0]               assign_slot;
  logic   [CAMERAS-1:0]               assign_store;
  logic   [CAMERAS-1:0]               frame_dropped;
  frame_t [CAMERAS-1:0]               frame_dropped_frame;
  logic   [CAMERAS-1:0]               end_valid = '0;
  frame_t [CAMERAS-1:0]               end_frame = '0;
  slot_t  [CAMERAS-1:0]               end_slot = '0;
  logic   [CAMERAS-1:0]               end_committed = '0;
  logic                               query_valid = 1'b0;
  logic                               query_ready;
  camera_t                            query_camera = '0;
  frame_t                             query_frame = '0;
  logic                               answer_valid;
  logic                               answer_accepted;
  slot_t                              answer_slot;
  status_e                            answer_status;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_ready;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_failed;
  logic [LANES-1:0]                   d_done_valid = '0;
  lane_job_t [LANES-1:0]              d_done_job = '0;
  logic                               release_valid = 1'b0;
  logic                               release_ready;
  lane_job_t                          release_job = '0;
  logic                               replay_query_valid = 1'b0;
  logic                               replay_query_ready;
  camera_t                            replay_query_camera = '0;
  frame_t                             replay_query_frame = '0;
  logic                               replay_answer_valid;
  logic                               replay_answer_accepted;
  slot_t                              replay_answer_slot;
  logic                               replay_done = 1'b0;
  logic [3:0]                         error;

  ring_manager u_dut (
    .clk_core_i               (clk),
    .rst_core_n_i             (rst_n),
    .camera_enable_i          (camera_enable),
    .sdram_ready_i            (sdram_ready),
    .trigger_valid_i          (trigger_valid),
    .trigger_frame_i          (trigger_frame),
    .assign_valid_o           (assign_valid),
    .assign_ready_i           (assign_ready),
    .assign_frame_o           (assign_frame),
    .assign_slot_o            (assign_slot),
    .assign_store_o           (assign_store),
    .frame_dropped_o          (frame_dropped),
    .frame_dropped_frame_o    (frame_dropped_frame),
    .end_valid_i              (end_valid),
    .end_frame_i              (end_frame),
    .end_slot_i               (end_slot),
    .end_committed_i          (end_committed),
    .query_valid_i            (query_valid),
    .query_ready_o            (query_ready),
    .query_camera_i           (query_camera),
    .query_frame_i            (query_frame),
    .answer_valid_o           (answer_valid),
    .answer_accepted_o        (answer_accepted),
    .answer_slot_o            (answer_slot),
    .answer_status_o          (answer_status),
    .slot_ready_o             (slot_ready),
    .slot_failed_o            (slot_failed),
    .d_done_valid_i           (d_done_valid),
    .d_done_job_i             (d_done_job),
    .job_release_valid_i      (release_valid),
    .job_release_ready_o      (release_ready),
    .job_release_i            (release_job),
    .replay_query_valid_i     (replay_query_valid),
    .replay_query_ready_o     (replay_query_ready),
    .replay_query_camera_i    (replay_query_camera),
    .replay_query_frame_i     (replay_query_frame),
    .replay_answer_valid_o    (replay_answer_valid),
    .replay_answer_accepted_o (replay_answer_accepted),
    .replay_answer_slot_o     (replay_answer_slot),
    .replay_done_i            (replay_done),
    .error_o                  (error)
  );

  // ----------------------------------------------------------------------------------------------
  // Assignment and drop monitor
  // ----------------------------------------------------------------------------------------------
  frame_t      taken_frame [CAMERAS];
  slot_t       taken_slot  [CAMERAS];
  logic        taken_store [CAMERAS];
  int unsigned taken_count [CAMERAS];
  int unsigned drop_count  [CAMERAS];
  frame_t      drop_frame  [CAMERAS];

  always @(posedge clk) begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      if (!rst_n) begin
        taken_count[c] <= 0;
        drop_count[c]  <= 0;
      end else begin
        if (assign_valid[c] && assign_ready[c]) begin
          taken_frame[c] <= assign_frame[c];
          taken_slot[c]  <= assign_slot[c];
          taken_store[c] <= assign_store[c];
          taken_count[c] <= taken_count[c] + 1;
        end
        if (frame_dropped[c]) begin
          drop_count[c] <= drop_count[c] + 1;
          drop_frame[c] <= frame_dropped_frame[c];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Slot flag monitor: a slot shown ready is COMMITTED in that cycle and in the next, so every
  // slot that leaves COMMITTED has lost its ready flag a cycle before
  // ----------------------------------------------------------------------------------------------
  logic [CAMERAS-1:0][RING_SLOTS-1:0] ready_before = '0;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] committed_before = '0;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] committed_now;
  int unsigned                        slot_leaves = 0;

  always @(negedge clk) begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        committed_now[c][s] = (u_dut.state_q[c][s] == 2'b01);   // SLOT_COMMITTED
        if (rst_n) begin
          if (slot_ready[c][s] && !committed_now[c][s]) begin
            check(1'b0, $sformatf("camera %0d slot %0d ready but not committed", c, s));
          end
          if (committed_before[c][s] && !committed_now[c][s]) begin
            slot_leaves++;
            if (ready_before[c][s]) begin
              check(1'b0, $sformatf("camera %0d slot %0d left COMMITTED while shown ready", c, s));
            end
          end
        end
      end
    end
    ready_before     = rst_n ? slot_ready : '0;
    committed_before = rst_n ? committed_now : '0;
  end

  // a core reset empties the table at once, and the dispatcher with it
  always @(negedge rst_n) begin
    ready_before     = '0;
    committed_before = '0;
  end

  // ----------------------------------------------------------------------------------------------
  // Drivers; inputs change on the falling edge
  // ----------------------------------------------------------------------------------------------
  frame_t next_frame;

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic start(input string name, input logic [CAMERAS-1:0] enable);
    test_name     = name;
    rst_n         = 1'b0;
    camera_enable = enable;
    sdram_ready   = 1'b1;
    assign_ready  = '1;
    next_frame    = 16'd100;
    cycles(3);
    rst_n = 1'b1;
    cycles(1);
  endtask

  task automatic finish(input bit expect_clean);
    cycles(2);
    if (expect_clean) check(error == 4'd0, $sformatf("fault flags %b", error));
  endtask

  // Trigger with the next frame number; returns camera 0's assignment
  task automatic trigger(output frame_t frame, output slot_t slot, output logic store);
    int unsigned count_before;
    count_before        = taken_count[0];
    trigger_valid = 1'b1;
    trigger_frame = next_frame;
    cycles(1);
    trigger_valid = 1'b0;
    next_frame    = next_frame + 16'd1;
    for (int i = 0; i < 8 && taken_count[0] == count_before && assign_ready[0]; i++) cycles(1);
    frame = taken_frame[0];
    slot  = taken_slot[0];
    store = taken_store[0];
  endtask

  task automatic frame_end(input int c, input frame_t frame, input slot_t slot,
                           input logic committed);
    end_valid[c]     = 1'b1;
    end_frame[c]     = frame;
    end_slot[c]      = slot;
    end_committed[c] = committed;
    cycles(1);
    end_valid[c] = 1'b0;
    cycles(1);
  endtask

  // Trigger and commit a frame of camera 0
  task automatic store_frame(output frame_t frame, output slot_t slot);
    logic store;
    trigger(frame, slot, store);
    check(store, $sformatf("frame %0d stored", frame));
    frame_end(0, frame, slot, 1'b1);
  endtask

  task automatic query(input int c, input frame_t frame, output logic accepted,
                       output slot_t slot, output status_e status);
    query_valid  = 1'b1;
    query_camera = camera_t'(c);
    query_frame  = frame;
    #1;
    while (!query_ready) begin
      cycles(1);
      #1;
    end
    cycles(1);
    query_valid = 1'b0;
    for (int i = 0; i < 2 && !answer_valid; i++) cycles(1);
    check(answer_valid, "list answer within three cycles of the query");
    accepted = answer_accepted;
    slot     = answer_slot;
    status   = answer_status;
  endtask

  task automatic replay_query(input int c, input frame_t frame, output logic accepted,
                              output slot_t slot);
    replay_query_valid  = 1'b1;
    replay_query_camera = camera_t'(c);
    replay_query_frame  = frame;
    #1;
    while (!replay_query_ready) begin
      cycles(1);
      #1;
    end
    cycles(1);
    replay_query_valid = 1'b0;
    for (int i = 0; i < 2 && !replay_answer_valid; i++) cycles(1);
    check(replay_answer_valid, "replay answer within three cycles of the query");
    accepted = replay_answer_accepted;
    slot     = replay_answer_slot;
  endtask

  task automatic lane_done(input int lane, input int c, input slot_t slot, input frame_t frame);
    d_done_valid[lane]        = 1'b1;
    d_done_job[lane]          = '0;
    d_done_job[lane].camera   = camera_t'(c);
    d_done_job[lane].slot     = slot;
    d_done_job[lane].frame    = frame;
    cycles(1);
    d_done_valid[lane] = 1'b0;
    cycles(6);
  endtask

  task automatic job_release(input int c, input slot_t slot, input frame_t frame);
    release_valid      = 1'b1;
    release_job        = '0;
    release_job.camera = camera_t'(c);
    release_job.slot   = slot;
    release_job.frame  = frame;
    #1;
    while (!release_ready) begin
      cycles(1);
      #1;
    end
    cycles(1);
    release_valid = 1'b0;
    cycles(4);
  endtask

  task automatic replay_end();
    replay_done = 1'b1;
    cycles(1);
    replay_done = 1'b0;
    cycles(6);
  endtask

  task automatic sdram_reset(input int length);
    sdram_ready = 1'b0;
    cycles(length);
    sdram_ready = 1'b1;
    cycles(1);
  endtask

  // Six committed frames of camera 0, oldest first
  frame_t ring_frame [RING_SLOTS];
  slot_t  ring_slot  [RING_SLOTS];

  task automatic fill_ring();
    for (int i = 0; i < int'(RING_SLOTS); i++) store_frame(ring_frame[i], ring_slot[i]);
  endtask

  // ----------------------------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------------------------
  frame_t  frame;
  frame_t  frame_b;
  slot_t   slot;
  slot_t   slot_b;
  logic    store;
  logic    accepted;
  status_e status;

  // Readers counted only from job start: the writer took the slot of an accepted list that had
  // not reached a lane. An accepted list holds its slot.
  task automatic test_list_hold_blocks_reuse();
    start("list_hold_blocks_reuse", 4'b0001);
    fill_ring();
    query(0, ring_frame[0], accepted, slot, status);
    check(accepted && slot == ring_slot[0] && status == STATUS_OK,
          $sformatf("list of the oldest frame %0d: %0d %0d %s ring %0d", ring_frame[0], accepted,
                    slot, status.name(), ring_slot[0]));
    trigger(frame, slot, store);
    check(store && slot == ring_slot[1], $sformatf("writer skips the held slot, took %0d", slot));
    check(slot_ready[0][ring_slot[0]], "held frame still committed");
    frame_end(0, frame, slot, 1'b1);
    trigger(frame, slot, store);
    check(store && slot == ring_slot[2], "next oldest slot");
    finish(1'b1);
  endtask

  // A list waiting for its frame's commit waited forever when the frame was aborted. The
  // dispatcher sees the slot fail and answers the list with FRAME_NA.
  task automatic test_waiting_list_fails();
    start("waiting_list_fails", 4'b0001);
    trigger(frame, slot, store);
    query(0, frame, accepted, slot_b, status);
    check(accepted && slot_b == slot, "list accepted while the frame is written");
    check(!slot_ready[0][slot] && !slot_failed[0][slot], "waiting slot neither ready nor failed");
    frame_end(0, frame, slot, 1'b0);
    check(slot_failed[0][slot] && !slot_ready[0][slot], "aborted frame fails the waiting list");
    trigger(frame_b, slot_b, store);
    check(store && slot_b != slot, "held invalid slot is not reused");
    job_release(0, slot, frame);
    frame_end(0, frame_b, slot_b, 1'b1);
    trigger(frame, slot_b, store);
    check(store && slot_b == slot, "released invalid slot is reused first");
    finish(1'b1);
  endtask

  // Released only by the dispatcher, a completed job kept its slot forever, since the
  // dispatcher frees a completed job without a release. D pass done releases.
  task automatic test_d_done_releases();
    start("d_done_releases", 4'b0001);
    fill_ring();
    query(0, ring_frame[0], accepted, slot, status);
    lane_done(1, 0, ring_slot[0], ring_frame[0]);
    trigger(frame, slot, store);
    check(store && slot == ring_slot[0], "slot of a finished job is the oldest again");
    finish(1'b1);
  endtask

  // A release named by slot alone dropped the hold of the next job on a reused slot. The
  // dispatcher's release after the lane's D pass done names the old frame and is ignored.
  task automatic test_stale_release_ignored();
    start("stale_release_ignored", 4'b0001);
    fill_ring();
    query(0, ring_frame[0], accepted, slot, status);
    lane_done(0, 0, ring_slot[0], ring_frame[0]);
    store_frame(frame, slot);
    check(slot == ring_slot[0], "old slot reused");
    query(0, frame, accepted, slot_b, status);
    check(accepted && slot_b == slot, "list of the new frame in the reused slot");
    job_release(0, ring_slot[0], ring_frame[0]);
    for (int i = 0; i < 2 * int'(RING_SLOTS); i++) begin
      trigger(frame_b, slot_b, store);
      check(store && slot_b != slot, $sformatf("trigger %0d keeps off the held slot", i));
      frame_end(0, frame_b, slot_b, 1'b1);
    end
    lane_done(0, 0, slot, frame);
    trigger(frame_b, slot_b, store);
    check(store && slot_b == slot, "the new job's own release frees the slot");
    finish(1'b1);
  endtask

  // A slot being written at an SDRAM reset kept its state and took the commit of a frame whose
  // lines were lost. Every slot becomes invalid and later ends are ignored.
  task automatic test_sdram_reset_invalidates();
    start("sdram_reset_invalidates", 4'b0001);
    store_frame(frame, slot);
    trigger(frame_b, slot_b, store);
    sdram_ready = 1'b0;
    cycles(2);
    check(slot_failed[0][slot] && slot_failed[0][slot_b],
          "committed and writing slots invalid while not ready");
    frame_end(0, frame_b, slot_b, 1'b1);
    check(slot_failed[0][slot] && slot_failed[0][slot_b], "both slots invalid");
    trigger(frame_b, slot_b, store);
    check(!store, "no slot while the SDRAM is not ready");
    check(drop_count[0] == 0, "not counted as a dropped frame");
    // query in the first cycle after the SDRAM is ready again
    sdram_ready = 1'b1;
    query(0, frame, accepted, slot_b, status);
    check(!accepted && status == STATUS_FRAME_NA, "frame from before the reset is not available");
    query(0, frame_b, accepted, slot_b, status);
    check(!accepted && status == STATUS_FRAME_NA, "unstored frame is not available");
    store_frame(frame, slot);
    query(0, frame, accepted, slot_b, status);
    check(accepted, "frame after the reset is available");
    finish(1'b1);
  endtask

  // Lanes that read on while the SDRAM was re-initialized returned records of garbage. The ring
  // manager's share: a job's slot stays held through the reset until its release.
  task automatic test_held_slot_survives_reset();
    start("held_slot_survives_reset", 4'b0001);
    fill_ring();
    query(0, ring_frame[2], accepted, slot, status);
    sdram_reset(4);
    check(slot_failed[0][ring_slot[2]], "held slot invalid after the reset");
    for (int i = 0; i < int'(RING_SLOTS) - 1; i++) begin
      trigger(frame, slot_b, store);
      check(store && slot_b != ring_slot[2], "held invalid slot is not reused");
      frame_end(0, frame, slot_b, 1'b1);
    end
    lane_done(0, 0, ring_slot[2], ring_frame[2]);
    trigger(frame, slot_b, store);
    check(store && slot_b == ring_slot[2], "released slot is reused");
    finish(1'b1);
  endtask

  // A replay accepted before an SDRAM reset either kept its reader forever or started after the
  // reset on a reused slot. The reset clears every replay reader; a late replay end is ignored.
  task automatic test_replay_reset();
    start("replay_reset", 4'b0001);
    store_frame(frame, slot);
    replay_query(0, frame, accepted, slot_b);
    check(accepted && slot_b == slot, "replay accepted");
    sdram_ready = 1'b0;
    cycles(2);
    replay_done = 1'b1;
    cycles(1);
    replay_done = 1'b0;
    cycles(2);
    sdram_ready = 1'b1;
    cycles(2);
    check(error[1] == 1'b0, "replay end during the reset is not a fault");
    replay_query(0, frame, accepted, slot_b);
    check(!accepted, "replay of a frame from before the reset refused");
    trigger(frame_b, slot_b, store);
    check(store && slot_b == slot, "slot of the cleared replay reader is reusable");
    frame_end(0, frame_b, slot_b, 1'b1);
    replay_query(0, frame_b, accepted, slot);
    check(accepted, "replay after the reset accepted");
    replay_end();
    replay_query(0, frame_b, accepted, slot);
    check(accepted, "first of two replays after the end accepted");
    replay_query(0, frame_b, accepted, slot);
    check(accepted, "second of two replays after the end accepted");
    finish(1'b1);
  endtask

  // Dispatching on an accepted list before the commit read a slot being written. Slot ready
  // rises only at the commit.
  task automatic test_ready_only_when_committed();
    start("ready_only_when_committed", 4'b0001);
    trigger(frame, slot, store);
    check(!slot_ready[0][slot] && !slot_failed[0][slot], "writing slot neither ready nor failed");
    query(0, frame, accepted, slot_b, status);
    cycles(3);
    check(!slot_ready[0][slot], "still not ready with a list waiting");
    frame_end(0, frame, slot, 1'b1);
    check(slot_ready[0][slot] && !slot_failed[0][slot], "ready at the commit");
    finish(1'b1);
  endtask

  // The writer ignored replay readers and overwrote a frame being replayed.
  task automatic test_replay_reader_blocks_reuse();
    start("replay_reader_blocks_reuse", 4'b0001);
    fill_ring();
    replay_query(0, ring_frame[0], accepted, slot);
    check(accepted && slot == ring_slot[0], "replay of the oldest frame");
    trigger(frame, slot_b, store);
    check(store && slot_b == ring_slot[1], "writer skips the replayed slot");
    frame_end(0, frame, slot_b, 1'b1);
    replay_end();
    trigger(frame, slot_b, store);
    check(store && slot_b == ring_slot[0], "replayed slot reused after the replay end");
    finish(1'b1);
  endtask

  // List statuses: one list a frame, FRAME_NA for frames not in the ring
  task automatic test_list_statuses();
    start("list_statuses", 4'b0001);
    store_frame(frame, slot);
    query(0, frame, accepted, slot_b, status);
    check(accepted && status == STATUS_OK, "first list accepted");
    query(0, frame, accepted, slot_b, status);
    check(!accepted && status == STATUS_DUPLICATE, "second list is a duplicate");
    trigger(frame_b, slot_b, store);
    query(0, frame_b, accepted, slot, status);
    check(accepted, "list of a frame being written");
    query(0, frame_b, accepted, slot, status);
    check(!accepted && status == STATUS_DUPLICATE, "duplicate of a frame being written");
    frame_end(0, frame_b, slot_b, 1'b0);
    query(0, frame_b, accepted, slot, status);
    check(!accepted && status == STATUS_FRAME_NA, "aborted frame is not available");
    query(0, next_frame, accepted, slot, status);
    check(!accepted && status == STATUS_FRAME_NA, "frame not yet triggered");
    query(1, frame, accepted, slot, status);
    check(!accepted && status == STATUS_FRAME_NA, "same frame of another camera");
    finish(1'b1);
  endtask

  // A replay of a frame still being written is refused, while a list of it is accepted and
  // waits. Once the frame commits, a replay of it is accepted beside the list, and the writer
  // reuses the slot only when both the job and the replay have ended.
  task automatic test_replay_while_written();
    start("replay_while_written", 4'b0001);
    trigger(frame, slot, store);
    check(store, "first frame stored");
    replay_query(0, frame, accepted, slot_b);
    check(!accepted, "replay of a frame being written refused");
    query(0, frame, accepted, slot_b, status);
    check(accepted && slot_b == slot && status == STATUS_OK,
          "list of a frame being written accepted after the refused replay");
    check(!slot_ready[0][slot], "the list's slot not ready before the commit");
    frame_end(0, frame, slot, 1'b1);
    check(slot_ready[0][slot], "ready at the commit");
    replay_query(0, frame, accepted, slot_b);
    check(accepted && slot_b == slot, "replay of the committed frame accepted beside its list");
    for (int i = 0; i < int'(RING_SLOTS); i++) begin
      trigger(frame_b, slot_b, store);
      check(store && slot_b != slot, $sformatf(
            "trigger %0d keeps off the slot of a list and a replay (took %0d)", i, slot_b));
      frame_end(0, frame_b, slot_b, 1'b1);
    end
    lane_done(0, 0, slot, frame);
    trigger(frame_b, slot_b, store);
    check(store && slot_b != slot, "slot kept for its replay after the job ended");
    frame_end(0, frame_b, slot_b, 1'b1);
    replay_end();
    trigger(frame_b, slot_b, store);
    check(store && slot_b == slot, "slot reused once the job and the replay have ended");
    finish(1'b1);
  endtask

  // Replay readers end in the order they were accepted
  task automatic test_replay_order();
    start("replay_order", 4'b0001);
    fill_ring();
    replay_query(0, ring_frame[0], accepted, slot);
    check(accepted, "first replay");
    replay_query(0, ring_frame[1], accepted, slot);
    check(accepted, "second replay");
    replay_query(0, ring_frame[2], accepted, slot);
    check(!accepted, "third replay refused while two readers run");
    replay_end();
    trigger(frame, slot, store);
    check(store && slot == ring_slot[0], "first replayed slot free after one replay end");
    frame_end(0, frame, slot, 1'b1);
    trigger(frame, slot, store);
    check(store && slot == ring_slot[2], "second replayed slot still read");
    frame_end(0, frame, slot, 1'b1);
    replay_end();
    trigger(frame, slot, store);
    check(store && slot == ring_slot[1], "second replayed slot free after the second end");
    finish(1'b1);
  endtask

  // A refused list sets nothing. A list of a frame not yet triggered gets FRAME_NA, and a list
  // of it after the trigger is accepted. A DUPLICATE list, also one after the first list's job
  // has ended, neither takes nor holds the slot, so the slot ages out as if it were never asked.
  task automatic test_list_after_refused();
    start("list_after_refused", 4'b0001);
    query(0, next_frame, accepted, slot, status);
    check(!accepted && status == STATUS_FRAME_NA, "list of a frame not yet triggered refused");
    trigger(frame, slot, store);
    check(store, "refused frame stored at its trigger");
    query(0, frame, accepted, slot_b, status);
    check(accepted && slot_b == slot && status == STATUS_OK,
          $sformatf("list after the refused one accepted: %0d %0d %s", accepted, slot_b,
                    status.name()));
    query(0, frame, accepted, slot_b, status);
    check(!accepted && status == STATUS_DUPLICATE, "second list while written is a duplicate");
    frame_end(0, frame, slot, 1'b1);
    lane_done(0, 0, slot, frame);
    query(0, frame, accepted, slot_b, status);
    check(!accepted && status == STATUS_DUPLICATE,
          $sformatf("list after the first list's job ended is a duplicate, got %s",
                    status.name()));
    for (int i = 1; i < int'(RING_SLOTS); i++) store_frame(frame_b, slot_b);
    trigger(frame_b, slot_b, store);
    check(store && slot_b == slot,
          $sformatf("slot of the refused lists reused as the oldest, took %0d", slot_b));
    query(0, frame, accepted, slot_b, status);
    check(!accepted && status == STATUS_FRAME_NA, "list of the overwritten frame refused");
    finish(1'b1);
  endtask

  // A list accepted in the cycle its frame fails is held on the invalid slot, which the
  // dispatcher answers with FRAME_NA, until its job is released. The failure (a failed frame
  // end, or the SDRAM ready level low for four cycles) is swept from two cycles before to four
  // after the cycle in which the query is taken. Every offset gives either an accepted list on
  // a held slot or FRAME_NA with the slot free; the sweep must meet the decide and the apply
  // cycle of the accepted list.
  int unsigned fail_at_decide = 0;
  int unsigned fail_at_apply  = 0;
  bit          sweep_on       = 1'b0;
  string       sweep_accepted = "";

  always @(negedge clk) begin
    if (sweep_on && rst_n) begin
      if (u_dut.query_accept && (u_dut.end_hit[0] != '0 || !u_dut.sdram_ready_q)) begin
        fail_at_decide++;
      end
      if (u_dut.apply_take_q[0] != '0 && (u_dut.end_hit[0] != '0 || !u_dut.sdram_ready_q)) begin
        fail_at_apply++;
      end
    end
  end

  task automatic list_at_failure(input int offset, input bit by_sdram);
    logic    got_answer;
    logic    answer_ok;
    slot_t   answer_at;
    status_e answer_code;
    string   cause;
    cause = by_sdram ? "SDRAM reset" : "frame end";
    start($sformatf("list_at_frame_failure (%s, offset %0d)", cause, offset), 4'b0001);
    trigger(frame, slot, store);
    got_answer  = 1'b0;
    answer_ok   = 1'b0;
    answer_at   = '0;
    answer_code = STATUS_OK;
    for (int i = 0; i < 14; i++) begin
      query_valid  = (i == 4);
      query_camera = '0;
      query_frame  = frame;
      if (by_sdram) begin
        sdram_ready = !(i >= 4 + offset && i < 8 + offset);
      end else begin
        end_valid[0]     = (i == 4 + offset);
        end_frame[0]     = frame;
        end_slot[0]      = slot;
        end_committed[0] = 1'b0;
      end
      #1;
      if (i == 4) check(query_ready, "query taken at once");
      if (answer_valid) begin
        got_answer  = 1'b1;
        answer_ok   = answer_accepted;
        answer_at   = answer_slot;
        answer_code = answer_status;
      end
      cycles(1);
    end
    check(got_answer, "list answered");
    check(slot_failed[0][slot] && !slot_ready[0][slot], "failed frame's slot invalid");
    if (answer_ok) sweep_accepted = {sweep_accepted, $sformatf(" %0d", offset)};
    if (answer_ok) begin
      check(answer_at == slot && answer_code == STATUS_OK, "accepted on the frame's slot");
      query(0, frame, accepted, slot_b, status);
      check(!accepted && status == STATUS_FRAME_NA, "later list of the failed frame refused");
      trigger(frame_b, slot_b, store);
      check(store && slot_b != slot,
            $sformatf("invalid slot of the accepted list held, writer took %0d", slot_b));
      job_release(0, slot, frame);
      check(slot_failed[0][slot], "released slot still invalid");
      trigger(frame_b, slot_b, store);
      check(store && slot_b == slot,
            $sformatf("released invalid slot reused, writer took %0d", slot_b));
    end else begin
      check(answer_code == STATUS_FRAME_NA, $sformatf("refused with FRAME_NA, got %s",
                                                      answer_code.name()));
      trigger(frame_b, slot_b, store);
      check(store && slot_b == slot,
            $sformatf("invalid slot of a refused list reused, writer took %0d", slot_b));
    end
    finish(1'b1);
  endtask

  task automatic test_list_at_frame_failure();
    sweep_on = 1'b1;
    for (int by_sdram = 0; by_sdram < 2; by_sdram++) begin
      fail_at_decide = 0;
      fail_at_apply  = 0;
      sweep_accepted = "";
      for (int offset = -2; offset <= 4; offset++) list_at_failure(offset, by_sdram[0]);
      test_name = by_sdram ? "list_at_frame_failure (SDRAM reset)"
                           : "list_at_frame_failure (frame end)";
      check(fail_at_decide > 0, "no list accepted in the cycle its frame fails");
      check(fail_at_apply > 0, "no failure in the apply cycle of an accepted list");
      $display("%s: list accepted at offsets%s of -2 to 4", test_name, sweep_accepted);
    end
    sweep_on = 1'b0;
  endtask

  // A replay before a list of one frame: the list is accepted beside the replay reader and its
  // job may start while the replay reads. Two replays and the job read the slot at once; the
  // replays end first, and the slot is reused only after the job has ended too.
  task automatic test_replay_before_list();
    start("replay_before_list", 4'b0001);
    store_frame(frame, slot);
    replay_query(0, frame, accepted, slot_b);
    check(accepted && slot_b == slot, "replay of the committed frame accepted");
    query(0, frame, accepted, slot_b, status);
    check(accepted && slot_b == slot && status == STATUS_OK,
          $sformatf("list of the frame being replayed accepted, got %0d %s", accepted,
                    status.name()));
    check(slot_ready[0][slot], "slot ready for the job while the replay reads");
    replay_query(0, frame, accepted, slot_b);
    check(accepted && slot_b == slot, "second replay beside the list accepted");
    replay_end();
    replay_end();
    check(slot_ready[0][slot], "slot still ready for the job after the replays");
    for (int i = 1; i < int'(RING_SLOTS); i++) store_frame(frame_b, slot_b);
    trigger(frame_b, slot_b, store);
    check(store && slot_b != slot,
          $sformatf("slot of the job kept after its replays ended, writer took %0d", slot_b));
    frame_end(0, frame_b, slot_b, 1'b1);
    lane_done(1, 0, slot, frame);
    trigger(frame_b, slot_b, store);
    check(store && slot_b == slot,
          $sformatf("slot reused once the replays and the job have ended, took %0d", slot_b));
    finish(1'b1);
  endtask

  // Every slot of the camera has a reader or is being written at a trigger: three lists, two
  // replays and one frame being written. The trigger's assignment goes out with store clear,
  // one drop is reported with its frame number, no slot changes, and a list of the frame gets
  // FRAME_NA. The frame being written still commits, and once a job ends the next trigger
  // stores again.
  task automatic test_no_slot_at_trigger();
    frame_t held_frame;
    slot_t  held_slot;
    start("no_slot_at_trigger", 4'b0001);
    fill_ring();
    for (int i = 0; i < 3; i++) begin
      query(0, ring_frame[i], accepted, slot, status);
      check(accepted, $sformatf("list of frame %0d", ring_frame[i]));
    end
    for (int i = 3; i < 5; i++) begin
      replay_query(0, ring_frame[i], accepted, slot);
      check(accepted, $sformatf("replay of frame %0d", ring_frame[i]));
    end
    trigger(held_frame, held_slot, store);
    check(store && held_slot == ring_slot[5], "the one slot without a reader given out");
    trigger(frame, slot, store);
    check(taken_frame[0] == frame && !store,
          $sformatf("assignment of frame %0d with store clear, store %0d slot %0d", frame,
                    store, slot));
    cycles(2);
    check(drop_count[0] == 1 && drop_frame[0] == frame,
          $sformatf("one drop of frame %0d, %0d drops, last %0d", frame, drop_count[0],
                    drop_frame[0]));
    for (int i = 0; i < 5; i++) begin
      check(slot_ready[0][ring_slot[i]], $sformatf("read slot %0d unchanged", ring_slot[i]));
    end
    check(!slot_ready[0][held_slot] && !slot_failed[0][held_slot], "written slot unchanged");
    query(0, frame, accepted, slot_b, status);
    check(!accepted && status == STATUS_FRAME_NA, "list of the dropped frame refused");
    frame_end(0, frame, slot, 1'b0);
    check(slot_ready[0][ring_slot[0]], "end of the unstored frame ignored");
    frame_end(0, held_frame, held_slot, 1'b1);
    check(slot_ready[0][held_slot], "frame written at the drop commits");
    lane_done(0, 0, ring_slot[0], ring_frame[0]);
    trigger(frame, slot, store);
    check(store && slot == ring_slot[0],
          $sformatf("released slot given to the next trigger, took %0d", slot));
    check(drop_count[0] == 1, "no further drop");
    finish(1'b1);
  endtask

  // A frame end that does not name a slot being written with that frame is ignored
  task automatic test_stale_frame_end();
    start("stale_frame_end", 4'b0001);
    store_frame(frame, slot);
    frame_end(0, frame, slot, 1'b0);
    check(slot_ready[0][slot], "second end of a committed frame ignored");
    trigger(frame_b, slot_b, store);
    frame_end(0, frame, slot_b, 1'b1);
    check(!slot_ready[0][slot_b], "end naming another frame ignored");
    frame_end(0, frame_b, slot_b, 1'b1);
    check(slot_ready[0][slot_b], "matching end commits");
    finish(1'b1);
  endtask

  // A frame end that arrives in the apply cycle of the store that gives its slot its frame acts
  // on the slot, which is WRITING with that frame when the end acts. The end's frame number is
  // compared as it enters, with the store passed around the frame-number copy; a frame number
  // not used before in the run keeps a stale copy from matching.
  task automatic test_end_at_store();
    start("end_at_store", 4'b0001);
    next_frame    = 16'h5A5A;
    trigger_valid = 1'b1;
    trigger_frame = next_frame;
    cycles(1);
    trigger_valid = 1'b0;
    cycles(3);
    check(u_dut.apply_store_q[0], "frame end driven in the apply cycle of the store");
    end_valid[0]     = 1'b1;
    end_frame[0]     = next_frame;
    end_slot[0]      = 3'd0;
    end_committed[0] = 1'b1;
    cycles(1);
    end_valid[0] = 1'b0;
    cycles(3);
    check(taken_store[0] && taken_slot[0] == 3'd0 && taken_frame[0] == next_frame,
          "store in slot 0");
    check(slot_ready[0][0], "end in the store's apply cycle commits");
    next_frame = next_frame + 16'd1;
    finish(1'b1);
  endtask

  // A trigger while the last assignment still waits drops the new frame
  task automatic test_assignment_waits();
    start("assignment_waits", 4'b0001);
    assign_ready[0] = 1'b0;
    trigger(frame, slot, store);
    trigger(frame, slot, store);
    cycles(8);
    check(drop_count[0] == 1 && drop_frame[0] == next_frame - 16'd1,
          "second frame dropped while the first assignment waits");
    assign_ready[0] = 1'b1;
    cycles(2);
    check(taken_count[0] == 1 && taken_store[0] && taken_frame[0] == next_frame - 16'd2,
          "first assignment delivered unchanged");
    finish(1'b1);
  endtask

  // Cameras: a disabled camera gets no slot; every camera has its own ring
  task automatic test_cameras();
    start("cameras", 4'b0101);
    trigger(frame, slot, store);
    cycles(2);
    check(taken_store[0] && !taken_store[1] && taken_store[2] && !taken_store[3],
          "slots only for enabled cameras");
    check(drop_count[1] == 0 && drop_count[3] == 0, "disabled camera is not a drop");
    frame_end(2, frame, taken_slot[2], 1'b1);
    query(2, frame, accepted, slot_b, status);
    check(accepted, "camera 2 frame committed");
    query(0, frame, accepted, slot_b, status);
    check(accepted, "camera 0 frame waits for its own commit");
    check(!slot_ready[0][slot], "camera 0 slot not ready");
    finish(1'b1);
  endtask

  // Frame numbers wrap at 65,536: the old holder of a number is invalidated before the number
  // comes round, so one number never names two slots
  task automatic test_frame_number_wrap();
    start("frame_number_wrap", 4'b0001);
    next_frame = 16'hFFF0;
    store_frame(frame, slot);
    camera_enable = 4'b0000;
    for (int i = 0; i < 65535; i++) trigger(frame_b, slot_b, store);
    check(slot_ready[0][slot], "committed until its number comes round");
    trigger(frame_b, slot_b, store);
    check(frame_b == frame, "trigger number came round");
    check(slot_failed[0][slot], "old holder of the number invalidated");
    camera_enable = 4'b0001;
    store_frame(frame_b, slot_b);
    query(0, frame_b, accepted, slot_b, status);
    check(accepted, "new frame of the number accepted");
    finish(1'b1);
  endtask

  // Core reset in mid-traffic, then a query in the first cycle after the reset
  task automatic test_core_reset();
    start("core_reset", 4'b0001);
    store_frame(frame, slot);
    query(0, frame, accepted, slot_b, status);
    replay_query(0, frame, accepted, slot_b);
    trigger_valid = 1'b1;
    trigger_frame = next_frame;
    @(posedge clk);
    #1 rst_n = 1'b0;
    @(negedge clk);
    trigger_valid = 1'b0;
    check(assign_valid == '0 && !answer_valid && slot_ready == '0, "outputs idle in reset");
    rst_n = 1'b1;
    query(0, frame, accepted, slot_b, status);
    check(!accepted && status == STATUS_FRAME_NA, "table empty after the reset");
    next_frame = next_frame + 16'd1;
    store_frame(frame, slot);
    check(slot == 3'd0, "first slot after the reset");
    finish(1'b1);
  endtask

  // The pipeline compares a query's frame number with the table as the query is taken, so no
  // event is taken while a trigger writes its frame number. A query waiting behind a trigger for
  // that trigger's frame must find it.
  task automatic test_query_behind_trigger();
    start("query_behind_trigger", 4'b0001);
    trigger_valid = 1'b1;
    trigger_frame = next_frame;
    query_valid   = 1'b1;
    query_camera  = '0;
    query_frame   = next_frame;
    cycles(1);
    trigger_valid = 1'b0;
    #1;
    while (!query_ready) begin
      cycles(1);
      #1;
    end
    cycles(1);
    query_valid = 1'b0;
    for (int i = 0; i < 2 && !answer_valid; i++) cycles(1);
    check(answer_valid && answer_accepted && answer_status == STATUS_OK,
          "list of the frame just triggered accepted");
    next_frame = next_frame + 16'd1;
    finish(1'b1);
  endtask

  // Fault flags, each on a bad input
  task automatic test_fault_flags();
    start("fault_flags", 4'b0001);
    replay_end();
    check(error[1], "replay end without a reader");
    start("fault_flags", 4'b0001);
    trigger(frame, slot, store);
    next_frame = next_frame + 16'd5;
    trigger(frame, slot, store);
    check(error[2], "trigger number out of sequence");
    start("fault_flags", 4'b0001);
    trigger_valid   = 1'b1;
    trigger_frame   = next_frame;
    d_done_valid[0] = 1'b1;
    cycles(1);
    trigger_valid = 1'b0;
    cycles(1);
    d_done_valid[0] = 1'b0;
    cycles(2);
    check(error[0], "second D pass done while the first waits");
  endtask

  // ----------------------------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------------------------
  initial begin
    test_list_hold_blocks_reuse();
    test_waiting_list_fails();
    test_d_done_releases();
    test_stale_release_ignored();
    test_sdram_reset_invalidates();
    test_held_slot_survives_reset();
    test_replay_reset();
    test_ready_only_when_committed();
    test_replay_reader_blocks_reuse();
    test_list_statuses();
    test_replay_order();
    test_replay_while_written();
    test_list_after_refused();
    test_list_at_frame_failure();
    test_replay_before_list();
    test_no_slot_at_trigger();
    test_stale_frame_end();
    test_end_at_store();
    test_assignment_waits();
    test_cameras();
    test_frame_number_wrap();
    test_core_reset();
    test_query_behind_trigger();
    test_fault_flags();
    test_name = "slot_flag_monitor";
    check(slot_leaves > 0, "no slot left COMMITTED during the run");
    $display("%0d slots left COMMITTED, each with its ready flag low a cycle before", slot_leaves);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
