// ------------------------------------------------------------------------------------------------
// d_datapath.sv : D stripe and its two descriptor sample pipes
// ------------------------------------------------------------------------------------------------

module d_datapath
  import surf_pkg::*;
  import d_pkg::*;
#(
  parameter int unsigned FRAME_LINES = 480
) (
  input  logic                    clk_core_i,
  input  logic                    rst_core_n_i,

  input  stripe_write_t           write_i,
  input  logic                    write_valid_i,
  output logic                    write_ready_o,
  output logic                    row_done_valid_o,
  output row_t                    row_done_row_o,

  input  cell_job_t [1:0]         job_i,
  input  logic [1:0]              job_valid_i,
  output logic [1:0]              job_ready_o,

  output cell_result_t [1:0]      result_o,
  output logic [1:0]              result_valid_o,
  input  logic [1:0]              result_ready_i
);

  stripe_addr_t [1:0][BANKS-1:0]  bank_address;
  corner_value_t [1:0][BANKS-1:0] bank_data;
  logic [1:0]                     block_next;
  stripe_addr_t [1:0]             write_address_next;

  // Port A serves the writes and pipe 0, port B pipe 1, which never waits for a write. Pipe 0
  // drives the address of port A in a write cycle as well.
  d_stripe u_stripe (
    .clk_core_i             (clk_core_i),
    .rst_core_n_i           (rst_core_n_i),
    .write_i                (write_i),
    .write_valid_i          (write_valid_i),
    .write_ready_o          (write_ready_o),
    .row_done_valid_o       (row_done_valid_o),
    .row_done_row_o         (row_done_row_o),
    .a_address_i            (bank_address[0]),
    .a_data_o               (bank_data[0]),
    .a_busy_next_o          (block_next[0]),
    .a_write_address_next_o (write_address_next[0]),
    .b_address_i            (bank_address[1]),
    .b_data_o               (bank_data[1])
  );

  assign block_next[1]         = 1'b0;
  assign write_address_next[1] = '0;

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    d_sample_pipe #(
      .FRAME_LINES (FRAME_LINES)
    ) u_pipe (
      .clk_core_i           (clk_core_i),
      .rst_core_n_i         (rst_core_n_i),
      .job_i                (job_i[p]),
      .job_valid_i          (job_valid_i[p]),
      .job_ready_o          (job_ready_o[p]),
      .result_o             (result_o[p]),
      .result_valid_o       (result_valid_o[p]),
      .result_ready_i       (result_ready_i[p]),
      .bank_address_o       (bank_address[p]),
      .block_next_i         (block_next[p]),
      .write_address_next_i (write_address_next[p]),
      .bank_data_i          (bank_data[p])
    );
  end

endmodule
