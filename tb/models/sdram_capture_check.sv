// ------------------------------------------------------------------------------------------------
// sdram_capture_check.sv : SDRAM read capture edge and latency check
// ------------------------------------------------------------------------------------------------

// I/O timing budget, section Read capture; specification, section Cameras, frame ring storage
// and SDRAM, Read capture. Every read word of the SDRAM model carries a tag (the time of the
// SDRAM clock edge that took its column, in ps, times two, plus one for a burst's first word),
// which the testbench delays with the data to the FPGA's DQ pins. The word must be taken by
// exactly one clk_sdr_rd edge, the one READ_LATENCY - 4 clk_sdr periods after the clk_sdr edge
// whose I/O registers launched the command or the column's cycle (CAS latency 3 and one period
// of round trip; the PHY's input stage, pin-side stage and I/O register make up the other three
// of the controller's READ_LATENCY), and must be on the pins for the capture register's setup
// before that edge and its hold after it. With CHECK_TRANSFER its data must be in the transfer
// register after the next clk_sdr edge, READ_LATENCY cycles after the controller's command
// register took the READ. One check a burst.
//
// The board and SDRAM figures come from the corner named by +sdram_corner: typical (the
// testbenches' own delays and the model's data-out window, no setup or hold margin), toh (the
// budget's fast corner, every read word changing at tOH) or tac (the slow corner, at tAC).
// +sdram_data_out_ns overrides the corner's data-out delay, +sdram_rd_phase_ns the expected
// phase of clk_sdr_rd after clk_sdr (the built phase, 0, when absent).
`timescale 1ns/1ps
module sdram_capture_check #(
  parameter int unsigned READ_LATENCY   = 8,
  parameter real         T_SDR          = 7.5,
  parameter bit          CHECK_TRANSFER = 1'b1
) (
  input  logic            clk_sdr_i,
  input  logic            clk_sdr_rd_i,
  input  longint unsigned pin_tag_i,          // 0 while no read word is on the pins
  input  logic [31:0]     pin_data_i,
  input  logic [31:0]     transfer_data_i,

  // corner figures in ps for the testbench's board and the SDRAM model
  output int unsigned     data_out_ps_o,      // 0: the model's own tOH to tAC window
  output int unsigned     clock_out_ps_o,     // clk_sdr falling edge to SDRAM clock rise
  output int unsigned     command_out_ps_o,   // clk_sdr edge to command and write data
  output int unsigned     data_in_ps_o        // SDRAM data to the FPGA's DQ registers
);

  localparam real         EPSILON        = 0.01;
  localparam int unsigned CAPTURE_CYCLES = READ_LATENCY - 4;
  localparam int unsigned PRINT_LIMIT    = 40;

  // ----------------------------------------------------------------------------------------------
  // Corner
  // ----------------------------------------------------------------------------------------------
  // I/O timing budget, sections Method and common figures and SDRAM figures: fast corner 0.6 of
  // the speed grade 8 minimum, board traces 0.30 to 0.45 ns, uncertainty 0.40 ns
  string corner;
  real   data_out_ns;
  real   clock_out_ns;
  real   command_out_ns;
  real   data_in_ns;
  real   setup_ns;
  real   hold_ns;
  real   phase_ns;
  bit    corner_known;

  initial begin
    if (!$value$plusargs("sdram_corner=%s", corner)) corner = "typical";
    corner_known = 1'b1;
    case (corner)
      "toh": begin
        data_out_ns    = 2.5;                              // tOH used
        clock_out_ns   = 0.6 * (0.739 + 1.819) + 0.30;     // ODDRX1F, LVCMOS33 out, trace
        command_out_ns = 0.6 * (1.018 + 1.819) + 0.30;     // OREG, LVCMOS33 out, trace
        data_in_ns     = 0.30 + 0.6 * 0.921;               // trace, LVCMOS33 in
        setup_ns       = 0.6 * 0.317 + 0.40;
        hold_ns        = 0.6 * 0.258 + 0.40;
      end
      "tac": begin
        data_out_ns    = 5.0;                              // tAC, CL 3
        clock_out_ns   = 0.743 + 2.193 + 0.45;
        command_out_ns = 1.018 + 2.193 + 0.45;
        data_in_ns     = 0.45 + 0.970;
        setup_ns       = 0.317 + 0.40;
        hold_ns        = 0.258 + 0.40;
      end
      default: begin
        corner_known   = (corner == "typical");
        data_out_ns    = 0.0;
        clock_out_ns   = 4.0;
        command_out_ns = 4.0;
        data_in_ns     = 1.5;
        setup_ns       = 0.0;
        hold_ns        = 0.0;
      end
    endcase
    void'($value$plusargs("sdram_data_out_ns=%f", data_out_ns));
    if (!$value$plusargs("sdram_rd_phase_ns=%f", phase_ns)) phase_ns = 0.0;
  end

  assign data_out_ps_o    = $unsigned(int'(data_out_ns * 1000.0));
  assign clock_out_ps_o   = $unsigned(int'(clock_out_ns * 1000.0));
  assign command_out_ps_o = $unsigned(int'(command_out_ns * 1000.0));
  assign data_in_ps_o     = $unsigned(int'(data_in_ns * 1000.0));

  // ----------------------------------------------------------------------------------------------
  // Accounting
  // ----------------------------------------------------------------------------------------------
  int unsigned passed;
  int unsigned failed;
  int unsigned printed;
  int unsigned bursts;
  longint unsigned words;
  bit          burst_open;
  bit          burst_ok;
  bit          closed;
  real         setup_slack;
  real         hold_slack;
  real         phase_min;
  real         phase_max;

  initial begin
    passed      = 0;
    failed      = 0;
    printed     = 0;
    bursts      = 0;
    words       = 0;
    burst_open  = 1'b0;
    burst_ok    = 1'b1;
    closed      = 1'b0;
    setup_slack = 1.0e9;
    hold_slack  = 1.0e9;
    phase_min   = 1.0e9;
    phase_max   = -1.0e9;
  end

  task automatic word_fail(input string message);
    if (burst_ok && printed < PRINT_LIMIT) begin
      printed++;
      $display("FAIL %0.3f ns: read capture: %s", $realtime, message);
    end
    burst_ok = 1'b0;
  endtask

  task automatic close_burst();
    if (burst_open) begin
      bursts++;
      if (burst_ok) passed++;
      else          failed++;
    end
    burst_open = 1'b0;
    burst_ok   = 1'b1;
  endtask

  function automatic real column_ns(input longint unsigned tag);
    return real'(tag >> 1) / 1000.0;
  endfunction

  // the clk_sdr edge whose I/O registers launched the pins the SDRAM took with this column
  function automatic real launch_ns(input longint unsigned tag);
    return column_ns(tag) - clock_out_ns - T_SDR / 2.0;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Words on the pins and their capture
  // ----------------------------------------------------------------------------------------------
  longint unsigned current_tag;
  realtime         current_since;
  int unsigned     current_captures;
  realtime         current_capture;
  realtime         last_sdr_edge;

  initial begin
    current_tag      = 0;
    current_since    = 0.0;
    current_captures = 0;
    current_capture  = 0.0;
    last_sdr_edge    = -1.0e9;
  end

  // A word leaves the pins: it must have been taken exactly once, and held for the hold time
  always @(pin_tag_i) begin
    if (current_tag != 0) begin
      words++;
      if (current_captures != 1) begin
        word_fail($sformatf("word of column %0.3f ns taken by %0d clk_sdr_rd edges",
                            column_ns(current_tag), current_captures));
      end else begin
        if ($realtime - current_capture - hold_ns < hold_slack) begin
          hold_slack = $realtime - current_capture - hold_ns;
        end
        if ($realtime - current_capture < hold_ns - EPSILON / 10.0) begin
          word_fail($sformatf("word of column %0.3f ns held %0.3f ns, %0.3f ns needed",
                              column_ns(current_tag), $realtime - current_capture, hold_ns));
        end
      end
    end
    if (pin_tag_i != 0 && pin_tag_i[0]) begin
      close_burst();
      burst_open = 1'b1;
    end
    current_tag      = pin_tag_i;
    current_since    = $realtime;
    current_captures = 0;
  end

  // Transfer register contents expected after a clk_sdr edge
  realtime     transfer_time [$];
  logic [31:0] transfer_data [$];

  always @(posedge clk_sdr_rd_i) begin
    real launch;
    real phase;
    phase = $realtime - last_sdr_edge;
    if (phase > T_SDR - EPSILON) phase -= T_SDR;
    if (last_sdr_edge > 0.0) begin
      if (phase < phase_min) phase_min = phase;
      if (phase > phase_max) phase_max = phase;
    end
    if (current_tag != 0) begin
      current_captures++;
      current_capture = $realtime;
      launch = launch_ns(current_tag);
      if ($realtime - current_since - setup_ns < setup_slack) begin
        setup_slack = $realtime - current_since - setup_ns;
      end
      if ($realtime - current_since < setup_ns - EPSILON / 10.0) begin
        word_fail($sformatf("word of column %0.3f ns set up %0.3f ns, %0.3f ns needed",
                            column_ns(current_tag), $realtime - current_since, setup_ns));
      end
      if ($realtime < launch + real'(CAPTURE_CYCLES) * T_SDR - EPSILON
          || $realtime >= launch + real'(CAPTURE_CYCLES + 1) * T_SDR - EPSILON) begin
        word_fail($sformatf("word of column %0.3f ns taken %0d periods after its launch, %0d %s",
                            column_ns(current_tag), $rtoi(($realtime - launch + EPSILON) / T_SDR),
                            CAPTURE_CYCLES, "expected"));
      end
      if (CHECK_TRANSFER) begin
        transfer_time.push_back(launch + real'(CAPTURE_CYCLES + 1) * T_SDR);
        transfer_data.push_back(pin_data_i);
      end
    end
  end

  always @(posedge clk_sdr_i) begin
    last_sdr_edge = $realtime;
    #(EPSILON);
    while (transfer_time.size() != 0 && transfer_time[0] < $realtime - 2.0 * EPSILON) begin
      word_fail($sformatf("no clk_sdr edge at %0.3f ns for the transfer register",
                          transfer_time[0]));
      void'(transfer_time.pop_front());
      void'(transfer_data.pop_front());
    end
    if (transfer_time.size() != 0 && transfer_time[0] < $realtime) begin
      if (transfer_data_i !== transfer_data[0]) begin
        word_fail($sformatf("transfer register %h, %h captured expected", transfer_data_i,
                            transfer_data[0]));
      end
      void'(transfer_time.pop_front());
      void'(transfer_data.pop_front());
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------------------------
  // Called by a testbench before its own total; otherwise run at the end of the simulation
  task automatic finish();
    if (closed) return;
    closed = 1'b1;
    close_burst();
    if (!corner_known) begin
      failed++;
      $display("FAIL read capture: unknown corner %s", corner);
    end
    if (bursts == 0) begin
      failed++;
      $display("FAIL read capture: no read word reached the DQ capture registers");
    end
    if (phase_max - phase_min > EPSILON || phase_min < phase_ns - EPSILON
        || phase_max > phase_ns + EPSILON) begin
      failed++;
      $display("FAIL read capture: clk_sdr_rd %0.3f to %0.3f ns after clk_sdr, %0.3f expected",
               phase_min, phase_max, phase_ns);
    end
    if (printed == PRINT_LIMIT) begin
      $display("FAIL read capture: %0d more failed bursts not printed", failed - printed);
    end
    $display("     read capture, corner %s: data out %0.3f, clock out %0.3f, data in %0.3f ns,",
             corner, data_out_ns, clock_out_ns, data_in_ns);
    $display("     phase %0.3f ns, %0d bursts, %0d words, %0d failed, least setup slack %0.3f, %s",
             phase_min, bursts, words, failed, setup_slack, $sformatf("least hold slack %0.3f ns",
             hold_slack));
  endtask

  final finish();

endmodule
