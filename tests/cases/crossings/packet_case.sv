// ------------------------------------------------------------------------------------------------
// packet_case.sv : two packet FIFOs between two clocks for the routed crossing check
// ------------------------------------------------------------------------------------------------

// Case of the routed crossing check (specification, section Clocks, resets and crossings,
// Crossing limits) for cdc_packet_fifo: one instance of block RAM size (the pixel FIFOs' depth
// and packet length, 36 bits wide) and one of LUT RAM size. The check must take each as a FIFO
// (its Gray packet count, its read pointer and its alive flag, two synchronizer stages with the
// count decode register and the pointer add behind them) and judge its crossings and its
// memory's data path. generate.sh routes the case for 2500 MHz, so the crossings miss their
// limits, as those of the cdc_fifo instances of crossing_case.sv do.
module packet_case (
  input  logic        clk_a_i,
  input  logic        clk_b_i,
  input  logic        rst_n_i,
  input  logic        valid_i,
  input  logic [3:0]  data_i,
  output logic        packet_valid_o,
  output logic [35:0] packet_data_o,
  output logic        small_valid_o,
  output logic [3:0]  small_data_o
);

  cdc_packet_fifo #(.WIDTH(36), .DEPTH_LOG2(9), .PACKET_WORDS(162)) u_packet_fifo (
    .clk_wr_i   (clk_a_i),
    .rst_wr_n_i (rst_n_i),
    .wr_valid_i (valid_i),
    .wr_ready_o (),
    .wr_data_i  ({9{data_i}}),
    .wr_level_o (),
    .clk_rd_i   (clk_b_i),
    .rst_rd_n_i (rst_n_i),
    .rd_valid_o (packet_valid_o),
    .rd_ready_i (1'b1),
    .rd_data_o  (packet_data_o),
    .rd_level_o ()
  );

  cdc_packet_fifo #(.WIDTH(4), .DEPTH_LOG2(2), .PACKET_WORDS(2)) u_small_packet_fifo (
    .clk_wr_i   (clk_a_i),
    .rst_wr_n_i (rst_n_i),
    .wr_valid_i (valid_i),
    .wr_ready_o (),
    .wr_data_i  (data_i),
    .wr_level_o (),
    .clk_rd_i   (clk_b_i),
    .rst_rd_n_i (rst_n_i),
    .rd_valid_o (small_valid_o),
    .rd_ready_i (1'b1),
    .rd_data_o  (small_data_o),
    .rd_level_o ()
  );

endmodule
