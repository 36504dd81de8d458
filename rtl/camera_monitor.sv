// ------------------------------------------------------------------------------------------------
// camera_monitor.sv : trigger generator and camera watchdogs
// ------------------------------------------------------------------------------------------------

module camera_monitor
  import surf_pkg::*;
  import mem_pkg::*;
#(
  parameter int unsigned TRIGGER_PULSE = 110,     // 1 us at 110 MHz
  parameter int unsigned CLOCK_TIMEOUT = 2048
) (
  input  logic                           clk_core_i,
  input  logic                           rst_core_n_i,

  // control
  input  logic                           trigger_enable_i,
  input  logic [31:0]                    trigger_period_i,
  input  logic [31:0]                    frame_timeout_i,
  input  logic [CAMERAS-1:0]             camera_enable_i,

  // trigger pin and event
  output logic                           cam_trigger_o,
  output logic                           trigger_valid_o,
  output frame_t                         trigger_frame_o,

  // camera and SDRAM state, synchronized to clk_core
  input  logic                           sdram_ready_i,
  input  logic [CAMERAS-1:0]             pix_reset_i,
  input  logic [CAMERAS-1:0]             fv_i,
  input  logic [CAMERAS-1:0]             activity_i,

  // slot assignment
  input  logic        [CAMERAS-1:0]      assign_valid_i,
  output logic        [CAMERAS-1:0]      assign_ready_o,
  input  frame_t      [CAMERAS-1:0]      assign_frame_i,
  input  slot_t       [CAMERAS-1:0]      assign_slot_i,
  input  logic        [CAMERAS-1:0]      assign_store_i,

  // assignment crossings to the captures
  output logic        [CAMERAS-1:0]      send_valid_o,
  input  logic        [CAMERAS-1:0]      send_ready_i,
  output assignment_t [CAMERAS-1:0]      send_o,

  // writer reports
  input  logic           [CAMERAS-1:0]   report_valid_i,
  input  writer_report_t [CAMERAS-1:0]   report_i,

  // frame ends
  output logic        [CAMERAS-1:0]      end_valid_o,
  output frame_t      [CAMERAS-1:0]      end_frame_o,
  output slot_t       [CAMERAS-1:0]      end_slot_o,
  output logic        [CAMERAS-1:0]      end_store_o,
  output logic        [CAMERAS-1:0]      end_committed_o,
  output fault_e      [CAMERAS-1:0]      end_fault_o,

  // camera health
  output logic        [CAMERAS-1:0]      camera_dropped_o,
  output fault_e      [CAMERAS-1:0]      camera_fault_o,
  output logic        [CAMERAS-1:0]      drop_o,
  output logic        [CAMERAS-1:0]      rejoin_o,
  output logic        [CAMERAS-1:0]      stored_o
);

  // ----------------------------------------------------------------------------------------------
  // Trigger
  // ----------------------------------------------------------------------------------------------
  logic [31:0] period_count_q;
  logic [31:0] now_q;
  frame_t      frame_q;
  logic        trigger_q;
  frame_t      trigger_frame_q;
  logic [7:0]  pulse_count_q;
  logic [31:0] deadline_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      period_count_q  <= '0;
      now_q           <= '0;
      frame_q         <= '0;
      trigger_q       <= 1'b0;
      trigger_frame_q <= '0;
      pulse_count_q   <= '0;
      deadline_q      <= '0;
    end else begin
      now_q      <= now_q + 1'b1;
      deadline_q <= now_q + frame_timeout_i;
      trigger_q  <= 1'b0;

      if (!trigger_enable_i) begin
        period_count_q <= '0;
      end else if (period_count_q + 32'd1 >= trigger_period_i) begin
        period_count_q  <= '0;
        trigger_q       <= 1'b1;
        trigger_frame_q <= frame_q;
        frame_q         <= frame_q + 1'b1;
        pulse_count_q   <= 8'(TRIGGER_PULSE);
      end else begin
        period_count_q <= period_count_q + 1'b1;
      end

      if (pulse_count_q != '0 && !(trigger_enable_i && period_count_q + 32'd1 >= trigger_period_i))
      begin
        pulse_count_q <= pulse_count_q - 1'b1;
      end
    end
  end

  io_output_reg #(.WIDTH(1)) u_trigger_pin (
    .clk_i   (clk_core_i),
    .data_i  (pulse_count_q != '0),
    .pad_o   (cam_trigger_o)
  );
  assign trigger_valid_o = trigger_q;
  assign trigger_frame_o = trigger_frame_q;

  // ----------------------------------------------------------------------------------------------
  // Watchdogs, sharing the deadline of an assignment accepted now
  // ----------------------------------------------------------------------------------------------
  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_camera
    mem_camera_watchdog #(
      .CLOCK_TIMEOUT (CLOCK_TIMEOUT)
    ) u_watchdog (
      .clk_core_i      (clk_core_i),
      .rst_core_n_i    (rst_core_n_i),
      .now_i           (now_q),
      .deadline_i      (deadline_q),
      .camera_enable_i (camera_enable_i[c]),
      .sdram_ready_i   (sdram_ready_i),
      .pix_reset_i     (pix_reset_i[c]),
      .fv_i            (fv_i[c]),
      .activity_i      (activity_i[c]),
      .assign_valid_i  (assign_valid_i[c]),
      .assign_ready_o  (assign_ready_o[c]),
      .assign_frame_i  (assign_frame_i[c]),
      .assign_slot_i   (assign_slot_i[c]),
      .assign_store_i  (assign_store_i[c]),
      .send_valid_o    (send_valid_o[c]),
      .send_ready_i    (send_ready_i[c]),
      .send_o          (send_o[c]),
      .report_valid_i  (report_valid_i[c]),
      .report_i        (report_i[c]),
      .end_valid_o     (end_valid_o[c]),
      .end_frame_o     (end_frame_o[c]),
      .end_slot_o      (end_slot_o[c]),
      .end_store_o     (end_store_o[c]),
      .end_committed_o (end_committed_o[c]),
      .end_fault_o     (end_fault_o[c]),
      .dropped_o       (camera_dropped_o[c]),
      .fault_o         (camera_fault_o[c]),
      .drop_o          (drop_o[c]),
      .rejoin_o        (rejoin_o[c]),
      .stored_o        (stored_o[c])
    );
  end

endmodule
