// ------------------------------------------------------------------------------------------------
// sched_d_stage.sv : descriptor stage of the cell scheduler
// Specification, section Lane scheduling, builders and normalizer (D stage, Memories)
// ------------------------------------------------------------------------------------------------

module sched_d_stage
  import surf_pkg::*;
  import sched_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic                 clk_core_i,
  input  logic                 rst_core_n_i,

  input  logic                 start_i,
  input  logic                 context_i,
  input  lane_job_t            job_i,
  input  kp_index_t            valid_count_i,
  input  logic                 orient_open_i,
  input  row_t                 row_last_i,
  input  build_component_t [BUILD_COMPONENTS-1:0] components_i,
  output logic                 idle_o,
  output logic                 done_o,

  output logic                 list_request_o,
  output logic [2:0]           list_buffer_o,
  output kp_index_t            list_index_o,
  input  logic                 list_grant_i,
  input  list_entry_t          list_entry_i,

  output logic                 store_enable_o,
  output logic                 store_write_o,
  output logic [10:0]          store_address_o,
  output store_word_t          store_data_o,
  input  store_word_t          store_data_i,
  input  logic                 store_busy_i,

  output logic                 first_enable_o,
  output logic                 first_write_o,
  output logic [9:0]           first_address_o,
  output kp_index_t            first_data_o,
  input  kp_index_t            first_data_i,

  output logic [9:0]           trig_address_o,
  input  trig_t                trig_data_i,

  output build_run_t           run_o,
  output logic                 run_valid_o,
  input  logic                 run_ready_i,
  output logic [9:0]           row_limit_o,
  output logic                 stop_o,
  input  logic                 row_written_i,
  input  logic                 row_done_valid_i,
  input  row_t                 row_done_row_i,

  output cell_job_t [1:0]      cell_job_o,
  output logic [1:0]           cell_job_valid_o,
  input  logic [1:0]           cell_job_ready_i,
  input  logic [1:0]           cell_done_i,

  input  partial_slot_t        info_slot_i,
  input  logic                 info_request_i,
  output logic                 info_ready_o,
  output record_info_t         info_o,
  output logic                 info_valid_o,
  output camera_t              camera_o,
  output frame_t               frame_o,

  output list_done_t           list_done_o,
  output logic                 list_done_valid_o,
  input  logic                 list_done_ready_i,
  input  logic                 slot_free_valid_i,
  input  partial_slot_t        slot_free_i,
  input  logic                 record_sent_valid_i,
  input  kp_index_t            record_sent_index_i,
  output logic                 record_mark_valid_o,
  output logic [2:0]           record_mark_buffer_o,
  output kp_index_t            record_mark_index_o
);

  localparam int unsigned QUEUE_DEPTH  = 32;
  localparam int unsigned PIPE_LOAD    = 4;
  localparam int unsigned TOP_DEPTH    = 8;

  typedef enum logic [5:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_SWEEP_START,
    STATE_CHOOSE,
    STATE_DECIDE,
    STATE_EXPAND_POP,
    STATE_FIRST_HEAD,
    STATE_FIRST_EVALUATE,
    STATE_FIRST_POLL,
    STATE_FIRST_FLAG,
    STATE_FIRST_CHECK,
    STATE_LOAD_REQUEST,
    STATE_LOAD_WAIT,
    STATE_LOAD_ENTRY,
    STATE_LOAD_COSINE,
    STATE_LOAD_SINE,
    STATE_LOAD_TRIG,
    STATE_LOAD_SCALE,
    STATE_LOAD_REACH,
    STATE_LOAD_SPAN,
    STATE_LOAD_POSITION,
    STATE_LOAD_ROW,
    STATE_FIRST_POP,
    STATE_RELINK_READ,
    STATE_RELINK_PUSH,
    STATE_ADMIT,
    STATE_DEFER_BACK,
    STATE_CELLS,
    STATE_CELLS_DRAIN,
    STATE_BUCKET_READ,
    STATE_BUCKET_PUSH,
    STATE_INFO,
    STATE_SWEEP_END,
    STATE_LIST_DONE
  } state_e;

  typedef enum logic [1:0] {
    OPERATION_CANDIDATE,
    OPERATION_EXPAND,
    OPERATION_INFO
  } operation_e;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_ACTIVE,
    RUN_STOPPING
  } run_state_e;

  typedef struct packed {
    cell_job_t  job;
    logic [5:0] top;
  } queue_entry_t;

  // One-hot, so that each state is a single register bit in the next-state and port logic
  (* fsm_encoding = "one-hot" *) state_e state_q;
  operation_e    operation_q;
  run_state_e    run_state_q;
  logic          context_q;
  lane_job_t     job_q;
  kp_index_t     valid_count_q;
  logic          sweep_first_q;     // first sweep of the job, for the testbench's hang report
  logic [9:0]    top_row_q;
  logic [9:0]    rows_done_q;
  logic [9:0]    bucket_row_q;
  logic [2:0]    rows_open_q;
  logic          run_valid_q;
  kp_index_t     popped_q;          // keypoints admitted
  kp_index_t     records_sent_q;
  logic [11:0]   cells_open_q;
  logic [6:0]    clear_index_q;

  // List reads in flight: bit k set k + 1 cycles after a grant, the entry valid at the last bit
  logic [LIST_READ_LATENCY-1:0] list_shift_q;
  logic                         list_arriving;

  // Components of every sweep, from the job's descriptors at any angle
  build_component_t [BUILD_COMPONENTS-1:0] job_components_q;

  // D lists: head of the top row's list, the first keypoint left in a list for the next sweep,
  // the last row that holds a list, and whether the sweep has read down to that row
  kp_index_t     current_head_q;
  kp_index_t     later_head_q;
  row_t          list_last_q;
  logic          sweep_passed_q;

  logic          admit_now;
  logic          cells_admitted;
  logic          run_startable_q;
  logic          run_may_start;

  // Keypoint being loaded or admitted
  partial_slot_t slot_q;
  kp_index_t     keypoint_index_q;
  keypoint_t     keypoint_q;
  store_word_t   keypoint_word_q;
  logic          candidate_q;       // loaded keypoint not yet admitted or relinked
  trig_t         cosine_q;
  trig_t         sine_q;
  logic [27:0]   reach_q;
  row_t          first_row_q;
  logic signed [31:0] row_low_base_q;
  logic signed [31:0] row_high_base_q;
  logic signed [31:0] offset_start_q;
  logic signed [31:0] step_across_q;
  logic signed [31:0] step_down_q;
  logic [1:0]    half_q;

  logic          bucket_empty_q;
  logic          bucket_check_q;
  logic          bucket_advance;
  logic          bucket_touch;

  // Conditions of the next operation, registered in the choose state
  logic          flag_info_q;
  logic          flag_expand_q;
  logic          flag_sweep_end_q;
  logic          flag_first_head_q;
  logic          flag_top_free_q;
  logic          flag_advance_q;
  logic          flag_stop_q;
  partial_slot_t expand_slot_q;

  // Orientation flag of the store's port B, registered every cycle: the flag polled in the poll
  // state is on the block RAM output in the flag state and decided on in the check state, so
  // no logic follows the block RAM output
  logic          flag_oriented_q;

  // ----------------------------------------------------------------------------------------------
  // Slot memory: per slot its keypoint, rows issued so far (cells with bottom row below this
  // value) and the next slot in its cell bucket, and above them the list of freed slots
  // ----------------------------------------------------------------------------------------------
  typedef struct packed {
    kp_index_t  keypoint;
    logic [9:0] issued;
    slot_link_t link;
  } slot_word_t;

  (* no_rw_check *) slot_word_t slot_memory_q [512];
  logic          slot_write;
  logic [8:0]    slot_write_address;
  slot_word_t    slot_write_data;
  logic [8:0]    slot_read_address;
  slot_word_t    slot_read_q;

  always_ff @(posedge clk_core_i) begin
    if (slot_write) slot_memory_q[slot_write_address] <= slot_write_data;
    slot_read_q <= slot_memory_q[slot_read_address];
  end

  // Slots: fresh numbers first, then freed ones
  logic [8:0]    fresh_q;
  logic [8:0]    recycle_write_q;
  logic [8:0]    recycle_read_q;
  logic          slot_available;
  logic          free_pending_q;
  partial_slot_t free_pending_slot_q;
  logic [7:0]    free_pending_index_q;

  assign slot_available = 32'(fresh_q) < PARTIAL_SLOTS || recycle_write_q != recycle_read_q;

  // The next free slot and the availability are registered, so an admission does not see a
  // slot freed in the cycle before it. A freed slot is read from the memory in the cycle before
  // the admission.
  logic          slot_ready_q;
  logic          slot_fresh_q;
  partial_slot_t slot_fresh_number_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      slot_ready_q    <= 1'b0;
      run_startable_q <= 1'b0;
    end else begin
      slot_ready_q    <= slot_available && !cells_admitted;
      run_startable_q <= run_may_start && !cells_admitted;
    end
  end

  always_ff @(posedge clk_core_i) begin
    slot_fresh_q        <= 32'(fresh_q) < PARTIAL_SLOTS;
    slot_fresh_number_q <= fresh_q[7:0];
  end

  // Cell buckets: slots by the lowest bottom row of their cells still to issue
  (* ram_style = "distributed" *) slot_link_t bucket_head_q [CELL_BUCKETS];
  slot_link_t              bucket_read;
  logic [6:0]              bucket_read_index_q;
  logic                    bucket_write;
  logic [6:0]              bucket_write_index;
  slot_link_t              bucket_write_head;
  logic [6:0]              bucket_index;
  logic                    bucket_ready;

  assign bucket_index = bucket_row_q[6:0];
  assign bucket_ready = bucket_check_q && !bucket_empty_q && bucket_row_q < rows_done_q;

  // Open cells by top row, modulo 64
  logic [9:0]    top_count_q [TOP_COUNT_ROWS];
  logic [5:0]    top_update_row;
  logic          top_update;
  logic          top_increment;
  logic [9:0]    top_count_here;

  assign top_count_here = top_count_q[top_row_q[5:0]];

  // ----------------------------------------------------------------------------------------------
  // Issue queue and pipe dispatch
  // ----------------------------------------------------------------------------------------------
  queue_entry_t  queue_q [QUEUE_DEPTH];
  logic [5:0]    queue_write_q;
  logic [5:0]    queue_read_q;
  logic [5:0]    queue_count;
  logic          queue_push;
  queue_entry_t  queue_in;
  logic          queue_pop;
  queue_entry_t  queue_head;

  logic          head_valid_q;
  queue_entry_t  head_q;
  logic          head_load;

  assign queue_count = queue_write_q - queue_read_q + 6'(head_valid_q);
  assign queue_head  = head_q;

  always_ff @(posedge clk_core_i) begin
    if (queue_push) queue_q[queue_write_q[4:0]] <= queue_in;
  end

  logic [1:0]      pipe_valid_q;
  cell_job_t [1:0] pipe_job_q;
  logic [2:0]      pipe_load_q [2];
  logic [2:0]      pipe_top_write_q [2];
  logic [2:0]      pipe_top_read_q [2];
  logic [2:0]      pipe_done_q [2];
  logic [1:0]      pipe_free;
  logic            dispatch;
  logic            dispatch_pipe;
  logic            retire;
  logic            retire_pipe;
  logic [5:0]      retire_top;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pipe_free[p] = (!pipe_valid_q[p] || cell_job_ready_i[p]) && pipe_load_q[p] != 3'(PIPE_LOAD);
    end
    dispatch      = head_valid_q && pipe_free != 2'b00;
    dispatch_pipe = pipe_free == 2'b10 || (pipe_free == 2'b11 && pipe_load_q[1] <= pipe_load_q[0]);
    queue_pop     = head_load;
  end

  // The memory feeds a head register, so dispatch reads no memory
  assign head_load   = queue_write_q != queue_read_q && (!head_valid_q || dispatch);

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) head_valid_q <= 1'b0;
    else if (head_load) head_valid_q <= 1'b1;
    else if (dispatch) head_valid_q <= 1'b0;
  end

  always_ff @(posedge clk_core_i) begin
    if (head_load) head_q <= queue_q[queue_read_q[4:0]];
  end

  // Room for the 16 cells of a keypoint, registered; cells are pushed only by the cell loop,
  // which is never running in the cycle before an expansion or admission is decided.
  logic queue_room_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) queue_room_q <= 1'b0;
    else queue_room_q <= queue_count <= 6'(QUEUE_DEPTH - CELLS);
  end

  // Retire one completed cell a cycle, when the top counters are not taken by an admission
  logic [1:0] pipe_loaded;
  logic [1:0] pipe_taken;

  // The top of each pipe's oldest cell is registered, so a pipe retires at most every other
  // cycle and the register has caught up with the read pointer.
  logic [5:0] pipe_head_top_q [2];
  logic       retired_q;

  assign retire      = !top_update && !retired_q
                       && (pipe_done_q[0] != 3'd0 || pipe_done_q[1] != 3'd0);
  assign retire_pipe = pipe_done_q[0] == 3'd0;
  assign retire_top  = pipe_head_top_q[retire_pipe];

  // Tops of the cells of each pipe, in dispatch order
  for (genvar p = 0; p < 2; p++) begin : g_pipe_top
    logic [5:0] top_q [TOP_DEPTH];

    always_ff @(posedge clk_core_i) begin
      if (pipe_loaded[p]) top_q[pipe_top_write_q[p]] <= queue_head.top;
      pipe_head_top_q[p] <= top_q[pipe_top_read_q[p]];
    end
  end

  // Open cells count the admission and the retirement of the cycle before, so that no state
  // decode lies before their adder. The counter is used only by the flags registered in the
  // choose state, which is never in the cycle after an admission; a retirement counted a cycle
  // late only delays a sweep end or a stop by one pass.
  logic       admitted_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      retired_q  <= 1'b0;
      admitted_q <= 1'b0;
    end else begin
      retired_q  <= retire;
      admitted_q <= cells_admitted;
    end
  end

  assign pipe_loaded = {dispatch && dispatch_pipe, dispatch && !dispatch_pipe};
  assign pipe_taken  = {retire && retire_pipe, retire && !retire_pipe};

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      pipe_valid_q     <= '0;
      pipe_load_q      <= '{default: '0};
      pipe_top_write_q <= '{default: '0};
      pipe_top_read_q  <= '{default: '0};
      pipe_done_q      <= '{default: '0};
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pipe_valid_q[p] && cell_job_ready_i[p]) pipe_valid_q[p] <= 1'b0;
        if (pipe_loaded[p]) begin
          pipe_valid_q[p] <= 1'b1;
          pipe_top_write_q[p] <= pipe_top_write_q[p] + 3'd1;
        end
        if (pipe_taken[p]) pipe_top_read_q[p] <= pipe_top_read_q[p] + 3'd1;
        case ({pipe_loaded[p], cell_done_i[p]})
          2'b10:   pipe_load_q[p] <= pipe_load_q[p] + 3'd1;
          2'b01:   pipe_load_q[p] <= pipe_load_q[p] - 3'd1;
          default: ;
        endcase
        case ({cell_done_i[p], pipe_taken[p]})
          2'b10:   pipe_done_q[p] <= pipe_done_q[p] + 3'd1;
          2'b01:   pipe_done_q[p] <= pipe_done_q[p] - 3'd1;
          default: ;
        endcase
      end
    end
  end

  // A pipe register whose job is taken or empty takes the queue head, dispatched or not; its
  // valid bit says whether it holds a job. This keeps the dispatch choice off its enables.
  always_ff @(posedge clk_core_i) begin
    for (int p = 0; p < 2; p++) begin
      if (!pipe_valid_q[p] || cell_job_ready_i[p]) pipe_job_q[p] <= queue_head.job;
    end
  end

  assign cell_job_o       = pipe_job_q;
  assign cell_job_valid_o = pipe_valid_q;

  // ----------------------------------------------------------------------------------------------
  // Cell loop: rows of the 16 cells, three stages
  // ----------------------------------------------------------------------------------------------
  logic               loop_admit_q;
  logic [9:0]         loop_issued_q;
  logic [9:0]         loop_done_q;
  logic               loop_active_q;
  logic [3:0]         loop_cell_q;
  logic signed [31:0] loop_offset_q;
  logic               row_valid_q;
  logic [3:0]         row_cell_q;
  logic signed [10:0] row_low_q;
  logic signed [10:0] row_high_q;
  logic               bound_valid_q;
  logic [3:0]         bound_cell_q;
  row_t               bound_top_q;
  row_t               bound_bottom_q;
  logic               remain_q;
  row_t               remain_row_q;
  logic               loop_busy;

  logic signed [31:0] low_position;
  logic signed [31:0] high_position;

  assign low_position  = row_low_base_q + loop_offset_q;
  assign high_position = row_high_base_q + loop_offset_q;
  assign loop_busy     = loop_active_q || row_valid_q || bound_valid_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      loop_active_q <= 1'b0;
      row_valid_q   <= 1'b0;
      bound_valid_q <= 1'b0;
    end else begin
      if (state_q == STATE_CELLS && !loop_active_q && !row_valid_q && !bound_valid_q) begin
        loop_active_q <= 1'b1;
      end else if (loop_active_q && loop_cell_q == 4'd15) begin
        loop_active_q <= 1'b0;
      end
      row_valid_q   <= loop_active_q;
      bound_valid_q <= row_valid_q;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (state_q == STATE_CELLS && !loop_busy) begin
      loop_cell_q   <= '0;
      loop_offset_q <= offset_start_q;
    end else if (loop_active_q) begin
      loop_cell_q   <= loop_cell_q + 4'd1;
      loop_offset_q <= loop_offset_q + (loop_cell_q[1:0] == 2'd3 ? step_down_q : step_across_q);
    end
    row_cell_q     <= loop_cell_q;
    row_low_q      <= 11'(low_position >>> 21);
    row_high_q     <= 11'(high_position >>> 21);
    bound_cell_q   <= row_cell_q;
    bound_top_q    <= clamp_row(signed_row_t'(row_low_q), FRAME_LINES);
    bound_bottom_q <= clamp_row(signed_row_t'(row_high_q), FRAME_LINES);
  end

  // Cell ready now, or still waiting for rows
  logic cell_issue;
  logic cell_wait;

  assign cell_issue = bound_valid_q && 10'(bound_bottom_q) >= loop_issued_q
                      && 10'(bound_bottom_q) < loop_done_q;
  assign cell_wait  = bound_valid_q && 10'(bound_bottom_q) >= loop_done_q;

  always_comb begin
    queue_push               = cell_issue;
    queue_in.job.slot        = slot_q;
    queue_in.job.cell_index  = bound_cell_q;
    queue_in.job.x           = keypoint_q.x;
    queue_in.job.y           = keypoint_q.y;
    queue_in.job.scale       = keypoint_q.scale;
    queue_in.job.cosine      = cosine_q;
    queue_in.job.sine        = sine_q;
    queue_in.top             = bound_top_q[5:0];
  end

  always_ff @(posedge clk_core_i) begin
    if (state_q == STATE_CELLS && !loop_busy) begin
      remain_q <= 1'b0;
    end else if (cell_wait) begin
      remain_q <= 1'b1;
      if (!remain_q || bound_bottom_q < remain_row_q) remain_row_q <= bound_bottom_q;
    end
  end

  // Top counters: admissions count up, retired cells count down. Each change is registered
  // and applied two cycles later; the choose state reads the counters only after the last
  // increment of an admission has been applied.
  logic       change_valid_q;
  logic       change_clear_q;
  logic       change_up_q;
  logic [5:0] change_row_q;

  assign top_increment  = bound_valid_q && loop_admit_q;
  assign top_update     = top_increment || state_q == STATE_CLEAR;
  assign top_update_row = state_q == STATE_CLEAR ? clear_index_q[5:0]
                          : top_increment ? bound_top_q[5:0] : retire_top;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      change_valid_q <= 1'b0;
      change_clear_q <= 1'b0;
      change_up_q    <= 1'b0;
      change_row_q   <= '0;
    end else begin
      change_valid_q <= top_update || retire;
      change_clear_q <= state_q == STATE_CLEAR;
      change_up_q    <= top_increment;
      change_row_q   <= top_update_row;
    end
  end

  // Read, then write a cycle later; a change to the row written in the cycle of the read
  // takes that written value instead of the stale one.
  logic       apply_valid_q;
  logic       apply_clear_q;
  logic       apply_up_q;
  logic [5:0] apply_row_q;
  logic [9:0] apply_read_q;
  logic       apply_forward_q;
  logic [9:0] written_value_q;
  logic [9:0] apply_base;
  logic [9:0] apply_value;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      apply_valid_q <= 1'b0;
    end else begin
      apply_valid_q <= change_valid_q;
    end
  end

  assign apply_base  = apply_forward_q ? written_value_q : apply_read_q;
  assign apply_value = apply_clear_q ? '0 : apply_base + {{9{!apply_up_q}}, 1'b1};

  always_ff @(posedge clk_core_i) begin
    apply_clear_q   <= change_clear_q;
    apply_up_q      <= change_up_q;
    apply_row_q     <= change_row_q;
    apply_read_q    <= top_count_q[change_row_q];
    apply_forward_q <= apply_valid_q && apply_row_q == change_row_q;
    written_value_q <= apply_value;
    if (apply_valid_q) top_count_q[apply_row_q] <= apply_value;
  end

  // ----------------------------------------------------------------------------------------------
  // Memory ports and list requests
  // ----------------------------------------------------------------------------------------------
  logic [9:0] keypoint_trig;
  assign keypoint_trig = 10'((keypoint_word_q.angle + 16'd32) >> 6);

  always_comb begin
    store_enable_o  = 1'b0;
    store_write_o   = 1'b0;
    store_address_o = {context_q, keypoint_index_q};
    store_data_o    = keypoint_word_q;
    first_enable_o  = 1'b0;
    first_write_o   = 1'b0;
    first_address_o = {context_q, top_row_q[8:0]};
    first_data_o    = keypoint_word_q.next;
    trig_address_o  = keypoint_trig;

    case (state_q)
      STATE_DECIDE:      first_enable_o = 1'b1;
      STATE_LOAD_WAIT:   store_enable_o = 1'b1;
      STATE_LOAD_SINE:   trig_address_o = keypoint_trig - 10'd256;
      // Poll the orientation flag, never in a cycle in which the O stage uses the store
      STATE_FIRST_POLL:  store_enable_o = !store_busy_i;
      STATE_FIRST_POP: begin
        first_enable_o = 1'b1;
        first_write_o  = 1'b1;
      end
      // Relink to the first row: read its list head, push the keypoint in front of it
      STATE_RELINK_READ: begin
        first_enable_o  = 1'b1;
        first_address_o = {context_q, first_row_q};
      end
      STATE_RELINK_PUSH: begin
        first_enable_o    = 1'b1;
        first_write_o     = 1'b1;
        first_address_o   = {context_q, first_row_q};
        first_data_o      = keypoint_index_q;
        store_enable_o    = 1'b1;
        store_write_o     = 1'b1;
        store_data_o.next = first_data_i;
      end
      // No slot after all: the keypoint goes back to the head of the top row's list
      STATE_DEFER_BACK: begin
        first_enable_o = 1'b1;
        first_write_o  = 1'b1;
        first_data_o   = keypoint_index_q;
      end
      default: ;
    endcase
  end

  // The request state moves on the registered grant, so the arbitration does not reach the
  // next-state logic; the request is withdrawn in that cycle. The entry still arrives
  // LIST_READ_LATENCY cycles after the grant.
  assign list_request_o = state_q == STATE_LOAD_REQUEST && !list_shift_q[0];
  assign list_arriving  = list_shift_q[LIST_READ_LATENCY-2];
  assign list_buffer_o  = job_q.list_buffer;
  assign list_index_o   = keypoint_index_q;

  // ----------------------------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------------------------
  logic       top_may_advance;
  logic       admissions_over;
  logic [9:0] first_row_wide;

  assign first_row_wide  = 10'(first_row_q);
  assign top_may_advance = top_count_here == '0 && top_row_q < 10'(FRAME_LINES - 1);
  assign admissions_over = sweep_passed_q || (popped_q == valid_count_q && !orient_open_i);
  assign run_may_start   = run_state_q == RUN_IDLE && run_ready_i && rows_open_q == 3'd0
                           && !run_valid_q;
  assign admit_now       = slot_ready_q && (run_state_q == RUN_ACTIVE || run_startable_q)
                           && queue_room_q;
  assign cells_admitted  = state_q == STATE_ADMIT && admit_now;

  assign idle_o       = state_q == STATE_IDLE;
  assign info_ready_o = state_q == STATE_DECIDE && flag_info_q;
  assign camera_o     = job_q.camera;
  assign frame_o      = job_q.frame;
  assign stop_o       = run_state_q == RUN_STOPPING;

  // Builder row limit, registered: one cycle behind the top row, so never above the limit of
  // the current top row while a run is open. The top row falls only at a sweep or job start,
  // when the builder has no run, and the next run is offered two cycles later at the earliest.
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) row_limit_o <= 10'(STRIPE_LOOKAHEAD);
    else row_limit_o <= top_row_q + 10'(STRIPE_LOOKAHEAD);
  end

  assign list_done_o.camera  = job_q.camera;
  assign list_done_o.frame   = job_q.frame;
  assign list_done_o.entries = job_q.entries;
  assign list_done_valid_o   = state_q == STATE_LIST_DONE;

  assign record_mark_valid_o  = record_sent_valid_i;
  assign record_mark_buffer_o = job_q.list_buffer;
  assign record_mark_index_o  = record_sent_index_i;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q            <= STATE_CLEAR;
      operation_q        <= OPERATION_CANDIDATE;
      run_state_q        <= RUN_IDLE;
      context_q          <= 1'b0;
      job_q              <= '0;
      valid_count_q      <= '0;
      sweep_first_q      <= 1'b1;
      top_row_q          <= '0;
      rows_done_q        <= '0;
      rows_open_q        <= '0;
      run_valid_q        <= 1'b0;
      popped_q           <= '0;
      records_sent_q     <= '0;
      cells_open_q       <= '0;
      clear_index_q      <= '0;
      list_shift_q       <= '0;
      current_head_q     <= KEYPOINT_NONE;
      later_head_q       <= KEYPOINT_NONE;
      list_last_q        <= '0;
      sweep_passed_q     <= 1'b0;
      candidate_q        <= 1'b0;
      fresh_q            <= '0;
      recycle_write_q    <= '0;
      recycle_read_q     <= '0;
      loop_admit_q       <= 1'b0;
      loop_done_q        <= '0;
      queue_write_q      <= '0;
      queue_read_q       <= '0;
      info_valid_o       <= 1'b0;
      done_o             <= 1'b0;
      job_components_q   <= '0;
    end else begin
      info_valid_o <= 1'b0;
      done_o       <= 1'b0;
      list_shift_q <= {list_shift_q[LIST_READ_LATENCY-2:0], list_grant_i};

      // Builder rows and run
      case ({row_written_i, row_done_valid_i})
        2'b10:   rows_open_q <= rows_open_q + 3'd1;
        2'b01:   rows_open_q <= rows_open_q - 3'd1;
        default: ;
      endcase
      if (row_done_valid_i) rows_done_q <= 10'(row_done_row_i) + 10'd1;
      if (run_valid_q && run_ready_i) run_valid_q <= 1'b0;
      if (run_state_q == RUN_STOPPING && run_ready_i && rows_open_q == 3'd0 && !run_valid_q) begin
        run_state_q <= RUN_IDLE;
      end

      // Freed slots, sent records, retired cells
      if (slot_free_valid_i) recycle_write_q <= recycle_write_q + 9'd1;
      if (record_sent_valid_i) records_sent_q <= records_sent_q + 10'd1;
      if (queue_push) queue_write_q <= queue_write_q + 6'd1;
      if (queue_pop) queue_read_q <= queue_read_q + 6'd1;
      cells_open_q <= cells_open_q + (admitted_q ? 12'(CELLS) : 12'd0)
                      - (retired_q ? 12'd1 : 12'd0);

      case (state_q)
        STATE_CLEAR: begin
          clear_index_q <= clear_index_q + 7'd1;
          if (clear_index_q == 7'(CELL_BUCKETS - 1)) state_q <= STATE_IDLE;
        end

        STATE_IDLE: begin
          if (start_i) begin
            context_q      <= context_i;
            job_q          <= job_i;
            valid_count_q  <= valid_count_i;
            job_components_q <= components_i;
            list_last_q    <= row_last_i;
            sweep_first_q  <= 1'b1;
            popped_q       <= '0;
            records_sent_q <= '0;
            state_q        <= STATE_SWEEP_START;
          end
        end

        STATE_SWEEP_START: begin
          top_row_q      <= '0;
          candidate_q    <= 1'b0;
          current_head_q <= KEYPOINT_NONE;
          later_head_q   <= KEYPOINT_NONE;
          sweep_passed_q <= 1'b0;
          state_q        <= STATE_CHOOSE;
        end

        // One operation at a time: record info, expansion, then the top row's list. The
        // conditions are registered in this state and acted on in the next one.
        STATE_CHOOSE: state_q <= STATE_DECIDE;

        STATE_DECIDE: begin
          if (flag_info_q) begin
            candidate_q      <= 1'b0;
            operation_q      <= OPERATION_INFO;
            state_q          <= STATE_LOAD_REQUEST;
          end else if (flag_expand_q) begin
            candidate_q      <= 1'b0;
            operation_q      <= OPERATION_EXPAND;
            state_q          <= STATE_EXPAND_POP;
          end else if (flag_sweep_end_q) begin
            state_q <= STATE_SWEEP_END;
          end else if (flag_first_head_q) begin
            state_q <= STATE_FIRST_HEAD;
          end else begin
            // No list left to read: the top row follows the open cells
            if (flag_advance_q) top_row_q <= top_row_q + 10'd1;
            state_q <= STATE_CHOOSE;
          end

          // An idle run whose rows are all behind the top row is stopped, and the next
          // admission starts a new run with a fresh origin.
          if (flag_stop_q) run_state_q <= RUN_STOPPING;
        end

        STATE_EXPAND_POP: begin
          state_q                      <= STATE_LOAD_REQUEST;
        end

        // The D list of the top row: keypoints whose any-angle top row or first cell row is the
        // top row. With a slot free, the head waits for its own orientation flag. Without one,
        // the list is left for the next sweep and the top row moves on.
        STATE_FIRST_HEAD: begin
          current_head_q <= first_data_i;
          state_q        <= STATE_FIRST_EVALUATE;
        end
        STATE_FIRST_EVALUATE: begin
          if (current_head_q != KEYPOINT_NONE && slot_ready_q) begin
            state_q <= STATE_FIRST_POLL;
          end else begin
            if (current_head_q != KEYPOINT_NONE && later_head_q == KEYPOINT_NONE) begin
              later_head_q <= current_head_q;
            end
            if (top_row_q >= 10'(list_last_q)) sweep_passed_q <= 1'b1;
            else if (flag_top_free_q) top_row_q <= top_row_q + 10'd1;
            state_q <= STATE_CHOOSE;
          end
        end
        STATE_FIRST_POLL: if (!store_busy_i) state_q <= STATE_FIRST_FLAG;
        STATE_FIRST_FLAG: state_q <= STATE_FIRST_CHECK;
        STATE_FIRST_CHECK: begin
          if (flag_oriented_q) begin
            operation_q <= OPERATION_CANDIDATE;
            state_q     <= STATE_LOAD_REQUEST;
          end else begin
            state_q <= STATE_CHOOSE;
          end
        end

        // Keypoint load: list entry, store word, cosine and sine, rows
        STATE_LOAD_REQUEST: begin
          if (list_shift_q[0]) state_q <= STATE_LOAD_WAIT;
        end
        STATE_LOAD_WAIT: if (list_arriving) state_q <= STATE_LOAD_ENTRY;
        STATE_LOAD_ENTRY: begin
          if (operation_q == OPERATION_INFO) state_q <= STATE_INFO;
          else state_q <= STATE_LOAD_COSINE;
        end
        STATE_LOAD_COSINE: state_q <= STATE_LOAD_SINE;
        STATE_LOAD_SINE:  state_q <= STATE_LOAD_TRIG;
        STATE_LOAD_TRIG:  state_q <= STATE_LOAD_SCALE;
        STATE_LOAD_SCALE: state_q <= STATE_LOAD_REACH;
        STATE_LOAD_REACH:    state_q <= STATE_LOAD_SPAN;
        STATE_LOAD_SPAN:     state_q <= STATE_LOAD_POSITION;
        STATE_LOAD_POSITION: state_q <= STATE_LOAD_ROW;
        STATE_LOAD_ROW: begin
          case (operation_q)
            OPERATION_EXPAND: begin
              loop_admit_q  <= 1'b0;
              loop_done_q   <= rows_done_q;
              state_q       <= STATE_CELLS;
            end
            default: begin
              candidate_q <= 1'b1;
              state_q     <= STATE_FIRST_POP;
            end
          endcase
        end

        // Off the top row's list; admitted at its first row, else relinked to that row
        STATE_FIRST_POP: begin
          if (first_row_wide <= top_row_q) state_q <= STATE_ADMIT;
          else state_q <= STATE_RELINK_READ;
        end
        STATE_RELINK_READ: state_q <= STATE_RELINK_PUSH;
        STATE_RELINK_PUSH: begin
          if (first_row_q > list_last_q) list_last_q <= first_row_q;
          candidate_q <= 1'b0;
          state_q     <= STATE_CHOOSE;
        end

        // Admission into a free slot. The slot was seen free before the load and only an
        // admission takes one, so the keypoint goes back to its list only as a safeguard.
        STATE_ADMIT: begin
          if (!slot_ready_q) begin
            state_q <= STATE_DEFER_BACK;
          end else if (admit_now) begin
            popped_q    <= popped_q + 10'd1;
            candidate_q <= 1'b0;
            if (32'(fresh_q) < PARTIAL_SLOTS) fresh_q <= fresh_q + 9'd1;
            else recycle_read_q <= recycle_read_q + 9'd1;
            if (run_state_q == RUN_IDLE) begin
              run_state_q  <= RUN_ACTIVE;
              run_valid_q  <= 1'b1;
              rows_done_q  <= top_row_q;
            end
            loop_admit_q  <= 1'b1;
            loop_done_q   <= run_state_q == RUN_IDLE ? top_row_q : rows_done_q;
            state_q       <= STATE_CELLS;
          end
        end

        STATE_DEFER_BACK: begin
          candidate_q <= 1'b0;
          state_q     <= STATE_CHOOSE;
        end

        // Cells: count tops, issue those whose rows are built, keep the rest in a bucket
        STATE_CELLS: begin
          if (loop_active_q && loop_cell_q == 4'd15) state_q <= STATE_CELLS_DRAIN;
        end
        STATE_CELLS_DRAIN: begin
          if (!loop_busy) state_q <= STATE_BUCKET_READ;
        end
        STATE_BUCKET_READ: state_q <= STATE_BUCKET_PUSH;
        STATE_BUCKET_PUSH: state_q <= STATE_CHOOSE;

        STATE_INFO: begin
          info_valid_o <= 1'b1;
          state_q      <= STATE_CHOOSE;
        end

        // Every cell of the sweep is done: stop the run, then sweep again or finish
        STATE_SWEEP_END: begin
          if (run_state_q == RUN_ACTIVE) run_state_q <= RUN_STOPPING;
          if (info_request_i) begin
            state_q <= STATE_CHOOSE;
          end else if (run_state_q == RUN_IDLE) begin
            if (later_head_q != KEYPOINT_NONE) begin
              sweep_first_q <= 1'b0;
              state_q       <= STATE_SWEEP_START;
            end else if (records_sent_q == valid_count_q && !orient_open_i) begin
              state_q <= STATE_LIST_DONE;
            end
          end
        end

        STATE_LIST_DONE: begin
          if (list_done_ready_i) begin
            done_o  <= 1'b1;
            state_q <= STATE_IDLE;
          end
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // Registered conditions of the next operation

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      flag_info_q            <= 1'b0;
      flag_expand_q          <= 1'b0;
      flag_sweep_end_q       <= 1'b0;
      flag_first_head_q      <= 1'b0;
      flag_top_free_q        <= 1'b0;
      flag_advance_q         <= 1'b0;
      flag_stop_q            <= 1'b0;
    end else begin
      flag_info_q            <= state_q == STATE_CHOOSE && info_request_i && !loop_busy;
      flag_expand_q          <= bucket_ready && queue_room_q && run_state_q == RUN_ACTIVE
                                && !loop_busy;
      flag_sweep_end_q       <= admissions_over && cells_open_q == '0 && !loop_busy;
      flag_first_head_q      <= !sweep_passed_q && popped_q != valid_count_q;
      flag_advance_q         <= (sweep_passed_q || popped_q == valid_count_q) && top_may_advance;
      flag_top_free_q        <= top_may_advance;
      flag_stop_q            <= run_state_q == RUN_ACTIVE && cells_open_q == '0 && !loop_busy
                                && queue_count == 6'd0 && top_row_q >= rows_done_q;
    end
  end

  // Keypoint, slot and rows issued of an operation. The slot memory's output is selected by
  // registers, so that it passes a single level of logic after the block RAM.
  logic          keypoint_from_slot_q;
  logic          slot_from_memory;
  kp_index_t     keypoint_other;
  partial_slot_t slot_other;

  always_comb begin
    keypoint_other = keypoint_index_q;
    case (state_q)
      STATE_FIRST_HEAD: keypoint_other = first_data_i;
      default: ;
    endcase
    slot_other = slot_q;
    if (state_q == STATE_DECIDE && !flag_info_q && flag_expand_q) slot_other = expand_slot_q;
    if (cells_admitted && slot_fresh_q) slot_other = slot_fresh_number_q;
    slot_from_memory = cells_admitted && !slot_fresh_q;
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      keypoint_from_slot_q <= 1'b0;
      keypoint_index_q     <= '0;
      slot_q               <= '0;
      loop_issued_q        <= '0;
    end else begin
      // Next state: decide with a record info request, or the expansion pop
      keypoint_from_slot_q <= (state_q == STATE_CHOOSE && info_request_i && !loop_busy)
                              || (state_q == STATE_DECIDE && !flag_info_q && flag_expand_q);
      keypoint_index_q     <= keypoint_from_slot_q ? slot_read_q.keypoint : keypoint_other;
      slot_q               <= slot_from_memory ? partial_slot_t'(slot_read_q.keypoint)
                                               : slot_other;
      if (state_q == STATE_EXPAND_POP) loop_issued_q <= slot_read_q.issued;
      else if (cells_admitted) loop_issued_q <= '0;
    end
  end

  // Slot memory read: the info slot, registered in the choose state for the decide state; the
  // expansion slot in the decide state; the next freed slot before an admission
  always_comb begin
    slot_read_address = {1'b0, info_slot_i};
    case (state_q)
      STATE_DECIDE: begin
        slot_read_address = flag_expand_q ? {1'b0, expand_slot_q}
                                          : {1'b1, recycle_read_q[7:0]};
      end
      STATE_FIRST_POP, STATE_ADMIT: slot_read_address = {1'b1, recycle_read_q[7:0]};
      default: ;
    endcase
  end

  // Slot memory write: the slot's word after its cells, else a freed slot, kept in the keypoint
  // field. A slot freed in the cycle of a push waits one cycle; slots are freed at most once a
  // record, so at most one waits. The admission that could read it is three cycles after the
  // push. The link field always takes the bucket head, which keeps its path free of a select.
  // The push state, registered from the read state that always precedes it, keeps the state
  // decode off the block RAM's write address.
  logic bucket_push_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) bucket_push_q <= 1'b0;
    else bucket_push_q <= state_q == STATE_BUCKET_READ;
  end

  always_comb begin
    slot_write         = 1'b1;
    slot_write_address = {1'b0, slot_q};
    slot_write_data    = '{keypoint: keypoint_index_q, issued: loop_done_q, link: bucket_read};
    if (!bucket_push_q) begin
      if (free_pending_q) begin
        slot_write_address       = {1'b1, free_pending_index_q};
        slot_write_data.keypoint = kp_index_t'(free_pending_slot_q);
      end else begin
        slot_write               = slot_free_valid_i;
        slot_write_address       = {1'b1, recycle_write_q[7:0]};
        slot_write_data.keypoint = kp_index_t'(slot_free_i);
      end
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      free_pending_q <= 1'b0;
    end else begin
      free_pending_q <= bucket_push_q ? free_pending_q || slot_free_valid_i
                                      : free_pending_q && slot_free_valid_i;
    end
  end

  always_ff @(posedge clk_core_i) begin
    if (slot_free_valid_i) begin
      free_pending_slot_q  <= slot_free_i;
      free_pending_index_q <= recycle_write_q[7:0];
    end
  end

  // Cell bucket pointer: follows the built rows past empty buckets, starts at the top row of a
  // run, and moves back to a lower bucket pushed to. Whether the pushed bucket is lower is
  // compared in the read state, for the pointer with and without a step in that state.
  logic [9:0] bucket_row_d;
  logic       push_lower_q;
  logic       push_lower_stepped_q;
  logic       push_stepped_q;

  always_ff @(posedge clk_core_i) begin
    push_lower_q         <= remain_q && 10'(remain_row_q) <= bucket_row_q;
    push_lower_stepped_q <= remain_q && 11'(remain_row_q) <= 11'(bucket_row_q) + 11'd1;
    push_stepped_q       <= bucket_advance;
  end

  always_comb begin
    bucket_row_d = bucket_row_q;
    if (bucket_advance) bucket_row_d = bucket_row_q + 10'd1;
    case (state_q)
      STATE_SWEEP_START: bucket_row_d = '0;
      STATE_ADMIT: if (admit_now && run_state_q == RUN_IDLE) bucket_row_d = top_row_q;
      STATE_BUCKET_PUSH: begin
        if (push_stepped_q ? push_lower_stepped_q : push_lower_q) bucket_row_d = 10'(remain_row_q);
      end
      default: ;
    endcase
  end

  // Bucket head lookup, one read port from a registered address: the pointer's bucket,
  // registered every cycle, and in the push state the bucket pushed to, whose head becomes the
  // slot's link. The registered values of the push state are not used, since the push stops
  // the next check.
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      bucket_row_q      <= '0;
      bucket_read_index_q <= '0;
    end else begin
      bucket_row_q      <= bucket_row_d;
      bucket_read_index_q <= state_q == STATE_BUCKET_READ ? remain_row_q[6:0] : bucket_row_d[6:0];
    end
  end

  assign bucket_read = bucket_head_q[bucket_read_index_q];

  always_ff @(posedge clk_core_i) expand_slot_q <= bucket_read.slot;

  // The bucket pointer moves on a registered emptiness check, taken only when neither the
  // pointer nor any bucket changed in the cycle of the check.
  assign bucket_touch   = bucket_advance || state_q == STATE_EXPAND_POP
                          || state_q == STATE_BUCKET_PUSH || state_q == STATE_ADMIT
                          || state_q == STATE_SWEEP_START;
  assign bucket_advance = bucket_check_q && bucket_empty_q && bucket_row_q < rows_done_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      bucket_empty_q <= 1'b0;
      bucket_check_q <= 1'b0;
    end else begin
      bucket_empty_q <= !bucket_read.valid;
      bucket_check_q <= !bucket_touch;
    end
  end

  // Cell bucket heads: cleared after reset, popped by an expansion, pushed after a loop
  always_comb begin
    bucket_write       = 1'b0;
    bucket_write_index = bucket_index;
    bucket_write_head  = slot_read_q.link;
    case (state_q)
      STATE_CLEAR: begin
        bucket_write       = 1'b1;
        bucket_write_index = clear_index_q;
        bucket_write_head  = '0;
      end
      STATE_EXPAND_POP: bucket_write = 1'b1;
      STATE_BUCKET_PUSH: begin
        bucket_write       = remain_q;
        bucket_write_index = remain_row_q[6:0];
        bucket_write_head  = '{valid: 1'b1, slot: slot_q};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_core_i) begin
    if (bucket_write) bucket_head_q[bucket_write_index] <= bucket_write_head;
  end

  // Geometry of the loaded keypoint: cell offsets -15 (sc S + sc C), 10 sc S and
  // 10 sc C - 30 sc S, row bases -+ 8 (|sc S| + |sc C|), first row 23 (|sc S| + |sc C|) above.
  // Every term is a multiple of the scale, sc |S| = |sc S| as the scale is not negative, so
  // the multipliers take the scale or a fixed multiple of it and the cosine, the sine, their
  // sum or the sum of their sizes, and no wide adder builds a multiple. The grid position
  // y 2^17 + 2^20 and the corner rows -1 - hd and -1 + hd (units of 2^-21 row) have no bits
  // below 2^17, so they are added there first; every value equals the plain sum modulo 2^32.
  logic [11:0]        scale_ten_q;        // 10 sc
  logic [12:0]        scale_thirty_q;     // 30 sc
  logic signed [12:0] scale_fifteen_q;    // -15 sc
  logic [12:0]        scale_far_q;        // 23 sc
  logic [12:0]        position_q;         // y16 + 8, the grid position in units of 2^17
  logic signed [14:0] base_low_q;         // y16 + 8 - 16 (hd + 1)
  logic signed [14:0] base_high_q;        // y16 + 8 + 16 ((hd - 1) mod 8)
  logic [15:0]        cosine_size_q;      // |C|
  logic [16:0]        trig_size_q;        // |S| + |C|
  logic signed [16:0] trig_sum_q;         // S + C
  logic signed [31:0] cosine_ten_q;
  logic signed [31:0] sine_thirty_q;
  logic signed [31:0] first_position_q;
  logic [27:0]        reach_far_q;
  logic [15:0]        sine_size;

  assign sine_size = sine_q < 0 ? 16'(-sine_q) : 16'(sine_q);

  always_ff @(posedge clk_core_i) flag_oriented_q <= store_data_i.oriented;

  always_ff @(posedge clk_core_i) begin
    case (state_q)
      STATE_LOAD_ENTRY: begin
        keypoint_q      <= list_entry_i.keypoint;
        keypoint_word_q <= store_data_i;
      end
      STATE_LOAD_COSINE: begin
        scale_ten_q     <= 12'(keypoint_q.scale) * 12'd10;
        scale_thirty_q  <= 13'(keypoint_q.scale) * 13'd30;
        scale_fifteen_q <= $signed(13'(keypoint_q.scale)) * -13'sd15;
        scale_far_q     <= 13'(keypoint_q.scale) * 13'd23;
        half_q          <= descriptor_half(keypoint_q.scale);
        position_q      <= 13'(keypoint_q.y + 13'd8);
      end
      STATE_LOAD_SINE: begin
        cosine_q    <= trig_data_i;
        base_low_q  <= $signed({2'b00, position_q}) - $signed({8'd0, 3'({1'b0, half_q} + 3'd1),
                                                              4'd0});
        base_high_q <= $signed({2'b00, position_q}) + $signed({8'd0, 3'({1'b0, half_q} - 3'd1),
                                                              4'd0});
      end
      STATE_LOAD_TRIG: begin
        sine_q        <= trig_data_i;
        cosine_size_q <= cosine_q < 0 ? 16'(-cosine_q) : 16'(cosine_q);
      end
      STATE_LOAD_SCALE: begin
        trig_size_q   <= 17'(cosine_size_q) + 17'(sine_size);
        trig_sum_q    <= 17'(cosine_q) + 17'(sine_q);
        cosine_ten_q  <= $signed(32'(scale_ten_q)) * 32'(cosine_q);
        step_across_q <= $signed(32'(scale_ten_q)) * 32'(sine_q);
        sine_thirty_q <= $signed(32'(scale_thirty_q)) * 32'(sine_q);
      end
      STATE_LOAD_REACH: begin
        reach_q        <= 28'(keypoint_q.scale) * 28'(trig_size_q);
        reach_far_q    <= 28'(scale_far_q) * 28'(trig_size_q);
        offset_start_q <= 32'(scale_fifteen_q) * 32'(trig_sum_q);
        step_down_q    <= cosine_ten_q - sine_thirty_q;
      end
      STATE_LOAD_SPAN: begin
        row_low_base_q  <= {base_low_q, 17'd0} - $signed({1'b0, reach_q, 3'd0});
        row_high_base_q <= {base_high_q, 17'd0} + $signed({1'b0, reach_q, 3'd0});
      end
      STATE_LOAD_POSITION: begin
        first_position_q <= {base_low_q, 17'd0} - $signed({4'd0, reach_far_q});
      end
      STATE_LOAD_ROW: first_row_q <= clamp_row(signed_row_t'(first_position_q >>> 21),
                                               FRAME_LINES);
      default: ;
    endcase
  end

  always_comb begin
    run_o            = '0;
    run_o.camera     = job_q.camera;
    run_o.slot       = job_q.slot;
    run_o.row_first  = row_t'(top_row_q);
    run_o.row_last   = row_t'(FRAME_LINES - 1);
    run_o.component  = job_components_q;
  end

  assign run_valid_o = run_valid_q;

  logic unused_bits;
  assign unused_bits = ^{list_entry_i.check, job_q.count, bound_top_q[8:6], sweep_first_q,
                         candidate_q};

  always_comb begin
    info_o          = '0;
    info_o.index    = keypoint_index_q;
    info_o.angle    = keypoint_word_q.angle;
    info_o.keypoint = keypoint_q;
  end

endmodule
