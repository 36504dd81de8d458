// ------------------------------------------------------------------------------------------------
// sched_o_stage.sv : orientation stage of the cell scheduler
// Specification, section Lane scheduling, builders and normalizer (O stage, Memories)
// ------------------------------------------------------------------------------------------------

module sched_o_stage
  import surf_pkg::*;
  import sched_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic           clk_core_i,
  input  logic           rst_core_n_i,

  input  logic           start_i,
  input  logic           context_i,
  input  lane_job_t      job_i,
  output logic           idle_o,
  output logic           load_done_o,
  output kp_index_t      valid_count_o,
  output logic           done_o,
  output row_t           d_row_last_o,
  output build_component_t [BUILD_COMPONENTS-1:0] d_components_o,

  output logic           list_request_o,
  output logic [2:0]     list_buffer_o,
  output kp_index_t      list_index_o,
  input  logic           list_grant_i,
  input  list_entry_t    list_entry_i,

  output logic           store_enable_o,
  output logic           store_write_o,
  output logic [10:0]    store_address_o,
  output store_word_t    store_data_o,
  input  store_word_t    store_data_i,

  output logic           first_enable_o,
  output logic           first_write_o,
  output logic [9:0]     first_address_o,
  output kp_index_t      first_data_o,
  input  kp_index_t      first_data_i,

  output build_run_t     run_o,
  output logic           run_valid_o,
  input  logic           run_ready_i,
  output logic [9:0]     row_limit_o,
  input  logic           row_written_i,
  input  logic           row_done_valid_i,
  input  row_t           row_done_row_i,

  output orient_job_t    job_o,
  output logic           job_valid_o,
  input  logic           job_ready_i,
  input  orient_result_t result_i,
  input  logic           result_valid_i,
  output logic           result_ready_o
);

  localparam int unsigned FLIGHT_DEPTH = 4;

  typedef enum logic [4:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_LOAD_REQUEST,
    STATE_LOAD_WAIT,
    STATE_LOAD_ENTRY,
    STATE_LOAD_EDGES,
    STATE_LOAD_ROWS,
    STATE_LOAD_CLAMP,
    STATE_LOAD_HEAD,
    STATE_LOAD_PUSH,
    STATE_RUN_START,
    STATE_CHOOSE,
    STATE_HEAD_READ,
    STATE_HEAD,
    STATE_POP,
    STATE_ISSUE_REQUEST,
    STATE_ISSUE_WAIT,
    STATE_ISSUE_ENTRY,
    STATE_RESULT_READ,
    STATE_RESULT_PUSH,
    STATE_DONE
  } state_e;

  // Keypoint in flight: the bottom row of its orientation window, for the frontier
  typedef struct packed {
    row_t        bottom;
  } flight_t;

  state_e        state_q;
  logic          context_q;
  lane_job_t     job_q;
  logic [10:0]   clear_index_q;
  kp_index_t     entry_index_q;
  kp_index_t     valid_count_q;
  list_entry_t   entry_q;
  row_t          top_min_q;
  row_t          bottom_min_q;
  row_t          bottom_max_q;
  row_t          bucket_q;
  logic [9:0]    bucket_next_q;
  logic [9:0]    rows_done_q;
  logic [2:0]    rows_open_q;
  kp_index_t     pop_index_q;
  logic          run_valid_q;
  orient_job_t   job_q_out;
  logic          job_valid_q;

  flight_t       flight_q [FLIGHT_DEPTH];
  logic [2:0]    flight_count_q;
  logic [1:0]    flight_read_q;
  logic [1:0]    flight_write_q;
  flight_t       flight_head;
  logic [9:0]    frontier;

  orient_result_t result_q;

  // List reads in flight: bit k set k + 1 cycles after a grant, the entry valid at the last bit
  logic [LIST_READ_LATENCY-1:0] list_shift_q;
  logic                         list_arriving;

  // ----------------------------------------------------------------------------------------------
  // Window rows of a loaded entry: top (4 y16 + 32 - 5 sc) / 64 - 1 - ho and bottom
  // (4 y16 + 32 + 5 sc) / 64 - 1 + ho, with the row offsets folded into the edges as
  // multiples of 64, over three cycles. The extent and its row offset are added once for the
  // rows and the columns; the descriptor's reach and half size are added once, and its
  // centre is taken less one, ((p16 + 8) >> 4) - 1 = (p16 - 8) >> 4, so that each column
  // bound is one sum (the same values modulo 2^17 and 2^12). The descriptor's rows at any
  // angle are the exact ones of section Row bounds: the product 66,613 sc and the two bases
  // are registered, then each row is one sum.
  // ----------------------------------------------------------------------------------------------
  logic signed [16:0] centre_q;
  logic signed [16:0] extent_q;
  logic signed [16:0] above_q;
  logic signed [16:0] below_q;
  logic signed [16:0] edge_top_q;
  logic signed [16:0] edge_bottom_q;
  row_t               entry_top_row_q;
  logic [2:0]         entry_half;
  logic signed [16:0] column_centre_q;
  logic signed [16:0] edge_left_q;
  logic signed [16:0] edge_right_q;
  word_index_t        entry_left_q;
  word_index_t        entry_right_q;
  word_index_t        entry_d_left_q;
  signed_row_t        d_centre_q;
  logic [5:0]         d_reach_q;
  logic [1:0]         d_half_q;
  signed_row_t        d_left_q;
  signed_row_t        d_right_q;
  word_index_t        entry_d_right_q;
  logic [24:0]        d_product_q;
  any_angle_base_t    d_top_base_q;
  any_angle_base_t    d_bottom_base_q;
  signed_row_t        d_top_q;
  signed_row_t        d_bottom_q;
  row_t               entry_d_top_q;
  row_t               entry_d_bottom_q;
  row_t               d_row_max_q;

  logic signed [16:0] extent_above;
  logic signed [16:0] extent_below;
  signed_row_t        d_span;

  assign entry_half   = orient_half(entry_q.keypoint.scale);
  assign extent_above = extent_q + above_q;
  assign extent_below = extent_q + below_q;
  assign d_span       = signed_row_t'({1'b0, d_reach_q}) + signed_row_t'({1'b0, d_half_q});

  always_ff @(posedge clk_core_i) begin
    if (state_q == STATE_LOAD_EDGES) begin
      column_centre_q <= $signed({1'b0, entry_q.keypoint.x, 2'b00}) + 17'sd32;
      d_centre_q      <= signed_row_t'(($signed({2'b00, entry_q.keypoint.x}) - 16'sd8) >>> 4);
      d_reach_q       <= descriptor_reach(entry_q.keypoint.scale);
      d_half_q        <= descriptor_half(entry_q.keypoint.scale);
      d_product_q     <= any_angle_product(entry_q.keypoint.scale);
      d_top_base_q    <= any_angle_top_base(entry_q.keypoint.y,
                                            descriptor_half(entry_q.keypoint.scale));
      d_bottom_base_q <= any_angle_bottom_base(entry_q.keypoint.y,
                                               descriptor_half(entry_q.keypoint.scale));
      centre_q <= $signed({2'b00, entry_q.keypoint.y, 2'b00}) + 17'sd32;
      extent_q <= $signed({7'd0, entry_q.keypoint.scale, 2'b00})
                  + $signed({9'd0, entry_q.keypoint.scale});
      above_q  <= $signed({8'd0, 3'(entry_half + 3'd1), 6'd0});
      below_q  <= $signed({8'd0, 3'(entry_half - 3'd1), 6'd0});
    end
    if (state_q == STATE_LOAD_ROWS) begin
      edge_top_q    <= centre_q - extent_above;
      edge_bottom_q <= centre_q + extent_below;
      edge_left_q   <= column_centre_q - extent_above;
      edge_right_q  <= column_centre_q + extent_below;
      d_left_q      <= d_centre_q - d_span;
      d_right_q     <= d_centre_q + d_span;
      d_top_q       <= any_angle_top_of(d_top_base_q, d_product_q);
      d_bottom_q    <= any_angle_bottom_of(d_bottom_base_q, d_product_q);
    end
    if (state_q == STATE_LOAD_CLAMP) begin
      entry_top_row_q <= clamp_row(signed_row_t'(edge_top_q >>> 6), FRAME_LINES);
      bucket_q        <= clamp_row(signed_row_t'(edge_bottom_q >>> 6), FRAME_LINES);
      entry_left_q    <= 8'(clamp_column(signed_row_t'(edge_left_q >>> 6)) >> 2);
      entry_right_q   <= 8'(clamp_column(signed_row_t'(edge_right_q >>> 6)) >> 2);
      entry_d_left_q  <= 8'(clamp_column(d_left_q) >> 2);
      entry_d_right_q <= 8'(clamp_column(d_right_q) >> 2);
      entry_d_top_q   <= clamp_row(d_top_q, FRAME_LINES);
      entry_d_bottom_q <= clamp_row(d_bottom_q, FRAME_LINES);
    end
  end

  // O bucket heads, one list of keypoints a bottom row
  logic        bucket_enable;
  logic        bucket_write;
  logic [8:0]  bucket_address;
  kp_index_t   bucket_data;
  kp_index_t   bucket_head;
  kp_index_t   bucket_memory_q [512];

  always_ff @(posedge clk_core_i) begin
    if (bucket_enable) begin
      if (bucket_write) bucket_memory_q[bucket_address] <= bucket_data;
      bucket_head <= bucket_memory_q[bucket_address];
    end
  end

  // O links, the next keypoint of each keypoint's O bucket, for the job of the O stage only
  logic        link_enable;
  logic        link_write;
  kp_index_t   link_address;
  kp_index_t   link_next;
  kp_index_t   link_memory_q [1024];

  always_ff @(posedge clk_core_i) begin
    if (link_enable) begin
      if (link_write) link_memory_q[link_address] <= bucket_head;
      link_next <= link_memory_q[link_address];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Frontier: lowest bottom row whose keypoints are not all oriented
  // ----------------------------------------------------------------------------------------------
  assign flight_head = flight_q[flight_read_q];
  assign frontier    = flight_count_q != 3'd0 ? 10'(flight_head.bottom) : bucket_next_q;

  // Builder row limit, registered: one cycle behind the frontier, which does not fall within a
  // job. At a job's start the run is offered with the new frontier, and the builder requests its
  // first row in the cycle after it takes the run, when the limit has followed.
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) row_limit_o <= 10'(STRIPE_LOOKAHEAD - ORIENT_ROW_SPAN);
    else row_limit_o <= frontier + 10'(STRIPE_LOOKAHEAD - ORIENT_ROW_SPAN);
  end

  // ----------------------------------------------------------------------------------------------
  // Memory ports
  // ----------------------------------------------------------------------------------------------
  always_comb begin
    bucket_enable   = 1'b0;
    bucket_write    = 1'b0;
    bucket_address  = bucket_next_q[8:0];
    bucket_data     = KEYPOINT_NONE;
    link_enable     = 1'b0;
    link_write      = 1'b0;
    link_address    = bucket_head;
    store_enable_o  = 1'b0;
    store_write_o   = 1'b0;
    store_address_o = {context_q, result_q.index};
    store_data_o    = '0;
    first_enable_o  = 1'b0;
    first_write_o   = 1'b0;
    first_address_o = {context_q, entry_d_top_q};
    first_data_o    = entry_index_q;

    case (state_q)
      STATE_CLEAR: begin
        bucket_enable   = clear_index_q < 11'd512;
        bucket_write    = 1'b1;
        bucket_address  = clear_index_q[8:0];
        first_enable_o  = 1'b1;
        first_write_o   = 1'b1;
        first_address_o = clear_index_q[9:0];
        first_data_o    = KEYPOINT_NONE;
      end
      // Load: the O bucket by bottom row and the D list of the any-angle top row
      STATE_LOAD_HEAD: begin
        bucket_enable  = 1'b1;
        bucket_address = bucket_q;
        first_enable_o = 1'b1;
      end
      STATE_LOAD_PUSH: begin
        bucket_enable      = entry_q.check == 3'd0;
        bucket_write       = 1'b1;
        bucket_address     = bucket_q;
        bucket_data        = entry_index_q;
        link_enable        = entry_q.check == 3'd0;
        link_write         = 1'b1;
        link_address       = entry_index_q;
        first_enable_o     = entry_q.check == 3'd0;
        first_write_o      = 1'b1;
        store_enable_o     = entry_q.check == 3'd0;
        store_write_o      = 1'b1;
        store_address_o    = {context_q, entry_index_q};
        store_data_o.next  = first_data_i;
      end
      STATE_CHOOSE: begin
        bucket_enable = 1'b1;
      end
      STATE_HEAD_READ: begin
        link_enable = 1'b1;
      end
      STATE_POP: begin
        bucket_enable = 1'b1;
        bucket_write  = 1'b1;
        bucket_data   = link_next;
      end
      // Result: angle and orientation flag into the store, the D list link kept
      STATE_RESULT_READ: begin
        store_enable_o = 1'b1;
      end
      STATE_RESULT_PUSH: begin
        store_enable_o        = 1'b1;
        store_write_o         = 1'b1;
        store_data_o.oriented = 1'b1;
        store_data_o.angle    = result_q.angle;
        store_data_o.next     = store_data_i.next;
      end
      default: ;
    endcase
  end

  // ----------------------------------------------------------------------------------------------
  // Build components: the orientation windows for the O builder, the descriptors at any angle
  // for every sweep of the D stage, in one unit. A valid entry gives its orientation window
  // in its head state, which waits until the unit is ready and no descriptor rectangle waits;
  // its descriptor rectangle is held and given as soon as the unit is ready again.
  // ----------------------------------------------------------------------------------------------
  build_component_t                              o_window;
  build_component_t                              d_window_q;
  logic                                          d_window_valid_q;
  build_component_t                              window;
  logic                                          window_set;
  logic                                          window_valid;
  build_component_t [1:0][BUILD_COMPONENTS-1:0]  components;
  logic                                          unit_ready;
  logic                                          components_ready;
  logic                                          components_clear;
  logic                                          o_window_valid;

  assign components_ready = unit_ready && !d_window_valid_q;

  // A valid entry in its head state with its window not yet given, registered: set by the
  // clamp state, which always leads to the head state, and kept while the unit is not ready
  logic                                          head_open_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) head_open_q <= 1'b0;
    else head_open_q <= entry_q.check == 3'd0 && (state_q == STATE_LOAD_CLAMP
                                                   || (state_q == STATE_LOAD_HEAD
                                                       && !components_ready));
  end

  // The clear, registered, reaches the unit in the cycle after the job's start; the unit is
  // idle then, since the previous job's load waited for it, and no window comes before the
  // first entry's head state
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) components_clear <= 1'b0;
    else components_clear <= state_q == STATE_IDLE && start_i;
  end

  assign o_window_valid   = head_open_q && components_ready;
  assign window_valid     = o_window_valid || (d_window_valid_q && unit_ready);
  assign window_set       = !o_window_valid;
  assign window           = o_window_valid ? o_window : d_window_q;

  always_comb begin
    o_window            = '0;
    o_window.row_first  = entry_top_row_q;
    o_window.row_last   = bucket_q;
    o_window.word_first = entry_left_q;
    o_window.word_last  = entry_right_q;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      d_window_q       <= '0;
      d_window_valid_q <= 1'b0;
    end else begin
      if (o_window_valid) begin
        d_window_valid_q      <= 1'b1;
        d_window_q.valid      <= 1'b1;
        d_window_q.row_first  <= entry_d_top_q;
        d_window_q.row_last   <= entry_d_bottom_q;
        d_window_q.word_first <= entry_d_left_q;
        d_window_q.word_last  <= entry_d_right_q;
      end else if (unit_ready) begin
        d_window_valid_q <= 1'b0;
      end
    end
  end

  sched_components u_components (
    .clk_core_i     (clk_core_i),
    .rst_core_n_i   (rst_core_n_i),
    .clear_i        (components_clear),
    .window_i       (window),
    .window_set_i   (window_set),
    .window_valid_i (window_valid),
    .ready_o        (unit_ready),
    .components_o   (components)
  );

  assign d_components_o = components[1];

  // ----------------------------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------------------------
  logic head_ready;
  logic flight_pop;
  logic flight_push;

  assign head_ready = bucket_next_q < rows_done_q
                      && 32'(flight_count_q) < FLIGHT_DEPTH && !job_valid_q;
  assign flight_push = state_q == STATE_ISSUE_ENTRY;
  assign flight_pop  = state_q == STATE_RESULT_PUSH;

  assign list_arriving  = list_shift_q[LIST_READ_LATENCY-2];

  assign idle_o         = state_q == STATE_IDLE;
  assign list_request_o = state_q == STATE_LOAD_REQUEST || state_q == STATE_ISSUE_REQUEST;
  assign list_buffer_o  = job_q.list_buffer;
  assign list_index_o   = state_q == STATE_LOAD_REQUEST ? entry_index_q : pop_index_q;
  assign valid_count_o  = valid_count_q;
  assign result_ready_o = state_q == STATE_RESULT_PUSH;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q        <= STATE_CLEAR;
      context_q      <= 1'b0;
      job_q          <= '0;
      clear_index_q  <= '0;
      entry_index_q  <= '0;
      valid_count_q  <= '0;
      entry_q        <= '0;
      top_min_q      <= '0;
      d_row_max_q    <= '0;
      bottom_min_q   <= '0;
      bottom_max_q   <= '0;
      bucket_next_q  <= '0;
      rows_done_q    <= '0;
      rows_open_q    <= '0;
      pop_index_q    <= '0;
      list_shift_q   <= '0;
      run_valid_q    <= 1'b0;
      job_valid_q    <= 1'b0;
      job_q_out      <= '0;
      flight_count_q <= '0;
      flight_read_q  <= '0;
      flight_write_q <= '0;
      result_q       <= '0;
      load_done_o    <= 1'b0;
      done_o         <= 1'b0;
    end else begin
      load_done_o <= 1'b0;
      done_o      <= 1'b0;
      list_shift_q <= {list_shift_q[LIST_READ_LATENCY-2:0], list_grant_i};

      // Rows written by the builder and not yet reported done
      case ({row_written_i, row_done_valid_i})
        2'b10:   rows_open_q <= rows_open_q + 3'd1;
        2'b01:   rows_open_q <= rows_open_q - 3'd1;
        default: ;
      endcase
      if (row_done_valid_i) rows_done_q <= 10'(row_done_row_i) + 10'd1;

      if (run_valid_q && run_ready_i) run_valid_q <= 1'b0;
      if (job_valid_q && job_ready_i) job_valid_q <= 1'b0;

      case ({flight_push, flight_pop})
        2'b10:   flight_count_q <= flight_count_q + 3'd1;
        2'b01:   flight_count_q <= flight_count_q - 3'd1;
        default: ;
      endcase
      if (flight_push) flight_write_q <= flight_write_q + 2'd1;
      if (flight_pop) flight_read_q <= flight_read_q + 2'd1;

      case (state_q)
        STATE_CLEAR: begin
          clear_index_q <= clear_index_q + 11'd1;
          if (clear_index_q == 11'd1023) state_q <= STATE_IDLE;
        end

        STATE_IDLE: begin
          if (start_i) begin
            context_q     <= context_i;
            job_q         <= job_i;
            entry_index_q <= '0;
            valid_count_q <= '0;
            top_min_q     <= row_t'(FRAME_LINES - 1);
            d_row_max_q   <= '0;
            bottom_min_q  <= row_t'(FRAME_LINES - 1);
            bottom_max_q  <= '0;
            state_q       <= job_i.count == '0 ? STATE_RUN_START : STATE_LOAD_REQUEST;
          end
        end

        // Entries of the list buffer into O buckets by bottom row
        STATE_LOAD_REQUEST: begin
          if (list_grant_i) state_q <= STATE_LOAD_WAIT;
        end
        STATE_LOAD_WAIT: if (list_arriving) state_q <= STATE_LOAD_ENTRY;
        STATE_LOAD_ENTRY: begin
          entry_q <= list_entry_i;
          state_q <= STATE_LOAD_EDGES;
        end
        STATE_LOAD_EDGES: state_q <= STATE_LOAD_ROWS;
        STATE_LOAD_ROWS:  state_q <= STATE_LOAD_CLAMP;
        STATE_LOAD_CLAMP: state_q <= STATE_LOAD_HEAD;
        STATE_LOAD_HEAD: begin
          if (entry_q.check != 3'd0 || components_ready) state_q <= STATE_LOAD_PUSH;
          if (entry_q.check == 3'd0) begin
            if (entry_top_row_q < top_min_q) top_min_q <= entry_top_row_q;
            if (entry_d_top_q > d_row_max_q) d_row_max_q <= entry_d_top_q;
            if (bucket_q < bottom_min_q) bottom_min_q <= bucket_q;
            if (bucket_q > bottom_max_q) bottom_max_q <= bucket_q;
          end
        end
        STATE_LOAD_PUSH: begin
          if (entry_q.check == 3'd0) valid_count_q <= valid_count_q + 10'd1;
          entry_index_q <= entry_index_q + 10'd1;
          state_q <= entry_index_q + 10'd1 == job_q.count ? STATE_RUN_START : STATE_LOAD_REQUEST;
        end

        // Builder run over the rows of every window
        STATE_RUN_START: begin
          if (!run_valid_q && run_ready_i && rows_open_q == 3'd0 && components_ready) begin
            load_done_o   <= 1'b1;
            bucket_next_q <= 10'(bottom_min_q);
            rows_done_q   <= 10'(top_min_q);
            if (valid_count_q == '0) begin
              state_q <= STATE_DONE;
            end else begin
              run_valid_q <= 1'b1;
              state_q     <= STATE_CHOOSE;
            end
          end
        end

        STATE_CHOOSE: begin
          if (result_valid_i) begin
            result_q <= result_i;
            state_q  <= STATE_RESULT_READ;
          end else if (bucket_next_q > 10'(bottom_max_q)) begin
            if (flight_count_q == 3'd0 && !job_valid_q) state_q <= STATE_DONE;
          end else begin
            state_q <= STATE_HEAD_READ;
          end
        end

        STATE_HEAD_READ: begin
          pop_index_q <= bucket_head;
          state_q     <= STATE_HEAD;
        end
        STATE_HEAD: begin
          if (pop_index_q == KEYPOINT_NONE) begin
            bucket_next_q <= bucket_next_q + 10'd1;
            state_q       <= STATE_CHOOSE;
          end else if (head_ready) begin
            state_q <= STATE_POP;
          end else begin
            state_q <= STATE_CHOOSE;
          end
        end

        STATE_POP: state_q <= STATE_ISSUE_REQUEST;

        STATE_ISSUE_REQUEST: begin
          if (list_grant_i) state_q <= STATE_ISSUE_WAIT;
        end
        STATE_ISSUE_WAIT: if (list_arriving) state_q <= STATE_ISSUE_ENTRY;
        STATE_ISSUE_ENTRY: begin
          job_q_out.index                  <= pop_index_q;
          job_q_out.x                      <= list_entry_i.keypoint.x;
          job_q_out.y                      <= list_entry_i.keypoint.y;
          job_q_out.scale                  <= list_entry_i.keypoint.scale;
          job_valid_q                      <= 1'b1;
          flight_q[flight_write_q].bottom <= row_t'(bucket_next_q);
          state_q                          <= STATE_CHOOSE;
        end

        // Result: read the keypoint's store word, then write it back with angle and flag
        STATE_RESULT_READ:  state_q <= STATE_RESULT_PUSH;
        STATE_RESULT_PUSH: begin
          state_q <= STATE_CHOOSE;
        end

        STATE_DONE: begin
          done_o  <= 1'b1;
          state_q <= STATE_IDLE;
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  always_comb begin
    run_o            = '0;
    run_o.camera     = job_q.camera;
    run_o.slot       = job_q.slot;
    run_o.row_first  = top_min_q;
    run_o.row_last   = bottom_max_q;
    run_o.component  = components[0];
  end

  assign run_valid_o    = run_valid_q;
  assign d_row_last_o   = d_row_max_q;

  logic unused_bits;
  assign unused_bits = ^{store_data_i.oriented, store_data_i.angle, job_q.frame, job_q.entries,
                         result_q.angle_second, result_q.second_valid,
                         result_q.zero_vector};
  assign job_o       = job_q_out;
  assign job_valid_o = job_valid_q;

endmodule
