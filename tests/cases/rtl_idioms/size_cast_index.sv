// Bad case for flow/check_rtl_idioms.py: a size cast inside an index (the O stripe's rotation
// before its fix); the check must fail on this file.
module size_cast_index (
  input  logic [3:0][7:0] value_i,
  output logic [3:0][7:0] rotated_o
);
  always_comb begin
    for (int j = 0; j < 4; j++) rotated_o[j] = value_i[2'(j - 1)];
  end
endmodule
