// ------------------------------------------------------------------------------------------------
// list_parser.sv : keypoint list checks, list buffer fill, rejects
// ------------------------------------------------------------------------------------------------

// Specification, sections Data formats and Host link. The parser asks the ring manager about
// the list before the first entry, waits for a free list buffer when the list is accepted and
// holds the inbound stream meanwhile. Every entry that is not handed to a lane is answered here
// with a record without an angle, and a list that never reaches a lane gets its LIST_DONE here.
// The job of an accepted list is released only after the parser's own records for it, so its
// LIST_DONE from the lane always follows them.
module list_parser
  import surf_pkg::*;
  import host_pkg::*;
(
  input  logic         clk_core_i,
  input  logic         rst_core_n_i,
  input  logic         engine_enable_i,
  input  timestamp_t   time_i,

  input  host_word_t   word_i,
  input  logic         word_valid_i,
  output logic         word_ready_o,

  output logic         ring_query_valid_o,
  input  logic         ring_query_ready_i,
  output camera_t      ring_query_camera_o,
  output frame_t       ring_query_frame_o,
  input  logic         ring_answer_valid_i,
  input  logic         ring_answer_accepted_i,
  input  slot_t        ring_answer_slot_i,
  input  status_e      ring_answer_status_i,

  input  logic         alloc_valid_i,
  input  buffer_t      alloc_buffer_i,
  output logic         alloc_take_o,

  output logic         write_valid_o,
  input  logic         write_ready_i,
  output buffer_t      write_buffer_o,
  output kp_index_t    write_index_o,
  output list_entry_t  write_entry_o,

  output stream_word_t packet_o,
  output logic         packet_valid_o,
  input  logic         packet_ready_i,

  output logic         job_valid_o,
  input  logic         job_ready_i,
  output lane_job_t    job_o,
  output timestamp_t   job_end_o,

  output logic         keypoint_o,
  output logic         done_o
);

  typedef enum logic [3:0] {
    PARSE_HEADER,
    PARSE_FRAME,
    PARSE_QUERY,
    PARSE_ANSWER,
    PARSE_ALLOC,
    PARSE_POSITION,
    PARSE_SCALE,
    PARSE_STORE,
    PARSE_RECORD,
    PARSE_TRUNCATE,
    PARSE_TRUNCATE_GAP,
    PARSE_JOB,
    PARSE_DONE
  } parse_state_e;

  parse_state_e state_q;
  camera_t      camera_q;
  logic [15:0]  entries_q;          // announced count N
  frame_t       frame_q;
  logic [15:0]  index_q;            // entry being parsed
  logic         more_q;             // index_q < entries_q, one cycle late
  logic         over_limit_q;       // index_q >= 800, one cycle late
  logic         position_bad_q;
  logic         scale_bad_q;
  logic [15:0]  x16_q;
  logic [15:0]  y16_q;
  logic [7:0]   scale_q;
  logic [15:0]  id_q;
  logic         accepted_q;         // list goes to a lane
  status_e      list_status_q;      // FRAME_NA or DUPLICATE for a refused list
  slot_t        slot_q;
  buffer_t      buffer_q;
  logic [9:0]   stored_q;           // entries written to the list buffer
  status_e      record_status_q;
  logic [4:0]   record_word_q;
  logic         list_end_q;         // the entry in hand closes the list
  timestamp_t   end_time_q;
  logic         keypoint_q;

  logic         take;
  logic         query_answered;
  status_e      entry_status;
  logic         record_last;
  logic [31:0]  record_data;
  logic         store_entry;

  assign take = word_valid_i && word_ready_o;

  // after an entry: the next entry, or the job of an accepted list, or the LIST_DONE
  function automatic parse_state_e next_entry_state(input logic list_end, input logic accepted);
    if (!list_end)     return PARSE_POSITION;
    else if (accepted) return PARSE_JOB;
    else               return PARSE_DONE;
  endfunction

  always_comb begin
    unique case (state_q)
      PARSE_HEADER, PARSE_FRAME, PARSE_POSITION, PARSE_SCALE: word_ready_o = 1'b1;
      default:                                                 word_ready_o = 1'b0;
    endcase
  end

  // entry checks, in order of precedence; the comparisons are registered as the words arrive
  always_comb begin
    entry_status = STATUS_OK;
    if (!accepted_q)         entry_status = list_status_q;
    else if (over_limit_q)   entry_status = STATUS_OVER_LIMIT;
    else if (position_bad_q) entry_status = STATUS_POSITION;
    else if (scale_bad_q)    entry_status = STATUS_SCALE;
  end

  assign store_entry = accepted_q && !over_limit_q;

  // record of a rejected, over-limit or truncated entry
  always_comb begin
    unique case (record_word_q)
      5'd0:    record_data = record_header();
      5'd1:    record_data = record_word(2'd0, frame_q, camera_q, record_status_q, id_q, scale_q,
                                         x16_q, y16_q, index_q);
      5'd2:    record_data = record_word(2'd1, frame_q, camera_q, record_status_q, id_q, scale_q,
                                         x16_q, y16_q, index_q);
      5'd3:    record_data = record_word(2'd2, frame_q, camera_q, record_status_q, id_q, scale_q,
                                         x16_q, y16_q, index_q);
      5'd4:    record_data = record_word(2'd3, frame_q, camera_q, record_status_q, id_q, scale_q,
                                         x16_q, y16_q, index_q);
      default: record_data = 32'd0;
    endcase
  end

  assign record_last = (record_word_q == 5'(RECORD_WORDS));

  always_comb begin
    packet_o       = {record_last, record_data};
    packet_valid_o = 1'b0;
    if (state_q == PARSE_RECORD || (state_q == PARSE_TRUNCATE && more_q)) begin
      packet_valid_o = 1'b1;
    end else if (state_q == PARSE_DONE) begin
      packet_o       = record_word_q[0] ? {1'b1, 16'd0, frame_q}
                                        : {1'b0, list_done_header(camera_q, entries_q)};
      packet_valid_o = 1'b1;
    end
  end

  assign query_answered = ring_answer_valid_i
                          && ((state_q == PARSE_ANSWER)
                              || (state_q == PARSE_QUERY && ring_query_ready_i));

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q         <= PARSE_HEADER;
      camera_q        <= '0;
      entries_q       <= '0;
      more_q          <= 1'b0;
      over_limit_q    <= 1'b0;
      position_bad_q  <= 1'b0;
      scale_bad_q     <= 1'b0;
      accepted_q      <= 1'b0;
      list_status_q   <= STATUS_FRAME_NA;
      slot_q          <= '0;
      buffer_q        <= '0;
      record_status_q <= STATUS_OK;
      record_word_q   <= '0;
      list_end_q      <= 1'b0;
      end_time_q      <= '0;
      keypoint_q      <= 1'b0;
    end else begin
      keypoint_q      <= 1'b0;
      more_q          <= (index_q < entries_q);
      over_limit_q    <= (index_q >= 16'(KEYPOINTS_MAX));

      // a cut list leaves its remaining entries without echo fields
      if (take && word_i.cut) begin
        record_status_q <= STATUS_TRUNCATED;
        record_word_q   <= '0;
      end

      unique case (state_q)
        // header: camera and count
        PARSE_HEADER: begin
          if (take && !word_i.cut) begin
            camera_q      <= word_i.data[17:16];
            entries_q     <= word_i.data[15:0];
            accepted_q    <= 1'b0;
            list_status_q <= STATUS_FRAME_NA;
            list_end_q    <= 1'b0;
            state_q       <= PARSE_FRAME;
          end
        end

        // frame number, then the ring manager's answer
        PARSE_FRAME: begin
          if (take) begin
            if (word_i.cut) begin
              end_time_q <= time_i;
              state_q    <= PARSE_TRUNCATE;
            end else begin
              list_end_q <= word_i.last;
              if (word_i.last) end_time_q <= time_i;
              if (engine_enable_i)  state_q <= PARSE_QUERY;
              else if (word_i.last) state_q <= PARSE_DONE;
              else                  state_q <= PARSE_POSITION;
            end
            record_word_q <= '0;
          end
        end

        PARSE_QUERY, PARSE_ANSWER: begin
          if (state_q == PARSE_QUERY && ring_query_ready_i) state_q <= PARSE_ANSWER;
          if (query_answered) begin
            accepted_q    <= ring_answer_accepted_i;
            list_status_q <= ring_answer_status_i;
            slot_q        <= ring_answer_slot_i;
            if (ring_answer_accepted_i) state_q <= PARSE_ALLOC;
            else                        state_q <= next_entry_state(list_end_q, 1'b0);
          end
        end

        PARSE_ALLOC: begin
          if (alloc_valid_i) begin
            buffer_q <= alloc_buffer_i;
            state_q  <= next_entry_state(list_end_q, 1'b1);
          end
        end

        // entry words
        PARSE_POSITION: begin
          if (take) begin
            if (word_i.cut) begin
              end_time_q <= time_i;
              state_q    <= PARSE_TRUNCATE;
            end else begin
              position_bad_q <= (word_i.data[15:0] >= POSITION_X_LIMIT)
                                || (word_i.data[31:16] >= POSITION_Y_LIMIT);
              state_q        <= PARSE_SCALE;
            end
          end
        end

        PARSE_SCALE: begin
          if (take) begin
            if (word_i.cut) begin
              end_time_q <= time_i;
              state_q    <= PARSE_TRUNCATE;
            end else begin
              scale_bad_q <= (word_i.data[7:0] < SCALE_CODE_MIN)
                             || (word_i.data[7:0] > SCALE_CODE_MAX);
              list_end_q <= word_i.last;
              if (word_i.last) end_time_q <= time_i;
              keypoint_q <= 1'b1;
              state_q    <= PARSE_STORE;
            end
          end
        end

        // write the entry and answer a rejected one
        PARSE_STORE: begin
          if (!store_entry || write_ready_i) begin
            record_status_q <= entry_status;
            record_word_q   <= '0;
            if (entry_status != STATUS_OK) begin
              state_q <= PARSE_RECORD;
            end else begin
              state_q <= next_entry_state(list_end_q, accepted_q);
            end
          end
        end

        PARSE_RECORD: begin
          if (packet_ready_i) begin
            record_word_q <= record_word_q + 1'b1;
            if (record_last) begin
              record_word_q <= '0;
              state_q       <= next_entry_state(list_end_q, accepted_q);
            end
          end
        end

        // TRUNCATED records for the entries announced and not delivered; the gap cycle after
        // each record lets more_q follow index_q
        PARSE_TRUNCATE: begin
          if (!more_q) begin
            record_word_q <= '0;
            state_q       <= next_entry_state(1'b1, accepted_q);
          end else if (packet_ready_i) begin
            record_word_q <= record_word_q + 1'b1;
            if (record_last) begin
              record_word_q <= '0;
              state_q       <= PARSE_TRUNCATE_GAP;
            end
          end
        end

        PARSE_TRUNCATE_GAP: state_q <= PARSE_TRUNCATE;

        // hand the job to the dispatcher
        PARSE_JOB: begin
          if (job_ready_i) state_q <= PARSE_HEADER;
        end

        // LIST_DONE of a list that never reaches a lane
        PARSE_DONE: begin
          if (packet_ready_i) begin
            record_word_q <= record_word_q + 1'b1;
            if (record_word_q[0]) begin
              record_word_q <= '0;
              state_q       <= PARSE_HEADER;
            end
          end
        end

        default: state_q <= PARSE_HEADER;
      endcase
    end
  end

  // Echo fields, frame and counts have no reset, so that their clears can use the flip-flops'
  // synchronous reset; each is loaded or cleared before it is used.
  logic header_take;
  logic entry_next;

  assign header_take = (state_q == PARSE_HEADER) && take && !word_i.cut;
  assign entry_next  = ((state_q == PARSE_STORE) && (!store_entry || write_ready_i)
                        && (entry_status == STATUS_OK))
                       || ((state_q == PARSE_RECORD) && packet_ready_i && record_last)
                       || ((state_q == PARSE_TRUNCATE) && more_q && packet_ready_i
                           && record_last);

  always_ff @(posedge clk_core_i) begin
    // a cut list leaves its remaining entries without echo fields
    if (take && word_i.cut) begin
      x16_q   <= '0;
      y16_q   <= '0;
      scale_q <= '0;
      id_q    <= '0;
    end else if (take && state_q == PARSE_POSITION) begin
      x16_q   <= word_i.data[15:0];
      y16_q   <= word_i.data[31:16];
    end else if (take && state_q == PARSE_SCALE) begin
      scale_q <= word_i.data[7:0];
      id_q    <= word_i.data[31:16];
    end

    if (header_take) frame_q <= '0;
    else if (take && !word_i.cut && state_q == PARSE_FRAME) frame_q <= word_i.data[15:0];

    if (header_take)     index_q <= '0;
    else if (entry_next) index_q <= index_q + 1'b1;

    if (header_take) stored_q <= '0;
    else if (state_q == PARSE_STORE && store_entry && write_ready_i) stored_q <= stored_q + 1'b1;
  end

  // ring query
  assign ring_query_valid_o  = (state_q == PARSE_QUERY);
  assign ring_query_camera_o = camera_q;
  assign ring_query_frame_o  = frame_q;

  // list buffer
  assign alloc_take_o   = (state_q == PARSE_ALLOC) && alloc_valid_i;
  assign write_valid_o  = (state_q == PARSE_STORE) && store_entry;
  assign write_buffer_o = buffer_q;
  assign write_index_o  = index_q[9:0];
  always_comb begin
    write_entry_o                = '0;
    write_entry_o.check          = (entry_status == STATUS_OK) ? 3'd0 : entry_status[2:0];
    write_entry_o.keypoint.id    = id_q;
    write_entry_o.keypoint.scale = scale_q;
    write_entry_o.keypoint.y     = y16_q[12:0];
    write_entry_o.keypoint.x     = x16_q[13:0];
  end

  // job
  assign job_valid_o = (state_q == PARSE_JOB);
  always_comb begin
    job_o             = '0;
    job_o.camera      = camera_q;
    job_o.slot        = slot_q;
    job_o.frame       = frame_q;
    job_o.list_buffer = buffer_q;
    job_o.count       = stored_q;
    job_o.entries     = entries_q;
  end
  assign job_end_o   = end_time_q;

  // the parser's own LIST_DONE leaves: the end of a list that never reaches a lane
  assign keypoint_o = keypoint_q;
  assign done_o     = (state_q == PARSE_DONE) && packet_ready_i && record_word_q[0];

endmodule
