// ------------------------------------------------------------------------------------------------
// memory_system.sv : cameras, frame ring storage and SDRAM
// ------------------------------------------------------------------------------------------------
// Specification, section Cameras, frame ring storage and SDRAM.

module memory_system
  import surf_pkg::*;
  import mem_pkg::*;
#(
  parameter int unsigned FRAME_LINES        = FRAME_HEIGHT,
  parameter int unsigned SDRAM_READ_LATENCY = 8,
  parameter int unsigned SDRAM_INIT_WAIT    = SDRAM_INIT_CYCLES
) (
  // clocks and resets
  input  logic                              clk_core_i,
  input  logic                              rst_core_n_i,
  input  logic                              clk_sdr_i,
  input  logic                              clk_sdr_rd_i,
  input  logic                              rst_sdr_n_i,
  input  logic [CAMERAS-1:0]                clk_pix_i,
  input  logic [CAMERAS-1:0]                rst_pix_n_i,
  input  logic                              clk_ft_i,
  input  logic                              rst_ft_n_i,

  // camera pins
  input  logic [CAMERAS-1:0][7:0]           cam_d_i,
  input  logic [CAMERAS-1:0]                cam_fv_i,
  input  logic [CAMERAS-1:0]                cam_lv_i,
  output logic                              cam_trigger_o,

  // SDRAM pins
  inout  wire  [31:0]                       sdram_dq_io,
  output logic [3:0]                        sdram_dqm_o,
  output logic [11:0]                       sdram_a_o,
  output logic [1:0]                        sdram_ba_o,
  output logic                              sdram_cs_n_o,
  output logic                              sdram_ras_n_o,
  output logic                              sdram_cas_n_o,
  output logic                              sdram_we_n_o,
  output logic                              sdram_cke_o,
  output logic                              sdram_clk_o,

  // control, clk_core
  input  logic [CAMERAS-1:0]                camera_enable_i,
  input  logic                              pixel_enable_i,
  input  logic                              trigger_enable_i,
  input  logic [31:0]                       trigger_period_i,
  input  logic [31:0]                       frame_timeout_i,

  // trigger
  output logic                              trigger_valid_o,
  output frame_t                            trigger_frame_o,

  // slot assignment from the ring manager
  input  logic   [CAMERAS-1:0]              assign_valid_i,
  output logic   [CAMERAS-1:0]              assign_ready_o,
  input  frame_t [CAMERAS-1:0]              assign_frame_i,
  input  slot_t  [CAMERAS-1:0]              assign_slot_i,
  input  logic   [CAMERAS-1:0]              assign_store_i,

  // frame end
  output logic   [CAMERAS-1:0]              end_valid_o,
  output frame_t [CAMERAS-1:0]              end_frame_o,
  output slot_t  [CAMERAS-1:0]              end_slot_o,
  output logic   [CAMERAS-1:0]              end_store_o,
  output logic   [CAMERAS-1:0]              end_committed_o,
  output fault_e [CAMERAS-1:0]              end_fault_o,

  // camera health
  output logic   [CAMERAS-1:0]              camera_dropped_o,
  output fault_e [CAMERAS-1:0]              camera_fault_o,
  output logic   [CAMERAS-1:0]              camera_drop_o,
  output logic   [CAMERAS-1:0]              camera_rejoin_o,

  // builder fetch ports
  input  logic           [BUILDERS-1:0]     fetch_request_valid_i,
  output logic           [BUILDERS-1:0]     fetch_request_ready_o,
  input  fetch_request_t [BUILDERS-1:0]     fetch_request_i,
  output logic           [BUILDERS-1:0]     fetch_data_valid_o,
  input  logic           [BUILDERS-1:0]     fetch_data_ready_i,
  output fetch_data_t    [BUILDERS-1:0]     fetch_data_o,
  input  logic           [BUILDERS-1:0]     purge_i,

  // replay
  input  logic                              replay_valid_i,
  output logic                              replay_ready_o,
  input  camera_t                           replay_camera_i,
  input  slot_t                             replay_slot_i,
  input  frame_t                            replay_frame_i,
  output logic                              replay_done_o,

  // SDRAM state
  output logic                              sdram_ready_o,
  output logic                              sdram_reset_o,

  // counter events
  output logic   [CAMERAS-1:0]              lost_line_pulse_o,
  output logic   [CAMERAS-1:0]              frame_stored_o,

  // line packets to the host link, clk_ft: cameras 0..3, replay 4
  output logic         [CAMERAS:0]          line_valid_o,
  input  logic         [CAMERAS:0]          line_ready_i,
  output stream_word_t [CAMERAS:0]          line_o
);

  localparam int unsigned LINE_DEPTH_LOG2    = 9;
  localparam int unsigned HOST_DEPTH_LOG2    = 9;
  localparam int unsigned REQUEST_DEPTH_LOG2 = 2;
  localparam int unsigned FETCH_DEPTH_LOG2   = 9;
  localparam int unsigned PURGE_CYCLES       = 4;

  // local copies of the sdr reset: controller, arbiter, replay, one a camera, one a builder
  localparam int unsigned RESET_CTRL    = 0;
  localparam int unsigned RESET_ARBITER = 1;
  localparam int unsigned RESET_REPLAY  = 2;
  localparam int unsigned RESET_CAMERA  = 3;
  localparam int unsigned RESET_BUILDER = RESET_CAMERA + CAMERAS;
  localparam int unsigned RESET_COPIES  = RESET_BUILDER + BUILDERS;

  // ----------------------------------------------------------------------------------------------
  // Signals
  // ----------------------------------------------------------------------------------------------
  logic [RESET_COPIES-1:0]                   rst_sdr_copy_n;
  logic                                      sdram_ready_sdr;
  logic                                      sdram_ready_core;
  logic                                      sdram_seen_q;
  logic                                      sdram_ready_q;

  logic        [CAMERAS-1:0]                 pix_reset_core;
  logic        [CAMERAS-1:0]                 fv_core;
  logic        [CAMERAS-1:0]                 activity_core;
  logic        [CAMERAS-1:0][1:0]            control_pix;
  logic        [CAMERAS-1:0]                 lost_line_pix;
  logic        [CAMERAS-1:0]                 fv_pix;
  logic        [CAMERAS-1:0]                 activity_pix;

  logic        [CAMERAS-1:0]                 send_valid;
  logic        [CAMERAS-1:0]                 send_ready;
  assignment_t [CAMERAS-1:0]                 send;
  logic        [CAMERAS-1:0]                 assign_valid_pix;
  assignment_t [CAMERAS-1:0]                 assign_pix;

  logic        [CAMERAS-1:0]                 line_wr_valid;
  logic        [CAMERAS-1:0]                 line_wr_ready;
  line_word_t  [CAMERAS-1:0]                 line_wr;
  logic        [CAMERAS-1:0][LINE_DEPTH_LOG2:0] line_wr_level;
  logic        [CAMERAS-1:0]                 line_rd_valid;
  logic        [CAMERAS-1:0]                 line_rd_ready;
  line_entry_t [CAMERAS-1:0]                 line_rd;
  logic        [CAMERAS-1:0][LINE_DEPTH_LOG2:0] line_rd_level;

  logic         [CAMERAS:0]                  host_wr_valid;
  logic         [CAMERAS:0]                  host_wr_ready;
  stream_word_t [CAMERAS:0]                  host_wr;
  logic         [CAMERAS:0][HOST_DEPTH_LOG2:0] host_wr_level;
  logic         [CAMERAS:0]                  host_rd_valid;
  logic         [CAMERAS:0]                  host_rd_ready;
  stream_word_t [CAMERAS:0]                  host_rd;
  logic         [CAMERAS:0][HOST_DEPTH_LOG2:0] host_rd_level;

  logic           [CAMERAS-1:0]              writer_valid;
  sdram_address_t [CAMERAS-1:0]              writer_address;
  logic           [CAMERAS-1:0][LINE_DEPTH_LOG2:0] writer_level;
  logic           [CAMERAS-1:0]              writer_grant;
  logic           [CAMERAS-1:0]              writer_pop;
  logic           [CAMERAS-1:0][31:0]        writer_data;
  logic           [CAMERAS-1:0]              writer_data_valid;
  logic           [CAMERAS-1:0]              report_src_valid;
  logic           [CAMERAS-1:0]              report_src_ready;
  writer_report_t [CAMERAS-1:0]              report_src;
  logic           [CAMERAS-1:0]              report_valid;
  writer_report_t [CAMERAS-1:0]              report;

  logic           [BUILDERS-1:0]             request_reset_n_q;
  logic           [BUILDERS-1:0][2:0]        purge_count_q;
  logic           [BUILDERS-1:0]             request_rd_valid;
  logic           [BUILDERS-1:0]             request_rd_ready;
  fetch_request_t [BUILDERS-1:0]             request_rd;
  logic           [BUILDERS-1:0]             fetch_push;
  fetch_data_t                               fetch_push_data;
  logic           [BUILDERS-1:0]             fetch_space;
  logic           [BUILDERS-1:0][FETCH_DEPTH_LOG2:0] fetch_level;
  logic                                      rst_fetch_n;
  logic           [BUILDERS-1:0]             fetch_rd_valid;
  logic           [BUILDERS-1:0]             fetch_rd_ready;
  fetch_data_t    [BUILDERS-1:0]             fetch_rd;

  logic                                      replay_busy_q;
  logic                                      replay_src_ready;
  logic                                      replay_request_valid;
  replay_request_t                           replay_request;
  logic                                      replay_done_sdr;
  logic                                      replay_done_core;
  logic                                      replay_burst_valid;
  sdram_address_t                            replay_address;
  logic                                      replay_grant;
  logic                                      replay_push;
  logic                                      replay_last;
  logic [31:0]                               replay_data;

  logic                                      burst_valid;
  logic                                      burst_ready;
  burst_t                                    burst;
  logic           [CAMERAS-1:0]              write_pop;
  logic [31:0]                               write_data;
  logic                                      write_mask;
  logic                                      read_valid;
  read_word_t                                read_word;
  sdram_command_e                            phy_command;
  logic [11:0]                               phy_address;
  logic [1:0]                                phy_bank;
  logic                                      phy_cke;
  logic                                      phy_write;
  logic                                      phy_mask;
  logic [31:0]                               phy_data;
  logic [31:0]                               phy_read_data;

  // ----------------------------------------------------------------------------------------------
  // sdr reset distribution
  // ----------------------------------------------------------------------------------------------

  // Every clk_sdr unit and the clk_sdr side of every crossing takes the sdr reset through a local
  // copy of one register stage, so the reset flip-flop drives only the copies, and every clk_sdr
  // register releases on the same edge, one cycle after the domain reset. The PHY makes its own
  // copies of the same depth. The crossings' own synchronizers release their sides later still,
  // as before.
  mem_reset_copy #(.COPIES(RESET_COPIES)) u_sdr_reset_copy (
    .clk_i   (clk_sdr_i),
    .rst_n_i (rst_sdr_n_i),
    .rst_n_o (rst_sdr_copy_n)
  );

  // ----------------------------------------------------------------------------------------------
  // Trigger and watchdogs, clk_core
  // ----------------------------------------------------------------------------------------------
  camera_monitor u_monitor (
    .clk_core_i       (clk_core_i),
    .rst_core_n_i     (rst_core_n_i),
    .trigger_enable_i (trigger_enable_i),
    .trigger_period_i (trigger_period_i),
    .frame_timeout_i  (frame_timeout_i),
    .camera_enable_i  (camera_enable_i),
    .cam_trigger_o    (cam_trigger_o),
    .trigger_valid_o  (trigger_valid_o),
    .trigger_frame_o  (trigger_frame_o),
    .sdram_ready_i    (sdram_ready_core),
    .pix_reset_i      (pix_reset_core),
    .fv_i             (fv_core),
    .activity_i       (activity_core),
    .assign_valid_i   (assign_valid_i),
    .assign_ready_o   (assign_ready_o),
    .assign_frame_i   (assign_frame_i),
    .assign_slot_i    (assign_slot_i),
    .assign_store_i   (assign_store_i),
    .send_valid_o     (send_valid),
    .send_ready_i     (send_ready),
    .send_o           (send),
    .report_valid_i   (report_valid),
    .report_i         (report),
    .end_valid_o      (end_valid_o),
    .end_frame_o      (end_frame_o),
    .end_slot_o       (end_slot_o),
    .end_store_o      (end_store_o),
    .end_committed_o  (end_committed_o),
    .end_fault_o      (end_fault_o),
    .camera_dropped_o (camera_dropped_o),
    .camera_fault_o   (camera_fault_o),
    .drop_o           (camera_drop_o),
    .rejoin_o         (camera_rejoin_o),
    .stored_o         (frame_stored_o)
  );

  // ----------------------------------------------------------------------------------------------
  // Cameras
  // ----------------------------------------------------------------------------------------------
  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_camera

    // control levels to clk_pix
    cdc_sync_bits #(.WIDTH(2)) u_control_sync (
      .clk_dst_i   (clk_pix_i[c]),
      .rst_dst_n_i (rst_pix_n_i[c]),
      .data_i      ({pixel_enable_i, camera_enable_i[c]}),
      .data_o      (control_pix[c])
    );

    // assignment to clk_pix
    cdc_handshake #(.WIDTH($bits(assignment_t))) u_assign_cdc (
      .clk_src_i   (clk_core_i),
      .rst_src_n_i (rst_core_n_i),
      .src_valid_i (send_valid[c]),
      .src_ready_o (send_ready[c]),
      .src_data_i  (send[c]),
      .clk_dst_i   (clk_pix_i[c]),
      .rst_dst_n_i (rst_pix_n_i[c]),
      .dst_valid_o (assign_valid_pix[c]),
      .dst_data_o  (assign_pix[c])
    );

    camera_capture #(
      .CAMERA          (c),
      .FRAME_LINES     (FRAME_LINES),
      .LINE_DEPTH_LOG2 (LINE_DEPTH_LOG2),
      .HOST_DEPTH_LOG2 (HOST_DEPTH_LOG2)
    ) u_capture (
      .clk_pix_i       (clk_pix_i[c]),
      .rst_pix_n_i     (rst_pix_n_i[c]),
      .cam_d_i         (cam_d_i[c]),
      .cam_fv_i        (cam_fv_i[c]),
      .cam_lv_i        (cam_lv_i[c]),
      .camera_enable_i (control_pix[c][0]),
      .pixel_enable_i  (control_pix[c][1]),
      .assign_valid_i  (assign_valid_pix[c]),
      .assign_i        (assign_pix[c]),
      .line_valid_o    (line_wr_valid[c]),
      .line_ready_i    (line_wr_ready[c]),
      .line_o          (line_wr[c]),
      .line_level_i    (line_wr_level[c]),
      .host_valid_o    (host_wr_valid[c]),
      .host_ready_i    (host_wr_ready[c]),
      .host_o          (host_wr[c]),
      .host_level_i    (host_wr_level[c]),
      .fv_o            (fv_pix[c]),
      .activity_o      (activity_pix[c]),
      .lost_line_o     (lost_line_pix[c])
    );

    // frame valid and clock activity to clk_core
    cdc_sync_bits #(.WIDTH(2)) u_status_sync (
      .clk_dst_i   (clk_core_i),
      .rst_dst_n_i (rst_core_n_i),
      .data_i      ({activity_pix[c], fv_pix[c]}),
      .data_o      ({activity_core[c], fv_core[c]})
    );

    cdc_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_pix_reset_sync (
      .clk_dst_i   (clk_core_i),
      .rst_dst_n_i (rst_core_n_i),
      .data_i      (!rst_pix_n_i[c]),
      .data_o      (pix_reset_core[c])
    );

    cdc_pulse u_lost_line_pulse (
      .clk_src_i   (clk_pix_i[c]),
      .rst_src_n_i (rst_pix_n_i[c]),
      .pulse_i     (lost_line_pix[c]),
      .clk_dst_i   (clk_core_i),
      .rst_dst_n_i (rst_core_n_i),
      .pulse_o     (lost_line_pulse_o[c])
    );

    // line FIFO, clk_pix to clk_sdr
    cdc_fifo #(.WIDTH($bits(line_entry_t)), .DEPTH_LOG2(LINE_DEPTH_LOG2)) u_line_fifo (
      .clk_wr_i   (clk_pix_i[c]),
      .rst_wr_n_i (rst_pix_n_i[c]),
      .wr_valid_i (line_wr_valid[c]),
      .wr_ready_o (line_wr_ready[c]),
      .wr_data_i  (line_entry(line_wr[c])),
      .wr_level_o (line_wr_level[c]),
      .clk_rd_i   (clk_sdr_i),
      .rst_rd_n_i (rst_sdr_copy_n[RESET_CAMERA + c]),
      .rd_valid_o (line_rd_valid[c]),
      .rd_ready_i (line_rd_ready[c]),
      .rd_data_o  (line_rd[c]),
      .rd_level_o (line_rd_level[c])
    );

    // pixel FIFO, clk_pix to clk_ft: whole line packets only, so a camera reset drops only the
    // packet being written
    cdc_packet_fifo #(
      .WIDTH        ($bits(stream_word_t)),
      .DEPTH_LOG2   (HOST_DEPTH_LOG2),
      .PACKET_WORDS (LINE_PACKET_WORDS)
    ) u_pixel_fifo (
      .clk_wr_i   (clk_pix_i[c]),
      .rst_wr_n_i (rst_pix_n_i[c]),
      .wr_valid_i (host_wr_valid[c]),
      .wr_ready_o (host_wr_ready[c]),
      .wr_data_i  (host_wr[c]),
      .wr_level_o (host_wr_level[c]),
      .clk_rd_i   (clk_ft_i),
      .rst_rd_n_i (rst_ft_n_i),
      .rd_valid_o (host_rd_valid[c]),
      .rd_ready_i (host_rd_ready[c]),
      .rd_data_o  (host_rd[c]),
      .rd_level_o (host_rd_level[c])
    );

    frame_writer #(
      .CAMERA      (c),
      .FRAME_LINES (FRAME_LINES),
      .DEPTH_LOG2  (LINE_DEPTH_LOG2)
    ) u_writer (
      .clk_sdr_i         (clk_sdr_i),
      .rst_sdr_n_i       (rst_sdr_copy_n[RESET_CAMERA + c]),
      .sdram_ready_i     (sdram_ready_sdr),
      .line_valid_i      (line_rd_valid[c]),
      .line_ready_o      (line_rd_ready[c]),
      .line_i            (line_rd[c]),
      .line_level_i      (line_rd_level[c]),
      .request_valid_o   (writer_valid[c]),
      .request_address_o (writer_address[c]),
      .request_level_o   (writer_level[c]),
      .request_ready_i   (writer_grant[c]),
      .data_pop_i        (writer_pop[c]),
      .data_o            (writer_data[c]),
      .data_valid_o      (writer_data_valid[c]),
      .report_valid_o    (report_src_valid[c]),
      .report_ready_i    (report_src_ready[c]),
      .report_o          (report_src[c])
    );

    // frame end report, clk_sdr to clk_core
    cdc_handshake #(.WIDTH($bits(writer_report_t))) u_report_cdc (
      .clk_src_i   (clk_sdr_i),
      .rst_src_n_i (rst_sdr_copy_n[RESET_CAMERA + c]),
      .src_valid_i (report_src_valid[c]),
      .src_ready_o (report_src_ready[c]),
      .src_data_i  (report_src[c]),
      .clk_dst_i   (clk_core_i),
      .rst_dst_n_i (rst_core_n_i),
      .dst_valid_o (report_valid[c]),
      .dst_data_o  (report[c])
    );
  end

  // ----------------------------------------------------------------------------------------------
  // Builder fetch crossings
  // ----------------------------------------------------------------------------------------------

  // The output registers of the read-data FIFOs are cleared with the FIFOs' read sides, which a
  // reset of either clk_core or clk_sdr resets
  cdc_reset_sync u_fetch_reset (
    .clk_i         (clk_core_i),
    .rst_async_n_i (rst_core_n_i & rst_sdr_n_i),
    .rst_sync_n_o  (rst_fetch_n)
  );

  for (genvar b = 0; b < int'(BUILDERS); b++) begin : g_builder

    // A purge resets the request FIFO; both sides stay not-ready until it is clear again
    always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
      if (!rst_core_n_i) begin
        purge_count_q[b]     <= '0;
        request_reset_n_q[b] <= 1'b0;
      end else begin
        if (purge_i[b])                purge_count_q[b] <= 3'(PURGE_CYCLES);
        else if (purge_count_q[b] != '0) purge_count_q[b] <= purge_count_q[b] - 1'b1;
        request_reset_n_q[b] <= !purge_i[b] && (purge_count_q[b] == '0);
      end
    end

    // the request FIFO levels and the core-side level of the data FIFO are not needed
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH($bits(fetch_request_t)), .DEPTH_LOG2(REQUEST_DEPTH_LOG2)) u_request_fifo (
      .clk_wr_i   (clk_core_i),
      .rst_wr_n_i (request_reset_n_q[b]),
      .wr_valid_i (fetch_request_valid_i[b]),
      .wr_ready_o (fetch_request_ready_o[b]),
      .wr_data_i  (fetch_request_i[b]),
      .wr_level_o (),
      .clk_rd_i   (clk_sdr_i),
      .rst_rd_n_i (rst_sdr_copy_n[RESET_BUILDER + b]),
      .rd_valid_o (request_rd_valid[b]),
      .rd_ready_i (request_rd_ready[b]),
      .rd_data_o  (request_rd[b]),
      .rd_level_o ()
    );

    cdc_fifo #(.WIDTH($bits(fetch_data_t)), .DEPTH_LOG2(FETCH_DEPTH_LOG2)) u_data_fifo (
      .clk_wr_i   (clk_sdr_i),
      .rst_wr_n_i (rst_sdr_copy_n[RESET_BUILDER + b]),
      .wr_valid_i (fetch_push[b]),
      .wr_ready_o (fetch_space[b]),
      .wr_data_i  (fetch_push_data),
      .wr_level_o (fetch_level[b]),
      .clk_rd_i   (clk_core_i),
      .rst_rd_n_i (rst_core_n_i),
      .rd_valid_o (fetch_rd_valid[b]),
      .rd_ready_i (fetch_rd_ready[b]),
      .rd_data_o  (fetch_rd[b]),
      .rd_level_o ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Output register: the block RAM output reaches the builder through a flip-flop, and the
    // builder's ready ends at flip-flops here instead of running on into the FIFO read
    mem_skid #(.WIDTH($bits(fetch_data_t))) u_fetch_output (
      .clk_i       (clk_core_i),
      .rst_n_i     (rst_fetch_n),
      .in_valid_i  (fetch_rd_valid[b]),
      .in_ready_o  (fetch_rd_ready[b]),
      .in_data_i   (fetch_rd[b]),
      .out_valid_o (fetch_data_valid_o[b]),
      .out_ready_i (fetch_data_ready_i[b]),
      .out_data_o  (fetch_data_o[b])
    );
  end

  // ----------------------------------------------------------------------------------------------
  // Replay
  // ----------------------------------------------------------------------------------------------
  assign replay_ready_o = replay_src_ready && !replay_busy_q && sdram_ready_core;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      replay_busy_q <= 1'b0;
    end else if (replay_valid_i && replay_ready_o) begin
      replay_busy_q <= 1'b1;
    end else if (replay_done_core || !sdram_ready_core) begin
      replay_busy_q <= 1'b0;
    end
  end

  cdc_handshake #(.WIDTH($bits(replay_request_t))) u_replay_cdc (
    .clk_src_i   (clk_core_i),
    .rst_src_n_i (rst_core_n_i),
    .src_valid_i (replay_valid_i && replay_ready_o),
    .src_ready_o (replay_src_ready),
    .src_data_i  ({replay_camera_i, replay_slot_i, replay_frame_i}),
    .clk_dst_i   (clk_sdr_i),
    .rst_dst_n_i (rst_sdr_copy_n[RESET_REPLAY]),
    .dst_valid_o (replay_request_valid),
    .dst_data_o  (replay_request)
  );

  mem_replay #(
    .FRAME_LINES (FRAME_LINES),
    .DEPTH_LOG2  (HOST_DEPTH_LOG2)
  ) u_replay (
    .clk_sdr_i       (clk_sdr_i),
    .rst_sdr_n_i     (rst_sdr_copy_n[RESET_REPLAY]),
    .sdram_ready_i   (sdram_ready_sdr),
    .request_valid_i (replay_request_valid),
    .request_i       (replay_request),
    .done_o          (replay_done_sdr),
    .burst_valid_o   (replay_burst_valid),
    .burst_address_o (replay_address),
    .burst_grant_i   (replay_grant),
    .push_i          (replay_push),
    .push_last_i     (replay_last),
    .push_data_i     (replay_data),
    .fifo_valid_o    (host_wr_valid[CAMERAS]),
    .fifo_ready_i    (host_wr_ready[CAMERAS]),
    .fifo_o          (host_wr[CAMERAS]),
    .fifo_level_i    (host_wr_level[CAMERAS])
  );

  cdc_pulse u_replay_done_pulse (
    .clk_src_i   (clk_sdr_i),
    .rst_src_n_i (rst_sdr_copy_n[RESET_REPLAY]),
    .pulse_i     (replay_done_sdr),
    .clk_dst_i   (clk_core_i),
    .rst_dst_n_i (rst_core_n_i),
    .pulse_o     (replay_done_core)
  );

  assign replay_done_o = replay_done_core;

  cdc_fifo #(.WIDTH($bits(stream_word_t)), .DEPTH_LOG2(HOST_DEPTH_LOG2)) u_replay_fifo (
    .clk_wr_i   (clk_sdr_i),
    .rst_wr_n_i (rst_sdr_copy_n[RESET_REPLAY]),
    .wr_valid_i (host_wr_valid[CAMERAS]),
    .wr_ready_o (host_wr_ready[CAMERAS]),
    .wr_data_i  (host_wr[CAMERAS]),
    .wr_level_o (host_wr_level[CAMERAS]),
    .clk_rd_i   (clk_ft_i),
    .rst_rd_n_i (rst_ft_n_i),
    .rd_valid_o (host_rd_valid[CAMERAS]),
    .rd_ready_i (host_rd_ready[CAMERAS]),
    .rd_data_o  (host_rd[CAMERAS]),
    .rd_level_o (host_rd_level[CAMERAS])
  );

  // ----------------------------------------------------------------------------------------------
  // Whole packets to the host link, clk_ft
  // ----------------------------------------------------------------------------------------------
  for (genvar p = 0; p <= int'(CAMERAS); p++) begin : g_gate
    mem_packet_gate #(.DEPTH_LOG2(HOST_DEPTH_LOG2)) u_gate (
      .clk_ft_i     (clk_ft_i),
      .rst_ft_n_i   (rst_ft_n_i),
      .fifo_valid_i (host_rd_valid[p]),
      .fifo_ready_o (host_rd_ready[p]),
      .fifo_i       (host_rd[p]),
      .fifo_level_i (host_rd_level[p]),
      .line_valid_o (line_valid_o[p]),
      .line_ready_i (line_ready_i[p]),
      .line_o       (line_o[p])
    );
  end

  // ----------------------------------------------------------------------------------------------
  // SDRAM arbiter, controller and PHY, clk_sdr
  // ----------------------------------------------------------------------------------------------
  sdram_arbiter #(
    .WRITER_DEPTH_LOG2 (LINE_DEPTH_LOG2),
    .FETCH_DEPTH_LOG2  (FETCH_DEPTH_LOG2)
  ) u_arbiter (
    .clk_sdr_i           (clk_sdr_i),
    .rst_sdr_n_i         (rst_sdr_copy_n[RESET_ARBITER]),
    .sdram_ready_i       (sdram_ready_sdr),
    .writer_valid_i      (writer_valid),
    .writer_address_i    (writer_address),
    .writer_level_i      (writer_level),
    .writer_grant_o      (writer_grant),
    .writer_pop_o        (writer_pop),
    .writer_data_i       (writer_data),
    .writer_data_valid_i (writer_data_valid),
    .fetch_valid_i       (request_rd_valid),
    .fetch_i             (request_rd),
    .fetch_ready_o       (request_rd_ready),
    .fetch_level_i       (fetch_level),
    .fetch_space_i       (fetch_space),
    .fetch_push_o        (fetch_push),
    .fetch_data_o        (fetch_push_data),
    .replay_valid_i      (replay_burst_valid),
    .replay_address_i    (replay_address),
    .replay_grant_o      (replay_grant),
    .replay_push_o       (replay_push),
    .replay_last_o       (replay_last),
    .replay_data_o       (replay_data),
    .burst_valid_o       (burst_valid),
    .burst_ready_i       (burst_ready),
    .burst_o             (burst),
    .write_pop_i         (write_pop),
    .write_data_o        (write_data),
    .write_mask_o        (write_mask),
    .read_valid_i        (read_valid),
    .read_i              (read_word)
  );

  sdram_ctrl #(
    .READ_LATENCY (SDRAM_READ_LATENCY),
    .INIT_CYCLES  (SDRAM_INIT_WAIT)
  ) u_ctrl (
    .clk_sdr_i       (clk_sdr_i),
    .rst_sdr_n_i     (rst_sdr_copy_n[RESET_CTRL]),
    .ready_o         (sdram_ready_sdr),
    .burst_valid_i   (burst_valid),
    .burst_ready_o   (burst_ready),
    .burst_i         (burst),
    .write_pop_o     (write_pop),
    .write_data_i    (write_data),
    .write_mask_i    (write_mask),
    .read_valid_o    (read_valid),
    .read_o          (read_word),
    .phy_command_o   (phy_command),
    .phy_address_o   (phy_address),
    .phy_bank_o      (phy_bank),
    .phy_cke_o       (phy_cke),
    .phy_write_o     (phy_write),
    .phy_mask_o      (phy_mask),
    .phy_data_o      (phy_data),
    .phy_read_data_i (phy_read_data)
  );

  sdram_phy u_phy (
    .clk_sdr_i     (clk_sdr_i),
    .clk_sdr_rd_i  (clk_sdr_rd_i),
    .rst_sdr_n_i   (rst_sdr_n_i),
    .command_i     (phy_command),
    .address_i     (phy_address),
    .bank_i        (phy_bank),
    .cke_i         (phy_cke),
    .write_i       (phy_write),
    .mask_i        (phy_mask),
    .data_i        (phy_data),
    .read_data_o   (phy_read_data),
    .sdram_dq_io   (sdram_dq_io),
    .sdram_dqm_o   (sdram_dqm_o),
    .sdram_a_o     (sdram_a_o),
    .sdram_ba_o    (sdram_ba_o),
    .sdram_cs_n_o  (sdram_cs_n_o),
    .sdram_ras_n_o (sdram_ras_n_o),
    .sdram_cas_n_o (sdram_cas_n_o),
    .sdram_we_n_o  (sdram_we_n_o),
    .sdram_cke_o   (sdram_cke_o),
    .sdram_clk_o   (sdram_clk_o)
  );

  // ----------------------------------------------------------------------------------------------
  // SDRAM state to clk_core
  // ----------------------------------------------------------------------------------------------
  cdc_sync_bits #(.WIDTH(1)) u_ready_sync (
    .clk_dst_i   (clk_core_i),
    .rst_dst_n_i (rst_core_n_i),
    .data_i      (sdram_ready_sdr),
    .data_o      (sdram_ready_core)
  );

  // The first initialization after a core reset is not reported as an SDRAM reset
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      sdram_ready_q <= 1'b0;
      sdram_seen_q  <= 1'b0;
      sdram_reset_o <= 1'b0;
    end else begin
      sdram_ready_q <= sdram_ready_core;
      sdram_reset_o <= sdram_ready_core && !sdram_ready_q && sdram_seen_q;
      if (sdram_ready_core) sdram_seen_q <= 1'b1;
    end
  end

  assign sdram_ready_o = sdram_ready_core;

endmodule
