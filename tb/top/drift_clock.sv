// ------------------------------------------------------------------------------------------------
// drift_clock.sv : clock whose frequency sweeps slowly within a ppm band
// ------------------------------------------------------------------------------------------------

// The frequency offset follows a triangle from low to high ppm and back once every sweep_ns,
// starting at a fraction of a sweep (phase), all from the plusarg
// +clock_<NAME>=low,high,sweep_ns,phase. Without it the clock runs at its nominal period and a
// FAIL line is printed. Each edge is placed at its accumulated ideal time, so rounding to the
// time precision never adds up. While hold_i is high the clock keeps its level.
`timescale 1ns/1ps
module drift_clock #(
  parameter string NAME    = "clock",
  parameter real   NOMINAL = 10.0
) (
  input  logic hold_i,
  output logic clk_o
);

  real low_ppm;
  real high_ppm;
  real sweep_ns;
  real phase;
  real ideal;

  // frequency offset at a moment, ppm
  function automatic real offset_ppm(input real moment);
    real position;
    position = moment / sweep_ns + phase;
    position = position - $floor(position);
    if (position < 0.5) return low_ppm + (high_ppm - low_ppm) * 2.0 * position;
    return low_ppm + (high_ppm - low_ppm) * (2.0 - 2.0 * position);
  endfunction

  initial begin
    string text;
    bit    given;
    low_ppm  = 0.0;
    high_ppm = 0.0;
    sweep_ns = 1.0;
    phase    = 0.0;
    given    = 1'b0;
    if ($value$plusargs({"clock_", NAME, "=%s"}, text)) begin
      given = $sscanf(text, "%f,%f,%f,%f", low_ppm, high_ppm, sweep_ns, phase) == 4
              && sweep_ns > 0.0;
    end
    if (!given) begin
      $display("FAIL clock %s: no drift given, +clock_%s=low,high,sweep_ns,phase", NAME, NAME);
      low_ppm  = 0.0;
      high_ppm = 0.0;
      sweep_ns = 1.0;
    end

    clk_o = 1'b0;
    ideal = 0.0;
    forever begin
      ideal = ideal + NOMINAL / 2.0 / (1.0 + offset_ppm(ideal) * 1.0e-6);
      #(ideal - $realtime);
      if (!hold_i) clk_o = !clk_o;
    end
  end

endmodule
