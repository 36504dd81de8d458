// ------------------------------------------------------------------------------------------------
// cell_scheduler.sv : lane jobs, keypoint store, O and D scheduling
// Specification, section Lane scheduling, builders and normalizer (Jobs, O stage, D stage,
// Memories)
// ------------------------------------------------------------------------------------------------

module cell_scheduler
  import surf_pkg::*;
  import sched_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic                 clk_core_i,
  input  logic                 rst_core_n_i,

  input  lane_job_t            job_i,
  input  logic                 job_valid_i,
  output logic                 job_ready_o,
  output logic                 o_done_valid_o,
  output lane_job_t            o_done_job_o,
  output logic                 d_done_valid_o,
  output lane_job_t            d_done_job_o,
  output logic                 busy_o,

  output logic [2:0]           list_buffer_o,
  output kp_index_t            list_index_o,
  output logic                 list_read_o,
  input  list_entry_t          list_entry_i,

  output build_run_t           o_run_o,
  output logic                 o_run_valid_o,
  input  logic                 o_run_ready_i,
  output logic [9:0]           o_row_limit_o,
  output logic                 o_stop_o,
  input  logic                 o_row_written_i,
  input  logic                 o_row_done_valid_i,
  input  row_t                 o_row_done_row_i,
  output orient_job_t          orient_job_o,
  output logic                 orient_job_valid_o,
  input  logic                 orient_job_ready_i,
  input  orient_result_t       orient_result_i,
  input  logic                 orient_result_valid_i,
  output logic                 orient_result_ready_o,

  output build_run_t           d_run_o,
  output logic                 d_run_valid_o,
  input  logic                 d_run_ready_i,
  output logic [9:0]           d_row_limit_o,
  output logic                 d_stop_o,
  input  logic                 d_row_written_i,
  input  logic                 d_row_done_valid_i,
  input  row_t                 d_row_done_row_i,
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

  // ----------------------------------------------------------------------------------------------
  // Job contexts: job B in its O stage while job A is in its D stage
  // ----------------------------------------------------------------------------------------------
  logic [1:0]      context_busy_q;
  logic [1:0]      context_loaded_q;
  logic [1:0]      context_oriented_q;
  lane_job_t [1:0] context_job_q;
  kp_index_t       loaded_valid_q;
  row_t            loaded_row_last_q;
  build_component_t [BUILD_COMPONENTS-1:0] loaded_components_q;
  build_component_t [BUILD_COMPONENTS-1:0]      o_d_components;
  row_t            o_d_row_last;
  logic            o_next_q;
  logic            o_context_q;
  logic            d_next_q;

  logic            o_idle;
  logic            o_load_done;
  kp_index_t       o_valid_count;
  logic            o_done;
  logic            d_idle;
  logic            d_done;
  logic            o_start;
  logic            d_start;
  logic            d_start_q;

  // The D lists' row, keypoint count and build components of a loaded job are held in one set
  // of registers, written at its load: at most one context is loaded and not yet started in
  // the D stage. A job starts its O stage only when its context is free, after the D stage of
  // that context's previous job is done; the loaded job, if any, starts its D stage in the
  // cycle after that done, or two cycles after its own load when it is loaded later, and in
  // that case the next job starts its O stage no earlier than the cycle after the load and
  // ends its own load at least two cycles after its start. So the registers are written again
  // only after the D stage has taken them. Simulation checks it on every load.
`ifndef SYNTHESIS
  logic loaded_pending_q;
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      loaded_pending_q <= 1'b0;
    end else begin
      if (o_load_done && loaded_pending_q && !d_start) begin
        $error("cell_scheduler: a load overwrote the loaded registers before the D stage took them");
      end
      if (o_load_done) loaded_pending_q <= 1'b1;
      else if (d_start) loaded_pending_q <= 1'b0;
    end
  end
`endif

  // The D stage's start, registered: it stays idle in the cycle of the start, and the start is
  // not repeated in that cycle, whose loaded flag is cleared only at its end
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) d_start_q <= 1'b0;
    else d_start_q <= d_idle && context_loaded_q[d_next_q] && !d_start_q;
  end

  assign job_ready_o = o_idle && !context_busy_q[o_next_q];
  assign o_start     = job_valid_i && job_ready_o;
  assign d_start     = d_start_q;
  assign busy_o      = context_busy_q != 2'b00;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      context_busy_q     <= '0;
      context_loaded_q   <= '0;
      context_oriented_q <= '0;
      context_job_q      <= '0;
      loaded_valid_q      <= '0;
      loaded_row_last_q   <= '0;
      loaded_components_q <= '0;
      o_next_q           <= 1'b0;
      o_context_q        <= 1'b0;
      d_next_q           <= 1'b0;
      o_done_valid_o     <= 1'b0;
      d_done_valid_o     <= 1'b0;
      o_done_job_o       <= '0;
      d_done_job_o       <= '0;
    end else begin
      o_done_valid_o <= 1'b0;
      d_done_valid_o <= 1'b0;
      // Each context's registers have their own enable, so no select lies before them
      for (int c = 0; c < 2; c++) begin
        if (o_start && o_next_q == 1'(c)) begin
          context_busy_q[c] <= 1'b1;
          context_job_q[c]  <= job_i;
        end
        if (o_load_done && o_context_q == 1'(c)) context_loaded_q[c] <= 1'b1;
      end
      if (o_load_done) begin
        loaded_valid_q      <= o_valid_count;
        loaded_row_last_q   <= o_d_row_last;
        loaded_components_q <= o_d_components;
      end
      if (o_start) begin
        o_context_q <= o_next_q;
        o_next_q    <= !o_next_q;
      end
      if (o_done) begin
        context_oriented_q[o_context_q] <= 1'b1;
        o_done_valid_o                  <= 1'b1;
        o_done_job_o                    <= context_job_q[o_context_q];
      end
      if (d_start) context_loaded_q[d_next_q] <= 1'b0;
      if (d_done) begin
        context_busy_q[!d_next_q]     <= 1'b0;
        context_oriented_q[!d_next_q] <= 1'b0;
        d_done_valid_o                <= 1'b1;
        d_done_job_o                  <= context_job_q[!d_next_q];
      end
      if (d_start) d_next_q <= !d_next_q;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // List buffer port, shared by the stages, round robin
  // ----------------------------------------------------------------------------------------------
  logic       o_list_request;
  logic [2:0] o_list_buffer;
  kp_index_t  o_list_index;
  logic       d_list_request;
  logic [2:0] d_list_buffer;
  kp_index_t  d_list_index;
  logic       list_turn_q;
  logic       o_list_grant;
  logic       d_list_grant;

  assign o_list_grant  = o_list_request && (!d_list_request || list_turn_q == 1'b0);
  assign d_list_grant  = d_list_request && !o_list_grant;
  assign list_read_o   = o_list_grant || d_list_grant;
  assign list_buffer_o = d_list_grant ? d_list_buffer : o_list_buffer;
  assign list_index_o  = d_list_grant ? d_list_index : o_list_index;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) list_turn_q <= 1'b0;
    else if (list_read_o) list_turn_q <= o_list_grant;
  end

  // ----------------------------------------------------------------------------------------------
  // Keypoint store, D lists, trig table. Port A serves the O stage, port B the D stage. The O
  // stage writes the store words of its own job, the D stage those of its job once their
  // orientation flag is set, and the D stage polls a flag only in a cycle without an O access,
  // so no word is addressed from both ports in one cycle. The O stage writes the D list heads
  // only at list load, of a context the D stage has not started.
  // ----------------------------------------------------------------------------------------------
  logic        o_store_enable;
  logic        o_store_write;
  logic [10:0] o_store_address;
  store_word_t o_store_data;
  store_word_t o_store_read;
  logic        d_store_enable;
  logic        d_store_write;
  logic [10:0] d_store_address;
  store_word_t d_store_data;
  store_word_t d_store_read;

  sched_dual_ram #(
    .WIDTH ($bits(store_word_t)),
    .DEPTH (2048)
  ) u_store (
    .clk_core_i  (clk_core_i),
    .a_enable_i  (o_store_enable),
    .a_write_i   (o_store_write),
    .a_address_i (o_store_address),
    .a_data_i    (o_store_data),
    .a_data_o    (o_store_read),
    .b_enable_i  (d_store_enable),
    .b_write_i   (d_store_write),
    .b_address_i (d_store_address),
    .b_data_i    (d_store_data),
    .b_data_o    (d_store_read)
  );

  logic       o_first_enable;
  logic       o_first_write;
  logic [9:0] o_first_address;
  kp_index_t  o_first_data;
  kp_index_t  o_first_read;
  logic       d_first_enable;
  logic       d_first_write;
  logic [9:0] d_first_address;
  kp_index_t  d_first_data;
  kp_index_t  d_first_read;

  sched_dual_ram #(
    .WIDTH ($bits(kp_index_t)),
    .DEPTH (1024)
  ) u_first_lists (
    .clk_core_i  (clk_core_i),
    .a_enable_i  (o_first_enable),
    .a_write_i   (o_first_write),
    .a_address_i (o_first_address),
    .a_data_i    (o_first_data),
    .a_data_o    (o_first_read),
    .b_enable_i  (d_first_enable),
    .b_write_i   (d_first_write),
    .b_address_i (d_first_address),
    .b_data_i    (d_first_data),
    .b_data_o    (d_first_read)
  );

  logic       o_store_busy;
  logic [9:0] d_trig_address;
  trig_t      d_trig_data;
  trig_t      unused_trig;

  assign o_store_busy = o_store_enable;

  sched_trig_table u_trig_table (
    .clk_core_i  (clk_core_i),
    .a_address_i ('0),
    .a_data_o    (unused_trig),
    .b_address_i (d_trig_address),
    .b_data_o    (d_trig_data)
  );

  // ----------------------------------------------------------------------------------------------
  // Stages
  // ----------------------------------------------------------------------------------------------
  sched_o_stage #(
    .FRAME_LINES (FRAME_LINES)
  ) u_o_stage (
    .clk_core_i        (clk_core_i),
    .rst_core_n_i      (rst_core_n_i),
    .start_i           (o_start),
    .context_i         (o_next_q),
    .job_i             (job_i),
    .idle_o            (o_idle),
    .load_done_o       (o_load_done),
    .valid_count_o     (o_valid_count),
    .done_o            (o_done),
    .d_row_last_o      (o_d_row_last),
    .d_components_o    (o_d_components),
    .list_request_o    (o_list_request),
    .list_buffer_o     (o_list_buffer),
    .list_index_o      (o_list_index),
    .list_grant_i      (o_list_grant),
    .list_entry_i      (list_entry_i),
    .store_enable_o    (o_store_enable),
    .store_write_o     (o_store_write),
    .store_address_o   (o_store_address),
    .store_data_o      (o_store_data),
    .store_data_i      (o_store_read),
    .first_enable_o    (o_first_enable),
    .first_write_o     (o_first_write),
    .first_address_o   (o_first_address),
    .first_data_o      (o_first_data),
    .first_data_i      (o_first_read),
    .run_o             (o_run_o),
    .run_valid_o       (o_run_valid_o),
    .run_ready_i       (o_run_ready_i),
    .row_limit_o       (o_row_limit_o),
    .row_written_i     (o_row_written_i),
    .row_done_valid_i  (o_row_done_valid_i),
    .row_done_row_i    (o_row_done_row_i),
    .job_o             (orient_job_o),
    .job_valid_o       (orient_job_valid_o),
    .job_ready_i       (orient_job_ready_i),
    .result_i          (orient_result_i),
    .result_valid_i    (orient_result_valid_i),
    .result_ready_o    (orient_result_ready_o)
  );

  assign o_stop_o = 1'b0;

  logic orient_open;
  assign orient_open = context_busy_q[!d_next_q] && !context_oriented_q[!d_next_q]
                       && o_context_q == !d_next_q;

  sched_d_stage #(
    .FRAME_LINES (FRAME_LINES)
  ) u_d_stage (
    .clk_core_i           (clk_core_i),
    .rst_core_n_i         (rst_core_n_i),
    .start_i              (d_start),
    .context_i            (d_next_q),
    .job_i                (context_job_q[d_next_q]),
    .valid_count_i        (loaded_valid_q),
    .orient_open_i        (orient_open),
    .row_last_i           (loaded_row_last_q),
    .components_i         (loaded_components_q),
    .idle_o               (d_idle),
    .done_o               (d_done),
    .list_request_o       (d_list_request),
    .list_buffer_o        (d_list_buffer),
    .list_index_o         (d_list_index),
    .list_grant_i         (d_list_grant),
    .list_entry_i         (list_entry_i),
    .store_enable_o       (d_store_enable),
    .store_write_o        (d_store_write),
    .store_address_o      (d_store_address),
    .store_data_o         (d_store_data),
    .store_data_i         (d_store_read),
    .store_busy_i         (o_store_busy),
    .first_enable_o       (d_first_enable),
    .first_write_o        (d_first_write),
    .first_address_o      (d_first_address),
    .first_data_o         (d_first_data),
    .first_data_i         (d_first_read),
    .trig_address_o       (d_trig_address),
    .trig_data_i          (d_trig_data),
    .run_o                (d_run_o),
    .run_valid_o          (d_run_valid_o),
    .run_ready_i          (d_run_ready_i),
    .row_limit_o          (d_row_limit_o),
    .stop_o               (d_stop_o),
    .row_written_i        (d_row_written_i),
    .row_done_valid_i     (d_row_done_valid_i),
    .row_done_row_i       (d_row_done_row_i),
    .cell_job_o           (cell_job_o),
    .cell_job_valid_o     (cell_job_valid_o),
    .cell_job_ready_i     (cell_job_ready_i),
    .cell_done_i          (cell_done_i),
    .info_slot_i          (info_slot_i),
    .info_request_i       (info_request_i),
    .info_ready_o         (info_ready_o),
    .info_o               (info_o),
    .info_valid_o         (info_valid_o),
    .camera_o             (camera_o),
    .frame_o              (frame_o),
    .list_done_o          (list_done_o),
    .list_done_valid_o    (list_done_valid_o),
    .list_done_ready_i    (list_done_ready_i),
    .slot_free_valid_i    (slot_free_valid_i),
    .slot_free_i          (slot_free_i),
    .record_sent_valid_i  (record_sent_valid_i),
    .record_sent_index_i  (record_sent_index_i),
    .record_mark_valid_o  (record_mark_valid_o),
    .record_mark_buffer_o (record_mark_buffer_o),
    .record_mark_index_o  (record_mark_index_o)
  );

endmodule
