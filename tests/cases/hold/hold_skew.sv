// ------------------------------------------------------------------------------------------------
// hold_skew.sv : small design that nextpnr-ecp5 reports with a hold/min time violation
// ------------------------------------------------------------------------------------------------

// Bad case of the routed-run timing check (specification, section Clocks, resets and
// crossings). The launching register runs on a copy of the clock gated through four LUTs, which
// nextpnr relates to the pin clock through the LUTs, and feeds a register on the pin clock
// with one short route. A counter gives the pin clock an interior path, so the log has the
// usual post-route figures besides the violation.
module hold_skew (
  input  logic       clk_i,
  input  logic       d_i,
  input  logic [3:0] enable_i,
  output logic       q_o,
  output logic [3:0] count_o
);

  (* keep *) logic clk_delay1;
  (* keep *) logic clk_delay2;
  (* keep *) logic clk_delay3;
  (* keep *) logic clk_delay4;
  logic       launch_q;
  logic       capture_q;
  logic [3:0] count_q;

  // Each stage gates the clock with an input of its own, so synthesis keeps four LUTs in a row
  assign clk_delay1 = clk_i & enable_i[0];
  assign clk_delay2 = clk_delay1 & enable_i[1];
  assign clk_delay3 = clk_delay2 & enable_i[2];
  assign clk_delay4 = clk_delay3 & enable_i[3];

  always_ff @(posedge clk_delay4) launch_q <= d_i;

  always_ff @(posedge clk_i) begin
    capture_q <= launch_q;
    count_q   <= count_q + 4'd1;
  end

  assign q_o     = capture_q;
  assign count_o = count_q;

endmodule
