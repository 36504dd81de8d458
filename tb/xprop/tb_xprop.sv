// ------------------------------------------------------------------------------------------------
// tb_xprop.sv : four-state run of surf_top after each domain's reset (Icarus Verilog)
// ------------------------------------------------------------------------------------------------

// Specification, section Clocks, resets and crossings, Resets. The top as yosys writes it from
// rtl/ (tb/xprop/run_xprop.py), with the device primitive models of tb/prims. Clocks and the
// board reset as in the top-level testbench: 25 MHz oscillator, 100 MHz bridge clock, four
// 24 MHz pixel clocks at -180, +120, +200 and -60 ppm; rst_ext_n low for 20 oscillator periods
// from 1 ns.
// Pins idle: cameras with FV, LV and data low, bridge with TXE_N and RXF_N high (nothing to
// read, no room to write). The SDRAM DQ and bridge data and byte-enable buses are not driven
// from outside and have no pull, so a released pad reads Z; the sensor I2C lines and WAKEUP_N
// have pull-ups as on the board. Checked after each domain's reset release plus SETTLE cycles of
// its clock, and on every later clock edge to the end: every output pin, the output enable of
// every bidirectional pad, and every valid, ready and state flip-flop of the units
// (tb/xprop/probes.svh, generated). A run of 110 us or more (+run_ns, 120 us by default) must
// also end with the SDRAM initialized. One line per failed check, then 'N passed, N failed'.
`timescale 1ns/1ps
module tb_xprop;

  localparam real T_OSC  = 40.0;
  localparam real T_FT   = 10.0;
  localparam real T_PCLK = 1000.0 / 24.0;
  localparam real PPM0   = -180.0;
  localparam real PPM1   = 120.0;
  localparam real PPM2   = 200.0;
  localparam real PPM3   = -60.0;

  // ----------------------------------------------------------------------------------------------
  // Check accounting
  // ----------------------------------------------------------------------------------------------
  int unsigned passed = 0;
  int unsigned failed = 0;
  logic        run_end = 1'b0;

  task automatic pass();
    passed++;
  endtask

  task automatic fail(input string what);
    failed++;
    $display("FAIL %s", what);
  endtask

  // ----------------------------------------------------------------------------------------------
  // Clocks, reset and idle pins
  // ----------------------------------------------------------------------------------------------
  logic       clk_osc = 1'b0;
  logic       ft_clk = 1'b0;
  logic [3:0] pclk = 4'b0000;
  logic       rst_ext_n = 1'b1;

  always #(T_OSC / 2.0) clk_osc = !clk_osc;
  always #(T_FT / 2.0) ft_clk = !ft_clk;
  for (genvar c = 0; c < 4; c++) begin : g_pclk
    localparam real PPM = c == 0 ? PPM0 : c == 1 ? PPM1 : c == 2 ? PPM2 : PPM3;
    initial begin
      #(1.7 * c + 0.3);
      forever #(T_PCLK / 2.0 / (1.0 + PPM * 1.0e-6)) pclk[c] = !pclk[c];
    end
  end

  // The board reset falls at 1 ns, so that every asynchronous reset sees an assertion as at
  // power-on (a level set at time zero gives no edge), and rises 20 oscillator periods later
  initial begin
    #1;
    rst_ext_n = 1'b0;
    #(20 * T_OSC);
    rst_ext_n = 1'b1;
  end

  wire  [31:0] sdram_dq;                 // floating: no SDRAM model, no pull
  wire  [31:0] ft_data;                  // floating: the bridge does not drive
  wire  [3:0]  ft_be;
  wire         ft_wakeup_n;
  wire         cam_scl;
  wire         cam_sda;

  pullup (ft_wakeup_n);
  pullup (cam_scl);
  pullup (cam_sda);

  logic [3:0]  led;
  logic        cam_trigger;
  logic        cam_reset_n;
  logic        cam_standby;
  logic [3:0]  sdram_dqm;
  logic [11:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic        sdram_cke;
  logic        sdram_clk;
  logic        ft_wr_n;
  logic        ft_rd_n;
  logic        ft_oe_n;
  logic        ft_siwu_n;
  logic        ft_reset_n;

  // ----------------------------------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------------------------------
  surf_top u_dut (
    .clk_osc_i      (clk_osc),
    .rst_ext_n_i    (rst_ext_n),
    .led_o          (led),
    .cam0_d_i       (8'h00),
    .cam0_pclk_i    (pclk[0]),
    .cam0_fv_i      (1'b0),
    .cam0_lv_i      (1'b0),
    .cam1_d_i       (8'h00),
    .cam1_pclk_i    (pclk[1]),
    .cam1_fv_i      (1'b0),
    .cam1_lv_i      (1'b0),
    .cam2_d_i       (8'h00),
    .cam2_pclk_i    (pclk[2]),
    .cam2_fv_i      (1'b0),
    .cam2_lv_i      (1'b0),
    .cam3_d_i       (8'h00),
    .cam3_pclk_i    (pclk[3]),
    .cam3_fv_i      (1'b0),
    .cam3_lv_i      (1'b0),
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
    .ft_txe_n_i     (1'b1),
    .ft_rxf_n_i     (1'b1),
    .ft_wr_n_o      (ft_wr_n),
    .ft_rd_n_o      (ft_rd_n),
    .ft_oe_n_o      (ft_oe_n),
    .ft_siwu_n_o    (ft_siwu_n),
    .ft_reset_n_o   (ft_reset_n),
    .ft_wakeup_n_io (ft_wakeup_n)
  );

  // ----------------------------------------------------------------------------------------------
  // Output pins, each on the clock and reset of the domain that drives it
  // ----------------------------------------------------------------------------------------------
  xprop_probe #(.WIDTH(4), .NAME("pin led_o")) u_pin_led (
    .clk_i(u_dut.clk_core), .rst_n_i(u_dut.rst_core_n), .value_i(led), .end_i(run_end));
  xprop_probe #(.NAME("pin cam_trigger_o")) u_pin_trigger (
    .clk_i(u_dut.clk_core), .rst_n_i(u_dut.rst_core_n), .value_i(cam_trigger), .end_i(run_end));
  xprop_probe #(.NAME("pin cam_reset_n_o")) u_pin_cam_reset (
    .clk_i(u_dut.clk_core), .rst_n_i(u_dut.rst_core_n), .value_i(cam_reset_n), .end_i(run_end));
  xprop_probe #(.NAME("pin cam_standby_o")) u_pin_standby (
    .clk_i(u_dut.clk_core), .rst_n_i(u_dut.rst_core_n), .value_i(cam_standby), .end_i(run_end));
  xprop_probe #(.WIDTH(2), .NAME("pins cam_scl_io, cam_sda_io (pulled up)")) u_pin_i2c (
    .clk_i(u_dut.clk_core), .rst_n_i(u_dut.rst_core_n), .value_i({cam_scl, cam_sda}),
    .end_i(run_end));

  xprop_probe #(.WIDTH(4), .NAME("pin sdram_dqm_o")) u_pin_dqm (
    .clk_i(u_dut.clk_sdr), .rst_n_i(u_dut.rst_sdr_n), .value_i(sdram_dqm), .end_i(run_end));
  xprop_probe #(.WIDTH(12), .NAME("pin sdram_a_o")) u_pin_a (
    .clk_i(u_dut.clk_sdr), .rst_n_i(u_dut.rst_sdr_n), .value_i(sdram_a), .end_i(run_end));
  xprop_probe #(.WIDTH(2), .NAME("pin sdram_ba_o")) u_pin_ba (
    .clk_i(u_dut.clk_sdr), .rst_n_i(u_dut.rst_sdr_n), .value_i(sdram_ba), .end_i(run_end));
  xprop_probe #(.WIDTH(4), .NAME("pins sdram_cs_n_o, ras_n, cas_n, we_n")) u_pin_command (
    .clk_i(u_dut.clk_sdr), .rst_n_i(u_dut.rst_sdr_n),
    .value_i({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}), .end_i(run_end));
  xprop_probe #(.NAME("pin sdram_cke_o")) u_pin_cke (
    .clk_i(u_dut.clk_sdr), .rst_n_i(u_dut.rst_sdr_n), .value_i(sdram_cke), .end_i(run_end));
  xprop_probe #(.NAME("pin sdram_clk_o")) u_pin_sdram_clk (
    .clk_i(u_dut.clk_sdr), .rst_n_i(u_dut.rst_sdr_n), .value_i(sdram_clk), .end_i(run_end));

  xprop_probe #(.WIDTH(3), .NAME("pins ft_wr_n_o, ft_rd_n_o, ft_oe_n_o")) u_pin_strobes (
    .clk_i(ft_clk), .rst_n_i(u_dut.rst_ft_n), .value_i({ft_wr_n, ft_rd_n, ft_oe_n}),
    .end_i(run_end));
  xprop_probe #(.WIDTH(3), .NAME("pins ft_siwu_n_o, ft_reset_n_o, ft_wakeup_n_io (pulled up)"))
    u_pin_ft_static (
    .clk_i(ft_clk), .rst_n_i(u_dut.rst_ft_n), .value_i({ft_siwu_n, ft_reset_n, ft_wakeup_n}),
    .end_i(run_end));

  // ----------------------------------------------------------------------------------------------
  // Valid, ready and state flip-flops and pad output enables (generated)
  // ----------------------------------------------------------------------------------------------
  `include "probes.svh"

  // ----------------------------------------------------------------------------------------------
  // Reset releases and end of run
  // ----------------------------------------------------------------------------------------------
  always @(posedge u_dut.rst_core_n) $display("reset release: core at %0.1f ns", $realtime);
  always @(posedge u_dut.rst_sdr_n) $display("reset release: sdr at %0.1f ns", $realtime);
  always @(posedge u_dut.rst_ft_n) $display("reset release: ft at %0.1f ns", $realtime);
  for (genvar c = 0; c < 4; c++) begin : g_pix_release
    always @(posedge u_dut.rst_pix_n[c]) begin
      $display("reset release: pix%0d at %0.1f ns", c, $realtime);
    end
  end
  for (genvar l = 0; l < 2; l++) begin : g_lane_release
    always @(posedge u_dut.rst_lane_n[l]) begin
      $display("reset release: lane%0d at %0.1f ns", l, $realtime);
    end
  end

  always @(posedge u_dut.sdram_ready) $display("SDRAM ready at %0.1f ns", $realtime);

  // A run of 110 us or more must see the SDRAM initialization finish, so that the states after
  // it are checked too
  initial begin
    real run_ns;
    if (!$value$plusargs("run_ns=%f", run_ns)) run_ns = 120000.0;
    #(run_ns);
    if (run_ns >= 110000.0) begin
      if (u_dut.sdram_ready === 1'b1) pass();
      else fail($sformatf("SDRAM not ready (%b) at the end of the run", u_dut.sdram_ready));
    end
    run_end = 1'b1;
    #1;
    $display("run of %0.0f ns", run_ns);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
