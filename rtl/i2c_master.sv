// ------------------------------------------------------------------------------------------------
// i2c_master.sv : sensor I2C master, register transfers
// ------------------------------------------------------------------------------------------------

// Specification, section Sensor I2C master. One transfer a command: a write of the register
// address and 1 to 4 data bytes, or a read of 1 to 4 bytes after the register address and a
// repeated START. The lines are only ever pulled low (scl_drive_o, sda_drive_o); their levels
// come in from the pad input registers and pass cdc_sync_bits and the spike filter.
module i2c_master
  import host_pkg::*;
(
  input  logic         clk_core_i,
  input  logic         rst_core_n_i,

  input  i2c_command_t command_i,
  output i2c_status_t  status_o,

  input  logic         scl_i,
  input  logic         sda_i,
  output logic         scl_drive_o,
  output logic         sda_drive_o
);

  // Bus timing in clk_core cycles at 110 MHz. LOW also sets tSU;STA, tHD;STA, tSU;STO, tBUF and
  // the SDA-low wait before a bus clear; HIGH counts from the cycle SCL is seen high.
  localparam logic [9:0] LOW_STANDARD  = 10'd550;
  localparam logic [9:0] HIGH_STANDARD = 10'd540;
  localparam logic [9:0] HOLD_STANDARD = 10'd110;
  localparam logic [9:0] LOW_FAST      = 10'd176;
  localparam logic [9:0] HIGH_FAST     = 10'd90;
  localparam logic [9:0] HOLD_FAST     = 10'd44;
  localparam logic [3:0] CLEAR_PULSES  = 4'd9;

  // ----------------------------------------------------------------------------------------------
  // Line inputs
  // ----------------------------------------------------------------------------------------------
  // The pad registers sample the lines asynchronously. pad_q moves the samples into a slice
  // flip-flop so that the synchronizer's first stage is fed by one, as the crossing check
  // requires; the I/O cell's own register would be reported as no flip-flop.
  logic [1:0] pad_q;
  logic [1:0] lines_sync;
  logic [1:0] lines;
  logic       scl;
  logic       sda;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) pad_q <= 2'b11;
    else               pad_q <= {scl_i, sda_i};
  end

  cdc_sync_bits #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_sync (
    .clk_dst_i   (clk_core_i),
    .rst_dst_n_i (rst_core_n_i),
    .data_i      (pad_q),
    .data_o      (lines_sync)
  );

  i2c_glitch_filter #(
    .WIDTH       (2),
    .SAMPLES     (7),
    .RESET_VALUE (2'b11)
  ) u_filter (
    .clk_core_i   (clk_core_i),
    .rst_core_n_i (rst_core_n_i),
    .line_i       (lines_sync),
    .line_o       (lines)
  );

  assign {scl, sda} = lines;

  // ----------------------------------------------------------------------------------------------
  // Transfer layout
  // ----------------------------------------------------------------------------------------------
  // Bytes on the bus are numbered from 0: the address byte, the register address bytes, then
  // the data bytes of a write, or the address byte after the repeated START and the read bytes
  typedef enum logic [3:0] {
    STATE_IDLE, STATE_FREE, STATE_START, STATE_LOW, STATE_RISE, STATE_HIGH, STATE_STOP_SETUP,
    STATE_STOP_RISE, STATE_RESTART_SETUP
  } state_e;

  // what the SCL pulse under way carries
  typedef enum logic [1:0] {
    SYMBOL_BIT, SYMBOL_STOP, SYMBOL_RESTART, SYMBOL_CLEAR
  } symbol_e;

  state_e      state_q;
  symbol_e     symbol_q;
  logic [20:0] count_q;          // phase cycles, or cycles waited for a line to rise
  logic [2:0]  byte_q;
  logic [3:0]  bit_q;
  logic [3:0]  pulses_q;
  logic [7:0]  shift_q;
  logic [1:0]  lines_q;
  logic        clearing_q;
  logic        scl_drive_q;
  logic        sda_drive_q;

  logic        done_q;
  logic        nack_q;
  logic [2:0]  nack_byte_q;
  logic        timeout_q;
  logic        stuck_q;
  logic        aborted_q;
  logic        cleared_q;
  logic [31:0] read_data_q;

  logic [2:0]  register_last;
  logic [2:0]  byte_last;
  logic        receiving;
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic [7:0]  send_value;
  logic [9:0]  low_last;
  logic [9:0]  high_last;
  logic [9:0]  hold_last;
  logic        low_end;
  logic        waited_out;
  logic        sda_low;

  assign register_last = command_i.register_16 ? 3'd2 : 3'd1;
  assign byte_last     = register_last + 3'(command_i.length) + 3'd1 + 3'(command_i.read);
  assign receiving     = command_i.read && (byte_q > register_last + 3'd1);
  assign read_index    = 2'(byte_q - register_last - 3'd2);
  assign write_index   = 2'(byte_q - register_last - 3'd1);

  always_comb begin
    if (byte_q == 3'd0) begin
      send_value = {command_i.target, 1'b0};
    end else if (byte_q == 3'd1 && command_i.register_16) begin
      send_value = command_i.register_address[15:8];
    end else if (byte_q <= register_last) begin
      send_value = command_i.register_address[7:0];
    end else if (command_i.read) begin
      send_value = {command_i.target, 1'b1};
    end else begin
      send_value = command_i.write_data[8 * write_index +: 8];
    end
  end

  assign low_last   = command_i.fast ? LOW_FAST - 10'd1  : LOW_STANDARD - 10'd1;
  assign high_last  = command_i.fast ? HIGH_FAST - 10'd1 : HIGH_STANDARD - 10'd1;
  assign hold_last  = command_i.fast ? HOLD_FAST - 10'd1 : HOLD_STANDARD - 10'd1;
  assign low_end    = (count_q[9:0] == low_last);
  assign waited_out = |(count_q[20:13] & (8'd1 << command_i.timeout));

  // SDA during the pulse under way: low for a 0 bit, the ACK of a read byte other than the last,
  // a STOP to come; released otherwise
  always_comb begin
    unique case (symbol_q)
      SYMBOL_BIT: begin
        if (bit_q == 4'd8) sda_low = receiving && (byte_q != byte_last);
        else               sda_low = !receiving && !shift_q[7];
      end
      SYMBOL_STOP: sda_low = 1'b1;
      default:     sda_low = 1'b0;
    endcase
  end

  // ----------------------------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------------------------
  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      state_q     <= STATE_IDLE;
      symbol_q    <= SYMBOL_BIT;
      count_q     <= '0;
      byte_q      <= '0;
      bit_q       <= '0;
      pulses_q    <= '0;
      shift_q     <= '0;
      lines_q     <= 2'b11;
      clearing_q  <= 1'b0;
      scl_drive_q <= 1'b0;
      sda_drive_q <= 1'b0;
      done_q      <= 1'b0;
      nack_q      <= 1'b0;
      nack_byte_q <= '0;
      timeout_q   <= 1'b0;
      stuck_q     <= 1'b0;
      aborted_q   <= 1'b0;
      cleared_q   <= 1'b0;
    end else if (command_i.reset && state_q != STATE_IDLE) begin
      // both lines released at once, whatever the bus shows
      state_q     <= STATE_IDLE;
      scl_drive_q <= 1'b0;
      sda_drive_q <= 1'b0;
      done_q      <= 1'b1;
      aborted_q   <= 1'b1;
    end else begin
      lines_q <= lines;

      unique case (state_q)
        STATE_IDLE: begin
          if (command_i.start) begin
            state_q     <= STATE_FREE;
            count_q     <= '0;
            byte_q      <= '0;
            bit_q       <= '0;
            pulses_q    <= '0;
            clearing_q  <= 1'b0;
            done_q      <= 1'b0;
            nack_q      <= 1'b0;
            nack_byte_q <= '0;
            timeout_q   <= 1'b0;
            stuck_q     <= 1'b0;
            aborted_q   <= 1'b0;
            cleared_q   <= 1'b0;
          end
        end

        // bus free: both lines high for tBUF; SDA alone low that long calls for a bus clear, SCL
        // low until the time-out ends the transfer. The count restarts when a line changes.
        STATE_FREE: begin
          if (lines != lines_q) begin
            count_q <= '0;
          end else if (!scl) begin
            count_q <= count_q + 1'b1;
            if (waited_out) begin
              state_q   <= STATE_IDLE;
              done_q    <= 1'b1;
              timeout_q <= 1'b1;
            end
          end else if (!low_end) begin
            count_q <= count_q + 1'b1;
          end else if (sda) begin
            state_q     <= STATE_START;
            count_q     <= '0;
            sda_drive_q <= 1'b1;
          end else if (cleared_q) begin
            state_q <= STATE_IDLE;
            done_q  <= 1'b1;
            stuck_q <= 1'b1;
          end else begin
            state_q     <= STATE_LOW;
            symbol_q    <= SYMBOL_CLEAR;
            count_q     <= '0;
            pulses_q    <= '0;
            clearing_q  <= 1'b1;
            scl_drive_q <= 1'b1;
          end
        end

        // START or repeated START: SDA low, tHD;STA before the first SCL fall
        STATE_START: begin
          if (low_end) begin
            state_q     <= STATE_LOW;
            symbol_q    <= SYMBOL_BIT;
            count_q     <= '0;
            bit_q       <= '0;
            scl_drive_q <= 1'b1;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        // SCL low: SDA changes tHD;DAT after the fall, SCL is released after tLOW
        STATE_LOW: begin
          if (count_q[9:0] == '0 && symbol_q == SYMBOL_BIT && bit_q == '0) shift_q <= send_value;
          if (count_q[9:0] == hold_last) sda_drive_q <= sda_low;
          if (low_end) begin
            state_q     <= STATE_RISE;
            count_q     <= '0;
            scl_drive_q <= 1'b0;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        // SCL released: the target may hold it low (clock stretching) until the time-out
        STATE_RISE: begin
          if (scl) begin
            count_q <= '0;
            unique case (symbol_q)
              SYMBOL_STOP:    state_q <= STATE_STOP_SETUP;
              SYMBOL_RESTART: state_q <= STATE_RESTART_SETUP;
              default:        state_q <= STATE_HIGH;
            endcase
          end else if (waited_out) begin
            state_q     <= STATE_IDLE;
            sda_drive_q <= 1'b0;
            done_q      <= 1'b1;
            timeout_q   <= 1'b1;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        // SCL high for tHIGH; SDA is sampled in the last cycle
        STATE_HIGH: begin
          if (count_q[9:0] != high_last) begin
            count_q <= count_q + 1'b1;
          end else begin
            state_q     <= STATE_LOW;
            count_q     <= '0;
            scl_drive_q <= 1'b1;
            if (symbol_q == SYMBOL_CLEAR) begin
              pulses_q <= pulses_q + 1'b1;
              if (sda) begin
                symbol_q <= SYMBOL_STOP;
                cleared_q <= 1'b1;
              end else if (pulses_q == CLEAR_PULSES - 4'd1) begin
                state_q     <= STATE_IDLE;
                scl_drive_q <= 1'b0;
                done_q      <= 1'b1;
                stuck_q     <= 1'b1;
              end
            end else if (bit_q != 4'd8) begin
              shift_q <= {shift_q[6:0], sda};
              bit_q   <= bit_q + 1'b1;
            end else if (!receiving && sda) begin
              symbol_q    <= SYMBOL_STOP;
              nack_q      <= 1'b1;
              nack_byte_q <= byte_q;
            end else begin
              if (byte_q == byte_last) begin
                symbol_q <= SYMBOL_STOP;
              end else if (command_i.read && byte_q == register_last) begin
                symbol_q <= SYMBOL_RESTART;
              end else begin
                byte_q <= byte_q + 1'b1;
                bit_q  <= '0;
              end
            end
          end
        end

        // STOP: SCL high for tSU;STO, then SDA released
        STATE_STOP_SETUP: begin
          if (low_end) begin
            state_q     <= STATE_STOP_RISE;
            count_q     <= '0;
            sda_drive_q <= 1'b0;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        STATE_STOP_RISE: begin
          if (sda) begin
            count_q    <= '0;
            clearing_q <= 1'b0;
            if (clearing_q) begin
              state_q <= STATE_FREE;
            end else begin
              state_q <= STATE_IDLE;
              done_q  <= 1'b1;
            end
          end else if (waited_out) begin
            state_q   <= STATE_IDLE;
            done_q    <= 1'b1;
            timeout_q <= 1'b1;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        // repeated START: SCL high for tSU;STA, then SDA pulled low
        STATE_RESTART_SETUP: begin
          if (low_end) begin
            state_q     <= STATE_START;
            count_q     <= '0;
            byte_q      <= byte_q + 1'b1;
            sda_drive_q <= 1'b1;
          end else begin
            count_q <= count_q + 1'b1;
          end
        end

        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // Read bytes. They have no asynchronous reset: clear_q clears them in reset and the cycle
  // after, and each START, both through the flip-flops' synchronous reset.
  logic clear_q;
  logic read_clear;
  logic read_store;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) clear_q <= 1'b1;
    else               clear_q <= 1'b0;
  end

  assign read_clear = clear_q || (state_q == STATE_IDLE && command_i.start);
  assign read_store = state_q == STATE_HIGH && symbol_q == SYMBOL_BIT && bit_q == 4'd8
                      && count_q[9:0] == high_last && receiving && !command_i.reset;

  always_ff @(posedge clk_core_i) begin
    if (read_clear) begin
      read_data_q <= '0;
    end else if (read_store) begin
      for (int k = 0; k < 4; k++) begin
        if (read_index == 2'(k)) read_data_q[8 * k +: 8] <= shift_q;
      end
    end
  end

  assign scl_drive_o = scl_drive_q;
  assign sda_drive_o = sda_drive_q;

  always_comb begin
    status_o           = '0;
    status_o.busy      = (state_q != STATE_IDLE);
    status_o.done      = done_q;
    status_o.nack      = nack_q;
    status_o.nack_byte = nack_byte_q;
    status_o.timeout   = timeout_q;
    status_o.stuck     = stuck_q;
    status_o.aborted   = aborted_q;
    status_o.cleared   = cleared_q;
    status_o.scl       = scl;
    status_o.sda       = sda;
    status_o.read_data = read_data_q;
  end

endmodule
