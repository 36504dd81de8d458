// ------------------------------------------------------------------------------------------------
// surf_top.sv : four-camera SURF engine, device top level
// ------------------------------------------------------------------------------------------------

module surf_top
  import surf_pkg::*;
  import host_pkg::*;
#(
  parameter int unsigned FRAME_LINES     = FRAME_HEIGHT,
  parameter int unsigned SDRAM_INIT_WAIT = 13_400,
  // Lanes built; a smaller figure is a diagnostic build only, the product has both
  parameter int unsigned LANES_BUILT     = LANES
) (
  // board
  input  logic        clk_osc_i,
  input  logic        rst_ext_n_i,
  output logic [3:0]  led_o,

  // cameras
  input  logic [7:0]  cam0_d_i,
  input  logic        cam0_pclk_i,
  input  logic        cam0_fv_i,
  input  logic        cam0_lv_i,
  input  logic [7:0]  cam1_d_i,
  input  logic        cam1_pclk_i,
  input  logic        cam1_fv_i,
  input  logic        cam1_lv_i,
  input  logic [7:0]  cam2_d_i,
  input  logic        cam2_pclk_i,
  input  logic        cam2_fv_i,
  input  logic        cam2_lv_i,
  input  logic [7:0]  cam3_d_i,
  input  logic        cam3_pclk_i,
  input  logic        cam3_fv_i,
  input  logic        cam3_lv_i,
  output logic        cam_trigger_o,
  inout  wire         cam_scl_io,
  inout  wire         cam_sda_io,
  output logic        cam_reset_n_o,
  output logic        cam_standby_o,

  // SDRAM
  inout  wire  [31:0] sdram_dq_io,
  output logic [3:0]  sdram_dqm_o,
  output logic [11:0] sdram_a_o,
  output logic [1:0]  sdram_ba_o,
  output logic        sdram_cs_n_o,
  output logic        sdram_ras_n_o,
  output logic        sdram_cas_n_o,
  output logic        sdram_we_n_o,
  output logic        sdram_cke_o,
  output logic        sdram_clk_o,

  // USB FIFO bridge
  inout  wire  [31:0] ft_data_io,
  inout  wire  [3:0]  ft_be_io,
  input  logic        ft_clk_i,
  input  logic        ft_txe_n_i,
  input  logic        ft_rxf_n_i,
  output logic        ft_wr_n_o,
  output logic        ft_rd_n_o,
  output logic        ft_oe_n_o,
  output logic        ft_siwu_n_o,
  output logic        ft_reset_n_o,
  inout  wire         ft_wakeup_n_io
);

  // ----------------------------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------------------------
  logic               clk_core;
  logic               clk_sdr;
  logic               clk_sdr_rd;
  logic [CAMERAS-1:0] clk_pix;
  logic               rst_core_n;
  logic               rst_sdr_n;
  logic               rst_ft_n;
  logic [CAMERAS-1:0] rst_pix_n;
  logic [LANES-1:0]   rst_lane_n;
  logic               sdram_in_reset;
  logic               plls_locked;

  logic [7:0]         soft_reset;
  logic [LANES-1:0]   lane_reset;

  assign clk_pix = {cam3_pclk_i, cam2_pclk_i, cam1_pclk_i, cam0_pclk_i};

  clock_reset u_clock_reset (
    .clk_osc_i           (clk_osc_i),
    .rst_ext_n_i         (rst_ext_n_i),
    .clk_ft_i            (ft_clk_i),
    .clk_pix_i           (clk_pix),
    .soft_reset_camera_i (soft_reset[SOFT_RESET_CAMERA +: CAMERAS]),
    .soft_reset_lane_i   (lane_reset),
    .soft_reset_sdram_i  (soft_reset[SOFT_RESET_SDRAM]),
    .soft_reset_host_i   (soft_reset[SOFT_RESET_HOST]),
    .clk_core_o          (clk_core),
    .clk_sdr_o           (clk_sdr),
    .clk_sdr_rd_o        (clk_sdr_rd),
    .rst_core_n_o        (rst_core_n),
    .rst_sdr_n_o         (rst_sdr_n),
    .rst_ft_n_o          (rst_ft_n),
    .rst_pix_n_o         (rst_pix_n),
    .rst_lane_n_o        (rst_lane_n),
    .sdram_in_reset_o    (sdram_in_reset),
    .pll_locked_o        (plls_locked)
  );

  // ----------------------------------------------------------------------------------------------
  // Shared signals
  // ----------------------------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  host_control_t control;                         // engine_enable is used inside the host link
  /* verilator lint_on UNUSEDSIGNAL */
  host_status_t  status;

  // memory system to ring manager
  logic                          trigger_valid;
  frame_t                        trigger_frame;
  logic   [CAMERAS-1:0]          assign_valid;
  logic   [CAMERAS-1:0]          assign_ready;
  frame_t [CAMERAS-1:0]          assign_frame;
  slot_t  [CAMERAS-1:0]          assign_slot;
  logic   [CAMERAS-1:0]          assign_store;
  logic   [CAMERAS-1:0]          end_valid;
  frame_t [CAMERAS-1:0]          end_frame;
  slot_t  [CAMERAS-1:0]          end_slot;
  logic   [CAMERAS-1:0]          end_store;
  logic   [CAMERAS-1:0]          end_committed;
  /* verilator lint_off UNUSEDSIGNAL */
  fault_e [CAMERAS-1:0]          end_fault;       // also held in CAMERA_STATUS
  /* verilator lint_on UNUSEDSIGNAL */
  logic   [CAMERAS-1:0]          camera_dropped;
  fault_e [CAMERAS-1:0]          camera_fault;
  logic   [CAMERAS-1:0]          camera_drop;
  logic   [CAMERAS-1:0]          camera_rejoin;
  logic   [CAMERAS-1:0]          frame_dropped;
  frame_t [CAMERAS-1:0]          frame_dropped_frame;
  logic                          sdram_ready;
  logic                          sdram_reset;
  logic   [CAMERAS-1:0]          lost_line;
  logic   [CAMERAS-1:0]          frame_stored;

  // fetch ports, builder lane*2 + stage
  logic           [BUILDERS-1:0] fetch_request_valid;
  logic           [BUILDERS-1:0] fetch_request_ready;
  fetch_request_t [BUILDERS-1:0] fetch_request;
  logic           [BUILDERS-1:0] fetch_data_valid;
  logic           [BUILDERS-1:0] fetch_data_ready;
  fetch_data_t    [BUILDERS-1:0] fetch_data;
  logic           [BUILDERS-1:0] fetch_purge;

  // replay
  logic                          replay_valid;
  logic                          replay_ready;
  camera_t                       replay_camera;
  slot_t                         replay_slot;
  frame_t                        replay_frame;
  logic                          replay_done;
  logic                          replay_query_valid;
  logic                          replay_query_ready;
  camera_t                       replay_query_camera;
  frame_t                        replay_query_frame;
  logic                          replay_answer_valid;
  logic                          replay_answer_accepted;
  slot_t                         replay_answer_slot;

  // pixel lines, clk_ft
  logic         [CAMERAS:0]      line_valid;
  logic         [CAMERAS:0]      line_ready;
  stream_word_t [CAMERAS:0]      line;

  // list query and slot state
  logic                          query_valid;
  logic                          query_ready;
  camera_t                       query_camera;
  frame_t                        query_frame;
  logic                          answer_valid;
  logic                          answer_accepted;
  slot_t                         answer_slot;
  status_e                       answer_status;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_ready;
  logic [CAMERAS-1:0][RING_SLOTS-1:0] slot_failed;
  logic                          job_release_valid;
  logic                          job_release_ready;
  lane_job_t                     job_release;

  // lanes
  lane_job_t    [LANES-1:0]      lane_job;
  logic         [LANES-1:0]      lane_job_valid;
  logic         [LANES-1:0]      lane_job_ready;
  logic [LANES-1:0][2:0]         list_buffer;
  kp_index_t    [LANES-1:0]      list_index;
  logic         [LANES-1:0]      list_read;
  list_entry_t  [LANES-1:0]      list_entry;
  stream_word_t [LANES-1:0]      lane_packet;
  logic         [LANES-1:0]      lane_packet_valid;
  logic         [LANES-1:0]      lane_packet_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         [LANES-1:0]      o_done_valid;    // the slot's reader is held until d_done
  lane_job_t    [LANES-1:0]      o_done_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         [LANES-1:0]      d_done_valid;
  lane_job_t    [LANES-1:0]      d_done_job;
  logic         [LANES-1:0]      record_mark_valid;
  logic [LANES-1:0][2:0]         record_mark_buffer;
  kp_index_t    [LANES-1:0]      record_mark_index;
  logic         [LANES-1:0]      lane_busy;

  logic [3:0]                    host_fault;
  logic [3:0]                    ring_error;

  // sensor I2C
  i2c_command_t                  i2c_command;
  i2c_status_t                   i2c_status;

  // ----------------------------------------------------------------------------------------------
  // Cameras, frame writers and SDRAM
  // ----------------------------------------------------------------------------------------------
  memory_system #(
    .FRAME_LINES     (FRAME_LINES),
    .SDRAM_INIT_WAIT (SDRAM_INIT_WAIT)
  ) u_memory_system (
    .clk_core_i            (clk_core),
    .rst_core_n_i          (rst_core_n),
    .clk_sdr_i             (clk_sdr),
    .clk_sdr_rd_i          (clk_sdr_rd),
    .rst_sdr_n_i           (rst_sdr_n),
    .clk_pix_i             (clk_pix),
    .rst_pix_n_i           (rst_pix_n),
    .clk_ft_i              (ft_clk_i),
    .rst_ft_n_i            (rst_ft_n),
    .cam_d_i               ({cam3_d_i, cam2_d_i, cam1_d_i, cam0_d_i}),
    .cam_fv_i              ({cam3_fv_i, cam2_fv_i, cam1_fv_i, cam0_fv_i}),
    .cam_lv_i              ({cam3_lv_i, cam2_lv_i, cam1_lv_i, cam0_lv_i}),
    .cam_trigger_o         (cam_trigger_o),
    .sdram_dq_io           (sdram_dq_io),
    .sdram_dqm_o           (sdram_dqm_o),
    .sdram_a_o             (sdram_a_o),
    .sdram_ba_o            (sdram_ba_o),
    .sdram_cs_n_o          (sdram_cs_n_o),
    .sdram_ras_n_o         (sdram_ras_n_o),
    .sdram_cas_n_o         (sdram_cas_n_o),
    .sdram_we_n_o          (sdram_we_n_o),
    .sdram_cke_o           (sdram_cke_o),
    .sdram_clk_o           (sdram_clk_o),
    .camera_enable_i       (control.camera_enable),
    .pixel_enable_i        (control.pixel_enable),
    .trigger_enable_i      (control.trigger_enable),
    .trigger_period_i      (control.trigger_period),
    .frame_timeout_i       (control.frame_timeout),
    .trigger_valid_o       (trigger_valid),
    .trigger_frame_o       (trigger_frame),
    .assign_valid_i        (assign_valid),
    .assign_ready_o        (assign_ready),
    .assign_frame_i        (assign_frame),
    .assign_slot_i         (assign_slot),
    .assign_store_i        (assign_store),
    .end_valid_o           (end_valid),
    .end_frame_o           (end_frame),
    .end_slot_o            (end_slot),
    .end_store_o           (end_store),
    .end_committed_o       (end_committed),
    .end_fault_o           (end_fault),
    .camera_dropped_o      (camera_dropped),
    .camera_fault_o        (camera_fault),
    .camera_drop_o         (camera_drop),
    .camera_rejoin_o       (camera_rejoin),
    .fetch_request_valid_i (fetch_request_valid),
    .fetch_request_ready_o (fetch_request_ready),
    .fetch_request_i       (fetch_request),
    .fetch_data_valid_o    (fetch_data_valid),
    .fetch_data_ready_i    (fetch_data_ready),
    .fetch_data_o          (fetch_data),
    .purge_i               (fetch_purge),
    .replay_valid_i        (replay_valid),
    .replay_ready_o        (replay_ready),
    .replay_camera_i       (replay_camera),
    .replay_slot_i         (replay_slot),
    .replay_frame_i        (replay_frame),
    .replay_done_o         (replay_done),
    .sdram_ready_o         (sdram_ready),
    .sdram_reset_o         (sdram_reset),
    .lost_line_pulse_o     (lost_line),
    .frame_stored_o        (frame_stored),
    .line_valid_o          (line_valid),
    .line_ready_i          (line_ready),
    .line_o                (line)
  );

  // ----------------------------------------------------------------------------------------------
  // Frame ring
  // ----------------------------------------------------------------------------------------------
  ring_manager u_ring_manager (
    .clk_core_i               (clk_core),
    .rst_core_n_i             (rst_core_n),
    .camera_enable_i          (control.camera_enable),
    .sdram_ready_i            (sdram_ready),
    .trigger_valid_i          (trigger_valid),
    .trigger_frame_i          (trigger_frame),
    .assign_valid_o           (assign_valid),
    .assign_ready_i           (assign_ready),
    .assign_frame_o           (assign_frame),
    .assign_slot_o            (assign_slot),
    .assign_store_o           (assign_store),
    .frame_dropped_o          (frame_dropped),
    .frame_dropped_frame_o    (frame_dropped_frame),
    .end_valid_i              (end_valid),
    .end_frame_i              (end_frame),
    .end_slot_i               (end_slot),
    .end_committed_i          (end_committed),
    .query_valid_i            (query_valid),
    .query_ready_o            (query_ready),
    .query_camera_i           (query_camera),
    .query_frame_i            (query_frame),
    .answer_valid_o           (answer_valid),
    .answer_accepted_o        (answer_accepted),
    .answer_slot_o            (answer_slot),
    .answer_status_o          (answer_status),
    .slot_ready_o             (slot_ready),
    .slot_failed_o            (slot_failed),
    .d_done_valid_i           (d_done_valid),
    .d_done_job_i             (d_done_job),
    .job_release_valid_i      (job_release_valid),
    .job_release_ready_o      (job_release_ready),
    .job_release_i            (job_release),
    .replay_query_valid_i     (replay_query_valid),
    .replay_query_ready_o     (replay_query_ready),
    .replay_query_camera_i    (replay_query_camera),
    .replay_query_frame_i     (replay_query_frame),
    .replay_answer_valid_o    (replay_answer_valid),
    .replay_answer_accepted_o (replay_answer_accepted),
    .replay_answer_slot_o     (replay_answer_slot),
    .replay_done_i            (replay_done),
    .error_o                  (ring_error)
  );

  // ----------------------------------------------------------------------------------------------
  // Host link
  // ----------------------------------------------------------------------------------------------
  // FRAME_ABORTED: a frame that was to be stored and did not commit (camera fault, camera or
  // SDRAM-domain reset). Frames not stored by decision (camera disabled, no free slot, SDRAM
  // not ready) have their own events or none (Specification, section Data formats, Replay
  // and events).
  logic   [CAMERAS-1:0] frame_aborted;

  assign frame_aborted = end_valid & end_store & ~end_committed;

  host_link #(
    .FRAME_LINES (FRAME_LINES)
  ) u_host_link (
    .ft_data_io               (ft_data_io),
    .ft_be_io                 (ft_be_io),
    .ft_txe_n_i               (ft_txe_n_i),
    .ft_rxf_n_i               (ft_rxf_n_i),
    .ft_wr_n_o                (ft_wr_n_o),
    .ft_rd_n_o                (ft_rd_n_o),
    .ft_oe_n_o                (ft_oe_n_o),
    .ft_siwu_n_o              (ft_siwu_n_o),
    .ft_reset_n_o             (ft_reset_n_o),
    .ft_wakeup_n_io           (ft_wakeup_n_io),
    .clk_ft_i                 (ft_clk_i),
    .rst_ft_n_i               (rst_ft_n),
    .clk_core_i               (clk_core),
    .rst_core_n_i             (rst_core_n),
    .line_i                   (line),
    .line_valid_i             (line_valid),
    .line_ready_o             (line_ready),
    .control_o                (control),
    .soft_reset_o             (soft_reset),
    .lane_reset_o             (lane_reset),
    .status_i                 (status),
    .lost_line_i              (lost_line),
    .i2c_command_o            (i2c_command),
    .i2c_status_i             (i2c_status),
    .camera_dropped_i         (camera_drop),
    .camera_rejoined_i        (camera_rejoin),
    .frame_aborted_i          (frame_aborted),
    .frame_aborted_frame_i    (end_frame),
    .frame_dropped_i          (frame_dropped),
    .frame_dropped_frame_i    (frame_dropped_frame),
    .sdram_reset_i            (sdram_reset),
    .sdram_ready_i            (sdram_ready),
    .ring_query_valid_o       (query_valid),
    .ring_query_ready_i       (query_ready),
    .ring_query_camera_o      (query_camera),
    .ring_query_frame_o       (query_frame),
    .ring_answer_valid_i      (answer_valid),
    .ring_answer_accepted_i   (answer_accepted),
    .ring_answer_slot_i       (answer_slot),
    .ring_answer_status_i     (answer_status),
    .slot_ready_i             (slot_ready),
    .slot_failed_i            (slot_failed),
    .job_release_valid_o      (job_release_valid),
    .job_release_ready_i      (job_release_ready),
    .job_release_o            (job_release),
    .replay_query_valid_o     (replay_query_valid),
    .replay_query_ready_i     (replay_query_ready),
    .replay_query_camera_o    (replay_query_camera),
    .replay_query_frame_o     (replay_query_frame),
    .replay_answer_valid_i    (replay_answer_valid),
    .replay_answer_accepted_i (replay_answer_accepted),
    .replay_answer_slot_i     (replay_answer_slot),
    .replay_valid_o           (replay_valid),
    .replay_ready_i           (replay_ready),
    .replay_camera_o          (replay_camera),
    .replay_slot_o            (replay_slot),
    .replay_frame_o           (replay_frame),
    .replay_done_i            (replay_done),
    .lane_job_o               (lane_job),
    .lane_job_valid_o         (lane_job_valid),
    .lane_job_ready_i         (lane_job_ready),
    .list_buffer_i            (list_buffer),
    .list_index_i             (list_index),
    .list_read_i              (list_read),
    .list_entry_o             (list_entry),
    .lane_packet_i            (lane_packet),
    .lane_packet_valid_i      (lane_packet_valid),
    .lane_packet_ready_o      (lane_packet_ready),
    .d_done_valid_i           (d_done_valid),
    .d_done_job_i             (d_done_job),
    .record_mark_valid_i      (record_mark_valid),
    .record_mark_buffer_i     (record_mark_buffer),
    .record_mark_index_i      (record_mark_index),
    .fault_o                  (host_fault)
  );

  // ----------------------------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------------------------

  // The epoch survives a lane reset, so returns of a fetch issued before it are recognised
  epoch_t [LANES-1:0] epoch_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      epoch_q <= '0;
    end else begin
      for (int l = 0; l < int'(LANES); l++) begin
        if (lane_reset[l]) epoch_q[l] <= epoch_q[l] + 1'b1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign fetch_purge[2*l +: 2] = {2{lane_reset[l]}};

    if (l < LANES_BUILT) begin : g_built
      surf_lane #(
        .FRAME_LINES (FRAME_LINES)
      ) u_lane (
        .clk_core_i            (clk_core),
        .rst_core_n_i          (rst_lane_n[l]),
        .epoch_i               (epoch_q[l]),
        .secondary_enable_i    (control.secondary_enable),
        .job_i                 (lane_job[l]),
        .job_valid_i           (lane_job_valid[l]),
        .job_ready_o           (lane_job_ready[l]),
        .list_buffer_o         (list_buffer[l]),
        .list_index_o          (list_index[l]),
        .list_read_o           (list_read[l]),
        .list_entry_i          (list_entry[l]),
        .fetch_request_o       (fetch_request[2*l +: 2]),
        .fetch_request_valid_o (fetch_request_valid[2*l +: 2]),
        .fetch_request_ready_i (fetch_request_ready[2*l +: 2]),
        .fetch_data_i          (fetch_data[2*l +: 2]),
        .fetch_data_valid_i    (fetch_data_valid[2*l +: 2]),
        .fetch_data_ready_o    (fetch_data_ready[2*l +: 2]),
        .packet_o              (lane_packet[l]),
        .packet_valid_o        (lane_packet_valid[l]),
        .packet_ready_i        (lane_packet_ready[l]),
        .o_done_valid_o        (o_done_valid[l]),
        .o_done_job_o          (o_done_job[l]),
        .d_done_valid_o        (d_done_valid[l]),
        .d_done_job_o          (d_done_job[l]),
        .record_mark_valid_o   (record_mark_valid[l]),
        .record_mark_buffer_o  (record_mark_buffer[l]),
        .record_mark_index_o   (record_mark_index[l]),
        .busy_o                (lane_busy[l])
      );
    end else begin : g_absent
      assign lane_job_ready[l]             = 1'b0;
      assign list_buffer[l]                = '0;
      assign list_index[l]                 = '0;
      assign list_read[l]                  = 1'b0;
      assign fetch_request[2*l +: 2]       = '0;
      assign fetch_request_valid[2*l +: 2] = '0;
      assign fetch_data_ready[2*l +: 2]    = '1;
      assign lane_packet[l]                = '0;
      assign lane_packet_valid[l]          = 1'b0;
      assign o_done_valid[l]               = 1'b0;
      assign o_done_job[l]                 = '0;
      assign d_done_valid[l]               = 1'b0;
      assign d_done_job[l]                 = '0;
      assign record_mark_valid[l]          = 1'b0;
      assign record_mark_buffer[l]         = '0;
      assign record_mark_index[l]          = '0;
      assign lane_busy[l]                  = 1'b0;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Status and camera counters
  // ----------------------------------------------------------------------------------------------
  logic [CAMERAS-1:0][7:0]  drop_count_q;
  logic [CAMERAS-1:0][15:0] stored_count_q;
  frame_t                   frame_number_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_count_q   <= '0;
      stored_count_q <= '0;
      frame_number_q <= '0;
    end else begin
      if (trigger_valid) frame_number_q <= trigger_frame;
      for (int c = 0; c < int'(CAMERAS); c++) begin
        if (camera_drop[c])  drop_count_q[c]   <= drop_count_q[c] + 1'b1;
        if (frame_stored[c]) stored_count_q[c] <= stored_count_q[c] + 1'b1;
      end
    end
  end

  always_comb begin
    status                   = '0;
    status.camera_delivering = control.camera_enable & ~camera_dropped;
    status.camera_dropped    = camera_dropped;
    status.sdram_ready       = sdram_ready && !sdram_in_reset;
    status.lane_busy         = lane_busy;
    status.plls_locked       = plls_locked;
    status.frame_number      = frame_number_q;
    for (int c = 0; c < int'(CAMERAS); c++) begin
      status.camera_status[c] = {stored_count_q[c], drop_count_q[c], 8'(camera_fault[c])};
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Sensor control and LEDs
  // ----------------------------------------------------------------------------------------------
  logic [1:0] i2c_lines;
  logic       i2c_scl_drive;
  logic       i2c_sda_drive;

  i2c_master u_i2c (
    .clk_core_i   (clk_core),
    .rst_core_n_i (rst_core_n),
    .command_i    (i2c_command),
    .status_o     (i2c_status),
    .scl_i        (i2c_lines[1]),
    .sda_i        (i2c_lines[0]),
    .scl_drive_o  (i2c_scl_drive),
    .sda_drive_o  (i2c_sda_drive)
  );

  // Open drain: the output registers hold 0 and only the enables change
  io_bidir_reg #(
    .WIDTH (2)
  ) u_i2c_pins (
    .clk_i   (clk_core),
    .data_i  (2'b00),
    .drive_i ({i2c_scl_drive, i2c_sda_drive}),
    .data_o  (i2c_lines),
    .pad_io  ({cam_scl_io, cam_sda_io})
  );

  // The sensors leave reset with the core and are never put in standby
  assign cam_reset_n_o = rst_core_n;
  assign cam_standby_o = 1'b0;

  logic [26:0] heartbeat_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) heartbeat_q <= '0;
    else             heartbeat_q <= heartbeat_q + 1'b1;
  end

  assign led_o[0] = plls_locked;
  assign led_o[1] = status.sdram_ready;
  assign led_o[2] = (|camera_dropped) || (|host_fault) || (|ring_error);
  assign led_o[3] = heartbeat_q[26];

endmodule
