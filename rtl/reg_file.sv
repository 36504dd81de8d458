// ------------------------------------------------------------------------------------------------
// reg_file.sv : host register map on clk_core
// ------------------------------------------------------------------------------------------------

// Specification, section Registers. Counters saturate at all ones. A write to a counter clears
// it, and an increment in the same cycle is kept as the new value. Writes and increments take
// effect one cycle after they arrive, and read data follows the address by two cycles.
module reg_file
  import surf_pkg::*;
  import host_pkg::*;
(
  input  logic          clk_core_i,
  input  logic          rst_core_n_i,

  input  logic          write_valid_i,
  input  logic [15:0]   write_address_i,
  input  logic [31:0]   write_data_i,
  input  logic [15:0]   read_address_i,
  output logic [31:0]   read_data_o,

  output host_control_t control_o,
  output logic [7:0]    soft_reset_o,

  input  host_status_t  status_i,
  input  logic [3:0]    lost_line_i,
  input  logic [3:0]    frame_dropped_i,
  input  logic          keypoint_in_i,
  input  logic          record_out_i,
  input  logic          latency_valid_i,
  input  timestamp_t    latency_i,

  output i2c_command_t  i2c_command_o,
  input  i2c_status_t   i2c_status_i
);

  logic [7:0]  control_q;
  logic [31:0] trigger_period_q;
  logic [31:0] frame_timeout_q;
  logic [31:0] scratch_q;
  logic [7:0]  soft_reset_q;
  logic [31:0] lost_lines_q;
  logic [31:0] keypoints_in_q;
  logic [31:0] records_out_q;
  logic [31:0] latency_max_q;
  logic [31:0] latency_last_q;
  logic [31:0] frames_dropped_q;

  logic [2:0]  lost_line_count;
  logic [2:0]  frame_dropped_count;

  // registered inputs, with the write address decoded
  typedef enum int unsigned {
    STROBE_CONTROL, STROBE_SOFT_RESET, STROBE_TRIGGER_PERIOD, STROBE_FRAME_TIMEOUT,
    STROBE_SCRATCH, STROBE_LOST_LINES, STROBE_KEYPOINTS_IN, STROBE_RECORDS_OUT,
    STROBE_LATENCY_MAX, STROBE_FRAMES_DROPPED, STROBE_I2C_CONTROL, STROBE_I2C_REGISTER,
    STROBE_I2C_WRITE_DATA, STROBES
  } strobe_e;

  function automatic logic [15:0] strobe_address(input int unsigned r);
    unique case (r)
      STROBE_CONTROL:        return REG_CONTROL;
      STROBE_SOFT_RESET:     return REG_SOFT_RESET;
      STROBE_TRIGGER_PERIOD: return REG_TRIGGER_PERIOD;
      STROBE_FRAME_TIMEOUT:  return REG_FRAME_TIMEOUT;
      STROBE_SCRATCH:        return REG_SCRATCH;
      STROBE_LOST_LINES:     return REG_LOST_LINES;
      STROBE_KEYPOINTS_IN:   return REG_KEYPOINTS_IN;
      STROBE_RECORDS_OUT:    return REG_RECORDS_OUT;
      STROBE_LATENCY_MAX:    return REG_LATENCY_MAX;
      STROBE_I2C_CONTROL:    return REG_I2C_CONTROL;
      STROBE_I2C_REGISTER:   return REG_I2C_REGISTER;
      STROBE_I2C_WRITE_DATA: return REG_I2C_WRITE_DATA;
      default:               return REG_FRAMES_DROPPED;
    endcase
  endfunction

  logic [STROBES-1:0] strobe_q;
  logic [31:0]        write_data_q;
  logic [2:0]         lost_line_count_q;
  logic [2:0]         frame_dropped_count_q;
  logic               keypoint_in_q;
  logic               record_out_q;
  logic               latency_valid_q;
  timestamp_t         latency_q;

  // counter sums; a carry out means the counter saturates
  logic [32:0] lost_lines_sum;
  logic [32:0] keypoints_in_sum;
  logic [32:0] records_out_sum;
  logic [32:0] frames_dropped_sum;

  // Saturating count. A step of at most 4 overflows only from 0xFFFFFFFC up, where bits 31:2
  // are already set, so on a carry out those bits hold and only bits 1:0 are forced to one.
  // Bits 31:2 thus need no logic beyond the adder (enable and synchronous clear).
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [32:0] sum,
                                           input logic [2:0] step, input logic clear);
    logic [31:0] next;
    next = value;
    if (clear) begin
      next = 32'(step);
    end else begin
      if (!sum[32]) next[31:2] = sum[31:2];
      next[1:0] = sum[1:0] | {2{sum[32]}};
    end
    return next;
  endfunction

  assign lost_lines_sum     = {1'b0, lost_lines_q} + 33'(lost_line_count_q);
  assign keypoints_in_sum   = {1'b0, keypoints_in_q} + 33'(keypoint_in_q);
  assign records_out_sum    = {1'b0, records_out_q} + 33'(record_out_q);
  assign frames_dropped_sum = {1'b0, frames_dropped_q} + 33'(frame_dropped_count_q);

  assign lost_line_count     = 3'(lost_line_i[0]) + 3'(lost_line_i[1]) + 3'(lost_line_i[2])
                               + 3'(lost_line_i[3]);
  assign frame_dropped_count = 3'(frame_dropped_i[0]) + 3'(frame_dropped_i[1])
                               + 3'(frame_dropped_i[2]) + 3'(frame_dropped_i[3]);

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      strobe_q              <= '0;
      write_data_q          <= '0;
      lost_line_count_q     <= '0;
      frame_dropped_count_q <= '0;
      keypoint_in_q         <= 1'b0;
      record_out_q          <= 1'b0;
      latency_valid_q       <= 1'b0;
      latency_q             <= '0;
    end else begin
      for (int r = 0; r < int'(STROBES); r++) begin
        strobe_q[r] <= write_valid_i && (write_address_i == strobe_address(r));
      end
      write_data_q          <= write_data_i;
      lost_line_count_q     <= lost_line_count;
      frame_dropped_count_q <= frame_dropped_count;
      keypoint_in_q         <= keypoint_in_i;
      record_out_q          <= record_out_i;
      latency_valid_q       <= latency_valid_i;
      latency_q             <= latency_i;
    end
  end

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      control_q        <= CONTROL_DEFAULT[7:0];
      trigger_period_q <= TRIGGER_PERIOD_DEFAULT;
      frame_timeout_q  <= FRAME_TIMEOUT_DEFAULT;
      scratch_q        <= '0;
      latency_last_q   <= '0;
      soft_reset_q     <= '0;
    end else begin
      // read-write registers
      if (strobe_q[STROBE_CONTROL])        control_q        <= write_data_q[7:0];
      if (strobe_q[STROBE_TRIGGER_PERIOD]) trigger_period_q <= write_data_q;
      if (strobe_q[STROBE_FRAME_TIMEOUT])  frame_timeout_q  <= write_data_q;
      if (strobe_q[STROBE_SCRATCH])        scratch_q        <= write_data_q;
      if (latency_valid_q)                 latency_last_q   <= latency_q;

      // self-clearing soft resets
      soft_reset_q <= strobe_q[STROBE_SOFT_RESET] ? write_data_q[7:0] : 8'h00;
    end
  end

  // Counters and LATENCY_MAX are cleared synchronously while clear_q is set, in reset and the
  // cycle after, so that this clear and a host write share the flip-flops' synchronous reset.
  logic clear_q;

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) clear_q <= 1'b1;
    else               clear_q <= 1'b0;
  end

  always_ff @(posedge clk_core_i) begin
    if (clear_q) begin
      lost_lines_q     <= '0;
      keypoints_in_q   <= '0;
      records_out_q    <= '0;
      latency_max_q    <= '0;
      frames_dropped_q <= '0;
    end else begin
      // counters: a write clears the counter and keeps the increment of the same cycle
      lost_lines_q     <= count_up(lost_lines_q, lost_lines_sum, lost_line_count_q,
                                   strobe_q[STROBE_LOST_LINES]);
      keypoints_in_q   <= count_up(keypoints_in_q, keypoints_in_sum, 3'(keypoint_in_q),
                                   strobe_q[STROBE_KEYPOINTS_IN]);
      records_out_q    <= count_up(records_out_q, records_out_sum, 3'(record_out_q),
                                   strobe_q[STROBE_RECORDS_OUT]);
      frames_dropped_q <= count_up(frames_dropped_q, frames_dropped_sum, frame_dropped_count_q,
                                   strobe_q[STROBE_FRAMES_DROPPED]);

      // largest list latency
      if (strobe_q[STROBE_LATENCY_MAX]) begin
        latency_max_q <= latency_valid_q ? latency_q : 32'd0;
      end else if (latency_valid_q && (latency_q > latency_max_q)) begin
        latency_max_q <= latency_q;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Sensor I2C registers (Specification, section Sensor I2C master, Registers)
  // ----------------------------------------------------------------------------------------------
  // While a transfer runs (from the START pulse on) a write to I2C_CONTROL, I2C_REGISTER or
  // I2C_WRITE_DATA is ignored and counted, except for the RESET bit of I2C_CONTROL, which acts
  // at any time. The count restarts with each transfer. I2C_REGISTER and I2C_WRITE_DATA are
  // write-only, which keeps 48 bits out of the read multiplexer.
  logic [14:0] i2c_control_q;
  logic [15:0] i2c_register_q;
  logic [31:0] i2c_write_data_q;
  logic        i2c_start_q;
  logic        i2c_reset_q;
  logic [7:0]  i2c_ignored_q;
  logic        i2c_busy;
  logic        i2c_reset_write;
  logic        i2c_ignore;

  assign i2c_busy        = i2c_status_i.busy || i2c_start_q;
  assign i2c_reset_write = strobe_q[STROBE_I2C_CONTROL] && write_data_q[I2C_CONTROL_RESET];
  assign i2c_ignore      = i2c_busy && ((strobe_q[STROBE_I2C_CONTROL] && !i2c_reset_write)
                                        || strobe_q[STROBE_I2C_REGISTER]
                                        || strobe_q[STROBE_I2C_WRITE_DATA]);

  always_ff @(posedge clk_core_i or negedge rst_core_n_i) begin
    if (!rst_core_n_i) begin
      i2c_control_q    <= I2C_CONTROL_DEFAULT[14:0];
      i2c_register_q   <= '0;
      i2c_write_data_q <= '0;
      i2c_start_q      <= 1'b0;
      i2c_reset_q      <= 1'b0;
      i2c_ignored_q    <= '0;
    end else begin
      i2c_start_q <= strobe_q[STROBE_I2C_CONTROL] && !i2c_busy && !i2c_reset_write
                     && write_data_q[I2C_CONTROL_START];
      i2c_reset_q <= i2c_reset_write;
      if (!i2c_busy) begin
        if (strobe_q[STROBE_I2C_CONTROL])    i2c_control_q    <= write_data_q[14:0];
        if (strobe_q[STROBE_I2C_REGISTER])   i2c_register_q   <= write_data_q[15:0];
        if (strobe_q[STROBE_I2C_WRITE_DATA]) i2c_write_data_q <= write_data_q;
      end
      if (i2c_start_q)                           i2c_ignored_q <= '0;
      else if (i2c_ignore && i2c_ignored_q != '1) i2c_ignored_q <= i2c_ignored_q + 1'b1;
    end
  end

  always_comb begin
    i2c_command_o                  = '0;
    i2c_command_o.start            = i2c_start_q;
    i2c_command_o.reset            = i2c_reset_q;
    i2c_command_o.target           = i2c_control_q[I2C_CONTROL_TARGET +: 7];
    i2c_command_o.read             = i2c_control_q[I2C_CONTROL_READ];
    i2c_command_o.register_16      = i2c_control_q[I2C_CONTROL_REGISTER_16];
    i2c_command_o.length           = i2c_control_q[I2C_CONTROL_LENGTH +: 2];
    i2c_command_o.fast             = i2c_control_q[I2C_CONTROL_FAST];
    i2c_command_o.register_address = i2c_register_q;
    i2c_command_o.write_data       = i2c_write_data_q;
    i2c_command_o.timeout          = i2c_control_q[I2C_CONTROL_TIMEOUT +: 3];
  end

  // read multiplexer: the address is decoded into a one-hot select first, then an AND-OR
  typedef enum int unsigned {
    READ_ID, READ_VERSION, READ_CONTROL, READ_STATUS, READ_TRIGGER_PERIOD, READ_FRAME_NUMBER,
    READ_FRAME_TIMEOUT, READ_CAMERA_STATUS0, READ_CAMERA_STATUS1, READ_CAMERA_STATUS2,
    READ_CAMERA_STATUS3, READ_LOST_LINES, READ_KEYPOINTS_IN, READ_RECORDS_OUT, READ_LATENCY_MAX,
    READ_LATENCY_LAST, READ_SCRATCH, READ_FRAMES_DROPPED, READ_I2C_CONTROL, READ_I2C_READ_DATA,
    READ_I2C_STATUS, READS
  } read_e;

  function automatic logic [15:0] read_address(input int unsigned r);
    unique case (r)
      READ_ID:             return REG_ID;
      READ_VERSION:        return REG_VERSION;
      READ_CONTROL:        return REG_CONTROL;
      READ_STATUS:         return REG_STATUS;
      READ_TRIGGER_PERIOD: return REG_TRIGGER_PERIOD;
      READ_FRAME_NUMBER:   return REG_FRAME_NUMBER;
      READ_FRAME_TIMEOUT:  return REG_FRAME_TIMEOUT;
      READ_CAMERA_STATUS0: return REG_CAMERA_STATUS0;
      READ_CAMERA_STATUS1: return REG_CAMERA_STATUS0 + 16'h4;
      READ_CAMERA_STATUS2: return REG_CAMERA_STATUS0 + 16'h8;
      READ_CAMERA_STATUS3: return REG_CAMERA_STATUS0 + 16'hC;
      READ_LOST_LINES:     return REG_LOST_LINES;
      READ_KEYPOINTS_IN:   return REG_KEYPOINTS_IN;
      READ_RECORDS_OUT:    return REG_RECORDS_OUT;
      READ_LATENCY_MAX:    return REG_LATENCY_MAX;
      READ_LATENCY_LAST:   return REG_LATENCY_LAST;
      READ_SCRATCH:        return REG_SCRATCH;
      READ_I2C_CONTROL:    return REG_I2C_CONTROL;
      READ_I2C_READ_DATA:  return REG_I2C_READ_DATA;
      READ_I2C_STATUS:     return REG_I2C_STATUS;
      default:             return REG_FRAMES_DROPPED;
    endcase
  endfunction

  logic [READS-1:0]       read_select_q;
  logic [READS-1:0][31:0] read_value;
  logic [31:0]            read_data;

  always_ff @(posedge clk_core_i) begin
    for (int r = 0; r < int'(READS); r++) begin
      read_select_q[r] <= (read_address_i == read_address(r));
    end
  end

  always_comb begin
    read_value[READ_ID]             = ID_VALUE;
    read_value[READ_VERSION]        = VERSION_VALUE;
    read_value[READ_CONTROL]        = {24'd0, control_q};
    read_value[READ_STATUS]         = {20'd0, status_i.plls_locked, status_i.lane_busy,
                                       status_i.sdram_ready, status_i.camera_dropped,
                                       status_i.camera_delivering};
    read_value[READ_TRIGGER_PERIOD] = trigger_period_q;
    read_value[READ_FRAME_NUMBER]   = {16'd0, status_i.frame_number};
    read_value[READ_FRAME_TIMEOUT]  = frame_timeout_q;
    read_value[READ_CAMERA_STATUS0] = status_i.camera_status[0];
    read_value[READ_CAMERA_STATUS1] = status_i.camera_status[1];
    read_value[READ_CAMERA_STATUS2] = status_i.camera_status[2];
    read_value[READ_CAMERA_STATUS3] = status_i.camera_status[3];
    read_value[READ_LOST_LINES]     = lost_lines_q;
    read_value[READ_KEYPOINTS_IN]   = keypoints_in_q;
    read_value[READ_RECORDS_OUT]    = records_out_q;
    read_value[READ_LATENCY_MAX]    = latency_max_q;
    read_value[READ_LATENCY_LAST]   = latency_last_q;
    read_value[READ_SCRATCH]        = scratch_q;
    read_value[READ_FRAMES_DROPPED] = frames_dropped_q;
    read_value[READ_I2C_CONTROL]    = {17'd0, i2c_control_q};
    read_value[READ_I2C_READ_DATA]  = i2c_status_i.read_data;
    read_value[READ_I2C_STATUS]     = {8'd0, i2c_ignored_q, 2'd0, i2c_status_i.sda,
                                       i2c_status_i.scl, i2c_status_i.cleared,
                                       i2c_status_i.aborted, i2c_status_i.stuck,
                                       i2c_status_i.timeout, 1'b0, i2c_status_i.nack_byte,
                                       1'b0, i2c_status_i.nack, i2c_status_i.done, i2c_busy};

    read_data = '0;
    for (int r = 0; r < int'(READS); r++) begin
      read_data = read_data | (read_value[r] & {32{read_select_q[r]}});
    end
  end

  always_ff @(posedge clk_core_i) read_data_o <= read_data;

  always_comb begin
    control_o                  = '0;
    control_o.trigger_period   = trigger_period_q;
    control_o.frame_timeout    = frame_timeout_q;
    control_o.camera_enable    = control_q[CONTROL_CAMERA_ENABLE +: 4];
    control_o.secondary_enable = control_q[CONTROL_SECONDARY_ENABLE];
    control_o.trigger_enable   = control_q[CONTROL_TRIGGER_ENABLE];
    control_o.pixel_enable     = control_q[CONTROL_PIXEL_ENABLE];
    control_o.engine_enable    = control_q[CONTROL_ENGINE_ENABLE];
  end

  assign soft_reset_o = soft_reset_q;

endmodule
