// ------------------------------------------------------------------------------------------------
// host_event.sv : event pulses to EVENT packets, in time order
// ------------------------------------------------------------------------------------------------

// Specification, section Host link, subsection Replay and events. Each source holds one event
// until it moves into the event queue. The sources that fire in one cycle are written as one
// vector into the order memory, so the vectors leave in time order and the sources of one vector
// in source order. The event queue (EVENT_QUEUE_DEPTH) takes one event a cycle and carries the
// outbound stalls. A replay answer is taken only while fewer than EVENT_ANSWER_LIMIT events are
// queued, which keeps the rest of the queue for the engine's own events.
module host_event
  import surf_pkg::*;
  import host_pkg::*;
(
  input  logic         clk_core_i,
  input  logic         rst_core_n_i,

  input  frame_t       frame_number_i,
  input  logic [3:0]   camera_dropped_i,
  input  logic [3:0]   camera_rejoined_i,
  input  logic [3:0]   frame_aborted_i,
  input  frame_t [3:0] frame_aborted_frame_i,
  input  logic [3:0]   frame_dropped_i,
  input  frame_t [3:0] frame_dropped_frame_i,
  input  logic         sdram_reset_i,
  input  logic         replay_refused_i,
  input  camera_t      replay_refused_camera_i,
  input  frame_t       replay_refused_frame_i,
  output logic         replay_refused_ready_o,
  input  logic         replay_busy_i,
  input  camera_t      replay_busy_camera_i,
  input  frame_t       replay_busy_frame_i,
  output logic         replay_busy_ready_o,

  output stream_word_t packet_o,
  output logic         packet_valid_o,
  input  logic         packet_ready_i,
  output logic         lost_o
);

  // Source s: 0..3 camera dropped, 4..7 rejoined, 8..11 frame aborted, 12..15 frame dropped,
  // 16 SDRAM reset, 17 replay refused, 18 replay busy
  localparam int unsigned SOURCES     = EVENT_SOURCES;
  localparam int unsigned ORDER_LOG2  = $clog2(EVENT_ORDER_DEPTH);
  localparam int unsigned QUEUE_LOG2  = $clog2(EVENT_QUEUE_DEPTH);
  localparam int unsigned SOURCE_BITS = $clog2(SOURCES);

  typedef struct packed {
    logic [2:0] code;
    camera_t    camera;
    frame_t     frame;
  } queued_event_t;

  // ----------------------------------------------------------------------------------------------
  // Sources
  // ----------------------------------------------------------------------------------------------
  logic [SOURCES-1:0] fire;
  frame_t             fire_frame [SOURCES];
  logic [SOURCES-1:0] pending_q;
  frame_t             frame_q [SOURCES];
  camera_t            refused_camera_q;
  camera_t            busy_camera_q;
  logic [SOURCES-1:0] taken;
  logic [SOURCES-1:0] arrived;
  logic               lost_q;
  logic               answer_room_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fire[c]            = camera_dropped_i[c];
      fire[4 + c]        = camera_rejoined_i[c];
      fire[8 + c]        = frame_aborted_i[c];
      fire[12 + c]       = frame_dropped_i[c];
      fire_frame[c]      = frame_number_i;
      fire_frame[4 + c]  = frame_number_i;
      fire_frame[8 + c]  = frame_aborted_frame_i[c];
      fire_frame[12 + c] = frame_dropped_frame_i[c];
    end
    fire[16]       = sdram_reset_i;
    fire[17]       = replay_refused_i;
    fire[18]       = replay_busy_i && replay_busy_ready_o;
    fire_frame[16] = frame_number_i;
    fire_frame[17] = replay_refused_frame_i;
    fire_frame[18] = replay_busy_frame_i;
  end

  // A source that fires in the cycle its event moves into the queue holds the new one
  assign arrived = fire & (~pending_q | taken);

  // ----------------------------------------------------------------------------------------------
  // Order memory: one vector of arrived sources per cycle with an arrival. Every source of a
  // stored vector or of the head is pending and not yet picked, and each source is pending once,
  // so at most SOURCES vectors are held and the memory never fills.
  // ----------------------------------------------------------------------------------------------
  logic [SOURCES-1:0]  order_memory_q [EVENT_ORDER_DEPTH];
  logic [ORDER_LOG2:0] order_write_q;
  logic [ORDER_LOG2:0] order_read_q;
  logic                order_empty;
  logic [SOURCES-1:0]  head_q;
  logic                head_valid_q;
  logic [SOURCES-1:0]  swept_q;
  logic [SOURCES-1:0]  remaining;
  logic                room;
  logic [SOURCES-1:0]  pick;
  logic [SOURCE_BITS-1:0] pick_source;
  logic                head_free;
  logic [SOURCES-1:0]  pick_q;
  logic                pick_valid_q;
  logic [SOURCE_BITS-1:0] source_q;

  always_ff @(posedge clk_core_i) begin
    if (|arrived) order_memory_q[order_write_q[ORDER_LOG2-1:0]] <= arrived;
  end

  assign order_empty = (order_write_q == order_read_q);

  // queue entries written or picked, so the room is a compare of a register
  logic [QUEUE_LOG2:0] queue_count_q;
  logic [QUEUE_LOG2:0] queue_count_d;
  logic                pick_any;
  logic                sending_q;
  logic                second_q;

  // pick: the lowest source of the head vector not yet taken; the head is free once its last
  // source is picked
  assign room      = queue_count_q < (QUEUE_LOG2 + 1)'(EVENT_QUEUE_DEPTH);
  assign remaining = head_q & ~swept_q;
  assign pick_any  = head_valid_q && room && (remaining != '0);
  assign pick      = pick_any ? (remaining & (~remaining + 1'b1)) : '0;
  assign head_free = !head_valid_q || (pick_any && (remaining & (remaining - 1'b1)) == '0);

  always_comb begin
    pick_source = '0;
    for (int s = 0; s < int'(SOURCES); s++) begin
      if (pick[s]) pick_source = pick_source | SOURCE_BITS'(s);
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      order_write_q <= '0;
      order_read_q  <= '0;
      head_q        <= '0;
      head_valid_q  <= 1'b0;
      swept_q       <= '0;
      pick_q        <= '0;
      pick_valid_q  <= 1'b0;
      source_q      <= '0;
    end else begin
      if (|arrived) order_write_q <= order_write_q + 1'b1;

      if (head_free) begin
        swept_q      <= '0;
        head_valid_q <= !order_empty;
        if (!order_empty) begin
          head_q       <= order_memory_q[order_read_q[ORDER_LOG2-1:0]];
          order_read_q <= order_read_q + 1'b1;
        end
      end else begin
        swept_q <= swept_q | pick;
      end

      pick_q       <= pick;
      pick_valid_q <= pick_any;
      source_q     <= pick_source;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Sources into the queue, one cycle after their pick
  // ----------------------------------------------------------------------------------------------
  assign taken = pick_q;

  frame_t     take_frame;
  logic [2:0] take_code;
  camera_t    take_camera;

  // frame of the source taken, an AND-OR on the one-hot pick
  always_comb begin
    take_frame = '0;
    for (int s = 0; s < int'(SOURCES); s++) begin
      take_frame = take_frame | (frame_q[s] & {$bits(frame_t){pick_q[s]}});
    end
  end

  // event code and camera of the source taken
  always_comb begin
    take_camera = source_q[1:0];
    unique case (source_q[4:2])
      3'd0:    take_code = 3'(EVENT_CAMERA_DROPPED);
      3'd1:    take_code = 3'(EVENT_CAMERA_REJOINED);
      3'd2:    take_code = 3'(EVENT_FRAME_ABORTED);
      3'd3:    take_code = 3'(EVENT_FRAME_DROPPED);
      default: begin
        if (source_q[1])      take_code = 3'(EVENT_REPLAY_BUSY);
        else if (source_q[0]) take_code = 3'(EVENT_FRAME_NA);
        else                  take_code = 3'(EVENT_SDRAM_RESET);
      end
    endcase
    if (source_q == 5'd16) take_camera = '0;
    if (source_q == 5'd17) take_camera = refused_camera_q;
    if (source_q == 5'd18) take_camera = busy_camera_q;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      pending_q        <= '0;
      refused_camera_q <= '0;
      busy_camera_q    <= '0;
      lost_q           <= 1'b0;
      for (int s = 0; s < int'(SOURCES); s++) frame_q[s] <= '0;
    end else begin
      // a second event of a source before the first has moved on is lost: the pending one
      // keeps its frame word
      if (|(fire & pending_q & ~taken)) lost_q <= 1'b1;
      pending_q <= (pending_q & ~taken) | arrived;
      for (int s = 0; s < int'(SOURCES); s++) begin
        if (arrived[s]) frame_q[s] <= fire_frame[s];
      end
      if (arrived[17]) refused_camera_q <= replay_refused_camera_i;
      if (arrived[18]) busy_camera_q    <= replay_busy_camera_i;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Event queue and packet out
  // ----------------------------------------------------------------------------------------------
  queued_event_t       queue_memory_q [EVENT_QUEUE_DEPTH];
  logic [QUEUE_LOG2:0] queue_write_q;
  logic [QUEUE_LOG2:0] queue_read_q;
  logic                queue_pop;
  queued_event_t       send_q;

  always_ff @(posedge clk_core_i) begin
    if (pick_valid_q) begin
      queue_memory_q[queue_write_q[QUEUE_LOG2-1:0]] <= {take_code, take_camera, take_frame};
    end
  end

  assign queue_pop = (!sending_q || (second_q && packet_ready_i))
                     && (queue_write_q != queue_read_q);
  assign queue_count_d = queue_count_q + (QUEUE_LOG2 + 1)'(pick_any)
                         - (QUEUE_LOG2 + 1)'(queue_pop);

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
      answer_room_q <= 1'b1;
      send_q        <= '0;
      sending_q     <= 1'b0;
      second_q      <= 1'b0;
    end else begin
      if (pick_valid_q) queue_write_q <= queue_write_q + 1'b1;
      if (queue_pop)    queue_read_q  <= queue_read_q + 1'b1;
      queue_count_q <= queue_count_d;
      answer_room_q <= queue_count_d < (QUEUE_LOG2 + 1)'(EVENT_ANSWER_LIMIT);

      // packet out
      if (sending_q && packet_ready_i) begin
        second_q <= !second_q;
        if (second_q) sending_q <= queue_pop;
      end else if (!sending_q && queue_pop) begin
        sending_q <= 1'b1;
      end
      if (queue_pop) send_q <= queue_memory_q[queue_read_q[QUEUE_LOG2-1:0]];
    end
  end

  assign packet_valid_o = sending_q;
  assign packet_o       = second_q ? {1'b1, 16'd0, send_q.frame}
                                   : {1'b0, event_header(send_q.camera, {5'd0, send_q.code})};
  assign lost_o         = lost_q;

  // A replay answer waits in the replay unit or the router until its source is free and the
  // queue has room for it below EVENT_ANSWER_LIMIT
  assign replay_refused_ready_o = !pending_q[17] && answer_room_q;
  assign replay_busy_ready_o    = !pending_q[18] && answer_room_q;

endmodule
