// ------------------------------------------------------------------------------------------------
// host_pkg.sv : host link types and constants
// ------------------------------------------------------------------------------------------------

package host_pkg;

  import surf_pkg::*;

  // ----------------------------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned LINE_SOURCES       = CAMERAS + 1;        // four cameras and replay
  localparam int unsigned LIST_BUFFER_DEPTH  = 1024;               // 800 entries used
  localparam int unsigned SHORT_PACKET_WORDS = 2;                  // LIST_DONE, REG_DATA, EVENT
  localparam int unsigned LINK_FIFO_LOG2     = 9;                  // 512 words each way
  localparam int unsigned EVENT_SOURCES      = 4 * CAMERAS + 3;    // cameras, SDRAM, replay x2
  localparam int unsigned EVENT_ORDER_DEPTH  = 32;                 // arrival vectors, >= sources
  localparam int unsigned EVENT_QUEUE_DEPTH  = 64;                 // section Replay and events
  localparam int unsigned EVENT_ANSWER_LIMIT = 32;                 // replay answers below this

  // event code beside surf_pkg::event_e: a REPLAY that found the replay queue full
  localparam logic [7:0]  EVENT_REPLAY_BUSY  = 8'h07;

  typedef logic [2:0]  buffer_t;
  typedef logic [31:0] timestamp_t;

  // ----------------------------------------------------------------------------------------------
  // Inbound word after framing: last marks the final word of a packet; a word with cut set
  // closes a packet that was cut short
  // ----------------------------------------------------------------------------------------------
  typedef struct packed {
    logic        cut;
    logic        last;
    logic [31:0] data;
  } host_word_t;

  // camera and frame of a list or replay query to the ring manager
  typedef struct packed {
    camera_t camera;
    frame_t  frame;
  } ring_query_t;

  // ----------------------------------------------------------------------------------------------
  // Register bundles (Specification, section Registers)
  // ----------------------------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] trigger_period;
    logic [31:0] frame_timeout;
    logic [3:0]  camera_enable;
    logic        secondary_enable;
    logic        trigger_enable;
    logic        pixel_enable;
    logic        engine_enable;
  } host_control_t;

  typedef struct packed {
    logic [3:0]        camera_delivering;
    logic [3:0]        camera_dropped;
    logic              sdram_ready;
    logic [1:0]        lane_busy;
    logic              plls_locked;
    frame_t            frame_number;
    logic [3:0][31:0]  camera_status;    // [c] is CAMERA_STATUSc
  } host_status_t;

  // ----------------------------------------------------------------------------------------------
  // Packet headers
  // ----------------------------------------------------------------------------------------------
  function automatic logic [31:0] record_header();
    return {PACKET_RECORD, 8'h00, 16'(RECORD_WORDS)};
  endfunction

  function automatic logic [31:0] list_done_header(input camera_t camera, input logic [15:0] count);
    return {PACKET_LIST_DONE, 6'd0, camera, count};
  endfunction

  function automatic logic [31:0] event_header(input camera_t camera, input logic [7:0] code);
    return {PACKET_EVENT, 6'd0, camera, 8'h00, code};
  endfunction

  // Words 0..3 of a record without an angle (rejected or aborted entries); words 4..19 are zero
  function automatic logic [31:0] record_word(input logic [1:0] word, input frame_t frame,
                                              input camera_t camera, input status_e status,
                                              input logic [15:0] id, input logic [7:0] scale,
                                              input logic [15:0] x16, input logic [15:0] y16,
                                              input logic [15:0] index);
    logic [31:0] value;
    unique case (word)
      2'd0:    value = {frame, id};
      2'd1:    value = {scale, status, 8'h00, 6'd0, camera};
      2'd2:    value = {y16, x16};
      default: value = {index, 16'h0000};
    endcase
    return value;
  endfunction

  // Words of an outbound packet, header included
  function automatic logic [15:0] packet_words(input logic [7:0] packet_type);
    return (packet_type == PACKET_RECORD) ? 16'(RECORD_WORDS + 1) : 16'(SHORT_PACKET_WORDS);
  endfunction

endpackage
