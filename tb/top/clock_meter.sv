// ------------------------------------------------------------------------------------------------
// clock_meter.sv : period range of a clock, single and window averages
// ------------------------------------------------------------------------------------------------

// Measures the time between rising edges. A period longer than 1.5 nominal periods is counted
// as a stop and restarts the window; every other one enters the single-period range and the
// average over each window of WINDOW periods. report() gives one summary line.
`timescale 1ns/1ps
module clock_meter #(
  parameter string       NAME    = "clock",
  parameter real         NOMINAL = 10.0,
  parameter int unsigned WINDOW  = 1024
) (
  input  logic clk_i
);

  longint unsigned periods;
  longint unsigned windows;
  int unsigned     stops;
  int unsigned     in_window;
  realtime         last_edge;
  realtime         window_start;
  real             period_min;
  real             period_max;
  real             window_min;
  real             window_max;
  bit              started;

  initial begin
    periods    = 0;
    windows    = 0;
    stops      = 0;
    in_window  = 0;
    period_min = 1.0e9;
    period_max = 0.0;
    window_min = 1.0e9;
    window_max = 0.0;
    started    = 1'b0;
  end

  always @(posedge clk_i) begin
    realtime now;
    real     period;
    real     average;
    now = $realtime;
    if (!started) begin
      started      = 1'b1;
      window_start = now;
    end else begin
      period = now - last_edge;
      if (period > 1.5 * NOMINAL) begin
        stops++;
        in_window    = 0;
        window_start = now;
      end else begin
        periods++;
        if (period < period_min) period_min = period;
        if (period > period_max) period_max = period;
        in_window++;
        if (in_window == WINDOW) begin
          average = (now - window_start) / real'(WINDOW);
          if (average < window_min) window_min = average;
          if (average > window_max) window_max = average;
          windows++;
          in_window    = 0;
          window_start = now;
        end
      end
    end
    last_edge = now;
  end

  // frequency offset of a period, ppm
  function automatic real ppm(input real period);
    return (NOMINAL / period - 1.0) * 1.0e6;
  endfunction

  function automatic string report();
    string single;
    string average;
    single  = $sformatf("periods %0d min %0.4f max %0.4f", periods, period_min, period_max);
    average = $sformatf("windows %0d window_min %0.6f window_max %0.6f", windows, window_min,
                        window_max);
    return $sformatf("clock %s nominal %0.4f %s %s ppm_low %0.1f ppm_high %0.1f stops %0d", NAME,
                     NOMINAL, single, average, ppm(window_max), ppm(window_min), stops);
  endfunction

endmodule
