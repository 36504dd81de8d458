// ------------------------------------------------------------------------------------------------
// d_stripe.sv : 29-bank integral stripe of a D stage
// ------------------------------------------------------------------------------------------------

module d_stripe
  import surf_pkg::*;
  import d_pkg::*;
(
  input  logic                         clk_core_i,
  input  logic                         rst_core_n_i,

  input  stripe_write_t                write_i,
  input  logic                         write_valid_i,
  output logic                         write_ready_o,
  output logic                         row_done_valid_o,
  output row_t                         row_done_row_o,

  input  stripe_addr_t [BANKS-1:0]     a_address_i,
  output corner_value_t [BANKS-1:0]    a_data_o,
  output logic                         a_busy_next_o,            // port A writes next cycle
  output stripe_addr_t                 a_write_address_next_o,   // address of that write

  input  stripe_addr_t [BANKS-1:0]     b_address_i,
  output corner_value_t [BANKS-1:0]    b_data_o
);

  logic                        bank_write_next;
  bank_mask_t                  bank_enable;
  corner_value_t [BANKS-1:0]   bank_data;

  d_stripe_writer u_writer (
    .clk_core_i          (clk_core_i),
    .rst_core_n_i        (rst_core_n_i),
    .write_i             (write_i),
    .write_valid_i       (write_valid_i),
    .write_ready_o       (write_ready_o),
    .row_done_valid_o    (row_done_valid_o),
    .row_done_row_o      (row_done_row_o),
    .bank_write_next_o   (bank_write_next),
    .bank_enable_o       (bank_enable),
    .bank_address_next_o (a_write_address_next_o),
    .bank_data_o         (bank_data)
  );

  // A chunk write takes port A of every bank, and pipe 0 holds its read for that cycle. Pipe 0
  // learns of it and of its address one cycle ahead and drives the write address on port A.
  assign a_busy_next_o = bank_write_next;

  for (genvar b = 0; b < int'(BANKS); b++) begin : g_bank
    d_bank u_bank (
      .clk_core_i  (clk_core_i),
      .a_write_i   (bank_enable[b]),
      .a_address_i (a_address_i[b]),
      .a_data_i    (bank_data[b]),
      .a_data_o    (a_data_o[b]),
      .b_address_i (b_address_i[b]),
      .b_data_o    (b_data_o[b])
    );
  end

endmodule
