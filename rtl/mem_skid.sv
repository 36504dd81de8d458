// ------------------------------------------------------------------------------------------------
// mem_skid.sv : two-word stream register with registered ready
// ------------------------------------------------------------------------------------------------

// The output is a register, and the ready given upstream is a register too, so a long net from
// another unit ends here at flip-flops in both directions. A word passes in one cycle and the
// stream keeps one word a cycle; the second word only catches the one in flight when the output
// stalls. Specification, section Cameras, frame ring storage and SDRAM.
module mem_skid #(
  parameter int unsigned WIDTH = 32
) (
  input  logic             clk_i,
  input  logic             rst_n_i,

  input  logic             in_valid_i,
  output logic             in_ready_o,
  input  logic [WIDTH-1:0] in_data_i,

  output logic             out_valid_o,
  input  logic             out_ready_i,
  output logic [WIDTH-1:0] out_data_o
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_q;
  logic             accept;
  logic             advance;

  assign in_ready_o = !skid_valid_q;
  assign accept     = in_valid_i && !skid_valid_q;
  assign advance    = !out_valid_q || out_ready_i;

  always_ff @(posedge clk_i or negedge rst_n_i) begin
    if (!rst_n_i) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q  <= skid_valid_q || accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (advance) begin
      out_q <= skid_valid_q ? skid_q : in_data_i;
    end else if (accept) begin
      skid_q <= in_data_i;
    end
  end

  assign out_valid_o = out_valid_q;
  assign out_data_o  = out_q;

endmodule
