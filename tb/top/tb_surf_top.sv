// ------------------------------------------------------------------------------------------------
// tb_surf_top.sv : top-level testbench of surf_top
// ------------------------------------------------------------------------------------------------

// surf_top with four sensor models on their own pixel clocks, the SDRAM model behind board
// delays, the bridge and the scenario-driven host. The sensors give the timing and the faults;
// the pixels come from the frames in <dir>/image_c<c>.hex (frame seed % IMAGES), as
// tb/top/run_top.py made them. The four pixel clocks and the bridge clock wander within their
// ppm bands (drift_clock, plusargs +clock_pix0..3 and +clock_ft); each is measured at the
// device pins. Results go to <dir>/trace.txt, <dir>/summary.txt and <dir>/meters.txt (SDRAM
// words at the arbiter, pixels and bridge words at the pins, sampled at every trigger and every
// +meter_ns); run_top.py checks them. A camera's pixel clock is held at its level while the
// host driver's pclk_hold bit of it is set (from time 0 with +pclk_hold=<mask>), as a dead or
// unplugged camera's. With +watch_cameras the trace notes the clk_core reset releases, the
// changes of led_o[2] and where each camera's sensor was when its capture reset rose. With
// NETLIST defined the instance is the synthesized netlist (tb/netlist/run_netlist.py): no
// parameters, no fetch or arbiter word count.
`timescale 1ns/1ps

// reset nets inside the top, low while the domain is in reset
`ifndef PROBE_RST_FT
  `define PROBE_RST_FT    u_dut.rst_ft_n
  `define PROBE_RST_SDR   u_dut.rst_sdr_n
  `define PROBE_RST_PIX0  u_dut.rst_pix_n[0]
  `define PROBE_RST_PIX1  u_dut.rst_pix_n[1]
  `define PROBE_RST_PIX2  u_dut.rst_pix_n[2]
  `define PROBE_RST_PIX3  u_dut.rst_pix_n[3]
  `define PROBE_RST_LANE0 u_dut.rst_lane_n[0]
  `define PROBE_RST_LANE1 u_dut.rst_lane_n[1]
`endif

// the memory system's builder fetch ports
`ifndef PROBE_MEMORY
  `define PROBE_MEMORY u_dut.u_memory_system
`endif

// the SDRAM arbiter's ports: write data popped by the controller, read words returned
`ifndef PROBE_ARBITER
  `define PROBE_ARBITER u_dut.u_memory_system.u_arbiter
`endif

// the outbound arbiter's pixel line inputs
`ifndef PROBE_TX
  `define PROBE_TX u_dut.u_host_link.u_tx
`endif

module tb_surf_top #(
  parameter int unsigned FRAME_LINES     = 64,
  parameter int unsigned IMAGES          = 4,
  parameter int unsigned SDRAM_INIT_WAIT = 13_400
);

  localparam int unsigned CAMERAS      = 4;
  localparam int unsigned LINE_WORDS   = 160;
  localparam int unsigned IMAGE_WORDS  = IMAGES * FRAME_LINES * LINE_WORDS;
  localparam real         T_OSC        = 40.0;
  localparam real         T_PCLK       = 1000.0 / 24.0;
  localparam real         T_FT         = 10.0;

  string directory;
  real   limit_ns;

  // ----------------------------------------------------------------------------------------------
  // Board clock and reset
  // ----------------------------------------------------------------------------------------------
  logic clk_osc;
  logic rst_board_n;
  logic rst_ext_n;
  logic host_ext_reset;       // the scenario's board reset (host driver command ext_reset)

  always #(T_OSC / 2.0) clk_osc = !clk_osc;

  initial begin
    clk_osc     = 1'b0;
    rst_board_n = 1'b0;
    #(20 * T_OSC);
    rst_board_n = 1'b1;
  end

  assign rst_ext_n = rst_board_n && !host_ext_reset;

  // ----------------------------------------------------------------------------------------------
  // Sensors
  // ----------------------------------------------------------------------------------------------
  logic [CAMERAS-1:0]      cam_pclk;
  logic [CAMERAS-1:0]      cam_fv;
  logic [CAMERAS-1:0]      cam_lv;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CAMERAS-1:0][7:0] sensor_d;     // the sensor's own pattern, replaced by the frames
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CAMERAS-1:0][7:0] cam_d;
  logic                    cam_trigger;
  int unsigned             sensor_triggers [CAMERAS];
  int unsigned             sensor_frames [CAMERAS];
  int unsigned             fault [CAMERAS];
  int unsigned             stop_cycles [CAMERAS];
  int unsigned             stuck_cycles [CAMERAS];
  longint unsigned         pixels [CAMERAS];
  logic [CAMERAS-1:0]      pclk_hold;            // pixel clock held (host driver pclk_hold)
  int unsigned             sensor_seed [CAMERAS];    // trigger number of the frame being read
  int unsigned             sensor_count [CAMERAS];   // PCLK falling edges since FV rose

  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_sensor
    logic pclk;

    sensor_model #(
      .CAMERA      (c),
      .FRAME_LINES (FRAME_LINES),
      .PCLK_PERIOD (T_PCLK)
    ) u_sensor (
      .trigger_i      (cam_trigger),
      .fault_i        (fault[c]),
      .h_blank_i      (160),
      .v_front_i      (200),
      .stop_cycles_i  (stop_cycles[c]),
      .stuck_cycles_i (stuck_cycles[c]),
      .pclk_o         (cam_pclk[c]),
      .fv_o           (cam_fv[c]),
      .lv_o           (cam_lv[c]),
      .d_o            (sensor_d[c]),
      .triggers_o     (sensor_triggers[c]),
      .frames_o       (sensor_frames[c])
    );

    // The model's own clock runs at the nominal period; its clock net is forced to the
    // wandering one, which stops with the model's clock-stop fault
    drift_clock #(
      .NAME    ($sformatf("pix%0d", c)),
      .NOMINAL (T_PCLK)
    ) u_clock (
      .hold_i (u_sensor.stopped || pclk_hold[c]),
      .clk_o  (pclk)
    );

    initial force u_sensor.pclk = pclk;

    clock_meter #(
      .NAME    ($sformatf("pix%0d", c)),
      .NOMINAL (T_PCLK)
    ) u_meter (
      .clk_i (cam_pclk[c])
    );

    // pixels taken at the pins
    initial pixels[c] = 0;
    always @(posedge cam_pclk[c]) if (cam_fv[c] && cam_lv[c]) pixels[c]++;

    // Pixels from the frame files, in step with the sensor's own LV and FV
    logic [31:0] image [IMAGE_WORDS];
    int unsigned seed;
    int unsigned line;
    int unsigned column;
    int unsigned count;
    logic        fv_q;
    logic        lv_q;
    logic [7:0]  pixel;

    initial begin
      string folder;
      if (!$value$plusargs("dir=%s", folder)) folder = ".";
      $readmemh($sformatf("%s/image_c%0d.hex", folder, c), image);
      seed   = 0;
      line   = 0;
      column = 0;
      count  = 0;
      fv_q   = 1'b0;
      lv_q   = 1'b0;
      pixel  = '0;
    end

    always @(negedge cam_pclk[c]) begin
      logic [$clog2(IMAGE_WORDS)-1:0] index;
      #1ns;
      if (cam_fv[c] && !fv_q) begin
        seed  = sensor_triggers[c] - 1;
        line  = 0;
        count = 0;
      end else if (cam_fv[c]) begin
        count++;
      end
      if (cam_lv[c]) begin
        if (!lv_q) column = 0;
        index = $bits(index)'(((seed % IMAGES) * FRAME_LINES + line) * LINE_WORDS + column / 4);
        if (line < FRAME_LINES && column < 640) pixel = image[index][8 * (column % 4) +: 8];
        else                                    pixel = '0;
        column++;
      end else begin
        if (lv_q) line++;
        pixel = '0;
      end
      fv_q = cam_fv[c];
      lv_q = cam_lv[c];
    end

    assign cam_d[c]        = pixel;
    assign sensor_seed[c]  = seed;
    assign sensor_count[c] = count;
  end

  int unsigned triggers;
  initial triggers = 0;
  always @(posedge cam_trigger) triggers++;

  // ----------------------------------------------------------------------------------------------
  // SDRAM behind the board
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
  logic        reinit;

  logic [3:0]  board_dqm;
  logic [11:0] board_a;
  logic [1:0]  board_ba;
  logic [3:0]  board_command;
  logic        board_cke;
  logic        board_clk;
  logic [31:0] board_dq;
  logic [31:0] model_dq;
  logic        model_dq_oe;
  logic [31:0] return_dq;
  logic        return_oe;
  longint unsigned model_tag;
  longint unsigned return_tag;

  // Board and SDRAM read timing of the corner named by +sdram_corner (sdram_capture_check): the
  // SDRAM clock, the other pins to the SDRAM, the read data back, the model's data-out delay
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

  // Transport delays. The SDRAM clock takes one process an edge: a delayed assignment in a
  // process woken by both edges is not carried over the next edge when the delay is longer than
  // half a clock period (Verilator 5.046), which held the SDRAM clock back by half a period.
  always @(posedge sdram_clk) board_clk <= #(clock_out) 1'b1;
  always @(negedge sdram_clk) board_clk <= #(clock_out) 1'b0;
  always @(sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n) begin
    board_command <= #(command_out) {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  end
  always @(sdram_a)   board_a   <= #(command_out) sdram_a;
  always @(sdram_ba)  board_ba  <= #(command_out) sdram_ba;
  always @(sdram_dqm) board_dqm <= #(command_out) sdram_dqm;
  always @(sdram_cke) board_cke <= #(command_out) sdram_cke;
  always @(sdram_dq)  board_dq  <= #(command_out) sdram_dq;
  initial begin
    return_oe  = 1'b0;
    return_tag = 0;
  end
  always @(model_dq)    return_dq  <= #(data_in) model_dq;
  always @(model_dq_oe) return_oe  <= #(data_in) model_dq_oe;
  always @(model_tag)   return_tag <= #(data_in) model_tag;
  assign sdram_dq = return_oe ? return_dq : 'z;

`ifdef NETLIST
  // The netlist's pins hold their power-up levels (each flip-flop's set or reset value) until
  // they first change; no change event carries these levels, so the board nets take them here
  initial begin
    #4.0;
    board_command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    board_a       = sdram_a;
    board_ba      = sdram_ba;
    board_dqm     = sdram_dqm;
    board_cke     = sdram_cke;
  end
`endif

  int unsigned     sdram_errors;
  longint unsigned read_beats;
  longint unsigned write_beats;
  longint unsigned refreshes;
  longint unsigned sdram_cycles;
  longint unsigned written_words [CAMERAS];
  longint unsigned write_slots [CAMERAS];
  longint unsigned fetched_words [4];
  longint unsigned replayed_words;

  sdram_model #(
    .T_INIT (real'(SDRAM_INIT_WAIT) * 7.5 * 0.95)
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

  // Capture edge, setup, hold and transfer cycle of every read word at the DQ pins; the
  // synthesized netlist keeps no name for the clocks or the transfer register, so it runs with
  // the typical figures and no capture check
`ifdef NETLIST
  assign corner_data_out    = 0;
  assign corner_clock_out   = 4000;
  assign corner_command_out = 4000;
  assign corner_data_in     = 1500;
`else
  sdram_capture_check u_capture (
    .clk_sdr_i        (u_dut.clk_sdr),
    .clk_sdr_rd_i     (u_dut.clk_sdr_rd),
    .pin_tag_i        (return_oe ? return_tag : 64'd0),
    .pin_data_i       (sdram_dq),
    .transfer_data_i  (u_dut.u_memory_system.u_phy.u_capture.transfer_q),
    .data_out_ps_o    (corner_data_out),
    .clock_out_ps_o   (corner_clock_out),
    .command_out_ps_o (corner_command_out),
    .data_in_ps_o     (corner_data_in)
  );
`endif

  // Words moved at the arbiter: each word popped by the controller for a writer's burst (slot)
  // and those carrying the writer's data (written), each read word returned to a builder
  // (0 and 2 orientation, 1 and 3 descriptor) or to the replay
  initial begin
    written_words  = '{default: 0};
    write_slots    = '{default: 0};
    fetched_words  = '{default: 0};
    replayed_words = 0;
  end

`ifdef NETLIST
  // The synthesized netlist keeps no name for the arbiter's ports: no word is counted there
`else
  always @(posedge `PROBE_ARBITER.clk_sdr_i) begin
    int unsigned port;
    for (int c = 0; c < int'(CAMERAS); c++) begin
      if (`PROBE_ARBITER.write_pop_i[c]) begin
        write_slots[c]++;
        if (`PROBE_ARBITER.writer_data_valid_i[c]) written_words[c]++;
      end
    end
    if (`PROBE_ARBITER.read_valid_i) begin
      port = 32'(`PROBE_ARBITER.read_i.tag.port);
      if (port >= mem_pkg::PORT_FETCH && port < mem_pkg::PORT_REPLAY) begin
        fetched_words[port - mem_pkg::PORT_FETCH]++;
      end else if (port == mem_pkg::PORT_REPLAY) begin
        replayed_words++;
      end
    end
  end
`endif

  // ----------------------------------------------------------------------------------------------
  // Bridge and host
  // ----------------------------------------------------------------------------------------------
  logic        ft_clk;
  logic        ft_clk_drift;
  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  logic        ft_txe_n;
  logic        ft_rxf_n;
  logic        ft_wr_n;
  logic        ft_rd_n;
  logic        ft_oe_n;
  logic        dut_wr_n;
  logic        dut_rd_n;
  logic        dut_oe_n;
  logic        configured = 1'b0;
  logic        ft_siwu_n;
  logic        ft_reset_n;
  wire         ft_wakeup_n;
  logic        host_valid;
  logic [31:0] host_data;
  logic        host_ready;
  logic        stall;
  logic [7:0]  probe;
  logic        pins_idle;
  logic        done;

  pullup (ft_wakeup_n);

  // The strobes float high with their pull-ups until the device has woken up from
  // configuration; the simulated flip-flops have no such start-up state.
  initial #100ns configured = 1'b1;
  assign ft_wr_n = configured ? dut_wr_n : 1'b1;
  assign ft_rd_n = configured ? dut_rd_n : 1'b1;
  assign ft_oe_n = configured ? dut_oe_n : 1'b1;

  int unsigned bridge_errors;
  logic        host_out_valid;
  logic [31:0] host_out_data;
  longint unsigned host_words;

  // words the host took from the bridge
  initial host_words = 0;
  always @(posedge ft_clk) if (host_out_valid && !$isunknown(host_out_data)) host_words++;

  // the bridge model's clock net is forced to the wandering clock
  drift_clock #(
    .NAME    ("ft"),
    .NOMINAL (T_FT)
  ) u_ft_clock (
    .hold_i (1'b0),
    .clk_o  (ft_clk_drift)
  );

  initial force u_bridge.clk_o = ft_clk_drift;

  clock_meter #(
    .NAME    ("ft"),
    .NOMINAL (T_FT)
  ) u_ft_meter (
    .clk_i (ft_clk)
  );

  // words across the bridge bus at the pins, out of and into the device
  longint unsigned out_pin_words;
  longint unsigned in_pin_words;

  initial begin
    out_pin_words = 0;
    in_pin_words  = 0;
  end

  always @(posedge ft_clk) begin
    if (!ft_wr_n && !ft_txe_n) out_pin_words++;
    if (!ft_oe_n && !ft_rd_n && !ft_rxf_n) in_pin_words++;
  end

  bridge_model #(
    .T_CLK (T_FT)
  ) u_bridge (
    .clk_o        (ft_clk),
    .data_io      (ft_data),
    .be_io        (ft_be),
    .txe_n_o      (ft_txe_n),
    .rxf_n_o      (ft_rxf_n),
    .wr_n_i       (ft_wr_n),
    .rd_n_i       (ft_rd_n),
    .oe_n_i       (ft_oe_n),
    .host_valid_i (host_valid),
    .host_data_i  (host_data),
    .host_ready_o (host_ready),
    .stall_i      (stall),
    .out_valid_o  (host_out_valid),
    .out_data_o   (host_out_data),
    .errors_o     (bridge_errors)
  );

  host_driver #(
    .FRAME_LINES (FRAME_LINES)
  ) u_host (
    .clk_ft_i       (ft_clk),
    .ft_data_i      (ft_data),
    .ft_txe_n_i     (ft_txe_n),
    .ft_rxf_n_i     (ft_rxf_n),
    .ft_wr_n_i      (ft_wr_n),
    .ft_rd_n_i      (ft_rd_n),
    .ft_oe_n_i      (ft_oe_n),
    .host_valid_o   (host_valid),
    .host_data_o    (host_data),
    .host_ready_i   (host_ready),
    .stall_o        (stall),
    .triggers_i     (triggers),
    .probe_i        (probe),
    .fault_o        (fault),
    .stop_cycles_o  (stop_cycles),
    .stuck_cycles_o (stuck_cycles),
    .sensor_seed_i  (sensor_seed),
    .sensor_count_i (sensor_count),
    .pclk_hold_o    (pclk_hold),
    .reinit_o       (reinit),
    .ext_reset_o    (host_ext_reset),
    .pins_idle_o    (pins_idle),
    .done_o         (done)
  );

  // ----------------------------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------------------------
  logic [3:0] led;
  wire        cam_scl;
  wire        cam_sda;
  logic       cam_reset_n;
  logic       cam_standby;

  pullup (cam_scl);
  pullup (cam_sda);

  // The trigger runs at the reset value of TRIGGER_PERIOD until the host writes it
`ifdef NETLIST
  // The synthesized netlist has its parameters built in; tb/netlist/run_netlist.py checks
  // them against the scenario's
  surf_top u_dut (
`else
  surf_top #(
    .FRAME_LINES     (FRAME_LINES),
    .SDRAM_INIT_WAIT (SDRAM_INIT_WAIT)
  ) u_dut (
`endif
    .clk_osc_i      (clk_osc),
    .rst_ext_n_i    (rst_ext_n),
    .led_o          (led),
    .cam0_d_i       (cam_d[0]),
    .cam0_pclk_i    (cam_pclk[0]),
    .cam0_fv_i      (cam_fv[0]),
    .cam0_lv_i      (cam_lv[0]),
    .cam1_d_i       (cam_d[1]),
    .cam1_pclk_i    (cam_pclk[1]),
    .cam1_fv_i      (cam_fv[1]),
    .cam1_lv_i      (cam_lv[1]),
    .cam2_d_i       (cam_d[2]),
    .cam2_pclk_i    (cam_pclk[2]),
    .cam2_fv_i      (cam_fv[2]),
    .cam2_lv_i      (cam_lv[2]),
    .cam3_d_i       (cam_d[3]),
    .cam3_pclk_i    (cam_pclk[3]),
    .cam3_fv_i      (cam_fv[3]),
    .cam3_lv_i      (cam_lv[3]),
    .cam_trigger_o  (cam_trigger),
    .cam_scl_io     (cam_scl),
    .cam_sda_io     (cam_sda),
    .cam_reset_n_o  (cam_reset_n),
    .cam_standby_o  (cam_standby),
    .sdram_dq_io    (sdram_dq),
    .sdram_dqm_o    (sdram_dqm),
    .sdram_a_o      (sdram_a),
    .sdram_ba_o     (sdram_ba),
    .sdram_cs_n_o   (sdram_cs_n),
    .sdram_ras_n_o  (sdram_ras_n),
    .sdram_cas_n_o  (sdram_cas_n),
    .sdram_we_n_o   (sdram_we_n),
    .sdram_cke_o    (sdram_cke),
    .sdram_clk_o    (sdram_clk),
    .ft_clk_i       (ft_clk),
    .ft_data_io     (ft_data),
    .ft_be_io       (ft_be),
    .ft_txe_n_i     (ft_txe_n),
    .ft_rxf_n_i     (ft_rxf_n),
    .ft_wr_n_o      (dut_wr_n),
    .ft_rd_n_o      (dut_rd_n),
    .ft_oe_n_o      (dut_oe_n),
    .ft_siwu_n_o    (ft_siwu_n),
    .ft_reset_n_o   (ft_reset_n),
    .ft_wakeup_n_io (ft_wakeup_n)
  );

  // Reset probes, high while the domain is in reset: [0] ft, [1] sdr, [5:2] pix0..3, [7:6] lanes
  assign probe = {!`PROBE_RST_LANE1, !`PROBE_RST_LANE0, !`PROBE_RST_PIX3, !`PROBE_RST_PIX2,
                  !`PROBE_RST_PIX1, !`PROBE_RST_PIX0, !`PROBE_RST_SDR, !`PROBE_RST_FT};

  // ----------------------------------------------------------------------------------------------
  // Camera observations for the trace (+watch_cameras)
  // ----------------------------------------------------------------------------------------------
  // 'clk_core reset released', 'led_o[2] V' at each change, and at each rise of a capture reset
  // 'camera c capture reset at sensor frame F count N', N the PCLK falling edges since that
  // frame's FV rose (FV low: the count of the last frame)
  bit watch_cameras;
  initial watch_cameras = $test$plusargs("watch_cameras");

`ifdef NETLIST
  // The synthesized netlist keeps no name for the clk_core reset net: no release is noted
`else
  always @(posedge u_dut.rst_core_n) begin
    if (watch_cameras) u_host.note("clk_core reset released");
  end
`endif

  always @(led[2]) begin
    if (watch_cameras && $realtime > 0.0) u_host.note($sformatf("led_o[2] %b", led[2]));
  end

  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_reset_watch
    always @(posedge probe[2 + c]) begin
      if (watch_cameras) begin
        u_host.note($sformatf("camera %0d capture reset at sensor frame %0d count %0d fv %b",
                              c, sensor_seed[c], sensor_count[c], cam_fv[c]));
      end
    end
  end

  // Fetch requests of each lane taken and not yet answered with their last word, as a lane
  // reset finds them
  int unsigned outstanding [2];
`ifdef NETLIST
  // The synthesized netlist keeps no name for the builders' fetch handshakes (LUT outputs):
  // no fetch is counted there
  initial outstanding = '{0, 0};
`else
  logic [3:0]  request_taken;
  logic [3:0]  request_done;

  for (genvar b = 0; b < 4; b++) begin : g_fetch_probe
    assign request_taken[b] = `PROBE_MEMORY.fetch_request_valid_i[b]
                              && `PROBE_MEMORY.fetch_request_ready_o[b];
    assign request_done[b]  = `PROBE_MEMORY.fetch_data_valid_o[b]
                              && `PROBE_MEMORY.fetch_data_ready_i[b]
                              && `PROBE_MEMORY.fetch_data_o[b].last;
  end

  initial outstanding = '{0, 0};
  always @(posedge `PROBE_MEMORY.clk_core_i) begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 2; k++) begin
        if (request_taken[2 * l + k]) outstanding[l]++;
        if (request_done[2 * l + k] && outstanding[l] != 0) outstanding[l]--;
      end
    end
  end
`endif

  for (genvar l = 0; l < 2; l++) begin : g_lane_probe
    always @(posedge probe[6 + l]) begin
      if (rst_ext_n) begin
        u_host.note($sformatf("lane %0d reset with %0d fetch requests outstanding", l,
                              outstanding[l]));
      end
      outstanding[l] = 0;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Live line wait at the outbound arbiter (Specification, section Host link, Outbound
  // arbitration)
  // ----------------------------------------------------------------------------------------------
  // For every line of every camera, 'E c line pixels t0 t1' in <dir>/waits.txt: the pixel clock
  // edge t0 that takes the line's last pixel at the pins and the next one t1, the line's number
  // from its frame's FV rise and its pixel count. For every packet of each pixel line source
  // (0 to 3 the cameras, 4 the replay), 'O s t period header' at the clk_ft edge t that loads
  // its first word into the packet gate's output register, which offers it at the arbiter's
  // line_valid_i, with the clk_ft period ending at t and the header word; 'D s t' at the clk_ft
  // edge that takes its last word, or 'C s t' at the first clk_ft edge in a clk_ft reset, which
  // drops the rest of it. The arbiter's inputs are sampled at each clk_ft edge as they stood
  // before it. run_top.py matches and checks them.
`ifdef NETLIST
  // The synthesized netlist keeps no name for the arbiter's inputs: no wait is measured there
`else
  int waits;

  initial begin
    string folder;
    if (!$value$plusargs("dir=%s", folder)) folder = ".";
    waits = $fopen({folder, "/waits.txt"}, "w");
    if (waits == 0) $display("FAIL cannot open %s/waits.txt", folder);
  end

  for (genvar c = 0; c < int'(CAMERAS); c++) begin : g_wait_line
    int unsigned line;
    int unsigned count;
    realtime     last;
    logic        fv_q;

    initial begin
      line  = 0;
      count = 0;
      last  = 0.0;
      fv_q  = 1'b0;
    end

    always @(posedge cam_pclk[c]) begin
      if (cam_fv[c] && !fv_q) line = 0;
      if (cam_fv[c] && cam_lv[c]) begin
        count++;
        last = $realtime;
      end else if (count != 0) begin
        if (waits != 0) begin
          $fwrite(waits, "E %0d %0d %0d %0.3f %0.3f\n", c, line, count, last, $realtime);
        end
        line++;
        count = 0;
      end
      fv_q = cam_fv[c];
    end
  end

  logic [host_pkg::LINE_SOURCES-1:0] wait_open;
  realtime                           wait_edge;
  realtime                           wait_period;

  initial begin
    wait_open   = '0;
    wait_edge   = 0.0;
    wait_period = 0.0;
  end

  always @(posedge `PROBE_TX.clk_ft_i) begin
    for (int s = 0; s < int'(host_pkg::LINE_SOURCES); s++) begin
      if (!`PROBE_RST_FT) begin
        if (wait_open[s] && waits != 0) $fwrite(waits, "C %0d %0.3f\n", s, $realtime);
        wait_open[s] = 1'b0;
      end else if (`PROBE_TX.line_valid_i[s]) begin
        if (!wait_open[s] && waits != 0) begin
          $fwrite(waits, "O %0d %0.3f %0.3f %08h\n", s, wait_edge, wait_period,
                  `PROBE_TX.line_i[s].data);
        end
        wait_open[s] = 1'b1;
        if (`PROBE_TX.line_ready_o[s] && `PROBE_TX.line_i[s].last) begin
          wait_open[s] = 1'b0;
          if (waits != 0) $fwrite(waits, "D %0d %0.3f\n", s, $realtime);
        end
      end
    end
    wait_period = $realtime - wait_edge;
    wait_edge   = $realtime;
  end

  final begin
    if (waits != 0) $fclose(waits);
  end
`endif

  // ----------------------------------------------------------------------------------------------
  // Pin values in reset and while idle (Interface specification, section Pins)
  // ----------------------------------------------------------------------------------------------
  // Each rule is sampled on its domain's clock, 1 ns after the edge: 'core', 'sdr' and 'ft' while
  // that domain has been in reset for three of its edges or more (a pin register follows its
  // logic one edge later), 'pix' while a capture is in reset and clk_core is not, 'idle' inside
  // the window the scenario marks (host driver command pins_idle) and 'always' from 1 us on.
  // The release of an inout pin is read at its I/O cell's enable register. Results go to
  // <dir>/pins.txt: 'S rule phase samples failures' for every rule sampled, 'B rule phase time
  // value' for the first failures of each, 'R domain occurrence start end samples' for each
  // reset, 'W count min max' for the trigger pulses in clk_core cycles. run_top.py checks them.
`ifdef NETLIST
  // The synthesized netlist keeps no name for the reset nets' clocks or the I/O cell enables:
  // no pin is sampled there
`else
  int          pins;
  int unsigned pin_samples [string];
  int unsigned pin_failures [string];
  logic [31:0] sdram_dq_release;
  logic [35:0] ft_bus_release;

  for (genvar i = 0; i < 32; i++) begin : g_sdram_dq_probe
    assign sdram_dq_release[i] = u_dut.u_memory_system.u_phy.u_data.g_bit[i].release_q;
  end
  for (genvar i = 0; i < 36; i++) begin : g_ft_bus_probe
    assign ft_bus_release[i] = u_dut.u_host_link.u_phy.u_data_pins.g_bit[i].release_q;
  end

  initial begin
    string folder;
    if (!$value$plusargs("dir=%s", folder)) folder = ".";
    pins = $fopen({folder, "/pins.txt"}, "w");
    if (pins == 0) $display("FAIL cannot open %s/pins.txt", folder);
  end

  task automatic pin_rule(input string rule, input string phase, input bit ok,
                          input logic [35:0] value);
    string key;
    key = {rule, " ", phase};
    if (!pin_samples.exists(key)) begin
      pin_samples[key]  = 0;
      pin_failures[key] = 0;
    end
    pin_samples[key]++;
    if (!ok) begin
      if (pin_failures[key] < 4 && pins != 0) begin
        $fwrite(pins, "B %s %0.3f %0h\n", key, $realtime, value);
      end
      pin_failures[key]++;
    end
  endtask

  // edges of each domain's clock spent in reset, and the reset occurrences seen
  int unsigned core_age;
  int unsigned sdr_age;
  int unsigned ft_age;
  int unsigned pix_age;
  int unsigned core_resets;
  int unsigned sdr_resets;
  int unsigned ft_resets;
  int unsigned pix_resets;
  realtime     core_start;
  realtime     sdr_start;
  realtime     ft_start;
  realtime     pix_start;
  int unsigned core_taken;
  int unsigned sdr_taken;
  int unsigned ft_taken;
  int unsigned pix_taken;

  initial begin
    core_age = 0; sdr_age = 0; ft_age = 0; pix_age = 0;
    core_resets = 0; sdr_resets = 0; ft_resets = 0; pix_resets = 0;
    core_taken = 0; sdr_taken = 0; ft_taken = 0; pix_taken = 0;
    core_start = 0.0; sdr_start = 0.0; ft_start = 0.0; pix_start = 0.0;
  end

  task automatic reset_end(input string domain, input int unsigned occurrence,
                           input realtime start, input int unsigned taken);
    if (pins != 0) begin
      $fwrite(pins, "R %s %0d %0.3f %0.3f %0d\n", domain, occurrence, start, $realtime, taken);
    end
  endtask

  // clk_core: LEDs, trigger and sensor control pins
  always @(posedge u_dut.clk_core) begin
    logic core_reset;
    logic pix_reset;
    #1ns;
    core_reset = !u_dut.rst_core_n;
    pix_reset  = !(&u_dut.rst_pix_n) && !core_reset;
    if (core_reset) begin
      core_age++;
      if (core_age == 3) begin
        core_resets++;
        core_start = $realtime;
        core_taken = 0;
      end
      if (core_age >= 3) begin
        core_taken++;
        pin_rule("led_o[1]=0", "core", led[1] == 1'b0, 36'(led));
        pin_rule("led_o[2]=0", "core", led[2] == 1'b0, 36'(led));
        pin_rule("led_o[3]=0", "core", led[3] == 1'b0, 36'(led));
        pin_rule("cam_trigger_o=0", "core", cam_trigger == 1'b0, 36'(cam_trigger));
        pin_rule("cam_reset_n_o=0", "core", cam_reset_n == 1'b0, 36'(cam_reset_n));
      end
    end else begin
      if (core_age >= 3) reset_end("core", core_resets, core_start, core_taken);
      core_age = 0;
    end
    if (pix_reset) begin
      pix_age++;
      if (pix_age == 3) begin
        pix_resets++;
        pix_start = $realtime;
        pix_taken = 0;
      end
      if (pix_age >= 3) begin
        pix_taken++;
        pin_rule("cam_reset_n_o=1", "pix", cam_reset_n == 1'b1, 36'(cam_reset_n));
      end
    end else begin
      if (pix_age >= 3) reset_end("pix", pix_resets, pix_start, pix_taken);
      pix_age = 0;
    end
    if (pins_idle) begin
      pin_rule("led_o[0]=1", "idle", led[0] == 1'b1, 36'(led));
      pin_rule("led_o[1]=1", "idle", led[1] == 1'b1, 36'(led));
      pin_rule("led_o[2]=0", "idle", led[2] == 1'b0, 36'(led));
      pin_rule("led_o[3]=0", "idle", led[3] == 1'b0, 36'(led));
      pin_rule("cam_trigger_o=0", "idle", cam_trigger == 1'b0, 36'(cam_trigger));
      pin_rule("cam_reset_n_o=1", "idle", cam_reset_n == 1'b1, 36'(cam_reset_n));
    end
    if ($realtime > 1000.0) begin
      pin_rule("cam_standby_o=0", "always", cam_standby == 1'b0, 36'(cam_standby));
      pin_rule("cam_scl_io=1", "always", cam_scl == 1'b1, 36'(cam_scl));
      pin_rule("cam_sda_io=1", "always", cam_sda == 1'b1, 36'(cam_sda));
      pin_rule("ft_siwu_n_o=1", "always", ft_siwu_n == 1'b1, 36'(ft_siwu_n));
      pin_rule("ft_reset_n_o=1", "always", ft_reset_n == 1'b1, 36'(ft_reset_n));
      pin_rule("ft_wakeup_n_io=1", "always", ft_wakeup_n == 1'b1, 36'(ft_wakeup_n));
    end
  end

  // trigger pulse widths in clk_core cycles
  int unsigned pulse_cycles;
  int unsigned pulse_count;
  int unsigned pulse_min;
  int unsigned pulse_max;
  initial begin
    pulse_cycles = 0; pulse_count = 0; pulse_min = '1; pulse_max = 0;
  end
  always @(posedge u_dut.clk_core) begin
    if (cam_trigger) begin
      pulse_cycles++;
    end else if (pulse_cycles != 0) begin
      pulse_count++;
      if (pulse_cycles < pulse_min) pulse_min = pulse_cycles;
      if (pulse_cycles > pulse_max) pulse_max = pulse_cycles;
      pulse_cycles = 0;
    end
  end

  // clk_sdr: SDRAM command, clock and data pins
  logic sdr_released;
  initial sdr_released = 1'b0;

  always @(posedge u_dut.clk_sdr) begin
    logic [3:0] command;
    logic       sdr_reset;
    #1ns;
    sdr_reset = !u_dut.rst_sdr_n;
    command   = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (sdr_reset) begin
      sdr_age++;
      if (sdr_age == 3) begin
        sdr_resets++;
        sdr_start = $realtime;
        sdr_taken = 0;
      end
      if (sdr_age >= 3) begin
        sdr_taken++;
        pin_rule("sdram_cke_o=0", "sdr", sdram_cke == 1'b0, 36'(sdram_cke));
        pin_rule("sdram_command=NOP", "sdr", command == 4'b0111, 36'(command));
        pin_rule("sdram_dqm_o=0", "sdr", sdram_dqm == 4'h0, 36'(sdram_dqm));
        pin_rule("sdram_dq_io=released", "sdr", &sdram_dq_release, 36'(sdram_dq_release));
        pin_rule("sdram_clk_o=!clk_sdr", "sdr", sdram_clk == 1'b0, 36'(sdram_clk));
      end
    end else begin
      if (sdr_age >= 3) reset_end("sdr", sdr_resets, sdr_start, sdr_taken);
      sdr_age = 0;
      sdr_released = 1'b1;
    end
    if (pins_idle) begin
      pin_rule("sdram_cke_o=1", "idle", sdram_cke == 1'b1, 36'(sdram_cke));
      pin_rule("sdram_command=NOP|REFRESH|PRECHARGE", "idle",
               command == 4'b0111 || command == 4'b0001 || command == 4'b0010, 36'(command));
      pin_rule("sdram_dqm_o=0", "idle", sdram_dqm == 4'h0, 36'(sdram_dqm));
      pin_rule("sdram_dq_io=released", "idle", &sdram_dq_release, 36'(sdram_dq_release));
      pin_rule("sdram_clk_o=!clk_sdr", "idle", sdram_clk == 1'b0, 36'(sdram_clk));
    end
    if (sdr_released) begin
      pin_rule("sdram_cs_n_o=0", "always", sdram_cs_n == 1'b0, 36'(sdram_cs_n));
      pin_rule("sdram_a_o[11]=0", "always", sdram_a[11] == 1'b0, 36'(sdram_a));
      pin_rule("sdram_dqm_o=0|F", "always", sdram_dqm == 4'h0 || sdram_dqm == 4'hF,
               36'(sdram_dqm));
    end
  end

  // the forwarded SDRAM clock is high in the low half of clk_sdr
  always @(negedge u_dut.clk_sdr) begin
    #1ns;
    if (!u_dut.rst_sdr_n && sdr_age >= 3) begin
      pin_rule("sdram_clk_o=!clk_sdr", "sdr", sdram_clk == 1'b1, 36'(sdram_clk));
    end
    if (pins_idle) pin_rule("sdram_clk_o=!clk_sdr", "idle", sdram_clk == 1'b1, 36'(sdram_clk));
  end

  // clk_ft: bridge strobes and bus
  always @(posedge ft_clk) begin
    #1ns;
    if (!u_dut.rst_ft_n) begin
      ft_age++;
      if (ft_age == 3) begin
        ft_resets++;
        ft_start = $realtime;
        ft_taken = 0;
      end
      if (ft_age >= 3) begin
        ft_taken++;
        pin_rule("ft_wr_n_o=1", "ft", dut_wr_n == 1'b1, 36'(dut_wr_n));
        pin_rule("ft_rd_n_o=1", "ft", dut_rd_n == 1'b1, 36'(dut_rd_n));
        pin_rule("ft_oe_n_o=1", "ft", dut_oe_n == 1'b1, 36'(dut_oe_n));
        pin_rule("ft_data_io,ft_be_io=released", "ft", &ft_bus_release, ft_bus_release);
      end
    end else begin
      if (ft_age >= 3) reset_end("ft", ft_resets, ft_start, ft_taken);
      ft_age = 0;
    end
    if (pins_idle) begin
      pin_rule("ft_wr_n_o=1", "idle", dut_wr_n == 1'b1, 36'(dut_wr_n));
      pin_rule("ft_rd_n_o=1", "idle", dut_rd_n == 1'b1, 36'(dut_rd_n));
      pin_rule("ft_oe_n_o=1", "idle", dut_oe_n == 1'b1, 36'(dut_oe_n));
      pin_rule("ft_data_io,ft_be_io=driven", "idle", ft_bus_release == '0, ft_bus_release);
      pin_rule("ft_be_io=1111", "idle", ft_be == 4'hF, 36'(ft_be));
    end
  end

  final begin
    if (pins != 0) begin
      foreach (pin_samples[key]) begin
        $fwrite(pins, "S %s %0d %0d\n", key, pin_samples[key], pin_failures[key]);
      end
      $fwrite(pins, "W %0d %0d %0d\n", pulse_count, pulse_min, pulse_max);
      $fclose(pins);
    end
  end
`endif

  // ----------------------------------------------------------------------------------------------
  // Meters: running counts at every trigger and every meter_ns
  // ----------------------------------------------------------------------------------------------
  int  meters;
  real meter_ns;

  task automatic sample_meters(input string kind);
    if (meters == 0) return;
    $fwrite(meters, "%0.3f %s %0d", $realtime, kind, triggers);
    for (int c = 0; c < int'(CAMERAS); c++) $fwrite(meters, " %0d", written_words[c]);
    for (int c = 0; c < int'(CAMERAS); c++) $fwrite(meters, " %0d", write_slots[c]);
    for (int b = 0; b < 4; b++) $fwrite(meters, " %0d", fetched_words[b]);
    $fwrite(meters, " %0d", replayed_words);
    for (int c = 0; c < int'(CAMERAS); c++) $fwrite(meters, " %0d", pixels[c]);
    $fwrite(meters, " %0d %0d %0d %0d %0d\n", out_pin_words, in_pin_words, write_beats,
            read_beats, refreshes);
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("dir=%s", folder)) folder = ".";
    if (!$value$plusargs("meter_ns=%f", meter_ns)) meter_ns = 0.0;
    meters = $fopen({folder, "/meters.txt"}, "w");
    if (meters == 0) begin
      $display("FAIL cannot open %s/meters.txt", folder);
    end else begin
      $fwrite(meters, "# time kind triggers written0 written1 written2 written3 slots0 slots1 ");
      $fwrite(meters, "slots2 slots3 fetched0 fetched1 fetched2 fetched3 replayed pixels0 ");
      $fwrite(meters, "pixels1 pixels2 pixels3 out_words in_words write_beats read_beats ");
      $fwrite(meters, "refreshes\n");
    end
    if (meter_ns > 0.0) begin
      forever begin
        #(meter_ns * 1.0ns);
        sample_meters("tick");
      end
    end
  end

  always @(posedge cam_trigger) sample_meters("trigger");

  // ----------------------------------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------------------------------
  task automatic write_summary(input string reason);
    int fd;
    fd = $fopen({directory, "/summary.txt"}, "w");
    $fwrite(fd, "end %s %0.3f\n", reason, $realtime);
    $fwrite(fd, "triggers %0d\n", triggers);
    for (int c = 0; c < int'(CAMERAS); c++) begin
      $fwrite(fd, "sensor %0d triggers %0d frames %0d\n", c, sensor_triggers[c],
              sensor_frames[c]);
    end
    $fwrite(fd, "sdram_errors %0d\n", sdram_errors);
    $fwrite(fd, "bridge_errors %0d\n", bridge_errors);
    $fwrite(fd, "sdram_read_beats %0d\n", read_beats);
    $fwrite(fd, "sdram_write_beats %0d\n", write_beats);
    $fwrite(fd, "sdram_refreshes %0d\n", refreshes);
    $fwrite(fd, "sdram_cycles %0d\n", sdram_cycles);
    $fwrite(fd, "host_words %0d\n", host_words);
    $fwrite(fd, "%s\n", g_sensor[0].u_meter.report());
    $fwrite(fd, "%s\n", g_sensor[1].u_meter.report());
    $fwrite(fd, "%s\n", g_sensor[2].u_meter.report());
    $fwrite(fd, "%s\n", g_sensor[3].u_meter.report());
    $fwrite(fd, "%s\n", u_ft_meter.report());
    $fwrite(fd, "pins led %b cam_reset_n %b cam_standby %b ft_siwu_n %b ft_reset_n %b\n", led,
            cam_reset_n, cam_standby, ft_siwu_n, ft_reset_n);
    $fclose(fd);
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 100.0e6;
    fork
      wait (done);
      #(limit_ns * 1.0ns);
    join_any
    sample_meters("end");
    if (meters != 0) $fclose(meters);
    if (done) begin
      write_summary("finished");
    end else begin
      $display("FAIL simulation limit of %0.0f ns reached", limit_ns);
      write_summary("limit");
    end
    $finish;
  end

endmodule
