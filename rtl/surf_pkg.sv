// ------------------------------------------------------------------------------------------------
// surf_pkg.sv : shared types, formats and constants
// ------------------------------------------------------------------------------------------------

package surf_pkg;

  // ----------------------------------------------------------------------------------------------
  // Frame geometry and ring
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned CAMERAS        = 4;
  localparam int unsigned LANES          = 2;
  localparam int unsigned FRAME_WIDTH    = 640;
  localparam int unsigned FRAME_HEIGHT   = 480;
  localparam int unsigned PIXELS_PER_WORD = 4;
  localparam int unsigned WORDS_PER_LINE = FRAME_WIDTH / PIXELS_PER_WORD;   // 160
  localparam int unsigned RING_SLOTS     = 6;
  localparam int unsigned LIST_BUFFERS   = 5;
  // clk_core cycles from a lane's list_read_o to its list_entry_i (section Host link, List
  // buffers); the scheduler takes any value from 2 up, the host link builds 4
  localparam int unsigned LIST_READ_LATENCY = 4;

  typedef logic [1:0]  camera_t;
  typedef logic [2:0]  slot_t;
  typedef logic [15:0] frame_t;
  typedef logic [8:0]  row_t;
  typedef logic [9:0]  column_t;
  typedef logic [7:0]  word_index_t;

  // ----------------------------------------------------------------------------------------------
  // Keypoints
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned KEYPOINTS_MAX   = 800;
  localparam int unsigned SECONDARY_MAX   = 80;
  localparam int unsigned DESCRIPTORS_MAX = KEYPOINTS_MAX + SECONDARY_MAX;   // 880
  localparam logic [7:0]  SCALE_CODE_MIN  = 8'd76;
  localparam logic [7:0]  SCALE_CODE_MAX  = 8'd180;
  localparam logic [15:0] POSITION_X_LIMIT = 16'(FRAME_WIDTH * 16);         // 10240
  localparam logic [15:0] POSITION_Y_LIMIT = 16'(FRAME_HEIGHT * 16);        // 7680

  typedef logic [9:0] kp_index_t;

  // Position in 1/16 pixel, scale in 1/64, as stored after the range checks
  typedef struct packed {
    logic [15:0] id;
    logic [7:0]  scale;
    logic [12:0] y;
    logic [13:0] x;
  } keypoint_t;

  // List buffer entry: keypoint plus its arrival check
  typedef struct packed {
    logic [2:0] check;     // 0 valid, else status_e low bits of the rejection
    keypoint_t  keypoint;
  } list_entry_t;          // 54 bits

  // ----------------------------------------------------------------------------------------------
  // Status codes
  // ----------------------------------------------------------------------------------------------
  typedef enum logic [7:0] {
    STATUS_OK          = 8'h00,
    STATUS_POSITION    = 8'h01,   // position outside the frame
    STATUS_SCALE       = 8'h02,   // scale code outside 76..180
    STATUS_OVER_LIMIT  = 8'h03,   // entry beyond the 800th of its list
    STATUS_FRAME_NA    = 8'h04,   // frame not in the ring, aborted or invalidated
    STATUS_DUPLICATE   = 8'h05,   // second list for one camera and frame
    STATUS_ABORTED     = 8'h06,   // job aborted by a lane or SDRAM reset
    STATUS_NO_GRADIENT = 8'h07,   // zero descriptor vector, all-zero record
    STATUS_TRUNCATED   = 8'h08    // list packet ended before its count
  } status_e;

  // ----------------------------------------------------------------------------------------------
  // Algorithm constants (Specification, section Algorithm in fixed point)
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned INTEGRAL_BITS     = 18;
  localparam int unsigned ANGLE_BITS        = 16;    // 65536 codes a turn
  localparam int unsigned ORIENT_BINS       = 72;
  localparam int unsigned ORIENT_WINDOW     = 12;
  localparam int unsigned ORIENT_SAMPLES    = 109;
  localparam int unsigned CELLS             = 16;
  localparam int unsigned CELL_SAMPLES      = 81;
  localparam int unsigned DESCRIPTOR_BYTES  = 64;
  localparam int unsigned TRIG_BITS         = 14;    // cosine and sine in Q1.14
  localparam int unsigned CELL_VALUE_BITS   = 18;
  localparam int unsigned PARTIAL_SLOTS     = 192;

  typedef logic [ANGLE_BITS-1:0]      angle_t;
  typedef logic [INTEGRAL_BITS-1:0]   integral_t;
  typedef logic signed [15:0]         trig_t;
  typedef logic [7:0]                 partial_slot_t;
  typedef logic [3:0]                 cell_index_t;

  // ----------------------------------------------------------------------------------------------
  // Banked stripe (Specification, section Banked stripe)
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned STRIPE_BANKS         = 29;
  localparam int unsigned STRIPE_ROWS          = 44;
  localparam int unsigned STRIPE_WORDS_PER_ROW = 23;
  localparam int unsigned STRIPE_DEPTH         = STRIPE_ROWS * STRIPE_WORDS_PER_ROW;   // 1012

  typedef logic [4:0]  stripe_bank_t;
  typedef logic [9:0]  stripe_addr_t;

  function automatic stripe_bank_t stripe_bank(input column_t x, input row_t y);
    return stripe_bank_t'((32'(x) + 32'd3 * 32'(y)) % 32'd29);
  endfunction

  function automatic stripe_addr_t stripe_addr(input column_t x, input row_t y);
    return stripe_addr_t'((32'(y) % 32'd44) * 32'd23 + 32'(x) / 32'd29);
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Unit interfaces inside a lane, all on clk_core with valid/ready
  // ----------------------------------------------------------------------------------------------

  // Builder to stripe: four integral values S(4*word+k, row) mod 2^18, k = 0..3
  typedef struct packed {
    row_t                             row;
    word_index_t                      word;
    logic                             last;      // last group the builder writes for this row
    logic [3:0][INTEGRAL_BITS-1:0]    value;     // value[k] is column 4*word+k
  } stripe_write_t;

  // Scheduler to orientation engine
  typedef struct packed {
    kp_index_t   index;
    logic [13:0] x;
    logic [12:0] y;
    logic [7:0]  scale;
  } orient_job_t;

  // Orientation engine to scheduler
  typedef struct packed {
    kp_index_t index;
    angle_t    angle;            // dominant window
    angle_t    angle_second;     // best separate local maximum (release 2)
    logic      second_valid;     // second window reaches 80 % of the peak length
    logic      zero_vector;      // every window sum is zero, angle is 0
  } orient_result_t;

  // Scheduler to sample pipe: one 9 x 9 cell
  typedef struct packed {
    partial_slot_t slot;
    cell_index_t   cell_index;   // 4*j + i, i along the keypoint axis
    logic [13:0]   x;
    logic [12:0]   y;
    logic [7:0]    scale;
    trig_t         cosine;       // Q1.14
    trig_t         sine;         // Q1.14
  } cell_job_t;

  // Sample pipe to partial store: the cell's four weighted sums, two's complement
  typedef struct packed {
    partial_slot_t                      slot;
    cell_index_t                        cell_index;
    logic [3:0][CELL_VALUE_BITS-1:0]    value;   // [0] sum a, [1] sum b, [2] sum |a|, [3] sum |b|
  } cell_result_t;

  // Dispatcher to lane
  typedef struct packed {
    camera_t      camera;
    slot_t        slot;
    frame_t       frame;
    logic [2:0]   list_buffer;
    logic [9:0]   count;         // entries stored in the list buffer, 0..800
    logic [15:0]  entries;       // entries announced by the list packet
  } lane_job_t;

  // ----------------------------------------------------------------------------------------------
  // SDRAM fetch and write ports (Specification, section SDRAM controller and arbiter)
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned SDRAM_ROW_BITS  = 12;
  localparam int unsigned SDRAM_COL_BITS  = 9;
  localparam int unsigned SDRAM_BANK_BITS = 2;
  localparam int unsigned BUILDERS        = 4;      // index lane*2 + stage, stage 0 = O, 1 = D

  typedef logic [1:0] epoch_t;

  // Builder fetch request: words word_first .. word_first+word_count-1 of one line
  typedef struct packed {
    epoch_t      epoch;
    camera_t     camera;
    slot_t       slot;
    row_t        row;
    word_index_t word_first;
    word_index_t word_count;     // 1..160
  } fetch_request_t;

  // Returned read data, in request order
  typedef struct packed {
    epoch_t      epoch;
    logic        last;           // last word of its request
    logic [31:0] data;           // pixel 4k+n in bits 8n+7:8n
  } fetch_data_t;

  typedef struct packed {
    logic [SDRAM_BANK_BITS-1:0] bank;
    logic [SDRAM_ROW_BITS-1:0]  row;
    logic [SDRAM_COL_BITS-1:0]  column;
  } sdram_address_t;

  // Line L = {camera, slot, row}; two lines share an SDRAM row, line pairs rotate the banks
  function automatic sdram_address_t sdram_address(input camera_t camera, input slot_t slot,
                                                   input row_t row, input word_index_t word);
    sdram_address_t address;
    address.bank   = row[2:1];
    address.row    = {1'b0, camera, slot, row[8:3]};
    address.column = {row[0], word};
    return address;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Host link packets (Specification, section Host link)
  // ----------------------------------------------------------------------------------------------
  typedef enum logic [7:0] {
    PACKET_PIXEL_LINE = 8'h01,   // out: pixel line, live or replayed
    PACKET_RECORD     = 8'h02,   // out: 80-byte descriptor record
    PACKET_LIST_DONE  = 8'h03,   // out: last record of a list has been sent
    PACKET_REG_DATA   = 8'h04,   // out: register read reply
    PACKET_EVENT      = 8'h05,   // out: camera dropped, rejoined, frame aborted
    PACKET_LIST       = 8'h10,   // in: keypoint list
    PACKET_REG_WRITE  = 8'h20,   // in: register write
    PACKET_REG_READ   = 8'h21,   // in: register read
    PACKET_REPLAY     = 8'h30    // in: replay request for one stored frame
  } packet_type_e;

  localparam int unsigned RECORD_WORDS = 20;     // 80 bytes
  localparam int unsigned LINE_PACKET_WORDS = 2 + WORDS_PER_LINE;

  typedef enum logic [7:0] {
    EVENT_CAMERA_DROPPED  = 8'h01,
    EVENT_CAMERA_REJOINED = 8'h02,
    EVENT_FRAME_ABORTED   = 8'h03,
    EVENT_FRAME_DROPPED   = 8'h04,   // no ring slot free
    EVENT_SDRAM_RESET     = 8'h05,
    EVENT_FRAME_NA        = 8'h06    // replay of a frame not in the ring
  } event_e;

  // Camera fault codes, CAMERA_STATUS[7:0]
  typedef enum logic [7:0] {
    FAULT_NONE          = 8'h00,
    FAULT_CLOCK_STOPPED = 8'h01,
    FAULT_SHORT_LINE    = 8'h02,
    FAULT_LONG_LINE     = 8'h03,
    FAULT_SHORT_FRAME   = 8'h04,
    FAULT_LONG_FRAME    = 8'h05,
    FAULT_FRAME_TIMEOUT = 8'h06,
    FAULT_NO_FRAME      = 8'h07,
    FAULT_OVERFLOW      = 8'h08
  } fault_e;

  // Record header, words 0..3 of the record; words 4..19 hold the 64 signed descriptor bytes
  typedef struct packed {
    logic [15:0] list_index;     // word 3 [31:16]
    angle_t      angle;          // word 3 [15:0]
    logic [15:0] y;              // word 2 [31:16]
    logic [15:0] x;              // word 2 [15:0]
    logic [7:0]  scale;          // word 1 [31:24]
    logic [7:0]  status;         // word 1 [23:16]
    logic [7:0]  flags;          // word 1 [15:8], bit 0 secondary
    logic [7:0]  camera;         // word 1 [7:0]
    frame_t      frame;          // word 0 [31:16]
    logic [15:0] id;             // word 0 [15:0]
  } record_header_t;

  // Word stream between record producers and the host link
  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } stream_word_t;

  // ----------------------------------------------------------------------------------------------
  // Register map, byte addresses (Specification, section Registers)
  // ----------------------------------------------------------------------------------------------
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_VERSION        = 16'h0004;
  localparam logic [15:0] REG_CONTROL        = 16'h0008;
  localparam logic [15:0] REG_SOFT_RESET     = 16'h000C;
  localparam logic [15:0] REG_STATUS         = 16'h0010;
  localparam logic [15:0] REG_TRIGGER_PERIOD = 16'h0014;
  localparam logic [15:0] REG_FRAME_NUMBER   = 16'h0018;
  localparam logic [15:0] REG_FRAME_TIMEOUT  = 16'h001C;
  localparam logic [15:0] REG_CAMERA_STATUS0 = 16'h0020;   // 0x20, 0x24, 0x28, 0x2C
  localparam logic [15:0] REG_LOST_LINES     = 16'h0030;
  localparam logic [15:0] REG_KEYPOINTS_IN   = 16'h0034;
  localparam logic [15:0] REG_RECORDS_OUT    = 16'h0038;
  localparam logic [15:0] REG_LATENCY_MAX    = 16'h003C;
  localparam logic [15:0] REG_LATENCY_LAST   = 16'h0040;
  localparam logic [15:0] REG_SCRATCH        = 16'h0044;
  localparam logic [15:0] REG_FRAMES_DROPPED = 16'h0048;

  localparam logic [31:0] ID_VALUE                = 32'h5355_5246;   // "SURF"
  localparam logic [31:0] VERSION_VALUE           = 32'h0001_0000;
  localparam logic [31:0] TRIGGER_PERIOD_DEFAULT  = 32'd1_833_333;   // 60 Hz at 110 MHz
  localparam logic [31:0] FRAME_TIMEOUT_DEFAULT   = 32'd1_833_333;

  // CONTROL bits
  localparam int unsigned CONTROL_ENGINE_ENABLE    = 0;
  localparam int unsigned CONTROL_PIXEL_ENABLE     = 1;
  localparam int unsigned CONTROL_TRIGGER_ENABLE   = 2;
  localparam int unsigned CONTROL_SECONDARY_ENABLE = 3;
  localparam int unsigned CONTROL_CAMERA_ENABLE    = 4;   // bits 7:4
  localparam logic [31:0] CONTROL_DEFAULT          = 32'h0000_00F7;

  // SOFT_RESET bits, self-clearing
  localparam int unsigned SOFT_RESET_CAMERA = 0;   // bits 3:0
  localparam int unsigned SOFT_RESET_LANE   = 4;   // bits 5:4
  localparam int unsigned SOFT_RESET_SDRAM  = 6;
  localparam int unsigned SOFT_RESET_HOST   = 7;

  // ----------------------------------------------------------------------------------------------
  // Comparisons with a constant in lookup tables
  // ----------------------------------------------------------------------------------------------
  // value >= limit for a constant limit below 2^16, from the least significant bit up, so that
  // the comparison maps to a few LUTs instead of a carry chain and its two feed cells
  function automatic logic not_below(input logic [15:0] value, input int unsigned limit);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 16; i++) result = limit[i] ? (value[i] & result) : (value[i] | result);
    return result;
  endfunction

endpackage
