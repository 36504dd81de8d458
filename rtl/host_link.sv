// ------------------------------------------------------------------------------------------------
// host_link.sv : host link, bridge bus to list buffers and registers
// ------------------------------------------------------------------------------------------------

// Specification, section Host link. The bridge side runs on clk_ft, everything else on
// clk_core. Inbound packets and outbound core packets each cross in one cdc_fifo. A reset of
// either domain clears both FIFOs; link_up (core side) and core_up (bridge side) tell the
// framing logic that a packet under way was cut.
module host_link
  import surf_pkg::*;
  import host_pkg::*;
#(
  // The host link does not depend on the frame height; the parameter keeps the units' lists alike
  /* verilator lint_off UNUSEDPARAM */
  parameter int unsigned FRAME_LINES  = FRAME_HEIGHT,
  /* verilator lint_on UNUSEDPARAM */
  parameter int unsigned IDLE_TIMEOUT = 100_000,
  parameter int unsigned ABORT_GUARD  = 16
) (
  // bridge pins
  inout  wire  [31:0]                         ft_data_io,
  inout  wire  [3:0]                          ft_be_io,
  input  logic                                ft_txe_n_i,
  input  logic                                ft_rxf_n_i,
  output logic                                ft_wr_n_o,
  output logic                                ft_rd_n_o,
  output logic                                ft_oe_n_o,
  output logic                                ft_siwu_n_o,
  output logic                                ft_reset_n_o,
  inout  wire                                 ft_wakeup_n_io,

  // clocks and resets
  input  logic                                clk_ft_i,
  input  logic                                rst_ft_n_i,
  input  logic                                clk_core_i,
  input  logic                                rst_core_n_i,

  // pixel lines, clk_ft: four cameras and replay
  input  stream_word_t [LINE_SOURCES-1:0]     line_i,
  input  logic [LINE_SOURCES-1:0]             line_valid_i,
  output logic [LINE_SOURCES-1:0]             line_ready_o,

  // registers
  output host_control_t                       control_o,
  output logic [7:0]                          soft_reset_o,
  output logic [LANES-1:0]                    lane_reset_o,
  input  host_status_t                        status_i,
  input  logic [CAMERAS-1:0]                  lost_line_i,
  output i2c_command_t                        i2c_command_o,
  input  i2c_status_t                         i2c_status_i,

  // events
  input  logic [CAMERAS-1:0]                  camera_dropped_i,
  input  logic [CAMERAS-1:0]                  camera_rejoined_i,
  input  logic [CAMERAS-1:0]                  frame_aborted_i,
  input  frame_t [CAMERAS-1:0]                frame_aborted_frame_i,
  input  logic [CAMERAS-1:0]                  frame_dropped_i,
  input  frame_t [CAMERAS-1:0]                frame_dropped_frame_i,
  input  logic                                sdram_reset_i,
  input  logic                                sdram_ready_i,

  // ring manager
  output logic                                ring_query_valid_o,
  input  logic                                ring_query_ready_i,
  output camera_t                             ring_query_camera_o,
  output frame_t                              ring_query_frame_o,
  input  logic                                ring_answer_valid_i,
  input  logic                                ring_answer_accepted_i,
  input  slot_t                               ring_answer_slot_i,
  input  status_e                             ring_answer_status_i,
  input  logic [CAMERAS-1:0][RING_SLOTS-1:0]  slot_ready_i,
  input  logic [CAMERAS-1:0][RING_SLOTS-1:0]  slot_failed_i,
  output logic                                job_release_valid_o,
  input  logic                                job_release_ready_i,
  output lane_job_t                           job_release_o,
  output logic                                replay_query_valid_o,
  input  logic                                replay_query_ready_i,
  output camera_t                             replay_query_camera_o,
  output frame_t                              replay_query_frame_o,
  input  logic                                replay_answer_valid_i,
  input  logic                                replay_answer_accepted_i,
  input  slot_t                               replay_answer_slot_i,

  // memory system replay port
  output logic                                replay_valid_o,
  input  logic                                replay_ready_i,
  output camera_t                             replay_camera_o,
  output slot_t                               replay_slot_o,
  output frame_t                              replay_frame_o,
  input  logic                                replay_done_i,

  // lanes
  output lane_job_t [LANES-1:0]               lane_job_o,
  output logic [LANES-1:0]                    lane_job_valid_o,
  input  logic [LANES-1:0]                    lane_job_ready_i,
  input  buffer_t [LANES-1:0]                 list_buffer_i,
  input  kp_index_t [LANES-1:0]               list_index_i,
  input  logic [LANES-1:0]                    list_read_i,
  output list_entry_t [LANES-1:0]             list_entry_o,
  input  stream_word_t [LANES-1:0]            lane_packet_i,
  input  logic [LANES-1:0]                    lane_packet_valid_i,
  output logic [LANES-1:0]                    lane_packet_ready_o,
  input  logic [LANES-1:0]                    d_done_valid_i,
  input  lane_job_t [LANES-1:0]               d_done_job_i,
  // The record marks are taken from the lanes' committed packets (see dispatcher); the lanes'
  // own marks are accepted for the lane interface and not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]                    record_mark_valid_i,
  input  buffer_t [LANES-1:0]                 record_mark_buffer_i,
  input  kp_index_t [LANES-1:0]               record_mark_index_i,
  /* verilator lint_on UNUSEDSIGNAL */

  // sticky fault flags: [0] bus order (ft), [1] inbound overflow (ft), [2] mark lost,
  // [3] event lost
  output logic [3:0]                          fault_o
);

  // ----------------------------------------------------------------------------------------------
  // Link state across the domains
  // ----------------------------------------------------------------------------------------------
  logic core_up_reset;
  logic core_up;
  logic link_up_reset;
  logic link_up;

  cdc_reset_sync u_core_up_reset (
    .clk_i         (clk_ft_i),
    .rst_async_n_i (rst_ft_n_i & rst_core_n_i),
    .rst_sync_n_o  (core_up_reset)
  );

  cdc_sync_bits #(.WIDTH(1)) u_core_up_sync (
    .clk_dst_i   (clk_ft_i),
    .rst_dst_n_i (rst_ft_n_i),
    .data_i      (core_up_reset),
    .data_o      (core_up)
  );

  cdc_reset_sync u_link_up_reset (
    .clk_i         (clk_core_i),
    .rst_async_n_i (rst_ft_n_i & rst_core_n_i),
    .rst_sync_n_o  (link_up_reset)
  );

  cdc_sync_bits #(.WIDTH(1)) u_link_up_sync (
    .clk_dst_i   (clk_core_i),
    .rst_dst_n_i (rst_core_n_i),
    .data_i      (link_up_reset),
    .data_o      (link_up)
  );

  // ----------------------------------------------------------------------------------------------
  // Bridge side
  // ----------------------------------------------------------------------------------------------
  logic                    rx_valid;
  logic [31:0]             rx_data;
  logic                    rx_space;
  logic                    rx_idle;
  logic                    tx_valid;
  logic                    tx_ready;
  logic [31:0]             tx_data;
  logic                    order_error;
  logic                    overflow;

  host_word_t              inbound_ft;
  logic                    inbound_ft_valid;
  logic                    inbound_ft_ready;
  logic [LINK_FIFO_LOG2:0] inbound_ft_level;
  host_word_t              inbound_core;
  logic                    inbound_core_valid;
  logic                    inbound_core_ready;

  stream_word_t            outbound_core;
  logic                    outbound_core_valid;
  stream_word_t            outbound_fifo;
  logic                    outbound_fifo_valid;
  logic                    outbound_fifo_ready;
  stream_word_t            outbound_ft;
  logic                    outbound_ft_valid;
  logic                    outbound_ft_ready;
  logic                    outbound_room_q;
  logic                    outbound_ready;
  logic                    outbound_take;
  logic [LINK_FIFO_LOG2:0] outbound_level;
  logic                    outbound_write;
  stream_word_t            outbound_merge;
  logic                    outbound_merge_valid;
  logic                    outbound_merge_ready;
  host_word_t              inbound_fifo;
  logic                    inbound_fifo_valid;
  logic                    inbound_fifo_ready;

  ft_phy u_phy (
    .clk_ft_i       (clk_ft_i),
    .rst_ft_n_i     (rst_ft_n_i),
    .ft_data_io     (ft_data_io),
    .ft_be_io       (ft_be_io),
    .ft_txe_n_i     (ft_txe_n_i),
    .ft_rxf_n_i     (ft_rxf_n_i),
    .ft_wr_n_o      (ft_wr_n_o),
    .ft_rd_n_o      (ft_rd_n_o),
    .ft_oe_n_o      (ft_oe_n_o),
    .ft_siwu_n_o    (ft_siwu_n_o),
    .ft_reset_n_o   (ft_reset_n_o),
    .ft_wakeup_n_io (ft_wakeup_n_io),
    .rx_valid_o     (rx_valid),
    .rx_data_o      (rx_data),
    .rx_space_i     (rx_space),
    .rx_idle_o      (rx_idle),
    .tx_valid_i     (tx_valid),
    .tx_ready_o     (tx_ready),
    .tx_data_i      (tx_data),
    .order_error_o  (order_error)
  );

  host_rx #(
    .IDLE_TIMEOUT (IDLE_TIMEOUT)
  ) u_rx (
    .clk_ft_i     (clk_ft_i),
    .rst_ft_n_i   (rst_ft_n_i),
    .core_up_i    (core_up),
    .rx_valid_i   (rx_valid),
    .rx_data_i    (rx_data),
    .rx_idle_i    (rx_idle),
    .rx_space_o   (rx_space),
    .word_o       (inbound_ft),
    .word_valid_o (inbound_ft_valid),
    .word_ready_i (inbound_ft_ready),
    .word_level_i (inbound_ft_level),
    .overflow_o   (overflow)
  );

  host_tx u_tx (
    .clk_ft_i     (clk_ft_i),
    .rst_ft_n_i   (rst_ft_n_i),
    .core_word_i  (outbound_ft),
    .core_valid_i (outbound_ft_valid),
    .core_ready_o (outbound_ft_ready),
    .line_i       (line_i),
    .line_valid_i (line_valid_i),
    .line_ready_o (line_ready_o),
    .tx_valid_o   (tx_valid),
    .tx_ready_i   (tx_ready),
    .tx_data_o    (tx_data)
  );

  // ----------------------------------------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------------------------------------
  cdc_fifo #(
    .WIDTH      ($bits(host_word_t)),
    .DEPTH_LOG2 (LINK_FIFO_LOG2)
  ) u_inbound (
    .clk_wr_i   (clk_ft_i),
    .rst_wr_n_i (rst_ft_n_i),
    .wr_valid_i (inbound_ft_valid),
    .wr_ready_o (inbound_ft_ready),
    .wr_data_i  (inbound_ft),
    .wr_level_o (inbound_ft_level),
    .clk_rd_i   (clk_core_i),
    .rst_rd_n_i (rst_core_n_i),
    .rd_valid_o (inbound_fifo_valid),
    .rd_ready_i (inbound_fifo_ready),
    .rd_data_o  (inbound_fifo),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_level_o ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  cdc_fifo #(
    .WIDTH      ($bits(stream_word_t)),
    .DEPTH_LOG2 (LINK_FIFO_LOG2)
  ) u_outbound (
    .clk_wr_i   (clk_core_i),
    .rst_wr_n_i (rst_core_n_i),
    .wr_valid_i (outbound_write),
    .wr_ready_o (outbound_ready),
    .wr_data_i  (outbound_core),
    .wr_level_o (outbound_level),
    .clk_rd_i   (clk_ft_i),
    .rst_rd_n_i (rst_ft_n_i),
    .rd_valid_o (outbound_fifo_valid),
    .rd_ready_i (outbound_fifo_ready),
    .rd_data_o  (outbound_fifo),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_level_o ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // A core reset empties the outbound FIFO, so core packets are held on the bridge side until
  // complete and a packet cut by the reset is dropped here
  host_packet_fifo #(
    .DEPTH_LOG2 (6)
  ) u_outbound_stage (
    .clk_i          (clk_ft_i),
    .rst_n_i        (rst_ft_n_i),
    .flush_i        (!core_up),
    .discard_i      (!core_up),
    .discard_next_i (1'b0),
    .word_i         (outbound_fifo),
    .word_valid_i   (outbound_fifo_valid),
    .word_ready_o   (outbound_fifo_ready),
    .word_o         (outbound_ft),
    .word_valid_o   (outbound_ft_valid),
    .word_ready_i   (outbound_ft_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty_o        ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // register slices after the inbound FIFO and before the outbound one

  host_skid #(
    .WIDTH ($bits(host_word_t))
  ) u_inbound_slice (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (1'b0),
    .data_i  (inbound_fifo),
    .valid_i (inbound_fifo_valid),
    .ready_o (inbound_fifo_ready),
    .data_o  (inbound_core),
    .valid_o (inbound_core_valid),
    .ready_i (inbound_core_ready)
  );

  // The slice writes on a registered room flag (link_up and the level, two words of margin) and
  // the FIFO's own registered ready, so no word is written before the FIFO leaves a reset: after
  // a bridge-side reset link_up rises before the FIFO's ready, which waits for its read side.
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) outbound_room_q <= 1'b0;
    else outbound_room_q <= link_up
                            && (outbound_level < (LINK_FIFO_LOG2+1)'((1 << LINK_FIFO_LOG2) - 2));
  end

  assign outbound_take  = outbound_room_q && outbound_ready;
  assign outbound_write = outbound_core_valid && outbound_take;

  host_skid #(
    .WIDTH ($bits(stream_word_t))
  ) u_merge_slice (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (!link_up),
    .data_i  (outbound_merge),
    .valid_i (outbound_merge_valid),
    .ready_o (outbound_merge_ready),
    .data_o  (outbound_core),
    .valid_o (outbound_core_valid),
    .ready_i (outbound_take)
  );

  // ----------------------------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------------------------

  // status and event pulses of the other units, registered once on entry
  host_status_t         status_q;
  logic [CAMERAS-1:0]   lost_line_q;
  logic [CAMERAS-1:0]   camera_dropped_q;
  logic [CAMERAS-1:0]   camera_rejoined_q;
  logic [CAMERAS-1:0]   frame_aborted_q;
  frame_t [CAMERAS-1:0] frame_aborted_frame_q;
  logic [CAMERAS-1:0]   frame_dropped_q;
  frame_t [CAMERAS-1:0] frame_dropped_frame_q;
  logic                 sdram_ready_q;
  logic                 replay_done_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      lost_line_q       <= '0;
      camera_dropped_q  <= '0;
      camera_rejoined_q <= '0;
      frame_aborted_q   <= '0;
      frame_dropped_q   <= '0;
      sdram_ready_q     <= 1'b0;
      replay_done_q     <= 1'b0;
    end else begin
      lost_line_q       <= lost_line_i;
      camera_dropped_q  <= camera_dropped_i;
      camera_rejoined_q <= camera_rejoined_i;
      frame_aborted_q   <= frame_aborted_i;
      frame_dropped_q   <= frame_dropped_i;
      sdram_ready_q     <= sdram_ready_i;
      replay_done_q     <= replay_done_i;
    end
  end

  always_ff @(posedge clk_core_i) begin
    status_q              <= status_i;
    frame_aborted_frame_q <= frame_aborted_frame_i;
    frame_dropped_frame_q <= frame_dropped_frame_i;
  end

  timestamp_t   time_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) time_q <= '0;
    else               time_q <= time_q + 1'b1;
  end

  host_word_t   route_word;
  logic         route_valid;
  logic         route_ready;
  host_word_t   list_word;
  logic         list_valid;
  logic         list_ready;
  logic         reg_write_valid;
  logic [15:0]  reg_write_address;
  logic [31:0]  reg_write_data;
  logic [15:0]  reg_read_address;
  logic [31:0]  reg_read_data;
  stream_word_t reply;
  logic         reply_valid;
  logic         reply_ready;
  logic         replay_request_valid;
  logic         replay_request_ready;
  camera_t      replay_request_camera;
  frame_t       replay_request_frame;
  ring_query_t  replay_wait;
  logic         replay_wait_valid;
  logic         replay_wait_ready;
  logic         replay_busy;
  logic         replay_busy_ready;

  host_router u_router (
    .clk_core_i          (clk_core_i),
    .rst_core_n_i        (rst_core_n_i),
    .link_up_i           (link_up),
    .word_i              (inbound_core),
    .word_valid_i        (inbound_core_valid),
    .word_ready_o        (inbound_core_ready),
    .list_word_o         (route_word),
    .list_valid_o        (route_valid),
    .list_ready_i        (route_ready),
    .reg_write_valid_o   (reg_write_valid),
    .reg_write_address_o (reg_write_address),
    .reg_write_data_o    (reg_write_data),
    .reg_read_address_o  (reg_read_address),
    .reg_read_data_i     (reg_read_data),
    .reply_o             (reply),
    .reply_valid_o       (reply_valid),
    .reply_ready_i       (reply_ready),
    .replay_valid_o      (replay_request_valid),
    .replay_ready_i      (replay_request_ready),
    .replay_camera_o     (replay_request_camera),
    .replay_frame_o      (replay_request_frame),
    .replay_busy_o       (replay_busy),
    .replay_busy_ready_i (replay_busy_ready)
  );

  host_skid #(
    .WIDTH ($bits(host_word_t))
  ) u_list_slice (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (1'b0),
    .data_i  (route_word),
    .valid_i (route_valid),
    .ready_o (route_ready),
    .data_o  (list_word),
    .valid_o (list_valid),
    .ready_i (list_ready)
  );

  // registers
  logic       keypoint_in;
  logic       record_out;
  logic       latency_valid;
  timestamp_t latency;

  reg_file u_registers (
    .clk_core_i      (clk_core_i),
    .rst_core_n_i    (rst_core_n_i),
    .write_valid_i   (reg_write_valid),
    .write_address_i (reg_write_address),
    .write_data_i    (reg_write_data),
    .read_address_i  (reg_read_address),
    .read_data_o     (reg_read_data),
    .control_o       (control_o),
    .soft_reset_o    (soft_reset_o),
    .status_i        (status_q),
    .lost_line_i     (lost_line_q),
    .frame_dropped_i (frame_dropped_q),
    .keypoint_in_i   (keypoint_in),
    .record_out_i    (record_out),
    .latency_valid_i (latency_valid),
    .latency_i       (latency),
    .i2c_command_o   (i2c_command_o),
    .i2c_status_i    (i2c_status_i)
  );

  // Lane resets leave a register, so that the dispatcher, the lanes' resets and the fetch purge
  // see the same cycle one register away from the SDRAM reset pulse
  logic [LANES-1:0] lane_reset_q;
  logic             sdram_reset_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      lane_reset_q  <= '0;
      sdram_reset_q <= 1'b0;
    end else begin
      lane_reset_q  <= soft_reset_o[SOFT_RESET_LANE +: LANES] | {LANES{sdram_reset_i}};
      sdram_reset_q <= sdram_reset_i;
    end
  end

  assign lane_reset_o = lane_reset_q;

  // Replay requests wait here unchecked while host_replay keeps two replays, the ring
  // manager's limit; a REPLAY that finds both entries full gets EVENT REPLAY_BUSY
  host_skid #(
    .WIDTH ($bits(ring_query_t))
  ) u_replay_wait (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (1'b0),
    .data_i  ({replay_request_camera, replay_request_frame}),
    .valid_i (replay_request_valid),
    .ready_o (replay_request_ready),
    .data_o  (replay_wait),
    .valid_o (replay_wait_valid),
    .ready_i (replay_wait_ready)
  );

  // replay; the query to the ring manager passes a register slice both ways
  ring_query_t replay_ask;
  logic        replay_ask_valid;
  logic        replay_ask_ready;
  ring_query_t replay_ask_q;

  host_skid #(
    .WIDTH ($bits(ring_query_t))
  ) u_replay_query_slice (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (1'b0),
    .data_i  (replay_ask),
    .valid_i (replay_ask_valid),
    .ready_o (replay_ask_ready),
    .data_o  (replay_ask_q),
    .valid_o (replay_query_valid_o),
    .ready_i (replay_query_ready_i)
  );

  assign replay_query_camera_o = replay_ask_q.camera;
  assign replay_query_frame_o  = replay_ask_q.frame;

  // the request to the memory system passes a register slice both ways
  typedef struct packed {
    camera_t camera;
    slot_t   slot;
    frame_t  frame;
  } replay_start_t;

  replay_start_t replay_start;
  logic          replay_start_valid;
  logic          replay_start_ready;
  replay_start_t replay_start_q;
  logic          replay_cancel;

  // the slice is emptied while the SDRAM is not ready, so a request that waits in it is never
  // handed on after the initialization (section Replay and events)
  host_skid #(
    .WIDTH ($bits(replay_start_t))
  ) u_replay_slice (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (replay_cancel),
    .data_i  (replay_start),
    .valid_i (replay_start_valid),
    .ready_o (replay_start_ready),
    .data_o  (replay_start_q),
    .valid_o (replay_valid_o),
    .ready_i (replay_ready_i)
  );

  assign replay_camera_o = replay_start_q.camera;
  assign replay_slot_o   = replay_start_q.slot;
  assign replay_frame_o  = replay_start_q.frame;

  logic    replay_refused;
  logic    replay_refused_ready;
  camera_t replay_refused_camera;
  frame_t  replay_refused_frame;

  host_replay u_replay (
    .clk_core_i        (clk_core_i),
    .rst_core_n_i      (rst_core_n_i),
    .request_valid_i   (replay_wait_valid),
    .request_ready_o   (replay_wait_ready),
    .request_camera_i  (replay_wait.camera),
    .request_frame_i   (replay_wait.frame),
    .query_valid_o     (replay_ask_valid),
    .query_ready_i     (replay_ask_ready),
    .query_camera_o    (replay_ask.camera),
    .query_frame_o     (replay_ask.frame),
    .answer_valid_i    (replay_answer_valid_i),
    .answer_accepted_i (replay_answer_accepted_i),
    .answer_slot_i     (replay_answer_slot_i),
    .replay_valid_o    (replay_start_valid),
    .replay_ready_i    (replay_start_ready),
    .replay_camera_o   (replay_start.camera),
    .replay_slot_o     (replay_start.slot),
    .replay_frame_o    (replay_start.frame),
    .cancel_o          (replay_cancel),
    .sdram_ready_i     (sdram_ready_q),
    .replay_done_i     (replay_done_q),
    .refused_ready_i   (replay_refused_ready),
    .refused_o         (replay_refused),
    .refused_camera_o  (replay_refused_camera),
    .refused_frame_o   (replay_refused_frame)
  );

  // events
  stream_word_t event_packet;
  logic         event_valid;
  logic         event_ready;
  logic         event_lost;

  host_event u_event (
    .clk_core_i              (clk_core_i),
    .rst_core_n_i            (rst_core_n_i),
    .frame_number_i          (status_q.frame_number),
    .camera_dropped_i        (camera_dropped_q),
    .camera_rejoined_i       (camera_rejoined_q),
    .frame_aborted_i         (frame_aborted_q),
    .frame_aborted_frame_i   (frame_aborted_frame_q),
    .frame_dropped_i         (frame_dropped_q),
    .frame_dropped_frame_i   (frame_dropped_frame_q),
    .sdram_reset_i           (sdram_reset_q),
    .replay_refused_i        (replay_refused),
    .replay_refused_camera_i (replay_refused_camera),
    .replay_refused_frame_i  (replay_refused_frame),
    .replay_refused_ready_o  (replay_refused_ready),
    .replay_busy_i           (replay_busy),
    .replay_busy_camera_i    (replay_request_camera),
    .replay_busy_frame_i     (replay_request_frame),
    .replay_busy_ready_o     (replay_busy_ready),
    .packet_o                (event_packet),
    .packet_valid_o          (event_valid),
    .packet_ready_i          (event_ready),
    .lost_o                  (event_lost)
  );

  // list parser and buffers; the list query passes a register slice both ways
  ring_query_t  list_ask;
  logic         list_ask_valid;
  logic         list_ask_ready;
  ring_query_t  list_ask_q;

  host_skid #(
    .WIDTH ($bits(ring_query_t))
  ) u_list_query_slice (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (1'b0),
    .data_i  (list_ask),
    .valid_i (list_ask_valid),
    .ready_o (list_ask_ready),
    .data_o  (list_ask_q),
    .valid_o (ring_query_valid_o),
    .ready_i (ring_query_ready_i)
  );

  assign ring_query_camera_o = list_ask_q.camera;
  assign ring_query_frame_o  = list_ask_q.frame;

  logic         alloc_valid;
  buffer_t      alloc_buffer;
  logic         alloc_take;
  logic         write_valid;
  logic         write_ready;
  buffer_t      write_buffer;
  kp_index_t    write_index;
  list_entry_t  write_entry;
  stream_word_t parser_packet;
  logic         parser_valid;
  logic         parser_ready;
  logic         job_valid;
  logic         job_ready;
  lane_job_t    job;
  timestamp_t   job_end;
  logic         parser_done;

  list_parser u_parser (
    .clk_core_i             (clk_core_i),
    .rst_core_n_i           (rst_core_n_i),
    .engine_enable_i        (control_o.engine_enable),
    .time_i                 (time_q),
    .word_i                 (list_word),
    .word_valid_i           (list_valid),
    .word_ready_o           (list_ready),
    .ring_query_valid_o     (list_ask_valid),
    .ring_query_ready_i     (list_ask_ready),
    .ring_query_camera_o    (list_ask.camera),
    .ring_query_frame_o     (list_ask.frame),
    .ring_answer_valid_i    (ring_answer_valid_i),
    .ring_answer_accepted_i (ring_answer_accepted_i),
    .ring_answer_slot_i     (ring_answer_slot_i),
    .ring_answer_status_i   (ring_answer_status_i),
    .alloc_valid_i          (alloc_valid),
    .alloc_buffer_i         (alloc_buffer),
    .alloc_take_o           (alloc_take),
    .write_valid_o          (write_valid),
    .write_ready_i          (write_ready),
    .write_buffer_o         (write_buffer),
    .write_index_o          (write_index),
    .write_entry_o          (write_entry),
    .packet_o               (parser_packet),
    .packet_valid_o         (parser_valid),
    .packet_ready_i         (parser_ready),
    .job_valid_o            (job_valid),
    .job_ready_i            (job_ready),
    .job_o                  (job),
    .job_end_o              (job_end),
    .keypoint_o             (keypoint_in),
    .done_o                 (parser_done)
  );

  // Lane reads: a request register in front of the buffers, so that the nets from the lanes run
  // from flop to flop; the buffers answer three cycles after it
  if (LIST_READ_LATENCY != 4) begin : g_latency_check
    $fatal(1, "the list buffers answer a lane read four cycles after it");
  end

  buffer_t [LANES-1:0]   read_buffer_q;
  kp_index_t [LANES-1:0] read_index_q;
  logic [LANES-1:0]      read_q;
  logic [LANES-1:0]      lane_blocked;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) read_q <= '0;
    else               read_q <= list_read_i;
  end

  always_ff @(posedge clk_core_i) begin
    read_buffer_q <= list_buffer_i;
    read_index_q  <= list_index_i;
  end

  buffer_t     scan_buffer;
  kp_index_t   scan_index;
  logic        scan_read;
  logic        scan_ready;
  list_entry_t scan_entry;
  logic        scan_mark;
  logic        mark_lost;
  logic [LANES-1:0] mark_valid;
  buffer_t [LANES-1:0] mark_buffer;
  kp_index_t [LANES-1:0] mark_index;

  list_buffers u_buffers (
    .clk_core_i     (clk_core_i),
    .rst_core_n_i   (rst_core_n_i),
    .write_valid_i  (write_valid),
    .write_ready_o  (write_ready),
    .write_buffer_i (write_buffer),
    .write_index_i  (write_index),
    .write_entry_i  (write_entry),
    .lane_buffer_i  (read_buffer_q),
    .lane_index_i   (read_index_q),
    .lane_read_i    (read_q & ~lane_blocked),
    .lane_entry_o   (list_entry_o),
    .scan_buffer_i  (scan_buffer),
    .scan_index_i   (scan_index),
    .scan_read_i    (scan_read),
    .scan_ready_o   (scan_ready),
    .scan_entry_o   (scan_entry),
    .scan_mark_o    (scan_mark),
    .mark_valid_i   (mark_valid),
    .mark_buffer_i  (mark_buffer),
    .mark_index_i   (mark_index),
    .mark_lost_o    (mark_lost)
  );

  // job releases pass a register slice both ways on their way to the ring manager
  logic      release_valid;
  logic      release_ready;
  lane_job_t release_job;

  host_skid #(
    .WIDTH ($bits(lane_job_t))
  ) u_release_slice (
    .clk_i   (clk_core_i),
    .rst_n_i (rst_core_n_i),
    .flush_i (1'b0),
    .data_i  (release_job),
    .valid_i (release_valid),
    .ready_o (release_ready),
    .data_o  (job_release_o),
    .valid_o (job_release_valid_o),
    .ready_i (job_release_ready_i)
  );

  dispatcher #(
    .ABORT_GUARD (ABORT_GUARD)
  ) u_dispatcher (
    .clk_core_i             (clk_core_i),
    .rst_core_n_i           (rst_core_n_i),
    .time_i                 (time_q),
    .link_up_i              (link_up),
    .alloc_valid_o          (alloc_valid),
    .alloc_buffer_o         (alloc_buffer),
    .alloc_take_i           (alloc_take),
    .job_valid_i            (job_valid),
    .job_ready_o            (job_ready),
    .job_i                  (job),
    .job_end_i              (job_end),
    .slot_ready_i           (slot_ready_i),
    .slot_failed_i          (slot_failed_i),
    .job_release_valid_o    (release_valid),
    .job_release_ready_i    (release_ready),
    .job_release_o          (release_job),
    .lane_reset_i           (lane_reset_o),
    .lane_job_o             (lane_job_o),
    .lane_job_valid_o       (lane_job_valid_o),
    .lane_job_ready_i       (lane_job_ready_i),
    .lane_packet_i          (lane_packet_i),
    .lane_packet_valid_i    (lane_packet_valid_i),
    .lane_packet_ready_o    (lane_packet_ready_o),
    .d_done_valid_i         (d_done_valid_i),
    .d_done_job_i           (d_done_job_i),
    .lane_blocked_o         (lane_blocked),
    .mark_valid_o           (mark_valid),
    .mark_buffer_o          (mark_buffer),
    .mark_index_o           (mark_index),
    .scan_buffer_o          (scan_buffer),
    .scan_index_o           (scan_index),
    .scan_read_o            (scan_read),
    .scan_ready_i           (scan_ready),
    .scan_entry_i           (scan_entry),
    .scan_mark_i            (scan_mark),
    .parser_packet_i        (parser_packet),
    .parser_valid_i         (parser_valid),
    .parser_ready_o         (parser_ready),
    .parser_done_i          (parser_done),
    .reply_i                (reply),
    .reply_valid_i          (reply_valid),
    .reply_ready_o          (reply_ready),
    .event_i                (event_packet),
    .event_valid_i          (event_valid),
    .event_ready_o          (event_ready),
    .out_o                  (outbound_merge),
    .out_valid_o            (outbound_merge_valid),
    .out_ready_i            (outbound_merge_ready),
    .record_o               (record_out),
    .latency_valid_o        (latency_valid),
    .latency_o              (latency)
  );

  assign fault_o = {event_lost, mark_lost, overflow, order_error};

endmodule
