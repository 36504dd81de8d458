// ------------------------------------------------------------------------------------------------
// xprop_probe.sv : four-state check of one signal after its domain's reset
// ------------------------------------------------------------------------------------------------

// Specification, section Clocks, resets and crossings (reset release per domain).
// Two checks a signal: no X or Z bit SETTLE cycles of its clock after its reset is seen released
// (high on SETTLE falling edges in a row), and, when that passed, none on any later rising edge
// of its clock up to the end of the run (the first such edge is reported). A reset never
// released by the end fails the first.
// Counts go to the testbench's passed and failed counters; each failure prints one line with the
// path and the time.
`timescale 1ns/1ps
module xprop_probe #(
  parameter int unsigned WIDTH  = 1,
  parameter string       NAME   = "",
  parameter int unsigned SETTLE = 8
) (
  input  logic             clk_i,
  input  logic             rst_n_i,
  input  logic [WIDTH-1:0] value_i,
  input  logic             end_i
);

  logic   armed;
  logic   seen_x;
  realtime first_x;
  logic [WIDTH-1:0] first_value;

  // The reset counts as released once a falling clock edge sees it high; SETTLE rising edges
  // later, with the reset still high at each falling edge, the value is checked
  initial begin
    int unsigned settled;
    armed   = 1'b0;
    seen_x  = 1'b0;
    settled = 0;
    while (settled < SETTLE && end_i !== 1'b1) begin
      @(negedge clk_i or posedge end_i);
      if (rst_n_i !== 1'b1) settled = 0;
      else                  settled++;
    end
    @(posedge clk_i or posedge end_i);
    if (end_i === 1'b1) begin
      tb_xprop.fail($sformatf("%s: reset never released (or no clock) by the end of the run",
                              NAME));
    end else if ($isunknown(value_i)) begin
      tb_xprop.fail($sformatf("%s = %b is unknown %0d cycles after reset release at %0.1f ns",
                              NAME, value_i, SETTLE, $realtime));
    end else begin
      tb_xprop.pass();
      armed = 1'b1;
    end
  end

  always @(posedge clk_i) begin
    if (armed && !seen_x && end_i !== 1'b1 && $isunknown(value_i)) begin
      seen_x      = 1'b1;
      first_x     = $realtime;
      first_value = value_i;
    end
  end

  always @(posedge end_i) begin
    if (armed) begin
      if (seen_x) begin
        tb_xprop.fail($sformatf("%s = %b became unknown at %0.1f ns", NAME, first_value,
                                first_x));
      end else begin
        tb_xprop.pass();
      end
    end
  end

endmodule
