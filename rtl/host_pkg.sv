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
  // Sensor I2C registers (Specification, section Sensor I2C master)
  // ----------------------------------------------------------------------------------------------
  localparam logic [15:0] REG_I2C_CONTROL    = 16'h0080;
  localparam logic [15:0] REG_I2C_REGISTER   = 16'h0084;
  localparam logic [15:0] REG_I2C_WRITE_DATA = 16'h0088;
  localparam logic [15:0] REG_I2C_READ_DATA  = 16'h008C;
  localparam logic [15:0] REG_I2C_STATUS     = 16'h0090;

  // I2C_CONTROL bits; RESET and START are pulses and read as zero
  localparam int unsigned I2C_CONTROL_TARGET      = 0;    // bits 6:0
  localparam int unsigned I2C_CONTROL_READ        = 7;
  localparam int unsigned I2C_CONTROL_REGISTER_16 = 8;
  localparam int unsigned I2C_CONTROL_LENGTH      = 9;    // bits 10:9, data bytes less one
  localparam int unsigned I2C_CONTROL_FAST        = 11;
  localparam int unsigned I2C_CONTROL_TIMEOUT     = 12;   // bits 14:12, 2^(13 + n) cycles
  localparam int unsigned I2C_CONTROL_RESET       = 30;
  localparam int unsigned I2C_CONTROL_START       = 31;

  localparam logic [31:0] I2C_CONTROL_DEFAULT     = 32'h0000_7000;   // time-out 9.53 ms

  typedef struct packed {
    logic        start;
    logic        reset;
    logic [6:0]  target;
    logic        read;
    logic        register_16;
    logic [1:0]  length;
    logic        fast;
    logic [15:0] register_address;
    logic [31:0] write_data;
    logic [2:0]  timeout;
  } i2c_command_t;

  typedef struct packed {
    logic        busy;
    logic        done;
    logic        nack;
    logic [2:0]  nack_byte;
    logic        timeout;
    logic        stuck;
    logic        aborted;
    logic        cleared;
    logic        scl;
    logic        sda;
    logic [31:0] read_data;
  } i2c_status_t;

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
