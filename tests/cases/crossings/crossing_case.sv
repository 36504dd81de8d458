// ------------------------------------------------------------------------------------------------
// crossing_case.sv : small two-clock design with bad crossings for the crossing check
// ------------------------------------------------------------------------------------------------

// Bad case of the routed crossing check (specification, section Clocks, resets and crossings,
// Crossing limits). It uses the project's crossing modules between two clocks and adds these
// faults: generate.sh routes it for 2500 MHz, so no crossing meets its limits; one synchronizer
// input is tied to a constant (synthesis removes its first stage), one is the AND of two clk_a
// registers and one is a pin; and a register on clk_b samples a clk_a register directly,
// outside the crossing modules.
module crossing_case (
  input  logic       clk_a_i,
  input  logic       clk_b_i,
  input  logic       rst_n_i,
  input  logic       valid_i,
  input  logic [3:0] data_i,
  output logic       fifo_valid_o,
  output logic [3:0] fifo_data_o,
  output logic       word_valid_o,
  output logic [3:0] word_o,
  output logic       pulse_o,
  output logic       tied_o,
  output logic       logic_o,
  output logic       pin_o,
  output logic       raw_o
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

endmodule
