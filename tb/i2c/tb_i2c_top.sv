// ------------------------------------------------------------------------------------------------
// tb_i2c_top.sv : I2C transfers at the pins of surf_top, driven over the bridge
// ------------------------------------------------------------------------------------------------

// Specification, section Sensor I2C master, Verification. surf_top with the bridge and host
// models and a sensor's I2C target (tb/models/i2c_target.sv) on the pulled-up cam_scl_io and
// cam_sda_io; the cameras, SDRAM and lanes stay idle (tb/i2c/run_top.sh sets LANES_BUILT, 2 by
// default as in the product).
// The host writes the I2C registers with REG_WRITE packets, polls I2C_STATUS with REG_READ, and
// runs a 400 kHz write of two bytes and a 100 kHz read of them back; the target checks the bus
// timing. Every failed check prints one line, and the run closes with 'N passed, N failed'.
`timescale 1ns/1ps
module tb_i2c_top #(
  parameter int unsigned LANES_BUILT = 2
);
  import surf_pkg::*;
  import host_pkg::*;

  localparam logic [6:0] ADDRESS = 7'h10;

  int unsigned passed = 0;
  int unsigned failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Board, bridge and host
  // ----------------------------------------------------------------------------------------------
  logic clk_osc = 1'b0;
  logic rst_ext_n = 1'b0;

  always #20.0 clk_osc = !clk_osc;
  initial #800 rst_ext_n = 1'b1;

  logic        ft_clk;
  wire  [31:0] ft_data;
  wire  [3:0]  ft_be;
  logic        ft_txe_n;
  logic        ft_rxf_n;
  logic        ft_wr_n;
  logic        ft_rd_n;
  logic        ft_oe_n;
  logic        host_valid;
  logic [31:0] host_data;
  logic        host_ready;
  logic        stall;
  logic        out_valid;
  logic [31:0] out_data;
  int unsigned bridge_errors;
  wire         ft_wakeup_n;

  pullup (ft_wakeup_n);

  bridge_model u_bridge (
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
    .out_valid_o  (out_valid),
    .out_data_o   (out_data),
    .errors_o     (bridge_errors)
  );

  host_model u_host (
    .clk_i        (ft_clk),
    .host_valid_o (host_valid),
    .host_data_o  (host_data),
    .host_ready_i (host_ready),
    .stall_o      (stall),
    .out_valid_i  (out_valid),
    .out_data_i   (out_data)
  );

  // ----------------------------------------------------------------------------------------------
  // Device and sensor bus
  // ----------------------------------------------------------------------------------------------
  wire         cam_scl;
  wire         cam_sda;
  wire  [31:0] sdram_dq;
  /* verilator lint_off UNUSEDSIGNAL */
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
  logic        ft_siwu_n;
  logic        ft_reset_n;
  /* verilator lint_on UNUSEDSIGNAL */

  pullup (cam_scl);
  pullup (cam_sda);

  surf_top #(
    .FRAME_LINES (64),
    .LANES_BUILT (LANES_BUILT)
  ) u_dut (
    .clk_osc_i      (clk_osc),
    .rst_ext_n_i    (rst_ext_n),
    .led_o          (led),
    .cam0_d_i       (8'd0),
    .cam0_pclk_i    (1'b0),
    .cam0_fv_i      (1'b0),
    .cam0_lv_i      (1'b0),
    .cam1_d_i       (8'd0),
    .cam1_pclk_i    (1'b0),
    .cam1_fv_i      (1'b0),
    .cam1_lv_i      (1'b0),
    .cam2_d_i       (8'd0),
    .cam2_pclk_i    (1'b0),
    .cam2_fv_i      (1'b0),
    .cam2_lv_i      (1'b0),
    .cam3_d_i       (8'd0),
    .cam3_pclk_i    (1'b0),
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
    .ft_data_io     (ft_data),
    .ft_be_io       (ft_be),
    .ft_clk_i       (ft_clk),
    .ft_txe_n_i     (ft_txe_n),
    .ft_rxf_n_i     (ft_rxf_n),
    .ft_wr_n_o      (ft_wr_n),
    .ft_rd_n_o      (ft_rd_n),
    .ft_oe_n_o      (ft_oe_n),
    .ft_siwu_n_o    (ft_siwu_n),
    .ft_reset_n_o   (ft_reset_n),
    .ft_wakeup_n_io (ft_wakeup_n)
  );

  logic fast_mode = 1'b0;

  i2c_target #(
    .ADDRESS (ADDRESS)
  ) u_target (
    .scl_io (cam_scl),
    .sda_io (cam_sda),
    .fast_i (fast_mode)
  );

  // ----------------------------------------------------------------------------------------------
  // Registers over the bridge
  // ----------------------------------------------------------------------------------------------
  logic [31:0] reply_address [$];
  logic [31:0] reply_data [$];

  // REG_DATA replies kept, other packets (events of the idle cameras) dropped
  always @(posedge ft_clk) begin
    logic [31:0] words [$];
    realtime     at;
    while (u_host.length_q.size() != 0) begin
      u_host.pop(words, at);
      if (words[0][31:24] == PACKET_REG_DATA) begin
        reply_address.push_back(words[0]);
        reply_data.push_back(words[1]);
      end
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    u_host.send({PACKET_REG_WRITE, 8'h00, address});
    u_host.send(data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int unsigned waited = 0;
    data = 32'hDEAD_BEEF;
    u_host.send({PACKET_REG_READ, 8'h00, address});
    while (reply_data.size() == 0 && waited < 20_000) begin
      @(posedge ft_clk);
      waited++;
    end
    if (reply_data.size() == 0) begin
      check(1'b0, $sformatf("no REG_DATA for address %h", address));
      return;
    end
    check(reply_address.pop_front() == {PACKET_REG_DATA, 8'h00, address},
          $sformatf("REG_DATA header for address %h", address));
    data = reply_data.pop_front();
  endtask

  task automatic wait_idle(output logic [31:0] value);
    int unsigned polls = 0;
    do begin
      repeat (200) @(posedge ft_clk);
      reg_read(REG_I2C_STATUS, value);
      polls++;
    end while (value[0] && polls < 2_000);
    check(!value[0], "I2C_STATUS still BUSY after 2,000 polls");
  endtask

  // ----------------------------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    int unsigned starts;

    wait (u_dut.rst_core_n === 1'b1);
    repeat (200) @(posedge ft_clk);
    check(cam_scl === 1'b1 && cam_sda === 1'b1, "I2C lines not high after reset");
    reg_read(REG_I2C_STATUS, value);
    check(value == 32'h0000_3000, $sformatf("I2C_STATUS %h after reset, 00003000 expected",
                                            value));
    reg_read(REG_I2C_CONTROL, value);
    check(value == 32'h0000_7000, $sformatf("I2C_CONTROL %h after reset, 00007000 expected",
                                            value));

    // 400 kHz write of 0x5A, 0xC3 to register 0x3012 of the target at 0x10
    fast_mode            = 1'b1;
    u_target.register_16 = 1'b1;
    starts               = u_target.starts;
    reg_write(REG_I2C_REGISTER, 32'h0000_3012);
    reg_write(REG_I2C_WRITE_DATA, 32'h0000_C35A);
    reg_write(REG_I2C_CONTROL, 32'h8000_7B10);
    wait_idle(value);
    check(value == 32'h0000_3002, $sformatf("I2C_STATUS %h after the write, 00003002 expected",
                                            value));
    check(u_target.starts == starts + 1 && u_target.stops == 1 && u_target.bytes_written == 2,
          $sformatf("target saw %0d STARTs, %0d STOPs, %0d bytes written",
                    u_target.starts - starts, u_target.stops, u_target.bytes_written));
    check(u_target.memory.exists(32'h3012) && u_target.memory[32'h3012] == 8'h5A
          && u_target.memory.exists(32'h3013) && u_target.memory[32'h3013] == 8'hC3,
          "bytes at the target's registers 0x3012 and 0x3013");

    // 100 kHz read of both bytes back
    fast_mode = 1'b0;
    reg_write(REG_I2C_CONTROL, 32'h8000_7390);
    wait_idle(value);
    check(value == 32'h0000_3002, $sformatf("I2C_STATUS %h after the read, 00003002 expected",
                                            value));
    reg_read(REG_I2C_READ_DATA, value);
    check(value == 32'h0000_C35A, $sformatf("I2C_READ_DATA %h, 0000C35A expected", value));
    check(u_target.repeated_starts == 1 && u_target.bytes_read == 2,
          "target saw no repeated START or sent other than two bytes");

    check(u_target.violations == 0, $sformatf("%0d bus timing violations",
                                              u_target.violations));
    check(bridge_errors == 0 && u_host.errors == 0, "bridge or host protocol errors");
    $display("%0d passed, %0d failed", passed, failed + u_target.violations);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL simulation limit of 20 ms reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
