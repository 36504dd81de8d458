// ------------------------------------------------------------------------------------------------
// crossing_case.sv : small two-clock design with bad crossings for the crossing check
// ------------------------------------------------------------------------------------------------

// Bad case of the routed crossing check (specification, section Clocks, resets and crossings,
// Crossing limits). It uses the project's crossing modules between two clocks and adds these
// faults: generate.sh routes it for 2500 MHz, so no crossing meets its limits; one synchronizer
// input is tied to a constant (synthesis removes its first stage), one is the AND of two clk_a
// registers and one is a pin; a register on clk_b samples a clk_a register directly, outside
// the crossing modules; and inputs of a block RAM, a LUT RAM's write port, a multiplier's input
// register and an I/O output register, and a register behind a multiplier without registers,
// are each fed from the other clock. The LUT RAM FIFO and the block RAM FIFO miss their data
// path limits at that rate.
module crossing_case (
  input  logic        clk_a_i,
  input  logic        clk_b_i,
  input  logic        rst_n_i,
  input  logic        valid_i,
  input  logic [3:0]  data_i,
  output logic        fifo_valid_o,
  output logic [3:0]  fifo_data_o,
  output logic        word_valid_o,
  output logic [3:0]  word_o,
  output logic        pulse_o,
  output logic        tied_o,
  output logic        logic_o,
  output logic        pin_o,
  output logic        raw_o,
  output logic        wide_valid_o,
  output logic [35:0] wide_data_o,
  output logic [8:0]  block_o,
  output logic [3:0]  lut_o,
  output logic [3:0]  product_o,
  output logic        registered_product_o,
  output logic        io_o
);

  logic raw_a_q;
  logic raw_b_q;
  logic other_a_q;

  cdc_fifo #(.WIDTH(4), .DEPTH_LOG2(2)) u_fifo (
    .clk_wr_i   (clk_a_i),
    .rst_wr_n_i (rst_n_i),
    .wr_valid_i (valid_i),
    .wr_ready_o (),
    .wr_data_i  (data_i),
    .wr_level_o (),
    .clk_rd_i   (clk_b_i),
    .rst_rd_n_i (rst_n_i),
    .rd_valid_o (fifo_valid_o),
    .rd_ready_i (1'b1),
    .rd_data_o  (fifo_data_o),
    .rd_level_o ()
  );

  cdc_handshake #(.WIDTH(4)) u_handshake (
    .clk_src_i   (clk_a_i),
    .rst_src_n_i (rst_n_i),
    .src_valid_i (valid_i),
    .src_ready_o (),
    .src_data_i  (data_i),
    .clk_dst_i   (clk_b_i),
    .rst_dst_n_i (rst_n_i),
    .dst_valid_o (word_valid_o),
    .dst_data_o  (word_o)
  );

  cdc_pulse u_pulse (
    .clk_src_i   (clk_a_i),
    .rst_src_n_i (rst_n_i),
    .pulse_i     (valid_i),
    .clk_dst_i   (clk_b_i),
    .rst_dst_n_i (rst_n_i),
    .pulse_o     (pulse_o)
  );

  cdc_sync_bits #(.WIDTH(1)) u_tied (
    .clk_dst_i   (clk_b_i),
    .rst_dst_n_i (rst_n_i),
    .data_i      (1'b0),
    .data_o      (tied_o)
  );

  cdc_sync_bits #(.WIDTH(1)) u_logic (
    .clk_dst_i   (clk_b_i),
    .rst_dst_n_i (rst_n_i),
    .data_i      (raw_a_q & other_a_q),
    .data_o      (logic_o)
  );

  cdc_sync_bits #(.WIDTH(1)) u_pin (
    .clk_dst_i   (clk_b_i),
    .rst_dst_n_i (rst_n_i),
    .data_i      (data_i[2]),
    .data_o      (pin_o)
  );

  always_ff @(posedge clk_a_i) begin
    raw_a_q   <= data_i[0];
    other_a_q <= data_i[1];
  end

  always_ff @(posedge clk_b_i) raw_b_q <= raw_a_q;

  assign raw_o = raw_b_q;

  // block RAM FIFO
  cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_wide_fifo (
    .clk_wr_i   (clk_a_i),
    .rst_wr_n_i (rst_n_i),
    .wr_valid_i (valid_i),
    .wr_ready_o (),
    .wr_data_i  ({9{data_i}}),
    .wr_level_o (),
    .clk_rd_i   (clk_b_i),
    .rst_rd_n_i (rst_n_i),
    .rd_valid_o (wide_valid_o),
    .rd_ready_i (1'b1),
    .rd_data_o  (wide_data_o),
    .rd_level_o ()
  );

  // memories on clk_a with an input from clk_b
  logic [3:0] address_b_q;
  logic [3:0] data_b_q;
  logic [8:0] block_q [512];
  logic [8:0] block_out_q;
  logic [3:0] lut_q [16];
  logic [3:0] lut_out_q;

  always_ff @(posedge clk_b_i) begin
    address_b_q <= data_i;
    data_b_q    <= ~data_i;
  end

  always_ff @(posedge clk_a_i) begin
    if (valid_i) block_q[{address_b_q, data_i, valid_i}] <= {data_i, data_i, valid_i};
    block_out_q <= block_q[{data_i, ~data_i, valid_i}];
    if (valid_i) lut_q[data_i] <= data_b_q;
    lut_out_q <= lut_q[~data_i];
  end

  assign block_o = block_out_q;
  assign lut_o   = lut_out_q;

  // multipliers on clk_b with factors from clk_a
  logic [8:0]  factor_a_q;
  logic [8:0]  factor_c_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  product_b_q;

  always_ff @(posedge clk_a_i) begin
    factor_a_q <= {data_i, data_i, valid_i};
    factor_c_q <= {valid_i, data_i, ~data_i};
  end

  assign product = factor_a_q * factor_c_q;

  always_ff @(posedge clk_b_i) product_b_q <= product[17:14];

  assign product_o = product_b_q;

  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0")) u_mult (
    .A0   (factor_a_q[0]),
    .B0   (data_i[3]),
    .CLK0 (clk_b_i),
    .CE0  (1'b1),
    .P0   (registered_product_o)
  );

  // output register of an I/O cell on clk_b fed from clk_a
  OFS1P3DX u_io (
    .D    (other_a_q),
    .SP   (1'b1),
    .SCLK (clk_b_i),
    .CD   (1'b0),
    .Q    (io_o)
  );

endmodule
