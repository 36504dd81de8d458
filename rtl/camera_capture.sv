// ------------------------------------------------------------------------------------------------
// camera_capture.sv : sensor input, framing check and line packing
// ------------------------------------------------------------------------------------------------

module camera_capture
  import surf_pkg::*;
  import mem_pkg::*;
#(
  parameter int unsigned CAMERA          = 0,
  parameter int unsigned FRAME_LINES     = FRAME_HEIGHT,
  parameter int unsigned LINE_DEPTH_LOG2 = 9,
  parameter int unsigned HOST_DEPTH_LOG2 = 9
) (
  input  logic                       clk_pix_i,
  input  logic                       rst_pix_n_i,

  // sensor pins
  input  logic [7:0]                 cam_d_i,
  input  logic                       cam_fv_i,
  input  logic                       cam_lv_i,

  // quasi-static control, already on clk_pix
  input  logic                       camera_enable_i,
  input  logic                       pixel_enable_i,

  // slot assignment from clk_core
  input  logic                       assign_valid_i,
  input  assignment_t                assign_i,

  // line FIFO to the frame writer
  output logic                       line_valid_o,
  input  logic                       line_ready_i,
  output line_word_t                 line_o,
  input  logic [LINE_DEPTH_LOG2:0]   line_level_i,

  // pixel FIFO to the host link
  output logic                       host_valid_o,
  input  logic                       host_ready_i,
  output stream_word_t               host_o,
  input  logic [HOST_DEPTH_LOG2:0]   host_level_i,

  // status for the clk_core watchdogs
  output logic                       fv_o,
  output logic                       activity_o,
  output logic                       lost_line_o
);

  localparam int unsigned LINE_ROOM  = (1 << LINE_DEPTH_LOG2) - WORDS_PER_LINE - 2;
  localparam int unsigned HOST_ROOM  = (1 << HOST_DEPTH_LOG2) - LINE_PACKET_WORDS;
  localparam logic [9:0]  WIDTH      = 10'(FRAME_WIDTH);
  localparam logic [9:0]  LAST_PIXEL = 10'(FRAME_WIDTH - 1);
  localparam logic [7:0]  LINE_WORDS = 8'(WORDS_PER_LINE);
  localparam logic [7:0]  HOST_WORDS = 8'(LINE_PACKET_WORDS);
  localparam row_t        LINES      = row_t'(FRAME_LINES);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FRAME,
    STATE_PAD,
    STATE_FAIL
  } state_e;

  // ----------------------------------------------------------------------------------------------
  // Input registers in the I/O cells
  // ----------------------------------------------------------------------------------------------
  logic [7:0] d_io_q;
  logic       fv_io_q;
  logic       lv_io_q;

  io_input_reg #(.WIDTH(10)) u_pins (
    .clk_i  (clk_pix_i),
    .pad_i  ({cam_lv_i, cam_fv_i, cam_d_i}),
    .data_o ({lv_io_q, fv_io_q, d_io_q})
  );

  // ----------------------------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------------------------
  state_e           state_q;
  logic             fv_prev_q;
  logic             tagged_q;
  frame_t           frame_q;
  logic             store_q;
  logic             live_q;
  logic             frame_ok_q;
  fault_e           fault_q;
  row_t             line_count_q;
  logic [9:0]       pixel_count_q;
  logic [23:0]      word_q;
  logic             line_store_q;
  logic             line_live_q;
  logic [7:0]       line_words_q;
  logic [7:0]       host_words_q;
  logic             pad_fv_fell_q;
  logic [15:0]      dropped_q;
  logic             pending_valid_q;
  logic             pending_store_q;
  slot_t            pending_slot_q;
  frame_t           pending_frame_q;
  logic             start_valid_q;
  logic             start_store_q;
  slot_t            start_slot_q;
  frame_t           start_frame_q;
  logic             end_valid_q;
  logic             end_clean_q;
  fault_e           end_fault_q;
  logic             end_first_q;
  logic [3:0]       activity_q;
  logic             lost_line_q;

  // ----------------------------------------------------------------------------------------------
  // Cycle events
  // ----------------------------------------------------------------------------------------------
  logic        fv_rise;
  logic        fv_fall;
  logic        pixel;
  logic        frame_start;
  logic        in_frame;
  logic        line_start;
  logic        line_end;
  logic        word_done;
  logic [31:0] word;
  logic        line_room;
  logic        line_down;
  logic        host_room;
  logic        accept_store;
  logic        accept_live;
  logic        start_fail;
  logic        line_go;
  logic        line_data_write;
  logic        pad_line;
  logic        pad_host;
  logic        pad_done;
  logic        marker_write;
  logic        line_refused;
  logic        host_refused;
  logic        fault_hit;
  fault_e      fault_new;
  logic        close;
  logic        close_clean;
  fault_e      close_fault;
  logic        marker_pop;
  logic        marker_any;
  logic        marker_end;
  logic        start_push;
  logic        end_push;

  assign fv_rise     = fv_io_q && !fv_prev_q;
  assign fv_fall     = !fv_io_q && fv_prev_q;
  assign pixel       = fv_io_q && lv_io_q;
  assign frame_start = (state_q == STATE_IDLE) && fv_rise;
  assign in_frame    = (state_q == STATE_FRAME);
  assign line_start  = in_frame && pixel && (pixel_count_q == '0);
  assign line_end    = (state_q == STATE_FRAME) && !pixel && (pixel_count_q != '0);
  assign word_done   = in_frame && pixel && (pixel_count_q[1:0] == 2'd3)
                       && (pixel_count_q <= LAST_PIXEL);
  assign word        = {d_io_q, word_q};

  // A line FIFO that refuses with room has its clk_sdr side in reset (an sdr reset or PLL B's
  // lock lost): the frame's storage is given up without a fault and its live lines go on
  assign line_room   = (32'(line_level_i) <= LINE_ROOM) && line_ready_i;
  assign line_down   = (32'(line_level_i) <= LINE_ROOM) && !line_ready_i;
  assign host_room   = (32'(host_level_i) <= HOST_ROOM) && host_ready_i;

  // A line is stored or sent only if its whole length fits, so a FIFO never holds a partial
  // line except after a reset of its other side or a stopped pixel clock
  assign accept_store = frame_ok_q && store_q && !marker_any && line_room;
  assign accept_live  = frame_ok_q && live_q && host_room;
  assign start_fail   = (line_count_q == LINES)
                        || (frame_ok_q && store_q && !accept_store && !line_down);
  assign line_go      = line_start && !start_fail;

  assign line_data_write = word_done && line_store_q;

  assign pad_line = line_store_q && (line_words_q != LINE_WORDS);
  assign pad_host = line_live_q && (host_words_q != HOST_WORDS);
  assign pad_done = (state_q == STATE_PAD) && !pad_line && !pad_host;

  assign marker_write = marker_any && !line_data_write
                        && !((state_q == STATE_PAD) && pad_line);
  assign marker_pop   = marker_write && line_ready_i;

  assign line_refused = line_valid_o && !line_ready_i && (line_o.kind == LINE_DATA);
  assign host_refused = host_valid_o && !host_ready_i;

  // ----------------------------------------------------------------------------------------------
  // Faults and frame end
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    fault_hit = 1'b0;
    fault_new = FAULT_NONE;
    close     = 1'b0;
    if (state_q == STATE_FRAME && line_end) begin
      if (pixel_count_q != WIDTH) begin
        fault_hit = 1'b1;
        fault_new = FAULT_SHORT_LINE;
      end else if (fv_fall) begin
        close = 1'b1;
        if (line_count_q + 1'b1 != LINES) begin
          fault_hit = 1'b1;
          fault_new = FAULT_SHORT_FRAME;
        end
      end
    end else if (state_q == STATE_FRAME && fv_fall) begin
      close = 1'b1;
      if (line_count_q != LINES) begin
        fault_hit = 1'b1;
        fault_new = FAULT_SHORT_FRAME;
      end
    end else if (in_frame && pixel) begin
      if (line_start && line_count_q == LINES) begin
        fault_hit = 1'b1;
        fault_new = FAULT_LONG_FRAME;
        close     = 1'b1;
      end else if (line_start && start_fail) begin
        fault_hit = 1'b1;
        fault_new = FAULT_OVERFLOW;
        close     = 1'b1;
      end else if (pixel_count_q == WIDTH) begin
        fault_hit = 1'b1;
        fault_new = FAULT_LONG_LINE;
        close     = 1'b1;
      end
    end
    if (pad_done) close = 1'b1;
  end

  assign close_clean = frame_ok_q && !fault_hit;
  assign close_fault = (frame_ok_q && fault_hit) ? fault_new : fault_q;

  // Markers: START when a tagged frame begins, END when it closes, in order through a
  // two-word queue of one START and one END; a frame whose START finds the queue full is not
  // tagged. The queue holds at most one of each, since every tagged frame queues its START
  // before its END, and an untagged frame queues neither.
  assign marker_any = start_valid_q || end_valid_q;
  assign marker_end = end_valid_q && (!start_valid_q || end_first_q);
  assign start_push = frame_start && pending_valid_q
                      && (!(start_valid_q && end_valid_q) || marker_pop);
  assign end_push   = close && tagged_q;

  // ----------------------------------------------------------------------------------------------
  // FIFO write ports
  // ----------------------------------------------------------------------------------------------
  // Pixels, zeros while padding, or the marker at the head of the queue; the three never meet
  assign line_valid_o = ((state_q == STATE_PAD) && pad_line) || line_data_write || marker_write;
  assign line_o.kind  = !marker_write ? LINE_DATA : marker_end ? LINE_END : LINE_START;
  assign line_o.data  = ({32{line_data_write}} & word)
                        | ({32{marker_write}} & (marker_end ? end_word() : start_word()));

  always_comb begin
    host_valid_o = 1'b0;
    host_o.last  = 1'b0;
    if (state_q == STATE_PAD) begin
      host_valid_o = pad_host;
      host_o.last  = (host_words_q == HOST_WORDS - 8'd1);
    end else if (line_go && accept_live) begin
      host_valid_o = 1'b1;
    end else if ((state_q == STATE_FRAME) && line_live_q && (host_words_q == 8'd1)) begin
      host_valid_o = 1'b1;
    end else if (word_done && line_live_q) begin
      host_valid_o = 1'b1;
      host_o.last  = (pixel_count_q == LAST_PIXEL);
    end
  end

  // Packet word: header 0 at a line start, header 1 as the second word, zeros while padding,
  // else pixels; each source is gated by its own select and the results are ORed
  logic host_header0;
  logic host_header1;
  logic host_pixels;

  assign host_header0 = line_go && accept_live;
  assign host_header1 = !host_header0 && (host_words_q == 8'd1);
  assign host_pixels  = !host_header0 && !host_header1 && (state_q != STATE_PAD);
  assign host_o.data  = ({32{host_header0}}
                         & line_header0(1'b0, dropped_q != '0, camera_t'(CAMERA), line_count_q))
                        | ({32{host_header1}} & line_header1(dropped_q, frame_q))
                        | ({32{host_pixels}} & word);

  // ----------------------------------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------------------------------
  always_ff @(posedge clk_pix_i or negedge rst_pix_n_i) begin
    if (!rst_pix_n_i) begin
      state_q         <= STATE_IDLE;
      fv_prev_q       <= 1'b0;
      tagged_q        <= 1'b0;
      frame_q         <= '0;
      store_q         <= 1'b0;
      live_q          <= 1'b0;
      frame_ok_q      <= 1'b0;
      fault_q         <= FAULT_NONE;
      line_count_q    <= '0;
      pixel_count_q   <= '0;
      word_q          <= '0;
      line_store_q    <= 1'b0;
      line_live_q     <= 1'b0;
      line_words_q    <= '0;
      host_words_q    <= '0;
      pad_fv_fell_q   <= 1'b0;
      dropped_q       <= '0;
      pending_valid_q <= 1'b0;
      pending_store_q <= 1'b0;
      pending_slot_q  <= '0;
      pending_frame_q <= '0;
      start_valid_q   <= 1'b0;
      start_store_q   <= 1'b0;
      start_slot_q    <= '0;
      start_frame_q   <= '0;
      end_valid_q     <= 1'b0;
      end_clean_q     <= 1'b0;
      end_fault_q     <= FAULT_NONE;
      end_first_q     <= 1'b0;
      activity_q      <= '0;
      lost_line_q     <= 1'b0;
    end else begin
      fv_prev_q   <= fv_io_q;
      activity_q  <= activity_q + 1'b1;
      lost_line_q <= 1'b0;

      // fault record
      if (fault_hit && frame_ok_q) begin
        frame_ok_q <= 1'b0;
        fault_q    <= fault_new;
      end

      // word counts
      if (line_valid_o && line_ready_i && (line_o.kind == LINE_DATA)) begin
        line_words_q <= line_words_q + 8'd1;
      end
      if (host_valid_o && host_ready_i) begin
        host_words_q <= host_words_q + 8'd1;
      end

      // a refused word can only follow a reset of the FIFO's other side: give up the storage
      if (line_refused) begin
        line_store_q <= 1'b0;
        store_q      <= 1'b0;
      end
      if (host_refused) begin
        line_live_q <= 1'b0;
        if (state_q != STATE_PAD) begin
          dropped_q   <= dropped_q + 16'd1;
          lost_line_q <= 1'b1;
        end
      end

      case (state_q)
        STATE_IDLE: begin
          if (fv_rise) begin
            state_q       <= STATE_FRAME;
            line_count_q  <= '0;
            pixel_count_q <= '0;
            dropped_q     <= '0;
            fault_q       <= FAULT_NONE;
            tagged_q      <= start_push;
            frame_q       <= pending_frame_q;
            store_q       <= start_push && pending_store_q && camera_enable_i;
            live_q        <= start_push && pixel_enable_i && camera_enable_i;
            frame_ok_q    <= start_push;
          end
        end

        STATE_FRAME: begin
          if (line_end) begin
            pixel_count_q <= '0;
            if (pixel_count_q != WIDTH) begin
              state_q       <= STATE_PAD;
              pad_fv_fell_q <= fv_fall;
            end else begin
              line_count_q <= line_count_q + 1'b1;
              line_store_q <= 1'b0;
              line_live_q  <= 1'b0;
              if (fv_fall) state_q <= STATE_IDLE;
            end
          end else if (fv_fall) begin
            state_q <= STATE_IDLE;
          end
        end

        STATE_PAD: begin
          if (fv_fall) pad_fv_fell_q <= 1'b1;
          if (pad_done) begin
            if (pad_fv_fell_q && fv_io_q) begin
              // a new frame began during the padding: its assignment is spent on it
              pending_valid_q <= 1'b0;
              state_q         <= STATE_FAIL;
            end else if (!fv_io_q) begin
              state_q <= STATE_IDLE;
            end else begin
              state_q <= STATE_FAIL;
            end
          end
        end

        default: begin
          if (!fv_io_q) state_q <= STATE_IDLE;
        end
      endcase

      // pixels, line starts and line faults
      if (in_frame && pixel) begin
        if (pixel_count_q != WIDTH) pixel_count_q <= pixel_count_q + 10'd1;
        case (pixel_count_q[1:0])
          2'd0:    word_q[7:0]   <= d_io_q;
          2'd1:    word_q[15:8]  <= d_io_q;
          2'd2:    word_q[23:16] <= d_io_q;
          default: ;
        endcase

        if (line_start) begin
          if (frame_ok_q && store_q && line_down) store_q <= 1'b0;
          line_words_q <= '0;
          host_words_q <= (line_go && accept_live) ? 8'd1 : 8'd0;
          line_store_q <= line_go && accept_store;
          line_live_q  <= line_go && accept_live;
          if (start_fail) begin
            state_q <= STATE_FAIL;
          end else if (frame_ok_q && live_q && !accept_live) begin
            dropped_q   <= dropped_q + 16'd1;
            lost_line_q <= 1'b1;
          end
        end else if (pixel_count_q == WIDTH) begin
          state_q      <= STATE_FAIL;
          line_store_q <= 1'b0;
          line_live_q  <= 1'b0;
        end
      end

      // frame end marker, once per tagged frame
      if (end_push) tagged_q <= 1'b0;

      // marker queue
      if (marker_pop) begin
        if (marker_end) end_valid_q   <= 1'b0;
        else            start_valid_q <= 1'b0;
      end
      if (start_push) begin
        start_valid_q <= 1'b1;
        start_store_q <= pending_store_q && camera_enable_i;
        start_slot_q  <= pending_slot_q;
        start_frame_q <= pending_frame_q;
        end_first_q   <= 1'b1;
      end
      if (end_push) begin
        end_valid_q <= 1'b1;
        end_clean_q <= close_clean;
        end_fault_q <= close_fault;
        end_first_q <= 1'b0;
      end

      // assignment from clk_core; a frame start spends the pending one first
      if (frame_start) pending_valid_q <= 1'b0;
      if (assign_valid_i) begin
        if (!assign_i.cancel) begin
          pending_valid_q <= 1'b1;
          pending_store_q <= assign_i.store;
          pending_slot_q  <= assign_i.slot;
          pending_frame_q <= assign_i.frame;
        end else if (pending_valid_q && !frame_start && (pending_frame_q == assign_i.frame)) begin
          pending_valid_q <= 1'b0;
        end
      end
    end
  end

  // A START and an END are never pushed in the same cycle, since pixels are taken from the cycle
  // after the FV rise on
  function automatic logic [31:0] start_word();
    start_marker_t marker;
    marker       = '0;
    marker.store = start_store_q;
    marker.slot  = start_slot_q;
    marker.frame = start_frame_q;
    return marker;
  endfunction

  function automatic logic [31:0] end_word();
    end_marker_t marker;
    marker       = '0;
    marker.clean = end_clean_q;
    marker.fault = end_fault_q;
    return marker;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------------------------------
  assign fv_o        = fv_prev_q;
  assign activity_o  = activity_q[3];
  assign lost_line_o = lost_line_q;

endmodule
