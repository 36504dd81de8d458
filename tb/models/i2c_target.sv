// ------------------------------------------------------------------------------------------------
// i2c_target.sv : I2C target with register memory and bus timing checks
// ------------------------------------------------------------------------------------------------

// A register target at ADDRESS on open-drain lines (the testbench supplies the pull-ups). The
// register address is one byte or two (register_16), and reads and writes advance it by one
// a byte. Reads return memory[address] once written, else the address's low byte XOR 0x5A.
// The testbench sets the faults: a NACK at one byte of a transfer (nack_at, bytes counted from
// the address byte, across a repeated START), a clock stretch after every byte (stretch_ns,
// with glitches_per_stretch releases of glitch_ns inside it), SCL held low from a byte on
// (hold_scl_at, until hold_scl is cleared) and SDA held low (sda_stuck).
//
// Every interval at the pins is measured against the minimums of the I2C-bus specification
// and user manual, section Electrical specifications and timing for I/O stages and bus lines,
// for the mode at fast_i (0 Standard-mode, 1 Fast-mode): tLOW, tHIGH, tHD;STA, tSU;STA,
// tSU;DAT, tHD;DAT, tSU;STO, tBUF, and the SCL period against the highest fSCL. tHD;DAT is also
// checked against tVD;DAT max. Only SDA changes made by the master are timed as data. Edges
// are ideal, so the figures are those of the master's own pin events. A violation prints one
// 'FAIL' line and counts in violations; checks_on = 0 suspends the checks (a reset under way).
`timescale 1ns/1ps
module i2c_target #(
  parameter logic [6:0] ADDRESS = 7'h36,
  parameter string      NAME    = "target"
) (
  inout  wire  scl_io,
  inout  wire  sda_io,
  input  logic fast_i
);

  localparam realtime T_OUT = 100.0;     // SDA change after SCL falls

  // ----------------------------------------------------------------------------------------------
  // Settings from the testbench
  // ----------------------------------------------------------------------------------------------
  bit          register_16          = 1'b1;
  int          nack_at              = -1;
  realtime     stretch_ns           = 0.0;
  int unsigned glitches_per_stretch = 0;
  realtime     glitch_ns            = 45.0;
  int          hold_scl_at          = -1;
  bit          hold_scl             = 1'b0;
  bit          sda_stuck            = 1'b0;
  bit          checks_on            = 1'b0;

  logic [7:0]  memory [int unsigned];

  // ----------------------------------------------------------------------------------------------
  // Counts for the testbench
  // ----------------------------------------------------------------------------------------------
  int unsigned starts           = 0;
  int unsigned repeated_starts  = 0;
  int unsigned stops            = 0;
  int unsigned address_matches  = 0;
  int unsigned bytes_written    = 0;
  int unsigned bytes_read       = 0;
  int unsigned master_acks      = 0;
  int unsigned master_nacks     = 0;
  int unsigned nacks_given      = 0;
  int unsigned stretches        = 0;
  int unsigned glitches         = 0;
  int unsigned violations       = 0;

  // timing kinds: 0 tLOW, 1 tHIGH, 2 tHD;STA, 3 tSU;STA, 4 tSU;DAT, 5 tHD;DAT, 6 tSU;STO,
  // 7 tBUF, 8 SCL period
  localparam int unsigned KINDS = 9;
  string       kind_name [KINDS] = '{"tLOW", "tHIGH", "tHD;STA", "tSU;STA", "tSU;DAT", "tHD;DAT",
                                     "tSU;STO", "tBUF", "SCL period"};
  int unsigned measured [2][KINDS];
  realtime     smallest [2][KINDS];

  // minimums in ns, [0] Standard-mode, [1] Fast-mode
  realtime limit [2][KINDS] = '{'{4700.0, 4000.0, 4000.0, 4700.0, 250.0, 0.0, 4000.0, 4700.0,
                                  10000.0},
                                '{1300.0, 600.0, 600.0, 600.0, 100.0, 0.0, 600.0, 1300.0,
                                  2500.0}};
  realtime     data_valid_max [2] = '{3450.0, 900.0};

  // ----------------------------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------------------------
  logic    sda_drive;
  logic    scl_stretch;
  realtime own_sda_time;
  realtime own_scl_time;
  bit      stretching;

  initial begin
    sda_drive    = 1'b0;
    scl_stretch  = 1'b0;
    own_sda_time = -1.0;
    own_scl_time = -1.0;
    stretching   = 1'b0;
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < int'(KINDS); k++) begin
        measured[m][k] = 0;
        smallest[m][k] = 1.0e12;
      end
    end
  end

  assign scl_io = (scl_stretch || hold_scl) ? 1'b0 : 1'bz;
  assign sda_io = (sda_drive || sda_stuck) ? 1'b0 : 1'bz;

  function automatic logic [7:0] read_memory(input int unsigned address);
    if (memory.exists(address)) return memory[address];
    return address[7:0] ^ 8'h5A;
  endfunction

  // SDA held low, or SCL held low from a high level, by the testbench's order: the edge is the
  // target's own, neither timed nor taken as a START or STOP
  task automatic stick_sda(input bit low);
    sda_stuck    = low;
    own_sda_time = $realtime;
  endtask

  task automatic hold_clock();
    hold_scl     = 1'b1;
    own_scl_time = $realtime;
  endtask

  task automatic drive_sda(input logic low);
    fork
      begin
        #(T_OUT);
        sda_drive    = low;
        own_sda_time = $realtime;
      end
    join_none
  endtask

  // SCL held low after the master's fall, with short releases in its second half
  task automatic stretch();
    realtime half;
    realtime piece;
    stretches++;
    stretching  = 1'b1;
    scl_stretch = 1'b1;
    half        = stretch_ns / 2.0;
    piece       = half / real'(glitches_per_stretch + 1);
    fork
      begin
        #(half);
        for (int g = 0; g < int'(glitches_per_stretch); g++) begin
          #(piece - glitch_ns);
          scl_stretch = 1'b0;
          glitches++;
          #(glitch_ns);
          scl_stretch = 1'b1;
        end
        #(piece);
        stretching  = 1'b0;
        scl_stretch = 1'b0;
      end
    join_none
  endtask

  // ----------------------------------------------------------------------------------------------
  // Timing checks
  // ----------------------------------------------------------------------------------------------
  realtime scl_rise    = -1.0;
  realtime scl_fall    = -1.0;
  realtime start_time  = -1.0;
  realtime stop_time   = -1.0;
  realtime data_time   = -1.0;
  realtime period_rise = -1.0;

  // checks on again, with no interval open across the time they were off
  initial #1 restart_checks();

  task automatic restart_checks();
    scl_rise    = -1.0;
    scl_fall    = -1.0;
    start_time  = -1.0;
    stop_time   = -1.0;
    data_time   = -1.0;
    period_rise = -1.0;
    checks_on   = 1'b1;
  endtask

  task automatic measure(input int unsigned kind, input realtime value);
    int unsigned mode;
    mode = fast_i ? 1 : 0;
    if (!checks_on) return;
    measured[mode][kind]++;
    if (value < smallest[mode][kind]) smallest[mode][kind] = value;
    if (value < limit[mode][kind]) begin
      violations++;
      $display("FAIL %s: %s %0.1f ns below %0.1f ns (%s-mode) at %0.1f ns", NAME,
               kind_name[kind], value, limit[mode][kind], fast_i ? "Fast" : "Standard",
               $realtime);
    end
  endtask

  task automatic time_scl_rise();
    if (scl_fall >= 0.0) measure(0, $realtime - scl_fall);
    if (data_time > scl_fall && scl_fall >= 0.0) measure(4, $realtime - data_time);
    if (period_rise >= 0.0) measure(8, $realtime - period_rise);
    scl_rise    = $realtime;
    period_rise = $realtime;
  endtask

  task automatic time_scl_fall();
    if (scl_rise >= 0.0) measure(1, $realtime - scl_rise);
    if (start_time > scl_rise && scl_rise >= 0.0) measure(2, $realtime - start_time);
    scl_fall = $realtime;
  endtask

  // SDA with SCL high is a START or a STOP; with SCL low, a change the target did not make is
  // the master's data
  task automatic time_sda();
    if (scl_io === 1'b1) begin
      if (sda_io === 1'b0) begin
        if (scl_rise >= 0.0) measure(3, $realtime - scl_rise);
        if (stop_time >= 0.0) measure(7, $realtime - stop_time);
        start_time = $realtime;
      end else if (sda_io === 1'b1) begin
        if (scl_rise >= 0.0) measure(6, $realtime - scl_rise);
        stop_time = $realtime;
      end
    end else if (scl_io === 1'b0 && scl_fall >= 0.0) begin
      measure(5, $realtime - scl_fall);
      if (checks_on && $realtime - scl_fall > data_valid_max[fast_i ? 1 : 0]) begin
        violations++;
        $display("FAIL %s: tVD;DAT %0.1f ns above %0.1f ns at %0.1f ns", NAME,
                 $realtime - scl_fall, data_valid_max[fast_i ? 1 : 0], $realtime);
      end
      data_time = $realtime;
    end
  endtask

  // ----------------------------------------------------------------------------------------------
  // Protocol
  // ----------------------------------------------------------------------------------------------
  typedef enum int unsigned {
    TARGET_IDLE, TARGET_ADDRESS, TARGET_WRITE, TARGET_READ, TARGET_IGNORE
  } target_state_e;

  target_state_e state         = TARGET_IDLE;
  bit            in_transfer   = 1'b0;
  int unsigned   bit_count     = 0;
  logic [7:0]    shift         = '0;
  int unsigned   position      = 0;
  int unsigned   pointer       = 0;
  int unsigned   pointer_bytes = 0;
  bit            ack_slot      = 1'b0;
  bit            acked         = 1'b0;
  bit            reading       = 1'b0;
  bit            master_ack    = 1'b0;
  logic [7:0]    sending       = '0;

  // Each edge is timed first, then served; edges of the target's own stretch glitches are
  // neither
  always @(sda_io) begin
    if (!stretching && $realtime != own_sda_time) time_sda();
    if ($realtime == own_sda_time || stretching) begin
      // the target's own change
    end else if (sda_io === 1'b0 && scl_io === 1'b1) begin
      if (in_transfer) repeated_starts++;
      else             starts++;
      if (!in_transfer) position = 0;
      pointer_bytes = 0;
      in_transfer   = 1'b1;
      state       = TARGET_ADDRESS;
      bit_count   = 0;
      ack_slot    = 1'b0;
      sda_drive   = 1'b0;
    end else if (sda_io === 1'b1 && scl_io === 1'b1) begin
      if (in_transfer) stops++;
      in_transfer = 1'b0;
      state       = TARGET_IDLE;
      sda_drive   = 1'b0;
    end
  end

  always @(posedge scl_io) begin
    if (!stretching) begin
      time_scl_rise();
      unique case (state)
        TARGET_ADDRESS, TARGET_WRITE: begin
          if (bit_count < 8) begin
            shift = {shift[6:0], sda_io === 1'b1};
            bit_count++;
          end
        end
        TARGET_READ: begin
          if (bit_count == 8) begin
            master_ack = (sda_io === 1'b0);
            if (master_ack) master_acks++;
            else            master_nacks++;
          end
        end
        default: ;
      endcase
    end
  end

  always @(negedge scl_io) begin
    if (!stretching && $realtime != own_scl_time) begin
      time_scl_fall();
      unique case (state)
        TARGET_ADDRESS, TARGET_WRITE: begin
          if (ack_slot) begin
            // end of the acknowledge clock
            ack_slot  = 1'b0;
            bit_count = 0;
            position++;
            drive_sda(1'b0);
            if (!acked) begin
              state = TARGET_IGNORE;
            end else if (state == TARGET_ADDRESS && reading) begin
              state     = TARGET_READ;
              sending   = read_memory(pointer);
              drive_sda(!sending[7]);
            end else begin
              state = TARGET_WRITE;
            end
            if (acked && hold_scl_at >= 0 && position == hold_scl_at + 1) hold_scl = 1'b1;
            else if (acked && stretch_ns > 0.0) stretch();
          end else if (bit_count == 8) begin
            // a whole byte received: answer in the acknowledge clock
            acked = (nack_at < 0 || position != nack_at);
            if (state == TARGET_ADDRESS) begin
              acked   = acked && (shift[7:1] == ADDRESS);
              reading = shift[0];
              if (shift[7:1] == ADDRESS) address_matches++;
            end else if (pointer_bytes < (register_16 ? 2 : 1)) begin
              if (!register_16)            pointer = 32'(shift);
              else if (pointer_bytes == 0) pointer = {16'd0, shift, 8'h00};
              else                         pointer = (pointer & 32'hFF00) | 32'(shift);
              pointer_bytes++;
            end else if (acked) begin
              memory[pointer] = shift;
              pointer         = (pointer + 1) & 32'hFFFF;
              bytes_written++;
            end
            if (!acked) nacks_given++;
            ack_slot = 1'b1;
            drive_sda(acked);
          end
        end
        TARGET_READ: begin
          if (bit_count < 7) begin
            bit_count++;
            drive_sda(!sending[7 - bit_count]);
          end else if (bit_count == 7) begin
            // the master's acknowledge clock follows
            bit_count = 8;
            bytes_read++;
            pointer = (pointer + 1) & 32'hFFFF;
            drive_sda(1'b0);
          end else begin
            position++;
            if (master_ack) begin
              bit_count = 0;
              sending   = read_memory(pointer);
              drive_sda(!sending[7]);
              if (stretch_ns > 0.0) stretch();
            end else begin
              state = TARGET_IGNORE;
            end
          end
        end
        default: ;
      endcase
    end
  end

endmodule
