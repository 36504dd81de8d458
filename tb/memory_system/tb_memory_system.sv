// ------------------------------------------------------------------------------------------------
// tb_memory_system.sv : directed testbench of the memory system
// ------------------------------------------------------------------------------------------------

// Four sensor models, the SDRAM model, a ring manager stub, four builder stubs and a host stub
// around memory_system with 640 x 64 frames. Checks pixels, frame ends, faults, rates, resets
// and the writers' order, last with lines back to back and staggered frame starts; prints one
// line per failed check and 'N passed, N failed' at the end. clk_sdr_rd runs at the built phase,
// in phase with clk_sdr, unless +sdram_rd_phase_ns moves it; the board and SDRAM read timing are
// those of the corner named by +sdram_corner (sdram_capture_check), which checks the capture of
// every read word.
`timescale 1ns/1ps
module tb_memory_system #(
  // overridden only to show that the checks catch a wrong design or a wrong figure
  parameter int unsigned READ_LATENCY = 8,
  parameter real         MODEL_T_RCD  = 20.0
);

  import surf_pkg::*;
  import mem_pkg::*;

  localparam int unsigned LINES          = 64;
  localparam int unsigned PERIOD         = 264_000;            // clk_core cycles, 2.4 ms
  localparam real         PERIOD_NS      = 2_400_000.0;
  localparam real         T_CORE         = 1000.0 / 110.0;
  localparam real         T_SDR          = 7.5;
  localparam real         T_FT           = 10.0;
  localparam int unsigned KEY            = 1_000_000;

  localparam int unsigned SENSOR_NONE        = 0;
  localparam int unsigned SENSOR_CLOCK_STOP  = 1;
  localparam int unsigned SENSOR_SHORT_LINE  = 2;
  localparam int unsigned SENSOR_LONG_LINE   = 3;
  localparam int unsigned SENSOR_SHORT_FRAME = 4;
  localparam int unsigned SENSOR_LONG_FRAME  = 5;
  localparam int unsigned SENSOR_FV_STUCK    = 6;
  localparam int unsigned SENSOR_MISSED      = 7;

  localparam int EXPECT_COMMIT = -1;
  localparam int EXPECT_ABORT  = -2;
  localparam int EXPECT_ANY    = -3;
  localparam int EXPECT_UNSTORED = -4;   // ended without store: the camera was disabled

  localparam int unsigned MODE_IDLE   = 0;
  localparam int unsigned MODE_VERIFY = 1;
  localparam int unsigned MODE_STRESS = 2;

  // ----------------------------------------------------------------------------------------------
  // Check accounting
  // ----------------------------------------------------------------------------------------------
  int unsigned passed = 0;
  int unsigned failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ns: %s", $realtime, message);
    end
  endtask

  // same pattern as the sensor model
  function automatic logic [7:0] pixel(input int unsigned camera, input int unsigned seed,
                                       input int unsigned line, input int unsigned column);
    logic [31:0] x;
    x = (32'(camera) << 28) ^ (32'(seed) << 18) ^ (32'(line) << 9) ^ 32'(column);
    x = x * 32'd2654435761;
    return x[31:24] ^ x[15:8];
  endfunction

  function automatic logic [31:0] pixel_word(input int unsigned camera, input int unsigned seed,
                                             input int unsigned line, input int unsigned word);
    return {pixel(camera, seed, line, 4*word + 3), pixel(camera, seed, line, 4*word + 2),
            pixel(camera, seed, line, 4*word + 1), pixel(camera, seed, line, 4*word)};
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_sdr    = 1'b0;
  logic clk_ft     = 1'b0;
  logic clk_sdr_rd = 1'b0;
  real  rd_phase;

  always #(T_CORE / 2.0) clk_core = !clk_core;
  always #(T_SDR / 2.0)  clk_sdr  = !clk_sdr;
  always #(T_FT / 2.0)   clk_ft   = !clk_ft;

  // clk_sdr_rd toggles in its own process, as the PLL's outputs do, so at phase 0 both clocks
  // change before any register on either takes its new value
  initial begin
    if (!$value$plusargs("sdram_rd_phase_ns=%f", rd_phase)) rd_phase = 0.0;
    #(rd_phase);
    forever #(T_SDR / 2.0) clk_sdr_rd = !clk_sdr_rd;
  end

  logic [CAMERAS-1:0] clk_pix;

  logic               reset_core_request = 1'b1;
  logic               reset_sdr_request  = 1'b1;
  logic               reset_ft_request   = 1'b1;
  logic [CAMERAS-1:0] reset_pix_request  = '1;
  logic [1:0]         rst_core_chain;
  logic [1:0]         rst_sdr_chain;
  logic [1:0]         rst_ft_chain;
  logic [CAMERAS-1:0][1:0] rst_pix_chain;
  logic               rst_core_n;
  logic               rst_sdr_n;
  logic               rst_ft_n;
  logic [CAMERAS-1:0] rst_pix_n;

  // Each reset starts high for a moment and falls, so the asynchronous resets act at time zero
  // as the device's power-up state does; a reset held low from time zero has no edge
  logic power_up = 1'b1;
  initial #0.001 power_up = 1'b0;

  always_ff @(posedge clk_core or posedge reset_core_request) begin
    if (reset_core_request) rst_core_chain <= '0;
    else                    rst_core_chain <= {rst_core_chain[0], 1'b1};
  end
  always_ff @(posedge clk_sdr or posedge reset_sdr_request) begin
    if (reset_sdr_request) rst_sdr_chain <= '0;
    else                   rst_sdr_chain <= {rst_sdr_chain[0], 1'b1};
  end
  always_ff @(posedge clk_ft or posedge reset_ft_request) begin
    if (reset_ft_request) rst_ft_chain <= '0;
    else                  rst_ft_chain <= {rst_ft_chain[0], 1'b1};
  end
  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_pix_reset
    always_ff @(posedge clk_pix[c] or posedge reset_pix_request[c]) begin
      if (reset_pix_request[c]) rst_pix_chain[c] <= '0;
      else                      rst_pix_chain[c] <= {rst_pix_chain[c][0], 1'b1};
    end
    assign rst_pix_n[c] = power_up || rst_pix_chain[c][1];
  end
  assign rst_core_n = power_up || rst_core_chain[1];
  assign rst_sdr_n  = power_up || rst_sdr_chain[1];
  assign rst_ft_n   = power_up || rst_ft_chain[1];

  // ----------------------------------------------------------------------------------------------
  // Sensors
  // ----------------------------------------------------------------------------------------------
  logic [CAMERAS-1:0][7:0] cam_d;
  logic [CAMERAS-1:0]      cam_fv;
  logic [CAMERAS-1:0]      cam_lv;
  logic                    cam_trigger;
  int unsigned             sensor_fault [CAMERAS];
  int unsigned             sensor_triggers [CAMERAS];
  int unsigned             sensor_frames [CAMERAS];
  int unsigned             stuck_cycles = 0;
  int unsigned             h_blank [CAMERAS] = '{160, 160, 160, 160};   // PCLK cycles
  int unsigned             v_front [CAMERAS] = '{200, 200, 200, 200};   // PCLK cycles

  localparam real PCLK_PERIOD [CAMERAS] = '{41.667, 41.640, 41.700, 41.680};

  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_sensor
    sensor_model #(
      .CAMERA      (c),
      .FRAME_LINES (LINES),
      .PCLK_PERIOD (PCLK_PERIOD[c])
    ) u_sensor (
      .trigger_i      (cam_trigger),
      .fault_i        (sensor_fault[c]),
      .h_blank_i      (h_blank[c]),
      .v_front_i      (v_front[c]),
      .stop_cycles_i  (24_000),
      .stuck_cycles_i (stuck_cycles),
      .pclk_o         (clk_pix[c]),
      .fv_o           (cam_fv[c]),
      .lv_o           (cam_lv[c]),
      .d_o            (cam_d[c]),
      .triggers_o     (sensor_triggers[c]),
      .frames_o       (sensor_frames[c])
    );
  end

  // ----------------------------------------------------------------------------------------------
  // SDRAM and board
  // ----------------------------------------------------------------------------------------------
  wire  [31:0] sdram_dq;
  logic [3:0]  sdram_dqm;
  logic [11:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic        sdram_cke;
  logic        sdram_clk;
  logic        reinit = 1'b0;

  logic [3:0]  board_dqm;
  logic [11:0] board_a;
  logic [1:0]  board_ba;
  logic [3:0]  board_command;
  logic        board_cke;
  logic        board_clk;
  logic [31:0] board_dq;
  logic [31:0] model_dq;
  logic        model_dq_oe;

  // The FPGA side changes only on clk_sdr edges, so each signal is taken just after an edge
  // and reappears at the SDRAM the corner's delay later: the SDRAM clock after clock_out, every
  // other signal after command_out
  logic        clock_at_rise;
  logic        clock_at_fall;
  logic [3:0]  command_sample;
  logic [11:0] a_sample;
  logic [1:0]  ba_sample;
  logic [3:0]  dqm_sample;
  logic        cke_sample;
  logic [31:0] dq_sample;

  int unsigned corner_data_out;
  int unsigned corner_clock_out;
  int unsigned corner_command_out;
  int unsigned corner_data_in;
  real         clock_out;
  real         command_out;
  real         data_in;

  assign clock_out   = real'(corner_clock_out) / 1000.0;
  assign command_out = real'(corner_command_out) / 1000.0;
  assign data_in     = real'(corner_data_in) / 1000.0;

  always @(posedge clk_sdr) begin
    #0.1;
    command_sample    = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    a_sample          = sdram_a;
    ba_sample         = sdram_ba;
    dqm_sample        = sdram_dqm;
    cke_sample        = sdram_cke;
    dq_sample         = sdram_dq;
    #(command_out - 0.1);
    board_command = command_sample;
    board_a       = a_sample;
    board_ba      = ba_sample;
    board_dqm     = dqm_sample;
    board_cke     = cke_sample;
    board_dq      = dq_sample;
  end

  always @(posedge clk_sdr) begin
    #0.1;
    clock_at_rise = sdram_clk;
    #(clock_out - 0.1);
    board_clk = clock_at_rise;
  end

  always @(negedge clk_sdr) begin
    #0.1;
    clock_at_fall = sdram_clk;
    #(clock_out - 0.1);
    board_clk = clock_at_fall;
  end

  // read data, enable and word tag back to the FPGA, transport delays
  logic [31:0]     return_dq;
  logic            return_oe = 1'b0;
  longint unsigned model_tag;
  longint unsigned return_tag = 0;

  always @(model_dq)    return_dq  <= #(data_in) model_dq;
  always @(model_dq_oe) return_oe  <= #(data_in) model_dq_oe;
  always @(model_tag)   return_tag <= #(data_in) model_tag;
  assign sdram_dq = return_oe ? return_dq : 'z;

  int unsigned     sdram_errors;
  longint unsigned read_beats;
  longint unsigned write_beats;
  longint unsigned refreshes;
  longint unsigned sdram_cycles;

  sdram_model #(
    .T_RCD (MODEL_T_RCD)
  ) u_sdram (
    .clk           (board_clk),
    .cke           (board_cke),
    .cs_n          (board_command[3]),
    .ras_n         (board_command[2]),
    .cas_n         (board_command[1]),
    .we_n          (board_command[0]),
    .ba            (board_ba),
    .a             (board_a),
    .dqm           (board_dqm),
    .dq_i          (board_dq),
    .dq_o          (model_dq),
    .dq_oe_o       (model_dq_oe),
    .data_out_ps_i (corner_data_out),
    .dq_tag_o      (model_tag),
    .reinit_i      (reinit),
    .errors_o      (sdram_errors),
    .read_beats_o  (read_beats),
    .write_beats_o (write_beats),
    .refreshes_o   (refreshes),
    .cycles_o      (sdram_cycles)
  );

  // Capture edge, setup, hold and transfer cycle of every read word at the DQ pins
  sdram_capture_check #(
    .READ_LATENCY (READ_LATENCY),
    .T_SDR        (T_SDR)
  ) u_capture (
    .clk_sdr_i        (clk_sdr),
    .clk_sdr_rd_i     (clk_sdr_rd),
    .pin_tag_i        (return_oe ? return_tag : 64'd0),
    .pin_data_i       (sdram_dq),
    .transfer_data_i  (u_dut.u_phy.u_capture.transfer_q),
    .data_out_ps_o    (corner_data_out),
    .clock_out_ps_o   (corner_clock_out),
    .command_out_ps_o (corner_command_out),
    .data_in_ps_o     (corner_data_in)
  );

  // ----------------------------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------------------------
  logic [CAMERAS-1:0]        camera_enable = '1;
  logic                      pixel_enable = 1'b1;
  logic                      trigger_enable = 1'b0;

  logic                      trigger_valid;
  frame_t                    trigger_frame;
  logic   [CAMERAS-1:0]      assign_valid;
  logic   [CAMERAS-1:0]      assign_ready;
  frame_t [CAMERAS-1:0]      assign_frame;
  slot_t  [CAMERAS-1:0]      assign_slot;
  logic   [CAMERAS-1:0]      assign_store;
  logic   [CAMERAS-1:0]      end_valid;
  frame_t [CAMERAS-1:0]      end_frame;
  slot_t  [CAMERAS-1:0]      end_slot;
  logic   [CAMERAS-1:0]      end_store;
  logic   [CAMERAS-1:0]      end_committed;
  fault_e [CAMERAS-1:0]      end_fault;
  logic   [CAMERAS-1:0]      camera_dropped;
  fault_e [CAMERAS-1:0]      camera_fault;
  logic   [CAMERAS-1:0]      camera_drop;
  logic   [CAMERAS-1:0]      camera_rejoin;
  logic           [BUILDERS-1:0] fetch_request_valid;
  logic           [BUILDERS-1:0] fetch_request_ready;
  fetch_request_t [BUILDERS-1:0] fetch_request;
  logic           [BUILDERS-1:0] fetch_data_valid;
  logic           [BUILDERS-1:0] fetch_data_ready;
  fetch_data_t    [BUILDERS-1:0] fetch_data;
  logic           [BUILDERS-1:0] purge;
  logic                      replay_valid = 1'b0;
  logic                      replay_ready;
  camera_t                   replay_camera = '0;
  slot_t                     replay_slot = '0;
  frame_t                    replay_frame = '0;
  logic                      replay_done;
  logic                      sdram_ready;
  logic                      sdram_reset;
  logic [CAMERAS-1:0]        lost_line_pulse;
  logic [CAMERAS-1:0]        frame_stored;
  logic         [CAMERAS:0]  line_valid;
  logic         [CAMERAS:0]  line_ready;
  stream_word_t [CAMERAS:0]  line;

  memory_system #(
    .FRAME_LINES        (LINES),
    .SDRAM_READ_LATENCY (READ_LATENCY)
  ) u_dut (
    .clk_core_i            (clk_core),
    .rst_core_n_i          (rst_core_n),
    .clk_sdr_i             (clk_sdr),
    .clk_sdr_rd_i          (clk_sdr_rd),
    .rst_sdr_n_i           (rst_sdr_n),
    .clk_pix_i             (clk_pix),
    .rst_pix_n_i           (rst_pix_n),
    .clk_ft_i              (clk_ft),
    .rst_ft_n_i            (rst_ft_n),
    .cam_d_i               (cam_d),
    .cam_fv_i              (cam_fv),
    .cam_lv_i              (cam_lv),
    .cam_trigger_o         (cam_trigger),
    .sdram_dq_io           (sdram_dq),
    .sdram_dqm_o           (sdram_dqm),
    .sdram_a_o             (sdram_a),
    .sdram_ba_o            (sdram_ba),
    .sdram_cs_n_o          (sdram_cs_n),
    .sdram_ras_n_o         (sdram_ras_n),
    .sdram_cas_n_o         (sdram_cas_n),
    .sdram_we_n_o          (sdram_we_n),
    .sdram_cke_o           (sdram_cke),
    .sdram_clk_o           (sdram_clk),
    .camera_enable_i       (camera_enable),
    .pixel_enable_i        (pixel_enable),
    .trigger_enable_i      (trigger_enable),
    .trigger_period_i      (32'(PERIOD)),
    .frame_timeout_i       (32'(PERIOD)),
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
    .purge_i               (purge),
    .replay_valid_i        (replay_valid),
    .replay_ready_o        (replay_ready),
    .replay_camera_i       (replay_camera),
    .replay_slot_i         (replay_slot),
    .replay_frame_i        (replay_frame),
    .replay_done_o         (replay_done),
    .sdram_ready_o         (sdram_ready),
    .sdram_reset_o         (sdram_reset),
    .lost_line_pulse_o     (lost_line_pulse),
    .frame_stored_o        (frame_stored),
    .line_valid_o          (line_valid),
    .line_ready_i          (line_ready),
    .line_o                (line)
  );

  // The arbiter's registered picks, offer and grants are safe only because the controller takes
  // no burst in the six cycles after one; every acceptance is checked against that spacing.
  localparam int unsigned ACCEPT_SPACING = 7;

  int unsigned accept_close = 0;
  int unsigned accept_gap   = ACCEPT_SPACING;

  always @(posedge clk_sdr) begin
    if (u_dut.u_ctrl.burst_valid_i && u_dut.u_ctrl.burst_ready_o) begin
      if (accept_gap < ACCEPT_SPACING) begin
        accept_close++;
        check(0, $sformatf("burst accepted %0d cycles after the one before", accept_gap));
      end
      accept_gap = 1;
    end else if (accept_gap < ACCEPT_SPACING) begin
      accept_gap++;
    end
  end

  // The controller's bank-free, banks-idle and refresh-due flags are registered one cycle ahead
  // of the timers and the debt they stand for; each must equal its own expression of the timers
  // and the debt in every cycle but the one after an ACTIVE, when the controller reads none of
  // them (the bank flags leave the ACTIVE's timer load out). Sampled on the falling edge.
  int unsigned flag_mismatches = 0;

  always @(negedge clk_sdr) begin
    logic [3:0] free;
    free = '0;
    for (int b = 0; b < 4; b++) begin
      free[b] = (u_dut.u_ctrl.rc_q[b] == '0) && (u_dut.u_ctrl.rp_q[b] == '0);
    end
    if (u_dut.u_ctrl.refresh_due_q != (u_dut.u_ctrl.refresh_debt_q != '0)
        || (u_dut.u_ctrl.command_q != COMMAND_ACTIVE
            && (u_dut.u_ctrl.bank_free_q != free || u_dut.u_ctrl.banks_idle_q != (&free)))) begin
      flag_mismatches++;
      check(0, $sformatf("controller flags: bank free %b for %b, idle %b, due %b for debt %0d",
                         u_dut.u_ctrl.bank_free_q, free, u_dut.u_ctrl.banks_idle_q,
                         u_dut.u_ctrl.refresh_due_q, u_dut.u_ctrl.refresh_debt_q));
    end
    // the counters' zero flags equal their counters' compares with zero in every cycle
    if (u_dut.u_ctrl.wait_zero_q != (u_dut.u_ctrl.wait_q == '0)
        || u_dut.u_ctrl.left_zero_q != (u_dut.u_ctrl.left_q == '0)
        || u_dut.u_ctrl.ras_zero_q != (u_dut.u_ctrl.ras_q == '0)
        || u_dut.u_ctrl.recovery_zero_q != (u_dut.u_ctrl.recovery_q == '0)
        || u_dut.u_ctrl.refresh_tick_q
           != (u_dut.u_ctrl.ready_q && u_dut.u_ctrl.refresh_count_q == '0)) begin
      flag_mismatches++;
      check(0, $sformatf("ctrl zero flags: wait %b/%0d left %b/%0d ras %b/%0d rc %b/%0d tick %b",
                         u_dut.u_ctrl.wait_zero_q, u_dut.u_ctrl.wait_q, u_dut.u_ctrl.left_zero_q,
                         u_dut.u_ctrl.left_q, u_dut.u_ctrl.ras_zero_q, u_dut.u_ctrl.ras_q,
                         u_dut.u_ctrl.recovery_zero_q, u_dut.u_ctrl.recovery_q,
                         u_dut.u_ctrl.refresh_tick_q));
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Writers' order (section Port arbiter): the writer whose line FIFO is fullest goes first. At
  // every acceptance of a writer's burst its level must be at least that of every other
  // requesting writer, less 17 words: the urgency the pick compares is the level in steps of 16
  // words, and the pick reads levels registered two cycles before it, one word at most at the
  // cameras' 6 Mwords/s.
  // ----------------------------------------------------------------------------------------------
  localparam int unsigned ORDER_TOLERANCE = 17;
  int unsigned order_acceptances = 0;
  int unsigned order_contested   = 0;
  int          order_shortfall   = 0;
  int unsigned order_misses      = 0;

  // The same figures for the contention phase alone, and its contested pairs whose levels are
  // 16 words or more apart: their urgencies differ, so the order, not the index, decides them
  bit          order_phase        = 1'b0;
  int unsigned phase_acceptances  = 0;
  int unsigned phase_contested    = 0;
  int unsigned phase_decided      = 0;
  int          phase_shortfall    = 0;
  int          phase_lead         = 0;
  int unsigned phase_misses       = 0;

  always @(posedge clk_sdr) begin
    int unsigned granted;
    int          shortfall;
    if (u_dut.u_arbiter.burst_valid_o && u_dut.u_arbiter.burst_ready_i
        && u_dut.u_arbiter.choice_port_q < port_t'(PORT_WRITER + CAMERAS)) begin
      granted   = int'(u_dut.u_arbiter.choice_port_q) - int'(PORT_WRITER);
      shortfall = 0;
      order_acceptances++;
      if (order_phase) phase_acceptances++;
      for (int d = 0; d < int'(CAMERAS); d++) begin
        if (d != int'(granted) && u_dut.u_arbiter.writer_valid_i[d]) begin
          int difference;
          difference = int'(u_dut.u_arbiter.writer_level_i[d])
                       - int'(u_dut.u_arbiter.writer_level_i[granted]);
          order_contested++;
          if (difference > shortfall) shortfall = difference;
          if (order_phase) begin
            phase_contested++;
            if (difference >= 16 || difference <= -16) phase_decided++;
            if (-difference > phase_lead) phase_lead = -difference;
          end
        end
      end
      if (shortfall > order_shortfall) order_shortfall = shortfall;
      if (order_phase && shortfall > phase_shortfall) phase_shortfall = shortfall;
      if (shortfall > int'(ORDER_TOLERANCE)) begin
        order_misses++;
        if (order_phase) phase_misses++;
        if (order_misses < 5) begin
          check(0, $sformatf("writer %0d granted %0d words below a requesting writer",
                             granted, shortfall));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Contention phase: pixel clocks and frame starts
  // ----------------------------------------------------------------------------------------------
  // Pixel clock periods of the phase, -176, +112, +160 and -80 ppm of 24 MHz, each half period a
  // whole number of picoseconds, and the frame starts of each of its frames, PCLK cycles from the
  // trigger to FV (about 24 to the microsecond): the writers become ready at different times and
  // wait behind each other and behind a read, so contested writers hold different levels.
  localparam real         ORDER_PCLK [CAMERAS] = '{41.674, 41.662, 41.660, 41.670};
  localparam int unsigned ORDER_FRAMES = 8;
  localparam int unsigned ORDER_START [ORDER_FRAMES][CAMERAS] = '{
    '{238, 276, 200, 200}, '{200, 238, 276, 200}, '{278, 252, 226, 200}, '{276, 238, 200, 200},
    '{268, 234, 200, 200}, '{200, 276, 238, 200}, '{276, 200, 200, 238}, '{200, 200, 276, 238}};

  // Contested pairs of the phase whose levels must be 16 words or more apart, so that the phase
  // is seen to test the order (126 in the run of the change that added the phase). An arbiter
  // copy with the order inverted, emptiest first, built in with RTL_OVERRIDE (Makefile), fails
  // the order at 117 of the phase's acceptances there, 21 words short at most; the design's
  // largest shortfall is 10 words.
  localparam int unsigned ORDER_DECIDED = 60;

  // every rising PCLK edge is counted with its time, so the phase's periods can be measured
  int unsigned pclk_rises [CAMERAS];
  realtime     pclk_rise_time [CAMERAS];

  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_pclk_count
    initial pclk_rises[c] = 0;
    always @(posedge clk_pix[c]) begin
      pclk_rises[c]++;
      pclk_rise_time[c] = $realtime;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Trigger pin count: the sensors number their frames the same way
  // ----------------------------------------------------------------------------------------------
  int unsigned tb_triggers = 0;
  realtime     trigger_time [int unsigned];

  always @(posedge cam_trigger) begin
    trigger_time[tb_triggers] = $realtime;
    tb_triggers++;
  end

  // ----------------------------------------------------------------------------------------------
  // Ring manager stub, clk_core
  // ----------------------------------------------------------------------------------------------
  int          expect_code [int unsigned];      // camera * KEY + seed
  int unsigned seed_of_frame [int unsigned];    // frame number to trigger index
  bit          assigned [int unsigned];
  bit          ended [int unsigned];
  bit          end_result [int unsigned];
  bit          store_cleared [int unsigned];    // camera * KEY + frame, assigned with store clear
  // fixed ring buffers: Verilator 5.046 merges the elements of an array of queues
  frame_t      assign_queue [CAMERAS][8];
  int unsigned assign_head [CAMERAS];
  int unsigned assign_count [CAMERAS];
  bit          slot_valid [CAMERAS][RING_SLOTS];
  frame_t      slot_frame [CAMERAS][RING_SLOTS];
  int unsigned slot_seed [CAMERAS][RING_SLOTS];
  int unsigned commit_count [CAMERAS];
  slot_t       commit_slot [CAMERAS];
  int unsigned commits [CAMERAS];
  int unsigned stored_pulses [CAMERAS];
  logic        sdram_ready_q = 1'b0;
  int unsigned sdram_reset_pulses = 0;

  function automatic string fault_name(input int code);
    fault_e fault;
    fault = fault_e'(code);
    return fault.name();
  endfunction

  function automatic int expectation(input int unsigned camera, input int unsigned seed);
    if (expect_code.exists(camera * KEY + seed)) return expect_code[camera * KEY + seed];
    return EXPECT_COMMIT;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int c = 0; c < int'(CAMERAS); c++) begin
        assign_head[c]  = 0;
        assign_count[c] = 0;
        assign_valid[c] <= 1'b0;
      end
      seed_of_frame.delete();
    end else begin
      // assignment handshake
      for (int c = 0; c < int'(CAMERAS); c++) begin
        if (assign_valid[c] && assign_ready[c]) begin
          assign_head[c]  = (assign_head[c] + 1) % 8;
          assign_count[c] = assign_count[c] - 1;
        end
      end

      if (trigger_valid) begin
        seed_of_frame[32'(trigger_frame)] = tb_triggers;
        for (int c = 0; c < int'(CAMERAS); c++) begin
          assign_queue[c][(assign_head[c] + assign_count[c]) % 8] = trigger_frame;
          assign_count[c] = assign_count[c] + 1;
          assigned[c * KEY + tb_triggers] = 1'b1;
          slot_valid[c][32'(trigger_frame) % RING_SLOTS] = 1'b0;
        end
      end

      for (int c = 0; c < int'(CAMERAS); c++) begin
        assign_valid[c] <= assign_count[c] != 0;
        if (assign_count[c] != 0) begin
          assign_frame[c] <= assign_queue[c][assign_head[c]];
          assign_slot[c]  <= slot_t'(32'(assign_queue[c][assign_head[c]]) % RING_SLOTS);
          assign_store[c] <= !store_cleared.exists(c * KEY
                                                   + 32'(assign_queue[c][assign_head[c]]));
        end
      end

      // frame ends
      for (int c = 0; c < int'(CAMERAS); c++) begin
        if (end_valid[c]) begin
          int unsigned seed;
          int          expected;
          if (!seed_of_frame.exists(32'(end_frame[c]))) begin
            check(0, $sformatf("camera %0d: end event for frame %0d never triggered", c,
                               end_frame[c]));
          end else begin
            seed     = seed_of_frame[32'(end_frame[c])];
            expected = expectation(c, seed);
            check(!ended.exists(c * KEY + seed),
                  $sformatf("camera %0d frame %0d: second end event", c, seed));
            ended[c * KEY + seed]      = 1'b1;
            end_result[c * KEY + seed] = end_committed[c];
            check(end_slot[c] == slot_t'(32'(end_frame[c]) % RING_SLOTS),
                  $sformatf("camera %0d frame %0d: end slot %0d", c, seed, end_slot[c]));
            // every assignment asks for the frame to be stored, except those of store_cleared
            if (expected != EXPECT_ANY) begin
              check(end_store[c] == (expected != EXPECT_UNSTORED),
                    $sformatf("camera %0d frame %0d: end store flag %0d", c, seed,
                              end_store[c]));
            end
            if (expected == EXPECT_COMMIT) begin
              check(end_committed[c] && end_fault[c] == FAULT_NONE,
                    $sformatf("camera %0d frame %0d: expected committed, got %0d fault %s", c,
                              seed, end_committed[c], fault_name(int'(end_fault[c]))));
            end else if (expected == EXPECT_ABORT || expected == EXPECT_UNSTORED) begin
              check(!end_committed[c] && end_fault[c] == FAULT_NONE,
                    $sformatf("camera %0d frame %0d: expected aborted, got %0d fault %s", c,
                              seed, end_committed[c], fault_name(int'(end_fault[c]))));
            end else if (expected >= 0) begin
              check(!end_committed[c] && end_fault[c] == fault_e'(expected),
                    $sformatf("camera %0d frame %0d: expected fault %s, got %0d fault %s", c,
                              seed, fault_name(expected), end_committed[c],
                              fault_name(int'(end_fault[c]))));
            end
            if (end_committed[c]) begin
              slot_valid[c][end_slot[c]] = 1'b1;
              slot_frame[c][end_slot[c]] = end_frame[c];
              slot_seed[c][end_slot[c]]  = seed;
              commit_slot[c]             = end_slot[c];
              commit_count[c]++;
              commits[c]++;
            end
          end
        end
        if (frame_stored[c]) stored_pulses[c]++;
      end

      // every stored frame is invalid once the SDRAM goes down
      sdram_ready_q <= sdram_ready;
      if (!sdram_ready) begin
        for (int c = 0; c < int'(CAMERAS); c++) begin
          for (int s = 0; s < int'(RING_SLOTS); s++) slot_valid[c][s] = 1'b0;
        end
      end
      if (sdram_reset) sdram_reset_pulses++;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Drop and rejoin events, clk_core
  // ----------------------------------------------------------------------------------------------
  realtime     drop_time [CAMERAS][16];
  fault_e      drop_fault [CAMERAS][16];
  int unsigned drops [CAMERAS];
  realtime     rejoin_time [CAMERAS][16];
  int unsigned rejoins [CAMERAS];

  // A rejoin, and a drop for any fault but a stopped clock, comes one clk_core cycle after the
  // end event that causes it, with that event's fault (specification, section Cameras, frame
  // ring storage and SDRAM, Camera faults)
  logic   [CAMERAS-1:0] end_valid_prev = '0;
  fault_e [CAMERAS-1:0] end_fault_prev;

  always @(posedge clk_core) begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      if (camera_rejoin[c]) begin
        check(end_valid_prev[c] && end_fault_prev[c] == FAULT_NONE,
              $sformatf("camera %0d: rejoin not one cycle after a clean end event", c));
      end
      if (camera_drop[c] && camera_fault[c] != FAULT_CLOCK_STOPPED) begin
        check(end_valid_prev[c] && end_fault_prev[c] == camera_fault[c],
              $sformatf("camera %0d: drop (%s) not one cycle after its end event", c,
                        fault_name(int'(camera_fault[c]))));
      end
    end
    end_valid_prev <= end_valid;
    end_fault_prev <= end_fault;
  end

  always @(posedge clk_core) begin
    for (int c = 0; c < int'(CAMERAS); c++) begin
      if (camera_drop[c]) begin
        drop_time[c][drops[c] % 16]  = $realtime;
        drop_fault[c][drops[c] % 16] = camera_fault[c];
        drops[c]++;
      end
      if (camera_rejoin[c]) begin
        rejoin_time[c][rejoins[c] % 16] = $realtime;
        rejoins[c]++;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Builder stubs, clk_core
  // ----------------------------------------------------------------------------------------------
  typedef struct {
    int unsigned camera;
    int unsigned slot;
    int unsigned seed;
    int unsigned line;
    int unsigned first;
    int unsigned count;
    int unsigned epoch;
    bit          compare;
  } request_t;

  int unsigned builder_mode = MODE_IDLE;
  bit          purge_request [BUILDERS];
  bit          early_request [BUILDERS];
  request_t    outstanding [BUILDERS][16];
  int unsigned out_head [BUILDERS];
  int unsigned out_count [BUILDERS];
  request_t    presented [BUILDERS];
  int unsigned word_index [BUILDERS];
  int unsigned epoch [BUILDERS];
  int unsigned seen_commits [BUILDERS];
  int unsigned job_line [BUILDERS];
  bit          job_active [BUILDERS];
  slot_t       job_slot [BUILDERS];
  int unsigned job_seed [BUILDERS];
  longint unsigned words_received [BUILDERS];
  int unsigned stale_words [BUILDERS];
  int unsigned requests_checked = 0;
  int unsigned request_errors = 0;
  int unsigned early_served [BUILDERS];
  int unsigned ready_in_reset = 0;
  bit          request_bad [BUILDERS];
  logic [BUILDERS-1:0] early_pending;
  int unsigned lfsr = 32'h1234_5678;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned x;
    x = state ^ (state << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Next values are built with blocking assignments and stored once at the end of the block
  logic           [BUILDERS-1:0] request_valid_next;
  logic           [BUILDERS-1:0] data_ready_next;
  logic           [BUILDERS-1:0] purge_next;
  fetch_request_t [BUILDERS-1:0] request_next;

  always @(posedge clk_core) begin
    request_valid_next = fetch_request_valid;
    data_ready_next    = fetch_data_ready;
    purge_next         = '0;
    request_next       = fetch_request;
    if (!rst_core_n) begin
      request_valid_next = '0;
      data_ready_next    = '0;
      for (int b = 0; b < int'(BUILDERS); b++) begin
        if (fetch_request_ready[b]) ready_in_reset++;
        out_head[b]    = 0;
        out_count[b]   = 0;
        word_index[b]  = 0;
        request_bad[b] = 1'b0;
        job_active[b]  = 1'b0;
        seen_commits[b] = commit_count[b];
        if (early_request[b]) begin
          // an access in the first cycle after the reset ends
          presented[b]         = '{camera: b, slot: 0, seed: 0, line: 0, first: 0,
                                   count: WORDS_PER_LINE, epoch: epoch[b], compare: 1'b0};
          early_pending[b]     = 1'b1;
          early_request[b]     = 1'b0;
        end
      end
    end else begin
      for (int b = 0; b < int'(BUILDERS); b++) begin
        logic new_request;

        // returned words
        if (fetch_data_valid[b] && fetch_data_ready[b]) begin
          if (32'(fetch_data[b].epoch) != epoch[b]) begin
            stale_words[b]++;
          end else if (out_count[b] == 0) begin
            check(0, $sformatf("builder %0d: word without a request", b));
          end else begin
            request_t r;
            logic     bad;
            r   = outstanding[b][out_head[b]];
            bad = 1'b0;
            if (r.compare && fetch_data[b].data != pixel_word(r.camera, r.seed, r.line,
                                                                r.first + word_index[b])) begin
              bad = 1'b1;
            end
            if (fetch_data[b].last != (word_index[b] + 1 == r.count)) bad = 1'b1;
            if (bad && request_errors < 20) begin
              $display("     builder %0d camera %0d frame %0d line %0d word %0d: %h, %h expected",
                       b, r.camera, r.seed, r.line, r.first + word_index[b], fetch_data[b].data,
                       pixel_word(r.camera, r.seed, r.line, r.first + word_index[b]));
            end
            if (bad) begin
              request_errors++;
              request_bad[b] = 1'b1;
            end
            words_received[b]++;
            word_index[b]++;
            if (word_index[b] == r.count || fetch_data[b].last) begin
              check(!request_bad[b], $sformatf(
                    "builder %0d: camera %0d frame %0d line %0d words %0d..%0d wrong", b,
                    r.camera, r.seed, r.line, r.first, r.first + r.count - 1));
              if (!r.compare) early_served[b]++;
              requests_checked++;
              out_head[b]    = (out_head[b] + 1) % 16;
              out_count[b]   = out_count[b] - 1;
              word_index[b]  = 0;
              request_bad[b] = 1'b0;
            end
          end
        end

        // an SDRAM reset kills every queued and running fetch, as it resets the lanes
        if (!rst_sdr_n) begin
          if (fetch_request_ready[b]) ready_in_reset++;
          out_head[b]    = 0;
          out_count[b]   = 0;
          word_index[b]  = 0;
          request_bad[b] = 1'b0;
          job_active[b]  = 1'b0;
          if (early_request[b]) begin
            presented[b]     = '{camera: b, slot: 0, seed: 0, line: 0, first: 0,
                                 count: WORDS_PER_LINE, epoch: epoch[b], compare: 1'b0};
            early_pending[b] = 1'b1;
            early_request[b] = 1'b0;
          end
          request_valid_next[b]       = early_pending[b];
          request_next[b].epoch      = epoch_t'(presented[b].epoch);
          request_next[b].camera     = camera_t'(presented[b].camera);
          request_next[b].slot       = slot_t'(presented[b].slot);
          request_next[b].row        = row_t'(presented[b].line);
          request_next[b].word_first = word_index_t'(presented[b].first);
          request_next[b].word_count = word_index_t'(presented[b].count);
        end else if (purge_request[b] && out_count[b] > 1 && word_index[b] == 10) begin
          // purge in mid-burst: the queued requests go, later words of the old epoch are dropped
          purge_request[b] = 1'b0;
          purge_next[b]    = 1'b1;
          epoch[b]         = (epoch[b] + 1) % 4;
          out_head[b]      = 0;
          out_count[b]     = 0;
          word_index[b]    = 0;
          request_bad[b]   = 1'b0;
          early_pending[b] = 1'b0;
          request_valid_next[b] = 1'b0;
        end else begin
          // an access on the first cycle after a reset of another domain
          if (early_request[b]) begin
            presented[b]     = '{camera: b, slot: 0, seed: 0, line: 0, first: 0,
                                 count: WORDS_PER_LINE, epoch: epoch[b], compare: 1'b0};
            early_pending[b] = 1'b1;
            early_request[b] = 1'b0;
          end

          // request handshake
          if (fetch_request_valid[b] && fetch_request_ready[b]) begin
            outstanding[b][(out_head[b] + out_count[b]) % 16] = presented[b];
            out_count[b] = out_count[b] + 1;
            early_pending[b] = 1'b0;
          end
          new_request = 1'b0;
          if (early_pending[b]) begin
            new_request = 1'b1;
          end else if (!fetch_request_valid[b] || fetch_request_ready[b]) begin
            if (out_count[b] < 6 && builder_mode != MODE_IDLE) begin
              // a new frame, or in the saturation test the last one again
              if (slot_valid[b][commit_slot[b]] && (seen_commits[b] != commit_count[b]
                  || (builder_mode == MODE_STRESS && !job_active[b]))) begin
                seen_commits[b] = commit_count[b];
                job_active[b]   = 1'b1;
                job_line[b]     = 0;
                job_slot[b]     = commit_slot[b];
                job_seed[b]     = slot_seed[b][commit_slot[b]];
              end
              if (job_active[b] && !slot_valid[b][job_slot[b]]) job_active[b] = 1'b0;
              if (job_active[b]) begin
                int unsigned first;
                int unsigned count;
                first = 0;
                count = WORDS_PER_LINE;
                if (builder_mode == MODE_VERIFY && job_line[b] % 4 == 3) begin
                  lfsr  = xorshift(lfsr);
                  first = lfsr % 150;
                  lfsr  = xorshift(lfsr);
                  count = 1 + lfsr % (WORDS_PER_LINE - first);
                end
                presented[b] = '{camera: b, slot: job_slot[b], seed: job_seed[b],
                                 line: job_line[b], first: first, count: count, epoch: epoch[b],
                                 compare: 1'b1};
                new_request  = 1'b1;
                job_line[b]  = job_line[b] + 1;
                if (job_line[b] == LINES) begin
                  if (builder_mode == MODE_STRESS) job_line[b] = 0;
                  else                             job_active[b] = 1'b0;
                end
              end
            end
          end
          if (!fetch_request_valid[b] || fetch_request_ready[b]) begin
            request_valid_next[b] = new_request;
          end
          if (new_request) begin
            request_next[b].epoch      = epoch_t'(presented[b].epoch);
            request_next[b].camera     = camera_t'(presented[b].camera);
            request_next[b].slot       = slot_t'(presented[b].slot);
            request_next[b].row        = row_t'(presented[b].line);
            request_next[b].word_first = word_index_t'(presented[b].first);
            request_next[b].word_count = word_index_t'(presented[b].count);
          end
        end

        // backpressure now and then while verifying
        lfsr               = xorshift(lfsr);
        data_ready_next[b] = (builder_mode != MODE_VERIFY) || (lfsr[2:0] != 3'd0);
      end
    end
    fetch_request_valid <= request_valid_next;
    fetch_data_ready    <= data_ready_next;
    purge               <= purge_next;
    fetch_request       <= request_next;
  end

  // ----------------------------------------------------------------------------------------------
  // Host stub, clk_ft
  // ----------------------------------------------------------------------------------------------
  logic [31:0] packet [CAMERAS+1][LINE_PACKET_WORDS];
  int unsigned packet_size [CAMERAS+1];
  bit          host_stall [CAMERAS+1];
  bit          host_skip_data [int unsigned];
  int unsigned packets [CAMERAS+1];
  int unsigned lines_seen [int unsigned];
  int unsigned last_dropped [int unsigned];
  int unsigned replay_lines = 0;
  int unsigned replay_seed = 0;
  int unsigned packet_errors = 0;

  always @(posedge clk_ft) begin
    for (int p = 0; p <= int'(CAMERAS); p++) begin
      line_ready[p] <= !host_stall[p];
    end
    if (!rst_ft_n) begin
      for (int p = 0; p <= int'(CAMERAS); p++) packet_size[p] = 0;
    end else begin
      for (int p = 0; p <= int'(CAMERAS); p++) begin
        if (line_valid[p] && line_ready[p]) begin
          packet[p][packet_size[p]] = line[p].data;
          packet_size[p]++;
          if (line[p].last != (packet_size[p] == LINE_PACKET_WORDS)) begin
            check(0, $sformatf("host port %0d: last flag on word %0d", p, packet_size[p]));
          end
          if (line[p].last || packet_size[p] == LINE_PACKET_WORDS) begin
            logic [31:0] h0;
            logic [31:0] h1;
            int unsigned camera;
            int unsigned number;
            int unsigned frame;
            int unsigned dropped;
            bit          ok;
            h0      = packet[p][0];
            h1      = packet[p][1];
            camera  = h0[17:16];
            number  = h0[15:0];
            frame   = h1[15:0];
            dropped = h1[31:16];
            ok      = (h0[31:24] == 8'h01) && (h0[19] == (p == int'(CAMERAS)))
                      && (h0[18] == (dropped != 0)) && (number < LINES)
                      && (p == int'(CAMERAS) || camera == p);
            if (ok && seed_of_frame.exists(frame)) begin
              int unsigned seed;
              int unsigned key;
              seed = seed_of_frame[frame];
              key  = camera * KEY + seed;
              if (p == int'(CAMERAS)) begin
                ok = ok && (seed == replay_seed) && (number == replay_lines) && (dropped == 0);
                replay_lines++;
              end
              if (p == int'(CAMERAS) || (expectation(camera, seed) == EXPECT_COMMIT
                                         && !host_skip_data.exists(key))) begin
                for (int w = 0; w < int'(WORDS_PER_LINE); w++) begin
                  if (packet[p][2 + w] != pixel_word(camera, seed, number, w)) ok = 1'b0;
                end
                if (p < int'(CAMERAS)) begin
                  if (!lines_seen.exists(key)) lines_seen[key] = 0;
                  // lines sent earlier plus lines dropped so far account for every line before
                  if (dropped != number - lines_seen[key]) ok = 1'b0;
                  lines_seen[key]++;
                  last_dropped[key] = dropped;
                end
              end
            end
            if (!ok) packet_errors++;
            check(ok, $sformatf("host port %0d: line packet camera %0d line %0d frame %0d", p,
                                camera, number, frame));
            packets[p]++;
            packet_size[p] = 0;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------------------------
  task automatic wait_trigger(input int unsigned index);
    while (tb_triggers <= index) @(posedge clk_core);
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic plan_fault(input int unsigned camera, input int unsigned seed,
                            input int unsigned sensor, input int code);
    expect_code[camera * KEY + seed] = code;
    if (sensor != SENSOR_NONE) begin
      wait_trigger(seed - 1);
      wait_ns(50_000.0);
      sensor_fault[camera] = sensor;
    end
  endtask

  task automatic check_drop(input int unsigned camera, input int unsigned seed,
                            input fault_e code, input int unsigned rejoin_seed);
    bit found;
    found = 1'b0;
    for (int i = 0; i < int'(drops[camera]); i++) begin
      if (drop_time[camera][i] >= trigger_time[seed]
          && drop_time[camera][i] <= trigger_time[seed] + PERIOD_NS + 20_000.0) begin
        found = 1'b1;
        check(drop_fault[camera][i] == code,
              $sformatf("camera %0d frame %0d: dropped with %s, %s expected", camera, seed,
                        fault_name(int'(drop_fault[camera][i])), fault_name(int'(code))));
        $display("     camera %0d frame %0d: %s flagged %0.1f us after its trigger", camera,
                 seed, fault_name(int'(code)),
                 (drop_time[camera][i] - trigger_time[seed]) / 1000.0);
      end
    end
    check(found, $sformatf("camera %0d frame %0d: %s not flagged within one frame", camera,
                           seed, fault_name(int'(code))));
    found = 1'b0;
    for (int i = 0; i < int'(rejoins[camera]); i++) begin
      if (rejoin_time[camera][i] >= trigger_time[rejoin_seed]
          && rejoin_time[camera][i] <= trigger_time[rejoin_seed] + PERIOD_NS) begin
        found = 1'b1;
      end
    end
    check(found, $sformatf("camera %0d: no rejoin on frame %0d", camera, rejoin_seed));
  endtask

  realtime         window_start;
  realtime         window_end;
  longint unsigned window_words;
  longint unsigned window_reads;
  longint unsigned window_writes;
  longint unsigned window_cycles;
  longint unsigned start_words;
  longint unsigned start_reads;
  longint unsigned start_writes;
  longint unsigned start_cycles;
  int unsigned     lost_start;
  int unsigned     lost_pulses [CAMERAS];

  always @(posedge clk_core) begin
    for (int c = 0; c < int'(CAMERAS); c++) if (lost_line_pulse[c]) lost_pulses[c]++;
  end

  function automatic longint unsigned total_words();
    longint unsigned sum;
    sum = 0;
    for (int b = 0; b < int'(BUILDERS); b++) sum += words_received[b];
    return sum;
  endfunction

  initial begin
    int unsigned last_seed;

    for (int c = 0; c < int'(CAMERAS); c++) begin
      sensor_fault[c]  = SENSOR_NONE;
      commit_count[c]  = 0;
      commits[c]       = 0;
      stored_pulses[c] = 0;
      lost_pulses[c]   = 0;
      for (int s = 0; s < int'(RING_SLOTS); s++) slot_valid[c][s] = 1'b0;
    end
    for (int b = 0; b < int'(BUILDERS); b++) begin
      purge_request[b]  = 1'b0;
      early_request[b]  = 1'b0;
      early_pending[b]  = 1'b0;
      epoch[b]          = 0;
      words_received[b] = 0;
      stale_words[b]    = 0;
      early_served[b]   = 0;
    end
    for (int p = 0; p <= int'(CAMERAS); p++) begin
      host_stall[p] = 1'b0;
      packets[p]    = 0;
    end

    // power-up, with a fetch on the first cycle after the core reset
    early_request[0] = 1'b1;
    #200;
    reset_core_request = 1'b0;
    reset_sdr_request  = 1'b0;
    reset_ft_request   = 1'b0;
    reset_pix_request  = '0;
    wait (sdram_ready);
    $display("     SDRAM ready at %0.1f us", $realtime / 1000.0);
    wait_ns(20_000.0);
    check(early_served[0] == 1, "fetch presented on the first cycle after reset not served");

    // full rate, lines checked by the builders
    builder_mode   = MODE_VERIFY;
    trigger_enable = 1'b1;
    wait_trigger(2);

    // saturated reads: every builder fetches whole lines back to back
    builder_mode = MODE_STRESS;
    wait_ns(100_000.0);
    window_start = $realtime;
    start_words  = total_words();
    start_reads  = read_beats;
    start_writes = write_beats;
    start_cycles = sdram_cycles;
    wait_ns(1_000_000.0);
    purge_request[3] = 1'b1;
    wait_trigger(4);
    window_end    = $realtime;
    window_words  = total_words() - start_words;
    window_reads  = read_beats - start_reads;
    window_writes = write_beats - start_writes;
    window_cycles = sdram_cycles - start_cycles;
    $write("     saturated window %0.2f ms: builders %0.1f MB/s, SDRAM reads %0.1f MB/s, ",
           (window_end - window_start) / 1.0e6,
           real'(window_words) * 4.0e3 / (window_end - window_start),
           real'(window_reads) * 4.0e3 / (window_end - window_start));
    $display("writes %0.1f MB/s, bus busy %0.2f %%",
             real'(window_writes) * 4.0e3 / (window_end - window_start),
             100.0 * real'(window_reads + window_writes) / real'(window_cycles));
    check(real'(window_words) * 4.0e3 / (window_end - window_start) >= 250.0,
          "builders got less than 250 MB/s with the cameras at full rate");
    check(real'(window_reads + window_writes) / real'(window_cycles) >= 0.90,
          "SDRAM data bus busy less than 90 % under saturation");
    builder_mode = MODE_VERIFY;
    check(!purge_request[3] && stale_words[3] > 0 && stale_words[3] <= 2 * WORDS_PER_LINE,
          $sformatf("purge in mid-burst: %0d stale words", stale_words[3]));

    // replay of a stored frame
    wait_ns(200_000.0);
    replay_seed   = 3;
    replay_camera = 2'd1;
    replay_slot   = slot_t'(3);
    replay_frame  = frame_t'(3);
    check(slot_valid[1][3] && slot_seed[1][3] == 3, "replay frame not stored");
    @(posedge clk_core);
    replay_valid <= 1'b1;
    @(posedge clk_core);
    while (!replay_ready) @(posedge clk_core);
    replay_valid <= 1'b0;
    fork
      begin
        wait (replay_done);
      end
      begin
        wait_ns(2_000_000.0);
      end
    join_any
    wait_ns(20_000.0);
    check(replay_lines == LINES, $sformatf("replay sent %0d lines", replay_lines));

    // line faults
    fork
      plan_fault(0, 6, SENSOR_SHORT_LINE, int'(FAULT_SHORT_LINE));
      plan_fault(2, 6, SENSOR_LONG_LINE, int'(FAULT_LONG_LINE));
    join
    wait_trigger(6);
    sensor_fault[0] = SENSOR_NONE;
    sensor_fault[2] = SENSOR_NONE;

    // frame faults
    fork
      plan_fault(1, 8, SENSOR_SHORT_FRAME, int'(FAULT_SHORT_FRAME));
      plan_fault(3, 8, SENSOR_LONG_FRAME, int'(FAULT_LONG_FRAME));
    join
    wait_trigger(8);
    sensor_fault[1] = SENSOR_NONE;
    sensor_fault[3] = SENSOR_NONE;

    // FV stuck high past the next trigger, missed trigger
    stuck_cycles = 28_800;
    fork
      plan_fault(0, 10, SENSOR_FV_STUCK, int'(FAULT_FRAME_TIMEOUT));
      plan_fault(2, 10, SENSOR_MISSED, int'(FAULT_NO_FRAME));
    join
    expect_code[0 * KEY + 11] = int'(FAULT_NO_FRAME);
    wait_trigger(10);
    sensor_fault[0] = SENSOR_NONE;
    sensor_fault[2] = SENSOR_NONE;

    // pixel clock stopped for 1 ms in mid-frame; the next trigger finds the sensor busy
    plan_fault(1, 12, SENSOR_CLOCK_STOP, int'(FAULT_CLOCK_STOPPED));
    expect_code[1 * KEY + 13] = int'(FAULT_NO_FRAME);
    wait_trigger(12);
    sensor_fault[1] = SENSOR_NONE;

    // SDRAM domain reset in mid-frame
    for (int c = 0; c < int'(CAMERAS); c++) expect_code[c * KEY + 15] = EXPECT_ABORT;
    wait_trigger(15);
    wait_ns(1_000_000.0);
    @(posedge clk_sdr);
    reinit            = 1'b1;
    reset_sdr_request = 1'b1;
    // a fetch held on the port through the reset and its first cycle after
    early_request[1]  = 1'b1;
    wait_ns(1_000.0);
    reset_sdr_request = 1'b0;
    wait (sdram_ready);
    reinit = 1'b0;
    $display("     SDRAM ready again %0.1f us after the reset", ($realtime - trigger_time[15]
             - 1_001_000.0) / 1000.0);
    wait_ns(20_000.0);
    check(early_served[1] == 1, "fetch presented after the SDRAM reset not served");
    check(sdram_reset_pulses == 1, $sformatf("%0d SDRAM reset pulses", sdram_reset_pulses));
    check(camera_dropped == '0, "a camera was dropped by the SDRAM reset");

    // ---- begin: frames assigned without a store -------------------------------------------------
    // Trigger 16 falls in an SDRAM initialization. The ring stub still asks for a store, so the
    // watchdog's own test of the ready level at the assignment decides: every camera's frame 16
    // ends unstored and not committed (no FRAME_ABORTED), with no fault and no drop.
    for (int c = 0; c < int'(CAMERAS); c++) expect_code[c * KEY + 16] = EXPECT_UNSTORED;
    wait_ns(trigger_time[15] + PERIOD_NS - 20_000.0 - $realtime);
    @(posedge clk_sdr);
    reinit            = 1'b1;
    reset_sdr_request = 1'b1;
    wait_ns(1_000.0);
    reset_sdr_request = 1'b0;
    wait_trigger(16);
    check(!sdram_ready, "trigger 16 not inside the SDRAM initialization");
    wait (sdram_ready);
    reinit = 1'b0;
    $display("     SDRAM ready %0.1f us after trigger 16", ($realtime - trigger_time[16]) / 1000.0);
    wait_ns(PERIOD_NS - 200_000.0);
    for (int c = 0; c < int'(CAMERAS); c++) begin
      check(ended.exists(c * KEY + 16) && !end_result[c * KEY + 16],
            $sformatf("camera %0d: frame 16, triggered while the SDRAM was not ready, %s", c,
                      ended.exists(c * KEY + 16) ? "committed" : "not ended"));
    end
    check(sdram_reset_pulses == 2, $sformatf("%0d SDRAM reset pulses", sdram_reset_pulses));
    check(camera_dropped == '0, "a camera was dropped by the SDRAM reset at a trigger");

    // Camera 1's frame 17 is assigned with store clear, as the ring manager assigns a frame for
    // which every slot has a reader or is being written: it ends unstored, so it gives
    // FRAME_DROPPED alone and no FRAME_ABORTED.
    store_cleared[1 * KEY + 17] = 1'b1;
    expect_code[1 * KEY + 17]   = EXPECT_UNSTORED;
    // ---- end: frames assigned without a store ---------------------------------------------------

    // camera 3 reset in mid-frame; camera 2 reset released just before a trigger
    expect_code[3 * KEY + 17] = EXPECT_ABORT;
    wait_trigger(17);
    wait_ns(1_000_000.0);
    reset_pix_request[3] = 1'b1;
    wait_ns(3_000.0);
    reset_pix_request[3] = 1'b0;
    wait_ns(PERIOD_NS - 1_000_000.0 - 3_000.0 - 5_000.0);
    reset_pix_request[2] = 1'b1;
    wait_ns(3_000.0);
    reset_pix_request[2] = 1'b0;
    check(camera_dropped == '0, "a camera was dropped by a camera reset");

    // host link domain reset, then a host stall on camera 0
    wait_trigger(18);
    wait_ns(300_000.0);
    for (int c = 0; c < int'(CAMERAS); c++) host_skip_data[c * KEY + 18] = 1'b1;
    reset_ft_request = 1'b1;
    wait_ns(1_000.0);
    reset_ft_request = 1'b0;

    // camera 1 disabled before trigger 19, camera 3 after its assignment and before its frame
    // starts: both frames end unstored, with no fault and no drop
    expect_code[1 * KEY + 19] = EXPECT_UNSTORED;
    expect_code[3 * KEY + 19] = EXPECT_UNSTORED;
    camera_enable[1] = 1'b0;
    wait_trigger(19);
    wait_ns(2_000.0);
    camera_enable[3] = 1'b0;
    wait_ns(298_000.0);
    lost_start = lost_pulses[0];
    host_stall[0] = 1'b1;
    wait_ns(400_000.0);
    host_stall[0] = 1'b0;
    camera_enable = '1;
    wait_trigger(20);
    check(lines_seen.exists(19) && lines_seen[19] < LINES
          && lost_pulses[0] - lost_start == LINES - lines_seen[19],
          $sformatf("camera 0 stall: %0d lines sent, %0d lost pulses", lines_seen[19],
                    lost_pulses[0] - lost_start));
    $display("     host stall of 400 us: %0d of %0d lines of camera 0 sent, %0d lost and flagged",
             lines_seen[19], LINES, lost_pulses[0] - lost_start);

    // core reset in mid-frame, with a fetch on the first cycle after it
    for (int c = 0; c < int'(CAMERAS); c++) expect_code[c * KEY + 20] = EXPECT_ANY;
    wait_ns(1_000_000.0);
    last_seed = tb_triggers;
    early_request[2]   = 1'b1;
    reset_core_request = 1'b1;
    wait_ns(1_000.0);
    reset_core_request = 1'b0;
    wait_ns(20_000.0);
    check(early_served[2] == 1, "fetch presented after the core reset not served");
    wait_trigger(last_seed + 1);
    wait_ns(PERIOD_NS - 100_000.0);

    // ---- begin: writers' order under contention -------------------------------------------------
    // Lines back to back (one PCLK cycle of blanking), the pixel clocks of ORDER_PCLK, the
    // builders saturating the reads, and the frame starts of ORDER_START, one row a frame: the
    // writers' order must hold with contested writers at different levels (section Port arbiter)
    begin
      int unsigned     first_rises [CAMERAS];
      realtime         first_time [CAMERAS];
      g_sensor[0].u_sensor.pclk_period = ORDER_PCLK[0];
      g_sensor[1].u_sensor.pclk_period = ORDER_PCLK[1];
      g_sensor[2].u_sensor.pclk_period = ORDER_PCLK[2];
      g_sensor[3].u_sensor.pclk_period = ORDER_PCLK[3];
      for (int c = 0; c < int'(CAMERAS); c++) h_blank[c] = 1;
      builder_mode = MODE_STRESS;
      wait_ns(10_000.0);
      for (int c = 0; c < int'(CAMERAS); c++) begin
        first_rises[c] = pclk_rises[c];
        first_time[c]  = pclk_rise_time[c];
      end
      order_phase = 1'b1;
      // each row is taken by the sensors at the trigger that follows it
      for (int f = 0; f < int'(ORDER_FRAMES); f++) begin
        for (int c = 0; c < int'(CAMERAS); c++) v_front[c] = ORDER_START[f][c];
        wait_trigger(tb_triggers);
        wait_ns(PERIOD_NS - 100_000.0);
      end
      order_phase = 1'b0;
      for (int c = 0; c < int'(CAMERAS); c++) begin
        real period;
        period = (pclk_rise_time[c] - first_time[c]) / real'(pclk_rises[c] - first_rises[c]);
        check(period > ORDER_PCLK[c] * 0.999999 && period < ORDER_PCLK[c] * 1.000001,
              $sformatf("camera %0d: pixel clock period %0.6f ns in the contention phase, %0.3f",
                        c, period, ORDER_PCLK[c]));
      end
      check(phase_decided >= ORDER_DECIDED,
            $sformatf("contention phase: %0d contested pairs 16 words apart, %0d wanted",
                      phase_decided, ORDER_DECIDED));
      $display("     contention phase: %0d frames, %0d writer acceptances (%0d %s), %0d %s",
               ORDER_FRAMES, phase_acceptances, phase_misses, "more than 17 words short",
               phase_contested, "contested pairs");
      $display("     contention phase: %0d pairs 16 words apart or more, %s %0d words, %s %0d",
               phase_decided, "largest shortfall", phase_shortfall,
               "largest lead of the granted writer", phase_lead);
    end
    // ---- end: writers' order under contention ---------------------------------------------------

    // closing checks
    check_drop(0, 6, FAULT_SHORT_LINE, 7);
    check_drop(2, 6, FAULT_LONG_LINE, 7);
    check_drop(1, 8, FAULT_SHORT_FRAME, 9);
    check_drop(3, 8, FAULT_LONG_FRAME, 9);
    check_drop(0, 10, FAULT_FRAME_TIMEOUT, 12);
    check_drop(2, 10, FAULT_NO_FRAME, 11);
    check_drop(1, 12, FAULT_CLOCK_STOPPED, 14);
    for (int c = 0; c < int'(CAMERAS); c++) begin
      int unsigned expected_drops;
      expected_drops = (c == 0 || c == 2) ? 2 : (c == 1) ? 2 : 1;
      check(drops[c] == expected_drops,
            $sformatf("camera %0d dropped %0d times, %0d expected", c, drops[c],
                      expected_drops));
      check(!camera_dropped[c], $sformatf("camera %0d still dropped at the end", c));
      check(stored_pulses[c] == commits[c], $sformatf("camera %0d: %0d stored pulses, %0d commits",
                                                       c, stored_pulses[c], commits[c]));
    end

    // every assigned frame got exactly one end event
    for (int c = 0; c < int'(CAMERAS); c++) begin
      for (int unsigned s = 0; s < tb_triggers; s++) begin
        if (assigned.exists(c * KEY + s) && expectation(c, s) != EXPECT_ANY) begin
          check(ended.exists(c * KEY + s), $sformatf("camera %0d frame %0d: no end event", c, s));
        end
      end
    end
    check(request_errors == 0, $sformatf("%0d fetched words wrong", request_errors));
    check(ready_in_reset == 0, $sformatf("request port ready in %0d cycles of reset",
                                         ready_in_reset));
    check(requests_checked > 1000, $sformatf("only %0d fetch requests checked",
                                             requests_checked));
    check(accept_close == 0, $sformatf("%0d bursts accepted within %0d cycles of the one before",
                                       accept_close, ACCEPT_SPACING));
    check(flag_mismatches == 0, $sformatf("controller flags differ from their timers in %0d cycles",
                                          flag_mismatches));
    check(order_acceptances > 100 && order_misses == 0,
          $sformatf("writers' order: %0d of %0d writer acceptances more than %0d words short",
                    order_misses, order_acceptances, ORDER_TOLERANCE));
    $display("     writers' order: %0d writer acceptances, %0d contested pairs, %s %0d words",
             order_acceptances, order_contested, "largest shortfall", order_shortfall);

    $display("     triggers %0d, commits %0d %0d %0d %0d, packets %0d %0d %0d %0d replay %0d",
             tb_triggers, commits[0], commits[1], commits[2], commits[3], packets[0], packets[1],
             packets[2], packets[3], packets[4]);
    $display("     fetch requests checked %0d, stale words dropped %0d, SDRAM refreshes %0d",
             requests_checked, stale_words[3], refreshes);
    $display("     SDRAM model: %0d violations", sdram_errors);
    u_capture.finish();
    passed += u_capture.passed;
    failed += sdram_errors + u_capture.failed;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // a shorter run for debugging: +stop_us=N
  initial begin
    int unsigned stop_us;
    if ($value$plusargs("stop_us=%d", stop_us)) begin
      #(real'(stop_us) * 1000.0);
      $display("     stopped at %0d us", stop_us);
      u_capture.finish();
      $display("%0d passed, %0d failed", passed + u_capture.passed,
               failed + sdram_errors + u_capture.failed);
      $finish;
    end
  end

  // watchdog on the whole run
  initial begin
    #(100_000_000.0);
    $display("FAIL time-out of the testbench");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
