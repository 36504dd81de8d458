// ------------------------------------------------------------------------------------------------
// dispatcher.sv : list buffer owner, lane jobs, aborts, outbound merge
// ------------------------------------------------------------------------------------------------

// Specification, section Host link. Each list buffer is free, filling (list parser), waiting,
// running in a lane, or aborting. The oldest waiting job whose frame is committed goes to the first
// ready lane. The offer is registered, and its valid is set for a cycle only if the slot flags of
// the cycle before show the frame committed through it. Each lane gets its own copy of the job,
// and its ready is registered, so a take is counted in the cycle after it and the valid is never
// set in two cycles in a row. A lane reset turns the lane's running jobs
// into aborting ones: once the lane's committed packets have left, the abort scan sends an ABORTED
// record for every valid entry without a record mark, then the LIST_DONE, releases the job to the
// ring manager and frees the buffer. A waiting job whose frame fails gets the same treatment with
// FRAME_NA.
//
// The record marks and the LIST_DONE of each running job are taken from the lane packets as
// they complete in the staging FIFO, which is exactly what will reach the host; a lane's own
// record_mark and a d_done that a reset cuts off could disagree with it by a cycle. A job
// whose LIST_DONE was already committed when its lane is reset is only released.
module dispatcher
  import surf_pkg::*;
  import host_pkg::*;
#(
  parameter int unsigned ABORT_GUARD = 16,
  parameter int unsigned STAGE_LOG2  = 6
) (
  input  logic                                clk_core_i,
  input  logic                                rst_core_n_i,
  input  timestamp_t                          time_i,
  input  logic                                link_up_i,

  output logic                                alloc_valid_o,
  output buffer_t                             alloc_buffer_o,
  input  logic                                alloc_take_i,

  input  logic                                job_valid_i,
  output logic                                job_ready_o,
  input  lane_job_t                           job_i,
  input  timestamp_t                          job_end_i,

  input  logic [CAMERAS-1:0][RING_SLOTS-1:0]  slot_ready_i,
  input  logic [CAMERAS-1:0][RING_SLOTS-1:0]  slot_failed_i,
  output logic                                job_release_valid_o,
  input  logic                                job_release_ready_i,
  output lane_job_t                           job_release_o,

  input  logic [LANES-1:0]                    lane_reset_i,
  output lane_job_t [LANES-1:0]               lane_job_o,
  output logic [LANES-1:0]                    lane_job_valid_o,
  input  logic [LANES-1:0]                    lane_job_ready_i,
  input  stream_word_t [LANES-1:0]            lane_packet_i,
  input  logic [LANES-1:0]                    lane_packet_valid_i,
  output logic [LANES-1:0]                    lane_packet_ready_o,
  input  logic [LANES-1:0]                    d_done_valid_i,
  input  lane_job_t [LANES-1:0]               d_done_job_i,
  output logic [LANES-1:0]                    lane_blocked_o,
  output logic [LANES-1:0]                    mark_valid_o,
  output buffer_t [LANES-1:0]                 mark_buffer_o,
  output kp_index_t [LANES-1:0]               mark_index_o,

  output buffer_t                             scan_buffer_o,
  output kp_index_t                           scan_index_o,
  output logic                                scan_read_o,
  input  logic                                scan_ready_i,
  input  list_entry_t                         scan_entry_i,
  input  logic                                scan_mark_i,

  input  stream_word_t                        parser_packet_i,
  input  logic                                parser_valid_i,
  output logic                                parser_ready_o,
  input  logic                                parser_done_i,
  input  stream_word_t                        reply_i,
  input  logic                                reply_valid_i,
  output logic                                reply_ready_o,
  input  stream_word_t                        event_i,
  input  logic                                event_valid_i,
  output logic                                event_ready_o,

  output stream_word_t                        out_o,
  output logic                                out_valid_o,
  input  logic                                out_ready_i,

  output logic                                record_o,
  output logic                                latency_valid_o,
  output timestamp_t                          latency_o
);

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_WAITING,
    BUFFER_RUNNING,
    BUFFER_ABORTING
  } buffer_state_e;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_START,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_CHECK,
    SCAN_RECORD,
    SCAN_DONE,
    SCAN_RELEASE
  } scan_state_e;

  localparam int unsigned GUARD_BITS = $clog2(ABORT_GUARD + 1);
  localparam int unsigned MERGE_SOURCES = LANES + 4;   // lanes, abort scan, parser, reply, event
  localparam int unsigned LATENCY_SOURCES = LANES + 2;    // parser, lanes, abort scan
  localparam int unsigned PARSER_END      = LIST_BUFFERS;  // end memory entry of the parser

  logic                       job_take;
  logic [LATENCY_SOURCES-1:0] latency_pending_q;

  // ----------------------------------------------------------------------------------------------
  // Buffer table
  // ----------------------------------------------------------------------------------------------
  buffer_state_e  state_q      [LIST_BUFFERS];
  camera_t        job_camera_q [LIST_BUFFERS];   // job fields for the slot lookup
  slot_t          job_slot_q   [LIST_BUFFERS];
  logic           lane_q       [LIST_BUFFERS];   // lane of a running or lane-aborted job
  logic           in_lane_q    [LIST_BUFFERS];   // aborted from a lane, not from waiting
  logic           frame_na_q   [LIST_BUFFERS];   // aborting with FRAME_NA, else ABORTED
  logic           finished_q   [LIST_BUFFERS];   // aborting after its LIST_DONE: release only
  logic [LIST_BUFFERS-1:0] list_done_seen_q;     // the lane's LIST_DONE is committed
  frame_t         job_frame_q  [LIST_BUFFERS];   // job frame for the packet match
  logic [LIST_BUFFERS-1:0] older_q [LIST_BUFFERS];  // older_q[b][x]: x waits longer than b

  logic [LIST_BUFFERS-1:0] slot_ok_q;               // frame committed, one cycle late
  logic [LIST_BUFFERS-1:0] slot_bad_q;              // frame aborted or invalid, one cycle late
  logic [LIST_BUFFERS-1:0] waiting;

  logic [LIST_BUFFERS-1:0] eligible;
  logic [LIST_BUFFERS-1:0] failing;
  logic [LIST_BUFFERS-1:0] oldest;
  logic                    oldest_valid;
  buffer_t                 oldest_buffer;
  logic                    oldest_valid_q;    // the choice of the cycle before, checked again
  buffer_t                 oldest_buffer_q;   // before it is offered

  always_comb begin
    for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
      waiting[b]  = (state_q[b] == BUFFER_WAITING);
      failing[b]  = waiting[b] && slot_bad_q[b];
      eligible[b] = waiting[b] && slot_ok_q[b];
    end
    oldest_valid  = 1'b0;
    oldest_buffer = '0;
    for (int b = int'(LIST_BUFFERS) - 1; b >= 0; b--) begin
      oldest[b] = eligible[b] && !(|(eligible & older_q[b]));
      if (oldest[b]) begin
        oldest_valid  = 1'b1;
        oldest_buffer = buffer_t'(b);
      end
    end
  end

  // Slot state of each buffer's frame, looked up for one buffer a cycle in turn and cleared
  // for the cycle in which a new job arrives. The lookup is two cycles deep: the first registers
  // the buffer's camera and slot as a one-hot select of the 24 flags, the second takes the AND-OR
  // of the flags of that cycle with it. A lookup whose buffer takes a new job in its first cycle
  // is dropped, since its select was made from the old job. The offer's select is loaded with
  // the offered job in the same way, so that no flag is chosen through a multiplexer tree.
  typedef logic [CAMERAS*RING_SLOTS-1:0] flags_t;

  flags_t           slot_ready_flat;
  flags_t           slot_failed_flat;
  buffer_t          look_q;             // buffer whose select is made in this cycle
  logic             look_valid_q;       // a select for look_buffer_q is in look_select_q
  buffer_t          look_buffer_q;
  flags_t           look_select_q;
  logic             look_ready;
  logic             look_failed;
  logic [LANES-1:0] offer_q;           // lane the job is offered to
  logic [LANES-1:0] offer_valid_q;     // lane_job_valid_o
  buffer_t          offer_buffer_q;
  lane_job_t        offer_job_q;       // job of offer_buffer_q
  flags_t           offer_select_q;    // flag of offer_job_q's camera and slot, one-hot
  logic             offer_committed;   // its frame committed in this cycle and the next
  logic             offer_lost;        // offered, frame no longer committed

  function automatic flags_t flag_select(camera_t camera, slot_t slot);
    flags_t select;
    select = '0;
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int s = 0; s < int'(RING_SLOTS); s++) begin
        select[c*RING_SLOTS + s] = (camera == camera_t'(c)) && (slot == slot_t'(s));
      end
    end
    return select;
  endfunction

  always_comb begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      slot_ready_flat[c*RING_SLOTS +: RING_SLOTS]  = slot_ready_i[c];
      slot_failed_flat[c*RING_SLOTS +: RING_SLOTS] = slot_failed_i[c];
    end
    look_ready      = |(slot_ready_flat & look_select_q);
    look_failed     = |(slot_failed_flat & look_select_q);
    offer_committed = |(slot_ready_flat & offer_select_q);
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      look_q        <= '0;
      look_valid_q  <= 1'b0;
      look_buffer_q <= '0;
      look_select_q <= '0;
      slot_ok_q     <= '0;
      slot_bad_q    <= '0;
    end else begin
      look_q        <= (look_q == buffer_t'(LIST_BUFFERS - 1)) ? '0 : look_q + 1'b1;
      look_valid_q  <= !(job_take && job_i.list_buffer == look_q);
      look_buffer_q <= look_q;
      look_select_q <= flag_select(job_camera_q[look_q], job_slot_q[look_q]);
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        if (job_take && job_i.list_buffer == buffer_t'(b)) begin
          slot_ok_q[b]  <= 1'b0;
          slot_bad_q[b] <= 1'b0;
        end else if (look_valid_q && look_buffer_q == buffer_t'(b)) begin
          slot_bad_q[b] <= look_failed;
          slot_ok_q[b]  <= look_ready && !look_failed;
        end else if (offer_lost && offer_buffer_q == buffer_t'(b)) begin
          slot_ok_q[b]  <= 1'b0;
        end
      end
    end
  end

  // free buffer for the parser, lowest first
  always_comb begin
    alloc_valid_o  = 1'b0;
    alloc_buffer_o = '0;
    for (int b = int'(LIST_BUFFERS) - 1; b >= 0; b--) begin
      if (state_q[b] == BUFFER_FREE) begin
        alloc_valid_o  = 1'b1;
        alloc_buffer_o = buffer_t'(b);
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Lane offers
  // ----------------------------------------------------------------------------------------------
  logic [LANES-1:0]      blocked_q;
  logic [LANES-1:0]      blocked_d;
  logic [GUARD_BITS-1:0] guard_q [LANES];
  logic [LANES-1:0]      accept;            // the lane took the offer in the cycle before
  logic [LANES-1:0]      lane_ready_q;      // lane_job_ready_i of the cycle before
  logic [LANES-1:0]      sent_q;            // valid of the cycle before, not in a lane reset
  lane_job_t [LANES-1:0] lane_job_q;        // each lane's copy of offer_job_q
  logic [LANES-1:0]      stage_empty;
  logic [LANES-1:0]      lane_aborting;
  lane_job_t             scan_job_q;        // job of scan_buffer_q
  lane_job_t             job_read;          // job memory output
  logic                  offer_load;

  // The looked-up flags may be several cycles old, so the valid of the offer is set for the next
  // cycle only while the flag of this cycle shows the frame committed through that cycle. An
  // offer whose frame is no longer committed is withdrawn, and the job is not eligible until the
  // lookup reaches it again. The ring manager changes no committed slot without lowering its
  // flag a cycle before, so a lane never takes a job on a failed slot.
  //
  // The lane's ready is registered, so a take is known one cycle late: a valid is followed by a
  // cycle without one, in which the take of the cycle before is counted, and the job is never
  // given twice. A valid in a cycle of the lane's reset is not a take.
  assign accept     = sent_q & lane_ready_q;
  assign offer_lost = (offer_q != '0) && !offer_committed;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      lane_ready_q <= '0;
      sent_q       <= '0;
    end else begin
      lane_ready_q <= lane_job_ready_i;
      sent_q       <= offer_valid_q & ~lane_reset_i & ~blocked_q;
    end
  end

  // The job leaves a register of its own for each lane, a copy of offer_job_q one cycle behind
  // it, kept apart so that each can be placed beside its lane. offer_job_q is loaded only while
  // nothing is offered, and the valid follows the offer a cycle later, so the copy always holds
  // the job offered when its valid is high.
  for (genvar l = 0; l < int'(LANES); l++) begin : g_lane_out
    (* keep *)
    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) lane_job_q[l] <= '0;
      else               lane_job_q[l] <= offer_job_q;
    end

    assign lane_job_o[l]       = lane_job_q[l];
    assign lane_job_valid_o[l] = offer_valid_q[l];
  end

  always_comb begin
    for (int l = 0; l < int'(LANES); l++) begin
      lane_aborting[l] = 1'b0;
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        if (state_q[b] == BUFFER_ABORTING && in_lane_q[b] && lane_q[b] == 1'(l)) begin
          lane_aborting[l] = 1'b1;
        end
      end
    end
  end

  // a lane reset blocks the lane until the guard time is over and none of its jobs is aborting
  always_comb begin
    for (int l = 0; l < int'(LANES); l++) begin
      blocked_d[l] = lane_reset_i[l]
                     || (blocked_q[l] && !(guard_q[l] == '0 && !lane_aborting[l]));
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Abort scan
  // ----------------------------------------------------------------------------------------------
  scan_state_e  scan_state_q;
  buffer_t      scan_buffer_q;
  logic [9:0]   scan_index_q;
  logic [4:0]   scan_word_q;
  keypoint_t    scan_keypoint_q;
  logic         release_done;
  logic         scan_pick_valid;
  buffer_t      scan_pick;
  stream_word_t scan_packet;
  logic         scan_packet_valid;
  logic         scan_packet_ready;
  lane_job_t    scan_job;
  status_e      scan_status;
  logic         scan_frame_na_q;
  logic [31:0]  scan_data;

  // buffers ready for the scan, one cycle late: a lane abort waits for the guard time and for
  // the lane's committed packets to leave, so that its LIST_DONE comes after them
  logic [LIST_BUFFERS-1:0] scan_ready_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      scan_ready_q <= '0;
    end else begin
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        scan_ready_q[b] <= (state_q[b] == BUFFER_ABORTING)
                           && (!in_lane_q[b] || (guard_q[lane_q[b]] == '0
                                                 && stage_empty[lane_q[b]]));
      end
    end
  end

  always_comb begin
    scan_pick_valid = 1'b0;
    scan_pick       = '0;
    for (int b = int'(LIST_BUFFERS) - 1; b >= 0; b--) begin
      if (scan_ready_q[b] && state_q[b] == BUFFER_ABORTING) begin
        scan_pick_valid = 1'b1;
        scan_pick       = buffer_t'(b);
      end
    end
  end

  assign scan_job    = scan_job_q;
  always_comb begin
    if (scan_frame_na_q) scan_status = STATUS_FRAME_NA;
    else                 scan_status = STATUS_ABORTED;
  end

  always_comb begin
    unique case (scan_word_q)
      5'd0:    scan_data = record_header();
      5'd1:    scan_data = record_word(2'd0, scan_job.frame, scan_job.camera, scan_status,
                                       scan_keypoint_q.id, scan_keypoint_q.scale,
                                       {2'd0, scan_keypoint_q.x}, {3'd0, scan_keypoint_q.y},
                                       {6'd0, scan_index_q});
      5'd2:    scan_data = record_word(2'd1, scan_job.frame, scan_job.camera, scan_status,
                                       scan_keypoint_q.id, scan_keypoint_q.scale,
                                       {2'd0, scan_keypoint_q.x}, {3'd0, scan_keypoint_q.y},
                                       {6'd0, scan_index_q});
      5'd3:    scan_data = record_word(2'd2, scan_job.frame, scan_job.camera, scan_status,
                                       scan_keypoint_q.id, scan_keypoint_q.scale,
                                       {2'd0, scan_keypoint_q.x}, {3'd0, scan_keypoint_q.y},
                                       {6'd0, scan_index_q});
      5'd4:    scan_data = record_word(2'd3, scan_job.frame, scan_job.camera, scan_status,
                                       scan_keypoint_q.id, scan_keypoint_q.scale,
                                       {2'd0, scan_keypoint_q.x}, {3'd0, scan_keypoint_q.y},
                                       {6'd0, scan_index_q});
      default: scan_data = 32'd0;
    endcase
  end

  always_comb begin
    scan_packet       = {(scan_word_q == 5'(RECORD_WORDS)), scan_data};
    scan_packet_valid = (scan_state_q == SCAN_RECORD);
    if (scan_state_q == SCAN_DONE) begin
      scan_packet       = scan_word_q[0]
                          ? {1'b1, 16'd0, scan_job.frame}
                          : {1'b0, list_done_header(scan_job.camera, scan_job.entries)};
      scan_packet_valid = 1'b1;
    end
  end

  assign scan_buffer_o       = scan_buffer_q;
  assign scan_index_o        = scan_index_q;
  assign scan_read_o         = (scan_state_q == SCAN_READ);
  assign job_release_valid_o = (scan_state_q == SCAN_RELEASE);
  assign job_release_o       = scan_job;
  assign release_done        = job_release_valid_o && job_release_ready_i;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      scan_state_q    <= SCAN_IDLE;
      scan_buffer_q   <= '0;
      scan_index_q    <= '0;
      scan_word_q     <= '0;
      scan_keypoint_q <= '0;
      scan_job_q      <= '0;
      scan_frame_na_q <= 1'b0;
    end else begin
      unique case (scan_state_q)
        SCAN_IDLE: begin
          if (scan_pick_valid) begin
            scan_buffer_q <= scan_pick;
            scan_index_q  <= '0;
            scan_state_q  <= SCAN_START;
          end
        end
        SCAN_START: begin
          scan_job_q      <= job_read;
          scan_frame_na_q <= frame_na_q[scan_buffer_q];
          if (finished_q[scan_buffer_q]) scan_state_q <= SCAN_RELEASE;
          else                           scan_state_q <= SCAN_READ;
        end
        SCAN_READ: begin
          scan_word_q  <= '0;
          if (scan_index_q >= scan_job.count) scan_state_q <= SCAN_DONE;
          else if (scan_ready_i)              scan_state_q <= SCAN_WAIT;
        end
        SCAN_WAIT: scan_state_q <= SCAN_CHECK;
        SCAN_CHECK: begin
          scan_keypoint_q <= scan_entry_i.keypoint;
          if (scan_entry_i.check == 3'd0 && !scan_mark_i) begin
            scan_state_q <= SCAN_RECORD;
          end else begin
            scan_index_q <= scan_index_q + 1'b1;
            scan_state_q <= SCAN_READ;
          end
        end
        SCAN_RECORD: begin
          if (scan_packet_ready) begin
            scan_word_q <= scan_word_q + 1'b1;
            if (scan_packet.last) begin
              scan_index_q <= scan_index_q + 1'b1;
              scan_state_q <= SCAN_READ;
            end
          end
        end
        SCAN_DONE: begin
          if (scan_packet_ready) begin
            scan_word_q <= scan_word_q + 1'b1;
            if (scan_packet.last) scan_state_q <= SCAN_RELEASE;
          end
        end
        SCAN_RELEASE: if (job_release_ready_i) scan_state_q <= SCAN_IDLE;
        default:      scan_state_q <= SCAN_IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Job memory: the jobs and their list end times in distributed RAM. The job is read into the
  // offer register, or into the scan register in SCAN_START, which goes first. The read
  // address comes straight from registers.
  // ----------------------------------------------------------------------------------------------
  lane_job_t  job_memory_q [8];
  timestamp_t end_memory_q [8];
  buffer_t    job_read_buffer;

  // the parser's end time, for a list that never reaches a lane, goes to an entry of its own
  always_ff @(posedge clk_core_i) begin
    if (job_take) job_memory_q[job_i.list_buffer] <= job_i;
    if (job_take || parser_done_i) begin
      end_memory_q[parser_done_i ? buffer_t'(PARSER_END) : job_i.list_buffer] <= job_end_i;
    end
  end

  assign offer_load      = (scan_state_q != SCAN_START) && (offer_q == '0) && oldest_valid_q
                           && eligible[oldest_buffer_q];
  assign job_read_buffer = (scan_state_q == SCAN_START) ? scan_buffer_q : oldest_buffer_q;
  assign job_read        = job_memory_q[job_read_buffer];

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      offer_job_q    <= '0;
      offer_select_q <= flag_select('0, '0);
    end else if (offer_load) begin
      offer_job_q    <= job_read;
      offer_select_q <= flag_select(job_read.camera, job_read.slot);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Lane packets as they complete in the staging FIFOs
  // ----------------------------------------------------------------------------------------------
  logic [LIST_BUFFERS-1:0] list_done_now;
  logic [LIST_BUFFERS-1:0] job_match [LANES];
  logic [LANES-1:0]        done_take;

  for (genvar l = 0; l < int'(LANES); l++) begin : g_track
    logic [4:0]   position_q;
    logic         record_q;
    frame_t       frame_q;
    camera_t      camera_q;
    kp_index_t    index_q;
    logic         mark_q;
    buffer_t      mark_buffer_q;
    kp_index_t    mark_index_q;
    logic         done_q;
    stream_word_t word;
    logic         take;
    buffer_t      record_buffer;
    frame_t       frame_d;
    camera_t      camera_d;
    frame_t       word_frame;
    camera_t      word_camera;
    logic         load_frame;
    logic         load_camera;
    logic [LIST_BUFFERS-1:0] frame_equal_q;    // job_frame_q[b] == frame_q, retimed
    logic [LIST_BUFFERS-1:0] camera_equal_q;   // job_camera_q[b] == camera_q, retimed

    assign word = lane_packet_i[l];
    assign take = lane_packet_valid_i[l] && lane_packet_ready_o[l] && !blocked_q[l];

    // Next camera and frame of the packet. The comparisons with the buffer table are made on
    // the next values of both sides, so that the match starts from registers; every pair is
    // compared and the late take and job selects pick the result.
    assign word_frame  = record_q ? word.data[31:16] : word.data[15:0];
    assign word_camera = (position_q == 5'd0) ? word.data[17:16] : word.data[1:0];
    assign load_frame  = take && (position_q == 5'd1);
    assign load_camera = take && ((position_q == 5'd0) || (position_q == 5'd2 && record_q));
    assign frame_d     = load_frame ? word_frame : frame_q;
    assign camera_d    = load_camera ? word_camera : camera_q;

    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) begin
        frame_equal_q  <= '1;
        camera_equal_q <= '1;
      end else begin
        for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
          if (job_take && job_i.list_buffer == buffer_t'(b)) begin
            frame_equal_q[b]  <= load_frame ? (job_i.frame == word_frame)
                                            : (job_i.frame == frame_q);
            camera_equal_q[b] <= load_camera ? (job_i.camera == word_camera)
                                             : (job_i.camera == camera_q);
          end else begin
            frame_equal_q[b]  <= load_frame ? (job_frame_q[b] == word_frame)
                                            : (job_frame_q[b] == frame_q);
            camera_equal_q[b] <= load_camera ? (job_camera_q[b] == word_camera)
                                             : (job_camera_q[b] == camera_q);
          end
        end
      end
    end

    // The lane's job of the packet: camera and frame tell its two jobs apart. A RECORD is
    // matched at its last word, a LIST_DONE in the cycle after its last word, both on the
    // registered camera and frame. A job that a lane reset turned to aborting in that cycle
    // still matches, since the lane's words are no longer taken after it.
    always_comb begin
      record_buffer = '0;
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        job_match[l][b] = ((state_q[b] == BUFFER_RUNNING)
                           || (state_q[b] == BUFFER_ABORTING && in_lane_q[b]))
                          && (lane_q[b] == 1'(l))
                          && camera_equal_q[b] && frame_equal_q[b];
        if (job_match[l][b]) record_buffer = buffer_t'(b);
      end
    end

    assign done_take[l] = done_q;

    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) begin
        position_q    <= '0;
        record_q      <= 1'b0;
        done_q        <= 1'b0;
        frame_q       <= '0;
        camera_q      <= '0;
        index_q       <= '0;
        mark_q        <= 1'b0;
        mark_buffer_q <= '0;
        mark_index_q  <= '0;
      end else begin
        // header, frame, camera and list index of RECORD and LIST_DONE packets
        camera_q <= camera_d;
        frame_q  <= frame_d;
        if (take) begin
          if (word.last)                  position_q <= '0;
          else if (position_q != 5'd31)   position_q <= position_q + 1'b1;
          if (position_q == 5'd0) record_q <= (word.data[31:24] == PACKET_RECORD);
          if (position_q == 5'd4 && record_q) index_q  <= word.data[25:16];
        end
        if (lane_reset_i[l]) position_q <= '0;
        done_q <= take && word.last && !record_q && (position_q == 5'd1);

        // a record is marked once its last word is in
        mark_q        <= take && word.last && record_q && (|job_match[l]);
        mark_buffer_q <= record_buffer;
        mark_index_q  <= index_q;
      end
    end

    assign mark_valid_o[l]  = mark_q;
    assign mark_buffer_o[l] = mark_buffer_q;
    assign mark_index_o[l]  = mark_index_q;
  end

  always_comb begin
    list_done_now = '0;
    for (int l = 0; l < int'(LANES); l++) begin
      if (done_take[l]) list_done_now = list_done_now | job_match[l];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Buffer table updates
  // ----------------------------------------------------------------------------------------------
  logic [LANES-1:0] done_hit [LIST_BUFFERS];

  always_comb begin
    for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
      for (int l = 0; l < int'(LANES); l++) begin
        done_hit[b][l] = d_done_valid_i[l] && (d_done_job_i[l].list_buffer == buffer_t'(b))
                         && (state_q[b] == BUFFER_RUNNING) && (lane_q[b] == 1'(l));
      end
    end
  end

  logic alive_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        state_q[b]      <= BUFFER_FREE;
        job_camera_q[b] <= '0;
        job_slot_q[b]   <= '0;
        lane_q[b]     <= 1'b0;
        in_lane_q[b]  <= 1'b0;
        frame_na_q[b] <= 1'b0;
        finished_q[b] <= 1'b0;
        job_frame_q[b] <= '0;
        older_q[b]    <= '0;
      end
      alive_q         <= 1'b0;
      oldest_valid_q  <= 1'b0;
      oldest_buffer_q <= '0;
      offer_q         <= '0;
      offer_valid_q   <= '0;
      list_done_seen_q <= '0;
      offer_buffer_q  <= '0;
      blocked_q       <= '0;
      for (int l = 0; l < int'(LANES); l++) guard_q[l] <= '0;
    end else begin
      alive_q         <= 1'b1;
      oldest_valid_q  <= oldest_valid;
      oldest_buffer_q <= oldest_buffer;

      // allocation and filled lists
      if (alloc_take_i) state_q[alloc_buffer_o] <= BUFFER_FILLING;
      if (job_take) begin
        state_q[job_i.list_buffer]      <= BUFFER_WAITING;
        job_camera_q[job_i.list_buffer] <= job_i.camera;
        job_frame_q[job_i.list_buffer]  <= job_i.frame;
        job_slot_q[job_i.list_buffer]   <= job_i.slot;
        older_q[job_i.list_buffer]      <= waiting;
        for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
          older_q[b][job_i.list_buffer] <= 1'b0;
        end
      end

      // waiting jobs whose frame failed; an offer whose take is not yet known is waited for
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        if (failing[b] && !((|accept || |offer_valid_q) && offer_buffer_q == buffer_t'(b))) begin
          state_q[b]    <= BUFFER_ABORTING;
          in_lane_q[b]  <= 1'b0;
          frame_na_q[b] <= 1'b1;
          finished_q[b] <= 1'b0;
        end
      end

      // offer the oldest eligible job to the first ready lane; the valid follows the offer a cycle
      // later, every other cycle, and only while the slot flag shows the frame committed
      offer_valid_q <= offer_q & ~lane_reset_i & ~blocked_q & ~offer_valid_q
                       & {LANES{offer_committed && !(|accept) && !failing[offer_buffer_q]}};
      if (|accept) begin
        state_q[offer_buffer_q] <= BUFFER_RUNNING;
        lane_q[offer_buffer_q]  <= accept[1];
        offer_q                 <= '0;
      end else if (offer_lost || (offer_q != '0 && failing[offer_buffer_q])) begin
        offer_q <= '0;
      end else if (offer_load) begin
        offer_buffer_q <= oldest_buffer_q;
        if (lane_ready_q[0] && !blocked_q[0] && !lane_reset_i[0]) begin
          offer_q <= 2'b01;
        end else if (lane_ready_q[1] && !blocked_q[1] && !lane_reset_i[1]) begin
          offer_q <= 2'b10;
        end
      end

      // LIST_DONE of a running job committed
      list_done_seen_q <= list_done_seen_q | list_done_now;
      if (job_take) list_done_seen_q[job_i.list_buffer] <= 1'b0;

      // lane completion
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        if (|done_hit[b]) state_q[b] <= BUFFER_FREE;
      end

      // lane reset: abort its running jobs, hold it until the abort scan is through
      for (int l = 0; l < int'(LANES); l++) begin
        if (lane_reset_i[l]) begin
          guard_q[l]   <= GUARD_BITS'(ABORT_GUARD);
          offer_q[l]   <= 1'b0;
          for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
            if (state_q[b] == BUFFER_RUNNING && lane_q[b] == 1'(l) && !(|done_hit[b])) begin
              state_q[b]    <= BUFFER_ABORTING;
              in_lane_q[b]  <= 1'b1;
              frame_na_q[b] <= 1'b0;
              finished_q[b] <= list_done_seen_q[b] || list_done_now[b];
            end
          end
          // a job taken in the cycle before the reset is lost in the lane before it can answer
          if (accept[l]) begin
            state_q[offer_buffer_q]    <= BUFFER_ABORTING;
            in_lane_q[offer_buffer_q]  <= 1'b1;
            frame_na_q[offer_buffer_q] <= 1'b0;
            finished_q[offer_buffer_q] <= 1'b0;
          end
        end else begin
          if (guard_q[l] != '0) guard_q[l] <= guard_q[l] - 1'b1;
        end
      end

      blocked_q <= blocked_d;

      // a LIST_DONE taken in the cycle of the lane reset is matched in the next
      for (int b = 0; b < int'(LIST_BUFFERS); b++) begin
        if (state_q[b] == BUFFER_ABORTING && list_done_now[b]) finished_q[b] <= 1'b1;
      end

      // end of an abort scan
      if (release_done) state_q[scan_buffer_q] <= BUFFER_FREE;
    end
  end

  assign lane_blocked_o = blocked_q;

  // ----------------------------------------------------------------------------------------------
  // Lane packet staging and outbound merge
  // ----------------------------------------------------------------------------------------------
  stream_word_t [MERGE_SOURCES-1:0] merge_word;
  logic [MERGE_SOURCES-1:0]         merge_valid;
  logic [MERGE_SOURCES-1:0]         merge_ready;

  for (genvar l = 0; l < int'(LANES); l++) begin : g_stage
    host_packet_fifo #(
      .DEPTH_LOG2       (STAGE_LOG2),
      .READY_REGISTERED (1'b1)
    ) u_stage (
      .clk_i          (clk_core_i),
      .rst_n_i        (rst_core_n_i),
      .flush_i        (lane_reset_i[l]),
      .discard_i      (blocked_q[l]),
      .discard_next_i (blocked_d[l]),
      .word_i         (lane_packet_i[l]),
      .word_valid_i   (lane_packet_valid_i[l]),
      .word_ready_o   (lane_packet_ready_o[l]),
      .word_o         (merge_word[l]),
      .word_valid_o   (merge_valid[l]),
      .word_ready_i   (merge_ready[l]),
      .empty_o        (stage_empty[l])
    );
  end

  assign merge_word[LANES]      = scan_packet;
  assign merge_valid[LANES]     = scan_packet_valid;
  assign scan_packet_ready      = merge_ready[LANES];
  assign merge_word[LANES+1]    = parser_packet_i;
  assign merge_valid[LANES+1]   = parser_valid_i;
  assign parser_ready_o         = merge_ready[LANES+1];
  assign merge_word[LANES+2]    = reply_i;
  assign merge_valid[LANES+2]   = reply_valid_i;
  assign reply_ready_o          = merge_ready[LANES+2];
  assign merge_word[LANES+3]    = event_i;
  assign merge_valid[LANES+3]   = event_valid_i;
  assign event_ready_o          = merge_ready[LANES+3];

  host_packet_merge #(
    .SOURCES (MERGE_SOURCES)
  ) u_merge (
    .clk_core_i   (clk_core_i),
    .rst_core_n_i (rst_core_n_i),
    .link_up_i    (link_up_i),
    .word_i       (merge_word),
    .word_valid_i (merge_valid),
    .word_ready_o (merge_ready),
    .word_o       (out_o),
    .word_valid_o (out_valid_o),
    .word_ready_i (out_ready_i),
    .record_o     (record_o)
  );

  // ----------------------------------------------------------------------------------------------
  // List latency, one report a cycle. Each report keeps the time of its event and the entry of
  // its list end in the end memory, and one subtractor takes the difference in the cycle after
  // the report is served, the parser's first. A buffer takes no new job while a report is pending
  // (job_ready_o), so its end time stays in place until then, and the parser ends its next
  // list at least four cycles after its last.
  // ----------------------------------------------------------------------------------------------
  logic [LATENCY_SOURCES-1:0] latency_fire;
  timestamp_t                 fire_time_q [LATENCY_SOURCES];
  buffer_t                    fire_buffer_q [LATENCY_SOURCES];
  buffer_t                    fire_buffer [LATENCY_SOURCES];
  logic                       latency_serve_valid;
  timestamp_t                 serve_time;
  buffer_t                    serve_buffer;
  logic [LATENCY_SOURCES-1:0] serve_one;
  logic                       latency_valid_q;
  timestamp_t                 latency_q;
  logic                       serve_valid_q;     // the report served, one cycle before its
  timestamp_t                 serve_time_q;      // subtraction
  timestamp_t                 serve_end_q;

  always_comb begin
    latency_fire[0] = parser_done_i;
    fire_buffer[0]  = buffer_t'(PARSER_END);
    for (int l = 0; l < int'(LANES); l++) begin
      latency_fire[1+l] = d_done_valid_i[l];
      fire_buffer[1+l]  = d_done_job_i[l].list_buffer;
    end
    latency_fire[LANES+1] = release_done;
    fire_buffer[LANES+1]  = scan_buffer_q;

    // lowest pending source first
    serve_one = latency_pending_q & ~(latency_pending_q - 1'b1);
    latency_serve_valid = |latency_pending_q;
    serve_time   = '0;
    serve_buffer = '0;
    for (int s = 0; s < int'(LATENCY_SOURCES); s++) begin
      serve_time   = serve_time | (fire_time_q[s] & {$bits(timestamp_t){serve_one[s]}});
      serve_buffer = serve_buffer | (fire_buffer_q[s] & {$bits(buffer_t){serve_one[s]}});
    end
  end

  assign job_ready_o = alive_q && (latency_pending_q[LATENCY_SOURCES-1:1] == '0);
  assign job_take    = job_valid_i && job_ready_o;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      latency_pending_q <= '0;
      serve_valid_q     <= 1'b0;
      latency_valid_q   <= 1'b0;
    end else begin
      serve_valid_q     <= latency_serve_valid;
      latency_valid_q   <= serve_valid_q;
      latency_pending_q <= (latency_pending_q & ~serve_one) | latency_fire;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (latency_serve_valid) begin
      serve_time_q <= serve_time;
      serve_end_q  <= end_memory_q[serve_buffer];
    end
    if (serve_valid_q) latency_q <= serve_time_q - serve_end_q;
    for (int s = 0; s < int'(LATENCY_SOURCES); s++) begin
      if (latency_fire[s]) begin
        fire_time_q[s]   <= time_i;
        fire_buffer_q[s] <= fire_buffer[s];
      end
    end
  end

  assign latency_valid_o = latency_valid_q;
  assign latency_o       = latency_q;

endmodule
