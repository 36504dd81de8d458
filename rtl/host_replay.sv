// ------------------------------------------------------------------------------------------------
// host_replay.sv : replay requests, their memory hand-off and FRAME_NA answers
// ------------------------------------------------------------------------------------------------
// Specification, section Host link, subsection Replay and events. Every replay that the ring
// manager accepts is kept in a two-entry table, oldest first, until the memory system reports
// its end, and a request is checked only while fewer than two are kept. While the SDRAM is not
// ready every kept replay is cancelled and answered by EVENT FRAME_NA, and cancel_o drops the
// request waiting on its way to the memory, so that no replay accepted before an SDRAM reset
// reads its slot after the initialization.

module host_replay
  import surf_pkg::*;
  import host_pkg::*;
(
  input  logic    clk_core_i,
  input  logic    rst_core_n_i,

  input  logic    request_valid_i,
  output logic    request_ready_o,
  input  camera_t request_camera_i,
  input  frame_t  request_frame_i,

  output logic    query_valid_o,
  input  logic    query_ready_i,
  output camera_t query_camera_o,
  output frame_t  query_frame_o,
  input  logic    answer_valid_i,
  input  logic    answer_accepted_i,
  input  slot_t   answer_slot_i,

  output logic    replay_valid_o,
  input  logic    replay_ready_i,
  output camera_t replay_camera_o,
  output slot_t   replay_slot_o,
  output frame_t  replay_frame_o,
  output logic    cancel_o,

  input  logic    sdram_ready_i,
  input  logic    replay_done_i,

  input  logic    refused_ready_i,
  output logic    refused_o,
  output camera_t refused_camera_o,
  output frame_t  refused_frame_o
);

  localparam int unsigned KEPT = 2;

  typedef enum logic [2:0] {
    REPLAY_IDLE,
    REPLAY_QUERY,
    REPLAY_ANSWER,
    REPLAY_START,
    REPLAY_REFUSE
  } replay_state_e;

  replay_state_e state_q;
  camera_t       camera_q;
  frame_t        frame_q;
  slot_t         slot_q;
  logic          answered;

  // replays handed on, oldest first
  logic    [KEPT-1:0] kept_q;
  logic    [KEPT-1:0] cancelled_q;
  camera_t [KEPT-1:0] kept_camera_q;
  frame_t  [KEPT-1:0] kept_frame_q;

  logic               refused_q;
  camera_t            refused_camera_q;
  frame_t             refused_frame_q;

  logic               event_free;
  logic               emit;
  logic               refuse;
  logic               hand_on;
  logic               room;
  logic               done_hit;
  logic               done_index;
  logic    [KEPT-1:0] keep;
  logic    [KEPT-1:0] kept_d;
  logic    [KEPT-1:0] cancelled_d;
  camera_t [KEPT-1:0] kept_camera_d;
  frame_t  [KEPT-1:0] kept_frame_d;

  // A request is taken only while the table has room, so it is checked only when fewer than
  // two replays are kept: the ring manager keeps at most two replay readers and refuses a
  // third. A further request waits unchecked in front of this unit. The ring manager sees a
  // replay end one cycle before this unit (replay_done_i is registered on the way in) and
  // decides waiting replay ends ahead of replay queries, so the ended replay's reader is gone
  // before the query that the end lets through is decided.
  assign room            = !kept_q[KEPT-1];
  assign request_ready_o = (state_q == REPLAY_IDLE) && room;
  assign query_valid_o   = (state_q == REPLAY_QUERY);

  // the answer may come in the cycle the query is taken
  assign answered = answer_valid_i && ((state_q == REPLAY_ANSWER)
                                       || (state_q == REPLAY_QUERY && query_ready_i));

  // A request is handed on only while the SDRAM is ready; the table has room for it, since
  // nothing else enters the table while it is checked
  assign replay_valid_o = (state_q == REPLAY_START) && sdram_ready_i;
  assign hand_on        = replay_valid_o && replay_ready_i;
  assign cancel_o       = !sdram_ready_i;

  // One FRAME_NA at a time: the event unit keeps one pending refusal, and a refusal given in
  // this cycle is not yet pending there. Cancelled replays go first.
  assign event_free = refused_ready_i && !refused_q;
  assign emit       = event_free && kept_q[0] && cancelled_q[0];
  assign refuse     = event_free && !emit && (state_q == REPLAY_REFUSE);

  // a replay end belongs to the oldest replay not cancelled
  assign done_index = !(kept_q[0] && !cancelled_q[0]);
  assign done_hit   = replay_done_i && kept_q[done_index] && !cancelled_q[done_index];

  always_comb begin
    keep = kept_q;
    if (emit)     keep[0]          = 1'b0;
    if (done_hit) keep[done_index] = 1'b0;

    kept_d        = '0;
    cancelled_d   = '0;
    kept_camera_d = kept_camera_q;
    kept_frame_d  = kept_frame_q;
    if (keep[0]) begin
      kept_d[0]      = 1'b1;
      cancelled_d[0] = cancelled_q[0];
      kept_d[1]      = keep[1];
      cancelled_d[1] = cancelled_q[1];
    end else if (keep[1]) begin
      kept_d[0]        = 1'b1;
      cancelled_d[0]   = cancelled_q[1];
      kept_camera_d[0] = kept_camera_q[1];
      kept_frame_d[0]  = kept_frame_q[1];
    end

    if (hand_on) begin
      if (kept_d[0]) begin
        kept_d[1]        = 1'b1;
        kept_camera_d[1] = camera_q;
        kept_frame_d[1]  = frame_q;
      end else begin
        kept_d[0]        = 1'b1;
        kept_camera_d[0] = camera_q;
        kept_frame_d[0]  = frame_q;
      end
    end

    if (!sdram_ready_i) cancelled_d = kept_d;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q          <= REPLAY_IDLE;
      camera_q         <= '0;
      frame_q          <= '0;
      slot_q           <= '0;
      kept_q           <= '0;
      cancelled_q      <= '0;
      kept_camera_q    <= '0;
      kept_frame_q     <= '0;
      refused_q        <= 1'b0;
      refused_camera_q <= '0;
      refused_frame_q  <= '0;
    end else begin
      kept_q        <= kept_d;
      cancelled_q   <= cancelled_d;
      kept_camera_q <= kept_camera_d;
      kept_frame_q  <= kept_frame_d;

      refused_q <= emit || refuse;
      if (emit) begin
        refused_camera_q <= kept_camera_q[0];
        refused_frame_q  <= kept_frame_q[0];
      end else begin
        refused_camera_q <= camera_q;
        refused_frame_q  <= frame_q;
      end

      unique case (state_q)
        REPLAY_IDLE: begin
          if (request_valid_i && request_ready_o) begin
            camera_q <= request_camera_i;
            frame_q  <= request_frame_i;
            state_q  <= REPLAY_QUERY;
          end
        end
        // An acceptance seen while the SDRAM is not ready is answered as a refusal: the ring
        // manager drops its reader in the same cycles
        REPLAY_QUERY, REPLAY_ANSWER: begin
          if (state_q == REPLAY_QUERY && query_ready_i) state_q <= REPLAY_ANSWER;
          if (answered) begin
            slot_q <= answer_slot_i;
            if (answer_accepted_i && sdram_ready_i) state_q <= REPLAY_START;
            else                                    state_q <= REPLAY_REFUSE;
          end
        end
        REPLAY_START: begin
          if (!sdram_ready_i) state_q <= REPLAY_REFUSE;
          else if (hand_on)   state_q <= REPLAY_IDLE;
        end
        REPLAY_REFUSE: if (refuse) state_q <= REPLAY_IDLE;
        default:       state_q <= REPLAY_IDLE;
      endcase
    end
  end

  assign query_camera_o   = camera_q;
  assign query_frame_o    = frame_q;
  assign replay_camera_o  = camera_q;
  assign replay_slot_o    = slot_q;
  assign replay_frame_o   = frame_q;
  assign refused_o        = refused_q;
  assign refused_camera_o = refused_camera_q;
  assign refused_frame_o  = refused_frame_q;

endmodule
