// ------------------------------------------------------------------------------------------------
// frame_writer_top_gold.sv : proof top of the frame writer's reference form
// ------------------------------------------------------------------------------------------------
// Instance u_writer of frame_writer_gold.sv on the line FIFO word as the capture writes it, for
// tests/cases/equiv/run.sh; frame_writer_top_gate.sv is the same top around rtl/frame_writer.sv.
module frame_writer_top
  import surf_pkg::*;
  import mem_pkg::*;
(
  input  logic           clk_sdr_i,
  input  logic           rst_sdr_n_i,
  input  logic           sdram_ready_i,
  input  logic           line_valid_i,
  output logic           line_ready_o,
  input  line_word_t     line_i,
  input  logic [9:0]     line_level_i,
  output logic           request_valid_o,
  output sdram_address_t request_address_o,
  output logic [9:0]     request_level_o,
  input  logic           request_ready_i,
  input  logic           data_pop_i,
  output logic [31:0]    data_o,
  output logic           data_valid_o,
  output logic           report_valid_o,
  input  logic           report_ready_i,
  output writer_report_t report_o
);
  frame_writer u_writer (.*);
endmodule
