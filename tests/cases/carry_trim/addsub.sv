// ------------------------------------------------------------------------------------------------
// addsub.sv : an adder and a comparison on carry chains
// ------------------------------------------------------------------------------------------------
// Bench of tests/cases/carry_trim/run.sh, not part of the product: the adder's last carry out is
// unused (rule R1 of flow/carry_trim.py), the comparison's is its result and stays.

module addsub (
  input  logic       clk_i,
  input  logic [9:0] a_i,
  input  logic [9:0] b_i,
  output logic [9:0] sum_o,
  output logic       below_o
);
  always_ff @(posedge clk_i) begin
    sum_o   <= a_i + b_i;
    below_o <= a_i < b_i;
  end
endmodule
