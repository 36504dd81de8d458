// ------------------------------------------------------------------------------------------------
// sched_pkg.sv : lane-internal types and row bounds
// Specification, section Lane scheduling, builders and normalizer (Row bounds, Memories)
// ------------------------------------------------------------------------------------------------

package sched_pkg;

  import surf_pkg::*;

  // ----------------------------------------------------------------------------------------------
  // Window row bounds (Specification, section Lane scheduling, builders and normalizer)
  // ----------------------------------------------------------------------------------------------
  // Largest bottom minus top corner row over every scale code, angle and 1/16 pixel offset
  localparam int ORIENT_ROW_SPAN    = 41;   // orientation window
  localparam int CELL_ROW_SPAN      = 38;   // one descriptor cell
  localparam int CELL_TOP_SPREAD    = 60;   // cell top row minus the keypoint's first top row
  localparam int KEYPOINT_ROW_SPAN  = 98;   // last cell bottom row minus first cell top row

  // Rows a stripe may run ahead of the lowest row still read
  localparam int STRIPE_LOOKAHEAD   = int'(STRIPE_ROWS) - 1;          // 43

  localparam int TOP_COUNT_ROWS     = 64;    // cell top row counters, modulo
  localparam int CELL_BUCKETS       = 128;   // cell bottom row buckets, modulo

  // ----------------------------------------------------------------------------------------------
  // Scheduler to builder (Specification, section Lane scheduling, Stripe builders)
  // ----------------------------------------------------------------------------------------------
  // Components a run: rectangles of rows and words, each holding every window that overlaps it
  localparam int unsigned BUILD_COMPONENTS = 3;

  typedef struct packed {
    logic        valid;
    row_t        row_first;
    row_t        row_last;
    word_index_t word_first;
    word_index_t word_last;
  } build_component_t;

  // Rows row_first..row_last of one camera and ring slot. Each row fetches one segment for every
  // valid component live on it, in word order; a component is live from the later of its own
  // and the run's first row to its last row, and restarts the integral at its origin, column
  // 4 word_first - 1 and the row above its first live row. Valid components that share a row
  // share no word.
  typedef struct packed {
    camera_t                                    camera;
    slot_t                                      slot;
    row_t                                       row_first;
    row_t                                       row_last;
    build_component_t [BUILD_COMPONENTS-1:0]    component;
  } build_run_t;

  // ----------------------------------------------------------------------------------------------
  // Scheduler and normalizer
  // ----------------------------------------------------------------------------------------------
  typedef struct packed {
    kp_index_t index;
    angle_t    angle;
    keypoint_t keypoint;
  } record_info_t;

  typedef struct packed {
    camera_t     camera;
    frame_t      frame;
    logic [15:0] entries;
  } list_done_t;

  // Slots 0..PARTIAL_SLOTS-1 in 8 bits, cell results addressed {slot, cell}
  localparam int unsigned PARTIAL_CELLS = PARTIAL_SLOTS * CELLS;   // 3072

  // ----------------------------------------------------------------------------------------------
  // Keypoint store and bucket lists
  // ----------------------------------------------------------------------------------------------
  localparam kp_index_t KEYPOINT_NONE = '1;

  // Next slot of a cell bucket list
  typedef struct packed {
    logic          valid;
    partial_slot_t slot;
  } slot_link_t;

  // Store word of keypoint {context, index}: orientation done, angle and the next keypoint of
  // its D list or of the deferred list
  typedef struct packed {
    logic      oriented;
    angle_t    angle;
    kp_index_t next;
  } store_word_t;

  typedef logic signed [11:0] signed_row_t;

  // ----------------------------------------------------------------------------------------------
  // Window rows (Specification, section Algorithm in fixed point)
  // ----------------------------------------------------------------------------------------------
  // value > limit for a constant limit, bit by bit from the least significant end, so that the
  // comparison is a few lookup tables and not a carry chain
  function automatic logic above_limit(input logic [10:0] value, input logic [10:0] limit);
    logic above;
    above = 1'b0;
    for (int i = 0; i < 11; i++) above = limit[i] ? value[i] && above : value[i] || above;
    return above;
  endfunction

  function automatic row_t clamp_row(input signed_row_t value, input int unsigned lines);
    if (value[11]) return '0;
    if (above_limit(value[10:0], 11'(lines - 1))) return row_t'(lines - 1);
    return row_t'(value);
  endfunction

  // Orientation half size ho = (2 sc + 32) >> 6
  function automatic logic [2:0] orient_half(input logic [7:0] scale);
    return 3'(({1'b0, scale} + 9'd16) >> 5);
  endfunction

  // Descriptor Haar half size
  function automatic logic [1:0] descriptor_half(input logic [7:0] scale);
    return 2'((9'(scale) + 9'd32) >> 6);
  endfunction

  // Half extent of a cell's rows, 8 (|sc S| + |sc C|), in units of 2^-21 row
  function automatic logic [27:0] cell_reach(input logic signed [23:0] scaled_sine,
                                             input logic signed [23:0] scaled_cosine);
    logic [23:0] sine_size;
    logic [23:0] cosine_size;
    sine_size   = scaled_sine < 0 ? 24'(-scaled_sine) : 24'(scaled_sine);
    cosine_size = scaled_cosine < 0 ? 24'(-scaled_cosine) : 24'(scaled_cosine);
    return 28'(sine_size) + 28'(cosine_size);
  endfunction

  // Pixels a descriptor reaches from its centre at any angle, ceil(23 sc M / 2^21) with
  // M = 23,170 the largest |C| + |S| of the cosine table; 1,041 / 4,096 bounds 23 M / 2^21
  // from above and gives the exact ceiling for every scale code 76..180.
  function automatic logic [5:0] descriptor_reach(input logic [7:0] scale);
    return 6'(((20'(scale) << 10) + (20'(scale) << 4) + 20'(scale) + 20'd4095) >> 12);
  endfunction

  // Rows of a descriptor at any angle (Specification, section Row bounds): the first row
  // ((y16 2^17 + 2^20 - 23 sc M) >> 21) - 1 - hd and the last row
  // ((y16 2^17 + 2^20 + 23 sc M) >> 21) - 1 + hd, M = 23,170 the largest |C| + |S| of the
  // cosine table. With P = 66,613 sc (23 M / 8 = 66,613.75 rounded down, which gives the same
  // floor and ceiling of 23 sc M / 2^17 for every scale code 0..255) they are
  // (((y16 - 8) 2^14 -+ 2^18 hd -+ P) >> 18), so that a unit may register the product and the
  // two bases first and then form each row in one sum.
  localparam int ANY_ANGLE_FACTOR = 66613;

  typedef logic signed [29:0] any_angle_base_t;

  function automatic logic [24:0] any_angle_product(input logic [7:0] scale);
    return 25'(scale) * 25'(ANY_ANGLE_FACTOR);
  endfunction

  // (y16 - 8) 2^14 - 2^18 hd, and + 2^18 hd for the last row
  function automatic any_angle_base_t any_angle_top_base(input logic [12:0] y,
                                                         input logic [1:0] half);
    return $signed({3'b000, y, 14'd0}) - 30'sd131072 - $signed({10'd0, half, 18'd0});
  endfunction

  function automatic any_angle_base_t any_angle_bottom_base(input logic [12:0] y,
                                                            input logic [1:0] half);
    return $signed({3'b000, y, 14'd0}) - 30'sd131072 + $signed({10'd0, half, 18'd0});
  endfunction

  // First and last row at any angle, before clamping
  function automatic signed_row_t any_angle_top_of(input any_angle_base_t base,
                                                   input logic [24:0] product);
    any_angle_base_t sum;
    sum = base - $signed({5'd0, product});
    return signed_row_t'(sum >>> 18);
  endfunction

  function automatic signed_row_t any_angle_bottom_of(input any_angle_base_t base,
                                                      input logic [24:0] product);
    any_angle_base_t sum;
    sum = base + $signed({5'd0, product});
    return signed_row_t'(sum >>> 18);
  endfunction

  function automatic signed_row_t any_angle_top(input logic [12:0] y, input logic [7:0] scale);
    return any_angle_top_of(any_angle_top_base(y, descriptor_half(scale)),
                            any_angle_product(scale));
  endfunction

  function automatic signed_row_t any_angle_bottom(input logic [12:0] y,
                                                   input logic [7:0] scale);
    return any_angle_bottom_of(any_angle_bottom_base(y, descriptor_half(scale)),
                               any_angle_product(scale));
  endfunction

  function automatic column_t clamp_column(input signed_row_t value);
    if (value[11]) return '0;
    if (above_limit(value[10:0], 11'(FRAME_WIDTH - 1))) return column_t'(FRAME_WIDTH - 1);
    return column_t'(value);
  endfunction

  // Reach of the first cell top row, 23 (|sc S| + |sc C|)
  function automatic logic [27:0] times_23(input logic [27:0] value);
    return (value << 4) + (value << 3) - value;
  endfunction

  // Grid position y 2^17 + 2^20, to which a row offset in units of 2^-21 row is added
  function automatic logic signed [31:0] grid_base(input logic [12:0] y);
    return $signed({2'b00, 13'(y + 13'd8), 17'd0});
  endfunction

endpackage
