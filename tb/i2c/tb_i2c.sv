// ------------------------------------------------------------------------------------------------
// tb_i2c.sv : directed tests of the sensor I2C master behind its registers
// ------------------------------------------------------------------------------------------------

// Specification, section Sensor I2C master. The register file, the master and the pin cells as
// surf_top connects them, with a target model (tb/models/i2c_target.sv) on pulled-up lines; the
// target checks every bus interval against the I2C minimums. A second spike filter takes pulses
// of every width. The I2C master has no bit-exact model: each test writes out what the target
// must see and what the registers must read. Every failed check prints one line, and the run
// closes with 'N passed, N failed'.
`timescale 1ns/1ps
module tb_i2c;
  import surf_pkg::*;
  import host_pkg::*;

  localparam real         T_CORE  = 1000.0 / 110.0;
  localparam logic [6:0]  ADDRESS = 7'h36;
  localparam logic [31:0] IDLE    = 32'h0000_3000;      // both lines high, nothing else
  localparam logic [31:0] DONE    = 32'h0000_3002;

  // ----------------------------------------------------------------------------------------------
  // Clock, reset and checks
  // ----------------------------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #(T_CORE / 2.0) clk_core = !clk_core;

  int unsigned passed = 0;
  int unsigned failed = 0;
  string       test_name = "";
  longint unsigned cycle = 0;

  always @(posedge clk_core) cycle++;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", test_name, what);
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Register file, master and pins
  // ----------------------------------------------------------------------------------------------
  logic          write_valid = 1'b0;
  logic [15:0]   write_address = '0;
  logic [31:0]   write_data = '0;
  logic [15:0]   read_address = '0;
  logic [31:0]   read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  host_control_t control;
  logic [7:0]    soft_reset;
  /* verilator lint_on UNUSEDSIGNAL */
  i2c_command_t  command;
  i2c_status_t   status;
  logic [1:0]    lines;
  logic          scl_drive;
  logic          sda_drive;
  wire           scl;
  wire           sda;
  logic          fast_mode = 1'b0;

  pullup (scl);
  pullup (sda);

  reg_file u_registers (
    .clk_core_i      (clk_core),
    .rst_core_n_i    (rst_core_n),
    .write_valid_i   (write_valid),
    .write_address_i (write_address),
    .write_data_i    (write_data),
    .read_address_i  (read_address),
    .read_data_o     (read_data),
    .control_o       (control),
    .soft_reset_o    (soft_reset),
    .status_i        ('0),
    .lost_line_i     ('0),
    .frame_dropped_i ('0),
    .keypoint_in_i   (1'b0),
    .record_out_i    (1'b0),
    .latency_valid_i (1'b0),
    .latency_i       ('0),
    .i2c_command_o   (command),
    .i2c_status_i    (status)
  );

  i2c_master u_dut (
    .clk_core_i   (clk_core),
    .rst_core_n_i (rst_core_n),
    .command_i    (command),
    .status_o     (status),
    .scl_i        (lines[1]),
    .sda_i        (lines[0]),
    .scl_drive_o  (scl_drive),
    .sda_drive_o  (sda_drive)
  );

  io_bidir_reg #(
    .WIDTH (2)
  ) u_pins (
    .clk_i   (clk_core),
    .data_i  (2'b00),
    .drive_i ({scl_drive, sda_drive}),
    .data_o  (lines),
    .pad_io  ({scl, sda})
  );

  i2c_target #(
    .ADDRESS (ADDRESS)
  ) u_target (
    .scl_io (scl),
    .sda_io (sda),
    .fast_i (fast_mode)
  );

  // both pin enables released (the pad cells' enable registers)
  logic released;
  assign released = u_pins.g_bit[0].release_q && u_pins.g_bit[1].release_q;

  // the pin output registers never hold a 1
  always @(posedge clk_core) begin
    if (rst_core_n && (u_pins.g_bit[0].out_q !== 1'b0 || u_pins.g_bit[1].out_q !== 1'b0)) begin
      check(1'b0, "an I2C pin output register holds a 1");
    end
  end

  int unsigned scl_falls = 0;
  always @(negedge scl) scl_falls++;

  // ----------------------------------------------------------------------------------------------
  // Spike filter alone
  // ----------------------------------------------------------------------------------------------
  logic filter_in = 1'b1;
  logic filter_out;

  i2c_glitch_filter #(
    .WIDTH       (1),
    .SAMPLES     (7),
    .RESET_VALUE (1'b1)
  ) u_filter (
    .clk_core_i   (clk_core),
    .rst_core_n_i (rst_core_n),
    .line_i       (filter_in),
    .line_o       (filter_out)
  );

  // ----------------------------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------------------------
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_core);
    write_valid   = 1'b1;
    write_address = address;
    write_data    = data;
    @(negedge clk_core);
    write_valid   = 1'b0;
  endtask

  // read data follows the address by two cycles
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_core);
    read_address = address;
    repeat (2) @(negedge clk_core);
    data = read_data;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data == value, $sformatf("%s: %h read at %h, %h expected", what, data, address, value));
  endtask

  // time-out field of the transfers the tests start: 2^(13 + n) cycles
  logic [2:0] timeout_code = 3'd7;

  function automatic logic [31:0] control_word(input bit read, input bit fast,
                                               input logic [6:0] target, input bit register_16,
                                               input int unsigned length);
    logic [31:0] word;
    word = '0;
    word[I2C_CONTROL_TARGET +: 7]  = target;
    word[I2C_CONTROL_READ]         = read;
    word[I2C_CONTROL_REGISTER_16]  = register_16;
    word[I2C_CONTROL_LENGTH +: 2]  = 2'(length - 1);
    word[I2C_CONTROL_FAST]         = fast;
    word[I2C_CONTROL_TIMEOUT +: 3] = timeout_code;
    word[I2C_CONTROL_START]        = 1'b1;
    return word;
  endfunction

  // I2C_STATUS 30 cycles after BUSY clears, when the line levels have passed the filter, and
  // the clk_core cycles until BUSY cleared
  task automatic wait_idle(output logic [31:0] value, output longint unsigned cycles,
                           input longint unsigned limit);
    longint unsigned first;
    first = cycle;
    do reg_read(REG_I2C_STATUS, value);
    while (value[0] && cycle - first < limit);
    cycles = cycle - first;
    check(!value[0], $sformatf("BUSY still set after %0d cycles", cycles));
    repeat (30) @(negedge clk_core);
    reg_read(REG_I2C_STATUS, value);
  endtask

  task automatic start_transfer(input bit read, input bit fast, input logic [6:0] target,
                                input bit register_16, input logic [15:0] register_address,
                                input int unsigned length, input logic [31:0] data);
    fast_mode               = fast;
    u_target.register_16    = register_16;
    reg_write(REG_I2C_REGISTER, {16'd0, register_address});
    reg_write(REG_I2C_WRITE_DATA, data);
    reg_write(REG_I2C_CONTROL, control_word(read, fast, target, register_16, length));
  endtask

  task automatic transfer(input bit read, input bit fast, input logic [6:0] target,
                          input bit register_16, input logic [15:0] register_address,
                          input int unsigned length, input logic [31:0] data,
                          output logic [31:0] value, output longint unsigned cycles);
    start_transfer(read, fast, target, register_16, register_address, length, data);
    wait_idle(value, cycles, 2_000_000);
  endtask

  // register address as the target holds it
  function automatic int unsigned target_address(input bit register_16,
                                                 input logic [15:0] register_address,
                                                 input int unsigned offset);
    return ((register_16 ? int'(register_address) : int'(register_address[7:0])) + offset)
           & 32'hFFFF;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------------------------------
  task automatic reset_values();
    test_name = "reset_values";
    expect_register(REG_I2C_CONTROL, 32'h0000_7000, "I2C_CONTROL");
    expect_register(REG_I2C_REGISTER, 32'd0, "I2C_REGISTER");
    expect_register(REG_I2C_WRITE_DATA, 32'd0, "I2C_WRITE_DATA");
    expect_register(REG_I2C_READ_DATA, 32'd0, "I2C_READ_DATA");
    expect_register(REG_I2C_STATUS, IDLE, "I2C_STATUS");
    expect_register(16'h0094, 32'd0, "unused address 0x094");
    expect_register(16'h0098, 32'd0, "unused address 0x098");
    check(released && scl === 1'b1 && sda === 1'b1, "lines not released after reset");

    // RESET with START: the fields are stored and no transfer starts; read back without both
    reg_write(REG_I2C_CONTROL, 32'hFFFF_FFFF);
    repeat (20) @(negedge clk_core);
    expect_register(REG_I2C_CONTROL, 32'h0000_7FFF, "I2C_CONTROL after RESET with START");
    expect_register(REG_I2C_STATUS, IDLE, "I2C_STATUS after RESET with START");
    check(u_target.starts == 0, "a START on the bus after RESET with START");
    reg_write(REG_I2C_CONTROL, 32'h0000_7000);

    // write-only and read-only registers
    reg_write(REG_I2C_REGISTER, 32'hFFFF_FFFF);
    reg_write(REG_I2C_WRITE_DATA, 32'hFFFF_FFFF);
    expect_register(REG_I2C_REGISTER, 32'd0, "I2C_REGISTER after a write");
    expect_register(REG_I2C_WRITE_DATA, 32'd0, "I2C_WRITE_DATA after a write");
    reg_write(REG_I2C_READ_DATA, 32'h1234_5678);
    expect_register(REG_I2C_READ_DATA, 32'd0, "I2C_READ_DATA after a write");
  endtask

  // writes and reads of 1 to 4 bytes with 1- and 2-byte register addresses at both rates
  task automatic transfers();
    logic [31:0]     value;
    logic [31:0]     data;
    logic [31:0]     expected;
    logic [15:0]     register_address;
    longint unsigned cycles;
    int unsigned     written;
    int unsigned     read_count;
    int unsigned     stops;
    int unsigned     restarts;
    int unsigned     nacks;
    for (int fast = 0; fast < 2; fast++) begin
      for (int wide = 0; wide < 2; wide++) begin
        for (int length = 1; length <= 4; length++) begin
          test_name        = $sformatf("write %s %0d-byte register, %0d bytes",
                                       fast ? "400 kHz" : "100 kHz", wide + 1, length);
          register_address = 16'(16'h1F3 * (4 * fast + 2 * wide + length) + 16'h00F0);
          data             = 32'hC35A_9600 ^ {4{8'(17 * length + 3 * wide + fast)}};
          written          = u_target.bytes_written;
          stops            = u_target.stops;
          transfer(1'b0, fast[0], ADDRESS, wide[0], register_address, length, data, value,
                   cycles);
          check(value == DONE, $sformatf("I2C_STATUS %h at the end, %h expected", value, DONE));
          check(u_target.bytes_written == written + length && u_target.stops == stops + 1,
                $sformatf("target took %0d bytes and %0d STOPs", u_target.bytes_written - written,
                          u_target.stops - stops));
          for (int k = 0; k < length; k++) begin
            int unsigned where;
            where = target_address(wide[0], register_address, k);
            check(u_target.memory.exists(where) && u_target.memory[where] == data[8 * k +: 8],
                  $sformatf("byte %0d at %h: %h, %h written", k, where,
                            u_target.read_memory(where), data[8 * k +: 8]));
          end
        end
      end
    end
    for (int fast = 0; fast < 2; fast++) begin
      for (int wide = 0; wide < 2; wide++) begin
        for (int length = 1; length <= 4; length++) begin
          test_name        = $sformatf("read %s %0d-byte register, %0d bytes",
                                       fast ? "400 kHz" : "100 kHz", wide + 1, length);
          register_address = 16'(16'h2A7 * (4 * fast + 2 * wide + length) + 16'h0100);
          expected         = '0;
          for (int k = 0; k < length; k++) begin
            expected[8 * k +: 8] = u_target.read_memory(target_address(wide[0],
                                                                      register_address, k));
          end
          read_count = u_target.bytes_read;
          restarts   = u_target.repeated_starts;
          nacks      = u_target.master_nacks;
          transfer(1'b1, fast[0], ADDRESS, wide[0], register_address, length, 32'hFFFF_FFFF,
                   value, cycles);
          check(value == DONE, $sformatf("I2C_STATUS %h at the end, %h expected", value, DONE));
          expect_register(REG_I2C_READ_DATA, expected, "I2C_READ_DATA");
          check(u_target.bytes_read == read_count + length
                && u_target.repeated_starts == restarts + 1
                && u_target.master_nacks == nacks + 1,
                $sformatf("target sent %0d bytes, saw %0d repeated STARTs and %0d NACKs",
                          u_target.bytes_read - read_count, u_target.repeated_starts - restarts,
                          u_target.master_nacks - nacks));
        end
      end
    end

    // every interval measured at both rates, the SCL period near its limit
    test_name = "bus timing";
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < int'(u_target.KINDS); k++) begin
        check(u_target.measured[m][k] != 0, $sformatf("%s never measured at %s",
              u_target.kind_name[k], m ? "400 kHz" : "100 kHz"));
        $display("%s at %s: %0d measured, smallest %0.1f ns, minimum %0.1f ns",
                 u_target.kind_name[k], m ? "400 kHz" : "100 kHz", u_target.measured[m][k],
                 u_target.smallest[m][k], u_target.limit[m][k]);
      end
    end
    check(u_target.smallest[0][8] < 10_100.0 && u_target.smallest[1][8] < 2_550.0,
          $sformatf("SCL period %0.1f and %0.1f ns, more than 1 %% under 100 and 400 kHz",
                    u_target.smallest[0][8], u_target.smallest[1][8]));
  endtask

  // NACK of the address byte, of a register byte, of a data byte and of the read address
  task automatic nacks();
    logic [31:0]     value;
    longint unsigned cycles;
    int unsigned     written;
    int unsigned     stops;

    test_name = "NACK on the address";
    stops     = u_target.stops;
    transfer(1'b0, 1'b0, ADDRESS + 7'd1, 1'b1, 16'h4000, 4, 32'h1111_1111, value, cycles);
    check(value == (DONE | 32'h4), $sformatf("I2C_STATUS %h, NACK of byte 0 expected", value));
    check(u_target.stops == stops + 1, "no STOP after the NACK");
    check(!u_target.memory.exists(32'h4000), "data written after a NACK of the address");

    test_name = "NACK on the address of a read";
    transfer(1'b1, 1'b1, ADDRESS + 7'd1, 1'b0, 16'h0040, 2, 32'd0, value, cycles);
    check(value == (DONE | 32'h4), $sformatf("I2C_STATUS %h, NACK of byte 0 expected", value));
    expect_register(REG_I2C_READ_DATA, 32'd0, "I2C_READ_DATA after a NACK");

    test_name = "NACK on a register byte";
    u_target.nack_at = 1;
    transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h4100, 2, 32'h2222_2222, value, cycles);
    check(value == (DONE | 32'h14), $sformatf("I2C_STATUS %h, NACK of byte 1 expected", value));

    test_name = "NACK on a data byte";
    u_target.nack_at = 4;
    written          = u_target.bytes_written;
    stops            = u_target.stops;
    transfer(1'b0, 1'b0, ADDRESS, 1'b1, 16'h4200, 4, 32'h4433_2211, value, cycles);
    check(value == (DONE | 32'h44), $sformatf("I2C_STATUS %h, NACK of byte 4 expected", value));
    check(u_target.bytes_written == written + 1 && u_target.memory[32'h4200] == 8'h11
          && !u_target.memory.exists(32'h4201) && u_target.stops == stops + 1,
          "the target did not hold exactly the byte before the NACK, or no STOP followed");

    test_name = "NACK on the address after the repeated START";
    u_target.nack_at = 3;
    transfer(1'b1, 1'b1, ADDRESS, 1'b1, 16'h4300, 4, 32'd0, value, cycles);
    check(value == (DONE | 32'h34), $sformatf("I2C_STATUS %h, NACK of byte 3 expected", value));
    u_target.nack_at = -1;
  endtask

  // the target stretches SCL after every byte, with two 45 ns releases inside each stretch
  task automatic stretching();
    logic [31:0]     value;
    longint unsigned cycles;
    longint unsigned plain;
    int unsigned     stretches;
    for (int fast = 0; fast < 2; fast++) begin
      test_name = $sformatf("stretched clock at %s", fast ? "400 kHz" : "100 kHz");
      transfer(1'b0, fast[0], ADDRESS, 1'b1, 16'h5000, 4, 32'hA1B2_C3D4, value, plain);
      u_target.stretch_ns           = 25_000.0;
      u_target.glitches_per_stretch = 2;
      stretches                     = u_target.stretches;
      transfer(1'b0, fast[0], ADDRESS, 1'b1, 16'h5100, 4, 32'h5E6F_7081, value, cycles);
      check(value == DONE, $sformatf("write: I2C_STATUS %h", value));
      check(u_target.memory[32'h5100] == 8'h81 && u_target.memory[32'h5103] == 8'h5E,
            "write: wrong bytes at the target");
      check(u_target.stretches == stretches + 7,
            $sformatf("write: %0d stretches, 7 expected", u_target.stretches - stretches));
      // each stretch outlasts tLOW by about 20 us (100 kHz) or 23.4 us (400 kHz)
      check(cycles > plain + 7 * (fast ? 2_500 : 2_150) && cycles < plain + 7 * 2_900,
            $sformatf("write took %0d cycles, %0d without stretching", cycles, plain));
      stretches = u_target.stretches;
      transfer(1'b1, fast[0], ADDRESS, 1'b1, 16'h5100, 4, 32'd0, value, cycles);
      check(value == DONE, $sformatf("read: I2C_STATUS %h", value));
      expect_register(REG_I2C_READ_DATA, 32'h5E6F_7081, "read after stretching");
      // three register-phase bytes, the read address, three read bytes the master acknowledges
      check(u_target.stretches == stretches + 7,
            $sformatf("read: %0d stretches, 7 expected", u_target.stretches - stretches));
      u_target.stretch_ns           = 0.0;
      u_target.glitches_per_stretch = 0;
    end
    check(u_target.glitches >= 52, $sformatf("%0d glitches inside stretches", u_target.glitches));
  endtask

  // SCL held low by the target inside a transfer, and before the START
  task automatic timeouts();
    logic [31:0]     value;
    longint unsigned cycles;
    int unsigned     starts;

    // the bus is left mid-byte, so the target's timing checks are off until the next transfer
    test_name = "time-out inside a transfer";
    timeout_code = 3'd1;
    u_target.hold_scl_at = 1;
    start_transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h6000, 4, 32'h0102_0304);
    wait (u_target.hold_scl);
    u_target.checks_on = 1'b0;
    repeat (300) @(negedge clk_core);
    reg_read(REG_I2C_STATUS, value);
    check(value[0] && !value[12], $sformatf("I2C_STATUS %h while SCL is held: BUSY and SCL low",
                                            value));
    wait_idle(value, cycles, 100_000);
    check(value == (DONE & ~32'h1000 | 32'h100),
          $sformatf("I2C_STATUS %h, TIMEOUT with SCL low expected", value));
    check(released, "lines not released after the time-out");
    u_target.hold_scl_at = -1;
    u_target.hold_scl    = 1'b0;
    repeat (50) @(negedge clk_core);
    u_target.restart_checks();
    transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h6100, 1, 32'h0000_00EE, value, cycles);
    check(value == DONE && u_target.memory[32'h6100] == 8'hEE,
          $sformatf("transfer after the time-out: I2C_STATUS %h", value));

    test_name = "time-out before the START";
    starts    = u_target.starts;
    u_target.hold_clock();
    transfer(1'b0, 1'b0, ADDRESS, 1'b0, 16'h0061, 1, 32'h0000_0077, value, cycles);
    check(value == (DONE & ~32'h1000 | 32'h100),
          $sformatf("I2C_STATUS %h, TIMEOUT expected", value));
    check(cycles >= 16_384 && cycles < 16_500,
          $sformatf("time-out after %0d cycles, 16,384 set", cycles));
    check(u_target.starts == starts, "a START while SCL was held low");
    u_target.hold_scl = 1'b0;
    timeout_code      = 3'd7;
    u_target.restart_checks();
  endtask

  // RESET of I2C_CONTROL while the target drives SDA low in a read, and while the master holds
  // SDA low after a START; the next transfer clocks the target free
  task automatic reset_in_transfer();
    logic [31:0]     value;
    longint unsigned cycles;
    longint unsigned taken;
    int unsigned     starts;

    test_name = "reset while the target drives SDA";
    for (int k = 0; k < 4; k++) u_target.memory[32'h7000 + k] = 8'h00;
    start_transfer(1'b1, 1'b0, ADDRESS, 1'b1, 16'h7000, 4, 32'd0);
    wait (u_target.state == u_target.TARGET_READ && u_target.bit_count == 3);
    @(negedge scl);
    repeat (30) @(negedge clk_core);
    check(u_target.sda_drive && scl_drive, "no moment with SCL low and the target on SDA");
    u_target.checks_on = 1'b0;
    @(negedge clk_core);
    write_valid   = 1'b1;
    write_address = REG_I2C_CONTROL;
    write_data    = 32'h4000_0000;
    taken         = cycle;
    @(negedge clk_core);
    write_valid   = 1'b0;
    while (!released && cycle - taken < 10) @(negedge clk_core);
    check(released && cycle - taken <= 4,
          $sformatf("lines released %0d cycles after the write, 4 allowed", cycle - taken));
    repeat (30) @(negedge clk_core);
    reg_read(REG_I2C_STATUS, value);
    check(value == 32'h0000_1402, $sformatf("I2C_STATUS %h, ABORTED with SDA low expected",
                                            value));
    u_target.restart_checks();
    starts             = u_target.starts;
    transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h7100, 2, 32'h0000_BEEF, value, cycles);
    check(value == (DONE | 32'h800), $sformatf("I2C_STATUS %h, CLEARED expected", value));
    check(u_target.memory[32'h7100] == 8'hEF && u_target.memory[32'h7101] == 8'hBE,
          "bytes after the bus clear");
    check(u_target.starts == starts + 1 && sda === 1'b1 && scl === 1'b1,
          "SDA stuck or a second START after the bus clear");

    test_name = "reset while the master holds SDA";
    start_transfer(1'b0, 1'b0, ADDRESS, 1'b1, 16'h7200, 1, 32'd1);
    wait (sda === 1'b0 && scl === 1'b1);
    repeat (100) @(negedge clk_core);
    u_target.checks_on = 1'b0;
    write_valid   = 1'b1;
    write_address = REG_I2C_CONTROL;
    write_data    = 32'h4000_0000;
    taken         = cycle;
    @(negedge clk_core);
    write_valid   = 1'b0;
    while (!released && cycle - taken < 10) @(negedge clk_core);
    check(released && cycle - taken <= 4,
          $sformatf("lines released %0d cycles after the write, 4 allowed", cycle - taken));
    repeat (20) @(negedge clk_core);
    check(sda === 1'b1 && scl === 1'b1, "a line low after the reset");
    reg_read(REG_I2C_STATUS, value);
    check(value == 32'h0000_3402, $sformatf("I2C_STATUS %h, ABORTED expected", value));
    u_target.restart_checks();

    test_name = "reset while idle";
    reg_write(REG_I2C_CONTROL, 32'h4000_0000);
    expect_register(REG_I2C_STATUS, 32'h0000_3402, "I2C_STATUS kept by a RESET while idle");
  endtask

  // writes to the I2C registers while a transfer runs are ignored and counted
  task automatic writes_in_transfer();
    logic [31:0]     value;
    longint unsigned cycles;
    int unsigned     starts;

    test_name = "register writes during a transfer";
    starts    = u_target.starts;
    start_transfer(1'b0, 1'b0, ADDRESS, 1'b1, 16'h0123, 4, 32'h7766_5544);
    repeat (5_000) @(negedge clk_core);
    reg_write(REG_I2C_WRITE_DATA, 32'hDEAD_BEEF);
    reg_write(REG_I2C_REGISTER, 32'h0000_0456);
    reg_write(REG_I2C_CONTROL, control_word(1'b1, 1'b1, 7'h11, 1'b0, 1) & ~32'h7000);
    expect_register(REG_I2C_CONTROL, control_word(1'b0, 1'b0, ADDRESS, 1'b1, 4) & 32'h7FFF,
                    "I2C_CONTROL kept");
    expect_register(REG_I2C_STATUS, 32'h0003_0001 | (32'(scl) << 12) | (32'(sda) << 13),
                    "I2C_STATUS: BUSY, three writes ignored");
    wait_idle(value, cycles, 2_000_000);
    check(value == (DONE | 32'h0003_0000), $sformatf("I2C_STATUS %h at the end", value));
    check(u_target.starts == starts + 1 && u_target.memory[32'h0123] == 8'h44
          && u_target.memory[32'h0126] == 8'h77 && !u_target.memory.exists(32'h0456),
          "the target did not see exactly the first transfer");

    // I2C_REGISTER and I2C_WRITE_DATA kept: a START alone repeats the first transfer
    for (int k = 0; k < 4; k++) u_target.memory.delete(32'h0123 + k);
    reg_write(REG_I2C_CONTROL, control_word(1'b0, 1'b0, ADDRESS, 1'b1, 4));
    wait_idle(value, cycles, 2_000_000);
    check(value == DONE && u_target.memory[32'h0123] == 8'h44 && u_target.memory[32'h0124] == 8'h55
          && u_target.memory[32'h0125] == 8'h66 && u_target.memory[32'h0126] == 8'h77
          && !u_target.memory.exists(32'h0456), $sformatf(
          "a START alone did not repeat the first transfer (I2C_STATUS %h)", value));
    transfer(1'b0, 1'b1, ADDRESS, 1'b0, 16'h0030, 1, 32'h0000_0099, value, cycles);
    check(value == DONE, $sformatf("I2C_STATUS %h: the count restarts with a transfer", value));
  endtask

  // SDA held low by a target that nine clocks do not free
  task automatic stuck_bus();
    logic [31:0]     value;
    longint unsigned cycles;
    int unsigned     starts;
    int unsigned     falls;

    test_name          = "SDA stuck low";
    starts             = u_target.starts;
    u_target.stick_sda(1'b1);
    falls              = scl_falls;
    transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h0200, 1, 32'd3, value, cycles);
    check(value == 32'h0000_1202, $sformatf("I2C_STATUS %h, STUCK expected", value));
    check(scl_falls - falls == 9, $sformatf("%0d clock pulses, 9 expected", scl_falls - falls));
    check(u_target.starts == starts && released, "a START, or a line left driven");
    u_target.stick_sda(1'b0);
    repeat (200) @(negedge clk_core);
    transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h0200, 1, 32'd3, value, cycles);
    check(value == DONE, $sformatf("I2C_STATUS %h after SDA was freed", value));
  endtask

  // SDA held low through a STOP (time-out), and low again after a bus clear has freed it
  task automatic stuck_after_clear();
    logic [31:0]     value;
    longint unsigned cycles;
    int unsigned     stops;

    test_name    = "SDA held through the STOP";
    timeout_code = 3'd1;
    start_transfer(1'b0, 1'b1, ADDRESS, 1'b0, 16'h0021, 1, 32'd5);
    wait (u_dut.state_q == u_dut.STATE_STOP_SETUP);
    u_target.stick_sda(1'b1);
    u_target.checks_on = 1'b0;
    wait_idle(value, cycles, 100_000);
    check(value == 32'h0000_1102, $sformatf("I2C_STATUS %h, TIMEOUT with SDA low expected",
                                            value));
    check(released, "a line left driven after the time-out");
    u_target.stick_sda(1'b0);
    timeout_code = 3'd7;
    repeat (200) @(negedge clk_core);

    test_name = "SDA low again after a bus clear";
    for (int k = 0; k < 4; k++) u_target.memory[32'h7300 + k] = 8'h00;
    start_transfer(1'b1, 1'b1, ADDRESS, 1'b1, 16'h7300, 4, 32'd0);
    wait (u_target.state == u_target.TARGET_READ && u_target.bit_count == 2);
    @(negedge scl);
    repeat (30) @(negedge clk_core);
    reg_write(REG_I2C_CONTROL, 32'h4000_0000);
    repeat (30) @(negedge clk_core);
    stops = u_target.stops;
    start_transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h7400, 1, 32'd6);
    wait (u_target.stops == stops + 1);
    wait (u_dut.state_q == u_dut.STATE_FREE);
    u_target.stick_sda(1'b1);
    wait_idle(value, cycles, 100_000);
    check(value == 32'h0000_1A02, $sformatf("I2C_STATUS %h, STUCK after CLEARED expected",
                                            value));
    u_target.stick_sda(1'b0);
    repeat (200) @(negedge clk_core);
    u_target.restart_checks();
    transfer(1'b0, 1'b1, ADDRESS, 1'b1, 16'h7400, 1, 32'd6, value, cycles);
    check(value == DONE && u_target.memory[32'h7400] == 8'h06,
          $sformatf("I2C_STATUS %h after SDA was freed", value));
  endtask

  // pulses of 1 to 10 clock cycles at the filter input, both polarities
  task automatic spike_filter();
    bit seen;
    test_name = "spike filter";
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int width = 1; width <= 10; width++) begin
        @(negedge clk_core);
        filter_in = polarity[0];
        repeat (20) @(negedge clk_core);
        check(filter_out == polarity[0], "filter output not settled");
        filter_in = !polarity[0];
        seen      = 1'b0;
        repeat (width) begin
          @(negedge clk_core);
          if (filter_out != polarity[0]) seen = 1'b1;
        end
        filter_in = polarity[0];
        repeat (12) begin
          @(negedge clk_core);
          if (filter_out != polarity[0]) seen = 1'b1;
        end
        check(seen == (width >= 7), $sformatf("pulse of %0d cycles %s", width,
                                              seen ? "passed" : "suppressed"));
      end
    end
  endtask

  initial begin
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (20) @(negedge clk_core);

    reset_values();
    spike_filter();
    transfers();
    nacks();
    stretching();
    timeouts();
    reset_in_transfer();
    writes_in_transfer();
    stuck_bus();
    stuck_after_clear();

    test_name = "bus timing";
    check(u_target.violations == 0, $sformatf("%0d timing violations at the target",
                                              u_target.violations));
    $display("%0d passed, %0d failed", passed, failed + u_target.violations);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL simulation limit of 200 ms reached in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
