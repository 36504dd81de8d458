// ------------------------------------------------------------------------------------------------
// mem_reset_copy.sv : local copies of a domain's synchronized reset, one register stage each
// ------------------------------------------------------------------------------------------------
// Specification, section Cameras, frame ring storage and SDRAM, subsection Resets (reset
// distribution). The input is the domain's reset, already released on clk_i by its
// synchronizer, so nothing crosses here. Each copy is asserted asynchronously with the input and
// released on the first clk_i edge after the input's release, so every copy of every instance
// releases on the same edge. The copies are kept apart, so the placer can put each beside the
// registers it resets and the domain reset itself drives only these flip-flops.
//
// Each copy is held as an in-reset flag that the input's assertion sets. The flag is set at
// power-up as the flip-flops' reset values are, and in simulation the input's assertion at time
// zero sets it from its initial 0, so the copy falls and resets its loads before the first edge.

module mem_reset_copy #(
  parameter int unsigned COPIES = 1
) (
  input  logic              clk_i,
  input  logic              rst_n_i,
  output logic [COPIES-1:0] rst_n_o
);

  logic [COPIES-1:0] in_reset_q;

  for (genvar i = 0; i < int'(COPIES); i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk_i or negedge rst_n_i) begin
      if (!rst_n_i) in_reset_q[i] <= 1'b1;
      else          in_reset_q[i] <= 1'b0;
    end
  end

  assign rst_n_o = ~in_reset_q;

endmodule
