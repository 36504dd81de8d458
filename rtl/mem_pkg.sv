// ------------------------------------------------------------------------------------------------
// mem_pkg.sv : memory system types and SDRAM timing
// ------------------------------------------------------------------------------------------------

package mem_pkg;

  import surf_pkg::*;

  // ----------------------------------------------------------------------------------------------
  // SDRAM timing in clk_sdr cycles of 7.5 ns (Specification, section Cameras, frame ring storage
  // and SDRAM)
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned SDRAM_CAS_LATENCY     = 3;
  localparam int unsigned SDRAM_T_RCD           = 3;       // 20 ns
  localparam int unsigned SDRAM_T_RP            = 3;       // 20 ns
  localparam int unsigned SDRAM_T_RAS           = 6;       // 42 ns
  localparam int unsigned SDRAM_T_RC            = 10;      // 70 ns
  localparam int unsigned SDRAM_T_RFC           = 10;      // 70 ns
  localparam int unsigned SDRAM_T_WR            = 2;       // 15 ns
  localparam int unsigned SDRAM_T_MRD           = 2;
  localparam int unsigned SDRAM_INIT_CYCLES     = 13_400;  // 100 us of NOP after power-up
  localparam int unsigned SDRAM_INIT_REFRESHES  = 8;
  localparam int unsigned SDRAM_REFRESH_CYCLES  = 1_000;   // 7.5 us, 8192 in 61.4 ms

  // Full-page burst, sequential, CAS latency 3, burst write
  localparam logic [11:0] SDRAM_MODE = {5'b00000, 3'(SDRAM_CAS_LATENCY), 4'b0111};

  // ----------------------------------------------------------------------------------------------
  // SDRAM commands {cs_n, ras_n, cas_n, we_n}
  // ----------------------------------------------------------------------------------------------
  typedef enum logic [3:0] {
    COMMAND_DESELECT  = 4'b1111,
    COMMAND_NOP       = 4'b0111,
    COMMAND_ACTIVE    = 4'b0011,
    COMMAND_READ      = 4'b0101,
    COMMAND_WRITE     = 4'b0100,
    COMMAND_TERMINATE = 4'b0110,
    COMMAND_PRECHARGE = 4'b0010,
    COMMAND_REFRESH   = 4'b0001,
    COMMAND_MODE      = 4'b0000
  } sdram_command_e;

  // ----------------------------------------------------------------------------------------------
  // Arbiter ports and bursts
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned PORT_WRITER = 0;
  localparam int unsigned PORT_FETCH  = CAMERAS;
  localparam int unsigned PORT_REPLAY = CAMERAS + BUILDERS;

  typedef logic [3:0] port_t;

  // Burst tag, returned with every read word; the generation tells words granted before a reset
  // of the destination FIFO from later ones
  typedef struct packed {
    port_t  port;
    logic   generation;
    epoch_t epoch;
  } burst_tag_t;

  // One page burst of up to a line, words column .. column + count - 1
  typedef struct packed {
    logic           write;
    sdram_address_t address;
    word_index_t    count;        // 1..160
    burst_tag_t     tag;
  } burst_t;

  // Read word from the controller
  typedef struct packed {
    burst_tag_t  tag;
    logic        last;
    logic [31:0] data;
  } read_word_t;

  // ----------------------------------------------------------------------------------------------
  // Line FIFO, capture to frame writer
  // ----------------------------------------------------------------------------------------------
  typedef enum logic [1:0] {
    LINE_DATA  = 2'd0,
    LINE_START = 2'd1,
    LINE_END   = 2'd2
  } line_kind_e;

  typedef struct packed {
    line_kind_e  kind;
    logic [31:0] data;
  } line_word_t;

  // Line FIFO entry: the kind decoded on the write side into one flag a kind (none set for a
  // code that is no kind), so the frame writer reads its flags from the block RAM output without
  // a decode (35 bits, one 512 x 36 block RAM as before)
  typedef struct packed {
    logic        kind_end;
    logic        kind_start;
    logic        kind_data;
    logic [31:0] data;
  } line_entry_t;

  function automatic line_entry_t line_entry(line_word_t word);
    line_entry_t entry;
    entry.kind_end   = word.kind == LINE_END;
    entry.kind_start = word.kind == LINE_START;
    entry.kind_data  = word.kind == LINE_DATA;
    entry.data       = word.data;
    return entry;
  endfunction

  typedef struct packed {
    logic [11:0] unused;
    logic        store;
    slot_t       slot;
    frame_t      frame;
  } start_marker_t;

  typedef struct packed {
    logic [22:0] unused;
    logic        clean;           // exactly 640 x FRAME_LINES, no fault
    fault_e      fault;
  } end_marker_t;

  // ----------------------------------------------------------------------------------------------
  // Crossings between clk_core and the camera and SDRAM domains
  // ----------------------------------------------------------------------------------------------

  // Slot assignment or cancel, clk_core to clk_pix
  typedef struct packed {
    logic   cancel;
    logic   store;
    slot_t  slot;
    frame_t frame;
  } assignment_t;

  // Frame end seen by the writer, clk_sdr to clk_core
  typedef struct packed {
    frame_t frame;
    slot_t  slot;
    logic   store;                // the capture's START asked for the frame to be stored
    logic   committed;            // every line is in SDRAM
    logic   clean;                // the capture saw a clean frame
    fault_e fault;
  } writer_report_t;

  // Replay request, clk_core to clk_sdr
  typedef struct packed {
    camera_t camera;
    slot_t   slot;
    frame_t  frame;
  } replay_request_t;

  // ----------------------------------------------------------------------------------------------
  // Pixel line packet header (Specification, section Pixel line)
  // ----------------------------------------------------------------------------------------------
  function automatic logic [31:0] line_header0(input logic replay, input logic lost,
                                               input camera_t camera, input row_t line);
    return {PACKET_PIXEL_LINE, 4'd0, replay, lost, camera, 7'd0, line};
  endfunction

  function automatic logic [31:0] line_header1(input logic [15:0] dropped, input frame_t frame);
    return {dropped, frame};
  endfunction

endpackage
